# RELEASE 1.1 ECO
# The ECO changes the routed node of release 1.0.1. Its RTL, model and bench
# changes stand as patches in eco/, applied here to a copy of the project, so
# the rest of the Makefile still builds release 1.0.1.
ECO_BUILD = $(PROJECT_ROOT)/build/det_node_eco1
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED = $(wildcard $(addprefix $(PROJECT_ROOT)/,design.json rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv \
  model/*.py tests/*.py tools/*.sh))
ECO_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(NODE_RTL))

.PHONY: eco-source eco-synth

# PATCHED COPY
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(PROJECT_ROOT)/scripts/eco_design.py $(ECO_SOURCE)/design.json \
	  $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SOURCE)) $(ECO_BUILD)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the node's. Its netlist is the ECO's
# reference for equivalence, and the source of the new gates' structure.
ECO_NETLIST = $(ECO_BUILD)/synth.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export NODE_TILE_LIB = $(TILE_BUILD)/det_tile_ss.lib
$(ECO_NETLIST): $(ECO_SOURCE)/.patched $(NODE_SDC_ALL) $(TOOLS_DIR)/synth_node.tcl $(TILE_VIEWS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(call synthesize,node,$@,$(ECO_RTL) $(NODE_SDC))

# ECO STAGE
# A script on the routed node of release 1.0.1 adds the new gates and flops,
# legalizes them alone, routes the changed nets and fills again. The flow's
# own final report and GDS merge then run on its database as a variant.
ECO_VARIANT = eco1
ECO_RESULTS = $(NODE_BUILD)/results/asap7/det_node/$(ECO_VARIANT)
ECO_REPORTS = $(NODE_BUILD)/reports/asap7/det_node/$(ECO_VARIANT)
ECO_START_DB = $(NODE_RESULTS)/6_final.odb

# The count joins the register tree at the leaf that clocks the upper read
# data and SAT_COUNT bits, whose 17 sinks leave it the most room, and the
# scan chain after a flop on that leaf whose scan output goes straight to the
# next flop.
ECO_CLOCK_LEAF = clkbuf_leaf_174_core_clk
ECO_CHAIN_AFTER = u_regs.acc_rdata[27]

.PHONY: eco-stage eco-final

eco-stage: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START_DB) $(PROJECT_ROOT)/flow/node_eco1.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(NODE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(NODE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START_DB=$(ECO_START_DB) ECO_START_SDC=$(NODE_RESULTS)/6_1_fill.sdc \
	  ECO_CLOCK_LEAF='$(ECO_CLOCK_LEAF)' ECO_CHAIN_AFTER='$(ECO_CHAIN_AFTER)' \
	  ECO_REPORT=$(ECO_REPORTS)/eco_cells.txt ECO_CONGESTION_REPORT=$(ECO_REPORTS)/congestion.rpt \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/eco_route_drc.rpt ECO_OUT_DB=$@.partial \
	  $(call NODE_BACK,FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/node_eco1.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco)
	mv $@.partial $@

# FINAL DATABASE, PARASITICS AND GDS
eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(PROJECT_ROOT)/flow/node_final_rc.tcl
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(call NODE_BACK,FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds GDS_ALLOW_EMPTY="fakeram.*|det_tile")

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds &: $(ECO_RESULTS)/6_final.odb $(TILE_SOURCES)
	$(call landing_check,$(ECO_RESULTS)/6_final.def)
	mkdir -p $(ECO_BUILD)
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

# SIGN-OFF OF THE ECO
ECO_SIGNOFF = $(PROJECT_ROOT)/build/signoff/det_node_eco1

.PHONY: signoff-eco eco-checks eco-four-state eco-fanout eco-ir-sum eco-function eco-bench12

signoff-eco: eco-final eco-synth
	signoff run signoff/det_node_eco1.toml --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS)

# The function checks of the ECO configuration that CI runs: its lock, the
# patched design and the patched bench, and the 12-tile bench in the copy.
eco-function: eco-source
	signoff run signoff/det_node_eco1.toml --only lock,design,bench --out $(PROJECT_ROOT)/build/signoff/eco1_function

eco-bench12: eco-source
	cd $(ECO_SOURCE) && tools/bench.sh det_node_12_tb

# PROJECT CHECKS ON THE ECO'D NODE
# The node's own checks, read from the ECO's database and its sign-off run in
# place of release 1.0.1's, each in a build folder of its own. The landing
# check runs as the ECO's final database is handed on.
ECO_CHECKS_BUILD = $(PROJECT_ROOT)/build/checks_eco1
ECO_OVERRIDES = NODE_SIGNOFF=$(ECO_SIGNOFF) NODE_SIGNOFF_CONFIG=signoff/det_node_eco1.toml \
  CHECKS_BUILD=$(ECO_CHECKS_BUILD) NODE_VIEWS=$(ECO_BUILD)/views HANDOFF_SDC_DIR_det_node=$(ECO_BUILD)/handoff_sdc \
  HANDOFF_DB_det_node=$(ECO_RESULTS)/6_final.odb HANDOFF_NODE_BUILD=$(ECO_BUILD) HANDOFF_NODE_RESULTS=$(ECO_RESULTS)

# The checks fall back on release 1.0.1's layout where a sign-off output is
# missing, so the ECO's sign-off netlist and parasitics must be there first.
eco-checks: eco-four-state eco-fanout eco-ir-sum
	@for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do \
	  [ -s $(ECO_SIGNOFF)/$$file ] || { echo "eco-checks: FAIL, $(ECO_SIGNOFF)/$$file not found"; exit 1; }; \
	done
	$(MAKE) --no-print-directory --output-sync=target -j$(CHECK_JOBS) flat-timing scan-shift handoff-sdc-check \
	  node-liberty-check $(ECO_OVERRIDES)

eco-four-state: eco-source
	cd $(ECO_SOURCE) && tools/four_state.sh

eco-fanout: $(ECO_BUILD)/final.def
	FANOUT_DEF=$< TILE_LEF=$(TILE_BUILD)/det_tile.lef openroad -exit -no_splash -no_init \
	  $(PROJECT_ROOT)/scripts/fanout_check.tcl

eco-ir-sum:
	$(PYTHON) $(PROJECT_ROOT)/scripts/ir_sum.py $(ECO_SIGNOFF)/report.json $(TILE_SIGNOFF)/report.json

# HAND-OFF
# Release 1.1 hands on the ECO'd node with the tile of release 1.0.1, which
# the ECO leaves as it was. handoff-1.0.1 gives the views of the node before
# the ECO.
.PHONY: handoff handoff-1.0.1

handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES) HANDOFF_RELEASE=1.1

handoff-1.0.1:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(PROJECT_ROOT)/build/handoff_1.0.1 HANDOFF_RELEASE=1.0.1
