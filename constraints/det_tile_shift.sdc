# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT MODE
# Scan shift holds scan_en high, so every flop loads its SI pin and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BROADCAST INPUTS
# Budgets as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set broadcast [get_ports {core_rst_n bc_*}]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 15 $broadcast

# RESULT OUTPUTS
set result [get_ports res_*]
set_output_delay {*}$outside -max 400 $result
set_output_delay {*}$outside -min 0 $result
