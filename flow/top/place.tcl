source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/common/settings.tcl
source flow/top/scan.tcl

# NOISE CURES
# Repair also buffers against crosstalk noise: every net into a slice pin
# or over a slice gets buffers for sharper edges. No limit of the specification asks for
# that, and on the first route of the top it put 47,700 buffers in 45,195 nets at global
# route, many in chains of 15 to 28 buffers, which crowded the spine that the router then
# could not finish. The slew, capacitance and fanout limits stay. The setting is kept in the
# database, so every later stage of the top goes without the cures.
disable_noise_repair

# The layout leaves the scan enable free, so shift paths are timed and repaired with the
# functional ones. The functional constraints hold it low.
unset_case_analysis [get_ports scan_en]
# The enable is static in functional mode. At the functional period its tree to every flop
# would read as a miss, so the functional stages do not time paths from it. The shift
# constraints time it as an input at the shift period, in the shift-hold stage, in the
# routed top's shift check and in sign-off's shift mode.
set_false_path -from [get_ports scan_en]

# Buffers that repair adds belong to no region, and the placer would keep them out of the
# regions where their nets lie. Buffers that join one another form a tree; a tree whose
# other cells all lie in one region joins it. A tree that also reaches another region, a
# slice or a port stays free, since it carries a long wire: one that joined its driver's
# region pulled the whole chain of a long wire into it. The AXI4 pins count as the margin's
# region, where their registers stand.
proc adopt_buffers {} {
    set block [ord::get_db_block]
    set free_buffers {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            dict set free_buffers [$inst getName] $inst
        }
    }
    set done [dict create]
    set adopted 0
    dict for {name start} $free_buffers {
        if {[dict exists $done $name]} continue
        set tree [list $start]
        dict set done $name 1
        set groups [dict create]
        set outside 0
        for {set index 0} {$index < [llength $tree]} {incr index} {
            foreach iterm [[lindex $tree $index] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach bterm [$net getBTerms] {
                    if {[string match m_axi_* [$bterm getName]]} {
                        dict set groups axi_ports [$block findGroup axi_ports]
                    } else {
                        set outside 1
                    }
                }
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    set other_name [$inst getName]
                    if {[dict exists $free_buffers $other_name]} {
                        if {![dict exists $done $other_name]} {
                            dict set done $other_name 1
                            lappend tree $inst
                        }
                    } elseif {[$inst getGroup] ne "NULL"} {
                        dict set groups [[$inst getGroup] getName] [$inst getGroup]
                    } else {
                        set outside 1
                    }
                }
            }
        }
        if {!$outside && [dict size $groups] == 1} {
            set group [lindex [dict values $groups] 0]
            foreach inst $tree { $group addInst $inst }
            incr adopted [llength $tree]
        }
    }
    puts "place: $adopted buffers joined the regions of their nets"
}

# GLOBAL PLACEMENT
# The spine holds the top's cells at about a fifth of its area. Its wide datapaths need
# more tracks than their cells leave when packed, so no bin may pass 35%; spread evenly,
# the banks' own wiring doubled the wire length.
set density 0.35
place_timing_driven $density
adopt_buffers

# SCAN CHAINS
set scan_report [scan_stitch_top]

# REPAIR
estimate_parasitics -placement
# Every port that switches gets a buffer of its own, in LVT to spare the SLVT share. Repair
# may not take one out: on the first pass setup repair wired four AXI4-Lite inputs straight
# into logic, which the port-buffer rule of sign-off fails. The buffers stay untouched while
# repair may remove buffers, up to the tree stage. Run without buffer removal instead, repair
# left the paths between the north margin and the spine 100 to 150 ps short.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { lappend port_buffers [$buffer getName] }
}
puts "place: [llength $port_buffers] port buffers kept"
set_dont_touch [get_cells $port_buffers]
# The AXI4 port's buffers stand in the margin with its registers.
set margin_group [[ord::get_db_block] findGroup axi_ports]
foreach name $port_buffers {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match m_axi_* [$bterm getName]]} { $margin_group addInst $inst }
        }
    }
}
repair_design {*}[design_repair_options]
adopt_buffers
place_timing_driven $density -incremental
estimate_parasitics -placement
repair_timing -setup
adopt_buffers

# R CAPTURE REGISTERS
# The placer pulls each R capture register toward the fill bank that it feeds, up to 50 um
# along the band from its pin, and the band's horizontal tracks then overflowed over the
# R pins. Each register, and the buffers between it and its pin, go to the pin's x; the
# register's long wire into the spine starts there.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match m_axi_rdata* [$bterm getName]]} continue
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    set net [$bterm getNet]
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set origin [$inst getOrigin]
            $inst setOrigin $x [lindex $origin 1]
            incr moved
            if {[[$inst getMaster] isSequential] || [llength [$net getITerms]] > 2} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set next [$output getNet] }
            }
        }
        set net $next
    }
}
puts "place: $moved cells moved to their R pins"

# DETAILED PLACEMENT
# Legalisation and the swaps after it move the cells of the worst paths: on the first pass
# the worst path, from m_axi_awready, went from -22.6 ps at repair to -37.7 ps once placed.
# Setup repair runs once more on the legal placement, and its new or resized cells are
# legalised in turn.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
adopt_buffers
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/2_place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area > $reports.area.rpt
report_wns > $reports.wns.rpt
report_tns > $reports.tns.rpt
report_worst_slack -min > $reports.hold_wns.rpt
write_failing_paths $reports.failing.tsv 200
report_wns
report_tns
report_worst_slack -min
report_design_area

set block [ord::get_db_block]
set out [open $reports.scan.rpt w]
puts $out $scan_report
close $out

# Utilization of the spine's rows, taps included, and the threshold-voltage share, taps aside.
source flow/checks.tcl
set dbu [$block getDbUnitsPerMicron]
set row_area [row_area $block]
set census [cell_census $block]
set lvt [dict get $census lvt]
set slvt [dict get $census slvt]
set cell_area [expr {[dict get $census area] + [dict get $census fill_area]}]
set summary [format "cells %d slvt %d slvt_share_pct %.1f cell_area_um2 %.1f spine_row_area_um2 %.1f spine_utilization_pct %.1f" \
    [expr {$lvt + $slvt}] $slvt [expr {100.0 * $slvt / ($lvt + $slvt)}] $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $summary
set out [open $reports.cells.rpt w]
puts $out $summary
close $out

# TAPS
# Every cell must lie within 30 um of a tap in its own row.
set tap_reach 30.0
set taps [dict create]
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
}
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set centre [expr {$x + [$master getWidth] / 2}]
    set nearest 1e12
    if {[dict exists $taps $y]} {
        foreach tap [dict get $taps $y] { set nearest [expr {min($nearest, abs($tap - $centre))}] }
    }
    if {$nearest > $tap_reach * $dbu} { incr far }
}
puts "place: $far cells lie more than $tap_reach um from a tap in their row"
if {$far} { error "place: $far cells lie more than $tap_reach um from a tap" }

# POWER GRID
# Every supply pin must be on its net and every piece of each grid joined; a fault ends the
# stage.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports.grid_$net.rpt
}

write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
