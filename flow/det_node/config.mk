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
export TILE_VIEWS = $(NODE_ROOT)/build/det_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_VIEWS)/det_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_VIEWS)/det_tile_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_VIEWS)/det_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_VIEWS)/det_tile_ff.lib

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NODE_ROOT)/flow/node_scan_stitch.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
