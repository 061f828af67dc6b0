#!/usr/bin/env bash
# Usage: tests/power/power_ratio.sh [NETLIST] (--spef SPEF | --extract ODB | --estimate ODB) [--out DIR]
#        tests/power/power_ratio.sh --figures FIGURES
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

netlist=$root/build/punelo/6_final.v
spef=""
odb=""
routed_odb=""
figures=""
out_dir=build/power
while [ $# -gt 0 ]; do
    case $1 in
        --spef) spef=$(realpath -m "$2"); shift 2 ;;
        --extract) routed_odb=$(realpath -m "$2"); shift 2 ;;
        --estimate) odb=$(realpath -m "$2"); shift 2 ;;
        --figures) figures=$(realpath -m "$2"); shift 2 ;;
        --out) out_dir=$(realpath -m "$2"); shift 2 ;;
        -*) echo "FAIL unknown option $1"; exit 1 ;;
        *) netlist=$1; shift ;;
    esac
done
netlist=$(realpath -m "$netlist")
cd "$root"

if [ -n "$figures" ]; then
    python3 tests/power/power_ratio.py compare "$figures"
    exit $?
fi

fail() {
    echo "FAIL $*"
    exit 1
}

# WORKLOADS AND WINDOW
# Each run is dumped from settle_us after its mark for length_us, then stopped (power_window.sv).
# The mark is the release of rst_n and, for the loaded runs, frames waiting in both directions of
# every loaded port. Full load carries 1,522-byte frames both ways on all four ports, one_port on
# port 0 alone, and idle has every link down with the host at work on port 0.
runs="full_load one_port idle"
declare -A load=([full_load]=1111 [one_port]=0001 [idle]=0000)
settle_us=20
length_us=40
# Simulator build and runs; the result does not depend on the count.
threads=${POWER_THREADS:-2}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"
export TMPDIR=/tmp

# INPUTS
[ -f "$netlist" ] || fail "netlist $netlist not found"
if [ -n "$spef" ]; then
    [ -f "$spef" ] || fail "SPEF $spef not found"
    parasitics=spef
elif [ -n "$routed_odb" ]; then
    [ -f "$routed_odb" ] || fail "database $routed_odb not found"
    parasitics=extracted
elif [ -n "$odb" ]; then
    [ -f "$odb" ] || fail "database $odb not found"
    parasitics=estimate
else
    fail "give --spef SPEF, --extract ODB for a routed database, or --estimate ODB for placement parasitics"
fi
for tool in yosys verilator openroad python3; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done

# A database must hold the instances of the simulated netlist. A copy is taken first, since the flow
# may write the database again during the runs.
if [ $parasitics != spef ]; then
    cp "${routed_odb:-$odb}" $out_dir/parasitics.odb || fail "cannot copy ${routed_odb:-$odb}"
    odb=$(realpath $out_dir/parasitics.odb)
    DB=$odb NETLIST=$out_dir/odb_netlist.v openroad -no_splash -exit -threads 1 \
        tests/power/write_netlist.tcl > $out_dir/odb_netlist.log 2>&1 || fail "cannot write the netlist of $odb"
    python3 tests/power/power_ratio.py same-instances "$netlist" $out_dir/odb_netlist.v || exit 1
fi

# Extraction with the platform's rules, as the flow's final report does.
if [ $parasitics = extracted ]; then
    rules=${FLOW_HOME:-}/platforms/ihp-sg13g2/rcx_patterns.rules
    [ -f "$rules" ] || fail "no extraction rules at $rules"
    spef=$(realpath -m $out_dir/extracted.spef)
    rm -f $spef
    DB=$odb SPEF=$spef RULES=$rules openroad -no_splash -exit -threads 1 tests/power/extract_spef.tcl \
        > $out_dir/extraction.log 2>&1 && [ -s $spef ] \
        || { tail -5 $out_dir/extraction.log; fail "no parasitics extracted from $routed_odb"; }
fi

# CELL MODELS
# Liberty functions of the standard cells and pads, with cell-internal nets renamed so that the
# dump can leave them out. Clock gates, corners and fillers come from cell_models.v.
models=$out_dir/models/cells.v
mkdir -p $out_dir/models
yosys -q -l $out_dir/models/yosys.log -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
    opt_clean -purge; write_verilog -noattr -renameprefix inner $models" || fail "cell models not built"
for cell in sg13g2_slgcp_1 sg13g2_lgcp_1; do
    grep -q "^module $cell\b" $models && fail "$cell now has a Liberty model; drop its hand-written one"
done

# SIMULATOR
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
sources="tests/power/power.vlt $models tests/power/cell_models.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $netlist $bench tests/power/power_window.sv"
key=$({ verilator --version; cat $sources; } | sha256sum | cut -c1-12)
sim_dir=$out_dir/sim_$key
if [ ! -x $sim_dir/sim ]; then
    echo "building the gate-level simulator in $sim_dir"
    start=$SECONDS
    rm -rf $out_dir/sim_*
    verilator --binary --timing --trace --trace-underscore -j $threads --timescale 1ns/1ps -Wno-fatal \
        -DFUNCTIONAL --top-module punelo_tb -Mdir $sim_dir -o sim $sources > $out_dir/verilator.log 2>&1 \
        || { tail -20 $out_dir/verilator.log; fail "gate-level simulator not built"; }
    # Only the executable is kept; the generated sources take some 700 MB.
    find $sim_dir -type f ! -name sim -delete
    echo "built in $((SECONDS - start)) s"
fi

# SIMULATION
# Every run goes twice from the same seed: once to the end of its window with the dump, once to the
# bench's verdict without it, since the simulator cannot stop a dump and go on.
simulate() {
    local run=$1 kind=$2
    local dir=$out_dir/$run
    if [ $kind = window ]; then
        $sim_dir/sim +test=$run +power_dump=$dir/dump.vcd +power_load=${load[$run]} \
            +power_settle_us=$settle_us +power_length_us=$length_us > $dir/sim.log 2>&1
        # The power tool's VCD reader takes no real-valued variables, and the bench declares some.
        grep -v -E '^r|\$var real ' $dir/dump.vcd > $dir/activity.vcd && rm $dir/dump.vcd
    else
        $sim_dir/sim +test=$run > $dir/verdict.log 2>&1
    fi
}

# Holds a new job back until fewer than $threads are running.
throttle() {
    while [ $(jobs -r | wc -l) -ge $threads ]; do
        wait -n
    done
}

start=$SECONDS
for run in $runs; do
    rm -rf $out_dir/$run
    mkdir -p $out_dir/$run
done
for job in idle:verdict full_load:verdict one_port:verdict full_load:window one_port:window idle:window; do
    throttle
    simulate ${job%:*} ${job#*:} &
done
wait
echo "simulation of $runs took $((SECONDS - start)) s on $threads threads"

for run in $runs; do
    grep -q "^POWER WINDOW END" $out_dir/$run/sim.log || { tail -5 $out_dir/$run/sim.log; fail "run $run has no complete window"; }
    grep -q -m1 '\$var wire' $out_dir/$run/activity.vcd || fail "run $run dumped no signals"
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $out_dir/$run/verdict.log)
    [ -n "$verdict" ] || { tail -5 $out_dir/$run/verdict.log; fail "run $run reached no bench verdict"; }
    echo "$run: $(grep -E '^POWER WINDOW (START|END)' $out_dir/$run/sim.log | tr '\n' ' ')bench run to the end: $verdict"
done

# POWER AT THE TYPICAL CORNER
start=$SECONDS
for run in $runs; do
    throttle
    PARASITICS=$parasitics DB=$odb SPEF=$spef NETLIST=$netlist TOP=punelo_top SCOPE=punelo_tb/dut \
        VCD=$out_dir/$run/activity.vcd REPORT_DIR=$out_dir/$run OUT_DIR=$out_dir NUM_THREADS=1 \
        openroad -no_splash -exit -threads 1 tests/power/power_report.tcl > $out_dir/$run/power.log 2>&1 &
done
wait
for run in $runs; do
    grep -q "^cells [0-9]* macros" $out_dir/$run/power.log || { tail -5 $out_dir/$run/power.log; fail "no power report for run $run"; }
done
echo "power analysis took $((SECONDS - start)) s"

python3 tests/power/power_ratio.py collect --parasitics $parasitics $(for run in $runs; do echo $out_dir/$run; done) \
    > $out_dir/power_figures.txt || { cat $out_dir/power_figures.txt; exit 1; }
python3 tests/power/power_ratio.py compare $out_dir/power_figures.txt
