PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

include flow/tile.mk
include flow/node.mk
include flow/checks.mk
include flow/check_faults.mk
include flow/views.mk
include flow/handoff.mk
include flow/faults.mk
include flow/census.mk

.PHONY: test model bench bench12 reset-faults four-state formal unit-equiv unit-equiv-fault function mutants tile-ci node-ci help pictures cells repair-cells stage-power gate-timing bumps tile-sources signoff signoff-node ir-sum own-checks handoff

help:
	@echo "make test        checks run on every landing (CI)"
	@echo "make model       reference model tests and cycle table"
	@echo "make bench       every testbench run in the simulator"
	@echo "make reset-faults  wrong copies that the test_mode reset checks must catch"
	@echo "make four-state  four-state lone and workload runs: no control output unknown after reset, no data unknown with its valid"
	@echo "make formal      proofs of the buffer life, the start rule, the register block and crossing"
	@echo "make unit-equiv  changed units proved equal to their release 3.0 run version (cecd31a), reset included"
	@echo "make unit-equiv-fault  the unit proof seen to fail on a wrong copy of the ingress"
	@echo "make function    sign-off lock, design, bench and coverage checks of the top"
	@echo "make mutants     sign-off mutation check of the testbench"
	@echo "make tile-ci     tile through global placement, its checks, equivalence, early sign-off"
	@echo "make node-ci     top through global placement, its checks, early sign-off"
	@echo "make tile-vt-swap  SLVT to LVT swap of the routed tile, register-to-register cells only (inside tile-final)"
	@echo "make node-vt-swap  SLVT to LVT swap of the routed top's own cells (inside node-final)"
	@echo "make tile-views-check  the tile's views written before the swap against the flow's, but for the clock's minimum period"
	@echo "make pictures    layout pictures in doc/images"
	@echo "make cells       cells of each final DEF: function, repair, spare, physical"
	@echo "make census      area and power census of both final databases in build/census, failing on a missed target (CENSUS_BUILD=DIR for another build)"
	@echo "make census-fault  the tile's census seen to stop on damaged copies of its inputs and targets"
	@echo "make repair-cells  the top's repair cells at global route by origin and master, with the slack at its buffers"
	@echo "make stage-power  power at TT of the top's global route (POWER_ODB, POWER_SIGNOFF for another)"
	@echo "make gate-timing  the top's clock gates at SS at global route: enable slack, gated branches (GATE_ODB for another)"
	@echo "make handoff     views for chip integration, with a manifest"
	@echo "make liberty-check  the tile's Liberty against flat timing at the top (make -j4)"
	@echo "make handoff-sdc-check  hand-off constraints against the project's, at every port"
	@echo "make node-liberty-check  the node's Liberty against its netlist at the ports"
	@echo "make node-views  the node's LEF and Liberty at SS, TT and FF"
	@echo "make handoff-sdc  hand-off constraints of each level, mode and corner"
	@echo "make handoff-sdc-credit  report of the credit the hand-off constraints leave out"
	@echo "make tile-clock  report of the clock arrival at the tile pins and registers"
	@echo "make spare-check  spare cells and revision ties of both final DEFs against the plans"
	@echo "make spare-check-fault  the spare check seen to fail on a DEF with one spare input cut"
	@echo "make spare-checks  floorplan, SLVT, landing and fanout checks on placed copies with spare cells"
	@echo "make spare-flat-timing  flat timing of routed copies of both levels with spare cells"
	@echo "make spare-scan-shift  scan shift through routed copies of both levels with spare cells"
	@echo "make checks-fault-demo  the project's checks failing on damaged copies with spare cells"

# REFERENCE MODEL
model:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/det_schedule.py --tiles 16
	$(PYTHON) model/det_schedule.py --tiles 12

# SIMULATION
bench:
	tools/bench.sh

four-state:
	tools/four_state.sh +test=lone
	tools/four_state.sh +test=workload

# Proofs behind the surviving buffer mutant (Testbench notes, Mutants).
formal:
	tb/formal/run.sh
	tb/formal/err_count.sh
	tb/formal/err_lost.sh
	tb/formal/bridge.sh

# EQUIVALENCE OF CHANGED UNITS
# Each unit is synthesized from the working tree and proved against the RTL
# of the release 3.0 run and against its own RTL. The reset is a free input
# of both, so reset cycles are compared as well. The egress and seed gained
# scan_en, which the version to check holds at 0 against a base without it.
UNIT_BASE = cecd31a
UNIT_EQUIV = build/unit_equiv
UNITS = det_ingress det_egress det_seed
UNIT_FILES_det_ingress = det_pkg.sv det_ingress.sv
UNIT_FILES_det_egress = det_pkg.sv det_clock_gate.sv det_egress.sv
UNIT_FILES_det_seed = det_pkg.sv det_clock_gate.sv det_seed.sv
UNIT_TIE_LOW_det_egress = scan_en
UNIT_TIE_LOW_det_seed = scan_en

# $(call unit_base,UNIT,FOLDER): the unit's files at UNIT_BASE
unit_base = mkdir -p $(2) && $(foreach file,$(UNIT_FILES_$(1)),git show $(UNIT_BASE):rtl/$(file) > $(2)/$(file) &&) true

# $(call unit_proof,UNIT,OUT,BASE FOLDER,FILES OF THE VERSION TO CHECK)
unit_proof = UNIT_TIE_LOW="$(UNIT_TIE_LOW_$(1))" tools/prove_unit.sh $(1) $(2) $(addprefix $(3)/,$(UNIT_FILES_$(1))) -- $(4)

unit-equiv:
	$(foreach unit,$(UNITS),$(call unit_base,$(unit),$(UNIT_EQUIV)/$(unit)/base) && \
	  $(call unit_proof,$(unit),$(UNIT_EQUIV)/$(unit),$(UNIT_EQUIV)/$(unit)/base,$(addprefix rtl/,$(UNIT_FILES_$(unit)))) &&) true

# The wrong copy takes the good-header candidate of ready_q for both
# headers, so a bad header leaves the port ready in the wrong state.
UNIT_FAULT = build/unit_equiv_fault

unit-equiv-fault:
	rm -rf $(UNIT_FAULT) && mkdir -p $(UNIT_FAULT)/wrong
	$(call unit_base,det_ingress,$(UNIT_FAULT)/base)
	cp rtl/det_pkg.sv $(UNIT_FAULT)/wrong/
	sed 's/header_good ? ready_if_good : ready_if_bad/header_good ? ready_if_good : ready_if_good/' \
	  rtl/det_ingress.sv > $(UNIT_FAULT)/wrong/det_ingress.sv
	! cmp -s rtl/det_ingress.sv $(UNIT_FAULT)/wrong/det_ingress.sv
	$(call unit_proof,det_ingress,$(UNIT_FAULT)/proof,$(UNIT_FAULT)/base,$(addprefix $(UNIT_FAULT)/wrong/,$(UNIT_FILES_det_ingress))); \
	  status=$$?; [ $$status -eq 1 ] || { echo "unit-equiv-fault: the proof ended with exit $$status, not 1 (a difference found)"; exit 1; }
	@echo "unit-equiv-fault: the proof against the base finds the wrong copy different, as it must"

# The 12-tile bench overrides NUM_TILES, which the sign-off command's
# mutation runs cannot follow, so it runs here rather than as an extra bench.
bench12:
	tools/bench.sh det_node_12_tb

# Wrong copies of the RTL and the bench for the test_mode reset checks
# (Testbench notes, Resets with test_mode at 1).
reset-faults:
	tools/reset_faults.sh

# SIGN-OFF, FUNCTION
function:
	signoff run signoff/det_node.toml --only lock,design,bench,coverage --out build/signoff/function

mutants:
	signoff run signoff/det_node.toml --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
tile-ci: tile-place tile-checks tile-equiv tile-early

node-ci: node-place node-checks node-fanout node-early

# The sign-off command's function checks, its mutants and the rest run as
# three jobs side by side, each in folders of its own, so that CI stays
# within its 20 minutes.
test:
	$(MAKE) --no-print-directory --output-sync=target -j3 test-function test-mutants test-flow

.PHONY: test-function test-mutants test-flow

test-function: function

test-mutants: mutants

# The layout's own make must take its steps one at a time.
test-flow:
	$(MAKE) --no-print-directory -j1 model bench12 tile-ci node-ci

# PICTURES
# The layout pictures in doc/images are made by this rule from the placed and
# routed DEFs, with the spare cells (orange) and revision ties (purple) marked.
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py --marks doc/images/det_tile_placed.png 400 \
	  build/det_tile/results/asap7/det_tile/base/3_place.def $(PICTURE_LEFS)
	$(PICTURE_PYTHON) scripts/layout_picture.py --marks doc/images/det_tile_routed.png 400 \
	  build/det_tile/final.def $(PICTURE_LEFS)
	$(PICTURE_PYTHON) scripts/layout_picture.py --marks doc/images/det_node_placed.png 300 \
	  build/det_node/results/asap7/det_node/base/3_place.def $(PICTURE_LEFS) build/det_tile/det_tile.lef
	$(PICTURE_PYTHON) scripts/layout_picture.py --marks doc/images/det_node_routed.png 400 \
	  build/det_node/final.def $(PICTURE_LEFS) build/det_tile/det_tile.lef

# CELL COUNTS
# The cells of each final DEF split into function cells (named as in the
# synthesized netlist), repair cells (clock tree, buffers, hold and tie
# cells that the layout added), spare cells and physical cells.
CELL_LEFS = $(PICTURE_LEFS) build/det_tile/det_tile.lef

cells:
	$(PYTHON) scripts/cell_split.py build/det_tile/final.def build/det_tile/synth.v $(CELL_LEFS)
	$(PYTHON) scripts/cell_split.py build/det_node/final.def build/det_node/synth.v $(CELL_LEFS)

# The top's repair cells at one stage, by the origin in their names and by
# master, and the setup slack at the buffers among them. The variables can
# name another build's files, which are only read.
REPAIR_ODB ?= build/det_node/results/asap7/det_node/base/5_1_grt.odb
REPAIR_SDC ?= $(basename $(REPAIR_ODB)).sdc
REPAIR_NETLIST ?= build/det_node/synth.v
REPAIR_TILE_LIB ?= build/det_node/tile_timing/det_tile_ss.lib
REPAIR_DEF ?= build/det_node/repair/$(basename $(notdir $(REPAIR_ODB))).def

repair-cells:
	mkdir -p $(dir $(REPAIR_DEF))
	STAGE_ODB=$(REPAIR_ODB) STAGE_DEF=$(REPAIR_DEF) $(PNR_EXE) -exit -no_splash -no_init scripts/stage_def.tcl \
	  > $(basename $(REPAIR_DEF)).log 2>&1 || { tail -20 $(basename $(REPAIR_DEF)).log; exit 1; }
	$(PYTHON) scripts/cell_split.py --origins $(REPAIR_DEF) $(REPAIR_NETLIST) $(CELL_LEFS)
	STAGE_ODB=$(REPAIR_ODB) STAGE_SDC=$(REPAIR_SDC) TILE_LIB=$(REPAIR_TILE_LIB) \
	  $(PNR_EXE) -exit -no_splash -no_init scripts/repair_slack.tcl > $(basename $(REPAIR_DEF))_slack.log 2>&1 || \
	  { tail -20 $(basename $(REPAIR_DEF))_slack.log; exit 1; }
	grep -E '^(worst slack max|repair_slack)' $(basename $(REPAIR_DEF))_slack.log

# The top's clock gates at SS on one stage's database: the enable slack, the
# delay of each gated branch and the clock arrival at the gated and the free
# flops. The variables can name another build's files, which are only read.
GATE_ODB ?= build/det_node/results/asap7/det_node/base/5_1_grt.odb
GATE_SDC ?= $(basename $(GATE_ODB)).sdc
GATE_TILE_LIB ?= build/det_node/tile_timing/det_tile_ss.lib
GATE_LOG ?= build/gate_timing/$(basename $(notdir $(GATE_ODB))).log

gate-timing:
	mkdir -p $(dir $(GATE_LOG))
	STAGE_ODB=$(GATE_ODB) STAGE_SDC=$(GATE_SDC) TILE_LIB=$(GATE_TILE_LIB) \
	  $(call layout_session,scripts/gate_timing.tcl,4) > $(GATE_LOG) 2>&1 || { tail -20 $(GATE_LOG); exit 1; }
	grep -E '^(worst slack|gate_timing)' $(GATE_LOG)

# Power at TT of one stage of the top, with the activity of a sign-off run's
# workload on the cells named in the synthesized netlist and parasitics
# estimated from the global routes (or read from POWER_SPEF). A placed
# database of either level takes POWER_ESTIMATE=placement.
POWER_ODB ?= build/det_node/results/asap7/det_node/base/5_1_grt.odb
POWER_NETLIST ?= build/det_node/synth.v
POWER_SIGNOFF ?= build/signoff/det_node
POWER_TILE_LIB ?= build/det_tile/det_tile_tt.lib
POWER_SPEF ?=
POWER_ESTIMATE ?= global_routing
POWER_LOG ?= $(basename $(POWER_ODB))_power.log

stage-power:
	STAGE_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_NETLIST) POWER_SIGNOFF=$(POWER_SIGNOFF) \
	  TILE_LIB=$(POWER_TILE_LIB) POWER_SPEF=$(POWER_SPEF) POWER_ESTIMATE=$(POWER_ESTIMATE) \
	  $(call layout_session,scripts/stage_power.tcl,4) > $(POWER_LOG) 2>&1 || { tail -20 $(POWER_LOG); exit 1; }
	grep '^stage_power' $(POWER_LOG)

# SUPPLY BUMPS
# signoff/det_node_bumps.toml is generated from the routed top by this rule.
bumps: build/det_node/final.def
	$(PYTHON) scripts/bump_sources.py $< signoff/det_node_bumps.toml

# signoff/det_tile_sources.toml, the points where the top's grid lands on the
# tile, is generated from the grid and floorplan scripts by this rule.
tile-sources:
	$(PYTHON) scripts/tile_sources.py --out signoff/det_tile_sources.toml

# SIGN-OFF
# SIGNOFF_ARGS goes to every sign-off run, for example --record or --release.
# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks and the tile clock report. Flat timing, the
# scan shift simulation and the tile's Liberty check come from
# flow/checks.mk, the hand-off constraints and the node's Liberty check from
# flow/views.mk.
# The node's run takes THREADS cores, as the tile's does. With every core,
# the bench builds of its faults check outgrew 48 GB of memory.
signoff-node: node-final
	signoff run signoff/det_node.toml -j $(THREADS) --out build/signoff/det_node $(SIGNOFF_ARGS)

ir-sum:
	$(PYTHON) scripts/ir_sum.py build/signoff/det_node/report.json build/signoff/det_tile/report.json

own-checks: four-state tile-checks node-checks node-fanout ir-sum flat-timing scan-shift liberty-check \
  handoff-sdc-check node-liberty-check spare-check spare-check-fault reset-faults revision-ties \
  revision-ties-routed

# The project's checks build no layout and run side by side, CHECK_JOBS at
# a time. The sign-off runs go one after the other.
CHECK_JOBS = 4

signoff: tile-signoff signoff-node
	$(MAKE) --no-print-directory --output-sync=target -j$(CHECK_JOBS) own-checks tile-clock
	$(MAKE) --no-print-directory census
