source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/slice/scan.tcl

scan_swap

write_db $::env(RESULTS_DIR)/2_scan.odb
