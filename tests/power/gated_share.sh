#!/usr/bin/env bash
# Usage: tests/power/gated_share.sh [NETLIST [SDC]]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

netlist=$(realpath -m "${1:-$root/build/punelo/6_final.v}")
sdc=$(realpath -m "${2:-$root/constraints/func.sdc}")
cd "$root"
out_dir=build/power
log=$out_dir/gated_share_$(basename "$netlist" .v).log
mkdir -p "$out_dir"

for file in "$netlist" "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file not found"
        exit 1
    fi
done

export TMPDIR=/tmp
NETLIST=$netlist SDC=$sdc TOP=punelo_top OUT_DIR=$out_dir NUM_THREADS=1 \
    openroad -no_splash -exit -threads 1 tests/power/gated_share.tcl > "$log" 2>&1
status=$?
grep -v -E '^\[(INFO|WARNING) ORD-2011\]|^\[INFO ODB-' "$log"

# A crash or a Tcl error leaves no verdict line, and must not pass.
last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [[ $last != PASS* ]]; then
    [[ $last == FAIL* ]] || echo "FAIL gated share not measured, openroad exit status $status (log $log)"
    exit 1
fi
