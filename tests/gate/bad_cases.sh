#!/usr/bin/env bash
check="bad cases"
source "$(dirname "$0")/common.sh"

report=${SCAN_CHAINS:-build/punelo/scan_chains.rpt}
missed=0

expect_failure() {
    local script=$1 edited=$2 signature=$3
    bash tests/gate/$script $edited > ${edited%.v}.log 2>&1
    local status=$?
    tail -1 ${edited%.v}.log
    if [ $status -eq 0 ] || ! grep -q -E "$signature" ${edited%.v}.log; then
        echo "$script did not fail with '$signature' on $edited"
        missed=$((missed + 1))
    fi
}

# SCAN SHIFT
# Chain 7 holds no reset synchronizer flop, so its length is measured even while the synchronizer
# resets break other chains in shift.
python3 tests/gate/scan_skip.py "$netlist" $report 7 1000 $work/bad_scan_skip.v || fail "cannot write the scan case"
expect_failure scan_shift.sh $work/bad_scan_skip.v "^chain 7: shifts in [0-9]+ cycles, expected"

# RESET AND BIST
python3 tests/gate/edit_netlist.py "$netlist" tests/cases/gate_reset_crs_dv.edit $work/bad_reset_crs_dv.v \
    || fail "cannot apply tests/cases/gate_reset_crs_dv.edit"
expect_failure reset_xcheck.sh $work/bad_reset_crs_dv.v "^unknown rmii3..0_crs_dv"
python3 tests/gate/edit_netlist.py "$netlist" tests/cases/gate_bist_blind.edit $work/bad_bist_blind.v \
    || fail "cannot apply tests/cases/gate_bist_blind.edit"
expect_failure bist.sh $work/bad_bist_blind.v "^faulty run: expected"

[ $missed -eq 0 ] || fail "$missed of 3 checks passed their bad case, $((SECONDS - started)) s"
echo "PASS $check: each of the 3 checks fails on its bad case, $((SECONDS - started)) s"
