source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
source flow/slice/scan.tcl

# The layout leaves the scan enable free, so shift paths are timed and repaired with the
# functional ones. The functional constraints hold it low.
unset_case_analysis [get_ports scan_en]
# The enable is static in functional mode. At the functional period its tree to every flop
# would read as a miss, so the functional stages do not time paths from it. The shift
# constraints time it as an input at the shift period, in the routed slice's shift check
# and in sign-off's shift mode.
set_false_path -from [get_ports scan_en]

# GLOBAL PLACEMENT
# A target density under the stock 0.7 leaves room beside the macro columns for the buffer
# trees of the data-macro inputs. Without setup repair, one draw in three missed the clock by
# 15 to 38 ps at 0.7 and 0.65, and by at most 32 ps at 0.6.
set density 0.60
place_timing_driven $density

# SCAN CHAINS
# The chains are stitched by location, and the cells are placed again for their new wires.
scan_stitch
place_timing_driven $density -incremental

# REPAIR
estimate_parasitics -placement
# Every port that switches gets a buffer of its own, in LVT to spare the SLVT share.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
# The selects of the column muxes (group, column and access of the data stage) each fan out
# to some 500 pins over the whole array, and their trees alone left the placed slack between
# -77 and +17 ps over three draws. A setup repair before legalization brought all three to
# +38 to +42 ps.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/3_place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area > $reports.area.rpt
report_wns > $reports.wns.rpt
report_tns > $reports.tns.rpt
report_worst_slack -max > $reports.setup_ws.rpt
report_worst_slack -min > $reports.hold_ws.rpt
write_failing_paths $reports.failing.tsv 200
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Threshold-voltage share of the placed cells, taps aside.
set lvt 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt } elseif {[string match *_ASAP7_75t_L $master]} { incr lvt }
}
set share [format "cells %d slvt %d slvt_share_pct %.1f" [expr {$lvt + $slvt}] $slvt [expr {100.0 * $slvt / ($lvt + $slvt)}]]
puts $share
set out [open $reports.vt.rpt w]
puts $out $share
close $out

# EARLY DROP
# Power of the slow corner at the default activity, fed at every M6 strap. Sign-off takes the
# workload's power at the typical corner, so this figure only tracks the grid.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# CONGESTION
# A global route of a copy tells whether the placement will route; the database keeps no wires.
set routable [predict_routability $reports.congestion.rpt]
puts "routable $routable"

write_db $::env(RESULTS_DIR)/3_place.odb
