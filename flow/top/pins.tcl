# Runs inside the floorplan, after the grid: die_width, die_height, spine_y0, spine_y1,
# slice_x, slice_width and column_pitch come from there.

# PORT GROUPS
# Each pattern takes the bits of the ports it names, lowest index first, in this order.
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set base $name
            set index -1
            regexp {^(.*)\[([0-9]+)\]$} $name -> base index
            if {[string match $pattern $base]} { lappend found [list $base $index $name] }
        }
        if {[llength $found] == 0} { error "pins: no port matches $pattern" }
        foreach bit [lsort -index 0 [lsort -index 1 -integer $found]] { lappend bits [lindex $bit 2] }
    }
    return $bits
}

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

# Spreads the pins evenly over the free parts of from..to, alternating between the layers;
# each layer keeps clear of its own straps.
proc spread_pins {pins layers from to edge} {
    set free {}
    foreach layer $layers {
        set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
        set spans [strap_spans $layer $vertical]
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
    set index 0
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
        switch $edge {
            west  { set location [list 0 $place] }
            east  { set location [list $::die_width $place] }
            north { set location [list $place $::die_height] }
            south { set location [list $place 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr count
    }
}

# WEST AND EAST
# Requests enter and responses leave inside the spine's height, on M4 and M6. The clocks
# and resets enter at the middle of the west end, where the clock trunks start, with a
# micron of room around them.
set clocks {clk lite_clk rst_n lite_rst_n}
set middle [expr {($spine_y0 + $spine_y1) / 2}]
set clock_room 2.0
set end_room 2.0
set index 0
foreach pin $clocks {
    set y [expr {$middle + ($index - 1.5) * 0.64}]
    place_pin -pin_name $pin -layer M6 -location [list 0 $y] -force_to_die_boundary
    incr index
}
set west [port_bits {req_wr_valid req_wr_ready req_wr_addr req_wr_be req_wr_data
                     req_rd_valid req_rd_ready req_rd_addr req_rd_tag
                     req_dsc_valid req_dsc_ready req_dsc_op req_dsc_addr req_dsc_tag req_dsc_operand req_dsc_compare}]
set half [expr {[llength $west] / 2}]
spread_pins [lrange $west 0 [expr {$half - 1}]] {M4 M6} [expr {$middle + $clock_room}] [expr {$spine_y1 - $end_room}] west
spread_pins [lrange $west $half end] {M4 M6} [expr {$spine_y0 + $end_room}] [expr {$middle - $clock_room}] west
set east [port_bits {rsp_valid rsp_ready rsp_status rsp_tag rsp_data}]
spread_pins $east {M4 M6} [expr {$spine_y0 + $end_room}] [expr {$spine_y1 - $end_room}] east

# NORTH AND SOUTH
# The miss port stands over the two central slices of the north row and reaches the spine
# on M7, between the grid's M7 straps. The miss port keeps to 100 um each
# side of the centre, above the AXI4 master: spread over both slices, its inputs ran up to
# 240 um to their registers, and the wire over the slice has no rows for buffers.
set central_x0 [expr {$slice_x(1) + $end_room}]
set central_x1 [expr {$slice_x(2) + $slice_width - $end_room}]
set miss_half 100.0
set north [port_bits {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*}]
spread_pins $north {M7} [expr {max($central_x0, $die_width / 2 - $miss_half)}] \
    [expr {min($central_x1, $die_width / 2 + $miss_half)}] north

# SCAN PINS
# Each chain's input and output stand side by side on the south edge, in the west-to-east
# order of what the chain reaches: a slice chain its slice's pin, a top chain its strip of
# the spine (the stitch cuts the spine into equal strips, chain k in the k-th), the lite
# chains and the register port the centre. Kept to the central slices, the pins of the
# west and east strips' chains lay up to 600 um from their last flops.
set package [read [open $::env(PACKAGE_FILE)]]
foreach name {SLICE_SCAN_CHAINS TOP_SCAN_CHAINS LITE_SCAN_CHAINS} {
    if {![regexp "$name\\s*=\\s*(\[0-9\]+)" $package -> chains($name)]} { error "pins: no $name in the package" }
}
set slice_chains [expr {8 * $chains(SLICE_SCAN_CHAINS)}]
set top_chains $chains(TOP_SCAN_CHAINS)
set all_chains [expr {$slice_chains + $top_chains + $chains(LITE_SCAN_CHAINS)}]
set centre [expr {$die_width / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    regexp {g_slice\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> index
    set slice_of($index) $inst
}
set targets [list [list $centre [port_bits {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* scan_en test_mode}]]]
for {set port 0} {$port < $all_chains} {incr port} {
    if {$port < $slice_chains} {
        set slice $slice_of([expr {$port / $chains(SLICE_SCAN_CHAINS)}])
        set box [[$slice findITerm "scan_in\[[expr {$port % $chains(SLICE_SCAN_CHAINS)}]\]"] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {$port < $slice_chains + $top_chains} {
        set x [expr {$die_width * ($port - $slice_chains + 0.5) / $top_chains}]
    } else {
        set x $centre
    }
    lappend targets [list $x [list "scan_in\[$port\]" "scan_out\[$port\]"]]
}
set south {}
foreach target [lsort -real -index 0 $targets] { lappend south {*}[lindex $target 1] }
if {[llength $south] != [llength [port_bits {s_axil_* scan_en test_mode scan_in scan_out}]]} {
    error "pins: the south order holds [llength $south] pins, not every south port"
}
spread_pins $south {M7} $end_room [expr {$die_width - $end_room}] south

# Every signal port must have a place now.
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { error "pins: [llength $loose] ports have no pin, such as [lindex $loose 0]" }
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south, [llength $clocks] clocks and resets"
