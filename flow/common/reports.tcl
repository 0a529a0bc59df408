# Markers of a router report, one a violation
proc markers {report} {
    set count 0
    if {![file exists $report]} { error "no router report $report" }
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $source
    return $count
}

# Timing at both corners, limits, skew and area into files named from the prefix
proc stage_reports {prefix} {
    foreach corner {SS FF} {
        report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            > $prefix.setup_[string tolower $corner].rpt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            > $prefix.hold_[string tolower $corner].rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_clock_skew > $prefix.skew.rpt
    report_clock_skew -hold >> $prefix.skew.rpt
    report_clock_latency > $prefix.latency.rpt
    report_design_area > $prefix.area.rpt
    report_wns
    report_tns
    report_wns -min
    report_tns -min
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
    puts "cells [llength [[ord::get_db_block] getInsts]]"
}

# The GDS: KLayout streams the DEF with the cells' own layouts, and the top with the slice's
# GDS, mapped by the platform's layer map. The fakeram macros ship no layout, so they stay
# empty cells of their LEF size.
proc stream_gds {def gds} {
    set platform $::env(PLATFORM_DIR)
    set lefs [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                         fakeram_256x64 fakeram7_64x256} { file join $platform lef $name.lef }]
    set layouts [glob $platform/gds/*.gds]
    if {[info exists ::env(SLICE_VIEW_DIR)]} {
        lappend lefs $::env(SLICE_VIEW_DIR)/pbc_slice.lef
        lappend layouts $::env(SLICE_GDS)
    }
    exec strm2gds --lefdef-lefs [join $lefs ,] --lefdef-lef-layouts [join $layouts ,] \
        --lefdef-map $platform/layermap/asap7_fromAPR.layermap $def $gds
}
