# Opens the layout that a stage after the tree starts from ($stage_input), at both corners,
# with propagated clocks and the scan enable free as in the flow.
source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/$stage_input.odb
# A stage that starts from an extracted layout reads its parasitics ahead of the SDC, so
# that the port budgets take their reference register from the loaded tree, as in sign-off.
if {[info exists stage_parasitics]} { read_spef $stage_parasitics }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
use_extraction_rules $platform/rcx_patterns.rules
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

source flow/common/reports.tcl
