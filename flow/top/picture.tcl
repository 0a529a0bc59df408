set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SLICE_LEF)
read_def $::env(RESULTS_DIR)/2_place.def

# PLACED TOP
# The viewer draws without a screen here; its display controls exist only inside it.
set ::results $::env(RESULTS_DIR)
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 2400 $::results/pbc_placed.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    # CROWDING AROUND THE SPINE
    # The viewer draws no routes of the flow's router, so the spine is shown with its cell
    # density and the places where that router expects detailed routing to crowd (the
    # markers of its routability check, empty when it finds none).
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set y0 1e12
    set y1 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [expr {20 * $dbu}]
    set die [$block getDieArea]
    set crowding [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] crowding $::results/3_groute.crowded.rpt]
    gui::select_marker_category $crowding
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 2400 -area [list 0 [expr {double($y0 - $margin) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double($y1 + $margin) / $dbu}]] $::results/pbc_congestion.png
} false
