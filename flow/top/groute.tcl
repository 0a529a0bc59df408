source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# GLOBAL ROUTE
# One route of the placed top, to show whether the spine holds its wires. It is allowed to
# end with overflow, so that the report shows where.
set reports $::env(RESULTS_DIR)/3_groute
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt \
    -guide_file $reports.guide

# The router's estimate of detailed routing marks the places that ask for more tracks than
# it fills with ease; the picture of the spine shows them.
predict_routability $reports.crowded.rpt

# REPORTS
estimate_parasitics -global_routing
report_wns > $reports.wns.rpt
report_tns > $reports.tns.rpt
report_worst_slack -min > $reports.hold_wns.rpt
report_checks -path_delay max -group_path_count 10 > $reports.setup.rpt
report_wns
report_tns
report_worst_slack -min

# WIRES AT THE CUTS
# Signal nets whose pins lie on both sides of each channel between slice columns, the
# figure that sized the spine; the central channel is the die's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts {}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbc_slice"} { lappend slices [$inst getBBox] }
}
set edges {}
foreach box $slices { lappend edges [$box xMin] [$box xMax] }
set edges [lsort -integer -unique $edges]
for {set index 1} {$index + 1 < [llength $edges]} {incr index 2} {
    lappend cuts [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
}
foreach cut $cuts { set crossing($cut) 0 }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
        if {$low < $cut && $high > $cut} { incr crossing($cut) }
    }
}
set out [open $reports.cuts.rpt w]
foreach cut $cuts {
    set line [format "cut at x %.2f um: %d nets" [expr {double($cut) / $dbu}] $crossing($cut)]
    puts $line
    puts $out $line
}
close $out

write_db $::env(RESULTS_DIR)/3_groute.odb
