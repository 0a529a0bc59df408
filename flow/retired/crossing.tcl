# RETIRED, NOT IN THE FLOW: no stage sources this script. The top's ECO sourced it through
# CROSSING_SCRIPT, with CROSSING_SLEW = 185 (flow/top.mk), up to commit f9c27bc. In that
# commit's routed top the router wrote every M7 segment of the 78 nets that took the rule at
# the least width, without the rule's spacing (11,961.7 um of wire), so the rule changed no
# wire, while the ECO's detailed route had to clear about 4,000 shorts among those nets.
#
# WIRES ACROSS A SLICE ROW
# A net with pins on both sides of a row of slices crosses 162 um of slice on M7, the only
# signal layer there. Sign-off's extraction keeps such a run as one resistor with its
# coupling at one end, and read the far-end slew of four AXI4 read data wires from the north
# margin 35 to 59 ps over 320 ps in the seventh pass, 1.36 to 1.40 times the flow's 252 to
# 278 ps. Double width and spacing on all 1,540 such nets overflowed the global route, so
# the ECO widens only those whose far end the flow reads over the given slew.
create_ndr -name slice_crossing -width {M7 *2} -spacing {M7 *2}

proc slow_crossing_nets {limit} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict set rows [list [$box yMin] [$box yMax]] 1
        }
    }
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        set ys {}
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend ys $y }
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] [$iterm getMTerm] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $ys] < 2} continue
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set crosses 0
        foreach row [dict keys $rows] {
            if {$low < [lindex $row 0] && $high > [lindex $row 1]} { set crosses 1 }
        }
        if {!$crosses} continue
        set worst 0
        foreach {inst mterm} $loads {
            if {[$inst isBlock]} continue
            set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
            if {$pin eq ""} continue
            foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
                if {$slew > $worst} { set worst $slew }
            }
        }
        if {$worst > $limit} { lappend slow [$net getName] }
    }
    return $slow
}
