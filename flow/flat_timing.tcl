# One corner and one mode a session, as sign-off reads them. FLAT_CORNER is SS or FF,
# FLAT_MODE func or shift; the netlists and parasitics of both levels come from the
# environment, each copy of the slice with its own parasitics.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
# The timer reads no physical views, so the library list's LEF lines do nothing here.
if {![llength [info commands read_lef]]} { proc read_lef {args} {} }
source flow/common/libraries.tcl
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pbc

# PARASITICS
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
    if {![file readable $spef]} { error "flat: no parasitics $spef" }
}
read_spef $::env(FLAT_TOP_SPEF)
set copies 0
foreach inst [get_cells -filter "ref_name == pbc_slice" *] {
    read_spef -path [get_full_name $inst] $::env(FLAT_SLICE_SPEF)
    incr copies
}
if {$copies != 8} { error "flat: $copies slice copies in the top, not 8" }

# CONSTRAINTS
# Read after the parasitics, so that the port budgets take their reference register from
# the loaded tree, as in sign-off.
set ::clock_tree_built 1
read_sdc [dict get {func constraints/pbc.sdc shift constraints/pbc_shift.sdc} $mode]
set_propagated_clock [all_clocks]

# TIMING
proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} { error "flat: no $side slack in '$text'" }
    return $slack
}
proc total {side} {
    with_output_to_variable text [list report_tns {*}[expr {$side eq "min" ? "-min" : ""}] -digits 2]
    if {![regexp {tns (?:max |min )?(-?[0-9.]+)} $text -> tns]} { error "flat: no $side total in '$text'" }
    return $tns
}
# Paths that start at a register, ports aside. The port budgets count from the register
# nearest the mean clock arrival, which in the flat design may lie inside a slice, so the
# port paths here are not those that a level's own timing sees.
proc worst_from_registers {side} {
    set count 2000
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    if {![llength $ends]} { error "flat: no $side path" }
    foreach end $ends {
        set start [get_property [get_property $end startpoint] full_name]
        if {[get_ports -quiet $start] ne ""} continue
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { error "flat: no $side slack from $start ('$slack')" }
        return [format %.2f $slack]
    }
    error "flat: the $count worst $side paths all start at ports"
}
set prefix $::env(FLAT_DIR)/$mode.[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix.hold.rpt
set line [format "flat: %s %s setup %s ps (total %s), hold %s ps (total %s); from registers setup %s ps, hold %s ps; %d slice copies" \
    $mode $corner [worst max] [total max] [worst min] [total min] [worst_from_registers max] [worst_from_registers min] $copies]
if {$mode eq "shift"} {
    source flow/scan_enable.tcl
    append line "; [scan_enable_figures]"
}
puts $line
set out [open $prefix.summary w]
puts $out $line
close $out
