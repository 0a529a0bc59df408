# Figures of the scan enable's paths in shift mode, as a line of text. Every scan flop's SE
# and every clock gate's test enable hang on scan_en. Its settle time is how long before
# the capture edge at the clock pin it must change, so that the latest of those pins still
# meets its setup time.
proc scan_enable_figures {} {
    set late [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack -group_path_count 1] 0]
    set early [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {$late eq "" || $early eq ""} { error "scan_en: no timed path from scan_en" }
    foreach end [list $late $early] {
        if {![string is double -strict [get_property $end slack]]} { error "scan_en: no slack from scan_en" }
    }
    set period [get_property [get_clocks clk] period]
    set points [get_property $late points]
    set at_port [get_property [lindex $points 0] arrival]
    set at_pin [get_property [lindex $points end] arrival]
    set settle [expr {$period - $at_port - [get_property $late slack]}]

    # Every SE pin must lie on the enable's tree.
    set reached [dict create]
    foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] { dict set reached [get_full_name $pin] 1 }
    set enables [get_pins -hierarchical */SE]
    if {![llength $enables]} { error "scan_en: no SE pins" }
    set unreached 0
    foreach pin $enables {
        if {![dict exists $reached [get_full_name $pin]]} { incr unreached }
    }
    format "scan_en setup %.2f ps, hold %.2f ps, tree %.1f ps to %s, settle %.1f ps before the capture edge; %d of %d SE pins not reached" \
        [get_property $late slack] [get_property $early slack] [expr {$at_pin - $at_port}] \
        [get_full_name [get_property $late endpoint]] $settle $unreached [llength $enables]
}
