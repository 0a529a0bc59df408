source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# AREA
# Plain flops are counted at the size of their scan twins, which replace them right after
# the floorplan, so the outline starts at 62% of the cells that will really be placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.62
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# OUTLINE
# The core keeps the planned height over width of 148.5 / 204, but is made wider where the
# eight macro columns and their four pin channels need it, and taller where the two macro
# rows, the tag macro and a band of port logic under it need it. A channel must hold rows
# of at least 14 um beside its halos, or they get no taps.
set data_master [$db findMaster fakeram_256x64]
set tag_master [$db findMaster fakeram7_64x256]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set halo 1.08
set least_channel [expr {15.0 + 2 * $halo}]
set stack_gap 1.08
set tag_gap 5.4
set port_band 10.8
set least_height [expr {2 * $data_height + $stack_gap + $tag_gap + $tag_height + $port_band}]
set shape [expr {148.5 / 204.0}]
set core_width [expr {max(sqrt($core_area / $shape), 8 * $data_width + 4 * $least_channel)}]
set core_height [expr {max($core_area / $core_width, $least_height)}]

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL" && $site ne ""} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set margin 1.08
floorplan_by_rows asap7sc7p5t $rows $sites $margin
source $::env(PLATFORM_DIR)/make_tracks.tcl
fit_tracks_to_rows
source flow/common/settings.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width [expr {$core_y1 - $core_y0}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0))}]]

# DATA MACROS
# Column k holds line bits 64k to 64k+63 in both groups, group 0 above group 1, flush with
# the core's top edge, far from the port edge. The pins are on the macro's left edge, so
# the columns pair up face to face: the west one of each pair is mirrored (MY) and the two
# share the pin channel between them, where the data registers of both columns sit. Pairs
# stand back to back.

# Macro corners go down onto the site grid in x and onto the M4 track pitch in y, where
# the macro pins lie, so no corner is pushed out of the core.
set track_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
proc on_grid {x y} {
    set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
    set y [expr {floor($y / $::track_pitch + 1e-6) * $::track_pitch}]
    list $x $y
}

set data_pattern {g_group\[([0-9]+)\]\.g_column\[([0-9]+)\]}
set macro_sites [expr {int(ceil($data_width / $site_width))}]
# Pairs keep a few sites apart. Abutted, with only the 20 nm that rounding to sites left,
# each macro's M4 supply bars came within the 72 nm wide-metal spacing of the neighbour's
# obstruction, and the router's check marked every bar.
set back_sites 4
set channel_sites [expr {int(floor(($core_width / $site_width - 8 * $macro_sites - 3 * $back_sites) / 4))}]
set pair_pitch [expr {(2 * $macro_sites + $channel_sites + $back_sites) * $site_width}]
set column_offset [expr {($macro_sites + $channel_sites) * $site_width}]
set data_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp $data_pattern [string map {\\ ""} $name] -> group column]} {
        error "floorplan: no group and column in the data macro name $name"
    }
    set pair [expr {$column / 2}]
    set x [expr {$core_x0 + $pair * $pair_pitch}]
    if {$column % 2} {
        set x [expr {$x + $column_offset}]
        set orientation R0
    } else {
        set orientation MY
    }
    set y [expr {$core_y1 - ($group + 1) * $data_height - $group * $stack_gap}]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation
    incr data_macros
}
if {$data_macros != 16} { error "floorplan: $data_macros data macros, not 16" }

# TAG MACRO
# Centred under the array, where the issue logic and the hit compare meet the columns, with
# a few rows above it for the tag register.
set array_bottom [expr {$core_y1 - 2 * $data_height - $stack_gap}]
set tag_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set x [expr {$core_x0 + ($core_width - $tag_width) / 2}]
    set y [expr {$array_bottom - $tag_gap - $tag_height}]
    place_macro -macro_name [$inst getName] -location [on_grid $x $y] -orientation R0
    incr tag_macros
}
if {$tag_macros != 1} { error "floorplan: $tag_macros tag macros, not 1" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS AND KEEP-OUTS
# Rows stop one halo short of every macro. The tap cell also closes each row end.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x $halo -halo_width_y $halo

# PINS AND POWER
source flow/slice/pins.tcl
source flow/slice/pdn.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
