PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_ROOT)/tools/flow.mk

TILE_BUILD = $(PROJECT_ROOT)/build/det_tile
TILE_CONFIG = $(PROJECT_ROOT)/flow/det_tile/config.mk
TILE_RESULTS = $(TILE_BUILD)/results/asap7/det_tile/base
VT_SWAP_SCRIPT = $(PROJECT_ROOT)/flow/vt_swap.tcl

TILE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,det_pkg.sv det_clock_gate.sv det_round_sat.sv \
  det_held_row.sv det_mac_lane.sv det_tile.sv)
TILE_SDC = $(addprefix $(PROJECT_ROOT)/constraints/,det_tile_func.sdc det_tile_scan.sdc)
TILE_SCRIPTS = $(TILE_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,floorplan.tcl pdn.tcl \
  scan_swap.tcl scan_stitch.tcl spares.tcl det_tile/spares.txt)

# The platform sets DONT_USE_CELLS and adds to FILL_CELLS itself, so both
# lists go on the command line. DFFHQx4 has no scan twin. The fill is plain
# fillers of both flavours, because decap cells put in after routing can
# break spacing to the wires beside them.
tile_layout_in = $(call layout,$(TILE_CONFIG),$(1),\
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*" \
  FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL" \
  SKIP_REPORT_METRICS=1 $(2))
TILE_LAYOUT = $(call tile_layout_in,$(TILE_BUILD),$(1))

.PHONY: tile-synth tile-floorplan tile-place tile-checks tile-equiv tile-early \
  tile-cts tile-grt tile-route tile-vt-swap tile-final tile-report tile-picture tile-signoff

# SYNTHESIS
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth_tile.tcl
	rm -rf $(TILE_BUILD)/synth_stages
	$(call synthesize,tile,$@,$(TILE_RTL) $(TILE_SDC))
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $@

# FLOORPLAN
# The layout starts from this netlist and from an SDC that sources the
# committed ones.
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_SCRIPTS)
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/1_* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	cp $< $(TILE_RESULTS)/1_2_yosys.v
	printf 'source %s\n' $(TILE_SDC) > $(TILE_RESULTS)/1_2_yosys.sdc
	$(call TILE_LAYOUT,do-1_synth do-floorplan)

# PLACEMENT
tile-place: $(TILE_RESULTS)/3_place.def

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TOOLS_DIR)/place_settings.tcl
	rm -f $(TILE_RESULTS)/3_*
	$(call TILE_LAYOUT,do-place)

$(TILE_RESULTS)/3_place.def: $(TILE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/report_place.tcl
	$(call TILE_LAYOUT,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report)

# CLOCK TREE
tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/cts_repair.tcl
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call TILE_LAYOUT,do-cts)

# GLOBAL ROUTE
tile-grt: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/tile_route_pre.tcl
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call TILE_LAYOUT,do-5_1_grt)

# DETAILED ROUTE AND FILL
tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_*
	$(call TILE_LAYOUT,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# THRESHOLD VOLTAGE SWAP
# SLVT cells of the routed and filled tile go to their LVT twins wherever
# the margins at every corner allow. The list of moved cells and a summary
# are written to the reports. Cells of the port paths keep their flavour, so
# that the tile's views, and with them the top, do not change. The setup
# floor (ps) is derived in the top-level floorplan notes, N6. A second pass
# then moves LVT cells to RVT under the same floors and rules. Only the swap
# reads RVT views, so every earlier stage sees the flavours of the
# configuration, and the final steps add RVT to them.
TILE_VT_SWAP_SETUP_FLOOR = 16
TILE_VT_SWAP_RVT = 1
TILE_FINAL_VT = ASAP7_USE_VT="LVT SLVT$(if $(filter 1,$(TILE_VT_SWAP_RVT)), RVT)"

tile-vt-swap: $(TILE_RESULTS)/6_1_vt_swap.odb

$(TILE_RESULTS)/6_1_vt_swap.odb: $(TILE_RESULTS)/5_route.odb $(VT_SWAP_SCRIPT) $(TILE_SDC)
	rm -f $(TILE_RESULTS)/6_*
	$(call TILE_LAYOUT,do-6_1_fill do-6_1_fill.sdc)
	$(call TILE_LAYOUT,run RUN_SCRIPT=$(VT_SWAP_SCRIPT) RUN_LOG_NAME_STEM=6_1_vt_swap VT_SWAP_SDC="$(TILE_SDC)" \
	  VT_SWAP_KEEP_PORT_PATHS=1 VT_SWAP_SETUP_FLOOR=$(TILE_VT_SWAP_SETUP_FLOOR) VT_SWAP_RVT=$(TILE_VT_SWAP_RVT))

# FINAL DATABASE, PARASITICS AND GDS
# The final report and the GDS read the filled database by name, so the
# swapped one takes its place. The tile has no metal fill, and the database
# before the swap is 5_route.odb. The GDS merge's layer file lists the cell
# LEFs, so it is written again with the final flavours.
tile-final: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/6_1_vt_swap.odb
	rm -f $(TILE_RESULTS)/6_final.* $(TILE_RESULTS)/6_1_merged.gds $(TILE_BUILD)/objects/asap7/det_tile/base/klayout.lyt
	cp $< $(TILE_RESULTS)/6_1_fill.odb
	$(call TILE_LAYOUT,$(TILE_FINAL_VT) do-6_final.sdc do-6_report elapsed do-klayout do-gds)

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds &: $(TILE_RESULTS)/6_final.odb
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds

tile-report: $(TILE_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/tile_report_final.tcl
	$(call TILE_LAYOUT,$(TILE_FINAL_VT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile_report_final.tcl RUN_LOG_NAME_STEM=6_report_final)

tile-picture: $(TILE_BUILD)/final.def
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/scripts/layout_picture.py $(TILE_BUILD)/det_tile_routed.png 400 $< \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# SIGN-OFF
tile-signoff: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds
	cd $(PROJECT_ROOT) && signoff run signoff/det_tile.toml -j $(THREADS) --out build/signoff/det_tile $(SIGNOFF_ARGS)

# CHECKS
# $(call tile_checks,PLACED DEF,PLACED NETLIST)
tile_checks = CHECK_DEF=$(1) CHECK_CONFIG=$(TILE_CONFIG) openroad -exit -no_splash -no_init \
	  $(PROJECT_ROOT)/scripts/check_floorplan.tcl && \
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(2) && \
	FANOUT_DEF=$(1) openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/fanout_check.tcl

tile-checks: $(TILE_RESULTS)/3_place.def
	$(call tile_checks,$<,$(TILE_RESULTS)/3_place.v)

tile-equiv: $(TILE_RESULTS)/3_place.def
	$(call prove,det_tile,$(TILE_RESULTS)/3_place.v,$(TILE_BUILD)/synth_stages,$(TILE_BUILD)/equiv,$(TILE_RTL))

tile-early: $(TILE_RESULTS)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/det_tile.toml --early $<
