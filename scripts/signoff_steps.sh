#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh : both levels to GDS, own checks and sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=()
failed=()
mkdir -p build/signoff/steps

# Run one step; its log goes to build/signoff/steps/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"build/signoff/steps/$name.log" 2>&1; then
        passed+=("$name")
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 30 "build/signoff/steps/$name.log"
}

# Only SIGNOFF PASS counts: OPEN is exit 0 with misses still pending
signoff_pass() {
    signoff run "$@" | tee build/signoff/steps/verdict.log
    [[ ${PIPESTATUS[0]} -eq 0 ]] && grep -q '^SIGNOFF PASS' build/signoff/steps/verdict.log
}

# The run stands for one commit only when no tracked file differs from it
clean_checkout() {
    git rev-parse HEAD
    git status --porcelain --untracked-files=no
    [[ -z $(git status --porcelain --untracked-files=no) ]]
}

step checkout clean_checkout

# ----------------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------------

# The bank first: the top is floorplanned on its abstract and timed on its
# Liberty views
step bank_gds make bank-gds
step bank_views make bank-abstract
step top_gds make top-gds
step top_views make top-abstract

# ----------------------------------------------------------------------------
# Own checks on the final netlists and databases
# ----------------------------------------------------------------------------

step own_checks make -k check-final
step flat_timing make flat-timing

# ----------------------------------------------------------------------------
# Sign-off of each level, the bank first, since the top's levels check reads
# the bank's run
# ----------------------------------------------------------------------------

step signoff_bank signoff_pass signoff/rpc_bank.toml --out build/signoff/rpc_bank
step signoff_top signoff_pass signoff/rpc_top.toml --out build/signoff/rpc_top

echo
echo "passed: ${passed[*]:-none}"
echo "failed: ${failed[*]:-none}"
if ((${#failed[@]} > 0)); then
    echo "MAKE SIGNOFF FAIL"
    exit 1
fi
echo "MAKE SIGNOFF PASS"
