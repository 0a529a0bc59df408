# One corner a session: with several loaded, every view would take the slow corner's clock
# to output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kind $::env(VIEW_KIND)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)
source flow/common/libraries.tcl
if {[info exists ::env(SLICE_VIEW_DIR)]} {
    read_liberty $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib
}
read_db $results/9_eco.odb

# The port budgets count from the register that the SDC finds nearest the mean clock
# arrival, so the parasitics are read ahead of it and again after it, as sign-off reads
# them. Read after it alone, they left the SDC to pick from the unloaded tree (a mean
# arrival of 277 ps at SS on the routed top, against 513 ps extracted).
read_spef $results/9_eco.spef

# CONSTRAINTS
# The functional views leave the scan enable free, as the slice's own views do, so that the
# scan arcs stay in them whatever the level above holds it at.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source flow/common/settings.tcl
if {$mode eq "func" && $kind eq "liberty"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $results/9_eco.spef

# PARASITICS
# A driver without parasitics is allowed only where its net reaches no other pin, as on a
# tie cell left without a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set pin [get_pins -quiet $line]
    if {$pin eq ""} { set pin [get_ports -quiet $line] }
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] + \
            [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend bare $line
    }
}
if {[llength $bare]} { error "views: [llength $bare] drivers of $design lack parasitics, such as [lindex $bare 0]" }

# VIEWS
# A written SDC must time the layout exactly as the project's own constraints do.
set slack [list [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
set name ${design}_${mode}
set record $::env(HANDOFF_LOGS)/$name.slack
switch $kind {
    liberty {
        # The functional views keep the names that the top's own sign-off reads.
        set name [expr {$mode eq "func" ? $design : $name}]_[string tolower $corner]
        write_timing_model -library_name $name $out/$name.lib
    }
    sdc {
        write_sdc -no_timestamp $out/$name.sdc
        set file [open $record w]
        puts $file $slack
        close $file
    }
    sdc_check {
        set expected [string trim [read [set file [open $record]]]]
        close $file
        if {$slack ne $expected} { error "views: $out/$name.sdc gives setup and hold $slack, the constraints $expected" }
    }
}
puts "views: $kind $name at $corner, setup [lindex $slack 0], hold [lindex $slack 1]"
