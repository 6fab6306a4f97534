#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
THREADS=2

# The runs come from the bench entry of design.json and the extra_bench entry
# of signoff/det_node.toml. These lists stand in while an entry is missing, or
# always with BENCH_OWN_RUNS=1.
declare -A DEFAULT_RUNS
DEFAULT_RUNS[det_node_tb]="+test=workload|+test=traffic +seed=1 +sram_undefined=pattern|+test=traffic +seed=2 +cfg_offset_ps=7711 +sram_undefined=pattern|+test=framing +sram_undefined=pattern|+test=arith +sram_undefined=pattern|+test=regs +sram_undefined=pattern|+test=core_reset +sram_undefined=pattern|+test=cfg_reset +sram_undefined=pattern|+test=both_reset +start=random +verilator+rand+reset+2 +verilator+seed+5 +sram_undefined=pattern|+test=xfer_reset +sram_undefined=pattern|+test=cases +sram_undefined=pattern|+test=lone +sram_undefined=pattern"
DEFAULT_RUNS[det_node_12_tb]="+test=workload|+test=arith +sram_undefined=pattern|+test=traffic +seed=1 +sram_undefined=pattern|+test=lone +sram_undefined=pattern|+test=core_reset +sram_undefined=pattern|+test=slot_b_drop +sram_undefined=pattern|+test=reg_rerun +sram_undefined=pattern"

runs_of() {
  python3 - "$1" "${DEFAULT_RUNS[$1]}" <<'EOF'
import json, os, sys, tomllib
top, default = sys.argv[1], sys.argv[2].split("|")
runs = None
if os.environ.get("BENCH_OWN_RUNS") == "1":
    runs = default
elif os.path.exists("design.json"):
    bench = json.load(open("design.json")).get("bench") or {}
    if bench.get("top") == top:
        runs = bench.get("plusargs")
if runs is None and os.environ.get("BENCH_OWN_RUNS") != "1" and os.path.exists("signoff/det_node.toml"):
    with open("signoff/det_node.toml", "rb") as handle:
        for extra in tomllib.load(handle).get("extra_bench", []):
            if extra.get("top") == top:
                runs = extra.get("plusargs")
for run in runs or default:
    print(run)
EOF
}

tops=("$@")
[ ${#tops[@]} -eq 0 ] && tops=(det_node_tb det_node_12_tb)

passed=0
failed=0
mkdir -p "$BUILD"
for top in "${tops[@]}"; do
  mapfile -t runs < <(runs_of "$top")
  if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -f tb/det_node_tb.f -Mdir "$BUILD/$top" -o "$top" > "$BUILD/$top.build.log" 2>&1; then
    echo "FAIL $top: build failed, see $BUILD/$top.build.log"
    failed=$((failed + ${#runs[@]}))
    continue
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$BUILD/$top.$(echo "$name" | tr '=,/' '-_-').log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 300 "$BUILD/$top/$top" $run +period_ns=1 > "$log" 2>&1
    tenths=$((($(date +%s%N) - start) / 100000000))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      passed=$((passed + 1))
      printf "PASS %s %s (%d.%d s)\n" "$top" "$name" $((tenths / 10)) $((tenths % 10))
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 "BENCH ERROR\|BENCH FAIL\|%Error" "$log")
      printf "FAIL %s %s (%d.%d s): %s\n" "$top" "$name" $((tenths / 10)) $((tenths % 10)) \
        "${reason:-no BENCH PASS at the end}"
    fi
    grep "^FIGURE" "$log" | sed "s/^/     /"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
