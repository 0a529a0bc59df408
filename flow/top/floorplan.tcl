source flow/common/libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# SLICE OUTLINE
set slice_master [$db findMaster pbc_slice]
if {$slice_master eq "NULL"} { error "floorplan: no pbc_slice in $::env(SLICE_LEF)" }
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} { lappend slices $inst }
}
if {[llength $slices] != 8} { error "floorplan: [llength $slices] slices, not 8" }

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL" && $site ne ""} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Slice corners go on a grid that every M3 and M5 track and every site share, so the
# slice's pins stand on the top's tracks in both orientations.
set m3_pitch [microns [[$tech findLayer M3] getPitch]]
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set slice_step 0.432
foreach pitch [list $m3_pitch $m5_pitch $site_width] {
    if {abs($slice_step / $pitch - round($slice_step / $pitch)) > 1e-6} {
        error "floorplan: slice step $slice_step um is off the $pitch um grid"
    }
}
proc up_to {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# SPINE
# The widest cut of the spine, at the centre, carries about 3,150 signal nets (the request,
# response, miss and fill buses, the spread of the AXI4 pins, the register bus, events,
# scan and resets). They may take half of the M4 and M6 tracks and a quarter of M2's,
# which the rails and the cells' own wiring share.
set cut_wires 3150
set tracks_per_um 0.0
foreach {layer share} {M2 0.25 M4 0.5 M6 0.5} {
    set tracks_per_um [expr {$tracks_per_um + $share / [microns [[$tech findLayer $layer] getPitch]]}]
}
set spine_least [expr {$cut_wires / $tracks_per_um}]

# DIE
# Two rows of four slices around the spine, 10 um channels between columns and at least
# 6 um from every slice to the die edge. The die is twice as wide as it is high, so the
# height binds and the west and east ends take what the width leaves over.
set channel_plan 10.0
set edge_least 6.0
set column_pitch [up_to [expr {$slice_width + $channel_plan}] $slice_step]
set channel [expr {$column_pitch - $slice_width}]
set columns_width [expr {4 * $slice_width + 3 * $channel}]
set edge_y [up_to $edge_least $row_height]
set spine [up_to $spine_least $row_height]
set die_height [expr {2 * $slice_height + $spine + 2 * $edge_y}]
set rows_total [expr {int(ceil($die_height / $row_height - 1e-6))}]
set die_height [expr {$rows_total * $row_height}]
set die_width [expr {2 * $die_height}]
if {$die_width < $columns_width + 2 * $edge_least} {
    set die_width [up_to [expr {$columns_width + 2 * $edge_least}] [expr {2 * $row_height}]]
    set die_height [expr {$die_width / 2}]
}
set spine [expr {$die_height - 2 * $slice_height - 2 * $edge_y}]
# The spine keeps the height that its wires need, in whole rows, and gives the rest to the
# north margin, where the AXI4 port registers stand.
set spine_kept [up_to $spine_least $row_height]
set north_extra [expr {$spine - $spine_kept}]
set spine $spine_kept
set edge_x [expr {floor(($die_width - $columns_width) / 2 / $slice_step) * $slice_step}]

# The core is the die less one row at every edge; rows stay only in the spine.
set core_margin $row_height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
fit_tracks_to_rows
source flow/common/settings.tcl

set spine_y0 [expr {$edge_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.2f um (%.2f needed), ends %.3f um, north margin %.2f um" \
    $die_width $die_height $slice_width $slice_height $channel $spine $spine_least $edge_x [expr {$edge_y + $north_extra}]]

# SLICES
# Slice s stands in column s % 4, west to east, and row s / 4, north first. The north row
# is R0 and the south row MX, so both rows face the spine with their port edge, and the
# inputs stay on the west half of that edge in both.
set placed 0
foreach inst $slices {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_slice\[([0-9]+)\]} $name -> index]} { error "floorplan: no index in the slice name $name" }
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$edge_x + $column * $column_pitch}]
    if {$row == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    set slice_x($column) $x
    incr placed
}
if {[array size slice_x] != 4} { error "floorplan: slices fill [array size slice_x] columns, not 4" }

# ROWS
# Cells live in the spine, in a band of the north margin over the central slices, which holds
# the AXI4 port registers next to their pins, and in the central south channel, which holds
# the clock trunk's buffers from the south pins up to the spine. Rows over the slices, in the
# other channels and along the rest of the edges go, which leaves those channels plain.
set halo 2.16
set keep_y0 [expr {$spine_y0 + $halo}]
set keep_y1 [expr {$spine_y1 - $halo}]
set core_y1 [microns [[$block getCoreArea] yMax]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set side_halo 1.08
set margin_half 150.12
set margin_x0 [expr {floor(($die_width / 2 - $margin_half) / $site_width) * $site_width}]
set margin_x1 [expr {ceil(($die_width / 2 + $margin_half) / $site_width) * $site_width}]
set margin_y0 [expr {$spine_y1 + $slice_height + $side_halo}]
set channel_x0 [expr {ceil(($slice_x(1) + $slice_width + $side_halo) / $site_width) * $site_width}]
set channel_x1 [expr {floor(($slice_x(2) - $side_halo) / $site_width) * $site_width}]
proc cut_row {row x0 x1} {
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set step [$site getWidth]
    set first [expr {round($x0 * $::dbu / $step) * $step}]
    set count [expr {int(round(($x1 - $x0) * $::dbu / $step))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $::block $name $site $first $origin_y $orient HORIZONTAL $count $step
}
foreach row [$block getRows] {
    set y0 [microns [[$row getBBox] yMin]]
    set y1 [microns [[$row getBBox] yMax]]
    if {$y0 >= $keep_y0 - 1e-6 && $y1 <= $keep_y1 + 1e-6} continue
    if {$y0 >= $margin_y0 - 1e-6} {
        cut_row $row $margin_x0 $margin_x1
    } elseif {$y1 <= $keep_y0 + 1e-6} {
        cut_row $row $channel_x0 $channel_x1
    } else {
        odb::dbRow_destroy $row
    }
}
puts [format "floorplan: %d rows, north margin band x %.2f to %.2f um from y %.2f um, south channel x %.2f to %.2f um" \
    [llength [$block getRows]] $margin_x0 $margin_x1 $margin_y0 $channel_x0 $channel_x1]

tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25

# SCAN SWAP
# The swap makes new instances, so it comes before the cells are put into their regions.
source flow/top/scan.tcl
scan_swap

# BANK REGIONS
# Each column's request bank takes the west part of its spine section, under the slices'
# inputs, and its response bank the east part, under their outputs. Column 0's request bank
# is the route register of the ingress, which takes the west end with the lock-range table;
# column 3's response bank is the east port register and reaches the east end. The fill
# and miss banks stay free: in the column's regions they crowded the ingress and doubled
# the wire delay of its credit and valid paths. The AXI4 port registers (R capture, RREADY,
# B, and the AW, W and AR output registers with their valid bits) take the band of the north
# margin, next to their pins, so the port's outside budget leaves them a short wire.
set groups {
    ingress   {^(u_ingress|u_lock_table)\.}  west 0
    request1  {^g_request_bank\[1\]\.}        west 1
    request2  {^g_request_bank\[2\]\.}        west 2
    request3  {^g_request_bank\[3\]\.}        west 3
    response0 {^g_response_bank\[0\]\.}       east 0
    response1 {^g_response_bank\[1\]\.}       east 1
    response2 {^g_response_bank\[2\]\.}       east 2
    response3 {^g_response_bank\[3\]\.}       east 3
    axi_ports {^u_axi_master\.(capture_|m_axi_|ar_data|aw_data|b_valid|b_slice|b_error|u_(capture|ar|aw|w)_gate\.)} north 0
}
set member_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach {group pattern side column} $groups {
        if {[regexp $pattern $name]} { dict set member_of [$inst getName] $group; break }
    }
}

# Synthesis keeps module names on registers but not on most gates, so a gate joins the
# group of the registers that its outputs reach, where all of them lie in one group.
# Gates that feed several groups, the slices or the ports stay free, and so do the gates
# ahead of the AXI4 port registers, whose inputs mostly come from the spine: kept in the
# margin, the read arbiter's gates crossed the north slices three times on one path.
proc sequential {inst} { regexp {^(SDFH|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName] }
proc sink_groups {inst} {
    if {[info exists ::sinks($inst)]} { return $::sinks($inst) }
    set ::sinks($inst) {free}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { dict set found free 1 }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set other [$load getInst]
            if {[[$other getMaster] isBlock]} {
                dict set found free 1
            } elseif {[sequential $other]} {
                set name [$other getName]
                dict set found [expr {[dict exists $::member_of $name] ? [dict get $::member_of $name] : "free"}] 1
            } else {
                foreach group [sink_groups $other] { dict set found $group 1 }
            }
        }
    }
    set ::sinks($inst) [lsort [dict keys $found]]
}
set gates 0
foreach inst [$block getInsts] {
    if {[dict exists $member_of [$inst getName]] || [[$inst getMaster] isBlock] || [sequential $inst]} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set found [sink_groups $inst]
    if {[llength $found] == 1 && $found ni {free axi_ports}} {
        dict set member_of [$inst getName] $found
        incr gates
    }
}
puts "floorplan: $gates gates join the group of the registers they feed"

# The gates between a north input and the AXI4 port registers join them in the margin, so
# that no input crosses the north slices before its register. The region is a fence for
# the cells that are not in it.
set north_fed [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
    if {![string match m_axi_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [sequential $inst] || [dict exists $north_fed [$inst getName]]} continue
        dict set north_fed [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        }
    }
}
set north_gates 0
foreach name [dict keys $north_fed] {
    if {[sink_groups [$block findInst $name]] eq "axi_ports"} {
        dict set member_of $name axi_ports
        incr north_gates
    }
}
puts "floorplan: $north_gates gates between north inputs and the AXI4 port registers join them"

# A region is as wide as its cells need at 20% density, and at least 16 um, over the full
# height of the rows. Denser regions crowded the tracks inside them, and regions over whole
# half sections spread each bank's own wiring so far that its wire length doubled.
set region_density 0.2
set region_least 16.2
set row_x0 [microns [[$block getCoreArea] xMin]]
set row_x1 [microns [[$block getCoreArea] xMax]]
set band [expr {$keep_y1 - $keep_y0}]
foreach {group pattern side column} $groups {
    set members($group) {}
    set area($group) 0.0
}
dict for {name group} $member_of {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lappend members($group) $inst
    set area($group) [expr {$area($group) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach {group pattern side column} $groups {
    if {[llength $members($group)] == 0} { error "floorplan: no cells match $pattern for $group" }
    set width [up_to [expr {max($region_least, $area($group) / $region_density / $band)}] $site_width]
    if {$side eq "north"} {
        lassign [list $margin_x0 $margin_y0 $margin_x1 $core_y1] x0 y0 x1 y1
        set where "north margin"
    } else {
        if {$side eq "west"} {
            set x0 [expr {$column == 0 ? $row_x0 : $slice_x($column)}]
            set x1 [expr {$x0 + $width}]
        } else {
            set x1 [expr {$column == 3 ? $row_x1 : $slice_x($column) + $slice_width}]
            set x0 [expr {$x1 - $width}]
        }
        lassign [list $keep_y0 $keep_y1] y0 y1
        set where [format "x %.2f to %.2f um" $x0 $x1]
    }
    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set cluster [odb::dbGroup_create $region $group]
    foreach inst $members($group) { $cluster addInst $inst }
    puts [format "floorplan: region %-9s %6d cells %8.1f um2, %s" $group [llength $members($group)] $area($group) $where]
}

# POWER AND PINS
# The grid comes first, so the pins can stand clear of its straps.
source flow/top/pdn.tcl
source flow/top/pins.tcl

# PLAIN CHANNELS
# A channel without rows holds no cell, so a wire in it only passes through. Left open, the
# router laid long vertical wires on M3 and M5 up the central north channel (97 and 93 nets
# over 20 um on the fourth pass, net90504 165 um on M3, 5.5 kOhm), whose far-end slew
# sign-off read at up to 374 ps against the 320 ps limit. Below M7 these channels are
# blocked, so passing wires take M7, as they do over the slices.
set plain_channels 0
foreach row_y [list $spine_y1 $edge_y] row_name {north south} {
    for {set column 0} {$column < 3} {incr column} {
        set x0 [expr {$slice_x($column) + $slice_width}]
        set x1 $slice_x([expr {$column + 1}])
        if {$row_name eq "south" && $x0 < $channel_x1 && $x1 > $channel_x0} continue
        foreach layer {M1 M2 M3 M4 M5 M6} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round(($row_y + $slice_height) * $dbu)}]
        }
        incr plain_channels
    }
}
puts "floorplan: $plain_channels plain channels blocked below M7"

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
