# Power grid of nrt_top: rails and M5/M6 straps where the top has cells, M7 to M9 over the whole die

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. M7 straps cross the shards and land on their M6 strap pins. M8 and M9 carry the mesh, fed
# by bumps on M9 (one bump every fourth M9 strap of a net, 43.2 um apart in both directions).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# V6 cuts at the default pitch stand 34 nm apart where the rules ask 45, and V8 arrays break the
# layout's via rules, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# shards: their M6 strap pins meet the M7 straps
define_pdn_grid -name shards -macro -cells {^nrt_shard$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch {0.078 0.078}

# interface memories: their M4 pins meet the M5 straps
define_pdn_grid -name memories -macro -cells {^fakeram_256x64$} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
