# CORNERS
# Repair sees both corners at once; each slice is read as its abstract and its timing view of
# the corner, whose clock tree paths carry the slice's own insertion delay.
source flow/common/corners.tcl

read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
# PRICE OF AREA
# The repairs weigh the cell area that a step adds against the period that it gains. The
# top's rows hold cells on about a fifth of their area (91,611 um2 left free, four times the
# cells' own), so area counts for little here. At the default price, the ninth pass's ECO
# found 246 ends failing setup and changed no cell, since each step cost more than it
# gained; at 20 % of area for 1 % of the period, the stages from the tree on left one of
# them failing after routing. The price is kept in the database for every later stage.
price_area_per_period 20
use_extraction_rules $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# REGIONS
# The bank and port regions have placed their cells. From here on they would be fences that
# keep every new tree, repair and hold buffer out: the tree of the AXI4 port registers had
# its buffers legalised into the spine, 170 um away, with 173 ps of slew at the registers.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# READ RESULT OF THE REGISTER FILE
# The register file's read result (u_registers.core_rdata and core_error) is computed from
# the AXI4-Lite slave's address register and read back by the slave; its paths from
# lite_address take most of a clk period. The ninth pass's placement put one of these
# registers far from both: core_rdata[9] stood 230 um east of the gate that computes its D
# and of the slave, behind ten repair inverters, and its path from lite_address missed setup
# by 47 ps at SS. A register of the word that stands over 50 um from the gate that computes
# its D, past the repeaters between them, goes to that gate. The repair buffers and
# inverters between the gate and the register, and those on the register's output, are
# taken out (an inverter stays where a load needs the inverted value; a port buffer at the
# end of a scan chain keeps a repeater of its own), and the tree stage's repairs buffer the
# nets again.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc inverting {inst} { string match INV* [[$inst getMaster] getName] }
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { return $iterm }
    }
    return ""
}
proc output_iterm_of_net {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc take_out {cells} {
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $iterm disconnect }
        }
        odb::dbInst_destroy $cell
    }
}
proc new_repeater {name register inverting} {
    set master [expr {$inverting ? "INVx2_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [$register getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set word {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.core_(rdata|error)} [$inst getName]] && [[$inst getMaster] isSequential]} { lappend word $inst }
}
set returned 0
foreach inst $word {
    lassign [centre_of $inst] x y
    # D: back through repeaters that drive one load each, to the gate that computes it
    set d [$inst findITerm D]
    set net [$d getNet]
    set chain {}
    set inversions 0
    while {1} {
        set driver [output_iterm_of_net $net]
        if {$driver eq "" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} break
        set cell [$driver getInst]
        if {![repeater $cell]} break
        lappend chain $cell
        if {[inverting $cell]} { incr inversions }
        set net [[input_iterm $cell] getNet]
    }
    set source [output_iterm_of_net $net]
    if {$source eq ""} { error "cts: [$inst getName] has no gate ahead of D" }
    lassign [centre_of [$source getInst]] sx sy
    if {abs($x - $sx) + abs($y - $sy) <= 50} continue
    set old_nets [list [$d getNet]]
    foreach cell [lrange $chain 1 end] { lappend old_nets [[output_iterm $cell] getNet] }
    $d disconnect
    take_out $chain
    foreach old $old_nets { if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old } }
    if {$inversions % 2} {
        set inverter [new_repeater "[$inst getName]_d_inverter" $inst 1]
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "[$inst getName]_d"]
        [$inverter findITerm Y] connect $net
    }
    $d connect $net
    # QN: every load behind the repeater tree, with the parity of its path
    set qn [$inst findITerm QN]
    set qn_net [$qn getNet]
    set tree {}
    set loads {}
    set frontier [list [list $qn_net 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier end] net parity
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[repeater $cell] && ![$cell isDoNotTouch]} {
                lappend tree $cell
                lappend frontier [list [[output_iterm $cell] getNet] [expr {($parity + [inverting $cell]) % 2}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    set old_nets {}
    foreach cell $tree { lappend old_nets [[output_iterm $cell] getNet] }
    take_out $tree
    set inverted_net ""
    set kept_loads 0
    foreach load $loads {
        lassign $load iterm parity
        set cell [$iterm getInst]
        if {[$cell isDoNotTouch]} {
            # A port buffer (the end of a scan chain) is kept from edits: it gets a repeater of
            # its own, as the scan order expects, and is freed for the reconnection alone.
            set repeater [new_repeater "[$inst getName]_port_repeater_[incr kept_loads]" $inst $parity]
            [$repeater findITerm A] connect $qn_net
            set net [odb::dbNet_create $block "[$inst getName]_port_$kept_loads"]
            [$repeater findITerm Y] connect $net
            $cell setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $cell setDoNotTouch 1
            continue
        }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        if {$parity} {
            if {$inverted_net eq ""} {
                set inverter [new_repeater "[$inst getName]_q_inverter" $inst 1]
                [$inverter findITerm A] connect $qn_net
                set inverted_net [odb::dbNet_create $block "[$inst getName]_q"]
                [$inverter findITerm Y] connect $inverted_net
            }
            $iterm connect $inverted_net
        } else {
            $iterm connect $qn_net
        }
    }
    foreach net $old_nets { if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net } }
    lassign [[$source getInst] getLocation] sx sy
    $inst setLocation $sx $sy
    puts [format "cts: %s back from %.1f, %.1f to its D gate at %.1f, %.1f; %d repeaters on D and %d on QN taken out" \
        [$inst getName] $x $y [expr {$sx / $dbu}] [expr {$sy / $dbu}] [llength $chain] [llength $tree]]
    incr returned
}
if {$returned} { detailed_placement }

# CLOCK GATES
# The clock gates drive up to 637 registers each through the trees below them; ICGx5 keeps
# the edge at their outputs sharp.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates drive with ICGx5"

# FLOORPLAN FIGURES
# Slice columns, the spine and the north margin band, found from the placed slices and rows.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbc_slice"} { lappend slices $inst }
}
set column_x {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend column_x [microns [$box xMin]]
    lappend column_y [microns [$box yMin]] [microns [$box yMax]]
}
set column_x [lsort -real -unique $column_x]
if {[llength $column_x] != 4} { error "cts: slices stand in [llength $column_x] columns, not 4" }
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set column_y [lsort -real -unique $column_y]
if {[llength $column_y] != 4} { error "cts: slice rows at [llength $column_y] heights, not 2" }
set die_width [microns [[$block getDieArea] xMax]]
set centre_x [expr {$die_width / 2}]
set spine_y0 [lindex $column_y 1]
set spine_y1 [lindex $column_y 2]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
set margin_y0 [lindex $column_y end]
set margin_y1 [microns [[$block getCoreArea] yMax]]
set margin_mid [expr {($margin_y0 + $margin_y1) / 2}]
set core_y0 [microns [[$block getCoreArea] yMin]]
for {set column 0} {$column < 4} {incr column} {
    set column_centre($column) [expr {[lindex $column_x $column] + $slice_width / 2}]
}
# Sinks go to the column whose slices stand over them; the borders lie in the channels.
proc column_of {x} {
    for {set column 0} {$column < 3} {incr column} {
        if {$x < ([lindex $::column_x $column] + $::slice_width + [lindex $::column_x [expr {$column + 1}]]) / 2} {
            return $column
        }
    }
    return 3
}

# TRUNK
# The clock enters at the centre of the south edge. The trunk climbs the central south
# channel to the middle of the spine on M7, splits there on M6 into an H-tree with one tap
# in each column, and sends a branch up the central north channel to the north margin,
# where the AXI4 port registers stand. Its buffers are placed here by position; its wires
# keep twice the layers' spacing, on M6 and M7 alone, so that the edge travels at about
# 0.3 ps/um. The kit allows no width between the least (32 nm) and five times it on M6 and
# M7, and the router wrote a rule of twice the width as tapered wire of the least width. Each column tap drives that column's spine registers and,
# through a buffer of its own, both slices' clock pins, so a path between a slice and the
# spine shares its clock down to the tap.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set trunk_cell BUFx16f_ASAP7_75t_L
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set trunk_nets {}
set trunk_cells {}
proc trunk_buffer {name x y input_net {cell ""}} {
    if {$cell eq ""} { set cell $::trunk_cell }
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    set x [expr {round($x * $::dbu / 54) * 54}]
    set y [expr {round(($y - $::core_y0) / $::row_height) * round($::row_height * $::dbu) + round($::core_y0 * $::dbu)}]
    set row_found ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + [[$inst getMaster] getWidth]} { set row_found $row }
    }
    if {$row_found eq ""} { error "cts: no row takes $name at [microns $x] [microns $y]" }
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net
    lappend ::trunk_cells $inst
    return $net
}
proc port_x {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
set clk_net [[$block findBTerm clk] getNet]
set lite_net [[$block findBTerm lite_clk] getNet]

# Sinks of each clock before the trunk takes the net over: register and gate clock pins,
# and the slices' clock pins. The placed net has no driver but its port.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { error "cts: [$net getName] has a driver inside, [[$iterm getInst] getName]" }
        lappend found $iterm
    }
    return $found
}
set clk_sinks [clock_sinks $clk_net]
set lite_sinks [clock_sinks $lite_net]
foreach iterm [concat $clk_sinks $lite_sinks] { $iterm disconnect }

set clk_x [port_x clk]
set lite_x [port_x lite_clk]
set channel_mid [expr {($core_y0 + $spine_mid) / 2}]
set up [trunk_buffer trunk_entry $clk_x [expr {$core_y0}] $clk_net]
set up [trunk_buffer trunk_channel $clk_x $channel_mid $up]
set west [trunk_buffer trunk_west [expr {$centre_x - 3.0}] $spine_mid $up]
set east [trunk_buffer trunk_east [expr {$centre_x + 3.0}] $spine_mid $up]
set north [trunk_buffer trunk_north $centre_x [expr {$spine_mid + 2 * $row_height}] $up]
set half(0) [trunk_buffer trunk_half_west [expr {($column_centre(0) + $column_centre(1)) / 2}] $spine_mid $west]
set half(1) $half(0)
set half(2) [trunk_buffer trunk_half_east [expr {($column_centre(2) + $column_centre(3)) / 2}] $spine_mid $east]
set half(3) $half(2)
for {set column 0} {$column < 4} {incr column} {
    set tap($column) [trunk_buffer column_tap$column $column_centre($column) $spine_mid $half($column)]
    # Hangs from its half tap while the trees are built, and from the column tap after.
    set slice_tap($column) [trunk_buffer slice_tap$column $column_centre($column) [expr {$spine_mid + 2 * $row_height}] $half($column)]
}
set margin_tap [trunk_buffer margin_tap $centre_x $margin_mid $north]

# lite_clk takes a path of the same cells and about the same wire, climbing beside clk and
# running out along the spine and back to a tap near the AXI4-Lite slave, so that the two
# clocks' arrivals track across corners. Balanced by a chain of cells alone, the first pass
# had lite_clk 70 ps late at SS and 18 ps at FF.
set lite_up [trunk_buffer lite_entry $lite_x [expr {$core_y0 + 2 * $row_height}] $lite_net]
set lite_up [trunk_buffer lite_channel $lite_x [expr {$channel_mid + $row_height}] $lite_up]
set lite_out [trunk_buffer lite_spine $centre_x [expr {$spine_mid - 2 * $row_height}] $lite_up]
set lite_back [trunk_buffer lite_turn [expr {$centre_x + ($column_centre(2) - $column_centre(1))}] \
    [expr {$spine_mid - 2 * $row_height}] $lite_out]
set lite_tap [trunk_buffer lite_tap [expr {$centre_x + ($column_centre(2) - $column_centre(1)) / 2}] \
    [expr {$spine_mid - 2 * $row_height}] $lite_back]
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Sinks move to their tap: the AXI4 port registers in the north margin to the margin tap,
# the slices to their column's slice tap, every other register and gate to its column's tap.
set moved [dict create]
foreach iterm $clk_sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] getName] eq "pbc_slice"} {
        set net $slice_tap([column_of $x])
    } elseif {[microns [$box yMin]] > $margin_y0} {
        set net $margin_tap
    } else {
        set net $tap([column_of $x])
    }
    $iterm connect $net
    dict incr moved [$net getName]
}
foreach iterm $lite_sinks {
    $iterm connect $lite_tap
    dict incr moved [$lite_tap getName]
}
puts "cts: trunk of [llength $trunk_nets] nets; sinks by tap: $moved"

# TREES BELOW THE TAPS
# The tree builder runs below the taps and the gates alone, so the trunk stays as placed:
# first every tree, then the trees above the gates once more, which then see the delay
# behind the gates. The slew aim keeps register clock pins well under the 60 ps that
# sign-off allows at TT. Clock wires are estimated as M6, where the trunk and the trees'
# upper levels run; the platform's default clock wire is four times as resistive.
set_wire_rc -clock -layer M6
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_nets {}
for {set column 0} {$column < 4} {incr column} { lappend tap_nets [$tap($column) getName] }
lappend tap_nets [$margin_tap getName] [$lite_tap getName]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
build_clock_trees_on [concat $tap_nets $gated_nets] $tree_buffers BUFx12f_ASAP7_75t_L 20 70
build_clock_trees_on $tap_nets $tree_buffers BUFx12f_ASAP7_75t_L 20 70

# Each column's slice tap now hangs from the column tap, below which the tree builder has
# placed the spine registers' tree.
for {set column 0} {$column < 4} {incr column} {
    set input [[$block findInst slice_tap$column] findITerm A]
    $input disconnect
    $input connect $tap($column)
}
write_db $::env(RESULTS_DIR)/5_cts_trees.odb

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

# ARRIVALS
proc pin_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\((?:lite_)?clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
        error "cts: no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
# Register clock pins below a net, through buffers, delay cells and gates; every step-th one.
proc tree_registers {net {step 1}} {
    set found {}
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                if {[incr count] % $step == 0} { lappend found [get_pins [$inst getName]/CLK] }
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}
# The slices' registers lie later than their pins by the insertion delay of their view, taken
# midway between its shortest and longest clock tree path. The slice's port registers lie
# there (194 to 216 ps at SS against 174.5 and 218.7); balanced to the longest path, the
# slices' outputs left early against the spine, and hold repair put about 4,000 cells into
# the response banks.
proc slice_inside {corner} {
    set view [open $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib]
    set text [read $view]
    close $view
    foreach side {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $side]
        if {![regexp $pattern $text -> path($side)]} {
            error "cts: no $side clock tree path in the slice's $corner view"
        }
    }
    expr {($path(min) + $path(max)) / 2}
}
proc slice_registers {net corner} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "pbc_slice"} continue
        set sum [expr {$sum + [pin_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]}]
        incr count
    }
    expr {$sum / $count + [slice_inside $corner]}
}

# BRANCH DELAYS
# In each column the slices' registers, one slice insertion delay behind their pins, and the
# spine registers meet first: the earlier of the two gets a chain of buffers below the column
# tap, against the mean of the gaps at SS and FF. The trunk's wires scale less between the
# corners than the cells of the trees below it, so a column met at SS alone had its slices
# 25 ps late at FF. Then every branch meets the latest at SS with a chain ahead of its tap, which also
# carries the column's slices. A chain is common to all of its registers, so it costs no skew
# among them. Buffers go in one at a time until the gap is under half a step (about 18 ps
# for the first).
proc pad_branch {name pins gap_command} {
    set cell BUFx4f_ASAP7_75t_L
    set gap_before [{*}$gap_command]
    set gap $gap_before
    set step 18.0
    set added 0
    while {$gap > $step / 2} {
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_delay -net_name ${name}_delay
        estimate_parasitics -placement
        set now [{*}$gap_command]
        set step [expr {$gap - $now}]
        if {$step <= 0} { error "cts: a buffer ahead of [get_full_name [lindex $pins 0]] adds no latency ($step ps)" }
        set gap $now
        if {[incr added] > 40} { error "cts: $name needs more than 40 buffers" }
    }
    puts [format "cts: %s %d buffers, gap at SS %.1f ps before, %.1f ps after" $name $added $gap_before $gap]
}
set sample 20
set branches {}
for {set column 0} {$column < 4} {incr column} {
    lappend branches column$column column_tap$column [tree_registers $tap($column) $sample]
}
lappend branches margin margin_tap [tree_registers $margin_tap 4]
lappend branches lite lite_tap [tree_registers $lite_tap 1]
proc branch_report {} {
    set latest 0.0
    foreach {name buffer pins} $::branches {
        set mean($name) [mean_arrival $pins SS]
        set latest [expr {max($latest, $mean($name))}]
    }
    for {set column 0} {$column < 4} {incr column} {
        set mean(slices$column) [slice_registers $::slice_tap($column) SS]
        set latest [expr {max($latest, $mean(slices$column))}]
    }
    foreach name [lsort [array names mean]] {
        puts [format "cts: %-9s registers at %.1f ps (SS), %.1f ps before the latest" $name $mean($name) [expr {$latest - $mean($name)}]]
    }
    return $latest
}
branch_report
foreach {name buffer pins} $branches {
    if {![string match column* $name]} continue
    set column [string index $name end]
    set spine_side [lmap iterm [$tap($column) getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "slice_tap$column"} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set gap [list apply {{pins net} {
        set sum 0.0
        foreach corner {SS FF} { set sum [expr {$sum + [slice_registers $net $corner] - [mean_arrival $pins $corner]}] }
        expr {$sum / 2}
    }} $pins $slice_tap($column)]
    pad_branch spine$column $spine_side $gap
    pad_branch slices$column [get_pins slice_tap$column/A] [list apply {{gap} { expr {-[{*}$gap]} }} $gap]
}
set latest [branch_report]
foreach {name buffer pins} $branches {
    if {$name eq "lite"} continue
    pad_branch $name [get_pins $buffer/A] [list apply {{pins latest} { expr {$latest - [mean_arrival $pins SS]} }} $pins $latest]
}

# lite_clk's registers meet the mean of clk's registers, not the latest branch, against the
# mean of the gaps at SS and FF. Padded to the latest branch at SS alone, the fifth pass had
# lite_clk 14.6 ps late at SS and 11.3 ps at FF after routing.
pad_branch lite [get_pins lite_tap/A] [list apply {{pins} {
    set sum 0.0
    foreach corner {SS FF} { set sum [expr {$sum + [mean_clock_arrival clk $corner] - [mean_arrival $pins $corner]}] }
    expr {$sum / 2}
}} [tree_registers $lite_tap 1]]

# GATED GROUPS
# The builder leaves the registers behind a gate up to some tens of ps from the register
# mean. Each gate whose registers lie late moves up the tree by one buffer, and each whose
# registers lie early gets buffers ahead of its clock pin, in rounds, until its registers
# meet the mean within the tolerance. A sample of the registers stands for each group.
proc group_offset {gate mean} {
    set pins [lrange [tree_registers [[$gate findITerm GCLK] getNet]] 0 7]
    if {![llength $pins]} { return 0.0 }
    expr {[mean_arrival $pins SS] - $mean}
}
set group_tolerance 12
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
            if {![string match BUF* [[$driver getMaster] getName]] || [lsearch -exact $trunk_nets [[$driver findITerm Y] getNet]] >= 0} continue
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
branch_report
# Repair may not resize or remove the trunk and the delays that balance it.
set pads [get_cells -quiet {column?_delay* spine?_delay* margin_delay* lite_delay* slices?_delay* gate_delay*}]
set_dont_touch [concat [get_cells [lmap inst $trunk_cells { $inst getName }]] $pads]

# TRUNK STAGES
# Arrival at SS and FF at the input of every trunk buffer and tap.
foreach corner {SS FF} {
    foreach name {trunk_entry trunk_channel trunk_west trunk_east trunk_north trunk_half_west trunk_half_east
                  column_tap0 column_tap1 column_tap2 column_tap3 slice_tap0 slice_tap1 slice_tap2 slice_tap3
                  margin_tap lite_entry lite_channel lite_spine lite_turn lite_tap} {
        puts [format "cts: %s %-16s input at %.1f ps" $corner $name [pin_arrival [get_pins $name/A] $corner]]
    }
}

# SLICE CLOCK PINS
# Each slice's registers should meet the top's register mean; a slice off by more than the
# limit would turn that difference into skew on every spine path of its column.
set slice_skew_limit 25
foreach corner {SS FF} {
    set mean [mean_clock_arrival clk $corner]
    set inside [slice_inside $corner]
    foreach inst $slices {
        set pin [pin_arrival [get_pins [$inst getName]/clk] $corner]
        set offset [expr {$pin + $inside - $mean}]
        puts [format "cts: %s %s pin %.1f ps, inside %.1f ps, %.1f ps from the register mean of %.1f ps" \
            $corner [$inst getName] $pin $inside $offset $mean]
        if {abs($offset) > $slice_skew_limit} {
            error "cts: the registers of [$inst getName] are clocked $offset ps from the top's at $corner"
        }
    }
    puts [format "cts: %s lite_clk registers %.1f ps from clk's" $corner \
        [expr {[mean_clock_arrival lite_clk $corner] - $mean}]]
}

# The tree as built, before repair
write_db $::env(RESULTS_DIR)/5_cts_tree.odb
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# REPAIR
repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin 10
# Paths between a slice and the top carry the derates on the clock below their column tap,
# so hold repair takes more buffers than in the slice. It may also use the kit's delay cells
# (HB1xp67 to HB4xp67), which the platform's list bars with every other *xp* cell
# (repair_hold, in the common settings).
repair_hold -hold_margin 6 -max_buffer_percent 60
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# PORT BUFFERS
# Kept untouched through placement and this stage's repair, which may remove buffers. From
# global route on, repair removes none, so the buffers are freed to be sized: a port buffer
# held at BUFx2 had repair put three cells ahead of it on rsp_ready (83 ps at SS). They are
# found by the names that placement gave them, since repair may have put cells between a
# buffer and its port: found on the port's net, input44447 of the fifth pass stayed a BUFx2
# behind two such cells on rsp_ready, and its path missed setup by 3 ps after the ECO.
set port_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}
puts "cts: [llength $port_buffers] port buffers freed for sizing"
unset_dont_touch [get_cells $port_buffers]

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl
stage_reports $::env(RESULTS_DIR)/5_cts

write_db $::env(RESULTS_DIR)/5_cts.odb
