# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 under the spine's rows, M5 and M6 straps in the spine, M7 straps over
# the whole die that land on the slices' M6 supply pins, and an M8 and M9 mesh under the
# bumps. The spine's straps keep the slice's pitch: at twice that pitch the M2 rails alone
# dropped 19 mV to the clock gates. M8 and M9 pairs repeat every 8 um, so a 16 um bump pad
# covers two straps of its own net wherever it stands on the bump grid.
set mesh_pitch 8.0
set mesh_width 1.6
set m7_pitch 10.8
set m7_width 0.544
define_pdn_grid -name top -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.2
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 1.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the spacing of the layout rules; the generated
# arrays are tighter.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices bring both supplies on M6 straps across their width; the M7 straps cross them.
define_pdn_grid -name slices -macro -cells pbc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# BUMPS
# Bumps stand on a square grid of bump_pitch, VDD and VSS alternating along each row and
# column, so each rail's nearest bumps are bump_pitch * sqrt(2) apart. Each bump centre
# lies a quarter mesh pitch east of a VDD strap of M9, so its 16 um pad covers two M9
# straps of either net. The sign-off sources are points on the pad's straps of its own
# net, three along each.
set bump_pitch 32.0
set pad 16.0
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    lsort -real -unique $centres
}
set m9(VDD) [strap_centres VDD M9]
set m9(VSS) [strap_centres VSS M9]
set columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set target_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set nearest [lindex $m9(VDD) 0]
foreach centre $m9(VDD) {
    if {abs($centre + $mesh_pitch / 4 - $target_x) < abs($nearest + $mesh_pitch / 4 - $target_x)} { set nearest $centre }
}
set first_x [expr {$nearest + $mesh_pitch / 4}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} {
    set vsrc($net) [open $::env(RESULTS_DIR)/bumps_$net.vsrc w]
    set points($net) {}
}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        puts $vsrc($net) [format "%.3f, %.3f, %.1f, %.1f" $x $y $pad [expr {$net eq "VDD" ? 0.7 : 0.0}]]
        set covered 0
        foreach strap_x $m9($net) {
            if {abs($strap_x - $x) > ($pad - $mesh_width) / 2} continue
            incr covered
            foreach dy {-6.0 0.0 6.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
            }
        }
        if {$covered < 2} { error "pdn: the $net bump at $x $y covers $covered M9 straps of its net" }
    }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
    close $vsrc($net)
    puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
puts [format "pdn: %d x %d bumps at %.1f um, pads %.1f um, %d and %d source points" \
    $columns $bump_rows $bump_pitch $pad [llength $points(VDD)] [llength $points(VSS)]]
