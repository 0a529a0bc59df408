# One corner a session, as sign-off reads them. SHIFT_CORNER is SS or FF; RESULTS_DIR and
# DESIGN_NAME name the routed level, SHIFT_SDC_FILE its shift constraints.
set corner $::env(SHIFT_CORNER)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set layout $results/9_eco.odb
set spef $results/9_eco.spef
foreach needed [list $layout $spef $::env(SHIFT_SDC_FILE)] {
    if {![file readable $needed]} { error "shift: no $needed" }
}
source flow/common/libraries.tcl
if {[info exists ::env(SLICE_VIEW_DIR)]} {
    read_liberty $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib
}
read_db $layout

# Parasitics before the constraints, so that the port budgets take their reference
# register from the loaded tree, as in sign-off.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# WHOLE MODE
proc worst {side} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
    if {![string is double -strict $slack]} { error "shift: no $side slack ('$slack')" }
    return $slack
}
set setup [worst max]
set hold [worst min]
set prefix $::env(SHIFT_DIR)/$design.[string tolower $corner]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt

# SCAN ENABLE
source flow/scan_enable.tcl
set enable [scan_enable_figures]
report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded > $prefix.scan_en.setup.rpt
report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded > $prefix.scan_en.hold.rpt

set line [format "shift: %s %s setup %.2f ps, hold %.2f ps; %s" $design $corner $setup $hold $enable]
puts $line
set out [open $prefix.summary w]
puts $out $line
close $out
