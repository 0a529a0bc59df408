# SWAP
# Runs after the floorplan. Every plain flop becomes the SDFH flop of its drive and threshold,
# the scan enable reaches every SE pin at once, and SI stays open until the chains are
# stitched by location.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} continue
        set scan_master [$db findMaster SDFH$size$suffix]
        if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# STITCH
# Runs after the first global placement. The flops are cut into as many horizontal bands of
# equal count as the slice has scan_in bits, and each band is chained from west to east,
# from its scan_in pin on the west half of the port edge to its scan_out pin on the east half.
# SDFH has only QN, so every hop of a chain inverts.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
    if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"
        || [$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
        error "scan: scan_in and scan_out differ in width"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $flops]
    if {$count < $chains} { error "scan: $count scan flops for $chains chains" }
    set flops [lsort -integer -index 2 $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lsort -integer -index 1 [lrange $flops $first $last]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $band {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        # The RTL ties scan_out low; the tie goes, and the last flop of the chain drives the port.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            remove_idle_ties $tied
        }
        $scan_out connect $net
        lappend lengths [llength $band]
    }
    puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

proc remove_idle_ties {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}
