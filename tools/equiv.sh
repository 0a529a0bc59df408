#!/usr/bin/env bash
# Usage: tools/equiv.sh -t TOP -j JOB.yaml.in -w WORK -n NETLIST -p PLATFORM [-b BLACKBOX] [-s] [-c THREADS] -- RTL...
set -euo pipefail

blackbox=""
scan=0
threads=4
while getopts "t:j:w:n:p:b:sc:" option; do
    case $option in
        t) top=$OPTARG ;;
        j) template=$OPTARG ;;
        w) work=$OPTARG ;;
        n) netlist=$OPTARG ;;
        p) platform=$OPTARG ;;
        b) blackbox=$OPTARG ;;
        s) scan=1 ;;
        c) threads=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
[[ ${1:-} == -- ]] && shift
sources=("$@")

fail() {
    echo "equiv: FAIL ($top): $*" >&2
    exit 1
}
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $template ]] || fail "no job template $template"
(( ${#sources[@]} )) || fail "no RTL files"

# WORK FOLDER
# The checker refuses paths through a symbolic link (build/ is one) and inputs in its own
# working folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libraries=()
lib=$(realpath "$platform/lib")
for vt in LVT SLVT; do
    for group in AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 \
                 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123; do
        libraries+=("$lib/asap7sc7p5t_$(printf "$group" "$vt").lib")
    done
done
libraries+=("$lib/fakeram_256x64.lib" "$lib/fakeram7_64x256.lib")
for library in "${libraries[@]}"; do [[ -f $library ]] || fail "no library $library"; done

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so where the
# netlist has its chains stitched the port is compared on neither side.
reference=(gatesyn ref --top "$top" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for library in "${libraries[@]}"; do reference+=(--lib "$library"); done
[[ -n $blackbox ]] && reference+=(--blackbox "$blackbox")
(( scan )) && reference+=(--remove-port scan_out)
"${reference[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "reference not written"; }

# CANDIDATE
# The netlist's own scan_out port becomes a plain wire.
if (( scan )); then
    awk -v top="$top" '
        $1 == "module" && ($2 == top || index($2, top "(") == 1) { header = 1 }
        {
            line = $0
            if (header && line ~ /^ *scan_out,$/) next
            if (header && line ~ /^ *scan_out\);$/) { sub(/,$/, ");", held); header = 0; next }
            if (header && line ~ /\);$/) header = 0
            if (line ~ /^ *output (\[[0-9]+:0\] )?scan_out;$/) { sub(/output/, "wire", line); found = 1 }
            if (NR > 1) print held
            held = line
        }
        END { print held; if (!found) exit 1 }' "$netlist" > "$work/in/net.v" || fail "no scan_out port to take off in $netlist"
else
    cp "$netlist" "$work/in/net.v"
fi

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

# PROOF
# Exit 0 is a proof; 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log | tail -1 | sed 's/^.*\] //'
if (( status != 0 )); then
    grep -h -i "differ\|refused\|rejected\|unproved\|not verified" run.log | head -20 >&2 || true
    fail "the checker exited with $status (log $work/run.log, open points in $work/eqcheck.log)"
fi
echo "equiv: PASS ($top)"
