set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Island reach and mix (doc/floorplan.rst, "Spare cells")
set spare_reach 59.0 ;# um, Manhattan
set spare_set {INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AND2x2 OR2x2
    AO21x1 AOI21x1 OAI21x1 AO22x1 AOI22x1}
set spare_masters [dict create]
set spare_islands 0
set spare_area 0

# Places an island of sets copies of the mix and its tie cell in the row
# segment nearest to x, y (um), all inputs on the tie cell, outputs open.
proc add_island {name x y sets} {
    global block db dbu spare_set spare_masters spare_islands spare_area
    set low [odb::dbNet_create $block spare_${name}_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tielo]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set count [dict create]
    for {set copy 0} {$copy < $sets} {incr copy} {
        foreach cell $spare_set {
            set kind [string tolower [regsub {x[0-9]+$} $cell {}]]
            dict incr count $kind
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] \
                spare_${name}_${kind}_[expr {[dict get $count $kind] - 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend cells $inst
        }
    }

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$nearest eq "" || $dx + $dy < $distance} {
            set nearest $row
            set distance [expr {$dx + $dy}]
        }
    }
    set box [$nearest getBBox]
    set site [[$nearest getSite] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    foreach inst $cells {
        $inst setOrient [$nearest getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
        set master [[$inst getMaster] getName]
        dict incr spare_masters $master
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    incr spare_islands
}

# MACRO BANDS
set band_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend band_macros $inst }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
foreach inst $band_macros {
    if {[[$inst getBBox] yMin] < $core_middle} { lappend south $inst } else { lappend north $inst }
}
set spine_south [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set spine_north [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]

# SPINE
# The spine is cut into equal cells with an island in the middle of each, so
# that half a cell's width and half its height add up to no more than the
# reach. The number of rows that needs the fewest islands is taken. An island
# that falls on a coefficient macro goes to the nearest row beside it.
set spine_width [expr {double([$core dx]) / $dbu}]
set spine_height [expr {double($spine_north - $spine_south) / $dbu}]
set grid {}
for {set rows 1} {$rows <= ceil($spine_height / $spare_reach) + 1} {incr rows} {
    set across [expr {2 * ($spare_reach - $spine_height / $rows / 2)}]
    if {$across <= 0} continue
    set columns [expr {int(ceil($spine_width / $across))}]
    if {$grid eq "" || $rows * $columns < [tcl::mathop::* {*}$grid]} {
        set grid [list $rows $columns]
    }
}
lassign $grid rows columns
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        add_island [format s%02d [expr {$row * $columns + $column}]] \
            [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $spine_width / $columns}] \
            [expr {$spine_south / double($dbu) + ($row + 0.5) * $spine_height / $rows}] 1
    }
}

# PIN CHANNELS
# One island half way up each channel, between the facing pin edges of a pair.
foreach band {north south} tag {cn cs} {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [set $band]]
    set pair 0
    foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {$gap < $dbu} continue
        set box [$west getBBox]
        add_island $tag$pair [expr {([$box xMax] + $gap / 2.0) / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1
        incr pair
    }
}

# APB LOGIC
# Two sets beside the APB logic, where the decode error fix of the metal-only
# revision lands.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_apb* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
add_island apb [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] 2

# OUTPUT REGISTERS
# West of the output register region, half way up it.
set box [lindex [[$block findRegion output_registers] getBoundaries] 0]
add_island out [expr {[$box xMin] / double($dbu) - 5}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1

# SUMMARY
set cells [tcl::mathop::+ {*}[dict values $spare_masters]]
set by_master [join [lmap {master count} [lsort -stride 2 -index 0 $spare_masters] {
    format "%s %d" [regsub {_ASAP7_75t_R$} $master {}] $count
}] ", "]
puts [format "spares: %d islands, %d cells (%s), %.1f um2" $spare_islands $cells $by_master \
    [expr {$spare_area / double($dbu) / $dbu}]]
