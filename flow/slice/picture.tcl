set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# PLACED SLICE
# The display controls exist only inside the viewer, which draws without a screen here.
set ::picture $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_placed.png
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1600 $::picture
} false
