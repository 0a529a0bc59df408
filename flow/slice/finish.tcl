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

read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $::env(RESULTS_DIR)/8_final

# FILL
# Plain fillers only, of both thresholds so that each gap takes its neighbours' implant; decap
# cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
# Each check stops the stage, so nothing unchecked leaves it.
proc markers {report} {
    set count 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $source
    return $count
}
detailed_route -check_only -output_drc $final.drc.rpt
set drc [markers $final.drc.rpt]
set wiring [check_wiring]
set antennas [check_antennas -report_file $final.antenna.rpt]
puts "finish: $drc markers, $wiring wiring faults, $antennas antenna violations"
if {$drc + $wiring + $antennas > 0} { error "finish: the routed slice is not clean" }

# LAYOUT AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v

# PARASITICS AND TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $final.spef
read_spef $final.spef
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $final.setup_[string tolower $corner].rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $final.hold_[string tolower $corner].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final.electrical.rpt
report_design_area > $final.area.rpt
report_wns
report_tns
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_design_area

# Register clock arrivals, clock gates and macros aside
dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    puts [format "finish: clock at %s over %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Cells by threshold voltage, taps and fillers aside
set lvt 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} continue
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt } elseif {[string match *_ASAP7_75t_L $master]} { incr lvt }
}
puts [format "finish: cells %d, slvt %d, slvt share %.1f%%" [expr {$lvt + $slvt}] $slvt \
    [expr {100.0 * $slvt / ($lvt + $slvt)}]]

# GDS
# KLayout streams the DEF with the cells' own layouts, mapped by the platform's layer map.
# The fakeram macros ship no layout, so they stay empty cells of their LEF size.
set lefs [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                     fakeram_256x64 fakeram7_64x256} { file join $platform lef $name.lef }]
exec strm2gds --lefdef-lefs [join $lefs ,] \
    --lefdef-lef-layouts [join [glob $platform/gds/*.gds] ,] \
    --lefdef-map $platform/layermap/asap7_fromAPR.layermap $final.def $final.gds
