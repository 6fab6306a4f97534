PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

include flow/tile.mk
include flow/node.mk
include flow/checks.mk

.PHONY: test model bench bench12 four-state function mutants tile-ci node-ci help pictures bumps signoff signoff-node ir-sum own-checks handoff

help:
	@echo "make test        checks run on every landing (CI)"
	@echo "make model       reference model tests and cycle table"
	@echo "make bench       every testbench run in the simulator"
	@echo "make four-state  four-state run: no control output unknown after reset"
	@echo "make function    sign-off lock, design, bench and coverage checks of the top"
	@echo "make mutants     sign-off mutation check of the testbench"
	@echo "make tile-ci     tile through global placement, its checks, equivalence, early sign-off"
	@echo "make node-ci     top through global placement, its checks, early sign-off"
	@echo "make pictures    layout pictures in doc/images"

# REFERENCE MODEL
model:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/det_schedule.py --tiles 16
	$(PYTHON) model/det_schedule.py --tiles 12

# SIMULATION
bench:
	tools/bench.sh

four-state:
	tools/four_state.sh

# The 12-tile bench overrides NUM_TILES, which the sign-off command's
# mutation runs cannot follow, so it runs here rather than as an extra bench.
bench12:
	tools/bench.sh det_node_12_tb

# SIGN-OFF, FUNCTION
function:
	signoff run signoff/det_node.toml --only lock,design,bench,coverage --out build/signoff/function

mutants:
	signoff run signoff/det_node.toml --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
tile-ci: tile-place tile-checks tile-equiv tile-early

node-ci: node-place node-checks node-fanout node-early

test: model function bench12 mutants tile-ci node-ci

# PICTURES
# The layout pictures in doc/images are made by this rule from the placed DEF.
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py doc/images/det_tile_placed.png 400 \
	  build/det_tile/results/asap7/det_tile/base/3_place.def $(PICTURE_LEFS)
	$(PICTURE_PYTHON) scripts/layout_picture.py doc/images/det_tile_routed.png 400 \
	  build/det_tile/final.def $(PICTURE_LEFS)
	$(PICTURE_PYTHON) scripts/layout_picture.py doc/images/det_node_placed.png 300 \
	  build/det_node/results/asap7/det_node/base/3_place.def $(PICTURE_LEFS) build/det_tile/det_tile.lef
	$(PICTURE_PYTHON) scripts/layout_picture.py doc/images/det_node_routed.png 400 \
	  build/det_node/final.def $(PICTURE_LEFS) build/det_tile/det_tile.lef

# SUPPLY BUMPS
# signoff/det_node_bumps.toml is generated from the routed top by this rule.
bumps: build/det_node/final.def
	$(PYTHON) scripts/bump_sources.py $< signoff/det_node_bumps.toml

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks. Flat timing and the scan shift simulation
# come from flow/checks.mk.
signoff-node: node-final
	signoff run signoff/det_node.toml --out build/signoff/det_node

ir-sum:
	$(PYTHON) scripts/ir_sum.py build/signoff/det_node/report.json build/signoff/det_tile/report.json

own-checks: four-state tile-checks node-checks node-fanout ir-sum flat-timing scan-shift

signoff: tile-signoff signoff-node own-checks

# HAND-OFF VIEWS
# The tile abstract, both GDS, netlists and parasitics, and the constraints.
HANDOFF = build/handoff

handoff: tile-final tile-views node-final
	mkdir -p $(HANDOFF)
	cp build/det_tile/det_tile.lef build/det_tile/det_tile_ss.lib build/det_tile/det_tile_tt.lib \
	  build/det_tile/det_tile_ff.lib $(HANDOFF)/
	cp build/det_tile/final.gds $(HANDOFF)/det_tile.gds
	cp build/det_node/final.gds $(HANDOFF)/det_node.gds
	cp build/det_tile/results/asap7/det_tile/base/6_final.v $(HANDOFF)/det_tile.v
	cp build/det_node/results/asap7/det_node/base/6_final.v $(HANDOFF)/det_node.v
	cp build/det_tile/results/asap7/det_tile/base/6_final.spef $(HANDOFF)/det_tile.spef
	cp build/det_node/results/asap7/det_node/base/6_final.spef $(HANDOFF)/det_node.spef
	cp constraints/*.sdc $(HANDOFF)/
