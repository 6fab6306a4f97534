#!/usr/bin/env bash
# ARGUMENTS
# Top module, output folder, the reference RTL files, --, the RTL files of
# the version to check. UNIT_TIE_LOW names inputs of that version that the
# reference lacks: the reference proof ties them to 0 in a copy of the
# netlist, and the proof against the unit's own RTL holds them at 0.
set -euo pipefail
top=$1 out=$2
shift 2
golden=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do golden+=("$1"); shift; done
[ $# -gt 0 ] || { echo "prove_unit: no -- before the RTL to check"; exit 4; }
shift
candidate=("$@")
[ ${#golden[@]} -gt 0 ] && [ ${#candidate[@]} -gt 0 ] || { echo "prove_unit: no RTL files"; exit 4; }
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,SLVT}_SS_*.lib* | grep -v FAKE)
lib_args=$(for lib in $libs; do echo --lib $lib; done)
tools=$(dirname "$(realpath "$0")")
for file in "${golden[@]}" "${candidate[@]}"; do
  [ -f "$file" ] || { echo "prove_unit: missing $file"; exit 4; }
done
golden=($(realpath "${golden[@]}"))
candidate=($(realpath "${candidate[@]}"))

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out"/synth "$out"/reference "$out"/own

# SYNTHESIS OF THE VERSION TO CHECK
mkdir -p "$out/synth"
${SYNTH_EXE:-gatesyn} "$tools/synth_unit.tcl" "$top" "$out/synth/net.v" "${candidate[@]}" \
  > "$out/synth/synth.log" 2>&1 || { tail -20 "$out/synth/synth.log"; exit 5; }

# prove NAME RTL...: the netlist against one RTL version, in a folder of
# its own, since the checker refuses links and inputs beside its job.
prove() {
  local name=$1 dir="$out/$1"
  shift
  mkdir -p "$dir/in"
  cp -r "$out/synth/stages" "$dir/in/stages"
  if [ "$name" = reference ] && [ -n "${UNIT_TIE_LOW:-}" ]; then
    python3 - "$out/synth/net.v" "$dir/in/net.v" $UNIT_TIE_LOW <<'PY'
import re, sys
text = open(sys.argv[1]).read()
for port in sys.argv[3:]:
    head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in head.group(1).split(",")]
    if port not in ports:
        sys.exit(f"prove_unit: {port} is no port of the netlist")
    ports.remove(port)
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    text, count = re.subn(rf"^(\s*)input\s+{port}\s*;", rf"\1wire {port} = 1'b0;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"prove_unit: no one-bit input {port} in the netlist")
open(sys.argv[2], "w").write(text)
PY
  else
    cp "$out/synth/net.v" "$dir/in/net.v"
  fi
  ${SYNTH_EXE:-gatesyn} ref --top "$top" $lib_args -o "$dir/in/ref.v" --findings "$dir/ref.findings" "$@" \
    > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; return 5; }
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
    echo "clock_gates: as_enables"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ "$name" = own ] && [ -n "${UNIT_TIE_LOW:-}" ]; then
      echo "constants: {$(for port in $UNIT_TIE_LOW; do printf '%s: 0, ' "$port"; done | sed 's/, $//')}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
  } > "$dir/job.yaml"
  (cd "$dir" && ${EQUIV_EXE:-eqcheck} --config job.yaml > eqcheck.log 2>&1) && status=0 || status=$?
  echo "prove_unit: $top against the $name RTL: $(grep -m1 'Verdict:' "$dir/eqcheck.log" | sed 's/.*Verdict: //')"
  return $status
}

# PROOFS
# The reset is a free input of both versions, so every register pair is
# compared at reset cycles as well as at ordinary ones.
prove reference "${golden[@]}" && golden_status=0 || golden_status=$?
prove own "${candidate[@]}" && candidate_status=0 || candidate_status=$?
[ $golden_status -eq 0 ] && [ $candidate_status -eq 0 ] && exit 0
[ $golden_status -ne 0 ] && exit $golden_status
exit $candidate_status
