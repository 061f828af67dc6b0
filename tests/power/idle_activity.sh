#!/usr/bin/env bash
# Usage: tests/power/idle_activity.sh [NETLIST [VCD]] [--set FILE]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

files=()
options=()
while [ $# -gt 0 ]; do
    case $1 in
        --set) options+=(--set "$(realpath -m "$2")"); shift 2 ;;
        -*) echo "FAIL unknown option $1"; exit 1 ;;
        *) files+=("$1"); shift ;;
    esac
done
netlist=$(realpath -m "${files[0]:-$root/build/punelo/6_final.v}")
vcd=$(realpath -m "${files[1]:-$root/build/power/idle/activity.vcd}")
cd "$root"

command -v python3 > /dev/null || { echo "FAIL missing tool python3"; exit 1; }
for file in "$netlist" "$vcd"; do
    [ -f "$file" ] || { echo "FAIL $file not found"; exit 1; }
done

output=$(python3 tests/power/idle_activity.py "$netlist" "$vcd" "${options[@]}" 2>&1)
status=$?
echo "$output"

# A crash leaves no verdict line, and must not pass.
last=$(tail -n 1 <<< "$output")
if [ $status -ne 0 ] || [[ $last != PASS* ]]; then
    [[ $last == FAIL* ]] || echo "FAIL idle activity not measured, python3 exit status $status"
    exit 1
fi
