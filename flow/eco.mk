# RELEASE 1.1 ECO
# The ECO changes the routed node of release 1.0.1. Its RTL, model and bench
# changes stand as patches in eco/, applied here to a copy of the project, so
# the rest of the Makefile still builds release 1.0.1.
ECO_BUILD = $(PROJECT_ROOT)/build/det_node_eco1
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED = $(wildcard $(addprefix $(PROJECT_ROOT)/,design.json rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv \
  model/*.py tests/*.py tools/*.sh))
ECO_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(NODE_RTL))

.PHONY: eco-source eco-synth

# PATCHED COPY
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the node's. Its netlist is the ECO's
# reference for equivalence, and the source of the new gates' structure.
ECO_NETLIST = $(ECO_BUILD)/synth.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export NODE_TILE_LIB = $(TILE_BUILD)/det_tile_ss.lib
$(ECO_NETLIST): $(ECO_SOURCE)/.patched $(NODE_SDC_ALL) $(TOOLS_DIR)/synth_node.tcl $(TILE_VIEWS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(call synthesize,node,$@,$(ECO_RTL) $(NODE_SDC))
