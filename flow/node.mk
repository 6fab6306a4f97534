NODE_BUILD = $(PROJECT_ROOT)/build/det_node
NODE_CONFIG = $(PROJECT_ROOT)/flow/det_node/config.mk
NODE_RESULTS = $(NODE_BUILD)/results/asap7/det_node/base

NODE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,det_pkg.sv det_clock_gate.sv det_sync.sv \
  det_reset_sync.sv det_sram.sv det_round_sat.sv det_held_row.sv det_mac_lane.sv det_tile.sv \
  det_row_store.sv det_bc_station.sv det_broadcast.sv det_col_station.sv det_collector.sv \
  det_seq_port.sv det_seq_buffers.sv det_sequencer.sv det_ingress.sv det_egress.sv det_seed.sv \
  det_regs.sv det_reg_bridge.sv det_node.sv)
NODE_SDC = $(addprefix $(PROJECT_ROOT)/constraints/,det_node_func.sdc det_node_scan.sdc)
NODE_SDC_ALL = $(NODE_SDC) $(PROJECT_ROOT)/constraints/det_node_shift.sdc
NODE_SCRIPTS = $(NODE_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,node_floorplan.tcl node_pdn.tcl \
  node_pins.tcl node_scan_swap.tcl node_scan_stitch.tcl)
NODE_NETLIST = $(NODE_BUILD)/synth.v

# TILE ABSTRACT
# The top reads the tile as a LEF and a Liberty view at each corner. Each view
# is written in a session of its own, from the placed tile until the routed
# one and its parasitics (TILE_VIEW_SPEF) stand.
TILE_VIEW_SOURCE ?= $(TILE_RESULTS)/3_place.odb
TILE_VIEW_SPEF ?=
TILE_VIEWS = $(addprefix $(TILE_BUILD)/,det_tile.lef det_tile_ss.lib det_tile_tt.lib det_tile_ff.lib)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. Unlike the tile's, it leaves DFFASRHQN free for the synchronizers.
NODE_LAYOUT = $(call layout,$(NODE_CONFIG),$(NODE_BUILD),\
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*" \
  SKIP_REPORT_METRICS=1 $(1))

.PHONY: tile-views node-synth node-floorplan node-place node-checks node-fanout node-early

tile-views: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_VIEW_SOURCE) $(PROJECT_ROOT)/flow/tile_views.tcl $(TILE_SDC)
	for corner in ss tt ff; do \
	  VIEW_DB=$(TILE_VIEW_SOURCE) VIEW_SPEF="$(TILE_VIEW_SPEF)" VIEW_CORNER=$$corner \
	  VIEW_SDC="$(TILE_SDC)" VIEW_DIR=$(TILE_BUILD) \
	  VIEW_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
	  $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(PROJECT_ROOT)/flow/tile_views.tcl \
	    > $(TILE_BUILD)/views_$$corner.log 2>&1 || { tail -20 $(TILE_BUILD)/views_$$corner.log; exit 1; }; \
	done

# SYNTHESIS
# The tile and the SRAM stay black boxes, timed by their Liberty views.
node-synth: $(NODE_NETLIST)

$(NODE_NETLIST): export NODE_TILE_LIB = $(TILE_BUILD)/det_tile_ss.lib
$(NODE_NETLIST): $(NODE_RTL) $(NODE_SDC_ALL) $(TOOLS_DIR)/synth_node.tcl $(TILE_VIEWS)
	rm -rf $(NODE_BUILD)/synth_stages
	$(call synthesize,node,$@,$(NODE_RTL) $(NODE_SDC))
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $@

# FLOORPLAN
# The layout starts from the netlist and from an SDC that sources the
# committed functional and scan constraints.
node-floorplan: $(NODE_RESULTS)/2_floorplan.odb

$(NODE_RESULTS)/2_floorplan.odb: $(NODE_NETLIST) $(NODE_SCRIPTS)
	mkdir -p $(NODE_RESULTS)
	cp $< $(NODE_RESULTS)/1_2_yosys.v
	printf 'source %s\n' $(NODE_SDC) > $(NODE_RESULTS)/1_2_yosys.sdc
	rm -f $(NODE_RESULTS)/1_synth.* $(NODE_RESULTS)/2_* $(NODE_RESULTS)/3_*
	$(call NODE_LAYOUT,do-1_synth do-floorplan)

# PLACEMENT
node-place: $(NODE_RESULTS)/3_place.def

$(NODE_RESULTS)/3_place.odb: $(NODE_RESULTS)/2_floorplan.odb
	rm -f $(NODE_RESULTS)/3_*
	$(call NODE_LAYOUT,do-place)

$(NODE_RESULTS)/3_place.def: $(NODE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/report_place.tcl
	$(call NODE_LAYOUT,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report)

# CHECKS
node-checks: $(NODE_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=$(NODE_CONFIG) TILE_LEF=$(TILE_BUILD)/det_tile.lef \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan_node.tcl
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(NODE_RESULTS)/3_place.v

node-fanout: $(NODE_RESULTS)/3_place.def
	FANOUT_DEF=$< TILE_LEF=$(TILE_BUILD)/det_tile.lef openroad -exit -no_splash -no_init \
	  $(PROJECT_ROOT)/scripts/fanout_check.tcl

node-early: $(NODE_RESULTS)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/det_node.toml --early $< --out $(NODE_BUILD)/early
