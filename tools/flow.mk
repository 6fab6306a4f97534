TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
THREADS ?= 8

# SYNTHESIS
# The top's effort is no prerequisite of its netlist, so a build at another
# effort must start without build/det_node/synth.v.
NODE_SYNTH_EFFORT ?= max

# $(call synthesize,TOP,NETLIST,RTL and SDC files)
synthesize = mkdir -p $(dir $(2)) && \
  NUM_CORES=$(THREADS) NODE_SYNTH_EFFORT=$(NODE_SYNTH_EFFORT) $(SYNTH_EXE) $(TOOLS_DIR)/synth_$(1).tcl $(2) $(3) > $(basename $(2)).log 2>&1 || \
  { tail -40 $(basename $(2)).log; exit 1; }

# TIMING REPAIR AFTER THE TOP'S TREE
# For a trial, NODE_CTS_REPAIR=few limits that repair to the cells of failing
# paths, short stops it after its first three passes, and sizing allows it
# no buffering. full is release 2.0's repair.
NODE_CTS_REPAIR ?= full
NODE_CTS_REPAIR_ARGS_few = -few_cells
NODE_CTS_REPAIR_ARGS_sizing = -sequence size,swap,vt_swap
NODE_CTS_REPAIR_ARGS_short = -max_passes 3
export NODE_CTS_REPAIR_ARGS = $(NODE_CTS_REPAIR_ARGS_$(NODE_CTS_REPAIR))

# LAYOUT
# $(call layout,CONFIG,WORK_HOME,TARGETS)
# The settings hook runs ahead of global placement, so it is stored in the
# database before the first repair.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PRE_GLOBAL_PLACE_TCL=$(TOOLS_DIR)/place_settings.tcl $(3)

# LAYOUT SESSION
# $(call layout_session,SCRIPT,THREADS): one script in the layout tool, which
# exits when the script ends.
layout_session = $(PNR_EXE) -no_splash -exit -threads $(2) $(1)

# EQUIVALENCE
# $(call prove,TOP,NETLIST,STAGES,OUT_DIR,RTL)
prove = THREADS=$(THREADS) EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) \
  $(TOOLS_DIR)/prove.sh $(1) $(2) $(3) $(4) $(5)
