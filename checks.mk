# Project checks of what sign-off does not measure

include tools/checks.mk

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_LEVELS := trg_top trg_dispatch trg_cluster
CHECK_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).v)
CASES := tests/cases

.PHONY: checks checks-bad-input
.PHONY: check-slvt-share check-slvt-share-bad-input check-cell-count check-cell-count-bad-input
.PHONY: check-top-channels check-top-channels-bad-input
.PHONY: check-scan-shift check-scan-shift-bad-input

checks: check-slvt-share check-cell-count check-top-channels check-scan-shift
checks-bad-input: check-slvt-share-bad-input check-cell-count-bad-input check-top-channels-bad-input \
  check-scan-shift-bad-input

# Expect a check to fail on its bad input with its message: $(1) name, $(2) command, $(3) message
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1)_bad_input.log 2>&1; then \
	  echo "FAIL  $(1) passed its bad input"; exit 1; fi
	@grep -E "$(3)" $(CHECKS)/$(1)_bad_input.log || { echo "FAIL  $(1) failed without its message"; exit 1; }
	@echo "pass  $(1) fails on its bad input"
endef

# SLVT share of every standard cell, each cluster copy counted
check-slvt-share:
	$(PYTHON) scripts/check_slvt_share.py $(CHECK_NETLISTS)

check-slvt-share-bad-input:
	$(call expect_failure,slvt_share,$(PYTHON) scripts/check_slvt_share.py $(CASES)/check_slvt_share/slvt_heavy.v,^FAIL  slvt_share 66.7%)

# Placed cells of the block against the LANES rule
check-cell-count:
	$(PYTHON) scripts/check_cell_count.py $(CHECK_NETLISTS)

check-cell-count-bad-input:
	$(call expect_failure,cell_count,$(PYTHON) scripts/check_cell_count.py --package $(CASES)/check_cell_count/trg_pkg.sv $(CASES)/check_cell_count/small_block.v,^FAIL  cell_count .* LANES = 9 would come nearer)

# Channels between the top's partitions, measured from its placement
PARTITION_LEFS = $(BUILD)/trg_cluster/abstract/trg_cluster.lef $(BUILD)/trg_dispatch/abstract/trg_dispatch.lef

check-top-channels:
	$(PYTHON) scripts/check_top_channels.py --lef $(PARTITION_LEFS) -- $(BUILD)/trg_top/$(CHECK_STAGE).def

check-top-channels-bad-input:
	$(call expect_failure,top_channels,$(PYTHON) scripts/check_top_channels.py --lef $(CASES)/check_top_channels/partitions.lef -- $(CASES)/check_top_channels/wide_channel.def,^FAIL  top_channels widest of 4 channels 28.08 um)

# Scan shift through every chain of the placed levels, partitions included
SRAM_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv

check-scan-shift:
	$(PYTHON) scripts/check_scan_shift.py --work $(CHECKS)/scan_shift --netlists $(CHECK_NETLISTS) \
	  --macros $(SRAM_MODELS) -- $(SCAN_SHIFT_SIM)

# A flop with its scan enable tied low breaks the top's second chain
check-scan-shift-bad-input:
	$(call expect_failure,scan_shift,$(PYTHON) scripts/check_scan_shift.py --work $(CHECKS)/scan_shift_bad_input \
	  --netlists $(CASES)/check_scan_shift/se_tied_low.v -- $(SCAN_SHIFT_SIM),^FAIL  chain 1: .* bits wrong)
