# CORNERS
# Repair sees the slow and the fast corner at once, so hold is padded where sign-off checks it.
source flow/common/corners.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
# With the extraction rules read, estimates foretell the extracted wires; without them a
# global route read 45 ps worse than the same layout extracted.
use_extraction_rules $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# TRUNK
# The clock pin sits at the centre of the port edge. A root buffer at the pin drives a trunk
# of wide, spaced wire up the slice's axis, over the tag macro, to the foot of the macro
# array. It has two taps: one just below the tag macro for the port-edge logic, and one in
# the gap between the tag macro and the array for the array and the logic around it. Every
# clock sink goes to the tap nearer to it in height, and the tree builder works below the
# taps.
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_cell BUFx16f_ASAP7_75t_SL
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 1.0}]

set tag_box ""
set array_bottom ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} { set tag_box [$inst getBBox] }
    if {$master eq "fakeram_256x64"} {
        set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
        if {$array_bottom eq "" || $bottom < $array_bottom} { set array_bottom $bottom }
    }
}
if {$tag_box eq "" || $array_bottom eq ""} { error "cts: no tag macro or data macro to place the trunk by" }
set halo 1.08
set tag_bottom [expr {double([$tag_box yMin]) / $dbu}]
set tag_top [expr {double([$tag_box yMax]) / $dbu}]
set tap_heights [list [expr {$tag_bottom - $halo - 1.0}] [expr {($tag_top + $array_bottom) / 2}]]

# The driving cell of the clock port is left unbuffered. The tree builder would otherwise
# put one more buffer between the pin and the root, a whole level that the top's tree
# drives anyway.
set root [insert_buffer -net clk -buffer_cell $trunk_cell -location [list $trunk_x 1.0] \
    -buffer_name clk_root -net_name clk_trunk]
set trunk_net [[$root findITerm Y] getNet]
set_dont_touch [get_nets clk]

# A clock gate counts at the mean height of its registers, wherever the placer left it.
proc sink_height {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes [list [$inst getBBox]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set boxes {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend boxes [[$load getInst] getBBox] }
        }
    }
    set sum 0.0
    foreach box $boxes { set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}] }
    expr {$sum / [llength $boxes] / $dbu}
}

set groups [dict create]
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set height [sink_height [$iterm getInst]]
    set nearest [expr {abs($height - [lindex $tap_heights 0]) <= abs($height - [lindex $tap_heights 1]) ? 0 : 1}]
    dict lappend groups $nearest [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
}
set trunk_cells [list $root]
set tap_nets {}
foreach tap {0 1} name {clk_tap_port clk_tap_array} {
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $groups $tap] \
        -location [list $trunk_x [lindex $tap_heights $tap]] -buffer_name $name -net_name $name]
    lappend trunk_cells $buffer
    lappend tap_nets [[$buffer findITerm Y] getNet]
    puts [format "cts: tap %s at %.2f um, %d sinks" $name [lindex $tap_heights $tap] [llength [dict get $groups $tap]]]
}

# CLOCK GATES
# Synthesis left ICGx1 gates, which took about 33 ps to drive the first buffers of a branch.
# Every gate becomes an SLVT ICGx4. A gate of up to 16 registers goes to the centre of its
# registers and drives them itself. A larger one starts beside its tap, at the top of its
# branch. The tree builder may still move a gate along its branch. Held fixed beside the
# taps, the gates put their enable paths 74 ps short of the clock.
set gate_cell [$db findMaster ICGx4_ASAP7_75t_SL]
set small_gate 16
foreach net $tap_nets {
    set tap_location [[[$net getFirstOutput] getInst] getLocation]
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster $gate_cell
        set loads {}
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set box [[$load getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $loads] <= $small_gate} {
            set x [expr {[tcl::mathop::+ {*}[lmap l $loads {lindex $l 0}]] / [llength $loads]}]
            set y [expr {[tcl::mathop::+ {*}[lmap l $loads {lindex $l 1}]] / [llength $loads]}]
            $gate setLocation [expr {int($x)}] [expr {int($y)}]
        } else {
            $gate setLocation {*}$tap_location
        }
        $gate setPlacementStatus PLACED
    }
}

# Trunk cells are legalized with the gates and then held.
foreach cell $trunk_cells { $cell setPlacementStatus PLACED }
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
    set_dont_touch [get_cells [$cell getName]]
    puts [format "cts: %s at %.2f %.2f um" [$cell getName] {*}[lmap v [$cell getLocation] {expr {double($v) / $dbu}}]]
}

# Twice the width and spacing on M5 and M6, the only layers the trunk takes
create_ndr -name clock_trunk -width {M5 *2 M6 *2} -spacing {M5 *2 M6 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
keep_net_layers M5-M6 [get_nets [$trunk_net getName]]

# TREE
# M5 carries the tree's long wires; the platform's default clock wire is three times as
# resistive. SLVT buffers take about a sixth off every level. The leaves aim at 55 ps of
# slew at SS, which came to 44 ps at TT against the sign-off's 60. The top budgets
# about 30 ps between its own port registers and the slice's, and the tree keeps its skew
# under that.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
build_clock_tree $tree_buffers BUFx12f_ASAP7_75t_SL 25 55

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
