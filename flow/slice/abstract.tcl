# One corner a session: with several loaded, every view would take the slow corner's clock
# to output. VIEW_CORNER none writes the database, the DEF and the LEF abstract.
set view $::env(VIEW_CORNER)
if {$view ne "none"} { set corner $view }
source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set name $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

if {$view eq "none"} {
    write_db $results/$name.odb
    write_def $results/$name.def

    # The slice routes on M1 to M6, so the abstract closes those layers over the whole
    # slice and leaves M7 and above to the top.
    write_abstract_lef -bloat_occupied_layers $results/$name.lef
} else {
    read_sdc $results/${name}_views.sdc
    source flow/common/settings.tcl
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    estimate_parasitics -placement
    write_timing_model -library_name ${name}_[string tolower $view] $results/${name}_[string tolower $view].lib
}
