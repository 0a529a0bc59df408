#!/usr/bin/env bash
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
pdk=${PDK_ROOT:-/opt/pdk}/asap7
out=$(realpath -m "${1:?usage: setup.sh OUTPUT_DIR}")
withdrawn=fakeram_256x128
macros="fakeram_256x64 fakeram7_64x256"

rm -rf "$out.new"
mkdir -p "$out.new"/{lef,lib,gds,KLayout,layermap,verilog}
cd "$out.new"

# TECHNOLOGY AND CELL VIEWS
cp "$kit/lef/asap7_tech_1x_201209.lef" lef/
for vt in L SL; do
    cp "$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" lef/
    cp "$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds" gds/
done

# The cell Liberty files are unpacked once here, so every tool reads them at the same speed.
for vt in LVT SLVT; do
    for corner in SS TT FF; do
        for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                     OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
            gunzip -c "$kit/lib/NLDM/asap7sc7p5t_${group}.lib.gz" > "lib/asap7sc7p5t_${group}.lib"
        done
        cp "$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" lib/
    done
done

# MACROS
for macro in $macros; do
    cp "$kit/lef/$macro.lef" lef/
    cp "$kit/lib/NLDM/$macro.lib" lib/
    if [[ -f "$kit/verilog/$macro.v" ]]; then cp "$kit/verilog/$macro.v" verilog/; fi
done

# EXTRACTION, TRACKS AND STREAMING
cp "$kit/setRC.tcl" "$kit/rcx_patterns.rules" .
cp "$kit/openRoad/make_tracks.tcl" .
cp "$kit/KLayout/asap7.lyp" KLayout/
sed "s|<lef-files>.*</lef-files>|<lef-files>$out/lef/asap7_tech_1x_201209.lef</lef-files>|" \
    "$kit/KLayout/asap7.lyt" > KLayout/asap7.lyt
cp "$pdk/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap" layermap/
cp "$pdk/cdslib/asap7_TechLib_10/asap7_TechLib.layermap" layermap/
cp "$kit/verilog/stdcell/"*.v verilog/

# Cells that the platform bars from synthesis and repair, one pattern a line. FAx1 is barred
# too, since the router reaches its pins only with a V1 that breaks the corner spacing to the
# cell's own cut (V1.S.2).
printf '%s\n' '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'FAx1_ASAP7*' > dont_use.txt

# WITHDRAWN SHAPE
if grep -rlI "$withdrawn" . ; then
    echo "setup.sh: $withdrawn is still named in the files above" >&2
    exit 1
fi
for gds in gds/*.gds; do
    if grep -qa "$withdrawn" "$gds"; then
        echo "setup.sh: $withdrawn is in $gds" >&2
        exit 1
    fi
done

cd - >/dev/null
rm -rf "$out"
mv "$out.new" "$out"
echo "platform view in $out"
