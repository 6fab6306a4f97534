#!/bin/bash
# Proofs of the register bridge's cfg_clk handshake, and wrong copies of the
# bridge that they must catch. Each job must end as its line below says.
set -u
cd "$(dirname "$0")"
formal=$PWD
rtl=$formal/../../rtl
cells=$formal/../cells
work=$formal/../../build/formal_bridge
rm -rf "$work"
mkdir -p "$work"/bridge
cp "$formal"/bridge_*.sv "$formal"/bridge_handshake.sby "$rtl"/det_reset_sync.sv "$rtl"/det_reg_bridge.sv \
  "$cells"/OR2x2_ASAP7_75t_L.sv "$work"/bridge/

# WRONG COPIES
# $1 name, $2 sed expression on det_reg_bridge.sv
mutate() {
  mkdir -p "$work/$1"
  cp "$work"/bridge/*.sv "$work"/bridge/*.sby "$work/$1"/
  sed -e "$2" "$rtl"/det_reg_bridge.sv > "$work/$1"/det_reg_bridge.sv
  if cmp -s "$rtl"/det_reg_bridge.sv "$work/$1"/det_reg_bridge.sv; then
    echo "formal: the line that $1 changes was not found in det_reg_bridge.sv"
    exit 1
  fi
}
mutate ack_always 's/ack_q <= reg_req \&\& !dropped;/ack_q <= 1'"'"'b1;/'
mutate ack_no_drop 's/ack_q <= reg_req \&\& !dropped;/ack_q <= reg_req;/'
mutate load_in_reset 's/assign request_start = cfg_half_rst_n \&\& /assign request_start = /'
# held_write kept only for the cycle after its load (surviving bench mutant 110)
mutate write_not_held 's/^      held_wdata <= reg_wdata;/      held_wdata <= reg_wdata;\n    end else begin\n      held_write <= 1'"'"'b0;/'

# JOBS
cd "$work"
failed=0
while read -r expected dir task; do
  log=${dir}_$task.log
  (cd "$dir" && timeout 900 sby -f bridge_handshake.sby "$task") > "$log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  if [ "$result" = "$expected" ]; then
    echo "formal: $dir $task $result as expected"
  else
    echo "formal: $dir $task ended ${result:-without a result}, expected $expected (see build/formal_bridge/$log)"
    failed=1
  fi
done <<'JOBS'
PASS bridge handshake
PASS bridge answer
PASS bridge crossing
PASS bridge access_time
FAIL bridge access_time_below_normal
FAIL bridge access_time_below_long
PASS bridge cover
FAIL ack_always handshake
FAIL ack_always answer
FAIL ack_no_drop answer
FAIL load_in_reset crossing
FAIL write_not_held crossing
JOBS
exit $failed
