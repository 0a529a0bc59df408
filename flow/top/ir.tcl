# Static drop at the typical corner, which sign-off judges, fed at the bumps of the floorplan.
# By default it solves the placed top with the slices' power estimated (the stage ir-top).
# The routed check (check-ir) names its inputs instead:
#   IR_DB            the database to solve (default: the placed top)
#   IR_SPEF          its parasitics (default: estimated from the placement)
#   IR_SLICE_REPORT  the slice's sign-off report, whose power_mw each slice then draws
#   IR_OUT           the reports' path and base name (default: 4_ir in the results)
#   IR_LIMIT_PCT     the limit per rail: the run then ends with a verdict, and fails above it
set corner TT
source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$::env(RESULTS_DIR)/2_place.odb"}]
read_db $database
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
if {[info exists ::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance; sign-off takes 0.4 ohm a square on both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SLICE POWER
# Each slice draws its 16 data macros at 4 mW, its tag macro at 6 mW and its logic at the
# top's own power per square micron of cell area, over the slice's cell area outside the
# macros. These are estimates for the drop alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set top_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
set density [expr {$top_watts / $top_area}]
if {![regexp {Design area ([0-9.]+) um} [read [open $::env(SLICE_AREA_REPORT)]] -> slice_area]} {
    error "ir: no design area in $::env(SLICE_AREA_REPORT)"
}
set macro_area 0.0
foreach {name count} {fakeram_256x64 16 fakeram7_64x256 1} {
    set master [[ord::get_db] findMaster $name]
    set macro_area [expr {$macro_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set slice_cell_area [expr {$slice_area - $macro_area}]
set slice_watts [expr {16 * 0.004 + 0.006 + $density * $slice_cell_area}]
set slice_source "estimated"
# The routed check takes the slice's power from its own sign-off, as the sign-off of the top
# counts it.
if {[info exists ::env(IR_SLICE_REPORT)]} {
    if {![regexp {"power_mw": ([0-9.eE+-]+)} [read [open $::env(IR_SLICE_REPORT)]] -> slice_mw]} {
        error "ir: no power_mw in $::env(IR_SLICE_REPORT)"
    }
    set slice_watts [expr {$slice_mw / 1000.0}]
    set slice_source "from the slice's sign-off"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}
set summary [format "%s: top logic %.1f mW over %.0f um2, slice %.1f mW each (%s), total %.1f mW" \
    [file tail $database] [expr {1000 * $top_watts}] $top_area [expr {1000 * $slice_watts}] $slice_source \
    [expr {1000 * ($top_watts + 8 * $slice_watts)}]]
puts "ir: $summary"

# DROP
# The worst drop of each net is read from the voltages of its pins. The solver spreads a
# slice's current over the vias that join the top's grid to the slice's supply pins, so the
# slices' pins are read apart from the top's cells. With IR_LIMIT_PCT the slices' pins are
# judged; the top's cells are judged by sign-off at the workload's activity, which this
# session does not have.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbc_slice"} { dict set slices [string map {\\ {}} [$inst getName]] 1 }
}
set reports [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$::env(RESULTS_DIR)/4_ir"}]
set out [open $reports.rpt w]
puts $out $summary
set failed 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/bumps_$net.vsrc \
        -voltage_file $reports.$net.csv -error_file $reports.$net.errors
    set worst [dict create slice 0.0 cell 0.0]
    set where [dict create slice "" cell ""]
    set count [dict create slice 0 cell 0]
    set source [open $reports.$net.csv]
    gets $source
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} { error "ir: unread line in $reports.$net.csv: $line" }
        set kind [expr {[dict exists $slices [string map {\\ {}} [lindex $fields 0]]] ? "slice" : "cell"}]
        dict incr count $kind
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        if {$drop > [dict get $worst $kind]} {
            dict set worst $kind $drop
            dict set where $kind [join [lrange $fields 0 end-1] ,]
        }
    }
    close $source
    if {[dict get $count slice] != [dict size $slices]} {
        error "ir: [dict get $count slice] slice pins of $net in $reports.$net.csv, [dict size $slices] slices"
    }
    foreach kind {slice cell} {
        set percent [expr {100 * [dict get $worst $kind] / 0.7}]
        set line [format "%s worst drop at %s pins %.2f mV, %.2f%% of 0.7 V, at %s (%d pins)" $net $kind \
            [expr {1000 * [dict get $worst $kind]}] $percent [dict get $where $kind] [dict get $count $kind]]
        if {$kind eq "slice" && [info exists ::env(IR_LIMIT_PCT)]} {
            set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} { set failed 1 }
            append line [format " (at most %s%%): %s" $::env(IR_LIMIT_PCT) $verdict]
        }
        puts "ir: $line"
        puts $out $line
    }
}
if {[info exists ::env(IR_LIMIT_PCT)]} {
    set line "ir_check: [expr {$failed ? "FAIL" : "PASS"}]"
    puts $line
    puts $out $line
}
close $out
if {$failed} { exit 1 }
