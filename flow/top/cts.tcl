# CORNERS
# Repair sees both corners at once; each slice is read as its abstract and its timing view of
# the corner, whose clock tree paths carry the slice's own insertion delay.
source flow/common/corners.tcl

read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLK TREE
# Built with the slices' clock pins taken off the net. Balanced together with the slices'
# insertion delay, the top's registers were padded by chains up to 27 buffers deep, whose
# branches spread them over 210 ps and asked for 39,000 hold buffers.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clk_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend slice_pins $iterm
}

# The clock gates drive up to 637 registers each, and their ICGx1 spread the registers behind
# them over 250 ps; ICGx5 brings the spread to 150 ps, most registers within 75 ps. The tree is
# built for balance alone, since the builder's skew on purpose came back as hold misses.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates drive with ICGx5"
detailed_placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 \
    -no_inverters -no_timing
# A second pass rebuilds the tree above the gates, which now sees the delay of the trees
# behind them: skew 144 ps to 123, and 48 ps less latency.
clock_tree_synthesis -clk_nets [$clk_net getName] -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -no_inverters -no_timing

# SLICE TRUNK
# The slices get a tree of their own from the port, which brings the edge to all eight pins
# at once.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 3.0}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] slice_clk_root]
$slice_root setLocation [expr {round($port_x * $dbu)}] [expr {round(($port_y + 1.0) * $dbu)}]
$slice_root setPlacementStatus PLACED
[$slice_root findITerm A] connect $clk_net
set slice_net [odb::dbNet_create $block slice_clk]
$slice_net setSigType CLOCK
[$slice_root findITerm Y] connect $slice_net
foreach iterm $slice_pins { $iterm connect $slice_net }
clock_tree_synthesis -clk_nets slice_clk -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 15 -no_inverters

# SCAN ORDER
source flow/common/scan_order.tcl
reorder_scan_chains

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH DELAYS
# The branch that comes early gets a chain of buffers ahead of its root until its mean
# arrival at SS meets the other's: one buffer first, a second to measure a step (the first
# also takes a long wire off a weak driver), then as many as the gap asks. The chain is
# common to every register of its branch, so it costs no skew among them.
proc pad_branch {name pin gap_command} {
    set cell BUFx4f_ASAP7_75t_L
    set gap_before [{*}$gap_command]
    set added 0
    if {$gap_before > 10} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_delay -net_name ${name}_delay
        estimate_parasitics -placement
        set gap_one [{*}$gap_command]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_delay -net_name ${name}_delay
        estimate_parasitics -placement
        set step [expr {$gap_one - [{*}$gap_command]}]
        if {$step <= 0} { error "cts: a buffer ahead of $pin adds no latency ($step ps)" }
        set added [expr {2 + int(round([{*}$gap_command] / $step))}]
        for {set index 2} {$index < $added} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_delay -net_name ${name}_delay
        }
        estimate_parasitics -placement
    }
    puts [format "cts: %s %d buffers, gap at SS %.1f ps before, %.1f ps after" \
        $name $added $gap_before [{*}$gap_command]]
}

# The slices' registers lie later than their pins by the insertion delay of their view.
proc slice_inside {corner} {
    set view [open $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib]
    set text [read $view]
    close $view
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> inside]} {
        error "cts: no clock tree path in the slice's $corner view"
    }
    return $inside
}
proc pin_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
        error "cts: no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc slice_registers {corner} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "pbc_slice"} continue
        set sum [expr {$sum + [pin_arrival [get_pins [$inst getName]/clk] $corner]}]
        incr count
    }
    expr {$sum / $count + [slice_inside $corner]}
}
# The input that a net's tree starts from, the slice trunk's root aside
proc tree_root {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "slice_clk_root"} continue
        return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    error "cts: no tree on [$net getName]"
}
# GATED GROUPS
# The builder leaves the registers behind a gate up to 100 ps from the register mean, since it
# does not see far enough behind the gates; a group of response-bank entries that lay 125 ps
# late asked for some ten hold buffers on each path from the slices. Each gate whose
# registers lie late moves up the tree by one buffer, and each whose registers lie early
# gets buffers ahead of its clock pin, in rounds, until its registers meet the mean within
# the tolerance. A sample of the registers stands for each group.
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] && [llength $found] < 8} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend found [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc group_offset {gate mean} {
    set sum 0.0
    set pins [gated_registers $gate]
    if {![llength $pins]} { return 0.0 }
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin SS]}] }
    expr {$sum / [llength $pins] - $mean}
}
set group_tolerance 15
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[catch {pin_arrival [get_pins [$inst getName]/CLK] SS}]} continue
    lappend gates $inst
}
for {set round 1} {$round <= 4} {incr round} {
    set mean [mean_clock_arrival clk SS]
    set raised 0
    set delayed 0
    set worst 0.0
    foreach gate $gates {
        set offset [group_offset $gate $mean]
        set worst [expr {max($worst, abs($offset))}]
        set clock [$gate findITerm CLK]
        if {$offset > $group_tolerance} {
            set driver [[[$clock getNet] getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            set step [expr {[pin_arrival [get_pins [$gate getName]/CLK] SS] - [pin_arrival [get_pins [$driver getName]/A] SS]}]
            if {$offset - $step < -$group_tolerance} continue
            set upper [[$driver findITerm A] getNet]
            $clock disconnect
            $clock connect $upper
            incr raised
        } elseif {$offset < -$group_tolerance} {
            set count [expr {max(1, int(-$offset / 12.0))}]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [get_pins [$gate getName]/CLK]] \
                    -buffer_name gate_delay -net_name gate_delay
            }
            incr delayed
        }
    }
    estimate_parasitics -placement
    puts [format "cts: gated groups, round %d: %d gates raised, %d delayed, worst offset before %.1f ps" \
        $round $raised $delayed $worst]
    if {$raised + $delayed == 0} break
}

set clk_root [tree_root $clk_net]
set lite_root [tree_root [[$block findBTerm lite_clk] getNet]]
pad_branch slice_clk [get_pins slice_clk_root/A] {expr {[mean_clock_arrival clk SS] - [slice_registers SS]}}
pad_branch clk_top $clk_root {expr {[slice_registers SS] - [mean_clock_arrival clk SS]}}
pad_branch lite_clk $lite_root {expr {[mean_clock_arrival clk SS] - [mean_clock_arrival lite_clk SS]}}

# SLICE CLOCK PINS
# Each slice's registers should meet the top's register mean; a slice off by more than the
# limit would turn that difference into skew on every spine path of its column.
set slice_skew_limit 40
foreach corner {SS FF} {
    set mean [mean_clock_arrival clk $corner]
    set inside [slice_inside $corner]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pbc_slice"} continue
        set pin [pin_arrival [get_pins [$inst getName]/clk] $corner]
        set offset [expr {$pin + $inside - $mean}]
        puts [format "cts: %s %s pin %.1f ps, inside %.1f ps, %.1f ps from the register mean of %.1f ps" \
            $corner [$inst getName] $pin $inside $offset $mean]
        if {abs($offset) > $slice_skew_limit} {
            error "cts: the registers of [$inst getName] are clocked $offset ps from the top's at $corner"
        }
    }
}

# The tree as built, before repair
write_db $::env(RESULTS_DIR)/5_cts_tree.odb
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# REPAIR
repair_design
repair_timing -setup -setup_margin 10
# The registers of clk spread over about 100 ps, and paths between a slice and the top carry
# the derates on some 700 ps of unshared clock, so hold repair takes far more buffers than in
# the slice. With plain buffers of some 10 ps at FF it took 86,000 and left the spine
# unroutable, so it may also use the kit's delay cells (HB1xp67 to HB4xp67), which the
# platform's list bars with every other *xp* cell (repair_hold, in the common settings).
repair_hold -hold_margin 6 -max_buffer_percent 60
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl
stage_reports $::env(RESULTS_DIR)/5_cts

write_db $::env(RESULTS_DIR)/5_cts.odb
