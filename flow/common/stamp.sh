#!/usr/bin/env bash
set -euo pipefail

# stamp.sh STAMP [-k KEY=VALUE].. [-o OUTPUT].. [-l LOG] INPUT.. -- COMMAND..
# The command runs unless the sha256 of the inputs' contents and the keys equals the one in
# STAMP and every output exists. A folder counts by the contents of all its files.
stamp=$1
shift
keys=()
outputs=()
inputs=()
log=""
while [[ $# -gt 0 && $1 != -- ]]; do
    case $1 in
        -k) keys+=("$2"); shift 2 ;;
        -o) outputs+=("$2"); shift 2 ;;
        -l) log=$2; shift 2 ;;
        *) inputs+=("$1"); shift ;;
    esac
done
[[ ${1:-} == -- ]] || { echo "stamp.sh: no command after --" >&2; exit 2; }
shift

digest() {
    printf '%s\n' "${keys[@]+"${keys[@]}"}"
    for input in "${inputs[@]+"${inputs[@]}"}"; do
        if [[ -d $input ]]; then
            find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        elif [[ -f $input ]]; then
            sha256sum "$input"
        else
            echo "stamp.sh: missing input $input" >&2
            return 1
        fi
    done
}

sum=$(digest | sha256sum | cut -d' ' -f1)
current=yes
[[ -f $stamp && $(cat "$stamp") == "$sum" ]] || current=no
for output in "${outputs[@]+"${outputs[@]}"}"; do
    [[ -e $output ]] || current=no
done
if [[ $current == yes ]]; then
    echo "up to date: $stamp"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
if [[ -n $log ]]; then
    mkdir -p "$(dirname "$log")"
    "$@" 2>&1 | tee "$log"
else
    "$@"
fi
echo "$sum" > "$stamp"
