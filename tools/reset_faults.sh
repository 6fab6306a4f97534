#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=${RESET_FAULT_BUILD:-build/reset_faults}
THREADS=2

# Each wrong copy changes one file of a copy of the project. Its run must
# fail with the message given, or the check behind the message is broken.
names=(bypass-missing ready-follows-test-mode pulse-without-cfg-edge)
runs=("+test=core_reset" "+test=core_reset" "+test=core_reset")
messages=("with the tiles still in reset" "as test_mode changed to 1" "below one of each")

edit() {
  case "$1" in
    bypass-missing)
      sed -i 's/assign rst_out_n = (reset_q | test_mode) & bypass_n;/assign rst_out_n = reset_q;/' rtl/det_reset_sync.sv
      grep -q "assign rst_out_n = reset_q;" rtl/det_reset_sync.sv ;;
    ready-follows-test-mode)
      sed -i 's/assign in_ready = port_rst_n & ready_q;/assign in_ready = port_rst_n \& ready_q \& !det_node_tb.test_mode;/' \
        rtl/det_ingress.sv
      grep -q "det_node_tb.test_mode" rtl/det_ingress.sv ;;
    pulse-without-cfg-edge)
      sed -i 's/^    last_core = core_edge + (core_count - 1) \* period_ps;$/&\n    if (core_count == 3) begin\n      core_edge -= 5000;\n      last_core -= 5000;\n      cfg_edge -= 5000;\n    end/' \
        tb/det_tb_env.sv
      grep -q "core_edge -= 5000;" tb/det_tb_env.sv ;;
  esac
}

caught=0
missed=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  copy=$BUILD/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb tests "$copy/"
  if ! (cd "$copy" && edit "$name"); then
    echo "FAIL $name: the edit did not apply"
    missed=$((missed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  (cd "$copy" && timeout 600 poppy sim -f tb/det_node_tb.f --top det_node_tb --timescale 1ns/1ps --threads "$THREADS" \
     --build-threads "$THREADS" --seed 1 ${runs[$i]} +period_ns=1 > run.log 2>&1)
  if grep -q "BENCH FAIL" "$copy/run.log" && grep -q "${messages[$i]}" "$copy/run.log"; then
    caught=$((caught + 1))
    echo "CAUGHT $name: $(grep -m 1 "${messages[$i]}" "$copy/run.log")"
  else
    missed=$((missed + 1))
    echo "FAIL $name: no BENCH FAIL with '${messages[$i]}', see $copy/run.log"
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
