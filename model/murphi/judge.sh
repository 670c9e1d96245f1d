# ===========================================================================
# judge.sh : verdict of one model check from its verifier log
# ===========================================================================

name=$1
expect=$2
log=$3
status=$(cat "$4")

summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -1 | sed 's/^[[:space:]]*//')
found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

# A time-out, a crash or an unexpected verdict fails.
if [ "$status" = 124 ]; then
  verdict="FAIL"
  summary="time limit reached"
elif [ "$expect" = PASS ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
    verdict="PASS"
  else
    verdict="FAIL"
    summary="$found"
  fi
else
  if [ "$status" != 0 ] && grep -qF "$expect" "$log"; then
    verdict="FOUND"
    summary="$expect, $summary"
  else
    verdict="FAIL"
    summary="expected: $expect; got: ${found:-no error}"
  fi
fi

printf '%-30s %-6s %s\n' "$name" "$verdict" "$summary"
[ "$verdict" != FAIL ]
