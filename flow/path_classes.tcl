# INPUTS
set corner [expr {[info exists ::env(CLASSES_CORNER)] ? $::env(CLASSES_CORNER) : "SS"}]
set layout $::env(CLASSES_DB)
set spef $::env(CLASSES_SPEF)
set sdc $::env(CLASSES_SDC)
set slice_view $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib
set out_dir $::env(CLASSES_DIR)
foreach needed [list $layout $spef $sdc $slice_view $::env(SLICE_VIEW_DIR)/pbc_slice.lef] {
    if {![file readable $needed]} { error "paths: no $needed" }
}
file mkdir $out_dir

# LAYOUT AND CONSTRAINTS
source flow/common/libraries.tcl
read_lef $::env(SLICE_VIEW_DIR)/pbc_slice.lef
read_liberty $slice_view
read_db $layout
# Parasitics before the constraints, so that the port budgets take their reference
# register from the loaded tree, as in sign-off.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A few tree buffers drive no load and have no parasitics; any other unannotated driver
# means that the SPEF does not belong to this layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "paths: no annotation counts in '$annotation'"
}
set loaded 0
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line -> partly]} { set listed [expr {$partly eq ""}] }
    if {!$listed || ![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
    set loads 1
    if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
        }
    }
    incr loaded $loads
}
puts "paths: $unannotated unannotated drivers, $loaded of them with loads, $partial partly annotated"
if {$loaded + $partial > 0} { error "paths: $spef leaves $loaded loaded drivers unannotated and $partial partly" }

# CLASSES
# A port class takes every path with one of its ports at either end. Paths between the top's
# own registers go to the register bus when both ends lie in its units (the AXI4-Lite slave,
# the register file, the two bus hops and the lock-range table), except inside the slave, the
# register file or the table alone.
set port_classes {
    west {req_*}
    east {rsp_*}
    north {m_axi_*}
    south {s_axil_*}
    scan {scan_in* scan_out*}
    reset {rst_n lite_rst_n}
}
set class_order {west east north south scan reset slice_to_spine spine_to_slice register_bus top}
set class_label {
    west "west ports (req_*)"
    east "east ports (rsp_*)"
    north "north AXI4 (m_axi_*)"
    south "south AXI4-Lite (s_axil_*)"
    scan "scan ports, functional mode"
    reset "reset pins"
    slice_to_spine "slice to spine"
    spine_to_slice "spine to slice"
    register_bus "register bus"
    top "rest inside the top"
}
set bus_units {u_axil_slave u_registers u_bus_hop u_ack_hop u_lock_table}
set bus_closed {u_axil_slave u_registers u_lock_table}
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbc_slice"} { dict set slices [string map {\\ {}} [$inst getName]] 1 }
}
if {![dict size $slices]} { error "paths: no slice in $layout" }

# The unit of a pin: "port", "slice", or the top-level name of its instance
proc unit_of {name} {
    set slash [string last / $name]
    if {$slash < 0} { return port }
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {[dict exists $::slices $inst]} { return slice }
    regexp {^[^.\[]+} $inst unit
    return $unit
}

# A port by its bus name, a pin by its unit
proc group_of {name} {
    set unit [unit_of $name]
    if {$unit ne "port"} { return $unit }
    regsub {\[[0-9]+\]$} $name {} bus
    return $bus
}

proc classes_of {start end} {
    set found {}
    dict for {class patterns} $::port_classes {
        foreach name [list $start $end] {
            if {[unit_of $name] ne "port"} continue
            foreach pattern $patterns {
                if {[string match $pattern $name] && $class ni $found} { lappend found $class }
            }
        }
    }
    set from [unit_of $start]
    set to [unit_of $end]
    set from_top [expr {$from ni {port slice}}]
    set to_top [expr {$to ni {port slice}}]
    if {$from eq "slice" && $to_top} { lappend found slice_to_spine }
    if {$to eq "slice" && $from_top} { lappend found spine_to_slice }
    set bus [expr {$from in $::bus_units && $to in $::bus_units && !($from eq $to && $from in $::bus_closed)}]
    if {$from_top && $to_top} { lappend found [expr {$bus ? "register_bus" : "top"}] }
    return $found
}

# ENDPOINTS WITH THE DERATES
# The worst path to each endpoint decides its class.
set worst_by_end [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set end [$path_end endpoint]
    set end_name [get_full_name $end]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $worst_by_end $end_name] && [lindex [dict get $worst_by_end $end_name] 2] <= $slack} continue
    dict set worst_by_end $end_name [list [$path_end startpoint] $end $slack]
}
if {![dict size $worst_by_end]} { error "paths: no timed endpoint" }

set summary [dict create]
foreach class $class_order {
    dict set summary $class [dict create endpoints 0 failing 0 tns 0.0 worst {} misses {} groups {}]
}
set unclassed {}
dict for {end_name entry} $worst_by_end {
    lassign $entry start end slack
    set start_name [get_full_name $start]
    set found [classes_of $start_name $end_name]
    if {[llength $found] != 1} {
        lappend unclassed "$start_name -> $end_name: [expr {[llength $found] ? [join $found {, }] : "no class"}]"
        continue
    }
    set class [lindex $found 0]
    dict with summary $class {
        incr endpoints
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
            lappend misses [list $start $end $slack]
            dict incr groups "[group_of $start_name] -> [group_of $end_name]"
        }
        if {![llength $worst] || $slack < [lindex $worst 2]} { set worst [list $start $end $slack] }
    }
}
if {[llength $unclassed]} {
    puts "paths: [llength $unclassed] endpoints not in exactly one class:"
    foreach line [lrange $unclassed 0 19] { puts "  $line" }
    error "paths: [llength $unclassed] endpoints not in exactly one class"
}

# WORST PATH OF EACH CLASS
proc report_worst {class suffix} {
    set worst [dict get $::summary $class worst]
    if {![llength $worst]} return
    set file $::out_dir/$class$suffix.rpt
    report_checks -path_delay max -from [lindex $worst 0] -to [lindex $worst 1] \
        -format full_clock_expanded -digits 2 > $file
}
foreach class $class_order { report_worst $class "" }

# WITHOUT THE DERATES
# Every failing endpoint is timed again on the same path with the derates removed.
unset_timing_derate
foreach class $class_order {
    report_worst $class .nominal
    set shares {}
    set nominal_worst -
    foreach miss [dict get $summary $class misses] {
        lassign $miss start end slack
        set paths [find_timing_paths -path_delay max -from $start -to $end]
        if {![llength $paths]} { error "paths: no path from [get_full_name $start] to [get_full_name $end] without the derates" }
        set nominal_slack [expr {[[lindex $paths 0] slack] * 1e12}]
        lappend shares [expr {$nominal_slack - $slack}]
        if {$nominal_worst eq "-" || $nominal_slack < $nominal_worst} { set nominal_worst $nominal_slack }
    }
    dict set summary $class shares $shares
    dict set summary $class nominal_worst $nominal_worst
}

# REPORT READING
# Clock arrivals of a full_clock_expanded report, from its clock edges: the launch at the
# start's clock pin or at the reference pin of its input delay, the capture at the end's
# clock pin or at the reference pin of its output delay.
proc read_path {file} {
    if {![file readable $file]} { error "paths: no report $file" }
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set state head
    set path [dict create launch {} capture {} crpr 0.0 launch_pins {} capture_pins {}]
    set last_time {}
    foreach line $lines {
        if {[regexp {clock network delay \((ideal|propagated)\)} $line]} {
            error "paths: $file has no clock tree lines ($line), so its clocks are not propagated through a tree"
        }
        if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set path start $name; continue }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name; continue }
        if {[regexp {^Path Group: (.+)$} $line -> name]} { dict set path group [string trim $name]; continue }
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            if {$state eq "head"} {
                set state launch
            } elseif {$state eq "arrived"} {
                set state capture
            }
            set edge $time
            continue
        }
        if {[regexp {input external delay} $line]} {
            if {$state eq "launch" && $last_time ne ""} { dict set path launch [expr {$last_time - $edge}] }
            set state data
            continue
        }
        if {[regexp {output external delay} $line]} {
            if {$state eq "capture" && $last_time ne ""} { dict set path capture [expr {$last_time - $edge}] }
            set state tail
            continue
        }
        if {[regexp {data arrival time} $line] && $state eq "data"} { set state arrived; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr]} {
            dict set path crpr $crpr
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
            dict set path slack $slack
            continue
        }
        if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} continue
        set last_time $time
        if {$state eq "launch"} {
            if {[string first "[dict get $path start]/" $pin] == 0} {
                dict set path launch [expr {$time - $edge}]
                set state data
            } else {
                dict lappend path launch_pins $pin [expr {$time - $edge}]
            }
        } elseif {$state eq "capture"} {
            if {[string first "[dict get $path end]/" $pin] == 0} {
                dict set path capture [expr {$time - $edge}]
                set state tail
            } else {
                dict lappend path capture_pins $pin [expr {$time - $edge}]
            }
        }
    }
    if {![dict exists $path slack] || ![dict exists $path group]} { error "paths: no slack or path group in $file" }
    if {[dict get $path group] in [lmap clock [all_clocks] {get_name $clock}]
        && ([dict get $path launch] eq "" || [dict get $path capture] eq "")} {
        error "paths: no launch or capture clock arrival in $file"
    }
    # Port, then at least one tree buffer, on both sides of a clocked path
    if {[dict get $path launch] ne "" && ([llength [dict get $path launch_pins]] < 4 || [llength [dict get $path capture_pins]] < 4)} {
        error "paths: a clock in $file reaches its register with no tree"
    }
    return $path
}

# The slices' own tree lies inside their clock-to-output arcs, which the cell derate acts on.
set view [open $slice_view]
set view_text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view_text -> slice_tree]} {
    error "paths: no clock tree path in $slice_view"
}

# TABLE
set table [open $out_dir/path_classes.txt w]
proc emit {channel text} {
    puts $text
    puts $channel $text
}
set columns "%-28s %9s %7s %9s %10s %8s %8s %9s %9s %8s %8s"
emit $table [format $columns class endpoints failing "WNS" "TNS" "derate" "mean" "failing" "unshared" launch capture]
emit $table [format $columns "" "" "" "ps" "ps" "worst" "failing" "w/o der." "clock" "ps" "ps"]
set total_endpoints 0
set total_failing 0
set total_tns 0.0
set details {}
foreach class $class_order {
    dict with summary $class {}
    incr total_endpoints $endpoints
    incr total_failing $failing
    set total_tns [expr {$total_tns + $tns}]
    if {![llength $worst]} {
        emit $table [format $columns [dict get $class_label $class] 0 0 - - - - - - - -]
        continue
    }
    set timed [read_path $out_dir/$class.rpt]
    set nominal [read_path $out_dir/$class.nominal.rpt]
    set share [expr {[dict get $nominal slack] - [dict get $timed slack]}]
    set mean -
    if {[llength $shares]} { set mean [format %.1f [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]] }
    if {$nominal_worst ne "-"} { set nominal_worst [format %.2f $nominal_worst] }
    set launch [dict get $timed launch]
    set capture [dict get $timed capture]
    set unshared -
    if {$launch ne ""} {
        # The common part earns credit only where the timer gives reconvergence credit.
        set common 0.0
        if {[dict get $timed crpr] > 0} {
            set capture_pins [dict get $nominal capture_pins]
            foreach {pin time} [dict get $nominal launch_pins] {
                if {[dict exists $capture_pins $pin]} { set common $time }
            }
        }
        set inside [expr {[unit_of [get_full_name [lindex $worst 0]]] eq "slice" ? $slice_tree : 0.0}]
        set unshared [format %.1f [expr {[dict get $nominal launch] + [dict get $nominal capture] - 2 * $common + $inside}]]
        set launch [format %.1f $launch]
        set capture [format %.1f $capture]
    } else {
        set launch -
        set capture -
    }
    emit $table [format $columns [dict get $class_label $class] $endpoints $failing \
        [format %.2f [lindex $worst 2]] [format %.1f $tns] \
        [format %.1f $share] $mean $nominal_worst $unshared $launch $capture]
    lappend details [format "%-16s %s -> %s (%s)" $class [get_full_name [lindex $worst 0]] \
        [get_full_name [lindex $worst 1]] $class.rpt]
}
emit $table [format $columns all $total_endpoints $total_failing "" [format %.1f $total_tns] "" "" "" "" "" ""]
emit $table ""
emit $table "Worst path of each class (reports with and without the derates in $out_dir):"
foreach line $details { emit $table $line }
emit $table ""
emit $table "Failing endpoints by start and end:"
foreach class $class_order {
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $summary $class groups]] {
        emit $table [format "%-16s %5d  %s" $class $count $group]
    }
}
emit $table ""
emit $table [format "Slice tree inside the clock-to-output arcs (%s view): %.1f ps" $corner $slice_tree]
close $table
puts "paths: PASS, $total_endpoints endpoints in [llength $class_order] classes, table in $out_dir/path_classes.txt"
