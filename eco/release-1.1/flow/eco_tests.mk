# RELEASE 1.1 ECO CHECKS
# The model tests, the bench and the ERR_COUNT proofs run in the patched copy.
# Every wrong copy in eco/faults is applied on top of all ECO patches in a
# copy of its own, and must fail the check named in its rule below.
ECO_FAULT_BUILD = $(PROJECT_ROOT)/build/eco_faults
ECO_FAULT_NAMES = $(basename $(notdir $(wildcard $(PROJECT_ROOT)/eco/faults/*.patch)))

.PHONY: eco-model eco-bench eco-formal eco-faults

eco-model: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco-bench: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && tools/bench.sh

eco-formal: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && bash tb/formal/err_count.sh

# WRONG COPIES
# A rule fails when its wrong copy passes, or when the check could not run,
# since the text that it looks for is then missing as well.
eco-faults: $(addprefix eco-fault-,$(ECO_FAULT_NAMES))

# $(1) fault
define fault_copy
rm -rf $(ECO_FAULT_BUILD)/$(1)
mkdir -p $(ECO_FAULT_BUILD)/$(1)
cd $(PROJECT_ROOT) && tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_FAULT_BUILD)/$(1)
for patch in $(ECO_PATCHES) $(PROJECT_ROOT)/eco/faults/$(1).patch; do \
  patch -d $(ECO_FAULT_BUILD)/$(1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
done
endef

# $(1) fault, $(2) model test that must fail
define fault_model
cd $(ECO_FAULT_BUILD)/$(1) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py -k $(2) > model.log 2>&1; \
  grep 'FAILED tests/test_model.py::$(2)' $(ECO_FAULT_BUILD)/$(1)/model.log
endef

# $(1) fault, $(2) bench runs of det_node_tb, as test names
define fault_bench
cd $(ECO_FAULT_BUILD)/$(1) && $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[1:]]; \
  json.dump(design, open("design.json", "w"), indent=2)' $(2)
cd $(ECO_FAULT_BUILD)/$(1) && tools/bench.sh det_node_tb > bench.log 2>&1; cat bench.log
endef

# $(1) fault, $(2) bench log, $(3) error text that must appear in it
define fault_finds
grep -m 1 '$(3)' $(ECO_FAULT_BUILD)/$(1)/build/bench/$(2).log
endef

# $(1) fault, $(2) proof job that must fail
define fault_formal
cd $(ECO_FAULT_BUILD)/$(1) && bash tb/formal/err_count.sh > formal.log 2>&1; cat formal.log
grep 'formal: $(2) ended FAIL' $(ECO_FAULT_BUILD)/$(1)/formal.log
endef

# MODEL
eco-fault-model-counts-frames:
	$(call fault_copy,model-counts-frames)
	$(call fault_model,model-counts-frames,test_err_count_frame_cut_by_bad_header_is_one_event)

eco-fault-model-headers-only:
	$(call fault_copy,model-headers-only)
	$(call fault_model,model-headers-only,test_err_count_short_frame)
	$(call fault_model,model-headers-only,test_err_count_long_frame)

eco-fault-model-lengths-only:
	$(call fault_copy,model-lengths-only)
	$(call fault_model,model-lengths-only,test_err_count_bad_header)

eco-fault-model-adjacent-merged:
	$(call fault_copy,model-adjacent-merged)
	$(call fault_model,model-adjacent-merged,test_err_count_two_discards_are_two_events)

eco-fault-model-count-wraps:
	$(call fault_copy,model-count-wraps)
	$(call fault_model,model-count-wraps,test_err_count_saturates)

eco-fault-model-start-keeps-count:
	$(call fault_copy,model-start-keeps-count)
	$(call fault_model,model-start-keeps-count,test_err_count_cleared_by_start)

eco-fault-model-discard-wins:
	$(call fault_copy,model-discard-wins)
	$(call fault_model,model-discard-wins,test_err_count_start_wins_over_a_discard)

eco-fault-model-ignored-start-clears:
	$(call fault_copy,model-ignored-start-clears)
	$(call fault_model,model-ignored-start-clears,test_err_count_kept_by_an_ignored_start)

eco-fault-model-read-after-increment:
	$(call fault_copy,model-read-after-increment)
	$(call fault_model,model-read-after-increment,test_err_count_read_at_an_increment)

eco-fault-model-revision-zero:
	$(call fault_copy,model-revision-zero)
	$(call fault_model,model-revision-zero,test_id)

# RTL, BENCH
eco-fault-rtl-short-uncounted:
	$(call fault_copy,rtl-short-uncounted)
	$(call fault_bench,rtl-short-uncounted,framing)
	$(call fault_finds,rtl-short-uncounted,det_node_tb.test-framing,ERR_COUNT after a short frame read)

eco-fault-rtl-long-uncounted:
	$(call fault_copy,rtl-long-uncounted)
	$(call fault_bench,rtl-long-uncounted,framing)
	$(call fault_finds,rtl-long-uncounted,det_node_tb.test-framing,ERR_COUNT after a long frame read)

eco-fault-rtl-bad-header-uncounted:
	$(call fault_copy,rtl-bad-header-uncounted)
	$(call fault_bench,rtl-bad-header-uncounted,framing)
	$(call fault_finds,rtl-bad-header-uncounted,det_node_tb.test-framing,ERR_COUNT after a bad header read)

eco-fault-rtl-cut-counted-twice:
	$(call fault_copy,rtl-cut-counted-twice)
	$(call fault_bench,rtl-cut-counted-twice,framing)
	$(call fault_finds,rtl-cut-counted-twice,det_node_tb.test-framing,ERR_COUNT after a frame cut by a bad header read)

eco-fault-rtl-count-wraps:
	$(call fault_copy,rtl-count-wraps)
	$(call fault_bench,rtl-count-wraps,framing)
	$(call fault_finds,rtl-count-wraps,det_node_tb.test-framing,during a burst of discards)
	$(call fault_finds,rtl-count-wraps,det_node_tb.test-framing,ERR_COUNT after 65600 bad headers read)

eco-fault-rtl-start-keeps-count:
	$(call fault_copy,rtl-start-keeps-count)
	$(call fault_bench,rtl-start-keeps-count,framing)
	$(call fault_finds,rtl-start-keeps-count,det_node_tb.test-framing,ERR_COUNT after START read)
	$(call fault_formal,rtl-start-keeps-count,err_count_start.sby)

eco-fault-rtl-ignored-start-clears:
	$(call fault_copy,rtl-ignored-start-clears)
	$(call fault_bench,rtl-ignored-start-clears,framing)
	$(call fault_finds,rtl-ignored-start-clears,det_node_tb.test-framing,across a START written while busy)
	$(call fault_finds,rtl-ignored-start-clears,det_node_tb.test-framing,during a burst of discards)

eco-fault-rtl-upper-bits:
	$(call fault_copy,rtl-upper-bits)
	$(call fault_bench,rtl-upper-bits,regs)
	$(call fault_finds,rtl-upper-bits,det_node_tb.test-regs,bits 31:16 set)

eco-fault-rtl-write-loads:
	$(call fault_copy,rtl-write-loads)
	$(call fault_bench,rtl-write-loads,regs)
	$(call fault_finds,rtl-write-loads,det_node_tb.test-regs,ERR_COUNT read 65535. expected 0 to 0)
	$(call fault_formal,rtl-write-loads,err_count_every_read.sby)

# The 12-tile bench runs its own list in bench.sh.
eco-fault-rtl-revision-zero:
	$(call fault_copy,rtl-revision-zero)
	$(call fault_bench,rtl-revision-zero,regs)
	$(call fault_finds,rtl-revision-zero,det_node_tb.test-regs,ID read 5a0d0010)
	cd $(ECO_FAULT_BUILD)/rtl-revision-zero && tools/bench.sh det_node_12_tb > bench_12.log 2>&1; cat bench_12.log
	$(call fault_finds,rtl-revision-zero,det_node_12_tb.test-lone,ID read 5a0d000c)

# RTL, PROOFS
eco-fault-rtl-discard-wins:
	$(call fault_copy,rtl-discard-wins)
	$(call fault_formal,rtl-discard-wins,err_count_start.sby)
	grep 'formal: err_count_cover.sby ended FAIL' $(ECO_FAULT_BUILD)/rtl-discard-wins/formal.log

eco-fault-rtl-read-after-increment:
	$(call fault_copy,rtl-read-after-increment)
	$(call fault_formal,rtl-read-after-increment,err_count_read.sby)
