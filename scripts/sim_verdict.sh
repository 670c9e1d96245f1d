#!/usr/bin/env bash
# ============================================================================
# sim_verdict.sh : verdict of a testbench log, pass or fail
# ============================================================================
#
# Usage: sim_verdict.sh LOG WORD
# Passes only when the log ends its run with "WORD PASS" and holds no
# "WORD FAIL"; a missing log, a crash or a run cut short fails.
set -uo pipefail

log=$1
word=$2
if [[ ! -s $log ]]; then
    echo "$word: no log $log"
    exit 1
fi
grep -E "^$word (PASS|FAIL)" "$log" | head -n 20
if grep -q "^$word FAIL" "$log"; then
    exit 1
fi
if ! grep -q "^$word PASS" "$log"; then
    echo "$word: no verdict in $log"
    exit 1
fi
