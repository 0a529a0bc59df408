# CORNERS
# Repair sees the slow and the fast corner at once, so hold is padded where sign-off checks it.
define_corners SS FF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                           OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                           SEQ_${vt}_${corner}_nldm_220123] {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_$group.lib
        }
    }
    read_liberty -corner $corner $platform/lib/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/fakeram7_64x256.lib
}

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
# The chains were stitched by place before the tree, so neighbours in a chain mostly hang on
# different clock gates, and the derates on their unshared clock paths cost each hop its hold
# margin (14,600 failing hops took 16,000 hold buffers). Within each chain the flops are
# taken again leaf net by leaf net, west to east, so that most hops share their whole clock
# path. Chain lengths and ports stay as stitched.
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} { return $bterm }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan order: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { error "scan order: [$inst getName] breaks a chain" }
    }
}

# Every input but a scan input is traced back through buffers and inverters to its logic
# driver, before and after the relinking. The two must agree, since only scan pins move.
proc logic_driver {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "[$net getName] $inverted" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return "[$inst getName] open" }
    }
}

proc logic_drivers {block} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} continue
            dict set drivers [$inst getName]/$pin [logic_driver [$iterm getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        if {[$bterm getNet] ne "NULL"} { dict set drivers [$bterm getName] [logic_driver [$bterm getNet]] }
    }
    return $drivers
}
set drivers_before [logic_drivers $block]

set successor [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set successor [scan_source [[$inst findITerm SI] getNet]] $inst
}
set chain 0
set leaf_groups 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set flops {}
    set at $scan_in
    while {[dict exists $successor $at]} {
        set at [dict get $successor $at]
        lappend flops $at
    }
    set first_source [[[lindex $flops 0] findITerm SI] getNet]

    # The load that takes the chain's last bit towards scan_out, through the port buffer.
    # Only buffers that serve scan_out alone are walked back. A repair buffer can drive the
    # port buffer and functional loads at once, and moving its input would hand those loads
    # to the new last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set end_load $scan_out
    set net [$scan_out getNet]
    while {![string match SDFH* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set end_load $iterm }
        }
        set net [$end_load getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
    }

    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[$flop findITerm CLK] getNet] [list $flop {*}[$flop getLocation]]
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend ranked [list [expr {$sum / [llength $members]}] [lsort -integer -index 1 $members]]
    }
    set source $first_source
    foreach group [lsort -integer -index 0 $ranked] {
        foreach member [lindex $group 1] {
            set si [[lindex $member 0] findITerm SI]
            $si disconnect
            $si connect $source
            set source [[[lindex $member 0] findITerm QN] getNet]
        }
    }
    $end_load disconnect
    $end_load connect $source
    incr leaf_groups [dict size $groups]
    incr chain
}

# Buffers and inverters that fed only scan inputs drive nothing now.
set removed 1
set idle 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
                incr removed
                incr idle
            }
            break
        }
    }
}
puts "scan order: $chain chains over $leaf_groups leaf groups, $idle idle buffers removed"

set moved {}
dict for {pin driver} [logic_drivers $block] {
    if {[dict get $drivers_before $pin] ne $driver} { lappend moved $pin }
}
if {[llength $moved]} {
    error "scan order: [llength $moved] functional inputs changed driver, first [lrange $moved 0 4]"
}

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
repair_timing -hold -hold_margin 6 -max_buffer_percent 30
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/5_cts
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $reports.setup_[string tolower $corner].rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports.hold_[string tolower $corner].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_clock_skew > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_clock_latency > $reports.latency.rpt
report_design_area > $reports.area.rpt
report_wns
report_tns
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency
report_design_area

write_db $::env(RESULTS_DIR)/5_cts.odb
