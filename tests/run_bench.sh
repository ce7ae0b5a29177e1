#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb/verilator}
LOGS=${LOGS:-build/tb/logs}
TESTS=${TESTS:-"workload slots reset_peak map_swap order stall core_reset skew caps resets reload"}
PERIOD_NS=${PERIOD_NS:-0.889}
PACKAGE=${PACKAGE:-rtl/opl_pkg.sv}
CASES=${CASES:-tests/cases}
DEFINES=${DEFINES:-}

# packages first, then the RTL, then the bench
SOURCES="$PACKAGE rtl/opl_tables_pkg.sv $(ls rtl/*.sv | grep -v -e '/opl_pkg.sv$' -e '/opl_tables_pkg.sv$')
  tb/opl_tb_pkg.sv tb/opl_tb_source.sv tb/opl_tb_sink.sv tb/opl_tb.sv tb/opl_tb_gate_monitor.sv"

mkdir -p "$BUILD" "$LOGS"
if ! verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module opl_tb $DEFINES \
     -Mdir "$BUILD" tb/models/*.v $SOURCES > $LOGS/build.log 2>&1; then
  grep -m 20 -E '%Error' $LOGS/build.log
  echo "build failed, see $LOGS/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $TESTS; do
  # the clock gate monitors bind to the RTL's gate cells, one root gate in each slice
  extra="+gate_monitors=4"
  case $test in
    reset_peak|resets) extra="$extra +verilator+rand+reset+2 +verilator+seed+7" ;;
  esac
  log=$LOGS/$test.log
  start=$(date +%s.%N)
  timeout 120 "$BUILD/Vopl_tb" +test=$test +cases=$CASES $extra +period_ns=$PERIOD_NS > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-12s PASS %6.2f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.2f s  %s\n' "$test" "$seconds" "$(grep -m 1 -e ERROR -e '%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/             /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
