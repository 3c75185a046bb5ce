# Well taps and end caps
#
# Rows stop 1.08 um short of each memory; that band is the memories' keep-out.
# Taps stand 20 um apart in each row, inside the 30 um that sign-off allows.

set tap_master $::env(TAP_CELL_NAME)
tapcell \
    -distance 20 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
