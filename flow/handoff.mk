PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# HAND-OFF VIEWS
# The tile abstract, both GDS, the final netlists, the parasitics at each
# corner and the constraints of each mode, from the routed databases, with a
# manifest. The target builds no layout: a missing input fails it, and a
# failed hand-off leaves no folder behind.
HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_INPUTS = $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) $(TILE_BUILD)/final.gds $(NODE_BUILD)/final.gds

.PHONY: handoff

handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: FAIL, $$input not found"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/det_tile $(HANDOFF)/det_node
	( $(call write_tile_views,$(HANDOFF)/det_tile) ) || { rm -rf $(HANDOFF); exit 1; }
	python3 $(PROJECT_ROOT)/scripts/handoff.py --root $(PROJECT_ROOT) --out $(HANDOFF) --views $(HANDOFF)/det_tile \
	  --view-source $(TILE_VIEW_SOURCE) --view-spef $(TILE_VIEW_SPEF) \
	  --level det_tile $(TILE_BUILD) $(TILE_RESULTS) $(TILE_SIGNOFF) signoff/det_tile.toml \
	  --level det_node $(NODE_BUILD) $(NODE_RESULTS) $(NODE_SIGNOFF) signoff/det_node.toml \
	  || { rm -rf $(HANDOFF); exit 1; }
