NODE_BUILD = $(PROJECT_ROOT)/build/det_node
NODE_CONFIG = $(PROJECT_ROOT)/flow/det_node/config.mk
NODE_RESULTS = $(NODE_BUILD)/results/asap7/det_node/base

NODE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,det_pkg.sv det_clock_gate.sv det_sync.sv \
  det_reset_sync.sv det_sram.sv det_round_sat.sv det_held_row.sv det_mac_lane.sv det_tile.sv \
  det_row_store.sv det_bc_station.sv det_broadcast.sv det_col_station.sv det_collector.sv \
  det_seq_port.sv det_seq_buffers.sv det_sequencer.sv det_ingress.sv det_egress.sv det_seed.sv \
  det_revision.sv det_regs.sv det_reg_bridge.sv det_node.sv)
NODE_SDC = $(addprefix $(PROJECT_ROOT)/constraints/,det_node_func.sdc det_node_scan.sdc)
NODE_SDC_ALL = $(NODE_SDC) $(PROJECT_ROOT)/constraints/det_node_shift.sdc
NODE_SCRIPTS = $(NODE_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,node_floorplan.tcl node_pdn.tcl \
  node_pins.tcl node_scan_swap.tcl node_scan_stitch.tcl)
NODE_PLACE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,node_route_keepout.tcl node_global_place_post.tcl \
  node_keep_cells.tcl node_revision.tcl spares.tcl node_scan_enable.tcl node_qn_drivers.tcl det_node/spares.txt)
NODE_NETLIST = $(NODE_BUILD)/synth.v

# TILE ABSTRACT
# The top reads the tile as a LEF and a Liberty view at each corner, each
# written in a session of its own from the routed tile and its parasitics.
TILE_VIEW_SOURCE ?= $(TILE_RESULTS)/6_final.odb
TILE_VIEW_SPEF ?= $(TILE_RESULTS)/6_final.spef
TILE_VIEWS = $(addprefix $(TILE_BUILD)/,det_tile.lef det_tile_ss.lib det_tile_tt.lib det_tile_ff.lib)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. Unlike the tile's, it leaves DFFASRHQN free for the synchronizers.
node_layout_in = $(call layout,$(NODE_CONFIG),$(1),\
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*" \
  SKIP_REPORT_METRICS=1 $(2))
NODE_LAYOUT = $(call node_layout_in,$(NODE_BUILD),$(1))

.PHONY: tile-views node-synth node-floorplan node-place node-checks node-landing node-fanout node-early \
  node-tile-timing node-cts node-grt node-route node-vt-swap node-final node-report node-growth node-picture

tile-views: $(TILE_VIEWS)

# $(call write_tile_views,DIR[,DATABASE]): the LEF and the three Liberty
# views in DIR
write_tile_views = for corner in ss tt ff; do \
	  VIEW_DB=$(or $(2),$(TILE_VIEW_SOURCE)) VIEW_SPEF="$(TILE_VIEW_SPEF)" VIEW_CORNER=$$corner \
	  VIEW_SDC="$(TILE_SDC)" VIEW_DIR=$(1) \
	  VIEW_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
	  $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(PROJECT_ROOT)/flow/tile_views.tcl \
	    > $(1)/views_$$corner.log 2>&1 || { tail -20 $(1)/views_$$corner.log; exit 1; }; \
	done

$(TILE_VIEWS) &: $(TILE_VIEW_SOURCE) $(PROJECT_ROOT)/flow/tile_views.tcl $(TILE_SDC)
	$(call write_tile_views,$(TILE_BUILD))

# VIEWS BEFORE AND AFTER THE SWAP
# The views are written again from the routed tile before its threshold
# voltage swap, with the final parasitics, and must equal the flow's own.
# Only the minimum period of the tile's clock may differ, since it is the
# tile's worst register-to-register path. VIEWS_CHECK_DB=FILE compares
# another database.
VIEWS_CHECK_DB ?= $(TILE_RESULTS)/5_route.odb
VIEWS_CHECK_DIR = $(TILE_BUILD)/views_unswapped

.PHONY: tile-views-check

tile-views-check: $(TILE_VIEWS) $(VIEWS_CHECK_DB) $(PROJECT_ROOT)/scripts/compare_tile_views.py
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@$(call write_tile_views,$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_DB))
	python3 $(PROJECT_ROOT)/scripts/compare_tile_views.py $(TILE_BUILD) $(VIEWS_CHECK_DIR) $(notdir $(TILE_VIEWS))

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

$(NODE_RESULTS)/3_place.odb: $(NODE_RESULTS)/2_floorplan.odb $(NODE_PLACE_SCRIPTS) $(TOOLS_DIR)/place_settings.tcl
	rm -f $(NODE_RESULTS)/3_*
	$(call NODE_LAYOUT,do-place)

$(NODE_RESULTS)/3_place.def: $(NODE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/report_place.tcl
	$(call NODE_LAYOUT,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report)

# CHECKS
# The landing check reads a DEF in the open tools and a database of the flow
# in the layout tool, which alone reads it.
TILE_SOURCES = $(PROJECT_ROOT)/signoff/det_tile_sources.toml
landing_check = LANDING_INPUT=$(1) LANDING_SOURCES=$(TILE_SOURCES) TILE_LEF=$(TILE_BUILD)/det_tile.lef \
  $(if $(filter %.odb,$(1)),$(PNR_EXE),openroad) -exit -no_splash -no_init \
  $(PROJECT_ROOT)/scripts/check_landing.tcl

# $(call node_checks,PLACED DEF,PLACED NETLIST)
node_checks = CHECK_DEF=$(1) CHECK_CONFIG=$(NODE_CONFIG) TILE_LEF=$(TILE_BUILD)/det_tile.lef \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan_node.tcl && \
	$(call landing_check,$(1)) && \
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(2)

node-checks: $(NODE_RESULTS)/3_place.def
	$(call node_checks,$<,$(NODE_RESULTS)/3_place.v)

# LANDING_INPUT=$(NODE_RESULTS)/2_floorplan.odb gives an answer from the floorplan.
LANDING_INPUT ?= $(NODE_BUILD)/final.def

node-landing: $(LANDING_INPUT) $(TILE_SOURCES) $(PROJECT_ROOT)/scripts/check_landing.tcl
	$(call landing_check,$<)

# $(call node_fanout,PLACED DEF)
node_fanout = FANOUT_DEF=$(1) TILE_LEF=$(TILE_BUILD)/det_tile.lef openroad -exit -no_splash -no_init \
	  $(PROJECT_ROOT)/scripts/fanout_check.tcl

node-fanout: $(NODE_RESULTS)/3_place.def
	$(call node_fanout,$<)

node-early: $(NODE_RESULTS)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/det_node.toml --early $< --out $(NODE_BUILD)/early

# TILE TIMING FROM THE CLOCK TREE ON
# The top's tree reaches each tile clock pin earlier than its own registers by
# the tile's insertion delay. A view written from a tile without its tree has
# none, so the copies below carry a provisional one (ps), scaled to FF by the
# ratio of the tile's own tree at the two corners.
TILE_TIMING = $(NODE_BUILD)/tile_timing
TILE_INSERTION_ss = 200
TILE_INSERTION_tt = 150
TILE_INSERTION_ff = 120
TILE_TIMING_LIBS = $(addprefix $(TILE_TIMING)/,det_tile_ss.lib det_tile_tt.lib det_tile_ff.lib)

node-tile-timing: $(TILE_TIMING_LIBS)

$(TILE_TIMING)/det_tile_%.lib: $(TILE_BUILD)/det_tile_%.lib $(PROJECT_ROOT)/flow/node_tile_views.py
	mkdir -p $(TILE_TIMING)
	python3 $(PROJECT_ROOT)/flow/node_tile_views.py $< $@ $(TILE_INSERTION_$*)

# Plain fillers of both flavours, as in the tile, because decap cells put in
# after routing can break spacing to the wires beside them.
node_back_in = $(call node_layout_in,$(1),TILE_TIMING=$(TILE_TIMING) \
  FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL" \
  ADDITIONAL_GDS="$(wildcard $(TILE_BUILD)/final.gds)" $(2))
NODE_BACK = $(call node_back_in,$(NODE_BUILD),$(1))

# CLOCK TREE
node-cts: $(NODE_RESULTS)/4_cts.odb

$(NODE_RESULTS)/4_cts.odb: $(NODE_RESULTS)/3_place.odb $(TILE_TIMING_LIBS) \
  $(addprefix $(PROJECT_ROOT)/flow/,node_cts_pre.tcl node_cts_repair.tcl node_cts_restitch.tcl)
	rm -f $(NODE_RESULTS)/4_* $(NODE_RESULTS)/5_* $(NODE_RESULTS)/6_*
	$(call NODE_BACK,do-cts)

# GLOBAL ROUTE
node-grt: $(NODE_RESULTS)/5_1_grt.odb

$(NODE_RESULTS)/5_1_grt.odb: $(NODE_RESULTS)/4_cts.odb \
  $(addprefix $(PROJECT_ROOT)/flow/,node_route_pre.tcl node_route_post.tcl)
	rm -f $(NODE_RESULTS)/5_* $(NODE_RESULTS)/6_* $(NODE_BUILD)/reports/asap7/det_node/base/congestion*.rpt
	$(call NODE_BACK,do-5_1_grt)

# DETAILED ROUTE AND FILL
node-route: $(NODE_RESULTS)/5_route.odb

$(NODE_RESULTS)/5_route.odb: $(NODE_RESULTS)/5_1_grt.odb
	rm -f $(NODE_RESULTS)/5_2_* $(NODE_RESULTS)/5_3_* $(NODE_RESULTS)/5_route.* $(NODE_RESULTS)/6_*
	$(call NODE_BACK,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# THRESHOLD VOLTAGE SWAP
# As in the tile, on the top's own cells, port paths included. The tiles are
# timed by the views that the flow reads from the tree on. The setup floor
# (ps) is derived in the top-level floorplan notes, N6.
NODE_VT_SWAP_SETUP_FLOOR = 16

node-vt-swap: $(NODE_RESULTS)/6_1_vt_swap.odb

$(NODE_RESULTS)/6_1_vt_swap.odb: $(NODE_RESULTS)/5_route.odb $(VT_SWAP_SCRIPT) $(NODE_SDC)
	rm -f $(NODE_RESULTS)/6_*
	$(call NODE_BACK,do-6_1_fill do-6_1_fill.sdc)
	$(call NODE_BACK,run RUN_SCRIPT=$(VT_SWAP_SCRIPT) RUN_LOG_NAME_STEM=6_1_vt_swap VT_SWAP_SDC="$(NODE_SDC)" \
	  VT_SWAP_SETUP_FLOOR=$(NODE_VT_SWAP_SETUP_FLOOR))

# FINAL DATABASE, PARASITICS AND GDS
# The swapped database takes the place of the filled one, as in the tile.
# The top has no metal fill either. Without a routed tile GDS the tile stays
# an empty cell in the top's GDS.
node-final: $(NODE_BUILD)/final.def $(NODE_BUILD)/final.gds

$(NODE_RESULTS)/6_final.odb: $(NODE_RESULTS)/6_1_vt_swap.odb $(PROJECT_ROOT)/flow/node_final_rc.tcl
	rm -f $(NODE_RESULTS)/6_final.* $(NODE_RESULTS)/6_1_merged.gds
	cp $< $(NODE_RESULTS)/6_1_fill.odb
	$(call NODE_BACK,do-6_final.sdc do-6_report elapsed do-gds GDS_ALLOW_EMPTY="fakeram.*|det_tile")

# The routed top is handed on only if every tile landing point of its grid
# has its via down to the tile's strap.
$(NODE_BUILD)/final.def $(NODE_BUILD)/final.gds &: $(NODE_RESULTS)/6_final.odb $(TILE_SOURCES)
	$(call landing_check,$(NODE_RESULTS)/6_final.def)
	cp $(NODE_RESULTS)/6_final.def $(NODE_BUILD)/final.def
	cp $(NODE_RESULTS)/6_final.gds $(NODE_BUILD)/final.gds

node-report: $(NODE_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/node_report_final.tcl
	$(call NODE_BACK,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/node_report_final.tcl RUN_LOG_NAME_STEM=6_report_final)

# Cells of the routed top by the step that added them, with the setup slack
# at the outputs of the repair cells.
node-growth: $(NODE_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/node_cell_growth.tcl
	$(call NODE_BACK,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/node_cell_growth.tcl RUN_LOG_NAME_STEM=6_cell_growth)
	grep '^cell_growth' $(NODE_BUILD)/logs/asap7/det_node/base/6_cell_growth.log

NODE_PICTURE ?= $(NODE_BUILD)/det_node_routed.png

node-picture: $(NODE_BUILD)/final.def
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/scripts/layout_picture.py $(NODE_PICTURE) 400 $< \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TILE_BUILD)/det_tile.lef
