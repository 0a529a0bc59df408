# CORNERS
# Repair sees the slow and the fast corner at once, so hold is padded where sign-off checks it.
source flow/common/corners.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
# With the extraction rules read, estimates foretell the extracted wires; without them a
# global route read 45 ps worse than the same layout extracted.
set_extraction_rules_file $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# TREE
# M5 carries the trunk; the platform's default clock wire is three times as resistive. The
# top budgets about 30 ps between its own port registers and the slice's, and the tree keeps
# its skew under that.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 \
    -no_inverters

# SCAN ORDER
source flow/common/scan_order.tcl
reorder_scan_chains

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder takes the SRAM clock pins as sinks of the register tree, so they keep
# their connection. Each must see its edge with the flops, since a late SRAM clock eats the
# hold margin of every macro input and an early one the read path.
set macro_skew_limit 25
foreach corner {SS FF} {
    set mean [mean_clock_arrival clk $corner]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "cts: no clock arrives at [get_full_name $pin]"
        }
        set offset [expr {($early + $late) / 2 - $mean}]
        puts [format "cts: %s %s %.1f ps from the register mean of %.1f ps" $corner [get_full_name $pin] $offset $mean]
        if {abs($offset) > $macro_skew_limit} {
            error "cts: [get_full_name $pin] is clocked $offset ps from the registers at $corner"
        }
    }
}

# REPAIR
# The fast corner needs 50 ps of hold at every fakeram input; the margin covers the step
# from estimated to extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 6 -max_buffer_percent 30
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl
stage_reports $::env(RESULTS_DIR)/5_cts

write_db $::env(RESULTS_DIR)/5_cts.odb
