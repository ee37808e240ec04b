#!/bin/bash
# every landing: function checks of release 1.0, of the eco and of the metal fix, the
# grade's bench at 909 ps, the flows of release 1.0 and of release 2.0 through placement, the
# proofs of their netlists, early sign-off, the floorplan targets, the sign-off
# configurations and the unit tests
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

# the grade's bench at 909 ps, on the patched sources, beside the function checks of
# release 1.0, which take eight jobs
grade_bench_start() {
  make eco-src > build/ci/eco_src.log 2>&1 || { tail -n 20 build/ci/eco_src.log; return 1; }
  signoff run signoff/link_sync_1100.toml --only lock,bench --out build/ci/grade_bench -j 7 \
    > build/ci/grade_bench.log 2>&1 &
  grade_bench_pid=$!
}

grade_bench_wait() {
  [ -n "$grade_bench_pid" ] || return 1
  wait "$grade_bench_pid"
  tail -n 8 build/ci/grade_bench.log
  verdict build/ci/grade_bench.log && grep -q '^PASS  bench' build/ci/grade_bench.log
}

# the eco's checks run beside the flow steps, which take four threads
eco_function_start() {
  make eco-src > build/ci/eco_src.log 2>&1 || { tail -n 20 build/ci/eco_src.log; return 1; }
  signoff run signoff/link_sync_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco_function -j 7 \
    > build/ci/eco_function.log 2>&1 &
  eco_function_pid=$!
}

eco_function_wait() {
  [ -n "$eco_function_pid" ] || return 1
  wait "$eco_function_pid"
  tail -n 25 build/ci/eco_function.log
  verdict build/ci/eco_function.log
}

# the metal fix's function checks on its patched sources at 909 ps, beside the flows
metal_function_start() {
  make metal-src > build/ci/metal_src.log 2>&1 || { tail -n 20 build/ci/metal_src.log; return 1; }
  signoff run signoff/link_sync_1100_metal.toml --only lock,design,bench,coverage,mutants --out build/ci/metal_function \
    -j 5 > build/ci/metal_function.log 2>&1 &
  metal_function_pid=$!
}

metal_function_wait() {
  [ -n "$metal_function_pid" ] || return 1
  wait "$metal_function_pid"
  tail -n 25 build/ci/metal_function.log
  verdict build/ci/metal_function.log && grep -q '^PASS  bench' build/ci/metal_function.log
}

# release 2.0's flow runs beside that of release 1.0
compact_flow_start() {
  make compact-place > build/ci/compact_flow.log 2>&1 &
  compact_flow_pid=$!
}

compact_flow_wait() {
  [ -n "$compact_flow_pid" ] || return 1
  wait "$compact_flow_pid"
  local status=$?
  tail -n 5 build/ci/compact_flow.log
  return $status
}

compact_early_signoff() {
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
step grade-bench-start grade_bench_start
step function function_checks
step grade-bench grade_bench_wait
step eco-patches eco_function_start
step metal-patches metal_function_start
step compact-flow-start compact_flow_start
step flow make place
step flow-checks make flow-checks
step equivalence make equiv-placed
step early early_signoff
step floorplan make check_floorplan
step compact-flow compact_flow_wait
step compact-flow-checks make compact-flow-checks
step compact-equivalence make compact-equiv-placed
step compact-early compact_early_signoff
step compact-floorplan make compact-check-floorplan
step eco-function eco_function_wait
step metal-function metal_function_wait
step configurations configurations
step unit-tests python3 -m pytest -q tests

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
