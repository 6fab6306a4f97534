#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/four_state
RUN=${1:-+test=lone}
FILE_LIST=${FILE_LIST:-tb/det_node_tb.f}
LOG="$BUILD/$(echo "$RUN" | sed -e 's/^+//' -e 's/ +/,/g' | tr '=,/' '-_-').log"
mkdir -p "$BUILD"

# Every register and memory starts unknown. The bench reports any control
# output that is unknown at a core_clk or cfg_clk edge once reset has acted,
# and any data output that is unknown while its valid is 1.
# shellcheck disable=SC2086
timeout 1200 poppy sim -f "$FILE_LIST" --top det_node_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
  --seed 1 $RUN +period_ns=1 > "$LOG" 2>&1
status=$?

grep "BENCH ERROR" "$LOG" | head -n 20
last=$(grep "^BENCH \|^SRAM check\|frames checked" "$LOG" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|BENCH ERROR" "$LOG"; then
  echo "FAIL four-state run $RUN (exit $status), see $LOG"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS four-state run $RUN"
echo "1 passed, 0 failed"
