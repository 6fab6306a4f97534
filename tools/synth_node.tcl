# gatesyn tools/synth_node.tcl NETLIST FILES..., where FILES are RTL and SDC, with NODE_TILE_LIB set
set netlist [lindex $argv 0]
set out_dir [file dirname $netlist]
set sdc_files [lsearch -all -inline -glob [lrange $argv 1 end] *.sdc]
set rtl_files [lsearch -all -inline -not -glob [lrange $argv 1 end] *.sdc]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# LVT first, so it sets the units and is the default flavour. The macros come
# last: the tile's abstract at SS and the SRAM's only (typical) view.
foreach vt {LVT SLVT} {
  foreach lib [list \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib
  }
}
read_liberty $::env(NODE_TILE_LIB)
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CELL CHOICE
# The layout swaps every DFFHQN for SDFH, and DFFHQx4 has no scan twin. The
# reset synchronizers keep their asynchronous DFFASRHQN flops, which are the
# only flops that stay out of the chains.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
}
set_layout_estimate -figures {leak_price 0.04}

# REGISTERS
# Every register of the RTL keeps its name and its own flop, so that the
# layout, the equivalence check and sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}
set_thread_count $threads

# DESIGN
read_rtl -top det_node -blackbox det_tile {*}$rtl_files
foreach sdc_file $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc_file
}

# BUILD
# At high effort the medium build, which stands where the two rate alike,
# read each row select of the broadcast stores on two inputs of one OA332
# (32 sink pins on 147 select registers, over the fanout target). The
# longer search at max effort rates 0.1% better than both and reads each
# select once a bit (16 sinks). NODE_SYNTH_EFFORT=high gives release 1.1's
# setting for a trial.
set effort [expr {[info exists ::env(NODE_SYNTH_EFFORT)] ? $::env(NODE_SYNTH_EFFORT) : "max"}]
synthesize -effort $effort -stages $out_dir/synth_stages
report_results
report_estimate -path_count 6
report_cell_usage -flat
write_netlist $netlist
