#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local output status
    output=$("$@" 2>&1)
    status=$?
    echo "$output"
    if [ $status -ne 0 ] && grep -qE "$pattern" <<< "$output"; then
        echo "=== $name: fails as it should"
        passed=$((passed + 1))
    else
        echo "=== $name: did not fail as expected (exit status $status)"
        failed=$((failed + 1))
    fi
}

# Of three clock gates one is bypassed and one has its enable tied high, so 8 of 14 flops are ungated.
expect_failure gated_share_bypassed_gate "^FAIL gated share 42.86% .*target at least 90%" \
    tests/power/gated_share.sh tests/cases/power_gate_bypassed.v tests/cases/power_gate_bypassed.sdc

# Idle at 20% and one_port at 45% of full load.
expect_failure power_ratio_over_limits "^FAIL standard-cell power .*idle 20.0% .*one_port 45.0%" \
    tests/power/power_ratio.sh --figures tests/cases/power_ratio_over.txt

# The core root gate of port 1 is held open, so a receive FFE flop of that port toggles in the window.
expect_failure idle_activity_open_gate "^FAIL idle activity: 1 flop and 0 latches outside the always-on set toggle" \
    tests/power/idle_activity.sh tests/cases/idle_activity_open_gate.v tests/cases/idle_activity_open_gate.vcd \
    --set tests/cases/idle_activity_open_gate.set

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
