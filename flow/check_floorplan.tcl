source flow/checks.tcl
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}

# The slice's floorplan targets are held on its placed database. Pins alone are held on a
# routed database (CHECK_PINS_ONLY), and are all that is checked of the top here.
set design $::env(DESIGN_NAME)
set pins_only [expr {$design ne "pbc_slice" || [info exists ::env(CHECK_PINS_ONLY)]}]
set database [checked_database $::env(RESULTS_DIR)/[expr {$pins_only ? "9_eco" : "3_place"}].odb]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set die [$block getDieArea]

# PIN ORDER
# The slice's file names its port edge's groups (clock at the centre, inputs on the west
# half, outputs on the east half), the top's gives edge, stretch, layers and pitch itself.
set order_file [expr {$design eq "pbc_slice" ? "flow/slice/pin_order.txt" : "flow/top/pin_order.txt"}]
set slice_groups {
    clock   {south centre M5 -}
    inputs  {south west_half {M3 M5} even}
    outputs {south east_half {M3 M5} even}
}
set bits_of [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base [$bterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index
    dict lappend bits_of $base [list $index [$bterm getName]]
}
set groups [dict create]
set group_of [dict create]
set wrong {}
set source [open $order_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[dict exists $slice_groups [lindex $line 0]]} {
        lassign [dict get $slice_groups [lindex $line 0]] edge stretch layers pitch
        set ports [lrange $line 1 end]
    } else {
        lassign $line edge stretch layers pitch
        set layers [split $layers ,]
        set ports [lrange $line 4 end]
    }
    set key [list $edge $stretch]
    dict set groups $key layers $layers
    dict set groups $key pitch $pitch
    foreach port $ports {
        set low ""
        if {[regexp {^(.*)\[([0-9]+)(?::([0-9]+))?\]$} $port -> port low high] && $high eq ""} { set high $low }
        if {![dict exists $bits_of $port]} {
            lappend wrong "$order_file names $port, which $design lacks"
            continue
        }
        foreach bit [lsort -integer -index 0 [dict get $bits_of $port]] {
            lassign $bit index name
            if {$low ne "" && ($index < $low || $index > $high)} continue
            if {[dict exists $group_of $name]} { lappend wrong "$name stands twice in $order_file" }
            dict set group_of $name $key
            dict update groups $key group { dict lappend group bits $name }
        }
    }
}
close $source
dict for {base bits} $bits_of {
    foreach bit $bits {
        if {![dict exists $group_of [lindex $bit 1]]} { lappend wrong "$order_file leaves out [lindex $bit 1]" }
    }
}

# Stretches that the check can find from the die and the slices' places
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set centre [expr {($die_x0 + $die_x1) / 2}]
set bounds [dict create {south centre} [list [expr {$centre - 1.0}] [expr {$centre + 1.0}]] \
    {south west_half} [list $die_x0 $centre] {south east_half} [list $centre $die_x1]]
if {$design eq "pbc"} {
    foreach inst [$block getInsts] {
        if {[regexp {g_slice\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> index]} { set slice_box($index) [$inst getBBox] }
    }
    set channel_middle [expr {([microns [$slice_box(5) xMax]] + [microns [$slice_box(6) xMin]]) / 2}]
    set spine_y0 [microns [$slice_box(4) yMax]]
    set spine_y1 [microns [$slice_box(0) yMin]]
    set middle [expr {($spine_y0 + $spine_y1) / 2}]
    dict set bounds {south channel} [list [expr {$channel_middle - 1.0}] [expr {$channel_middle + 1.0}]]
    dict set bounds {west upper} [list $middle $spine_y1]
    dict set bounds {west lower} [list $spine_y0 $middle]
    dict set bounds {east spine} [list $spine_y0 $spine_y1]
    dict set bounds {north miss} [list [expr {$centre - 100.0}] [expr {$centre + 100.0}]]
    dict set bounds {south whole} [list $die_x0 $die_x1]
}

# Each pin must stand on its edge, on its layer in turn, within its stretch, after the pins
# of its group on the same layer, and at the group's pitch where the file gives one.
set edge_of {west xMin east xMax south yMin north yMax}
set pitches {}
dict for {key group} $groups {
    lassign $key edge stretch
    set layers [dict get $group layers]
    set pitch [dict get $group pitch]
    set last [dict create]
    set count 0
    set previous ""
    foreach name [dict get $group bits] {
        set pins [[$block findBTerm $name] getBPins]
        if {[llength $pins] != 1} {
            lappend wrong "$name has [llength $pins] pins"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set side [dict get $edge_of $edge]
        if {[$box $side] != [$die $side]} { lappend wrong "$name is off the $edge edge" }
        set expected [lindex $layers [expr {$count % [llength $layers]}]]
        if {$layer ne $expected} { lappend wrong "$name is on $layer, not $expected" }
        set at [microns [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]]
        set at [expr {$at / 2}]
        if {[dict exists $bounds $key]} {
            lassign [dict get $bounds $key] low high
            if {$at < $low || $at > $high} { lappend wrong [format "%s at %.3f um lies outside %s %s" $name $at $edge $stretch] }
        }
        if {[dict exists $last $layer] && $at <= [dict get $last $layer]} { lappend wrong "$name stands before the pin ahead of it on $layer" }
        if {[string is double -strict $pitch] && $previous ne ""} {
            set track [microns [[[$db getTech] findLayer $layer] getPitch]]
            if {abs($at - $previous - $pitch) > $track / 2} {
                lappend wrong [format "%s stands %.3f um from the pin before it, not %s" $name [expr {$at - $previous}] $pitch]
            }
        }
        dict set last $layer $at
        set previous $at
        incr count
    }
    lappend pitches "$edge $stretch $count"
}
check pin_order [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] faults, such as [join [lrange $wrong 0 2] {; }]" :
        "[dict size $group_of] signal pins as $order_file gives them ([join $pitches {, }])"}]
if {$pins_only} {
    finish_checks check_floorplan $database
    exit
}

# TARGETS
set start_utilization 62.0
set utilization_tolerance 1.0
set placed_utilization_limit 75.0
set halo 1.08
set top_layer M6
set pin_layers {M3 M5}
regexp {SLICE_SCAN_CHAINS\s*=\s*([0-9]+)} [read [open $::env(PACKAGE_FILE)]] -> chains_planned

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# UTILIZATION
# The start counts the synthesized cells, plain flops at the size of their scan twins, and
# the macros; the placed figure counts every instance, taps and repair buffers included.
set netlist_area 0.0
set source [open $::env(NETLIST)]
set counts [dict create]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?[^\s(]+\s*\($} $line -> cell]} { dict incr counts $cell }
}
close $source
dict for {cell count} $counts {
    regsub {^DFFHQN(x[0-9]+)} $cell {SDFH\1} cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set netlist_area [expr {$netlist_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start [expr {100 * $netlist_area / $core_area}]
check utilization_start [expr {abs($start - $start_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core at the floorplan, target %.1f%%" $start $start_utilization]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {100 * $placed_area / $core_area}]
check utilization_placed [expr {$placed <= $placed_utilization_limit}] \
    [format "%.1f%% after placement, limit %.1f%%" $placed $placed_utilization_limit]

# MACROS
set data {}
set tag {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x64"} { lappend data $inst }
    if {$name eq "fakeram7_64x256"} { lappend tag $inst }
}
check macro_count [expr {[llength $data] == 16 && [llength $tag] == 1}] \
    "[llength $data] data macros and [llength $tag] tag macro"
set data_pattern {g_group\[([0-9]+)\]\.g_column\[([0-9]+)\]}
set wrong {}
set array_bottom 1e9
foreach inst $data {
    set box [$inst getBBox]
    set array_bottom [expr {min($array_bottom, [microns [$box yMin]])}]
    if {![regexp $data_pattern [string map {\\ ""} [$inst getName]] -> group column]} {
        lappend wrong "[$inst getName] has no group and column"
        continue
    }
    set place($group,$column) [list [microns [$box xMin]] [microns [$box yMin]]]
    set expected [expr {$column % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] is [$inst getOrient], not $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "[$inst getName] is not fixed" }
}
for {set column 0} {$column < 8} {incr column} {
    if {![info exists place(0,$column)] || ![info exists place(1,$column)]} continue
    lassign $place(0,$column) x0 y0
    lassign $place(1,$column) x1 y1
    if {$x0 != $x1 || $y0 <= $y1} { lappend wrong "column $column: group 0 is not above group 1" }
    if {$column > 0 && [info exists place(0,[expr {$column - 1}])] && [lindex $place(0,[expr {$column - 1}]) 0] >= $x0} {
        lappend wrong "column $column is not east of column [expr {$column - 1}]"
    }
}
check macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "columns paired MY and R0, group 0 above group 1, west to east"}]
set wrong {}
foreach inst $tag {
    set box [$inst getBBox]
    set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[microns [$box yMax]] >= $array_bottom} { lappend wrong "tag macro is not below the array" }
    if {abs($middle - $centre) > 5.0} { lappend wrong [format "tag macro centre %.1f um from the slice centre" [expr {$middle - $centre}]] }
    if {[$inst getOrient] ne "R0"} { lappend wrong "tag macro is [$inst getOrient]" }
}
check tag_macro [expr {[llength $tag] == 1 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "between the array and the port edge, at the centre"}]
set outside 0
foreach inst [concat $data $tag] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
check macro_inside_core [expr {$outside == 0}] "$outside macros leave the core"

# KEEP-OUTS
set intruders 0
set reach [expr {round(($halo - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro [concat $data $tag] {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            incr intruders
            break
        }
    }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# PINS
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_layer} { lappend wrong "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    incr signal_pins
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend wrong "[$bterm getName] has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set name [$bterm getName]
    if {[$box yMin] != [$die yMin]} { lappend wrong "$name is off the port edge" }
    if {$layer ni $pin_layers} { lappend wrong "$name is on $layer" }
    if {$name eq "clk"} {
        if {abs($x - $centre) > 1.0} { lappend wrong "clk is [format %.1f [expr {$x - $centre}]] um from the centre" }
    } elseif {[$bterm getIoType] eq "INPUT" && $x >= $centre} {
        lappend wrong "input $name is on the east half"
    } elseif {[$bterm getIoType] eq "OUTPUT" && $x <= $centre} {
        lappend wrong "output $name is on the west half"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] faults, such as [lindex $wrong 0]" : "$signal_pins signal pins on the port edge on $pin_layers, inputs west, outputs east, clock at the centre; supply pins on $top_layer"}]

# ROUTING LAYERS
# The layout stages store their layer range in the database.
set highest [[[$db getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set lowest [[[$db getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
check routing_layers [expr {$highest eq $top_layer && $lowest eq "M2"}] "signal routing on $lowest to $highest, top layer $top_layer"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and inverters to the SI pins,
# from each flop's QN on to the next SI, and ends at its scan_out port.
# Nets that carry a signal at its own polarity through buffers and pairs of inverters.
proc buffered {net} {
    set nets [list [list $net 0]]
    set upright {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        if {!$inverted} { lappend upright $net }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^(BUF|HB)} $master]} {
                set flip $inverted
            } elseif {[regexp {^INV} $master]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $flip] }
            }
        }
    }
    return $upright
}
proc follow {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}
set chained [dict create]
set wrong {}
set lengths {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
        set next ""
        foreach item [follow $net] {
            lassign $item kind what
            if {$kind eq "port" && [string match scan_out* $what]} { set ended $what }
            if {$kind eq "flop" && $next eq ""} { set next $what }
        }
        if {$ended ne "" || $next eq ""} break
        if {[dict exists $chained [$next getName]]} { lappend wrong "chain $chain runs into a flop twice"; break }
        dict set chained [$next getName] $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} { lappend wrong "chain $chain ends at '$ended' after $length flops" }
    lappend lengths $length
}
set flops 0
set plain 0
set enable_faults 0
set enabled [dict create]
foreach net [buffered [[$block findBTerm scan_en] getNet]] { dict set enabled [$net getName] 1 }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { incr plain }
    if {![string match SDFH* $master]} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} { lappend wrong "[$inst getName] is in no chain" }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enabled [$net getName]]} { incr enable_faults }
}
check scan_chains [expr {$chains == $chains_planned && [llength $wrong] == 0 && $plain == 0 && $flops > 0}] \
    [expr {[llength $wrong] || $plain || $chains != $chains_planned ?
        "$chains chains for $chains_planned planned, $plain plain flops, [llength $wrong] faults [lrange $wrong 0 2]" :
        "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, all $flops flops chained"}]
check scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops whose SE is not on the scan enable"

finish_checks check_floorplan $database
