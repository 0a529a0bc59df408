# One corner a session: with several loaded, every view would take the slow corner's clock
# to output. VIEW_CORNER none writes the LEF abstract.
set view $::env(VIEW_CORNER)
if {$view ne "none"} { set corner $view }
source flow/common/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/9_eco.odb
set name $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

if {$view eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
} else {
    # The tree is built, so the port delays count from the registers' mean clock arrival.
    set ::clock_tree_built 1
    read_sdc $views/${name}_views.sdc
    source flow/common/settings.tcl
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $results/9_eco.spef
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${name}_[string tolower $view] $views/${name}_[string tolower $view].lib
}
