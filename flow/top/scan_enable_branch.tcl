# SCAN ENABLE TO THE SLICES
# Inside each slice the scan enable fans out to 17,391 SE pins and the clock gates' test
# enables through about 1.25 ns of tree at SS. Hung on a leaf of the repair tree that serves
# the top's own SE pins, about 1.9 ns from the port, a slice's scan_en pin would take the
# enable to the latest SE pin in slice 4 later than the shift constraints' budget allows
# (flat timing of the tenth pass). The eight slice pins get a branch of their own from the
# port, a chain of strong repeaters with every wire under about 120 um. The branch's cells and
# nets are kept from later repairs, which would size or buffer it for slew alone.
set se_block [ord::get_db_block]
set se_db [ord::get_db]
set se_dbu [$se_block getDbUnitsPerMicron]
set se_master [$se_db findMaster BUFx12f_ASAP7_75t_L]
if {$se_master eq "NULL"} { error "scan_enable_branch: no BUFx12f_ASAP7_75t_L" }
set se_port [$se_block findBTerm scan_en]
if {$se_port eq "NULL"} { error "scan_enable_branch: no port scan_en" }

# A repeater at (x, y) um, on the row that holds y, driving a new net; its input joins
# input_net. The detailed placement after the hold repair legalises it.
proc se_repeater {name x y input_net} {
    set inst [odb::dbInst_create $::se_block $::se_master $name]
    set x [expr {round($x * $::se_dbu / 54) * 54}]
    set y [expr {round($y * $::se_dbu)}]
    set row_found ""
    foreach row [$::se_block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x
                && [$box xMax] >= $x + [$::se_master getWidth]} { set row_found $row }
    }
    if {$row_found eq ""} { error "scan_enable_branch: no row takes $name at $x $y" }
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x [[$row_found getBBox] yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::se_block ${name}_out]
    $net setSigType SIGNAL
    [$inst findITerm Y] connect $net
    return $net
}

# The slices' scan_en pins, by column (x of the pin) and row
set se_pins [dict create]
foreach inst [$se_block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set iterm [$inst findITerm scan_en]
    if {$iterm eq "NULL"} { error "scan_enable_branch: [$inst getName] has no scan_en pin" }
    set box [$iterm getBBox]
    dict lappend se_pins [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $se_dbu)}] $iterm
}
if {[dict size $se_pins] != 4} { error "scan_enable_branch: slice pins in [dict size $se_pins] columns, not 4" }

# The port lies under slice 6 (x 553.7, y 0), where the rows stop: only the 10 um gaps
# between slice columns hold rows below the channel (y 168.2 to 293.5). The branch runs from
# the port to the gap nearest it, up that gap with a repeater half way, to a hub on the
# channel's centre line, and from there west and east along that line, with a repeater half
# way between taps and a tap at each column's pin x.
set port_box [[lindex [$se_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $se_dbu}]
set channel_y 231.0
set columns [lsort -integer [dict keys $se_pins]]
set edges {}
foreach inst [$se_block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($se_dbu)}] [expr {[$box xMax] / double($se_dbu)}]]
}
set edges [lsort -unique -real -index 0 $edges]
set gap_x ""
for {set i 1} {$i < [llength $edges]} {incr i} {
    set middle [expr {([lindex $edges [expr {$i - 1}] 1] + [lindex $edges $i 0]) / 2.0}]
    if {$gap_x eq "" || abs($middle - $port_x) < abs($gap_x - $port_x)} { set gap_x $middle }
}
if {$gap_x eq ""} { error "scan_enable_branch: no gap between slice columns" }
set gap_x [expr {$gap_x - [$se_master getWidth] / 2.0 / $se_dbu}]
set root [se_repeater scan_en_slices_root $gap_x 1.0 [$se_port getNet]]
set rise [se_repeater scan_en_slices_rise $gap_x [expr {$channel_y / 2.0}] $root]
set hub [se_repeater scan_en_slices_hub $gap_x $channel_y $rise]
set taps [dict create]
foreach direction {-1 1} {
    set from $gap_x
    set from_net $hub
    foreach column [expr {$direction < 0 ? [lreverse $columns] : $columns}] {
        if {($column - $gap_x) * $direction < 0} continue
        if {abs($column - $from) > 150} {
            set from_net [se_repeater scan_en_slices_mid$column [expr {($from + $column) / 2.0}] $channel_y $from_net]
        }
        set from_net [se_repeater scan_en_slices_tap$column $column $channel_y $from_net]
        dict set taps $column $from_net
        set from $column
    }
}
if {[dict size $taps] != [llength $columns]} { error "scan_enable_branch: [dict size $taps] taps for [llength $columns] columns" }
foreach column $columns {
    foreach iterm [dict get $se_pins $column] {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $taps $column]
        if {$old ne "NULL" && [llength [$old getITerms]] < 2 && [llength [$old getBTerms]] == 0} {
            error "scan_enable_branch: [$old getName] drives nothing once [[$iterm getInst] getName] leaves it"
        }
    }
}
set count 0
foreach inst [$se_block getInsts] {
    if {![string match scan_en_slices_* [$inst getName]]} continue
    incr count
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "scan_enable_branch: $count repeaters from the gap at x [format %.1f $gap_x] to [expr {2 * [llength $columns]}] slice pins"
