# FLOORPLAN
proc fit_tracks_to_rows {} {
    align_tracks
}

# EXTRACTION
proc use_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# PLACEMENT
proc disable_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

proc write_failing_paths {file count} {
    report_failing_paths -format tsv -max_count $count -file $file
}

# Routes a copy of the placed design and returns 1 where it would route clean.
proc predict_routability {report} {
    return [check_routability -allow_congestion -report_file $report]
}

# CLOCK TREE
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# ROUTING
proc repair_extracted_timing {setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
        -route_args $route_args
}

proc count_wiring_faults {} {
    return [check_wiring]
}
