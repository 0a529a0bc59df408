set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
if {[info exists ::env(SLICE_VIEW_DIR)]} { read_lef $::env(SLICE_VIEW_DIR)/pbc_slice.lef }
read_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_routed.def

# ROUTED LAYOUT
# Signal wiring on every routing layer, with the supply straps and fillers hidden so that
# the wires show; the display controls exist only inside the viewer.
set ::picture $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_routed.png
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width 2400 $::picture
} false
