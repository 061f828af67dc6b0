set -u -o pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/../.."

netlist=${1:-build/punelo/6_final.v}
work=build/gatesim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
started=$SECONDS

fail() {
    echo "FAIL $check: $*"
    exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist not found"
mkdir -p $work

# VERILATOR MODEL
# The model in $work/NAME is rebuilt only when an input file or an option changes.
verilate() {
    local name=$1 top=$2
    shift 2
    local sources=($work/cells.v tests/gate/sg13g2_slgcp_1.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$netlist" "$@")
    # Without DFG optimization and with -O1 instead of -Os the build is about a quarter shorter.
    local options=(--binary --timing -j 2 --top-module $top -DFUNCTIONAL --timescale 1ns/1ps -fno-dfg -MAKEFLAGS OPT_FAST=-O1
        --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN)

    CELL_MODELS=$work/cells.v yosys -q -c tests/gate/cell_models.tcl > $work/cells.log 2>&1 \
        || fail "cell models from the Liberty, see $work/cells.log"

    local digest
    digest=$({ echo "${options[*]}"; sha256sum "${sources[@]}"; } | sha256sum)
    if [ -x $work/$name/V$top ] && [ "$(cat $work/$name/inputs.sha 2>/dev/null)" = "$digest" ]; then
        return
    fi
    rm -rf $work/$name
    verilator "${options[@]}" -Mdir $work/$name "${sources[@]}" > $work/$name.build.log 2>&1 \
        || fail "Verilator build, see $work/$name.build.log"
    echo "$digest" > $work/$name/inputs.sha
}
