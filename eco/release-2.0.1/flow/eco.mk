# RELEASE 2.0.1 ECO
# Release 2.0.1 changes the routed node of release 2.0 in metal alone. Its
# RTL, model and bench changes stand as patches in eco/, applied here to a
# copy of the project, so that the rest of the Makefile still builds
# release 2.0.
ECO_BUILD = $(PROJECT_ROOT)/build/det_node_eco2
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED = $(wildcard $(addprefix $(PROJECT_ROOT)/,design.json rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv \
  tb/formal/* model/*.py tests/*.py tools/*.sh))
ECO_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(NODE_RTL))

.PHONY: eco-source eco-synth

# PATCHED COPY
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(ECO_COPIED) $(PROJECT_ROOT)/scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_design.py $(ECO_SOURCE)/design.json \
	  $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SOURCE)) $(ECO_BUILD)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The node's own script and constraints. Its netlist is the ECO's reference
# for equivalence, and the gates of the change are read from it.
ECO_NETLIST = $(ECO_BUILD)/synth.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export NODE_TILE_LIB = $(TILE_BUILD)/det_tile_ss.lib
$(ECO_NETLIST): $(ECO_SOURCE)/.patched $(NODE_SDC_ALL) $(TOOLS_DIR)/synth_node.tcl $(TILE_VIEWS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(call synthesize,node,$@,$(ECO_RTL) $(NODE_SDC))

# ECO STAGE
# A script on the routed node of release 2.0 wires the change from spare
# cells and moves the revision tie, and strips the wires of every net whose
# pins changed. Those nets are then routed in a session of their own, in
# which every other net is a special net, so that no other wire moves, and
# their wiring is spliced back. The flow's final report and GDS merge run on
# the result as a variant.
ECO_VARIANT = eco2
ECO_RESULTS = $(NODE_BUILD)/results/asap7/det_node/$(ECO_VARIANT)
ECO_STAGE = $(ECO_BUILD)/stage
ECO_START_DB = $(NODE_RESULTS)/6_final.odb
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_TECH_LEF = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef
ECO_CELL_LEFS = $(ECO_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ECO_LEF_DIR)/fakeram7_64x256.lef $(TILE_BUILD)/det_tile.lef

# $(call eco_session,SCRIPT,LOG,VARIABLES)
eco_session = $(3) $(PNR_EXE) -exit -no_splash -no_init -threads $(THREADS) $(PROJECT_ROOT)/flow/$(1) \
  > $(ECO_STAGE)/$(2) 2>&1 || { tail -20 $(ECO_STAGE)/$(2); exit 1; }

.PHONY: eco-stage eco-final

eco-stage: $(ECO_RESULTS)/6_1_fill.odb

# CONNECTIONS
$(ECO_STAGE)/patched.def $(ECO_STAGE)/nets.txt &: $(ECO_START_DB) $(PROJECT_ROOT)/flow/node_eco2.tcl
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)
	$(call eco_session,node_eco2.tcl,connections.log,ECO_START_DB=$(ECO_START_DB) \
	  ECO_REPORT=$(ECO_STAGE)/connections.txt ECO_NETS=$(ECO_STAGE)/nets.txt ECO_PATCHED_DEF=$(ECO_STAGE)/patched.def)

# ROUTING OF THE CHANGED NETS
# Changed nets are kept on M2 to M5 (clock nets from M4, as in the flow).
# The router's own violation report must come out empty.
$(ECO_STAGE)/routed.def: $(ECO_STAGE)/patched.def $(ECO_STAGE)/nets.txt $(PROJECT_ROOT)/scripts/eco_def.py \
  $(PROJECT_ROOT)/flow/eco_route.tcl
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_def.py hold $(ECO_STAGE)/patched.def $(ECO_STAGE)/nets.txt \
	  $(ECO_STAGE)/scratch.def
	$(call eco_session,eco_route.tcl,route.log,ECO_LEFS="$(ECO_TECH_LEF) $(ECO_CELL_LEFS)" \
	  ECO_SCRATCH_DEF=$(ECO_STAGE)/scratch.def ECO_THREADS=$(THREADS) ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M5 \
	  ECO_CLOCK_BOTTOM_LAYER=M4 ECO_GUIDE=$(ECO_STAGE)/route.guide ECO_CONGESTION_REPORT=$(ECO_STAGE)/congestion.rpt \
	  ECO_DRC_REPORT=$(ECO_STAGE)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_STAGE)/routed.def.partial)
	@if [ -s $(ECO_STAGE)/route_drc.rpt ]; then echo "eco routing: violations left, see $(ECO_STAGE)/route_drc.rpt"; exit 1; fi
	rm -f $(ECO_STAGE)/scratch.def
	mv $@.partial $@

# DATABASE
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAGE)/routed.def $(PROJECT_ROOT)/flow/eco_load.tcl
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_def.py splice $(ECO_STAGE)/patched.def $(ECO_STAGE)/routed.def \
	  $(ECO_STAGE)/nets.txt $(ECO_STAGE)/spliced.def
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(NODE_RESULTS)/5_route.sdc $(NODE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(call eco_session,eco_load.tcl,load.log,ECO_TECH_LEF=$(ECO_TECH_LEF) ECO_CELL_LEFS="$(ECO_CELL_LEFS)" \
	  ECO_SPLICED_DEF=$(ECO_STAGE)/spliced.def ECO_OUT_DB=$@.partial)
	mv $@.partial $@

# FINAL DATABASE, PARASITICS AND GDS
# The final DEF is compared with release 2.0's layer by layer before it is
# handed on: a change on V5 to M9 or in the special nets stops it here.
eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(PROJECT_ROOT)/flow/node_final_rc.tcl
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(call NODE_BACK,FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds GDS_ALLOW_EMPTY="fakeram.*|det_tile")

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds &: $(ECO_RESULTS)/6_final.odb $(NODE_BUILD)/final.def $(TILE_SOURCES)
	$(call landing_check,$(ECO_RESULTS)/6_final.def)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_def.py compare $(NODE_BUILD)/final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_STAGE)/def_compare.txt
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

# SIGN-OFF OF THE ECO
ECO_SIGNOFF = $(PROJECT_ROOT)/build/signoff/det_node_eco2

.PHONY: signoff-eco eco-checks eco-four-state eco-fanout eco-ir-sum eco-revision-ties eco-picture

signoff-eco: eco-final eco-synth
	signoff run signoff/det_node_eco2.toml --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS)

# PROJECT CHECKS ON THE ECO'D NODE
# The node's own checks, read from the ECO's database and its sign-off run in
# place of release 2.0's, each in a build folder of its own. The landing
# check runs as the ECO's final database is handed on.
ECO_CHECKS_BUILD = $(PROJECT_ROOT)/build/checks_eco2
ECO_OVERRIDES = NODE_SIGNOFF=$(ECO_SIGNOFF) NODE_SIGNOFF_CONFIG=signoff/det_node_eco2.toml \
  CHECKS_BUILD=$(ECO_CHECKS_BUILD) NODE_VIEWS=$(ECO_BUILD)/views HANDOFF_SDC_DIR_det_node=$(ECO_BUILD)/handoff_sdc \
  HANDOFF_DB_det_node=$(ECO_RESULTS)/6_final.odb HANDOFF_NODE_BUILD=$(ECO_BUILD) HANDOFF_NODE_RESULTS=$(ECO_RESULTS) \
  FLAT_USED_SPARES=$(ECO_STAGE)/connections.txt

# The checks fall back on release 2.0's layout where a sign-off output is
# missing, so the ECO's sign-off netlist and parasitics must be there first.
eco-checks: eco-four-state eco-fanout eco-ir-sum eco-revision-ties
	@for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do \
	  [ -s $(ECO_SIGNOFF)/$$file ] || { echo "eco-checks: FAIL, $(ECO_SIGNOFF)/$$file not found"; exit 1; }; \
	done
	$(MAKE) --no-print-directory --output-sync=target -j$(CHECK_JOBS) flat-timing handoff-sdc-check \
	  node-liberty-check spare-check-eco scan-shift-eco $(ECO_OVERRIDES)

eco-four-state: eco-source
	cd $(ECO_SOURCE) && tools/four_state.sh

eco-fanout: $(ECO_BUILD)/final.def
	$(call node_fanout,$<)

eco-ir-sum:
	$(PYTHON) $(PROJECT_ROOT)/scripts/ir_sum.py $(ECO_SIGNOFF)/report.json $(TILE_SIGNOFF)/report.json

eco-revision-ties: eco-source
	$(PYTHON) $(PROJECT_ROOT)/scripts/revision_ties.py --package $(ECO_SOURCE)/rtl/det_pkg.sv $(ECO_NETLIST)
	$(PYTHON) $(PROJECT_ROOT)/scripts/revision_ties.py --package $(ECO_SOURCE)/rtl/det_pkg.sv $(ECO_RESULTS)/6_final.v

# The picture of the register block's window (um) with the spares that the
# ECO used and the wires of the nets that it changed.
eco-picture: $(ECO_BUILD)/final.def
	$(PICTURE_PYTHON) scripts/eco_picture.py doc/images/det_node_eco2_region.png 900 \
	  $< $(ECO_STAGE)/connections.txt 88 22 110 38 $(PICTURE_LEFS)

# HAND-OFF
# Release 2.0.1 hands on the ECO'd node with the tile of release 2.0, which
# the ECO leaves as it was. handoff-2.0 gives the views of the node before
# the ECO.
.PHONY: handoff handoff-2.0

handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES) HANDOFF_RELEASE=2.0.1

handoff-2.0:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(PROJECT_ROOT)/build/handoff_2.0 HANDOFF_RELEASE=2.0
