# LAYOUT HOOKS
source $::env(LAYOUT_HOOKS)

# Both corners at once, so that repair pads hold where sign-off checks it. The top reads the
# slice's abstract and its timing view of each corner.
define_corners SS FF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
if {[info exists ::env(SLICE_VIEW_DIR)]} { read_lef $::env(SLICE_VIEW_DIR)/pbc_slice.lef }
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                           OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                           SEQ_${vt}_${corner}_nldm_220123] {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_$group.lib
        }
    }
    read_liberty -corner $corner $platform/lib/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/fakeram7_64x256.lib
    if {[info exists ::env(SLICE_VIEW_DIR)]} {
        read_liberty -corner $corner $::env(SLICE_VIEW_DIR)/pbc_slice_[string tolower $corner].lib
    }
}
