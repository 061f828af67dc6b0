#!/usr/bin/env bash
# Usage: tests/handoff/bad_cases.sh VIEWS_DIR DEF SIGNOFF_TIMING_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?views folder}
def=${2:?final DEF}
timing=${3:?sign-off timing folder of func mode}
work=$views/bad_cases
pad_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
mkdir -p $work

# Runs one check on a bad input and passes only if the check fails with the planted cause.
bad=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    "$@" > $work/$name.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -E "$pattern" $work/$name.log; then
        echo "$name: fails as expected ($(grep -m1 -E "$pattern" $work/$name.log))"
    else
        echo "$name: status $status without '$pattern', see $work/$name.log"
        bad=$((bad + 1))
    fi
}

# LEF
# One pin moved off the die, one moved along the edge off its pad, and an obstruction in the keep-out.
sed -f tests/cases/handoff_lef_bad.sed $views/punelo_top.lef > $work/bad.lef
cmp -s $work/bad.lef $views/punelo_top.lef && { echo "FAIL the LEF edit changed nothing"; exit 1; }
expect_failure lef_bad "rmii0_rxd\[0\]: .*outside the die outline" \
    python3 tests/handoff/check_lef.py $work/bad.lef $def $pad_lef
for cause in "tdo: .* on no pad shape" "keep-out .* obstructed on Metal3"; do
    grep -q -E "$cause" $work/lef_bad.log || { echo "lef_bad: no line matching '$cause'"; bad=$((bad + 1)); }
done

# LIBERTY
sed -f tests/cases/handoff_liberty_pin_dropped.sed $views/punelo_top_slow.lib > $work/pin_dropped.lib
expect_failure liberty_pin_dropped "ports without a pin: .*tdo" \
    python3 tests/handoff/check_liberty.py $work/pin_dropped.lib --ports $def
expect_failure liberty_wrong_corner "from the sign-off" \
    python3 tests/handoff/check_liberty.py $views/punelo_top_fast.lib --ports $def \
    --signoff $timing/slow_1p08V_125C/sta.tsv

# CONSTRAINTS
mkdir -p $work/sdc
cp $views/*.sdc $work/sdc/
sed -f tests/cases/handoff_sdc_bad.sed $views/func.sdc > $work/sdc/func.sdc
cmp -s $work/sdc/func.sdc $views/func.sdc && { echo "FAIL the SDC edit changed nothing"; exit 1; }
expect_failure sdc_bad_name "func: .*rmii_refclk" \
    bash tests/handoff/check_constraints.sh $views $work/sdc

# NETLIST
sed -f tests/cases/handoff_netlist_unknown_cell.sed $views/punelo_top.v > $work/unknown_cell.v
expect_failure netlist_unknown_cell "could not (read or )?link" \
    bash tests/handoff/check_netlist.sh $work/unknown_cell.v $work/netlist

[ $bad -eq 0 ] || { echo "FAIL $bad bad cases not caught"; exit 1; }
echo "PASS handoff bad cases: 5 bad inputs, each check failed on its planted cause"
