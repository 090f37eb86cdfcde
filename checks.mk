# Project checks of what sign-off does not measure

include tools/checks.mk

BUILD ?= build
PYTHON ?= python3
GRADE_SUFFIX ?=

# Functional constraints of the grade being checked; shift is the same in every grade
FLAT_SDC_func := constraints/trg_top$(GRADE_SUFFIX).func.sdc
FLAT_SDC_shift := constraints/trg_top.shift.sdc
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_LEVELS := trg_top trg_dispatch trg_cluster
COPIES := $(CHECKS)/levels
CHECK_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(COPIES)/$(level).$(CHECK_STAGE).v)
CASES := tests/cases

# A timing session that runs past this is stopped, and the check fails for want of a verdict
TIME_LIMIT := timeout 2700

.PHONY: checks checks-bad-input
.PHONY: check-slvt-share check-slvt-share-bad-input check-cell-count check-cell-count-bad-input
.PHONY: check-top-channels check-top-channels-bad-input check-top-grid-drop check-top-grid-drop-bad-input
.PHONY: check-scan-shift check-scan-shift-bad-input check-mutant-catches-bad-input
.PHONY: check-flat-timing check-flat-timing-bad-input check-reset-assertion check-reset-assertion-bad-input
.PHONY: check-clock-tree check-clock-tree-partitions check-clock-tree-sample check-clock-tree-bad-input

checks: check-slvt-share check-cell-count check-top-channels check-scan-shift check-flat-timing check-clock-tree \
  check-clock-tree-partitions check-top-grid-drop check-reset-assertion
checks-bad-input: check-slvt-share-bad-input check-cell-count-bad-input check-top-channels-bad-input \
  check-top-grid-drop-bad-input check-scan-shift-bad-input check-flat-timing-bad-input check-clock-tree-bad-input \
  check-mutant-catches-bad-input check-reset-assertion-bad-input

# Expect a check to fail on its bad input with its message: $(1) name, $(2) command, $(3) message
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1)_bad_input.log 2>&1; then \
	  echo "FAIL  $(1) passed its bad input"; exit 1; fi
	@grep -E "$(3)" $(CHECKS)/$(1)_bad_input.log || { echo "FAIL  $(1) failed without its message"; exit 1; }
	@echo "pass  $(1) fails on its bad input"
endef

# Copy each level's netlist and DEF, and at the final stage its extracted SPEF, once its stage has finished, so
# that a rebuild cannot change them under a check. The flow writes a stage's stamp after its files, so a file
# newer than its stamp is being rebuilt.
COPY_KINDS = v def $(if $(filter final,$(CHECK_STAGE)),spef)
stage_files = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/final/$(1),$(BUILD)/$(1)/$(CHECK_STAGE))

define copy_rule
$(COPIES)/$(1).$(CHECK_STAGE).v: $(wildcard $(BUILD)/$(1)/$(CHECK_STAGE).stamp)
	@mkdir -p $(COPIES)
	@stamp=$(BUILD)/$(1)/$(CHECK_STAGE).stamp; \
	  [ -f $$$$stamp ] || { echo "FAIL  $(1) $(CHECK_STAGE) has no stamp: it is being rebuilt or was never built"; exit 1; }; \
	  before=$$$$(stat -c %Y $$$$stamp); \
	  for kind in $(COPY_KINDS); do \
	    file=$(call stage_files,$(1)).$$$$kind; \
	    if [ ! -f $$$$file ] || [ $$$$file -nt $$$$stamp ]; then \
	      echo "FAIL  $(1) $(CHECK_STAGE) is missing or being rebuilt; run the check when its stage has finished"; \
	      rm -f $$@; exit 1; fi; \
	    cp $$$$file $(COPIES)/$(1).$(CHECK_STAGE).$$$$kind.part && \
	      mv $(COPIES)/$(1).$(CHECK_STAGE).$$$$kind.part $(COPIES)/$(1).$(CHECK_STAGE).$$$$kind; \
	  done; \
	  [ $$$$(stat -c %Y $$$$stamp) = $$$$before ] || { echo "FAIL  $(1) $(CHECK_STAGE) was rebuilt while it was copied"; \
	    rm -f $$@; exit 1; }; \
	  cp -p $$$$stamp $(COPIES)/$(1).$(CHECK_STAGE).stamp
	@echo "copied $(1) $(CHECK_STAGE) of $$$$(date -r $(COPIES)/$(1).$(CHECK_STAGE).stamp '+%H:%M')"

$(COPIES)/$(1).$(CHECK_STAGE).def $(COPIES)/$(1).$(CHECK_STAGE).spef: $(COPIES)/$(1).$(CHECK_STAGE).v
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call copy_rule,$(level))))

# SLVT share of every standard cell, each cluster copy counted
check-slvt-share: $(CHECK_NETLISTS)
	$(PYTHON) scripts/check_slvt_share.py $(CHECK_NETLISTS)

check-slvt-share-bad-input:
	$(call expect_failure,slvt_share,$(PYTHON) scripts/check_slvt_share.py $(CASES)/check_slvt_share/slvt_heavy.v,^FAIL  slvt_share 66.7%)

# Placed cells of the block against the LANES rule
check-cell-count: $(CHECK_NETLISTS)
	$(PYTHON) scripts/check_cell_count.py $(CHECK_NETLISTS)

check-cell-count-bad-input:
	$(call expect_failure,cell_count,$(PYTHON) scripts/check_cell_count.py --package $(CASES)/check_cell_count/trg_pkg.sv $(CASES)/check_cell_count/small_block.v,^FAIL  cell_count .* LANES = 9 would come nearer)

# Channels between the top's partitions, measured from its placement
PARTITION_LEFS = $(BUILD)/trg_cluster/abstract/trg_cluster.lef $(BUILD)/trg_dispatch/abstract/trg_dispatch.lef

check-top-channels: $(COPIES)/trg_top.$(CHECK_STAGE).def
	$(PYTHON) scripts/check_top_channels.py --lef $(PARTITION_LEFS) -- $<

check-top-channels-bad-input:
	$(call expect_failure,top_channels,$(PYTHON) scripts/check_top_channels.py --lef $(CASES)/check_top_channels/partitions.lef -- $(CASES)/check_top_channels/wide_channel.def,^FAIL  top_channels widest of 4 channels 28.08 um)

# Drop of the top's grid with each partition's current drawn evenly over the vias on its supply pins, and
# its power from sign-off's record of its own run. It stands in for sign-off's IR check at the top, which
# draws a hardened partition's whole current at one point.
check-top-grid-drop: $(COPIES)/trg_top.$(CHECK_STAGE).def
	$(PYTHON) scripts/check_top_grid_drop.py --sources signoff/trg_top.bumps.toml --lef $(PARTITION_LEFS) \
	  --power-csv runs/signoff.csv --record-suffix "$(GRADE_SUFFIX)" -- $<

# One bump a net at the corner of a thin grid
# A mutant caught by the design's bench before a bench change and missed after it
check-mutant-catches-bad-input:
	$(call expect_failure,mutant_catches,$(PYTHON) scripts/compare_mutant_catches.py \
	  $(CASES)/compare_mutant_catches/before.csv $(CASES)/compare_mutant_catches/after.csv \
	  --design designs/trg_dispatch.json,^FAIL  1 mutants caught before)

check-top-grid-drop-bad-input:
	$(call expect_failure,top_grid_drop,$(PYTHON) scripts/check_top_grid_drop.py \
	  --sources $(CASES)/check_top_grid_drop/one_bump.toml --lef $(CASES)/check_top_grid_drop/partition.lef \
	  --power-mw trg_cluster=100 -- $(CASES)/check_top_grid_drop/thin_grid.def,^FAIL  top_grid_drop VDD 416.51%)

# Scan shift through every chain of the placed levels, partitions included
SRAM_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv

check-scan-shift: $(CHECK_NETLISTS)
	$(PYTHON) scripts/check_scan_shift.py --work $(CHECKS)/scan_shift --netlists $(CHECK_NETLISTS) \
	  --macros $(SRAM_MODELS) -- $(SCAN_SHIFT_SIM)

# A flop with its scan enable tied low breaks the top's second chain
check-scan-shift-bad-input:
	$(call expect_failure,scan_shift,$(PYTHON) scripts/check_scan_shift.py --work $(CHECKS)/scan_shift_bad_input \
	  --netlists $(CASES)/check_scan_shift/se_tied_low.v -- $(SCAN_SHIFT_SIM),^FAIL  chain 1: .* bits wrong)

# Wire estimates of each level from its DEF, for the stages before routing
PARTITION_LIBS = $(BUILD)/trg_cluster/abstract/trg_cluster.lib $(BUILD)/trg_dispatch/abstract/trg_dispatch.lib
ESTIMATES := $(CHECKS)/parasitics

define estimate_rule
$(ESTIMATES)/$(1).$(CHECK_STAGE).spef: $(COPIES)/$(1).$(CHECK_STAGE).def scripts/check_flat_timing_estimate.tcl
	@mkdir -p $(ESTIMATES)
	@LEVEL=$(1) DEF=$$< SPEF=$$@ ABSTRACT_LEFS="$(if $(filter trg_top,$(1)),$(abspath $(PARTITION_LEFS)))" \
	  ABSTRACT_LIBS="$(if $(filter trg_top,$(1)),$(abspath $(PARTITION_LIBS)))" \
	  openroad -exit -no_splash -no_init -threads 1 scripts/check_flat_timing_estimate.tcl > $$@.log 2>&1 \
	  || { tail -5 $$@.log; exit 1; }
	@grep "^estimate:" $$@.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call estimate_rule,$(level))))

# Parasitics of the timing checks: the copies of the flow's extracted SPEF at the final stage, wire estimates
# before it. FLAT_SPEF may name other files, with LEVEL and CORNER in the path.
FLAT_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(COPIES)/LEVEL.final.spef,$(ESTIMATES)/LEVEL.$(CHECK_STAGE).spef)
CLOCK_TREE_BUILT ?= $(if $(filter floorplan place,$(CHECK_STAGE)),0,1)
flat_spef = $(subst CORNER,$(2),$(subst LEVEL,$(1),$(FLAT_SPEF)))
flat_spefs = - $(call flat_spef,trg_top,$(1)) u_dispatch $(call flat_spef,trg_dispatch,$(1)) \
  $(foreach index,0 1 2 3,u_cluster_$(index) $(call flat_spef,trg_cluster,$(1)))
FLAT_ESTIMATED = $(if $(filter $(ESTIMATES)/%,$(FLAT_SPEF)),1,0)
FLAT_INPUTS = $(CHECK_NETLISTS) $(sort $(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(call flat_spef,$(level),$(corner)))))

# Hold the timing sessions of parallel make jobs to one check at a time, because each needs several GB.
# At the final stage, fail when a partition's copy is newer than the top's, since the top was then built
# on an older partition and the joined block would mix two runs.
STA_LOCK = mkdir -p $(CHECKS); exec 9> $(CHECKS)/sta.lock; flock 9
JOINED_GUARD = $(if $(filter final,$(CHECK_STAGE)),for level in trg_dispatch trg_cluster; do \
  if [ $(COPIES)/$$level.final.stamp -nt $(COPIES)/trg_top.final.stamp ]; then \
    echo "FAIL  $$level was rebuilt after the top; run the check once the top is rebuilt on it"; exit 1; fi; done,true)

# Flat timing: every level linked under the top, each mode and corner in a session of its own
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat-timing: $(FLAT_INPUTS)
	@$(JOINED_GUARD); $(STA_LOCK); \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; folder=$(CHECKS)/flat_timing/$$run; mkdir -p $$folder; \
	  echo "flat_timing: $$mode $$corner in $$folder"; \
	  spefs="$(call flat_spefs,SS)"; [ $$corner = FF ] && spefs="$(call flat_spefs,FF)"; \
	  sdc=$(FLAT_SDC_func); [ $$mode = shift ] && sdc=$(FLAT_SDC_shift); \
	  MODE=$$mode CORNER=$$corner TOP=trg_top NETLISTS="$(CHECK_NETLISTS)" SPEFS="$$spefs" \
	    ESTIMATED=$(FLAT_ESTIMATED) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SDC=$$sdc \
	    REPORT_DIR=$$folder $(TIME_LIMIT) sta -no_splash -exit scripts/check_flat_timing.tcl > $$folder/flat_timing.log 2>&1 & \
	done; wait; \
	status=0; for run in $(FLAT_RUNS); do \
	  log=$(CHECKS)/flat_timing/$$run/flat_timing.log; \
	  sed -n '/^crossing/,$$p' $$log | grep -v "^PASS\|^FAIL"; grep -h "^note" $$log; \
	  grep -E "^(PASS|FAIL)" $$log || { echo "FAIL  flat_timing $$run: no verdict, see $$log"; tail -3 $$log; status=1; }; \
	  grep -q "^PASS" $$log || status=1; \
	done; exit $$status

# A partition input behind 60 buffers misses setup across the boundary
check-flat-timing-bad-input:
	$(call expect_failure,flat_timing,env MODE=func CORNER=SS TOP=trg_top \
	  NETLISTS=$(CASES)/check_flat_timing/slow_crossing.v SPEFS= ESTIMATED=0 CLOCK_TREE_BUILT=0 \
	  SDC=$(CASES)/check_flat_timing/slow_crossing.sdc REPORT_DIR=$(CHECKS) \
	  sta -no_splash -exit scripts/check_flat_timing.tcl,^FAIL  flat_timing func SS setup -718)

# The fall of rst_n through the core reset's clear and set arcs to every register it resets, flat at the slow
# corner, in one clk period (doc/checks.rst, Core reset assertion)
RESET_REQUIRED := *u_event_port.ev_credit* *u_fire_port.fire_valid* u_dispatch/* u_cluster_0/* u_cluster_1/* \
  u_cluster_2/* u_cluster_3/*
check-reset-assertion: $(FLAT_INPUTS)
	@$(JOINED_GUARD); $(STA_LOCK); folder=$(CHECKS)/reset_assertion; mkdir -p $$folder; \
	CORNER=SS TOP=trg_top NETLISTS="$(CHECK_NETLISTS)" SPEFS="$(call flat_spefs,SS)" ESTIMATED=$(FLAT_ESTIMATED) \
	  CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SDC=$(FLAT_SDC_func) REQUIRED="$(RESET_REQUIRED)" \
	  REPORT_DIR=$$folder $(TIME_LIMIT) sta -no_splash -exit scripts/check_reset_assertion.tcl \
	  > $$folder/reset_assertion.log 2>&1; \
	sed -n '/^reset_assertion: rst_n reaches/,$$p' $$folder/reset_assertion.log; \
	grep -q -E "^(PASS|FAIL)" $$folder/reset_assertion.log || \
	  { echo "FAIL  reset_assertion: no verdict, see $$folder/reset_assertion.log"; tail -3 $$folder/reset_assertion.log; exit 1; }; \
	grep -q "^PASS" $$folder/reset_assertion.log

# A core reset that rst_n reaches only through the synchronizer's data input, as a synchronous design has it
check-reset-assertion-bad-input:
	$(call expect_failure,reset_assertion,env CORNER=SS TOP=trg_top \
	  NETLISTS=$(CASES)/check_reset_assertion/sync_only.v SPEFS= ESTIMATED=0 CLOCK_TREE_BUILT=0 \
	  SDC=$(CASES)/check_reset_assertion/sync_only.sdc \
	  REQUIRED="*u_event_port.ev_credit* *u_fire_port.fire_valid*" REPORT_DIR=$(CHECKS) \
	  sta -no_splash -exit scripts/check_reset_assertion.tcl,^FAIL  reset_assertion: no path from rst_n through a clear or set arc reaches)

# Hold at the fast corner with the wires' early delay cut from the SDC's 0.95 to 0.81 (0.85 x 0.95), as a
# stand-in for the minimum-RC corner that the kit's one set of RC rules lacks (doc/constraints.rst, Hold margin)
.PHONY: report-hold-wire-spread
report-hold-wire-spread: $(FLAT_INPUTS)
	@$(JOINED_GUARD); $(STA_LOCK); folder=$(CHECKS)/flat_timing/func-FF-wires81; mkdir -p $$folder; \
	MODE=func CORNER=FF TOP=trg_top NETLISTS="$(CHECK_NETLISTS)" SPEFS="$(call flat_spefs,FF)" NET_DELAY_EARLY=0.81 \
	  ESTIMATED=$(FLAT_ESTIMATED) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SDC=$(FLAT_SDC_func) \
	  REPORT_DIR=$$folder $(TIME_LIMIT) sta -no_splash -exit scripts/check_flat_timing.tcl > $$folder/flat_timing.log 2>&1; \
	sed -n '/^crossing/,$$p' $$folder/flat_timing.log; grep -E "^(PASS|FAIL)" $$folder/flat_timing.log || \
	  { echo "FAIL  hold wire spread: no verdict, see $$folder/flat_timing.log"; exit 1; }

# Clock insertion delay and skew of the whole block, from the top's clk pin, at both corners.
# The stage must be one whose netlists hold the clock trees.
CLOCK_CHECK = env CLOCK=clk LATENCY_LIMIT_PS=640 SKEW_LIMIT_PS=120 SDC=$(FLAT_SDC_func) TOP=trg_top \
  NETLISTS="$(CHECK_NETLISTS)" $(TIME_LIMIT) sta -no_splash -exit scripts/check_clock_tree.tcl

check-clock-tree: $(FLAT_INPUTS)
	@$(JOINED_GUARD); $(STA_LOCK); mkdir -p $(CHECKS)/clock_tree; \
	for corner in SS FF; do \
	  spefs="$(call flat_spefs,SS)"; [ $$corner = FF ] && spefs="$(call flat_spefs,FF)"; \
	  CORNER=$$corner SPEFS="$$spefs" REPORT_DIR=$(CHECKS)/clock_tree $(CLOCK_CHECK) > $(CHECKS)/clock_tree/$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in SS FF; do \
	  grep -E "^(clock_tree|note|level|entry|trg_top|u_|PASS|FAIL)" $(CHECKS)/clock_tree/$$corner.log; \
	  grep -q "^PASS" $(CHECKS)/clock_tree/$$corner.log || status=1; \
	done; exit $$status

# Each partition on its own tree and parasitics, against the plan's budgets of 330 ps and 60 ps inside a partition
check-clock-tree-partitions: $(FLAT_INPUTS)
	@$(STA_LOCK); mkdir -p $(CHECKS)/clock_tree; \
	for level in trg_cluster trg_dispatch; do for corner in SS FF; do \
	  spef=$(call flat_spef,$$level,SS); [ $$corner = FF ] && spef=$(call flat_spef,$$level,FF); \
	  CORNER=$$corner CLOCK=clk LATENCY_LIMIT_PS=330 SKEW_LIMIT_PS=60 SDC=constraints/$${level}$(GRADE_SUFFIX).func.sdc \
	    TOP=$$level NETLISTS=$(COPIES)/$$level.$(CHECK_STAGE).v SPEFS="- $$spef" \
	    $(TIME_LIMIT) sta -no_splash -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree/$$level.$$corner.log 2>&1 & \
	done; done; wait; \
	status=0; for level in trg_cluster trg_dispatch; do for corner in SS FF; do \
	  log=$(CHECKS)/clock_tree/$$level.$$corner.log; \
	  grep -E "^(clock_tree|note|level|$$level|PASS|FAIL)" $$log; grep -q "^PASS" $$log || status=1; \
	done; done; exit $$status

# A tree built by the flow on its small example design, to see the check pass on a real tree
SAMPLE := $(CHECKS)/clock_tree_sample
SAMPLE_RESULTS := $(SAMPLE)/results/asap7/gcd/base

$(SAMPLE_RESULTS)/4_cts.odb:
	@mkdir -p $(SAMPLE)
	cd $(SAMPLE) && env -u MAKEFLAGS make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(SAMPLE)) NUM_CORES=2 cts > build.log 2>&1

check-clock-tree-sample: $(SAMPLE_RESULTS)/4_cts.odb
	@for corner in SS FF; do \
	  CORNER=$$corner CLOCK=core_clock LATENCY_LIMIT_PS=640 SKEW_LIMIT_PS=120 TOP=gcd ODB=$< SDC=$(SAMPLE_RESULTS)/4_cts.sdc \
	    openroad -exit -no_splash -no_init -threads 1 scripts/check_clock_tree.tcl > $(SAMPLE)/$$corner.log 2>&1; \
	  grep -E "^(clock_tree|note|PASS|FAIL)" $(SAMPLE)/$$corner.log; grep -q "^PASS" $(SAMPLE)/$$corner.log || exit 1; \
	done

# One branch of the tree runs through 40 buffers
check-clock-tree-bad-input:
	$(call expect_failure,clock_tree,env CORNER=SS CLOCK=clk LATENCY_LIMIT_PS=640 SKEW_LIMIT_PS=120 \
	  NETLISTS=$(CASES)/check_clock_tree/skewed_tree.v TOP=skewed_tree SDC=$(CASES)/check_clock_tree/skewed_tree.sdc \
	  sta -no_splash -exit scripts/check_clock_tree.tcl,^FAIL  clock_tree SS insertion 971.7 ps .* skew 937.5 ps)

# Endpoints under 0 ps of each level alone and of the whole block, by class, against the functional
# constraints of ENDPOINTS_SUFFIX (the grade's own by default; _1200 on the base's layouts times them at
# the grade's period) and the shift constraints. This is a report for the runs records, not a check.
ENDPOINTS_SUFFIX ?= $(GRADE_SUFFIX)
ENDPOINTS := $(CHECKS)/endpoints$(ENDPOINTS_SUFFIX)
ENDPOINT_RUNS := trg_cluster-func-SS trg_cluster-func-FF trg_dispatch-func-SS trg_dispatch-func-FF \
  trg_top-func-SS trg_top-func-FF flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF
endpoint_libs = $(if $(filter FF,$(1)),$(PARTITION_LIBS:.lib=_fast.lib),$(PARTITION_LIBS))

.PHONY: report-endpoints
report-endpoints: $(FLAT_INPUTS)
	@$(JOINED_GUARD); mkdir -p $(ENDPOINTS); \
	for run in $(ENDPOINT_RUNS); do \
	  level=$${run%%-*}; rest=$${run#*-}; mode=$${rest%-*}; corner=$${rest#*-}; \
	  sdc=constraints/trg_top$(ENDPOINTS_SUFFIX).func.sdc; [ $$mode = shift ] && sdc=constraints/trg_top.shift.sdc; \
	  case $$level in \
	    flat) top=trg_top; netlists="$(CHECK_NETLISTS)"; libs=; \
	      spefs="$(call flat_spefs,SS)"; [ $$corner = FF ] && spefs="$(call flat_spefs,FF)" ;; \
	    *) top=$$level; netlists=$(COPIES)/$$level.$(CHECK_STAGE).v; spefs="- $(call flat_spef,$$level,$$corner)"; \
	      sdc=constraints/$${level}$(ENDPOINTS_SUFFIX).func.sdc; libs=; \
	      [ $$level = trg_top ] && libs="$(abspath $(call endpoint_libs,SS))"; \
	      [ $$level = trg_top ] && [ $$corner = FF ] && libs="$(abspath $(call endpoint_libs,FF))" ;; \
	  esac; \
	  MODE=$$mode CORNER=$$corner TOP=$$top NETLISTS="$$netlists" SPEFS="$$spefs" EXTRA_LIBS="$$libs" SDC=$$sdc \
	    OUT=$(ENDPOINTS)/$$run.txt $(TIME_LIMIT) sta -no_splash -exit scripts/report_endpoints.tcl > $(ENDPOINTS)/$$run.log 2>&1 & \
	done; wait; \
	status=0; for run in $(ENDPOINT_RUNS); do \
	  grep -q "^endpoints: done" $(ENDPOINTS)/$$run.log || { echo "FAIL  report_endpoints $$run: no result, see $(ENDPOINTS)/$$run.log"; status=1; continue; }; \
	  for check in setup hold; do \
	    echo "== $$run $$check"; $(PYTHON) scripts/classify_endpoints.py --check $$check $(ENDPOINTS)/$$run.txt | tail -n +2 || status=1; \
	  done; \
	done; exit $$status
