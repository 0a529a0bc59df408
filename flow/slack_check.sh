#!/usr/bin/env bash
# Last slack of a level's routed layout: from the log of its ECO stage, the ECO's own reading
# before any repair or the figures of the reports after it, and from each shift-mode summary
# given. Negative setup or hold fails unless signoff/pending holds a LEVEL:slack row.
# Usage: slack_check.sh LEVEL ECO_LOG [SHIFT_SUMMARY..]
set -euo pipefail
level=$1
log=$2
shift 2
pending=${SLACK_PENDING:-signoff/pending}

if [[ ! -r $pending ]]; then
    echo "slack_check: FAIL ($level): no pending list $pending" >&2
    exit 1
fi
listed=no
grep -q "^$level:slack " "$pending" && listed=yes

# verdict MODE SETUP HOLD
failed=0
verdict() {
    local negative
    negative=$(awk -v s="$2" -v h="$3" 'BEGIN { print (s < 0 || h < 0) ? 1 : 0 }')
    if [[ $negative == 0 ]]; then
        echo "slack_check: PASS ($level, $1): setup $2 ps, hold $3 ps"
    elif [[ $listed == yes ]]; then
        echo "slack_check: PASS ($level, $1): setup $2 ps, hold $3 ps, listed in $pending"
    else
        echo "slack_check: FAIL ($level, $1): setup $2 ps, hold $3 ps, and $pending lists no $level:slack row"
        failed=1
    fi
}

# FUNCTIONAL MODE
# "eco: setup S, hold H, ..." comes once; report lines after it replace its figures.
if [[ ! -r $log ]]; then
    echo "slack_check: FAIL ($level): no log $log" >&2
    exit 1
fi
setup=""; hold=""
read -r setup hold < <(awk '
    /^eco: setup -?[0-9.]+, hold -?[0-9.]+/ { s = $3; h = $5; sub(",", "", s); sub(",", "", h); seen = 1; next }
    seen && /^worst slack max -?[0-9.]+$/ { s = $4 }
    seen && /^worst slack min -?[0-9.]+$/ { h = $4 }
    END { if (seen) print s, h }' "$log") || true
if [[ -z ${setup:-} || -z ${hold:-} ]]; then
    echo "slack_check: FAIL ($level): no slack in $log" >&2
    exit 1
fi
verdict func "$setup" "$hold"

# SHIFT MODE
# "shift: LEVEL CORNER setup S ps, hold H ps; ..." is the whole content of a summary.
for summary in "$@"; do
    if [[ ! -r $summary ]]; then
        echo "slack_check: FAIL ($level): no shift summary $summary" >&2
        exit 1
    fi
    fields=$(awk -v level="$level" '
        NR == 1 && $1 == "shift:" && $2 == level && $4 == "setup" && $7 == "hold" {
            s = $5; h = $8; sub(",", "", s)
            if (s ~ /^-?[0-9.]+$/ && h ~ /^-?[0-9.]+$/) print $3, s, h }' "$summary")
    if [[ -z $fields ]]; then
        echo "slack_check: FAIL ($level): no shift slack of $level in $summary" >&2
        exit 1
    fi
    read -r corner setup hold <<< "$fields"
    verdict "shift $corner" "$setup" "$hold"
done
exit $failed
