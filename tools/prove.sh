#!/usr/bin/env bash
# ARGUMENTS
# Top module, netlist, stages folder of the synthesis, output folder, RTL.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4
shift 4
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,SLVT}_SS_*.lib* | grep -v FAKE)

# The checker refuses links and inputs beside its job, so it runs in the
# real folder with its inputs one level down.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

# REFERENCE AND CANDIDATE
# scan_out is 0 in the RTL and carries the chains in the netlist, so both
# lose the port. scan_en is held at 0 below.
lib_args=$(for lib in $libs; do echo --lib $lib; done)
$SYNTH_EXE ref --top "$top" $lib_args --remove-port scan_out -o "$out/in/ref.v" \
  --findings "$out/ref.findings" "$@" > "$out/ref.log" 2>&1
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

# JOB
# Registers pair by name. Every flop keeps QN, the complement of what the
# RTL stores. One clock and the RTL's own clock gates leave no pulse for
# the control rule to find.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "registers: paired"
  echo "controls: plain"
  echo "polarity: either"
  echo "control_rule: off"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
} > "$out/job.yaml"

cd "$out"
$EQUIV_EXE --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
