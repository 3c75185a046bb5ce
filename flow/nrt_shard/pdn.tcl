# Shard power grid, built by the flow's pdngen once this is read
#
# M1 and M2 rails follow the rows, M5 straps run north-south over the logic and
# the memories, and M6 straps run east-west over everything and become the
# partition's supply pins for the top's grid. The memories bring VDD and VSS
# out as M4 bars, which the M5 straps above them pick up.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name shard -voltage_domains CORE -pins M6
add_pdn_stripe -grid shard -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is half the M6 pitch: at 4.32 um the rails beside the memory
# halos, where the strap at the row's end gets no via, dropped 0.51% on VSS.
add_pdn_stripe -grid shard -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid shard -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54
add_pdn_connect -grid shard -layers {M1 M2}
add_pdn_connect -grid shard -layers {M2 M5}
add_pdn_connect -grid shard -layers {M5 M6}

# Memories, in either mirror orientation. The shard's own M5 straps cross
# them; their own grid only adds the vias down to the M4 bars.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list fakeram_256x128] -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
