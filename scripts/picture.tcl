set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# Signal and supply wires hide the cells, so the picture shows cells, macros,
# pins and the clock wires.
set hidden {}
foreach option {Nets/Power Nets/Ground Nets/Signal} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
