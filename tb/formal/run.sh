#!/bin/bash
# Proofs behind surviving mutant 91: a dropped frame always finds its buffer
# filling, and under that rule the mutant's buffer state machine matches the
# original at every output. Each job must end as its line below says.
set -u
cd "$(dirname "$0")"
formal=$PWD
rtl=$formal/../../rtl
work=$formal/../../build/formal
rm -rf "$work"
mkdir -p "$work"
cp "$formal"/*.sv "$formal"/*.sby "$rtl"/det_pkg.sv "$rtl"/det_ingress.sv "$rtl"/det_seq_buffers.sv \
  "$rtl"/det_sequencer.sv "$work"/

# MUTANTS
# $1 suffix, $2 the buffer that a drop no longer frees
mutate() {
  sed -e "s/^module det_seq_buffers (/module det_seq_buffers_$1 (/" \
      -e "s/if (frame_drop \&\& fill_buf == 2'(b)) begin/if (frame_drop \&\& (b != $2 \&\& fill_buf == 2'(b))) begin/" \
      "$rtl"/det_seq_buffers.sv > "$work"/det_seq_buffers_$1.sv
  if cmp -s "$rtl"/det_seq_buffers.sv "$work"/det_seq_buffers_$1.sv; then
    echo "formal: the free-on-drop line of det_seq_buffers.sv was not found"
    exit 1
  fi
}
mutate m91 0
mutate m1 1

# JOBS
cd "$work"
failed=0
while read -r expected job; do
  log=$(echo "$job" | tr ' ' '_').log
  timeout 600 sby -f $job > "$log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  if [ "$result" = "$expected" ]; then
    echo "formal: $job $result as expected"
  else
    echo "formal: $job ended ${result:-without a result}, expected $expected (see build/formal/$log)"
    failed=1
  fi
done <<'JOBS'
PASS drop_rule.sby pdr
FAIL drop_rule_neg.sby
PASS drop_rule_cover.sby
PASS buf_m91.sby
FAIL buf_m1.sby
FAIL buf_m91_free.sby
JOBS
exit $failed
