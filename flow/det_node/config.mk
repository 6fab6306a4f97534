NODE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# DESIGN
export DESIGN_NAME = det_node
export DESIGN_NICKNAME = det_node
export PLATFORM = asap7
export SDC_FILE = $(NODE_ROOT)/constraints/det_node_func.sdc
export VERILOG_FILES = $(NODE_ROOT)/rtl/det_node.sv

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and tie cells are LVT. The
# tile is timed by its abstract and the SRAM by its only (typical) view.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# From the clock tree on, the tile's timing comes from the copies that carry
# its insertion delay (TILE_TIMING, set by node.mk).
export TILE_VIEWS = $(NODE_ROOT)/build/det_tile
export TILE_TIMING ?= $(TILE_VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_VIEWS)/det_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_TIMING)/det_tile_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_TIMING)/det_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_TIMING)/det_tile_ff.lib

# FLOORPLAN
# Outline and margins are derived in the floorplan notes.
export DIE_AREA = 0 0 219.24 438.48
export CORE_AREA = 1.08 1.08 218.16 437.4
export FOOTPRINT_TCL = $(NODE_ROOT)/flow/node_floorplan.tcl
export POST_FLOORPLAN_TCL = $(NODE_ROOT)/flow/node_scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NODE_ROOT)/flow/node_pdn.tcl
export POST_PDN_TCL = $(NODE_ROOT)/flow/node_pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NODE_ROOT)/flow/node_route_keepout.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NODE_ROOT)/flow/node_scan_stitch.tcl
export PLACE_DENSITY = 0.55
# The timing-driven placer's own buffering runs at overflows of 0.3 and
# 0.18, while the cells still crowd the middle, and its buffers stay. The
# placer leaves the netlist alone, and the repair after placement buffers
# the long spine wires on the spread layout.
export GPL_KEEP_OVERFLOW = 0
# The reset bypass gates are kept and the spare clusters go in after global
# placement, ahead of the tree and repair.
export POST_GLOBAL_PLACE_TCL = $(NODE_ROOT)/flow/node_global_place_post.tcl
# NODE_SCAN_EN_SPINE=1 gives the tiles' scan_en pins a repeater spine of
# their own after global placement, ahead of the placement repair. Its
# stages stand NODE_SCAN_EN_SPINE_ROWS tile rows apart. SLVT cells, because
# LVT stages left the far tiles short after the tree.
export NODE_SCAN_EN_SPINE ?= 1
export NODE_SCAN_EN_SPINE_CELL ?= BUFx12f_ASAP7_75t_SL
export NODE_SCAN_EN_SPINE_ROWS ?= 2
export NODE_SCAN_EN_BRANCH_CELL ?= BUFx4f_ASAP7_75t_SL
export NODE_SCAN_EN_BRANCH_INVERTER ?= INVx4_ASAP7_75t_SL
# NODE_QN_DRIVER sizes the inverters behind scan flops' QN that feed tile
# or SRAM pins ahead of the placement repair. Empty leaves them as
# synthesis mapped them: INVx3 lowered the repair area but not the cell
# area (run record of the third repair trials).
export NODE_QN_DRIVER ?=
export SPARE_PLAN = $(NODE_ROOT)/flow/det_node/spares.txt
export TNS_END_PERCENT = 100

# CLOCK TREE
# The SRAM clock pins leave the net for the build and join the register tree
# after it. Timing repair waits for the post-tree script, which reads the port
# budgets again against the built tree.
export PRE_CTS_TCL = $(NODE_ROOT)/flow/node_cts_pre.tcl
# NODE_CTS_MAX_SLEW (ps) sets the slew that the leaves aim at on the
# register clock pins, in place of the tree builder's own aim from the
# libraries (32.6 ps at the top). Sign-off allows 60 ps at TT. Empty keeps the
# builder's aim.
NODE_CTS_MAX_SLEW ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 15 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  $(if $(NODE_CTS_MAX_SLEW),-max_slew $(NODE_CTS_MAX_SLEW))
export SKIP_CTS_REPAIR_TIMING = 1
# Lead (ps at FF) of each SRAM clock pin over the median register, set by
# the tap of its own clock buffer in the post-tree script.
export NODE_SRAM_CLOCK_LEAD ?= 60
export POST_CTS_TCL = $(NODE_ROOT)/flow/node_cts_repair.tcl
export NODE_SDC_FILES = $(NODE_ROOT)/constraints/det_node_func.sdc $(NODE_ROOT)/constraints/det_node_scan.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(NODE_ROOT)/flow/node_route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(NODE_ROOT)/flow/node_route_post.tcl
export NODE_RECOVER_POWER ?= 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL
# The platform gives M8 and M9 no resistance, and the supply straps there
# stop the drop analysis of the final report without one.
export PRE_FINAL_REPORT_TCL = $(NODE_ROOT)/flow/node_final_rc.tcl
