# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# SHIFT MODE
# Scan shift holds scan_en high, so every scan flop loads its SI pin and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Under test the reset synchronizers pass their inputs straight through, so
# the chains see the resets that the tester drives.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LINKS
# The functional budgets stand, so that what the neighbours drive while the
# node shifts is timed as in operation.
set core_side [at_mean_arrival core_clk]

set ingress_inputs [get_ports {in_data[*] in_first in_last in_valid}]
set_input_delay {*}$core_side -max 450 $ingress_inputs
set_input_delay {*}$core_side -min 0 $ingress_inputs
set_output_delay {*}$core_side -max 450 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]

set egress_outputs [get_ports {out_data[*] out_first out_last out_valid}]
set_output_delay {*}$core_side -max 400 $egress_outputs
set_output_delay {*}$core_side -min 0 $egress_outputs
set_input_delay {*}$core_side -max 400 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]

# REGISTER PORT
set cfg_side [at_mean_arrival cfg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_side -max 4000 $register_inputs
set_input_delay {*}$cfg_side -min 0 $register_inputs
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$cfg_side -max 4000 $register_outputs
set_output_delay {*}$cfg_side -min 0 $register_outputs

# RESETS
# Asserted asynchronously, and under test passed around the synchronizers.
# The bound keeps them within one core_clk cycle of the functional mode, and
# their hold is not checked.
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 1000

# The tester drives the resets from its own clock. Each gets an input delay
# on its domain's clock, so that the paths through the bypass to the four
# station reset stages, whose data is the reset alone, count as timed.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# in_ready, out_valid and reg_ack fall with the reset itself, through gates
# only. The timer takes the port's own budget off a bound that ends at a port,
# so these bounds add that budget to the one cycle.
set_max_delay -ignore_clock_latency -from $resets -to [get_ports in_ready] 1450
set_max_delay -ignore_clock_latency -from $resets -to [get_ports out_valid] 1400
set_max_delay -ignore_clock_latency -from $resets -to [get_ports reg_ack] 5000
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The two clocks stay asynchronous while shifting. Every path between them
# ends at a two-stage synchronizer or a held register payload, and keeps the
# functional bound of one core_clk cycle without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 1000
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
