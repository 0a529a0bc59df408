# Arguments: -top NAME -out DIR -sdc FILE -platform DIR -threads N [-blackbox NAME] -- RTL files
set option(-blackbox) ""
set option(-threads) 1
set split [lsearch -exact $argv --]
foreach {key value} [lrange $argv 0 [expr {$split - 1}]] { set option($key) $value }
set sources [lrange $argv [expr {$split + 1}] end]
set top $option(-top)
set out $option(-out)
set platform $option(-platform)
file mkdir $out
set_thread_count $option(-threads)

# LIBRARIES
# The first file sets the units (ps, fF), so the cells come first, LVT before SLVT, and the
# macros, which are in ns and pF, last.
set lib $platform/lib
set groups {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123}
foreach vt {LVT SLVT} {
    foreach group $groups {
        read_liberty $lib/asap7sc7p5t_[format $group $vt].lib
    }
}
read_liberty $lib/fakeram_256x64.lib $lib/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef
source $platform/setRC.tcl

# DFFHQx4 is the only flop with a Q pin and has no scan twin, so it is barred with the
# platform's own list. Clock gates that the RTL instantiates stay all the same.
set barred [split [string trim [read [open $platform/dont_use.txt]]] \n]
set_dont_use [list DFFHQx4_ASAP7_75t_* {*}$barred]

# REGISTERS
# Registers keep their names and stored values so the netlist can be checked against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$option(-blackbox) ne ""} {
    read_rtl -top $top -blackbox $option(-blackbox) {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $option(-sdc)

# SYNTHESIS
synthesize
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# Threshold-voltage share of the library cells, from the written netlist.
set counts [dict create L 0 SL 0 other 0]
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(SL|L)\s} $line -> vt]} {
        dict incr counts $vt
    } elseif {[regexp {^\s*(fakeram\S*|pbc_slice)\s} $line]} {
        dict incr counts other
    }
}
close $netlist
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set report [open $out/vt.rpt w]
puts $report [format "cells %d\nlvt %d\nslvt %d\nslvt_share_pct %.1f\nmacros %d" \
    $cells [dict get $counts L] [dict get $counts SL] $share [dict get $counts other]]
close $report
puts [format "SLVT share %.1f%% of %d cells" $share $cells]
