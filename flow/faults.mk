PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: revision-ties revision-ties-routed

# ID REVISION TIES
# Both ties of each revision pair must be in the node's netlist, with the
# bit read from the tie that gives ID_REVISION and the other tie unloaded.
# The tie-swapped wrong copy of signoff/det_node.toml must fail this check.
# revision-ties-routed checks the routed netlist the same way.
REVISION_NETLIST ?= $(PROJECT_ROOT)/build/det_node/synth.v

revision-ties: $(REVISION_NETLIST)
	python3 $(PROJECT_ROOT)/scripts/revision_ties.py --package $(PROJECT_ROOT)/rtl/det_pkg.sv $<

revision-ties-routed:
	python3 $(PROJECT_ROOT)/scripts/revision_ties.py --package $(PROJECT_ROOT)/rtl/det_pkg.sv \
	  $(NODE_RESULTS)/6_final.v
