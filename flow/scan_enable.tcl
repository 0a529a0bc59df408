# Figures of the scan enable's paths in shift mode, as a line of text. Every scan flop's SE
# and every clock gate's test enable hang on scan_en. Its settle time is how long before
# the capture edge at the clock pin it must change, so that the latest of those pins still
# meets its setup time.
# The figures are read from the path reports: the timer's path points are freed with
# their path and crashed the flat session when read back.
proc scan_enable_path {side} {
    with_output_to_variable text [list report_checks -path_delay $side -from [get_ports scan_en] -format full -digits 3]
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "Endpoint: (\\S+)" $text -> endpoint]
            || ![regexp "$number\\s+\[\\^v\]\\s+scan_en \\(in\\)" $text -> at_port]
            || ![regexp "\n\\s*$number\\s+data arrival time" $text -> at_pin]
            || ![regexp "\n\\s*$number\\s+slack \\((?:MET|VIOLATED)\\)" $text -> slack]} {
        error "scan_en: no $side path from scan_en in '[string range $text 0 400]'"
    }
    list $endpoint $at_port $at_pin $slack
}

proc scan_enable_figures {} {
    lassign [scan_enable_path max] endpoint at_port at_pin late
    lassign [scan_enable_path min] - - - early
    set period [get_property [get_clocks clk] period]
    set settle [expr {$period - $at_port - $late}]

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
        $late $early [expr {$at_pin - $at_port}] $endpoint $settle $unreached [llength $enables]
}
