PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_RESULTS ?= $(PROJECT_ROOT)/build/det_tile/results/asap7/det_tile/base
NODE_RESULTS ?= $(PROJECT_ROOT)/build/det_node/results/asap7/det_node/base
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECK_THREADS ?= 4
STA_EXE ?= sta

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

.PHONY: flat-timing scan-shift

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

$(FLAT_RUNS): flat-timing-%:
	mkdir -p $(FLAT_BUILD)
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_WORK=$(FLAT_BUILD)/$* \
	  FLAT_TOP_NETLIST=$(NODE_ROUTED_NETLIST) FLAT_TOP_SPEF=$(call node_routed_spef,$(call flat_corner,$*)) \
	  FLAT_TILE_NETLIST=$(TILE_ROUTED_NETLIST) FLAT_TILE_SPEF=$(call tile_routed_spef,$(call flat_corner,$*)) \
	  FLAT_SDC="$(FLAT_SDC_$(call flat_mode,$*))" \
	  $(STA_EXE) -no_splash -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep '^flat_timing' $(FLAT_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then grep -v '^flat_timing' $(FLAT_BUILD)/$*.log | tail -3; echo "$@ failed, see $(FLAT_BUILD)/$*.log"; exit 1; fi

# SCAN SHIFT
# Every chain of the routed tile, then every chain of the routed top with the
# tile netlist linked in.
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift

scan-shift:
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py --tile $(TILE_ROUTED_NETLIST) \
	  --top $(NODE_ROUTED_NETLIST) --work $(SCAN_BUILD) --threads $(CHECK_THREADS)
