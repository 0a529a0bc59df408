# The flop swap is the slice's (scan_swap); the top stitches its own flops in two domains.
source flow/slice/scan.tcl

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates,
# buffers and inverters.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

# STITCH
# Runs after the first global placement. Each domain's flops are cut into as many strips of
# equal count, west to east, as the domain has chains, since the spine is long and low.
# Each strip is chained as a serpentine of horizontal bands, east and west in turn, from
# north to south, so that the chain ends next to the south edge, where its pins stand. The band count sqrt(n h / 3 w) makes the serpentine shortest for n
# flops spread over a strip w wide and h high; bands of a fixed height ran every band
# across wide, sparse strips and crowded the spine's tracks with scan wires.
# Chain k of a domain takes the k-th of the domain's scan ports.
proc stitch_domain {flops first chains limit} {
    set block [ord::get_db_block]
    set count [llength $flops]
    if {$count > $chains * $limit} {
        error "scan: $count flops need [expr {($count + $limit - 1) / $limit}] chains of at most $limit, and the netlist has $chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set xs {}
        set ys {}
        foreach flop $strip {
            lappend xs [lindex $flop 1]
            lappend ys [lindex $flop 2]
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
        set bands [expr {max(1, round(sqrt([llength $strip] * $height / (3.0 * $width))))}]
        set band [expr {$height / $bands}]
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set level [expr {int(($y0 + $height - 1 - $y) / $band)}]
            lappend keyed [list $inst [expr {$level % 2 ? -$x : $x}] $level]
        }
        set ordered [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]

        set port [expr {$first + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no scan port $port" }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $net
        }
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            remove_idle_ties $tied
        }
        $scan_out connect $net
        lappend lengths [llength $ordered]
    }
    return $lengths
}

proc scan_stitch_top {} {
    set block [ord::get_db_block]
    set package [read [open $::env(PACKAGE_FILE)]]
    foreach name {SLICE_SCAN_CHAINS TOP_SCAN_CHAINS LITE_SCAN_CHAINS} {
        if {![regexp "$name\\s*=\\s*(\[0-9\]+)" $package -> size($name)]} { error "scan: no $name in the package" }
    }
    set slices 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pbc_slice"} { incr slices }
    }
    set ports 0
    while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
    set first_top [expr {$slices * $size(SLICE_SCAN_CHAINS)}]
    set first_lite [expr {$first_top + $size(TOP_SCAN_CHAINS)}]
    if {$ports != $first_lite + $size(LITE_SCAN_CHAINS)} {
        error "scan: $ports scan ports, and the package asks for [expr {$first_lite + $size(LITE_SCAN_CHAINS)}]"
    }

    set domain(clk) {}
    set domain(lite_clk) {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_port_of $inst]
        if {![info exists domain($clock)]} { error "scan: [$inst getName] is clocked from '$clock'" }
        lassign [$inst getLocation] x y
        lappend domain($clock) [list $inst $x $y]
    }
    set limit 1000
    set clk_lengths [stitch_domain $domain(clk) $first_top $size(TOP_SCAN_CHAINS) $limit]
    set lite_lengths [stitch_domain $domain(lite_clk) $first_lite $size(LITE_SCAN_CHAINS) $limit]
    set report [format "scan: clk %d chains of %d to %d flops, lite_clk %d chains of %d to %d flops" \
        $size(TOP_SCAN_CHAINS) [tcl::mathfunc::min {*}$clk_lengths] [tcl::mathfunc::max {*}$clk_lengths] \
        $size(LITE_SCAN_CHAINS) [tcl::mathfunc::min {*}$lite_lengths] [tcl::mathfunc::max {*}$lite_lengths]]
    puts $report
    return $report
}
