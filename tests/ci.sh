#!/bin/bash
# every landing: function checks of releases 1.0 and 2.1, their flows through placement, the
# proofs of their netlists, early sign-off, the floorplan targets, the sign-off configurations
# and the unit tests
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff run signoff/link_sync.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8 \
    > build/ci/function.log 2>&1
  tail -n 25 build/ci/function.log
  verdict build/ci/function.log
}

# release 2.1's function checks on its patched sources at 909 ps, beside those of release 1.0,
# which take eight jobs
release21_function_start() {
  make release21-src > build/ci/release21_src.log 2>&1 || { tail -n 20 build/ci/release21_src.log; return 1; }
  signoff run signoff/link_sync_release21.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/release21_function -j 7 > build/ci/release21_function.log 2>&1 &
  release21_function_pid=$!
}

release21_function_wait() {
  [ -n "$release21_function_pid" ] || return 1
  wait "$release21_function_pid"
  tail -n 25 build/ci/release21_function.log
  verdict build/ci/release21_function.log && grep -q '^PASS  bench' build/ci/release21_function.log
}

# release 2.1's flow runs beside that of release 1.0
release21_flow_start() {
  make release21-place > build/ci/release21_flow.log 2>&1 &
  release21_flow_pid=$!
}

release21_flow_wait() {
  [ -n "$release21_flow_pid" ] || return 1
  wait "$release21_flow_pid"
  local status=$?
  tail -n 5 build/ci/release21_flow.log
  return $status
}

release21_early_signoff() {
  signoff run signoff/link_sync_release21.toml --early build/release21/flow/placed.def --out build/ci/release21_early \
    -j 4 > build/ci/release21_early.log 2>&1
  tail -n 15 build/ci/release21_early.log
  verdict build/ci/release21_early.log
}

early_signoff() {
  signoff run signoff/link_sync_compact.toml --early build/compact/flow/placed.def --out build/ci/compact_early -j 4 \
    > build/ci/compact_early.log 2>&1
  tail -n 15 build/ci/compact_early.log
  verdict build/ci/compact_early.log
}

early_signoff() {
  signoff run signoff/link_sync.toml --early build/flow/placed.def --out build/ci/early -j 4 \
    > build/ci/early.log 2>&1
  tail -n 15 build/ci/early.log
  verdict build/ci/early.log
}

# every sign-off configuration reads, the spare base's and the metal trial's among them
configurations() {
  local status=0
  for config in signoff/*.toml; do
    signoff validate "$config" > /dev/null || { echo "invalid: $config"; status=1; }
  done
  return $status
}

mkdir -p build/ci
step release21-function-start release21_function_start
step function function_checks
step release21-flow-start release21_flow_start
step flow make place
step flow-checks make flow-checks
step equivalence make equiv-placed
step early early_signoff
step floorplan make check_floorplan
step release21-flow release21_flow_wait
step release21-flow-checks make release21-flow-checks
step release21-equivalence make release21-equiv-placed
step release21-early release21_early_signoff
step release21-floorplan make release21-check-floorplan
step release21-function release21_function_wait
step configurations configurations
step unit-tests make test

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
