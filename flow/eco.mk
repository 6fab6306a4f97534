# RELEASE 2.0.1 ECO
# Release 2.0.1 changes the routed node of release 2.0 in metal alone. Its
# RTL, model and bench changes stand as patches in eco/, applied here to a
# copy of the project, so that the rest of the Makefile still builds
# release 2.0.
ECO_BUILD = $(PROJECT_ROOT)/build/det_node_eco2
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED = $(wildcard $(addprefix $(PROJECT_ROOT)/,design.json rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv \
  tb/formal/* model/*.py tests/*.py tools/*.sh))
ECO_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(NODE_RTL))

.PHONY: eco-source eco-synth

# PATCHED COPY
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(ECO_COPIED) $(PROJECT_ROOT)/scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_design.py $(ECO_SOURCE)/design.json \
	  $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SOURCE)) $(ECO_BUILD)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The node's own script and constraints. Its netlist is the ECO's reference
# for equivalence, and the gates of the change are read from it.
ECO_NETLIST = $(ECO_BUILD)/synth.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export NODE_TILE_LIB = $(TILE_BUILD)/det_tile_ss.lib
$(ECO_NETLIST): $(ECO_SOURCE)/.patched $(NODE_SDC_ALL) $(TOOLS_DIR)/synth_node.tcl $(TILE_VIEWS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(call synthesize,node,$@,$(ECO_RTL) $(NODE_SDC))
