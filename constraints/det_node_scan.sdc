source /opt/signoff/sdc.tcl

# SCAN CONTROLS
# scan_en and test_mode reach every tile and every clock gate through the
# top's own buffer trees, which take the rest of the cycle.
set scan_core [at_mean_arrival core_clk]
set scan_cfg [at_mean_arrival cfg_clk]

set_input_delay {*}$scan_core -max 200 [get_ports scan_en]
set_input_delay {*}$scan_core -min 0 [get_ports scan_en]

# test_mode reaches the registers of both domains only through the reset
# synchronizers' outputs. It is launched from cfg_clk, the slower clock, so
# its paths into the cfg_clk registers keep the whole cycle, and its paths
# into core_clk logic are crossings and keep their bound.
set_input_delay {*}$scan_cfg -max 200 [get_ports test_mode]
set_input_delay {*}$scan_cfg -min 0 [get_ports test_mode]

# CORE_CLK CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$scan_core -max 300 $core_scan_in
set_input_delay {*}$scan_core -min 0 $core_scan_in
set_output_delay {*}$scan_core -max 300 $core_scan_out
set_output_delay {*}$scan_core -min 0 $core_scan_out

# CFG_CLK CHAIN
set_input_delay {*}$scan_cfg -max 300 [get_ports {scan_in[16]}]
set_input_delay {*}$scan_cfg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$scan_cfg -max 300 [get_ports {scan_out[16]}]
set_output_delay {*}$scan_cfg -min 0 [get_ports {scan_out[16]}]
