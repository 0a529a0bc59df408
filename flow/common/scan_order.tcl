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

# Every input but a scan input is traced back through buffers, inverters and delay cells to
# its logic driver, before and after the relinking. The two must agree, since only scan pins
# move. Repair also takes the clock inverters (CKINVDC) as data inverters.
proc logic_driver {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "[$net getName] $inverted" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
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
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} continue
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

proc reorder_scan_chains {} {
    set block [ord::get_db_block]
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
        # A chain of the top that runs through a slice alone has no flop here.
        if {[llength $flops] == 0} {
            incr chain
            continue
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
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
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
}
