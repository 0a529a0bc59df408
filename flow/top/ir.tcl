# Static drop at the typical corner, which sign-off judges, fed at the bumps of the floorplan.
set corner TT
source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
estimate_parasitics -placement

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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbc_slice"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}
set summary [format "top logic %.1f mW over %.0f um2, slice %.1f mW each, total %.1f mW" \
    [expr {1000 * $top_watts}] $top_area [expr {1000 * $slice_watts}] [expr {1000 * ($top_watts + 8 * $slice_watts)}]]
puts "ir: $summary"

# DROP
set reports $::env(RESULTS_DIR)/4_ir
set out [open $reports.rpt w]
puts $out $summary
# The worst drop of each net is read from the voltages of its pins.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/bumps_$net.vsrc \
        -voltage_file $reports.$net.csv -error_file $reports.$net.errors
    set worst 0.0
    set source [open $reports.$net.csv]
    gets $source
    while {[gets $source line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $source
    set line [format "%s worst drop %.2f mV, %.2f%% of 0.7 V" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.7}]]
    puts "ir: $line"
    puts $out $line
}
close $out
