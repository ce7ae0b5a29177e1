#!/usr/bin/env bash
# Runs the project's own checks on the current build, from the repository root.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export NUM_THREADS=${NUM_THREADS:-3}
logs=build/checks/logs
mkdir -p $logs

# Most advanced checkpoint of a level among the given stages, else a name that the check
# reports as missing. A checkpoint older than the level's scan checkpoint is from an earlier run.
latest() {
  local level=$1
  shift
  for stage in "$@"; do
    if [ -f build/$level/$stage.odb ] && [ build/$level/$stage.odb -ot build/$level/3_1_scan.odb ]; then
      echo "note: build/$level/$stage.odb is older than the scan checkpoint and is left out" >&2
    elif [ -f build/$level/$stage.odb ]; then
      echo build/$level/$stage.odb
      return
    fi
  done
  echo build/$level/no_current_${!#}.odb
}

slice_placed=$(latest opl_slice 6_final 6_3_eco 6_2_eco 6_1_eco 6_route 5_cts 4_place)
top_placed=$(latest opl_top 6_final 6_3_eco 6_2_eco 6_1_eco 6_route 5_cts 4_place)
slice_tree=$(latest opl_slice 6_final 6_3_eco 6_2_eco 6_1_eco 6_route 5_cts)
top_tree=$(latest opl_top 6_final 6_3_eco 6_2_eco 6_1_eco 6_route 5_cts)
if [ -f "$top_placed" ]; then
  bank_read_input=(BANK_READ_DB=$top_placed)
else
  bank_read_input=(BANK_READ_NETLIST=build/opl_top/1_synth.v)
fi

passed=0
failed=0
failures=()

# A check passes only when it exits with 0 and its last line is CHECK PASS.
check() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" > $logs/$name.log 2>&1
  local status=$?
  grep -E '^(FIGURE|FLAT TIMING|note:|CHECK)' $logs/$name.log
  if [ $status -eq 0 ] && [ "$(tail -n 1 $logs/$name.log)" = "CHECK PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    grep -q '^CHECK FAIL' $logs/$name.log || echo "CHECK FAIL: exit status $status without a verdict, see $logs/$name.log"
  fi
}

check reset_xcheck checks/reset_xcheck
check bank_read env "${bank_read_input[@]}" openroad -exit -no_init checks/bank_read.tcl
check vt_mix_slice env VT_MIX_DB=$slice_placed openroad -exit -no_init checks/vt_mix.tcl
check vt_mix_top env VT_MIX_DB=$top_placed VT_MIX_BLOCKS=opl_slice=$slice_placed openroad -exit -no_init checks/vt_mix.tcl
check clock_tree_slice env CLOCK_TREE_DB=$slice_tree openroad -exit -no_init checks/clock_tree.tcl
check clock_tree_top env CLOCK_TREE_DB=$top_tree openroad -exit -no_init checks/clock_tree.tcl
check scan_shift_slice checks/scan_shift --level opl_slice
check scan_shift_top checks/scan_shift --level opl_top
check idle_power checks/idle_power --threads $NUM_THREADS
check idle_power_top checks/idle_power --level opl_top --threads $NUM_THREADS
check bisection checks/bisection --threads $NUM_THREADS
check scan_func env SCAN_FUNC_REPORT_DIR=build/checks/scan_func sta -no_init -no_splash -exit checks/scan_func.tcl

# Flat timing of both levels, one timer session for each mode and corner.
for session in func_slow func_fast shift_slow shift_fast; do
  check flat_timing_$session env FLAT_MODE=${session%_*} FLAT_CORNER=${session#*_} FLAT_THREADS=$NUM_THREADS \
    FLAT_REPORT_DIR=build/checks/flat_timing/$session sta -no_init -no_splash -exit checks/flat_timing.tcl
done

echo "$passed passed, $failed failed${failures:+ (${failures[*]})}"
[ $failed -eq 0 ]
