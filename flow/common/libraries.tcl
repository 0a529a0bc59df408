# LAYOUT HOOKS
source $::env(LAYOUT_HOOKS)

# PHYSICAL VIEWS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# TIMING VIEWS
# One corner a session (SS unless the session names another). The macros ship a typical
# view only, which every corner reads.
if {![info exists corner]} { set corner SS }
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                       OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                       SEQ_${vt}_${corner}_nldm_220123] {
        read_liberty $platform/lib/asap7sc7p5t_$group.lib
    }
}
read_liberty $platform/lib/fakeram_256x64.lib
read_liberty $platform/lib/fakeram7_64x256.lib
