# PIN ORDER
set order_file flow/slice/pin_order.txt
set order [dict create clock {} inputs {} outputs {}]
set source [open $order_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict lappend order [lindex $line 0] {*}[lrange $line 1 end]
}
close $source

# Each named port becomes its bits, lowest index first, and every port of the block must be
# named exactly once.
set bits_of [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base $name
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    dict lappend bits_of $base [list $index $name]
}
set placed [dict create]
dict for {side names} $order {
    set pins {}
    foreach base $names {
        if {![dict exists $bits_of $base]} { error "pins: $order_file names $base, which the slice lacks" }
        if {[dict exists $placed $base]} { error "pins: $order_file names $base twice" }
        dict set placed $base $side
        foreach bit [lsort -integer -index 0 [dict get $bits_of $base]] { lappend pins [lindex $bit 1] }
    }
    set side_pins($side) $pins
}
foreach base [dict keys $bits_of] {
    if {![dict exists $placed $base]} { error "pins: $order_file leaves out $base" }
}
foreach pin $side_pins(inputs) {
    if {[[$block findBTerm $pin] getIoType] ne "INPUT"} { error "pins: $pin is no input" }
}
foreach pin $side_pins(outputs) {
    if {[[$block findBTerm $pin] getIoType] ne "OUTPUT"} { error "pins: $pin is no output" }
}

# PLACEMENT ON THE PORT EDGE
# Neighbouring pins alternate between M3 and M5, so each layer keeps about twice the spacing
# of the pins. The clock has a few microns to itself at the centre.
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set centre [expr {($die_x0 + $die_x1) / 2}]
set corner 2.0
set clock_room 2.0
place_pin -pin_name $side_pins(clock) -layer M5 -location [list $centre $die_y0] -force_to_die_boundary

proc place_row {pins from to y} {
    set pitch [expr {($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        set x [expr {$from + ($index + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
place_row $side_pins(inputs) [expr {$die_x0 + $corner}] [expr {$centre - $clock_room}] $die_y0
place_row $side_pins(outputs) [expr {$centre + $clock_room}] [expr {$die_x1 - $corner}] $die_y0
