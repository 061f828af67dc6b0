#!/usr/bin/env bash
check="scan shift"
source "$(dirname "$0")/common.sh"

report=${SCAN_CHAINS:-build/punelo/scan_chains.rpt}
[ -s "$report" ] || fail "chain report $report not found"

# EXPECTED LENGTHS
python3 tests/gate/chain_lengths.py "$netlist" "$report" > $work/scan_expected.txt
status=$?
cat $work/scan_expected.txt
[ $status -eq 0 ] || fail "the chain report does not match the netlist"
expected=($(awk '/^chain/ {print $NF}' $work/scan_expected.txt))
flops=$(awk '/^scan flops/ {print $3}' $work/scan_expected.txt)
[ ${#expected[@]} -eq 8 ] || fail "expected lengths of ${#expected[@]} chains"

# SIMULATION
verilate scan_shift scan_shift_tb tests/gate/scan_shift_tb.sv
longest=$(printf '%s\n' "${expected[@]}" | sort -n | tail -1)
longest=$((longest + 256))
timeout 600 $work/scan_shift/Vscan_shift_tb +cycles=$((2 * longest)) +longest=$longest > $work/scan_shift.log 2>&1
status=$?
grep "^chain" $work/scan_shift.log
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/scan_shift.log"
result="^chain [0-7] length [0-9]+ errors [0-9]+ of [0-9]+$"
[ "$(grep -c -E "$result" $work/scan_shift.log)" -eq 8 ] && [ "$(grep -c "^chain" $work/scan_shift.log)" -eq 8 ] \
    || fail "the simulation did not report 8 chains, see $work/scan_shift.log"

# VERDICT
bad=0
measured=()
good=()
while read -r _ index _ length _ errors _; do
    if [ "$errors" -ne 0 ]; then
        echo "chain $index: $errors wrong bits at the best delay of $length cycles"
        measured+=(-)
        bad=$((bad + 1))
        continue
    fi
    measured+=($length)
    good+=($length)
    if [ "$length" -ne "${expected[$index]}" ]; then
        echo "chain $index: shifts in $length cycles, expected ${expected[$index]}"
        bad=$((bad + 1))
    fi
done < <(grep "^chain" $work/scan_shift.log)
if [ ${#good[@]} -gt 1 ]; then
    spread=$(( $(printf '%s\n' "${good[@]}" | sort -n | tail -1) - $(printf '%s\n' "${good[@]}" | sort -n | head -1) ))
    if [ $spread -gt 1 ]; then
        echo "the lengths of the intact chains differ by $spread"
        bad=$((bad + 1))
    fi
fi

summary="8 chains, $flops scan flops, lengths ${measured[*]}, $((SECONDS - started)) s"
[ $bad -eq 0 ] || fail "$bad problems; $summary"
echo "PASS $check: $summary"
