#!/bin/bash
# Proofs on the buffer life of the ingress and sequencer. Behind surviving
# mutant 91: a dropped frame always finds its buffer filling, and under that
# rule the mutant's buffer state machine matches the original at every
# output. The start rule: the ingress, the seed and the sequencer always name
# the same buffer, and a pair never starts with slot B idle while a frame
# for B is begun. Each job must end as its line below says.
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

# WRONG COPIES
# $1 suffix, $2 sed expression; the module keeps its name
wrong_copy() {
  sed -e "$2" "$rtl"/det_seq_buffers.sv > "$work"/det_seq_buffers_$1.sv
  if cmp -s "$rtl"/det_seq_buffers.sv "$work"/det_seq_buffers_$1.sv; then
    echo "formal: the line that wrong copy $1 changes was not found in det_seq_buffers.sv"
    exit 1
  fi
}
# Slot B closes only while it reads free, not in the cycle of its drop
wrong_copy late_drop "s/(in_state\[buf_b\] == IN_FREE || frame_drop)/in_state[buf_b] == IN_FREE/"
# Slot A starts without its seed
wrong_copy unseeded "s/^\(  assign a_ready = in_state\[buf_a\] == IN_FULL\) \&\& seeded\[buf_a\];/\1;/"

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
PASS start_rule_buffer.sby rtl
PASS start_rule_buffer.sby rtl12
FAIL start_rule_buffer.sby late_drop
PASS start_rule_idle.sby rtl
PASS start_rule_idle.sby rtl12
FAIL start_rule_idle.sby late_drop
PASS start_rule_write.sby rtl
PASS start_rule_write.sby rtl12
FAIL start_rule_write.sby late_drop
PASS start_rule_seed.sby rtl
PASS start_rule_seed.sby rtl12
FAIL start_rule_seed.sby unseeded
PASS start_rule_cover.sby
JOBS
exit $failed
