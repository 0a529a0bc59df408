# SRAM-stage slack of the routed slice at SS, for the rebank note: the worst setup path
# from the data macros' read pins into the column data registers and into the atomic's
# word register, and the worst path into the macros' input pins. The netlist and the
# parasitics come from the environment (the flow's, or those that sign-off extracted).
set corner SS
# The timer reads no physical views, so the library list's LEF lines do nothing here.
if {![llength [info commands read_lef]]} { proc read_lef {args} {} }
source flow/common/libraries.tcl
foreach file [list $::env(SRAM_NETLIST) $::env(SRAM_SPEF)] {
    if {![file readable $file]} { error "sram_slack: cannot read $file" }
}
read_verilog $::env(SRAM_NETLIST)
link_design pbc_slice
# Parasitics before the constraints, so that the port budgets take their reference
# register from the loaded tree, as in sign-off.
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/pbc_slice.sdc
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 16} { error "sram_slack: [llength $macros] data macros, not 16" }
set outs [get_pins -of_objects $macros -filter "direction == output"]
set ins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} { lappend ins $pin }
}

proc worst {name args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} { error "sram_slack: no path $name" }
    set path [lindex $paths 0]
    puts [format "sram_slack: %s %+.1f ps, %s to %s" $name \
        [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$args -format full_clock_expanded -digits 2
}
worst column_data -through $outs -to [get_pins -hierarchical {u_data.g_gather*word*/D}]
worst atomic_word -through $outs -to [get_pins -hierarchical {u_data.r5_stored*/D}]
worst macro_inputs -to $ins
