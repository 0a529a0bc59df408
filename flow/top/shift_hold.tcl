# SCAN ENABLE BRANCH AND SHIFT-MODE HOLD
# The slices' scan_en pins get a branch of their own from the port (scan_enable_branch.tcl).
# The other stages time the functional constraints, in which test mode closes the reset
# synchronizers' bypass and both reset pins are cut for hold. In shift mode the pins reach
# the synchronizers' asynchronous clears and, through the bypass, the reset trees, with no
# minimum input delay, and the scan enable reaches every SE pin. This stage times the
# tree-built top with the shift constraints at both corners and pads the hold and removal
# misses that it finds, ahead of global routing.
source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/5_cts.odb
source flow/top/scan_enable_branch.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/common/reports.tcl

# The placement estimate reads short wires a few ps apart from the routed extraction, so
# the pads aim past zero. The margin is the tree stage's, because with the scan enable timed
# this stage also sees the data and scan paths that the functional repair has padded to that
# margin already.
set hold_margin 6

# Output hold is left to the functional repair at global route, which pads the same outputs
# against the same budgets. The two modes differ only in the register that the budgets
# count from.
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
puts "shift_hold: before repair"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
set before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
check_placement -verbose
puts "shift_hold: [expr {[llength [$block getInsts]] - $before}] pads added"
estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
write_db $::env(RESULTS_DIR)/5_shift.odb
