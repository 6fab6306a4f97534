#!/bin/bash
set -u
cd "$(dirname "$0")"
formal=$PWD
rtl=$formal/../../rtl
work=$formal/../../build/formal_err_lost
cells=$formal/../cells
rm -rf "$work"
mkdir -p "$work"
cp "$formal"/err_lost_*.sv "$formal"/err_lost_*.sby "$rtl"/det_pkg.sv "$rtl"/det_revision.sv "$rtl"/det_regs.sv \
  "$cells"/TIEHIx1_ASAP7_75t_L.sv "$cells"/TIELOx1_ASAP7_75t_L.sv "$work"/

# JOBS
# Each job must end as its line says.
cd "$work"
failed=0
while read -r expected job; do
  log=${job%.sby}.log
  timeout 120 sby -f "$job" > "$log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  if [ "$result" = "$expected" ]; then
    echo "formal: $job $result as expected"
  else
    echo "formal: $job ended ${result:-without a result}, expected $expected (see build/formal_err_lost/$log)"
    failed=1
  fi
done <<'JOBS'
PASS err_lost_every_edge.sby
PASS err_lost_clear.sby
PASS err_lost_start.sby
PASS err_lost_read.sby
PASS err_lost_cover.sby
JOBS
exit $failed
