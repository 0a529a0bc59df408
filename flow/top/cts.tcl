# CLOCK PLAN
# clk enters at the west end of the spine, at mid height. A trunk of strong buffers on M6
# runs east along the spine's centre line to the die's centre, and from there an H splits
# it: to the two outer channels (a quarter of the width in from each end), and from each of
# those to the centres of the two columns beside it. Each of the four column taps is then
# the same trunk length from the pin. A tap drives the clock pins of its column's two
# slices, which stand at the centre of their port edges right above and below it, and a
# tree of its own for the top's registers in the column's spine section. The slices' clock
# pins count as sinks with the insertion delay of the slice's timing views, so the leaf
# trees put the top's registers later by that much.
# lite_clk enters beside clk and follows the same trunk to the centre, where the AXI4-Lite
# slave sits; a chain there as long as one arm of the H brings it to the latency of clk.
# Both trees are then checked by flat timing against the slice's views.
source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# PLACES
set y0 1e12
set y1 0
foreach row [$block getRows] {
    set y0 [expr {min($y0, [[$row getBBox] yMin])}]
    set y1 [expr {max($y1, [[$row getBBox] yMax])}]
}
set middle [expr {($y0 + $y1) / 2}]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set box [$inst getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] != 4} { error "cts: slices stand in [llength $columns] columns, not 4" }
set quarters [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# TRUNK BUFFERS
# A trunk buffer goes every repeat_step along a straight run; the detailed placement that
# follows puts it on a legal site next to its place.
set repeat_step [expr {120 * $dbu}]
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}
proc run_to {prefix from_x to_x y input} {
    set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::repeat_step))))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
        set net [trunk_buffer ${prefix}_$step $x $y $net]
    }
    return $net
}

# CLK
set clk_net [[$block findBTerm clk] getNet]
set to_centre [run_to clk_trunk 0 $centre $middle $clk_net]
set taps {}
foreach quarter $quarters side {west east} {
    set arm [run_to clk_arm_$side $centre $quarter $middle $to_centre]
    foreach column $columns {
        if {abs($column - $quarter) > abs($quarter - $centre)} continue
        lappend taps $column [run_to clk_tap_$side[llength $taps] $quarter $column $middle $arm]
    }
}

# Every sink of clk moves to the tap of the column section it stands in.
set sections [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   $centre [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set tap_nets {}
foreach {column net} $taps { lappend tap_nets $net }
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_trunk_1 [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set section 0
    foreach edge $sections { if {$x > $edge} { incr section } }
    set target [lindex $taps [expr {2 * $section + 1}]]
    $iterm disconnect
    $iterm connect $target
}

# LITE_CLK
set lite_net [[$block findBTerm lite_clk] getNet]
set lite_centre [run_to lite_trunk 0 $centre [expr {$middle + 5 * $dbu}] $lite_net]
set arm_steps [expr {int(ceil(abs([lindex $quarters 0] - $centre) / double($repeat_step))) +
                     int(ceil(abs([lindex $columns 0] - [lindex $quarters 0]) / double($repeat_step)))}]
set lite_tap $lite_centre
for {set step 1} {$step <= $arm_steps} {incr step} {
    set lite_tap [trunk_buffer lite_match_$step $centre [expr {$middle + (5 + 2 * $step) * $dbu}] $lite_tap]
}
foreach iterm [$lite_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "lite_trunk_1"} continue
    $iterm disconnect
    $iterm connect $lite_tap
}

# LEAF TREES
# Nets behind the clock gates are listed too, or they get no tree of their own.
set leaf_nets [concat $tap_nets [list $lite_tap]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend leaf_nets [[$inst findITerm GCLK] getNet]
}
set leaf_names {}
foreach net $leaf_nets { lappend leaf_names [$net getName] }
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]] || [string match lite_* [$inst getName]]} { set_dont_touch $inst }
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets $leaf_names -buf_list $leaf_buffers -max_skew 25 -apply_ndr half
set_propagated_clock [all_clocks]

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/4_cts
report_clock_latency -include_internal_latency > $reports.latency.rpt
report_clock_skew -include_internal_latency > $reports.skew.rpt
report_wns
report_tns
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
