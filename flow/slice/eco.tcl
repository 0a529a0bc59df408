# CORNERS
define_corners SS FF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                           OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                           SEQ_${vt}_${corner}_nldm_220123] {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_$group.lib
        }
    }
    read_liberty -corner $corner $platform/lib/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/fakeram7_64x256.lib
}

read_db $::env(RESULTS_DIR)/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set final $results/8_final
set eco $results/9_eco

proc markers {report} {
    set count 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $source
    return $count
}
proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} { error "eco: no $side slack in '$text'" }
    return $slack
}

# VIOLATIONS
# Sign-off reads the layout a few ps apart from this extraction, so the ECO aims past zero.
set setup_margin 3
set hold_margin 4
extract_parasitics {*}$rules -for_timing
set setup [worst max]
set hold [worst min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp {VIOLATED} $limits]
puts "eco: setup $setup, hold $hold, limits broken [expr {$electrical ? "yes" : "no"}]"

if {$setup >= 0 && $hold >= 0 && !$electrical} {
    # Nothing to mend: the finished layout is handed off as it is.
    puts "eco: nothing to repair"
    write_db $eco.odb
    foreach {from to} [list $final.def $results/pbc_slice_routed.def $final.gds $results/pbc_slice.gds \
                           $final.v $results/pbc_slice_routed.v $final.spef $eco.spef] {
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
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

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

# FILL AND CHECKS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $eco.drc.rpt
set drc [markers $eco.drc.rpt]
set wiring [check_wiring]
set antennas [check_antennas -report_file $eco.antenna.rpt]
puts "eco: $drc markers, $wiring wiring faults, $antennas antenna violations"
if {$drc + $wiring + $antennas > 0} { error "eco: the repaired slice is not clean" }

# OUTPUTS
write_db $eco.odb
write_def $results/pbc_slice_routed.def
write_verilog $results/pbc_slice_routed.v
extract_parasitics {*}$rules
write_spef $eco.spef
read_spef $eco.spef
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $eco.setup_[string tolower $corner].rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $eco.hold_[string tolower $corner].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco.electrical.rpt
report_wns
report_tns
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_design_area

# GDS
set lefs [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                     fakeram_256x64 fakeram7_64x256} { file join $platform lef $name.lef }]
exec strm2gds --lefdef-lefs [join $lefs ,] \
    --lefdef-lef-layouts [join [glob $platform/gds/*.gds] ,] \
    --lefdef-map $platform/layermap/asap7_fromAPR.layermap $results/pbc_slice_routed.def $results/pbc_slice.gds
