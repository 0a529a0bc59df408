set stage_input 6_groute
source flow/common/stage.tcl
set reports $::env(RESULTS_DIR)/7_route

# DETAILED ROUTE
# Two hours are far beyond what a level takes; a route still open then does not converge.
route_within $reports.drc.rpt 7200
puts "droute: [markers $reports.drc.rpt] markers after detailed routing"

# REPAIR ON EXTRACTED WIRES
repair_extracted_timing 3 4 $rules [list -output_drc $reports.drc.rpt] $hold_missed_only

# CHECKS
check_routed_rules $reports.drc.rpt
set drc [markers $reports.drc.rpt]
puts "droute: $drc markers"
set wiring [count_wiring_faults]
puts "droute: $wiring wiring faults"

# A loop in a net's own wire is a wiring fault that the router's markers leave out. Such a
# net is routed again alone, once.
if {$wiring > 0} {
    set faulty [wiring_fault_nets]
    puts "droute: routing again [llength $faulty] nets with wiring faults: $faulty"
    global_route -start_incremental
    foreach name $faulty {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "droute: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    route_within $reports.drc.rpt 7200
    check_routed_rules $reports.drc.rpt
    set drc [markers $reports.drc.rpt]
    set wiring [count_wiring_faults]
    puts "droute: $drc markers and $wiring wiring faults after routing them again"
}
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "droute: $antennas antenna violations"

# REPORTS
extract_for_timing {*}$rules
stage_reports $reports

write_db $::env(RESULTS_DIR)/7_route.odb
