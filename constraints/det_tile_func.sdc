# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BROADCAST INPUTS
# A quadrant station launches every bc_* bit and the pipelined reset and
# drives up to four tiles. Its path to the pins takes about 135 ps at SS,
# and 400 ps leaves room for clones and hold buffers at the top (Floorplan
# notes, Port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set broadcast [get_ports {core_rst_n bc_*}]
set_input_delay {*}$outside -max 400 $broadcast
# The earliest launch is the station register's clock to output at FF plus
# the shortest wire to a tile pin, against a station clock that arrives with
# the tile's registers: 25.1 ps on the routed top, less 10 ps for flat timing
# and for the next layout of the top (Floorplan notes, Port budgets).
set_input_delay {*}$outside -min 15 $broadcast

# RESULT OUTPUTS
# The collector station selects one row group of four and captures it,
# about 90 ps after the pins at SS.
set result [get_ports res_*]
set_output_delay {*}$outside -max 400 $result
set_output_delay {*}$outside -min 0 $result
