set stage_input 8_final
# A finish with router markers wrote no parasitics.
if {[file exists $::env(RESULTS_DIR)/8_final.spef]} { set stage_parasitics $::env(RESULTS_DIR)/8_final.spef }
source flow/common/stage.tcl
set results $::env(RESULTS_DIR)
set final $results/8_final
set eco $results/9_eco

proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} { error "eco: no $side slack in '$text'" }
    return $slack
}

# A first pass that finished with router markers has no parasitics to repair on, and is
# handed off as it is.
if {[markers $final.drc.rpt] > 0} {
    if {![info exists ::env(MARKERS_ALLOWED)]} { error "eco: the finished $design has router markers" }
    puts "eco: the finished $design has router markers; handed off as it is"
    write_db $eco.odb
    foreach {from to} [list $final.def $results/${design}_routed.def $final.gds $results/$design.gds \
                           $final.v $results/${design}_routed.v] {
        file copy -force $from $to
    }
    exit
}

if {![info exists stage_parasitics]} { error "eco: the finished $design has no parasitics" }

# VIOLATIONS
# Sign-off reads the layout a few ps apart from this extraction, so the ECO aims past zero,
# and also repairs a layout that meets timing by less than the margins.
set setup_margin 3
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4}]
# A level may give the ECO a slew limit under the kit's for every net (ECO_MAX_SLEW, ps),
# which its repairs aim for; its last check lists the pins still over it.
if {[info exists ::env(ECO_MAX_SLEW)]} { set_max_transition $::env(ECO_MAX_SLEW) [current_design] }
extract_for_timing {*}$rules
set setup [worst max]
set hold [worst min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp {VIOLATED} $limits]
puts "eco: setup $setup, hold $hold, limits broken [expr {$electrical ? "yes" : "no"}]"

# An ECO mends the last few ps. A layout that misses by more than the reach is handed off as
# it is, and its miss stands in the pending list.
set eco_reach -50
if {($setup >= $setup_margin && $hold >= $hold_margin && !$electrical)
        || $setup < $eco_reach || $hold < $eco_reach} {
    if {$setup < $eco_reach || $hold < $eco_reach} {
        puts "eco: setup $setup and hold $hold lie beyond the reach of $eco_reach ps; handed off as it is"
    } else {
        puts "eco: nothing to repair"
    }
    write_db $eco.odb
    foreach {from to} [list $final.def $results/${design}_routed.def $final.gds $results/$design.gds \
                           $final.v $results/${design}_routed.v $final.spef $eco.spef] {
        file copy -force $from $to
    }
    exit
}

# REPAIR
# Cells as they stand before the repair, to find what it added, resized or moved
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold -hold_margin $hold_margin -max_buffer_percent 5

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# Nets whose driver or loads were removed by the repair
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco.drc.rpt -verbose 1

# LAST REPAIR ON THE ECO'S OWN ROUTING
# A level may ask for the router's repair on extracted wires once more (ECO_ROUTED_REPAIR),
# which routes each of its rounds and takes back those that lose, and then for its limits to
# be met on its own routing, which no later step reads.
if {[info exists ::env(ECO_ROUTED_REPAIR)]} {
    repair_extracted_timing $setup_margin $hold_margin $rules [list -output_drc $eco.drc.rpt] $hold_missed_only
    extract_for_timing {*}$rules
    # What stays over the ECO's own slew limit is listed; the kit's limits must hold.
    if {[info exists ::env(ECO_MAX_SLEW)]} {
        with_output_to_variable over { report_check_types -max_slew -violators }
        set left [regexp -all -line {VIOLATED} $over]
        puts "eco: $left pins over $::env(ECO_MAX_SLEW) ps after the last repair"
        if {$left > 0} { puts $over }
        set_max_transition 1e6 [current_design]
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[regexp {VIOLATED} $limits]} { error "eco: limits broken after the last repair:\n$limits" }
    puts "eco: limits met after the last repair"
}

# FILL AND CHECKS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_routed_rules $eco.drc.rpt
set drc [markers $eco.drc.rpt]
set wiring [count_wiring_faults]
set antennas [check_antennas -report_file $eco.antenna.rpt]
puts "eco: $drc markers, $wiring wiring faults, $antennas antenna violations"
if {$drc + $wiring + $antennas > 0 && ![info exists ::env(MARKERS_ALLOWED)]} {
    error "eco: the repaired $design is not clean"
}

# OUTPUTS
write_db $eco.odb
write_def $results/${design}_routed.def
write_verilog $results/${design}_routed.v
extract_parasitics {*}$rules
write_spef $eco.spef
read_spef $eco.spef
stage_reports $eco

# GDS
stream_gds $results/${design}_routed.def $results/$design.gds
