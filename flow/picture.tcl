set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# rails, power mesh and the M7 reservation off, so that the cells and macros show
set options {}
foreach control {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8 Blockages/Routing} {
    lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
