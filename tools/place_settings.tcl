# PORT BUFFERS
# Every switching port keeps its own buffer through the repairs that follow.
# Without this, the timing-driven placer's buffering at the top replaced the
# buffer of in_data[51] by a rebuffer tree that also fed logic straight from
# the port.
set_opt_config -keep_port_buffers 1

# NOISE CURES AT THE TOP
# Without a sign-off aim, laypnr still cures nets into and over hardened
# blocks, resets and long wires for crosstalk that no limit of the project
# asks for. At the top that is most of the placement repair's buffers: the
# tiles' bus inputs and a repeater every 21 um on the SRAM read data.
# Sign-off checks slew and capacitance against Liberty, not noise.
if {$::env(DESIGN_NAME) eq "det_node"} {
  set_signoff_parts -noise_cures 0
}
