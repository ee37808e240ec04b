#!/bin/bash
# usage: bench_verdict.sh LOG EXIT_CODE LABEL
# lines starting with "- " are the simulator's own closing notes, not the bench's
log=$1
code=$2
label=$3
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"; then
  echo "pass  $label"
else
  echo "FAIL  $label"
  grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"
  exit 1
fi
