#!/usr/bin/env bash
# Runs every CI step, even after a failure, and exits non-zero if any failed.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" | tee "build/ci/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s" | tee "build/ci/$name.result"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# The verdict line must be SIGNOFF PARTIAL: --only and --early leave the rest out.
signoff_partial() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# FUNCTION
# Simulation and sign-off's function checks, on a few cores each beside the flow.
slice_function_steps() {
  step tables make tables
  step model make model
  step cases make cases
  step slice_function signoff_partial signoff/opl_slice.toml -j 4 --only lock,design,bench,mutants
  step coverage env JOBS=4 bash tests/coverage.sh
}

top_function_steps() {
  step top_function signoff_partial signoff/opl_top.toml -j 4 --only lock,design,bench,mutants
}

# FLOW
# The slice through placement on eight threads and its early sign-off and targets, beside the top's
# synthesis and early sign-off, which take one thread.
slice_flow_steps() {
  step slice_place make opl_slice-place NUM_THREADS=8
  step slice_early signoff_partial signoff/opl_slice.toml --early build/opl_slice/4_place.odb
  step slice_targets make opl_slice-check
}

top_flow_steps() {
  step top_synth make opl_top-synth
  step top_early signoff_partial signoff/opl_top.toml --early build/opl_top/1_synth.v
  step targets_check_fails make check-floorplan-bad
  step scan_func_cases make scan_func-bad
  step eco_markers make eco_markers-test
}

pids=""
for group in slice_function_steps top_function_steps slice_flow_steps top_flow_steps; do
  $group &
  pids="$pids $!"
done
wait $pids

passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
