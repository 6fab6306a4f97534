PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

include flow/tile.mk
include flow/node.mk

.PHONY: test model bench four-state function tile-ci help

help:
	@echo "make test        checks run on every landing (CI)"
	@echo "make model       reference model tests and cycle table"
	@echo "make bench       every testbench run in the simulator"
	@echo "make four-state  four-state run: no control output unknown after reset"
	@echo "make function    sign-off lock, design and bench checks of the top"
	@echo "make tile-place  tile from RTL through global placement"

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

# SIGN-OFF, FUNCTION
function:
	signoff run signoff/det_node.toml --only lock,design,bench --out build/signoff/function

# CONTINUOUS INTEGRATION
tile-ci: tile-place tile-checks tile-equiv tile-early

test: model function tile-ci
