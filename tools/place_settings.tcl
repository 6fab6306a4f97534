# PORT BUFFERS
# Every switching port keeps its own buffer through the repairs that follow.
# Without this, the timing-driven placer's buffering at the top replaced the
# buffer of in_data[51] by a rebuffer tree that also fed logic straight from
# the port.
set_opt_config -keep_port_buffers 1
