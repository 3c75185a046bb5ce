# Picture of the routed shard, about 800 pixels wide
read_lef $::env(NRT_KIT)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $::env(NRT_KIT)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(NRT_DEF)

# The supply straps would hide the cells and signal wires below them.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(NRT_IMAGE)
