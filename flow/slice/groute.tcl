# CORNERS
define_corners SS FF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                           OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                           SEQ_${vt}_${corner}_nldm_220123] {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_$group.lib
        }
    }
    read_liberty -corner $corner $platform/lib/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/fakeram7_64x256.lib
}

read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $::env(RESULTS_DIR)/6_groute

# GLOBAL ROUTE
# The stock reserve of 25% on every layer left 6,900 tracks over the reduced capacity, mostly
# on M6 and M4 over the tag macro and along its east edge, all with free tracks. The router
# closes this slice from a global route with little or no reserve, so none is kept, and any
# overflow left is real.
set_global_routing_layer_adjustment M2-M6 0.0
file delete $reports.congestion.rpt
global_route -congestion_report_file $reports.congestion.rpt

# Overflow shows as entries of the congestion report, which the router writes only where it
# finds some.
proc overflow_edges {report} {
    set count 0
    if {![file exists $report]} { return 0 }
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $source
    return $count
}
set overflow [overflow_edges $reports.congestion.rpt]
puts "groute: $overflow gcell edges over capacity"
if {$overflow > 0} { error "groute: $overflow gcell edges over capacity, see $reports.congestion.rpt" }

# REPAIR ON ROUTED WIRES
# Hold buffers from the tree stage stay, so setup repair removes no buffers.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 6 -max_buffer_percent 30
detailed_placement
check_placement -verbose
file delete $reports.congestion.rpt
global_route -end_incremental
set overflow [overflow_edges $reports.congestion.rpt]
puts "groute: $overflow gcell edges over capacity after repair"
if {$overflow > 0} { error "groute: $overflow gcell edges over capacity, see $reports.congestion.rpt" }

# REPORTS
estimate_parasitics -global_routing
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $reports.setup_[string tolower $corner].rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports.hold_[string tolower $corner].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_clock_skew > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_design_area > $reports.area.rpt
report_wns
report_tns
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area
puts "cells [llength [[ord::get_db_block] getInsts]]"

write_db $::env(RESULTS_DIR)/6_groute.odb
