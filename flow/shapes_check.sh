#!/usr/bin/env bash
set -euo pipefail

shape=fakeram_256x128
build=${1:-build}
shift || true
sources=("$@")
[[ ${#sources[@]} -gt 0 ]] || sources=(rtl)

# Without both levels' netlists, their hand-off views and the platform view there is nothing
# to judge, which fails.
handoff=(slice/pbc_slice.v slice/pbc_slice_power.v slice/pbc_slice.lef slice/pbc_slice.gds
         top/pbc.v top/pbc_power.v top/pbc.lef top/pbc.gds)
for needed in "$build/platform/asap7/lef" "$build/synth/pbc_slice/synth.v" "$build/synth/pbc/synth.v" \
              "${handoff[@]/#/$build/handoff/}"; do
    if [[ ! -e $needed ]]; then
        echo "shapes_check: $needed is missing, so the check cannot run" >&2
        exit 1
    fi
done

# NETLISTS, LEF, DEF, LIBERTY, DATABASES AND GDS
declare -A checked=()
found=0
handed=0
while IFS= read -r -d '' file; do
    case $file in
        *.gz) search=(zgrep -qa) ;;
        *) search=(grep -qa) ;;
    esac
    kind=${file%.gz}
    kind=${kind##*.}
    checked[$kind]=$(( ${checked[$kind]:-0} + 1 ))
    [[ $file == "$build"/handoff/* ]] && handed=$(( handed + 1 ))
    if "${search[@]}" "$shape" "$file"; then
        echo "shapes_check: $shape in $file"
        found=$(( found + 1 ))
    fi
done < <(find -L "$build/" "${sources[@]}" -type f \
    \( -name '*.v' -o -name '*.sv' -o -name '*.lef' -o -name '*.def' -o -name '*.lib' \
       -o -name '*.odb' -o -name '*.gds' -o -name '*.gds.gz' -o -name '*.lib.gz' \) -print0)

for kind in "${!checked[@]}"; do
    printf 'shapes_check: %5d .%s files\n' "${checked[$kind]}" "$kind"
done | sort
echo "shapes_check: $handed of them hand-off views under $build/handoff"
if [[ -z ${checked[gds]:-} ]]; then
    echo "shapes_check: no GDS file was found, so the check cannot run" >&2
    exit 1
fi
if (( found )); then
    echo "shapes_check: FAIL, $found files name $shape"
    exit 1
fi
echo "shapes_check: PASS, no file names $shape"
