# FLOORPLAN
proc floorplan_by_rows {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

proc fit_tracks_to_rows {} {
    align_tracks
}

# EXTRACTION
proc use_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

proc extract_for_timing {args} {
    extract_parasitics {*}$args -for_timing
}

# PLACEMENT
proc place_timing_driven {density args} {
    global_placement {*}$args -timing_driven -virtual_cts -density $density
}

proc disable_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Percent of cell area that the repairs give for 1 % of the clock period, kept in the
# database for every later stage.
proc price_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}

proc write_failing_paths {file count} {
    report_failing_paths -format tsv -max_count $count -file $file
}

# Routes a copy of the placed design and returns 1 where it would route clean.
proc predict_routability {report} {
    return [check_routability -allow_congestion -report_file $report]
}

# CLOCK TREE
proc build_clock_tree {buffers root_buffer max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew \
        -max_slew $max_slew -no_inverters
}

proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# HOLD REPAIR
# With missed_only, ends that meet the hold margin get no pads. Without it the repair also
# keeps slack in hand at ends that meet the margin narrowly.
proc repair_hold_pads {missed_only args} {
    set options [expr {$missed_only ? {-hold_missed_only} : {}}]
    repair_timing -hold {*}$options {*}$args
}

# ROUTING
proc route_within {drc_report seconds} {
    detailed_route -output_drc $drc_report -droute_time_limit $seconds -verbose 1
}

proc check_routed_rules {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

proc repair_extracted_timing {setup_margin hold_margin extract_args route_args {missed_only 0}} {
    set hold_args [expr {$missed_only ? {-hold_args -hold_missed_only} : {}}]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
        -route_args $route_args {*}$hold_args
}

proc count_wiring_faults {} {
    return [check_wiring]
}

proc build_clock_trees_on {nets buffers root_buffer max_skew max_sink_slew} {
    clock_tree_synthesis -clk_nets $nets -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew \
        -max_sink_slew $max_sink_slew -no_inverters -no_timing
}

# Names of the nets whose wiring check fails, from the check's own report lines.
proc wiring_fault_nets {} {
    with_output_to_variable text { check_wiring -verbose }
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\[} $line] || [string trim $line] eq ""} continue
        if {![regexp {^\s*\S+\s+(\S+)\s} $line -> net]} { error "wiring_fault_nets: unread line '$line'" }
        lappend nets $net
    }
    lsort -unique $nets
}
