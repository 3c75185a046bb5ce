# Layout picture from a DEF, without the power mesh that would hide the cells
foreach lef $::env(NRT_LEFS) {
  read_lef $lef
}
read_def $::env(NRT_DEF)
set resolution 0.25
if { [info exists ::env(NRT_RESOLUTION)] } {
  set resolution $::env(NRT_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(NRT_IMAGE)
