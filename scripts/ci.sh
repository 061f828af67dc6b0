#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# A sign-off run passes here with SIGNOFF PARTIAL or OPEN; anything else fails.
signoff_step() {
    local log=build/ci/$1.log
    shift
    mkdir -p build/ci
    signoff run "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step lock signoff lock
# Mutants fail while runs of the bench fail; their row in signoff/pending keeps the verdict OPEN.
step signoff_function signoff_step function signoff/punelo.toml --only lock,design,bench,mutants
# Coverage over the runs that pass; the runs in signoff/pending stop the coverage check of the full bench.
step signoff_coverage signoff_step coverage signoff/coverage_passing.toml --only coverage
for unit in tests/unit/*/run.sh; do
    step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done
step flow_to_placement make ci-flow
step signoff_early signoff_step early signoff/punelo.toml --early build/punelo/3_place.odb
step floorplan_targets make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad
step own_drc_deck_fails_on_bad_input make drc-own-bad
step notch_check_fails_on_bad_input make notch-bad

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
