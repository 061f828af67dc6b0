#!/usr/bin/env bash
check="memory BIST"
source "$(dirname "$0")/common.sh"

fault=${FAULT_SRAM:-5}
idcode=10001001

verilate bist bist_tb tb/jtag_driver.sv tests/gate/bist_tb.sv

# CLEAN AND FAULTY RUNS
run() {
    local log=$work/bist_$1.log
    shift
    timeout 600 $work/bist/Vbist_tb "$@" > $log 2>&1 || fail "simulation ended with status $?, see $log"
    grep -q "^status done" $log || fail "no MBIST_STATUS in $log"
}
run clean
run fault +fault=$fault
cat $work/bist_clean.log $work/bist_fault.log | grep -E "^(idcode|status)"

# VERDICT
bad=0
expect() {
    local name=$1 log=$2 pattern=$3
    if ! grep -q -E "$pattern" $log; then
        echo "$name: expected '$pattern' in $log"
        bad=$((bad + 1))
    fi
}
clean_fail=$(awk '/^status/ {print $5}' $work/bist_clean.log)
fault_fail=$(awk '/^status/ {print $5}' $work/bist_fault.log)
expected_fail=""
for sram in 7 6 5 4 3 2 1 0; do
    expected_fail+=$((sram == fault))
done
expect "IDCODE" $work/bist_clean.log "^idcode $idcode bypass 4a ir_capture 0001"
expect "clean run" $work/bist_clean.log "^status done 1 fail 00000000 "
expect "faulty run" $work/bist_fault.log "^status done 1 fail $expected_fail "

summary="IDCODE $(awk '/^idcode/ {print $2}' $work/bist_clean.log), fail bits $clean_fail clean and $fault_fail with SRAM $fault stuck, $((SECONDS - started)) s"
[ $bad -eq 0 ] || fail "$bad problems; $summary"
echo "PASS $check: $summary"
