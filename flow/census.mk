PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# AREA AND POWER CENSUS
# The final databases of both levels and their sign-off folders, read from
# CENSUS_BUILD and never written there.
CENSUS_BUILD ?= $(PROJECT_ROOT)/build
CENSUS_OUT ?= $(PROJECT_ROOT)/build/census
CENSUS_THREADS ?= 4
CENSUS_TARGETS ?= $(PROJECT_ROOT)/flow/census_targets.toml
CENSUS_LABEL ?=

census_results = $(CENSUS_BUILD)/$(1)/results/asap7/$(1)/base
CENSUS_SCRIPTS = $(addprefix $(PROJECT_ROOT)/scripts/,census.tcl census.py cell_split.py cell_libraries.tcl)

.PHONY: census census-dumps

# $(call census_dump,TOP,CORNER,BLOCK LIBERTY)
census_dump = mkdir -p $(CENSUS_OUT) && \
  CENSUS_CORNER=$(2) CENSUS_BLOCK_LIBS="$(3)" CENSUS_ODB=$(call census_results,$(1))/6_final.odb \
  CENSUS_SPEF=$(call census_results,$(1))/6_final.spef CENSUS_SDC=$(call census_results,$(1))/6_final.sdc \
  CENSUS_OUT=$(CENSUS_OUT)/$(1)_$(2).tsv \
  $(call layout_session,$(PROJECT_ROOT)/scripts/census.tcl,$(CENSUS_THREADS)) > $(CENSUS_OUT)/$(1)_$(2).log 2>&1 || \
  { grep -v '^\[WARNING' $(CENSUS_OUT)/$(1)_$(2).log | tail -3; exit 1; }; \
  grep '^census' $(CENSUS_OUT)/$(1)_$(2).log

# The dumps are made again on every call, since CENSUS_BUILD may name another
# build than the one that the last call read.
$(CENSUS_OUT)/det_tile_%.tsv: census-dumps $(call census_results,det_tile)/6_final.odb $(CENSUS_SCRIPTS)
	@$(call census_dump,det_tile,$*,)

$(CENSUS_OUT)/det_node_SS.tsv: census-dumps $(call census_results,det_node)/6_final.odb $(CENSUS_SCRIPTS)
	@$(call census_dump,det_node,SS,$(CENSUS_BUILD)/det_tile/det_tile_ss.lib)

# $(call census_tables,TOP,SIGN-OFF FOLDER,TARGETS)
census_tables = $(PYTHON) $(PROJECT_ROOT)/scripts/census.py --top $(1) \
  --setup-dump $(CENSUS_OUT)/$(1)_SS.tsv --synth $(CENSUS_BUILD)/$(1)/synth.v \
  --placed-def $(call census_results,$(1))/3_place.def --logs $(CENSUS_BUILD)/$(1)/logs/asap7/$(1)/base \
  --power $(2)/power/instances.tsv --report $(2)/report.json --activity $(2)/activity \
  --targets $(3) --build $(CENSUS_BUILD) $(if $(CENSUS_LABEL),--label "$(CENSUS_LABEL)") \
  --project $(PROJECT_ROOT) --flow-home $(FLOW_HOME)

# Both tables are written before a missed target fails the census, so that
# a build that misses shows every figure. The node's rated-interval figure
# takes the tile's from the tile's census.
census: $(CENSUS_OUT)/det_tile_SS.tsv $(CENSUS_OUT)/det_tile_FF.tsv $(CENSUS_OUT)/det_node_SS.tsv
	@status=0; \
	$(call census_tables,det_tile,$(CENSUS_BUILD)/signoff/det_tile,$(CENSUS_TARGETS)) \
	  --hold-dump $(CENSUS_OUT)/det_tile_FF.tsv --out $(CENSUS_OUT)/det_tile.rst || status=1; \
	$(call census_tables,det_node,$(CENSUS_BUILD)/signoff/det_node,$(CENSUS_TARGETS)) \
	  --tile-power $(CENSUS_BUILD)/signoff/det_tile/power/instances.tsv \
	  --tile-report $(CENSUS_BUILD)/signoff/det_tile/report.json \
	  --tile-figures $(CENSUS_OUT)/det_tile.json --out $(CENSUS_OUT)/det_node.rst || status=1; \
	exit $$status

# CENSUS FAULTS
# The tile's census is run on damaged copies of its inputs, one fault at a
# time, and each run must stop on its own message: a missing power table, a
# register missing from the netlist (so no rule classifies it), one register
# drawing 1 mW more than the report, a clock tree count changed in the logs,
# a row of the setup repair after the clock tree made unreadable, a clock
# gate enable left out of the activity, and a target file that is missing,
# unreadable, short of a figure or bounds the leakage below the measured
# figure. The undamaged inputs with loose targets must pass first, so that
# each fault is what stops its run.
CENSUS_FAULT = $(CENSUS_OUT)/fault
CENSUS_FAULT_TARGETS = $(PROJECT_ROOT)/tests/census
TILE_SIGNOFF_IN = $(CENSUS_BUILD)/signoff/det_tile
TILE_LOGS_IN = $(CENSUS_BUILD)/det_tile/logs/asap7/det_tile/base

.PHONY: census-fault

# $(call census_run,NAME,NETLIST,LOGS,POWER,ACTIVITY,TARGETS)
census_run = $(PYTHON) $(PROJECT_ROOT)/scripts/census.py --top det_tile \
  --setup-dump $(CENSUS_OUT)/det_tile_SS.tsv --hold-dump $(CENSUS_OUT)/det_tile_FF.tsv --synth $(2) \
  --placed-def $(call census_results,det_tile)/3_place.def --logs $(3) --power $(4) \
  --report $(TILE_SIGNOFF_IN)/report.json --activity $(5) --targets $(6) --build $(CENSUS_BUILD) \
  --project $(PROJECT_ROOT) --flow-home $(FLOW_HOME) --out $(CENSUS_FAULT)/$(1).rst > $(CENSUS_FAULT)/$(1).txt 2>&1

# $(call census_fault,NAME,MESSAGE,NETLIST,LOGS,POWER,ACTIVITY,TARGETS)
census_fault = $(call census_run,$(1),$(3),$(4),$(5),$(6),$(7)) && \
  { echo "census-fault: $(1) passed, the census must fail on it"; exit 1; }; \
  grep -q "$(2)" $(CENSUS_FAULT)/$(1).txt || { cat $(CENSUS_FAULT)/$(1).txt; exit 1; }; \
  echo "census-fault: $(1) stops it: $$(grep FAIL $(CENSUS_FAULT)/$(1).txt)"

census-fault: $(CENSUS_OUT)/det_tile_SS.tsv $(CENSUS_OUT)/det_tile_FF.tsv
	@rm -rf $(CENSUS_FAULT) && mkdir -p $(CENSUS_FAULT)/logs $(CENSUS_FAULT)/repair_logs $(CENSUS_FAULT)/activity
	@sed '0,/\$$_DFF_P_ *(/{/\$$_DFF_P_ *(/d}' $(CENSUS_BUILD)/det_tile/synth.v > $(CENSUS_FAULT)/synth.v
	@awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^(DFF|SDF)/ {$$6 += 0.001; done = 1} 1' \
	  $(TILE_SIGNOFF_IN)/power/instances.tsv > $(CENSUS_FAULT)/instances.tsv
	@cp $(TILE_LOGS_IN)/*.log $(CENSUS_FAULT)/logs
	@sed -i -E 's/(CTS-0018\]\s+Created )([0-9]+)/\11\2/' $(CENSUS_FAULT)/logs/4_1_cts.log
	@cp $(TILE_LOGS_IN)/*.log $(CENSUS_FAULT)/repair_logs
	@sed -i -E '0,/^ +2[a-z?]* \|/s/^( +2[a-z?]* \|.*\| +)(-?[0-9.]+)( \| +[0-9]+ \| \S+ *)$$/\1n\/a\3/' \
	  $(CENSUS_FAULT)/repair_logs/4_1_cts.log
	@cp $(TILE_SIGNOFF_IN)/activity/run.log $(TILE_SIGNOFF_IN)/activity/run.log.cmd $(CENSUS_FAULT)/activity
	@grep -v 'u_cg_s3\.u_icg\.ENA' $(TILE_SIGNOFF_IN)/activity/activity.tcl > $(CENSUS_FAULT)/activity/activity.tcl
	@$(call census_run,undamaged,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml) || \
	  { cat $(CENSUS_FAULT)/undamaged.txt; echo "census-fault: the undamaged inputs fail"; exit 1; }
	@echo "census-fault: the undamaged inputs pass with loose targets"
	@$(call census_fault,missing,not found,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(CENSUS_FAULT)/none.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,unclassified,no rule classifies,$(CENSUS_FAULT)/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,power,power adds up to,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(CENSUS_FAULT)/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,logs,the logs give,$(CENSUS_BUILD)/det_tile/synth.v,$(CENSUS_FAULT)/logs,$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,repair-row,of the setup repair is not understood,$(CENSUS_BUILD)/det_tile/synth.v,$(CENSUS_FAULT)/repair_logs,$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,enable-duty,no enable duty for u_cg_s3,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(CENSUS_FAULT)/activity,$(CENSUS_FAULT_TARGETS)/targets_met.toml)
	@$(call census_fault,targets-missing,not found,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT)/none.toml)
	@$(call census_fault,targets-unreadable,cannot be read,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_broken.toml)
	@$(call census_fault,targets-figure,gives no number det_tile.repair_area_um2,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_no_figure.toml)
	@$(call census_fault,targets-leakage,misses its targets: leakage at TT,$(CENSUS_BUILD)/det_tile/synth.v,$(TILE_LOGS_IN),$(TILE_SIGNOFF_IN)/power/instances.tsv,$(TILE_SIGNOFF_IN)/activity,$(CENSUS_FAULT_TARGETS)/targets_leakage_low.toml)
