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
# PICTURE_SIGNALS=1 draws the signal wires too, for a close view.
set hidden {}
set options {Nets/Power Nets/Ground Nets/Signal}
if {[info exists ::env(PICTURE_SIGNALS)] && $::env(PICTURE_SIGNALS)} {
    set options {Nets/Power Nets/Ground}
}
foreach option $options {
    lappend hidden -display_option [list $option false]
}
# A part of the die, {x0 y0 x1 y1} in um, can be drawn at a finer scale.
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
# PICTURE_SPARES=1 marks the spare cells (spare_*) and leaves the clock wires
# out, so that the islands show.
set spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
if {$spares} {
    lappend hidden -display_option [list Nets/Clock false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set save [list save_image -resolution $resolution {*}$area {*}$hidden $::env(PICTURE_PNG)]

# PICTURE_CELLS and PICTURE_NETS name cells and nets (patterns allowed) to
# mark, such as the spares that a fix uses and its new nets.
set marks {}
if {$spares} {
    lappend marks "select -type Inst -name spare_* -highlight 4"
}
if {[info exists ::env(PICTURE_CELLS)]} {
    foreach name $::env(PICTURE_CELLS) { lappend marks "select -type Inst -name $name -highlight 1" }
}
if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) { lappend marks "select -type Net -name $name -highlight 1" }
}

# Highlights exist only in the GUI, so a picture with them is taken there.
if {[llength $marks]} {
    gui::show "[join $marks \n]\n$save" false
} else {
    {*}$save
}
