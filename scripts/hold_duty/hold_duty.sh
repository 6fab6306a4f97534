#!/bin/bash
# Duty of the holding registers' load conditions on one bench run (the
# workload by default), with the bench's own file list and options.
# GATED_UNITS=1 counts the enables of the link and seed clock gates too.
set -eu
cd "$(dirname "$0")/../.."
RUN=${1:-+test=workload}
BUILD=build/hold_duty
defines=""
[ "${GATED_UNITS:-0}" = 1 ] && defines="+define+GATED_UNITS"

mkdir -p "$BUILD"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module det_hold_duty $defines -f tb/det_node_tb.f scripts/hold_duty/det_hold_duty.sv \
  -Mdir "$BUILD/obj" -o duty > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
# shellcheck disable=SC2086
"$BUILD/obj/duty" $RUN +period_ns=1 > "$BUILD/run.log" 2>&1
grep -q "^BENCH PASS" "$BUILD/run.log" || { echo "hold_duty: the bench run did not pass"; tail -5 "$BUILD/run.log"; exit 1; }
grep "^hold_duty" "$BUILD/run.log"
