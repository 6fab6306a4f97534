PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# HAND-OFF VIEWS
# The abstracts of both levels, both GDS, the final netlists, the parasitics
# at each corner and the constraints of each mode at each corner, from the
# routed databases, with a manifest. The target builds no layout: a missing
# input fails it, and a failed hand-off leaves no folder behind.
HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_RELEASE = 3.0.1
NODE_SIGNOFF_CONFIG = signoff/det_node.toml
HANDOFF_NODE_BUILD = $(NODE_BUILD)
HANDOFF_NODE_RESULTS = $(NODE_RESULTS)
HANDOFF_INPUTS = $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) $(TILE_BUILD)/final.gds $(HANDOFF_NODE_BUILD)/final.gds

.PHONY: handoff handoff-views

handoff: handoff-views

handoff-views: handoff-sdc node-views
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: FAIL, $$input not found"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/det_tile $(HANDOFF)/det_node
	( $(call write_tile_views,$(HANDOFF)/det_tile) ) || { rm -rf $(HANDOFF); exit 1; }
	python3 $(PROJECT_ROOT)/scripts/handoff.py --root $(PROJECT_ROOT) --out $(HANDOFF) \
	  --release $(HANDOFF_RELEASE) --views $(HANDOFF)/det_tile \
	  --view-source $(TILE_VIEW_SOURCE) --view-spef $(TILE_VIEW_SPEF) \
	  --level det_tile $(TILE_BUILD) $(TILE_RESULTS) $(TILE_SIGNOFF) signoff/det_tile.toml \
	  --level det_node $(HANDOFF_NODE_BUILD) $(HANDOFF_NODE_RESULTS) $(NODE_SIGNOFF) $(NODE_SIGNOFF_CONFIG) \
	  --sdc-dir det_tile $(HANDOFF_SDC_DIR_det_tile) --sdc-dir det_node $(HANDOFF_SDC_DIR_det_node) \
	  --node-views $(NODE_VIEWS) --node-view-source $(HANDOFF_DB_det_node) \
	  || { rm -rf $(HANDOFF); exit 1; }
