# Figures of the stage for runs/runs.csv, in ns and um.
source flow/port_budgets.tcl
set block [ord::get_db_block]
set placed 0
set taps 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr placed
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [dict create \
    stage $stage \
    wns_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    hold_ns [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    placed_cells $placed \
    taps $taps \
    cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]] \
    core_area_um2 [format %.1f $core_area] \
    slvt_pct [format %.2f [expr {100.0 * $slvt / max($placed, 1)}]]]
dict for {group slack} [port_margins] {
    dict set figures port_${group}_ns $slack
}
set out [open $build/$stage.metrics w]
dict for {key value} $figures { puts $out "$key $value" }
close $out
dict for {key value} $figures { puts "metric $key $value" }
