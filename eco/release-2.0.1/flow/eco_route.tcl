# ROUTING SESSION OF A METAL-ONLY ECO
# Every net but the changed ones is a special net here, so the routers see
# its wires as fixed shapes and cannot move them.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ECO_THREADS)

# GLOBAL ROUTE
# Changed nets stay on M2 to M5, below the frozen layers.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) \
  -clock $::env(ECO_CLOCK_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) 0.25
global_route -guide_file $::env(ECO_GUIDE) -congestion_report_file $::env(ECO_CONGESTION_REPORT) -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
write_def $::env(ECO_ROUTED_DEF)
