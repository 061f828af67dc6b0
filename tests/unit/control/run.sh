#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
build=$root/build/control/unit
mkdir -p "$build"
cd "$root"

failed=0
fail() {
    echo "FAILED: $*"
    failed=$((failed + 1))
}

# BENCH SOURCES
declare -A bench_files=(
    [tb_cfg]="rtl/cfg.v rtl/crc32.v"
    [tb_link_ctrl]="rtl/link_ctrl.v rtl/sync_2ff.v"
    [tb_energy_detect]="rtl/energy_detect.v"
    [tb_wake_burst]="rtl/tx_wake_burst.v rtl/sync_2ff.v"
    [tb_timestamp]="rtl/timestamp.v rtl/sync_2ff.v"
    [tb_tap_mbist]="rtl/tap.v rtl/mbist.v rtl/sync_2ff.v rtl/clock_gate.v tests/gate/sg13g2_slgcp_1.v tests/unit/control/bist_sram_model.v"
)
benches="tb_cfg tb_link_ctrl tb_energy_detect tb_wake_burst tb_timestamp tb_tap_mbist"

# Builds and runs one bench; $2 is a directory whose files replace those of the same name.
run_bench() {
    local bench=$1 override=$2 log=$3
    local sources=()
    for file in tests/unit/control/$bench.v ${bench_files[$bench]}; do
        if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
            sources+=("$override/$(basename "$file")")
        else
            sources+=("$file")
        fi
    done
    iverilog -g2012 -o "$log.vvp" "${sources[@]}" >"$log" 2>&1 || return 2
    vvp -n "$log.vvp" >>"$log" 2>&1
    grep -q "^PASS $bench" "$log"
}

# LINT AND READERS
# The clock gate's cell is read from its model.
rtl="cfg link_ctrl energy_detect tx_wake_burst timestamp tap mbist"
common="rtl/sync_2ff.v rtl/crc32.v rtl/clock_gate.v tests/gate/sg13g2_slgcp_1.v"
for unit in $rtl; do
    verilator --lint-only -Wall $common rtl/$unit.v --top-module $unit \
        >"$build/lint_$unit.log" 2>&1 || fail "verilator lint of $unit"
    yosys -q -p "read_verilog -sv $common rtl/$unit.v; hierarchy -check -top $unit; proc; check -assert" \
        >"$build/read_verilog_$unit.log" 2>&1 || fail "yosys read_verilog of $unit"
    yosys -q -p "read_slang $common rtl/$unit.v --top $unit; proc; check -assert" \
        >"$build/read_slang_$unit.log" 2>&1 || fail "yosys read_slang of $unit"
done

# BENCHES
for bench in $benches; do
    if run_bench $bench "" "$build/$bench.log"; then
        grep "^PASS" "$build/$bench.log"
    else
        grep -E "^FAIL|error" "$build/$bench.log" | head -20
        fail "$bench"
    fi
done

# PLANTED ERRORS
# Each row of planted.tsv changes one line of a copy and names the checks that must then fail.
plant_one() {
    local row=$1 bench=$2 file=$3 old=$4 new=$5 expected=$6
    local dir=$build/planted/$row
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! tclsh "$here/plant.tcl" "$file" "$old" "$new" "$dir/$(basename "$file")"; then
        echo "FAILED: planted $row: pattern not found once in $file" >"$dir/result"
        return
    fi
    if run_bench "$bench" "$dir" "$dir/run.log"; then
        echo "FAILED: planted $row ($file): $bench still passes" >"$dir/result"
        return
    fi
    : >"$dir/result"
    for check in $expected; do
        if grep -q "^FAIL $check:" "$dir/run.log"; then
            echo "$check" >>"$dir/covered"
        else
            echo "FAILED: planted $row ($file): check $check did not fail" >>"$dir/result"
        fi
    done
    echo "planted $row: $bench fails on $(grep -o '^FAIL [a-z0-9_]*:' "$dir/run.log" | sort -u | cut -c6- | tr -d ':' | tr '\n' ' ')" >>"$dir/result"
}

if [ "${1:-}" = "planted" ]; then
    row=0
    while IFS=$'\t' read -r bench file old new expected; do
        [ -z "$bench" ] || [ "${bench:0:1}" = "#" ] && continue
        row=$((row + 1))
        plant_one "$row" "$bench" "$file" "$old" "$new" "$expected" &
        while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
            wait -n
        done
    done <"$here/planted.tsv"
    wait

    covered=$build/planted_covered.txt
    cat "$build"/planted/*/covered 2>/dev/null | sort -u >"$covered"
    for index in $(seq 1 "$row"); do
        cat "$build/planted/$index/result"
        grep -q "^FAILED" "$build/planted/$index/result" && failed=$((failed + 1))
    done

    # Every check name of the benches must have failed on some planted error.
    for bench in $benches; do
        for check in $(grep -o 'check("[a-z0-9_]*"' "tests/unit/control/$bench.v" | cut -d'"' -f2 | sort -u); do
            grep -qx "$check" "$covered" || fail "check $check of $bench never failed on a planted error"
        done
    done
fi

if [ "$failed" -ne 0 ]; then
    echo "control units: $failed failures"
    exit 1
fi
echo "control units: all passed"
