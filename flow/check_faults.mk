# SPARE COPIES
# Copies of the placed tile and top with a few spare cells added, as the
# spare stage adds them after global placement. The damaged copies also
# take one function flop off chain 0, tie the clock pin of one, or put two
# spare flops to use. The tile copies are routed like the tile, and only the
# top copy with spares alone is routed.
FAULT_BUILD = $(CHECKS_BUILD)/faults
SPARE_SCRIPT = $(PROJECT_ROOT)/tests/spares/add_spares.tcl
DAMAGE_SCRIPT = $(PROJECT_ROOT)/tests/spares/damage.tcl
SPARE_GROUPS_tile = lane g_lane* held u_held.*
SPARE_GROUPS_node = regs u_regs.* ctrl u_sequencer.*
TILE_COPIES = spares unchained unclocked spare_used
NODE_COPIES = spares unchained spare_used

fault_home = $(FAULT_BUILD)/$(1)_$(2)
fault_results = $(call fault_home,$(1),$(2))/results/asap7/det_$(1)/base

# $(call spare_copy,LEVEL,COPY,LAYOUT MACRO,RESULTS): the placed copy with
# spares and its fault, with its DEF and netlist
spare_copy = rm -rf $(call fault_home,$(1),$(2)) && mkdir -p $(call fault_results,$(1),$(2)) && \
	cp $(4)/3_place.odb $(4)/3_place.sdc $(call fault_results,$(1),$(2)) && \
	$(call $(3),$(call fault_home,$(1),$(2)),run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=3_spares \
	  SPARE_GROUPS="$(SPARE_GROUPS_$(1))") > $(call fault_home,$(1),$(2))/spares.log 2>&1 && \
	$(if $(filter-out spares,$(2)),$(call $(3),$(call fault_home,$(1),$(2)),run RUN_SCRIPT=$(DAMAGE_SCRIPT) \
	  RUN_LOG_NAME_STEM=3_damage SPARE_FAULT=$(2)) > $(call fault_home,$(1),$(2))/damage.log 2>&1 && \
	grep '^damage:' $(call fault_home,$(1),$(2))/damage.log &&) \
	$(call $(3),$(call fault_home,$(1),$(2)),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report) > $(call fault_home,$(1),$(2))/report.log 2>&1 || \
	{ tail -n 20 $(call fault_home,$(1),$(2))/*.log; exit 1; }

TILE_FAULT_PLACED = $(foreach copy,$(TILE_COPIES),$(call fault_results,tile,$(copy))/3_place.def)
NODE_FAULT_PLACED = $(foreach copy,$(NODE_COPIES),$(call fault_results,node,$(copy))/3_place.def)

$(TILE_FAULT_PLACED): $(call fault_results,tile,%)/3_place.def: $(TILE_RESULTS)/3_place.odb $(SPARE_SCRIPT)
	$(call spare_copy,tile,$*,tile_layout_in,$(TILE_RESULTS))

$(NODE_FAULT_PLACED): $(call fault_results,node,%)/3_place.def: $(NODE_RESULTS)/3_place.odb $(SPARE_SCRIPT)
	$(call spare_copy,node,$*,node_layout_in,$(NODE_RESULTS))

$(filter-out %/tile_spares/results/asap7/det_tile/base/3_place.def %/node_spares/results/asap7/det_node/base/3_place.def,\
  $(TILE_FAULT_PLACED) $(NODE_FAULT_PLACED)): $(DAMAGE_SCRIPT)

TILE_FAULT_ROUTED = $(foreach copy,$(TILE_COPIES),$(call fault_results,tile,$(copy))/6_final.v)
NODE_SPARE_ROUTED = $(call fault_results,node,spares)/6_final.v

$(TILE_FAULT_ROUTED): $(call fault_results,tile,%)/6_final.v: $(call fault_results,tile,%)/3_place.def
	$(call tile_layout_in,$(call fault_home,tile,$*),do-cts do-5_1_grt do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc do-finish) > $(call fault_home,tile,$*)/route.log 2>&1 || \
	  { tail -n 20 $(call fault_home,tile,$*)/route.log; exit 1; }

$(NODE_SPARE_ROUTED): $(call fault_results,node,spares)/3_place.def $(TILE_TIMING_LIBS)
	$(call node_back_in,$(call fault_home,node,spares),do-cts do-5_1_grt do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc do-finish) > $(call fault_home,node,spares)/route.log 2>&1 || \
	  { tail -n 20 $(call fault_home,node,spares)/route.log; exit 1; }

.PHONY: spare-copies spare-checks spare-flat-timing spare-scan-shift checks-fault-demo \
  floorplan-fault-demo scan-shift-fault-demo flat-timing-fault-demo slvt-fault-demo

spare-copies: $(TILE_FAULT_ROUTED) $(NODE_FAULT_PLACED) $(NODE_SPARE_ROUTED)

# CHECKS WITH SPARES
# Every check that CI and make signoff run on the layouts must pass on the
# copies with spares alone.
SPARE_FLAT_BUILD = $(FAULT_BUILD)/flat_timing
SPARE_FLAT_RUNS = $(addprefix spare-flat-timing-,func-SS func-FF shift-SS shift-FF)
TILE_SPARE_RESULTS = $(call fault_results,tile,spares)
NODE_SPARE_RESULTS = $(call fault_results,node,spares)

.PHONY: $(SPARE_FLAT_RUNS)

spare-checks: $(TILE_SPARE_RESULTS)/3_place.def $(NODE_SPARE_RESULTS)/3_place.def
	$(call tile_checks,$(TILE_SPARE_RESULTS)/3_place.def,$(TILE_SPARE_RESULTS)/3_place.v)
	$(call node_checks,$(NODE_SPARE_RESULTS)/3_place.def,$(NODE_SPARE_RESULTS)/3_place.v)
	$(call node_fanout,$(NODE_SPARE_RESULTS)/3_place.def)

spare-flat-timing: $(SPARE_FLAT_RUNS)

$(SPARE_FLAT_RUNS): spare-flat-timing-%: $(TILE_SPARE_RESULTS)/6_final.v $(NODE_SPARE_RESULTS)/6_final.v
	@mkdir -p $(SPARE_FLAT_BUILD)
	@$(call flat_timing,$*,$(SPARE_FLAT_BUILD),$(NODE_SPARE_RESULTS)/6_final.v,$(NODE_SPARE_RESULTS)/6_final.spef,$(strip \
	  $(TILE_SPARE_RESULTS)/6_final.v),$(TILE_SPARE_RESULTS)/6_final.spef)

spare-scan-shift: $(TILE_SPARE_RESULTS)/6_final.v $(NODE_SPARE_RESULTS)/6_final.v
	$(call scan_shift,$(TILE_SPARE_RESULTS)/6_final.v,$(NODE_SPARE_RESULTS)/6_final.v,$(FAULT_BUILD)/scan_shift)

# FAULT DEMONSTRATIONS
# Each check must fail on its damaged copy with the line that names the
# fault. A pass, or a failure for another reason, stops the demonstration.
# $(call expect_failure,NAME,PATTERN,COMMAND)
expect_failure = mkdir -p $(FAULT_BUILD)/demo && \
	( $(3) ) > $(FAULT_BUILD)/demo/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed on the damaged copy"; exit 1; fi; \
	grep -E '$(2)' $(FAULT_BUILD)/demo/$(1).log || \
	{ tail -5 $(FAULT_BUILD)/demo/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }; \
	echo "$(1): failed as expected"

checks-fault-demo: floorplan-fault-demo scan-shift-fault-demo flat-timing-fault-demo slvt-fault-demo

floorplan-fault-demo: $(call fault_results,tile,unchained)/3_place.def $(call fault_results,tile,spare_used)/3_place.def \
  $(call fault_results,node,unchained)/3_place.def $(call fault_results,node,spare_used)/3_place.def
	@$(call expect_failure,floorplan-tile-unchained,FAIL.* 1 scan flops are on no chain,\
	  CHECK_DEF=$(call fault_results,tile,unchained)/3_place.def CHECK_CONFIG=$(TILE_CONFIG) \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl)
	@$(call expect_failure,floorplan-tile-spare_used,FAIL.* (passes the spare flop|spare flop .* is in use),\
	  CHECK_DEF=$(call fault_results,tile,spare_used)/3_place.def CHECK_CONFIG=$(TILE_CONFIG) \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl)
	@$(call expect_failure,floorplan-node-unchained,FAIL.* 1 scan flops are on no chain,\
	  CHECK_DEF=$(call fault_results,node,unchained)/3_place.def CHECK_CONFIG=$(NODE_CONFIG) \
	  TILE_LEF=$(TILE_BUILD)/det_tile.lef \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan_node.tcl)
	@$(call expect_failure,floorplan-node-spare_used,FAIL.* (passes the spare flop|spare flop .* is in use),\
	  CHECK_DEF=$(call fault_results,node,spare_used)/3_place.def CHECK_CONFIG=$(NODE_CONFIG) \
	  TILE_LEF=$(TILE_BUILD)/det_tile.lef \
	  openroad -exit -no_splash -no_init $(PROJECT_ROOT)/scripts/check_floorplan_node.tcl)

scan-shift-fault-demo: $(call fault_results,tile,unchained)/6_final.v $(call fault_results,tile,spare_used)/6_final.v
	@$(call expect_failure,scan-shift-tile-unchained,FAIL det_tile: 1 scan flops on no chain,\
	  $(call scan_shift,$(call fault_results,tile,unchained)/6_final.v,,$(FAULT_BUILD)/demo/scan_shift_unchained))
	@$(call expect_failure,scan-shift-tile-spare_used,FAIL det_tile: (chain 0 passes the spare flop|spare flop .* is in use),\
	  $(call scan_shift,$(call fault_results,tile,spare_used)/6_final.v,,$(FAULT_BUILD)/demo/scan_shift_spare_used))

# Flat timing reads the top as it is routed, with a damaged tile linked in
# each of its 16 places.
flat-timing-fault-demo: $(call fault_results,tile,unclocked)/6_final.v $(call fault_results,tile,spare_used)/6_final.v
	@mkdir -p $(FAULT_BUILD)/demo/flat_unclocked $(FAULT_BUILD)/demo/flat_spare_used
	@$(call expect_failure,flat-timing-tile-unclocked,flat_timing: FAIL.* unclocked,\
	  $(call flat_timing,func-SS,$(FAULT_BUILD)/demo/flat_unclocked,$(NODE_ROUTED_NETLIST),$(strip \
	  $(call node_routed_spef,SS)),$(call fault_results,tile,unclocked)/6_final.v,$(strip \
	  $(call fault_results,tile,unclocked)/6_final.spef)))
	@$(call expect_failure,flat-timing-tile-spare_used,flat_timing: FAIL.* spare flop,\
	  $(call flat_timing,func-SS,$(FAULT_BUILD)/demo/flat_spare_used,$(NODE_ROUTED_NETLIST),$(strip \
	  $(call node_routed_spef,SS)),$(call fault_results,tile,spare_used)/6_final.v,$(strip \
	  $(call fault_results,tile,spare_used)/6_final.spef)))

# The share check leaves the spares out and must still fail on the function
# cells when the bound is below their share.
slvt-fault-demo: $(TILE_SPARE_RESULTS)/3_place.def
	@$(call expect_failure,slvt-tile-spares,slvt_share: FAIL,\
	  python3 $(PROJECT_ROOT)/scripts/slvt_share.py --max-percent 20 $(TILE_SPARE_RESULTS)/3_place.v)

