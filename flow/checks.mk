PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_RESULTS ?= $(PROJECT_ROOT)/build/det_tile/results/asap7/det_tile/base
NODE_RESULTS ?= $(PROJECT_ROOT)/build/det_node/results/asap7/det_node/base
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECK_THREADS ?= 4
STA_EXE ?= sta
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# ROUTED VIEWS
# Each level is read as its sign-off run exported it. Before that run has
# written them, the layout's final netlist and parasitics stand in.
TILE_SIGNOFF = $(PROJECT_ROOT)/build/signoff/det_tile
NODE_SIGNOFF = $(PROJECT_ROOT)/build/signoff/det_node
signoff_or_final = $(firstword $(wildcard $(1)) $(2))

TILE_ROUTED_NETLIST = $(call signoff_or_final,$(TILE_SIGNOFF)/layout/final.v,$(TILE_RESULTS)/6_final.v)
NODE_ROUTED_NETLIST = $(call signoff_or_final,$(NODE_SIGNOFF)/layout/final.v,$(NODE_RESULTS)/6_final.v)
tile_routed_spef = $(call signoff_or_final,$(TILE_SIGNOFF)/parasitics/$(1).spef,$(TILE_RESULTS)/6_final.spef)
node_routed_spef = $(call signoff_or_final,$(NODE_SIGNOFF)/parasitics/$(1).spef,$(NODE_RESULTS)/6_final.spef)

.PHONY: flat-timing scan-shift liberty-check

# FLAT TIMING
# Setup at SS and hold at FF in both modes, one corner to a session. The runs
# are separate targets, so make -j can start them side by side (about 4 GB
# each).
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_RUNS = $(addprefix flat-timing-,func-SS func-FF shift-SS shift-FF)
FLAT_SDC_func = $(addprefix $(PROJECT_ROOT)/constraints/,det_node_func.sdc det_node_scan.sdc det_node_func_case.sdc)
FLAT_SDC_shift = $(addprefix $(PROJECT_ROOT)/constraints/,det_node_shift.sdc det_node_scan.sdc)

.PHONY: $(FLAT_RUNS)

flat-timing: $(FLAT_RUNS)

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# $(call flat_timing,MODE-CORNER,FOLDER,TOP NETLIST,TOP SPEF,TILE NETLIST,TILE SPEF)
flat_timing = FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_WORK=$(2)/$(1) \
	  FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_TILE_NETLIST=$(5) FLAT_TILE_SPEF=$(6) \
	  FLAT_SDC="$(FLAT_SDC_$(call flat_mode,$(1)))" \
	  $(STA_EXE) -no_splash -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(2)/$(1).log 2>&1; \
	status=$$?; \
	grep '^flat_timing' $(2)/$(1).log; \
	if [ $$status -ne 0 ]; then grep -v '^flat_timing' $(2)/$(1).log | tail -3; \
	  echo "flat-timing-$(1) failed, see $(2)/$(1).log"; exit 1; fi

$(FLAT_RUNS): flat-timing-%:
	mkdir -p $(FLAT_BUILD)
	@$(call flat_timing,$*,$(FLAT_BUILD),$(NODE_ROUTED_NETLIST),$(call node_routed_spef,$(call flat_corner,$*)),$(strip \
	  $(TILE_ROUTED_NETLIST)),$(call tile_routed_spef,$(call flat_corner,$*)))

# SCAN SHIFT
# Every chain of the routed tile, then every chain of the routed top with the
# tile netlist linked in.
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift

# $(call scan_shift,TILE NETLIST,TOP NETLIST,FOLDER), where an empty top
# netlist shifts the tile alone
scan_shift = python3 $(PROJECT_ROOT)/scripts/scan_shift.py --tile $(1) $(if $(2),--top $(2)) \
	  --work $(3) --threads $(CHECK_THREADS)

scan-shift:
	$(call scan_shift,$(TILE_ROUTED_NETLIST),$(NODE_ROUTED_NETLIST),$(SCAN_BUILD))

# TILE LIBERTY AGAINST FLAT TIMING
# The top is timed once with the tile's Liberty views, as its sign-off reads
# them, and once flat with the tile's netlist and parasitics, setup at SS and
# hold at FF in the functional mode, one session each. The slack of every
# tile pin is then compared.
#
# A Liberty that reads better than flat timing hides a miss. We allow 10 ps,
# the hold margin to which the tile is repaired, because hold inside a block
# reads 4 to 6 ps worse flat than alone. A Liberty that reads worse only costs
# margin. Its arcs carry the tile's own tree (176 ps at SS) with the tile's
# 5% derates in them, and the top derates them by 5% again with no credit for
# the tree that launch and capture share, so a scan join that leaves a tile
# and enters it again reads about 4 x 5% x 176 ps = 35 ps worse. We allow
# 40 ps. Both views must come from the sign-off runs of one layout of each
# level, or the check fails before it compares.
#
# Both views read the node's functional hand-off constraints of the corner,
# whose port budgets are numbers at the clock ports. With the project's
# constraints each view placed the budgets at the register nearest its own
# mean clock arrival, and the flat view's mean takes in the tiles' registers.
# The last scan output of a chain then met a different reference register in
# each view, which moved its slack by up to 11.6 ps.
LIBERTY_BUILD = $(PROJECT_ROOT)/build/liberty_check
# One path search for each of the 6,496 tile pins takes seconds in the layout
# tool, where sta took 22 s for the first 200 pins of the abstract.
LIBERTY_EXE ?= $(PNR_EXE)
LIBERTY_THREADS ?= 1
LIBERTY_TIMEOUT ?= 1800
LIBERTY_OPTIMISM_PS = 10
LIBERTY_PESSIMISM_PS = 40
LIBERTY_TILE_LIB_SS ?= $(PROJECT_ROOT)/build/det_tile/det_tile_ss.lib
LIBERTY_TILE_LIB_FF ?= $(PROJECT_ROOT)/build/det_tile/det_tile_ff.lib
LIBERTY_RUNS = $(addprefix liberty-check-,abstract-SS flat-SS abstract-FF flat-FF)
liberty_side = $(word 1,$(subst -, ,$(1)))
liberty_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: $(LIBERTY_RUNS) liberty-check-SS liberty-check-FF

liberty-check: liberty-check-SS liberty-check-FF

liberty-check-abstract-SS liberty-check-flat-SS: handoff-sdc-det_node-func-ss
liberty-check-abstract-FF liberty-check-flat-FF: handoff-sdc-det_node-func-ff

$(LIBERTY_RUNS): liberty-check-%:
	mkdir -p $(LIBERTY_BUILD)
	@rm -f $(LIBERTY_BUILD)/$*.tsv
	@LIBERTY_SIDE=$(call liberty_side,$*) LIBERTY_CORNER=$(call liberty_corner,$*) \
	  LIBERTY_TABLE=$(LIBERTY_BUILD)/$*.tsv \
	  LIBERTY_TOP_NETLIST=$(NODE_ROUTED_NETLIST) \
	  LIBERTY_TOP_SPEF=$(call node_routed_spef,$(call liberty_corner,$*)) \
	  LIBERTY_TILE_LIB=$(LIBERTY_TILE_LIB_$(call liberty_corner,$*)) \
	  LIBERTY_TILE_NETLIST=$(TILE_ROUTED_NETLIST) \
	  LIBERTY_TILE_SPEF=$(call tile_routed_spef,$(call liberty_corner,$*)) \
	  LIBERTY_SDC="$(call handoff_sdc_file,det_node,func,$(call lower,$(call liberty_corner,$*)))" \
	  timeout $(LIBERTY_TIMEOUT) $(LIBERTY_EXE) -no_splash -exit -threads $(LIBERTY_THREADS) \
	    $(PROJECT_ROOT)/scripts/liberty_check.tcl \
	    > $(LIBERTY_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep '^liberty_check' $(LIBERTY_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then grep -v '^liberty_check' $(LIBERTY_BUILD)/$*.log | tail -3; \
	  echo "$@ failed (exit $$status), see $(LIBERTY_BUILD)/$*.log"; exit 1; fi

liberty-check-SS liberty-check-FF: liberty-check-%: liberty-check-abstract-% liberty-check-flat-%
	@python3 $(PROJECT_ROOT)/scripts/liberty_inputs.py --corner $* \
	  --top-report $(NODE_SIGNOFF)/report.json --tile-report $(TILE_SIGNOFF)/report.json \
	  --top-netlist $(NODE_ROUTED_NETLIST) --top-spef $(call node_routed_spef,$*) \
	  --tile-netlist $(TILE_ROUTED_NETLIST) --tile-spef $(call tile_routed_spef,$*) \
	  --tile-lib $(LIBERTY_TILE_LIB_$*) > $(LIBERTY_BUILD)/$*.txt 2>&1 && \
	python3 $(PROJECT_ROOT)/scripts/liberty_compare.py --corner $* \
	  --check $(if $(filter SS,$*),setup,hold) \
	  --optimism-ps $(LIBERTY_OPTIMISM_PS) --pessimism-ps $(LIBERTY_PESSIMISM_PS) \
	  $(LIBERTY_BUILD)/abstract-$*.tsv $(LIBERTY_BUILD)/flat-$*.tsv >> $(LIBERTY_BUILD)/$*.txt 2>&1; \
	status=$$?; cat $(LIBERTY_BUILD)/$*.txt; exit $$status

# TILE CLOCK ARRIVAL
# A report rather than a check: the arrival of core_clk at each tile's clock
# pin and the mean at the tile's registers, flat, at each corner, beside the
# mean at the node's own registers.
TILE_CLOCK_BUILD = $(CHECKS_BUILD)/tile_clock
TILE_CLOCK_RUNS = $(addprefix tile-clock-,SS TT FF)

.PHONY: tile-clock $(TILE_CLOCK_RUNS)

tile-clock: $(TILE_CLOCK_RUNS)

$(TILE_CLOCK_RUNS): tile-clock-%:
	@mkdir -p $(TILE_CLOCK_BUILD)
	@CLOCK_CORNER=$* CLOCK_TOP_NETLIST=$(NODE_ROUTED_NETLIST) CLOCK_TOP_SPEF=$(call node_routed_spef,$*) \
	  CLOCK_TILE_NETLIST=$(TILE_ROUTED_NETLIST) CLOCK_TILE_SPEF=$(call tile_routed_spef,$*) \
	  CLOCK_SDC="$(FLAT_SDC_func)" \
	  $(PNR_EXE) -no_splash -exit -threads 1 $(PROJECT_ROOT)/scripts/tile_clock.tcl > $(TILE_CLOCK_BUILD)/$*.log 2>&1; \
	status=$$?; grep '^tile_clock' $(TILE_CLOCK_BUILD)/$*.log | grep -v ' u_tile\| g_tiles'; \
	if [ $$status -ne 0 ]; then grep -v '^\[WARNING' $(TILE_CLOCK_BUILD)/$*.log | tail -3; exit 1; fi

# SPARE CELLS
# Counts, ties and distances of the spares of each final DEF against the
# level's plan, and the revision ties of the node against their floorplan
# places. spare-check-fault cuts one input of a spare AO333 in a copy of the
# tile's DEF and passes only if the check then fails on that input. A placed
# DEF holds the spares too, and can be checked by giving SPARE_TILE_DEF and
# SPARE_NODE_DEF.
SPARE_BUILD = $(CHECKS_BUILD)/spares
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
NODE_SPARE_LEFS = $(SPARE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TILE_BUILD)/det_tile.lef
SPARE_TILE_DEF ?= $(TILE_BUILD)/final.def
SPARE_NODE_DEF ?= $(NODE_BUILD)/final.def
SPARE_FAULT_CELL = spare_control_0_ao333_0
SPARE_FAULT_PIN = B2

# $(call node_spare_check,DEF,REPORT,OPTIONS)
node_spare_check = python3 $(PROJECT_ROOT)/scripts/check_spares.py --level det_node --def $(1) \
	  --plan $(PROJECT_ROOT)/flow/det_node/spares.txt --lef $(NODE_SPARE_LEFS) \
	  --revision-places $(NODE_RESULTS)/revision_ties.txt --report $(2) $(3)

.PHONY: spare-check spare-check-tile spare-check-node spare-check-fault

spare-check: spare-check-tile spare-check-node

spare-check-tile:
	mkdir -p $(SPARE_BUILD)
	python3 $(PROJECT_ROOT)/scripts/check_spares.py --level det_tile --def $(SPARE_TILE_DEF) \
	  --plan $(PROJECT_ROOT)/flow/det_tile/spares.txt --lef $(SPARE_LEFS) --report $(SPARE_BUILD)/det_tile.rst

spare-check-node:
	mkdir -p $(SPARE_BUILD)
	$(call node_spare_check,$(SPARE_NODE_DEF),$(SPARE_BUILD)/det_node.rst)

spare-check-fault:
	mkdir -p $(SPARE_BUILD)
	grep -q '( $(SPARE_FAULT_CELL) $(SPARE_FAULT_PIN) )' $(SPARE_TILE_DEF)
	sed 's/ ( $(SPARE_FAULT_CELL) $(SPARE_FAULT_PIN) )//' $(SPARE_TILE_DEF) > $(SPARE_BUILD)/det_tile_cut.def
	! python3 $(PROJECT_ROOT)/scripts/check_spares.py --level det_tile --def $(SPARE_BUILD)/det_tile_cut.def \
	  --plan $(PROJECT_ROOT)/flow/det_tile/spares.txt --lef $(SPARE_LEFS) --report $(SPARE_BUILD)/det_tile_cut.rst \
	  > $(SPARE_BUILD)/det_tile_cut.log
	grep 'FAIL spare $(SPARE_FAULT_CELL): input $(SPARE_FAULT_PIN) on no net' $(SPARE_BUILD)/det_tile_cut.log
