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

set ::clock_tree_built 1
read_sdc [dict get {func constraints/pbc.sdc shift constraints/pbc_shift.sdc} $mode]
set_propagated_clock [all_clocks]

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
set prefix $::env(FLAT_DIR)/$mode.[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix.hold.rpt
set line [format "flat: %s %s setup %s ps (total %s), hold %s ps (total %s), %d slice copies" \
    $mode $corner [worst max] [total max] [worst min] [total min] $copies]
puts $line
set out [open $prefix.summary w]
puts $out $line
close $out
