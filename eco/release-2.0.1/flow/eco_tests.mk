# RELEASE 2.0.1 ECO CHECKS
# The model tests, the benches and the proofs run in the patched copy.
.PHONY: eco-model eco-model-k eco-bench eco-bench12 eco-formal eco-function eco-fault-patches eco-faults

eco-model: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# One model test or a few, by pytest's -k expression in TEST.
eco-model-k: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py -k '$(TEST)'

eco-bench: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && tools/bench.sh

eco-bench12: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && tools/bench.sh det_node_12_tb

# Both sets of proofs run, whichever fails first.
eco-formal: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && { bash tb/formal/err_count.sh; count=$$?; bash tb/formal/err_lost.sh && exit $$count; }

eco-function: $(ECO_SOURCE)/.patched
	signoff run signoff/det_node_eco2.toml --only lock,design,bench --out $(PROJECT_ROOT)/build/signoff/eco2_function $(SIGNOFF_ARGS)

# WRONG COPIES
# Each wrong copy in tests/faults/err_lost is a change to one patch in eco/,
# made by scripts/eco_fault_patches.py from tests/faults/err_lost/copies.toml.
eco-fault-patches:
	$(PYTHON) scripts/eco_fault_patches.py

# Every copy is planted in a copy of the project of its own, whose patched
# copy make eco-source then builds, and must fail the check named in its
# rule. A rule also fails when the check could not run, since the text that
# it looks for is then missing.
ECO_FAULT_BUILD = $(PROJECT_ROOT)/build/eco_faults
ECO_FAULT_NAMES = $(basename $(notdir $(wildcard $(PROJECT_ROOT)/tests/faults/err_lost/*.patch)))

eco-faults: $(addprefix eco-fault-,$(ECO_FAULT_NAMES))

# $(1) fault
define eco_fault_copy
rm -rf $(ECO_FAULT_BUILD)/$(1)
mkdir -p $(ECO_FAULT_BUILD)/$(1)
cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_FAULT_BUILD)/$(1)
patch -d $(ECO_FAULT_BUILD)/$(1) -p1 --no-backup-if-mismatch --quiet < $(PROJECT_ROOT)/tests/faults/err_lost/$(1).patch
$(MAKE) --no-print-directory -C $(ECO_FAULT_BUILD)/$(1) eco-source > $(ECO_FAULT_BUILD)/$(1)/source.log 2>&1
endef

# $(1) fault, $(2) model test that must fail
define eco_fault_model
-$(MAKE) --no-print-directory -C $(ECO_FAULT_BUILD)/$(1) eco-model-k TEST=$(2) > $(ECO_FAULT_BUILD)/$(1)/model.log 2>&1
grep 'FAILED tests/test_model.py::$(2)' $(ECO_FAULT_BUILD)/$(1)/model.log
endef

# $(1) fault, $(2) proof job that must fail
define eco_fault_formal
-$(MAKE) --no-print-directory -C $(ECO_FAULT_BUILD)/$(1) eco-formal > $(ECO_FAULT_BUILD)/$(1)/formal.log 2>&1
grep 'formal: $(2) ended FAIL' $(ECO_FAULT_BUILD)/$(1)/formal.log
endef

# $(1) fault, $(2) run of det_node_tb, as a test name, $(3) error text that
# must appear in its log. The patched copy's bench list is cut to that run.
define eco_fault_bench
cd $(ECO_FAULT_BUILD)/$(1)/build/det_node_eco2/source && $(PYTHON) -c 'import json, sys; \
  design = json.load(open("design.json")); design["bench"]["plusargs"] = ["+test=" + sys.argv[1]]; \
  json.dump(design, open("design.json", "w"), indent=2)' $(2)
-cd $(ECO_FAULT_BUILD)/$(1)/build/det_node_eco2/source && tools/bench.sh det_node_tb > $(ECO_FAULT_BUILD)/$(1)/bench.log 2>&1
grep 'FAIL det_node_tb test=$(2) ' $(ECO_FAULT_BUILD)/$(1)/bench.log
grep -m 1 '$(3)' $(ECO_FAULT_BUILD)/$(1)/build/det_node_eco2/source/build/bench/det_node_tb.test-$(2).log
endef

# $(1) fault, $(2) error text that the 12-tile bench must print
define eco_fault_bench12
-$(MAKE) --no-print-directory -C $(ECO_FAULT_BUILD)/$(1) eco-bench12 > $(ECO_FAULT_BUILD)/$(1)/bench12.log 2>&1
grep -m 1 '$(2)' $(ECO_FAULT_BUILD)/$(1)/bench12.log
endef

# RTL
eco-fault-rtl-never-set:
	$(call eco_fault_copy,rtl-never-set)
	$(call eco_fault_formal,rtl-never-set,err_lost_every_edge.sby)
	$(call eco_fault_bench,rtl-never-set,framing,STATUS.err_lost after the first uncounted event read 0)

eco-fault-rtl-set-at-limit:
	$(call eco_fault_copy,rtl-set-at-limit)
	$(call eco_fault_formal,rtl-set-at-limit,err_lost_every_edge.sby)
	$(call eco_fault_bench,rtl-set-at-limit,framing,STATUS.err_lost after ERR_COUNT reached 0xFFFF read 1)

eco-fault-rtl-clear-ignored:
	$(call eco_fault_copy,rtl-clear-ignored)
	$(call eco_fault_formal,rtl-clear-ignored,err_lost_clear.sby)
	$(call eco_fault_bench,rtl-clear-ignored,framing,STATUS.err_lost after CLEAR read 1)

eco-fault-rtl-write-ignored:
	$(call eco_fault_copy,rtl-write-ignored)
	$(call eco_fault_formal,rtl-write-ignored,err_lost_clear.sby)
	$(call eco_fault_bench,rtl-write-ignored,framing,STATUS.err_lost after a write of 1 to bit 6 read 1)

eco-fault-rtl-write-bit-5:
	$(call eco_fault_copy,rtl-write-bit-5)
	$(call eco_fault_formal,rtl-write-bit-5,err_lost_every_edge.sby)
	$(call eco_fault_bench,rtl-write-bit-5,framing,STATUS.err_lost after a write of STATUS with bit 6 at 0 read 0)

eco-fault-rtl-any-access-clears:
	$(call eco_fault_copy,rtl-any-access-clears)
	$(call eco_fault_bench,rtl-any-access-clears,framing,STATUS.err_lost after a write of 0x40 to RB_COUNT read 0)

eco-fault-rtl-clear-wins:
	$(call eco_fault_copy,rtl-clear-wins)
	$(call eco_fault_formal,rtl-clear-wins,err_lost_clear.sby)
	grep 'formal: err_lost_cover.sby ended FAIL' $(ECO_FAULT_BUILD)/rtl-clear-wins/formal.log

eco-fault-rtl-start-clears:
	$(call eco_fault_copy,rtl-start-clears)
	$(call eco_fault_formal,rtl-start-clears,err_lost_start.sby)
	$(call eco_fault_bench,rtl-start-clears,framing,STATUS.err_lost after a START written while busy read 0)

eco-fault-rtl-reset-keeps:
	$(call eco_fault_copy,rtl-reset-keeps)
	$(call eco_fault_formal,rtl-reset-keeps,err_lost_every_edge.sby)
	$(call eco_fault_bench,rtl-reset-keeps,framing,STATUS.err_lost after a core reset read 1)

eco-fault-rtl-read-after-set:
	$(call eco_fault_copy,rtl-read-after-set)
	$(call eco_fault_formal,rtl-read-after-set,err_lost_read.sby)

eco-fault-rtl-wrong-bit:
	$(call eco_fault_copy,rtl-wrong-bit)
	$(call eco_fault_formal,rtl-wrong-bit,err_lost_read.sby)
	$(call eco_fault_bench,rtl-wrong-bit,framing,bits 31:7 set)

eco-fault-rtl-revision-two:
	$(call eco_fault_copy,rtl-revision-two)
	$(call eco_fault_bench,rtl-revision-two,regs,ID read 5a0d0210)
	$(call eco_fault_bench12,rtl-revision-two,ID read 5a0d020c)

# MODEL
eco-fault-model-never-set:
	$(call eco_fault_copy,model-never-set)
	$(call eco_fault_model,model-never-set,test_err_lost_set_by_the_first_uncounted_event)

eco-fault-model-set-at-limit:
	$(call eco_fault_copy,model-set-at-limit)
	$(call eco_fault_model,model-set-at-limit,test_err_lost_not_set_by_reaching_the_limit)

eco-fault-model-stream-at-limit:
	$(call eco_fault_copy,model-stream-at-limit)
	$(call eco_fault_model,model-stream-at-limit,test_err_lost_not_set_by_reaching_the_limit)

eco-fault-model-not-sticky:
	$(call eco_fault_copy,model-not-sticky)
	$(call eco_fault_model,model-not-sticky,test_err_lost_sticks)

eco-fault-model-clear-ignored:
	$(call eco_fault_copy,model-clear-ignored)
	$(call eco_fault_model,model-clear-ignored,test_err_lost_cleared_by_clear)

eco-fault-model-write-ignored:
	$(call eco_fault_copy,model-write-ignored)
	$(call eco_fault_model,model-write-ignored,test_err_lost_cleared_by_a_write_of_one)

eco-fault-model-any-write-clears:
	$(call eco_fault_copy,model-any-write-clears)
	$(call eco_fault_model,model-any-write-clears,test_err_lost_kept_by_writes_of_other_bits)

eco-fault-model-clear-wins:
	$(call eco_fault_copy,model-clear-wins)
	$(call eco_fault_model,model-clear-wins,test_err_lost_set_wins_over_a_clear)

eco-fault-model-start-clears:
	$(call eco_fault_copy,model-start-clears)
	$(call eco_fault_model,model-start-clears,test_err_lost_kept_by_start)

eco-fault-model-start-hides-set:
	$(call eco_fault_copy,model-start-hides-set)
	$(call eco_fault_model,model-start-hides-set,test_err_lost_set_at_the_edge_of_start)

eco-fault-model-reset-keeps:
	$(call eco_fault_copy,model-reset-keeps)
	$(call eco_fault_model,model-reset-keeps,test_err_lost_cleared_by_reset)

eco-fault-model-read-after-set:
	$(call eco_fault_copy,model-read-after-set)
	$(call eco_fault_model,model-read-after-set,test_err_lost_read_at_a_set)

eco-fault-model-wrong-bit:
	$(call eco_fault_copy,model-wrong-bit)
	$(call eco_fault_model,model-wrong-bit,test_err_lost_set_by_the_first_uncounted_event)
	$(call eco_fault_model,model-wrong-bit,test_err_lost_cleared_by_a_write_of_one)

eco-fault-model-revision-two:
	$(call eco_fault_copy,model-revision-two)
	$(call eco_fault_model,model-revision-two,test_id)
