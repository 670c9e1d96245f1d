#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : landing checks, each counted as passed or failed
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step; its log goes to build/ci/NAME.log and its tail to the console
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 25 "build/ci/$name.log"
}

# A signoff run passes here with a PARTIAL verdict (--only and --early leave checks
# out) or an OPEN one (every failure is a row of signoff/pending); FAIL and ERROR fail
signoff_partial() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    rm -f "$log"
    [[ $status -eq 0 && ( $verdict == "SIGNOFF PARTIAL"* || $verdict == "SIGNOFF OPEN"* ) ]]
}

# Specification's lock
step lock signoff lock

# Function: design, bench, coverage and mutants on RTL
step top_function signoff_partial signoff/rpc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/rpc_top
step bank_function signoff_partial signoff/rpc_bank.toml --only lock,design,bench,coverage --out build/ci/rpc_bank

# Reference model and ECC tables
step model make test-model
step views make test-views

# Bank through global placement, floorplan and scan targets
step bank_flow make ci-flow
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-fault

# Early sign-off of both levels
step bank_early make ci-early-bank
step top_early make ci-early-top

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
