#!/usr/bin/env bash
# Last slack of a level's routed layout, from the log of its ECO stage: the ECO's own reading
# before any repair, or the figures of the reports after it. Negative setup or hold fails
# unless signoff/pending holds a LEVEL:slack row.
# Usage: slack_check.sh LEVEL ECO_LOG [PENDING]
set -euo pipefail
level=$1
log=$2
pending=${3:-signoff/pending}

if [[ ! -r $log ]]; then
    echo "slack_check: FAIL ($level): no log $log" >&2
    exit 1
fi
if [[ ! -r $pending ]]; then
    echo "slack_check: FAIL ($level): no pending list $pending" >&2
    exit 1
fi

# "eco: setup S, hold H, ..." comes once; report lines after it replace its figures.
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

negative=$(awk -v s="$setup" -v h="$hold" 'BEGIN { print (s < 0 || h < 0) ? 1 : 0 }')
if [[ $negative == 0 ]]; then
    echo "slack_check: PASS ($level): setup $setup ps, hold $hold ps"
elif grep -q "^$level:slack " "$pending"; then
    echo "slack_check: PASS ($level): setup $setup ps, hold $hold ps, listed in $pending"
else
    echo "slack_check: FAIL ($level): setup $setup ps, hold $hold ps, and $pending lists no $level:slack row"
    exit 1
fi
