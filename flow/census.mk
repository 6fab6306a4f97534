PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# AREA AND POWER CENSUS
# The final databases of both levels and their sign-off folders, read from
# CENSUS_BUILD and never written there.
CENSUS_BUILD ?= $(PROJECT_ROOT)/build
CENSUS_OUT ?= $(PROJECT_ROOT)/build/census
CENSUS_THREADS ?= 4

census_results = $(CENSUS_BUILD)/$(1)/results/asap7/$(1)/base
CENSUS_SCRIPTS = $(addprefix $(PROJECT_ROOT)/scripts/,census.tcl census.py cell_split.py cell_libraries.tcl)

.PHONY: census

census: $(CENSUS_OUT)/det_tile.rst $(CENSUS_OUT)/det_node.rst

# $(call census_dump,TOP,CORNER,BLOCK LIBERTY)
census_dump = mkdir -p $(CENSUS_OUT) && \
  CENSUS_CORNER=$(2) CENSUS_BLOCK_LIBS="$(3)" CENSUS_ODB=$(call census_results,$(1))/6_final.odb \
  CENSUS_SPEF=$(call census_results,$(1))/6_final.spef CENSUS_SDC=$(call census_results,$(1))/6_final.sdc \
  CENSUS_OUT=$(CENSUS_OUT)/$(1)_$(2).tsv \
  $(call layout_session,$(PROJECT_ROOT)/scripts/census.tcl,$(CENSUS_THREADS)) > $(CENSUS_OUT)/$(1)_$(2).log 2>&1 || \
  { grep -v '^\[WARNING' $(CENSUS_OUT)/$(1)_$(2).log | tail -3; exit 1; }; \
  grep '^census' $(CENSUS_OUT)/$(1)_$(2).log

$(CENSUS_OUT)/det_tile_%.tsv: $(call census_results,det_tile)/6_final.odb $(CENSUS_SCRIPTS)
	@$(call census_dump,det_tile,$*,)

$(CENSUS_OUT)/det_node_SS.tsv: $(call census_results,det_node)/6_final.odb $(CENSUS_SCRIPTS)
	@$(call census_dump,det_node,SS,$(CENSUS_BUILD)/det_tile/det_tile_ss.lib)

# $(call census_tables,TOP,SIGN-OFF FOLDER)
census_tables = $(PYTHON) $(PROJECT_ROOT)/scripts/census.py --top $(1) \
  --setup-dump $(CENSUS_OUT)/$(1)_SS.tsv --synth $(CENSUS_BUILD)/$(1)/synth.v \
  --placed-def $(call census_results,$(1))/3_place.def --logs $(CENSUS_BUILD)/$(1)/logs/asap7/$(1)/base \
  --power $(2)/power/instances.tsv --report $(2)/report.json \
  --project $(PROJECT_ROOT) --flow-home $(FLOW_HOME) --out $@

$(CENSUS_OUT)/det_tile.rst: $(CENSUS_OUT)/det_tile_SS.tsv $(CENSUS_OUT)/det_tile_FF.tsv
	$(call census_tables,det_tile,$(CENSUS_BUILD)/signoff/det_tile) --hold-dump $(CENSUS_OUT)/det_tile_FF.tsv

$(CENSUS_OUT)/det_node.rst: $(CENSUS_OUT)/det_node_SS.tsv
	$(call census_tables,det_node,$(CENSUS_BUILD)/signoff/det_node) \
	  --tile-power $(CENSUS_BUILD)/signoff/det_tile/power/instances.tsv \
	  --tile-report $(CENSUS_BUILD)/signoff/det_tile/report.json
