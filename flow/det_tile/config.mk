TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# DESIGN
export DESIGN_NAME = det_tile
export DESIGN_NICKNAME = det_tile
export PLATFORM = asap7

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and tie cells are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Outline and margins are derived in the floorplan notes. The pins are
# placed by the footprint script, which also keeps the flow's own pin
# placement from moving them later.
export DIE_AREA = 0 0 70.200 35.100
export CORE_AREA = 1.080 1.080 69.120 34.020
export FOOTPRINT_TCL = $(TILE_ROOT)/flow/floorplan.tcl
export PDN_TCL = $(TILE_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# Port paths have hundreds of ps in hand, so their buffers stay LVT and the
# SLVT share is left to the core logic.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_ROOT)/flow/scan_stitch.tcl
# Spare clusters go in after global placement, ahead of the tree and repair.
export POST_GLOBAL_PLACE_TCL = $(TILE_ROOT)/flow/spares.tcl
export SPARE_PLAN = $(TILE_ROOT)/flow/det_tile/spares.txt
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 4

# CLOCK TREE
# The tree is bounded in skew, because nearly every register sits on a port
# path and the port budgets count from the mean arrival. Timing repair waits
# for the post-tree script, which reads the port budgets again against the
# built tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
# The post-tree script threads the scan chains again by clock leaf ahead of
# the repair (Floorplan notes, Scan).
export TILE_SCAN_RESTITCH ?= 1
export TILE_SCAN_RESTITCH_AFTER_SETUP ?= 0
export POST_CTS_TCL = $(TILE_ROOT)/flow/cts_repair.tcl
# TILE_SIZING_LEAKAGE_LIMIT bars the repairs from cells that leak more than
# that many times the cell they replace. Empty sets no limit. A limit of 4
# saved leakage but cost power (run record of the tile leakage trials).
export TILE_SIZING_LEAKAGE_LIMIT ?=
export TILE_SDC_FILES = $(TILE_ROOT)/constraints/det_tile_func.sdc \
  $(TILE_ROOT)/constraints/det_tile_scan.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The setup margin of the repair on global routes (ps), set by the hook
export TILE_GRT_SETUP_MARGIN ?= 16
export PRE_GLOBAL_ROUTE_TCL = $(TILE_ROOT)/flow/tile_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
