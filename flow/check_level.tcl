# Figures of a routed level that sign-off does not measure: the SLVT share of the cells (at
# most 35%, the plan's Threshold voltage section), the utilization of the rows, and the
# registers' clock insertion delay and skew at both corners, over all registers and over
# the port registers (those next to a port). RESULTS_DIR and DESIGN_NAME name the level.
source flow/checks.tcl
source flow/common/corners.tcl
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set layout [checked_database $results/9_eco.odb]
set spef $results/9_eco.spef
foreach needed [list $layout $spef] {
    if {![file readable $needed]} { error "level: no $needed" }
}
read_db $layout
# Parasitics before the constraints, so that the port budgets take their reference
# register from the loaded tree, as in sign-off.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers and macros aside, on the final netlist.
set slvt_limit 35.0
set census [cell_census $block]
set slvt [dict get $census slvt]
set cells [expr {[dict get $census lvt] + $slvt}]
set cell_area [dict get $census area]
if {$cells == 0} { error "level: no standard cells in $layout" }
set share [expr {100.0 * $slvt / $cells}]
check slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells (at most %.0f%%)" $share $cells $slvt_limit]

# UTILIZATION OF THE ROWS
set row_area [row_area $block]
if {$row_area <= 0} { error "level: no rows in $layout" }
puts [format "level: utilization %.1f%% (%.1f um2 of cells in %.1f um2 of rows)" \
    [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

# CLOCK INSERTION AND SKEW
# Register clock arrivals, midway between early and late, as the port budgets count them.
# The port registers are the first registers after an input and the last before an output.
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[catch {get_full_name [$pin instance]} name] || $name eq ""} continue
    dict set port_registers $name 1
}
foreach clock [lmap c [all_clocks] {get_name $c}] {
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} { error "level: no register arrivals of $clock" }
    dict for {corner pins} $found {
        set all {}
        set ports {}
        dict for {pin time} $pins {
            lappend all $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend ports $time }
        }
        foreach {group times} [list registers $all port_registers $ports] {
            if {![llength $times]} {
                puts "level: $clock $corner $group: none"
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "level: %s %s %s: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
                $clock $corner $group [llength $times] $low $high \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
        }
    }
}

finish_checks level "$design, $layout"
