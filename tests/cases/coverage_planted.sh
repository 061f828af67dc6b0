#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/coverage/planted
table=tests/cases/coverage_planted.tsv

failed=0
fail() {
    echo "FAILED: $*"
    failed=$((failed + 1))
}

# GROUPS
# Rows of one run go to different groups, so that no planted error hides another.
rm -rf "$build"
mkdir -p "$build"
declare -A seen
rows=()
while IFS=$'\t' read -r run file old new expected; do
    [ -z "$run" ] || [ "${run:0:1}" = "#" ] && continue
    group=${seen[$run]:-0}
    seen[$run]=$((group + 1))
    rows+=("$group	$run	$file	$old	$new	$expected")
done <"$table"
groups=$(printf '%s\n' "${rows[@]}" | cut -f1 | sort -u)

for group in $groups; do
    dir=$build/group$group
    mkdir -p "$dir/rtl"
    cp rtl/*.v "$dir/rtl/"
    runs=()

    # PLANTED COPY
    for row in "${rows[@]}"; do
        IFS=$'\t' read -r row_group run file old new expected <<<"$row"
        [ "$row_group" = "$group" ] || continue
        target=$dir/rtl/$(basename "$file")
        if tclsh tests/unit/control/plant.tcl "$target" "$old" "$new" "$target.planted"; then
            mv "$target.planted" "$target"
            runs+=("$run")
        else
            fail "$file: line not found exactly once: $old"
        fi
    done

    # CONFIGURATION FOR THE COPY
    python3 - "$dir" "${runs[@]}" <<'PY'
import json
import sys

dir, runs = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))
design["files"] = [f"{dir}/rtl/{name.split('/')[-1]}" for name in design["files"]]
design["bench"]["plusargs"] = [f"+test={run} +max_errors=100000" for run in runs]
json.dump(design, open(f"{dir}/design.json", "w"), indent=2)
config = open("signoff/punelo.toml").read()
config = config.replace('design = "design.json"', f'design = "{dir}/design.json"')
open(f"{dir}/planted.toml", "w").write(config)
PY

    # RUNS
    signoff run "$dir/planted.toml" --only bench --out "$dir/out" -j 2 >"$dir/signoff.log" 2>&1
    for row in "${rows[@]}"; do
        IFS=$'\t' read -r row_group run file old new expected <<<"$row"
        [ "$row_group" = "$group" ] || continue
        log=$dir/out/bench/run.test=$run,max_errors=100000.log
        if [ ! -f "$log" ]; then
            fail "$run: no log, see $dir/signoff.log"
        elif grep -q "^BENCH PASS" "$log"; then
            fail "$run still passes with $file planted"
        elif ! grep "^ERROR" "$log" | grep -qF "$expected"; then
            fail "$run with $file planted does not print: $expected"
        else
            echo "caught: $run, $file: $(grep "^ERROR" "$log" | grep -m1 -F "$expected")"
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "planted errors: $failed failures"
    exit 1
fi
echo "planted errors: all caught"
