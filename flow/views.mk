PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEW_THREADS ?= 2
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: handoff-sdc handoff-sdc-check node-views node-liberty-check

# HAND-OFF CONSTRAINTS
# Each mode of each level at each corner, with every port budget resolved to
# a number against the clock ports. Each file is written in a session of its
# own from the routed database and the parasitics of the level's sign-off
# run, since the budgets follow that corner's clock tree. The project's
# constraints stay the sign-off's.
HANDOFF_LEVELS = det_tile det_node
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(level)-$(mode)-$(corner))))

HANDOFF_SDC_DIR_det_tile = $(TILE_BUILD)/handoff_sdc
HANDOFF_SDC_DIR_det_node = $(NODE_BUILD)/handoff_sdc
HANDOFF_DB_det_tile = $(TILE_RESULTS)/6_final.odb
HANDOFF_DB_det_node = $(NODE_RESULTS)/6_final.odb
HANDOFF_NETLIST_det_tile = $(TILE_ROUTED_NETLIST)
HANDOFF_NETLIST_det_node = $(NODE_ROUTED_NETLIST)
handoff_spef_det_tile = $(call tile_routed_spef,$(1))
handoff_spef_det_node = $(call node_routed_spef,$(1))
handoff_libs_det_tile =
handoff_libs_det_node = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(TILE_BUILD)/det_tile_$(1).lib
# $(call handoff_source,LEVEL,MODE,CORNER): the constraints as the level's
# sign-off run applied them
HANDOFF_SIGNOFF_det_tile = $(TILE_SIGNOFF)
HANDOFF_SIGNOFF_det_node = $(NODE_SIGNOFF)
handoff_source = $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(call upper,$(3))/effective.sdc

handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_mode = $(word 2,$(subst -, ,$(1)))
handoff_corner = $(word 3,$(subst -, ,$(1)))
# $(call handoff_sdc_file,LEVEL,MODE,CORNER)
handoff_sdc_file = $(HANDOFF_SDC_DIR_$(1))/$(1)_$(2)_$(3).sdc

.PHONY: $(HANDOFF_SDC_RUNS)

handoff-sdc: $(HANDOFF_SDC_RUNS)

$(HANDOFF_SDC_RUNS): handoff-sdc-%:
	@level=$(call handoff_level,$*); mode=$(call handoff_mode,$*); corner=$(call handoff_corner,$*); \
	mkdir -p $(HANDOFF_SDC_DIR_$(call handoff_level,$*)); \
	log=$(HANDOFF_SDC_DIR_$(call handoff_level,$*))/$${level}_$${mode}_$${corner}.log; \
	VIEW_DESIGN=$$level VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	  VIEW_DB=$(HANDOFF_DB_$(call handoff_level,$*)) \
	  VIEW_SPEF=$(call handoff_spef_$(call handoff_level,$*),$(call upper,$(call handoff_corner,$*))) \
	  VIEW_LIBS="$(call handoff_libs_$(call handoff_level,$*),$(call handoff_corner,$*))" \
	  VIEW_SDC=$(call handoff_source,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*)) \
	  VIEW_OUT=$(call handoff_sdc_file,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*)) \
	  $(PNR_EXE) -exit -no_splash -threads $(VIEW_THREADS) $(PROJECT_ROOT)/flow/handoff_sdc.tcl > $$log 2>&1; \
	status=$$?; grep '^handoff_sdc: .*written' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^\[WARNING' $$log | tail -3; echo "$@ failed, see $$log"; exit 1; fi

# HAND-OFF CONSTRAINTS AGAINST THE PROJECT'S
# The routed level is timed once with the project's constraints as its
# sign-off run applied them and once with the hand-off file, and the worst
# setup and hold slack at every port must agree within 0.05 ps, the rounding
# of the written values. Both sessions leave out the credit for clock
# buffers shared with the reference register, which only the project's
# constraints can give.
HANDOFF_CHECK_RUNS = $(patsubst handoff-sdc-%,handoff-sdc-check-%,$(HANDOFF_SDC_RUNS))
HANDOFF_CHECK_BUILD = $(CHECKS_BUILD)/handoff_sdc
HANDOFF_TOLERANCE_PS = 0.05

.PHONY: $(HANDOFF_CHECK_RUNS)

handoff-sdc-check: $(HANDOFF_CHECK_RUNS)

# $(call port_slacks,LEVEL,CORNER,SDC files,TABLE,other variables)
port_slacks = PORT_DESIGN=$(strip $(1)) PORT_CORNER=$(strip $(2)) PORT_SDC="$(strip $(3))" \
  PORT_TABLE=$(strip $(4)) $(5) \
  $(PNR_EXE) -exit -no_splash -threads $(VIEW_THREADS) $(PROJECT_ROOT)/scripts/port_slacks.tcl \
  > $(basename $(strip $(4))).log 2>&1 || { grep -v '^\[WARNING' $(basename $(strip $(4))).log | tail -3; \
  echo "port slacks failed, see $(basename $(strip $(4))).log"; exit 1; }

$(HANDOFF_CHECK_RUNS): handoff-sdc-check-%: handoff-sdc-%
	@mkdir -p $(HANDOFF_CHECK_BUILD)
	@$(foreach side,project handoff,$(call port_slacks,$(call handoff_level,$*),$(call upper,$(call handoff_corner,$*)),\
	  $(if $(filter project,$(side)),\
	    $(call handoff_source,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*)),\
	    $(call handoff_sdc_file,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*))),\
	  $(HANDOFF_CHECK_BUILD)/$*-$(side).tsv,\
	  $(if $(filter project,$(side)),PORT_SDC_TIME_UNIT=ns) \
	  PORT_VIEW=layout PORT_CRPR=0 PORT_NETLIST=$(HANDOFF_NETLIST_$(call handoff_level,$*)) \
	  PORT_SPEF=$(call handoff_spef_$(call handoff_level,$*),$(call upper,$(call handoff_corner,$*))) \
	  PORT_TILE_LIB=$(TILE_BUILD)/det_tile_$(call handoff_corner,$*).lib);)
	@python3 $(PROJECT_ROOT)/scripts/compare_port_slacks.py --name handoff_sdc --label "$*" \
	  --optimism-ps $(HANDOFF_TOLERANCE_PS) --pessimism-ps $(HANDOFF_TOLERANCE_PS) \
	  $(HANDOFF_CHECK_BUILD)/$*-project.tsv $(HANDOFF_CHECK_BUILD)/$*-handoff.tsv

# NODE VIEWS
# The node's LEF and its Liberty at each corner, each Liberty written in a
# session with one corner loaded, from the functional mode's hand-off
# constraints of that corner.
NODE_VIEWS = $(NODE_BUILD)/views

node-views: $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-det_node-func-$(corner))
	rm -rf $(NODE_VIEWS).part
	mkdir -p $(NODE_VIEWS).part
	@for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_DB_det_node) VIEW_DIR=$(NODE_VIEWS).part \
	  VIEW_SPEF=$$(case $$corner in ss) echo $(call node_routed_spef,SS);; tt) echo $(call node_routed_spef,TT);; \
	    ff) echo $(call node_routed_spef,FF);; esac) \
	  VIEW_TILE_LIB=$(TILE_BUILD)/det_tile_$$corner.lib \
	  VIEW_SDC=$(HANDOFF_SDC_DIR_det_node)/det_node_func_$$corner.sdc \
	  VIEW_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
	  $(PNR_EXE) -exit -no_splash -threads $(VIEW_THREADS) $(PROJECT_ROOT)/flow/node_views.tcl \
	    > $(NODE_VIEWS).part/views_$$corner.log 2>&1 || \
	    { grep -v '^\[WARNING' $(NODE_VIEWS).part/views_$$corner.log | tail -5; exit 1; }; \
	  grep '^node_views' $(NODE_VIEWS).part/views_$$corner.log; \
	done
	rm -rf $(NODE_VIEWS)
	mv $(NODE_VIEWS).part $(NODE_VIEWS)

# NODE LIBERTY AGAINST FLAT TIMING
# The node's port arcs in the functional mode, timed once through its
# Liberty model and once through its netlist with the tiles' netlists and
# every level's parasitics, from the same hand-off constraints. Setup and
# hold at every port are compared at SS and FF. A model that reads better
# than the netlist hides a miss, and we allow 10 ps, the hold margin to
# which the node is repaired. A model that reads worse costs the chip
# margin, and we allow 10 ps there too, since the model's arcs start at the
# clock port and leave no tree uncredited.
NODE_LIBERTY_BUILD = $(CHECKS_BUILD)/node_liberty
NODE_LIBERTY_OPTIMISM_PS = 10
NODE_LIBERTY_PESSIMISM_PS = 10
NODE_LIBERTY_RUNS = $(addprefix node-liberty-check-,SS FF)

.PHONY: $(NODE_LIBERTY_RUNS)

node-liberty-check: $(NODE_LIBERTY_RUNS)

$(NODE_LIBERTY_RUNS): node-liberty-check-%: node-views
	@mkdir -p $(NODE_LIBERTY_BUILD)
	@$(call port_slacks,det_node,$*,$(call handoff_sdc_file,det_node,func,$(call lower,$*)),\
	  $(NODE_LIBERTY_BUILD)/liberty-$*.tsv,PORT_VIEW=liberty PORT_NETLIST=$(NODE_ROUTED_NETLIST) \
	  PORT_MODEL_LIB=$(NODE_VIEWS)/det_node_$(call lower,$*).lib)
	@$(call port_slacks,det_node,$*,$(call handoff_sdc_file,det_node,func,$(call lower,$*)),\
	  $(NODE_LIBERTY_BUILD)/flat-$*.tsv,PORT_VIEW=flat PORT_NETLIST=$(NODE_ROUTED_NETLIST) \
	  PORT_SPEF=$(call node_routed_spef,$*) PORT_TILE_NETLIST=$(TILE_ROUTED_NETLIST) \
	  PORT_TILE_SPEF=$(call tile_routed_spef,$*))
	@python3 $(PROJECT_ROOT)/scripts/compare_port_slacks.py --name node_liberty --label "$*" \
	  --optimism-ps $(NODE_LIBERTY_OPTIMISM_PS) --pessimism-ps $(NODE_LIBERTY_PESSIMISM_PS) \
	  $(NODE_LIBERTY_BUILD)/flat-$*.tsv $(NODE_LIBERTY_BUILD)/liberty-$*.tsv

# CREDIT LEFT OUT OF THE HAND-OFF CONSTRAINTS
# A report rather than a check: the node's functional mode timed with the
# credit for shared clock buffers, once from the sign-off run's record and
# once from the hand-off file. The hand-off file must never read better.
HANDOFF_CREDIT_RUNS = $(addprefix handoff-sdc-credit-,ss ff)

.PHONY: handoff-sdc-credit $(HANDOFF_CREDIT_RUNS)

handoff-sdc-credit: $(HANDOFF_CREDIT_RUNS)

$(HANDOFF_CREDIT_RUNS): handoff-sdc-credit-%: handoff-sdc-det_node-func-%
	@mkdir -p $(HANDOFF_CHECK_BUILD)
	@$(foreach side,project handoff,$(call port_slacks,det_node,$(call upper,$*),\
	  $(if $(filter project,$(side)),$(call handoff_source,det_node,func,$*),$(call handoff_sdc_file,det_node,func,$*)),\
	  $(HANDOFF_CHECK_BUILD)/credit-$*-$(side).tsv,\
	  $(if $(filter project,$(side)),PORT_SDC_TIME_UNIT=ns) PORT_VIEW=layout PORT_CRPR=1 \
	  PORT_NETLIST=$(NODE_ROUTED_NETLIST) PORT_SPEF=$(call node_routed_spef,$(call upper,$*)) \
	  PORT_TILE_LIB=$(TILE_BUILD)/det_tile_$*.lib);)
	@python3 $(PROJECT_ROOT)/scripts/compare_port_slacks.py --name handoff_credit --label "det_node func $(call upper,$*)" \
	  --optimism-ps $(HANDOFF_TOLERANCE_PS) --pessimism-ps 1000 \
	  $(HANDOFF_CHECK_BUILD)/credit-$*-project.tsv $(HANDOFF_CHECK_BUILD)/credit-$*-handoff.tsv
