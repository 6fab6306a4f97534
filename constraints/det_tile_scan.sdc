# SCAN PORTS
# scan_en crosses the whole spine to all 16 tiles, so it gets the largest
# budget. The top joins the chain segments of a tile beside its edge.
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival core_clk]

set_input_delay {*}$scan_side -max 500 [get_ports scan_en]
set_input_delay {*}$scan_side -min 0 [get_ports scan_en]

set_input_delay {*}$scan_side -max 300 [get_ports scan_in*]
set_input_delay {*}$scan_side -min 0 [get_ports scan_in*]

set_output_delay {*}$scan_side -max 300 [get_ports scan_out*]
set_output_delay {*}$scan_side -min 0 [get_ports scan_out*]
