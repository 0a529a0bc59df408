set stage_input 7_route
source flow/common/stage.tcl
set final $::env(RESULTS_DIR)/8_final

# FILL
# Plain fillers only, of both thresholds so that each gap takes its neighbours' implant; decap
# cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
# Each check stops the stage, so nothing unchecked leaves it.
check_routed_rules $final.drc.rpt
set drc [markers $final.drc.rpt]
set wiring [count_wiring_faults]
set antennas [check_antennas -report_file $final.antenna.rpt]
puts "finish: $drc markers, $wiring wiring faults, $antennas antenna violations"
# A first pass may go on with its markers (MARKERS_ALLOWED), for sign-off to count them.
if {$drc + $wiring + $antennas > 0} {
    if {![info exists ::env(MARKERS_ALLOWED)]} { error "finish: the routed $design is not clean" }
    puts "finish: the routed $design is not clean, and goes on with its markers for sign-off to count"
}

# LAYOUT AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v

# PARASITICS AND TIMING
# Extraction refuses a layout with shorts, which only a first pass with markers can have.
if {$drc + $wiring + $antennas == 0} {
    extract_parasitics {*}$rules
    write_spef $final.spef
    read_spef $final.spef
    stage_reports $final

    # Register clock arrivals, clock gates and macros aside
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        puts [format "finish: clock at %s over %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
} else {
    puts "finish: no parasitics from a layout with markers"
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
stream_gds $final.def $final.gds
