# The top starts from its shift-mode hold stage (GROUTE_INPUT), the slice from its tree.
set stage_input [expr {[info exists ::env(GROUTE_INPUT)] ? $::env(GROUTE_INPUT) : "5_cts"}]
source flow/common/stage.tcl

set_wire_rc -clock -layer M5
set reports $::env(RESULTS_DIR)/6_groute

# GLOBAL ROUTE
# The stock reserve of 25% on every layer left 6,900 tracks over the reduced capacity in the
# slice, mostly on M6 and M4 over the tag macro and along its east edge, all with free tracks.
# The router closes a layout from a global route with little or no reserve, so none is kept,
# and any overflow left is real.
set reserve [expr {[info exists ::env(ROUTE_RESERVE)] ? $::env(ROUTE_RESERVE) : 0.0}]
set_global_routing_layer_adjustment M2-$top_layer $reserve
file delete $reports.congestion.rpt
global_route -congestion_report_file $reports.congestion.rpt

# Overflow shows as entries of the congestion report, which the router writes only where it
# finds some. A level may leave a few edges to the detailed router (OVERFLOW_LIMIT), whose
# markers the next stage counts: on the top, a net down a north channel, where only M7 is
# open, can be given a one-track jog inside the channel.
proc overflow_edges {report} {
    if {![file exists $report]} { return 0 }
    markers $report
}
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] ? $::env(OVERFLOW_LIMIT) : 0}]
set overflow [overflow_edges $reports.congestion.rpt]
puts "groute: $overflow gcell edges over capacity"
if {$overflow > $overflow_limit} { error "groute: $overflow gcell edges over capacity, see $reports.congestion.rpt" }

# REPAIR ON ROUTED WIRES
# Hold buffers from the tree stage stay, so setup repair removes no buffers.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_hold -hold_margin 6 -max_buffer_percent 30
detailed_placement
check_placement -verbose
file delete $reports.congestion.rpt
global_route -end_incremental
# A few edges one track over, after the repair's buffers, are left to the detailed router,
# whose markers the next stage counts.
set overflow [overflow_edges $reports.congestion.rpt]
puts "groute: $overflow gcell edges over capacity after repair"
if {$overflow > $overflow_limit} { error "groute: $overflow gcell edges over capacity, see $reports.congestion.rpt" }

# REPORTS
estimate_parasitics -global_routing
stage_reports $reports

write_db $::env(RESULTS_DIR)/6_groute.odb
