# Runs inside the floorplan, after the grid: die_width, die_height, spine_y0, spine_y1,
# slice_x, slice_width and column_pitch come from there.

# PIN ORDER
set order_file flow/top/pin_order.txt
set bits_of [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base $name
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    dict lappend bits_of $base [list $index $name]
}

# Groups in the order of their first line, each with its layers, pitch and bits
set groups [dict create]
set named [dict create]
set source [open $order_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge stretch layers pitch
    set key [list $edge $stretch]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create layers [split $layers ,] pitch $pitch bits {}]
    } elseif {[dict get $groups $key layers] ne [split $layers ,] || [dict get $groups $key pitch] ne $pitch} {
        error "pins: $order_file gives $edge $stretch two sets of layers or pitches"
    }
    foreach port [lrange $line 4 end] {
        set low ""
        if {[regexp {^(.*)\[([0-9]+)(?::([0-9]+))?\]$} $port -> port low high] && $high eq ""} { set high $low }
        if {![dict exists $bits_of $port]} { error "pins: $order_file names $port, which the top lacks" }
        set taken {}
        foreach bit [lsort -integer -index 0 [dict get $bits_of $port]] {
            lassign $bit index name
            if {$low eq "" || ($index >= $low && $index <= $high)} { lappend taken $name }
        }
        foreach name $taken {
            if {[dict exists $named $name]} { error "pins: $order_file names $name twice" }
            dict set named $name $key
        }
        dict with groups $key { lappend bits {*}$taken }
    }
}
close $source
dict for {base bits} $bits_of {
    foreach bit $bits {
        if {![dict exists $named [lindex $bit 1]]} { error "pins: $order_file leaves out [lindex $bit 1]" }
    }
}

# STRETCHES
# The west pins keep clear of the spine's middle, where the clocks entered before they moved
# south, so that no request pin moved with them.
set room 2.0
set middle [expr {($spine_y0 + $spine_y1) / 2}]
set miss_half 100.0
set centre [expr {$die_width / 2}]
set channel_middle [expr {($slice_x(1) + $slice_width + $slice_x(2)) / 2}]
set stretches [dict create \
    {west upper} [list [expr {$middle + $room}] [expr {$spine_y1 - $room}]] \
    {west lower} [list [expr {$spine_y0 + $room}] [expr {$middle - $room}]] \
    {east spine} [list [expr {$spine_y0 + $room}] [expr {$spine_y1 - $room}]] \
    {north miss} [list [expr {max($slice_x(1) + $room, $centre - $miss_half)}] \
                      [expr {min($slice_x(2) + $slice_width - $room, $centre + $miss_half)}]] \
    {south whole} [list $room [expr {$die_width - $room}]] \
    {south channel} [list $channel_middle $channel_middle]]

# Stretches of an edge that the grid's straps on a layer cover, with the layer's spacing.
proc strap_spans {layer vertical} {
    set spacing [expr {2 * [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lappend spans [list [expr {[microns [$box xMin]] - $spacing}] [expr {[microns [$box xMax]] + $spacing}]]
                } else {
                    lappend spans [list [expr {[microns [$box yMin]] - $spacing}] [expr {[microns [$box yMax]] + $spacing}]]
                }
            }
        }
    }
    lsort -unique -real -index 0 $spans
}

proc is_vertical {layer} { expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} }

proc place_on_edge {pin layer place edge} {
    switch $edge {
        west  { set location [list 0 $place] }
        east  { set location [list $::die_width $place] }
        north { set location [list $place $::die_height] }
        south { set location [list $place 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# Spreads the pins evenly over the free parts of from..to, alternating between the layers;
# each layer keeps clear of its own straps.
proc spread_pins {pins layers from to edge} {
    set free {}
    foreach layer $layers {
        set spans [strap_spans $layer [is_vertical $layer]]
        set open {}
        set start $from
        foreach span $spans {
            lassign $span low high
            if {$high <= $start || $low >= $to} continue
            if {$low > $start} { lappend open [list $start $low] }
            set start [expr {max($start, $high)}]
        }
        if {$start < $to} { lappend open [list $start $to] }
        dict set free $layer $open
    }
    set per_layer [expr {int(ceil(double([llength $pins]) / [llength $layers]))}]
    foreach layer $layers {
        set open [dict get $free $layer]
        set length 0.0
        foreach span $open { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }
        set places {}
        set step [expr {$length / $per_layer}]
        set walked [expr {$step / 2}]
        foreach span $open {
            lassign $span low high
            while {$walked < $high - $low && [llength $places] < $per_layer} {
                lappend places [expr {$low + $walked}]
                set walked [expr {$walked + $step}]
            }
            set walked [expr {$walked - ($high - $low)}]
        }
        dict set positions $layer $places
    }
    set count 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        set place [lindex [dict get $positions $layer] [expr {$count / [llength $layers]}]]
        if {$place eq ""} { error "pins: no room for $pin on $layer between $from and $to" }
        place_on_edge $pin $layer $place $edge
        incr count
    }
}

# Centres the pins on the stretch at a fixed pitch, off every strap of their layers.
proc pitch_pins {pins layers pitch from to edge} {
    set first [expr {($from + $to) / 2 - ([llength $pins] - 1) * $pitch / 2}]
    set count 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        set place [expr {$first + $count * $pitch}]
        foreach span [strap_spans $layer [is_vertical $layer]] {
            if {$place > [lindex $span 0] && $place < [lindex $span 1]} {
                error "pins: $pin at [format %.3f $place] um lies on a strap of $layer"
            }
        }
        place_on_edge $pin $layer $place $edge
        incr count
    }
}

# PLACEMENT
dict for {key group} $groups {
    if {![dict exists $stretches $key]} { error "pins: $order_file names the stretch $key, which pins.tcl lacks" }
    lassign [dict get $stretches $key] from to
    set edge [lindex $key 0]
    set pitch [dict get $group pitch]
    if {$pitch eq "even"} {
        spread_pins [dict get $group bits] [dict get $group layers] $from $to $edge
    } else {
        pitch_pins [dict get $group bits] [dict get $group layers] $pitch $from $to $edge
    }
}

# Pins of one edge and layer must keep two tracks apart.
set along [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edge [lindex [dict get $named [$bterm getName]] 0]
    set place [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend along "$edge $layer" [list [expr {$place / 2.0 / $dbu}] [$bterm getName]]
}
dict for {key pins} $along {
    set least [expr {2 * [microns [[[ord::get_db_tech] findLayer [lindex $key 1]] getPitch]]}]
    set pins [lsort -real -index 0 $pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins [expr {$index - 1}]] before previous
        lassign [lindex $pins $index] at name
        if {$at - $before < $least - 1e-6} {
            error "pins: $previous and $name on $key stand [format %.3f [expr {$at - $before}]] um apart"
        }
    }
}
set counts [lmap key [dict keys $groups] { list $key [llength [dict get $groups $key bits]] }]
puts "pins: [join [lmap item $counts { format "%s %s %d" {*}[lindex $item 0] [lindex $item 1] }] {, }]"
