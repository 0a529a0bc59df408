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

read_db $::env(RESULTS_DIR)/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $::env(RESULTS_DIR)/7_route

proc markers {report} {
    set count 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $source
    return $count
}

# DETAILED ROUTE
# An hour is far beyond what this slice takes; a route still open then does not converge.
detailed_route -output_drc $reports.drc.rpt -droute_time_limit 3600 -verbose 1
puts "droute: [markers $reports.drc.rpt] markers after detailed routing"

# REPAIR ON EXTRACTED WIRES
set rules [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin 3 -hold_margin 4 -extract_args $rules \
    -route_args [list -output_drc $reports.drc.rpt]

# CHECKS
detailed_route -check_only -output_drc $reports.drc.rpt
set drc [markers $reports.drc.rpt]
puts "droute: $drc markers"
set wiring [check_wiring]
puts "droute: $wiring wiring faults"
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "droute: $antennas antenna violations"

# REPORTS
extract_parasitics {*}$rules -for_timing
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $reports.setup_[string tolower $corner].rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports.hold_[string tolower $corner].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_clock_skew > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_clock_latency > $reports.latency.rpt
report_design_area > $reports.area.rpt
report_wns
report_tns
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency
report_design_area
puts "cells [llength [[ord::get_db_block] getInsts]]"

write_db $::env(RESULTS_DIR)/7_route.odb
