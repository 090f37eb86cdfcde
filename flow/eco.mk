# Late-change revision of the top, built by ECO on the routed base

ECO := $(BUILD)/trg_top_eco
ECO_BASE := $(BUILD)/trg_top
ECO_RESULTS := $(ECO)/orfs/results/asap7/trg_top/base
ECO_FLOW_SDC := constraints/trg_top_eco.flow.sdc
ECO_SDCS := $(ECO_FLOW_SDC) constraints/trg_top_eco.func.sdc constraints/trg_top_eco.shift.sdc
ECO_STAGES := pins place repair route
ECO_INPUTS := flow/scripts/eco_load.tcl $(ECO_SDCS) flow/common.mk flow/floorplan.mk flow/route.mk \
  flow/trg_top/config.mk $(TOOLS_DIR)/tools.mk

# The partitions' views that the revision is built and merged with
ECO_PARTITION_FILES = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds \
  $(BUILD)/$(level)/abstract/$(level).lef $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(level),$(corner))))

# The flow's settings of the top, with the revision's constraints and work folder
ECO_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/trg_top/config.mk) NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $(ECO_FLOW_SDC)) ABSTRACT_DIR=$(abspath $(BUILD)) WORK_HOME=$(abspath $(ECO)/orfs)

.PHONY: eco eco-start $(addprefix eco-,$(ECO_STAGES)) eco-final equiv-trg_top_eco flow-check-trg_top_eco \
  check-eco check-eco-bad-input check-eco-flat-timing check-eco-clock-tree check-eco-reset-assertion signoff-trg_top_eco
eco: eco-final

# Every build of the base's levels ends with the revision, so that make signoff rebuilds it too
ifeq ($(GRADE),)
final: eco-final
endif

# Copy the base's routed top once its final stage has finished, and note the partition views beside it
eco-start: final-trg_top
	@mkdir -p $(ECO)/start
	@$(STAGE) --stamp $(ECO)/start.stamp --inputs $(ECO_BASE)/final.stamp $(ECO_PARTITION_FILES) \
	  --outputs $(ECO)/start.odb $(ECO)/start/trg_top.def $(ECO)/start/route_drc.rpt $(ECO)/start/partitions.sha256 -- \
	  bash -c 'stamp=$(ECO_BASE)/final.stamp; before=$$(stat -c %Y $$stamp); \
	    for kind in odb def v spef sdc; do file=$(ECO_BASE)/final/trg_top.$$kind; \
	      [ -f $$file ] && [ ! $$file -nt $$stamp ] || { echo "FAIL  eco-start: $$file is missing or being rebuilt"; exit 1; }; \
	      cp -p $$file $(ECO)/start/trg_top.$$kind; done; \
	    [ $$(stat -c %Y $$stamp) = $$before ] || { echo "FAIL  eco-start: the base was rebuilt while it was copied"; exit 1; }; \
	    cp -p $$stamp $(ECO)/start/final.stamp && cp $(ECO)/start/trg_top.odb $(ECO)/start.odb && \
	    cp $(ECO_BASE)/orfs/reports/asap7/trg_top/base/5_route_drc.rpt $(ECO)/start/route_drc.rpt && \
	    sha256sum $(ECO_PARTITION_FILES) > $(ECO)/start/partitions.sha256'

# Run one stage's script on the database of the stage before: $(1) stage, $(2) stage before, $(3) more settings
define eco_stage_rule
eco-$(1): eco-$(2)
	@$$(STAGE) --stamp $(ECO)/$(1).stamp --inputs $(ECO)/$(2).stamp flow/scripts/eco_$(1).tcl $(ECO_INPUTS) \
	  --outputs $(ECO)/$(1).odb $(ECO)/$(1).def $(ECO)/$(1).nets -- \
	  bash -c 'env ECO_IN=$(abspath $(ECO)/$(2).odb) ECO_OUT=$(abspath $(ECO)/$(1).odb) ECO_NETS=$(abspath $(ECO)/$(1).nets) \
	      ECO_SDC=$(abspath $(ECO_FLOW_SDC)) $(3) $$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_$(1).tcl) \
	      RUN_LOG_NAME_STEM=eco_$(1) > $(ECO)/$(1).log 2>&1 || { tail -30 $(ECO)/$(1).log; exit 1; }; \
	    grep -h "^eco" $(ECO)/$(1).log; \
	    IN_ODB=$(ECO)/$(1).odb OUT_DEF=$(ECO)/$(1).def $$(PNR_CMD) flow/scripts/write_def.tcl > $(ECO)/$(1)_def.log 2>&1'
endef
ECO_ROUTE_SETTINGS := ECO_TOUCHED=$(abspath $(ECO)/repair.nets) \
  ECO_DRC_REPORT=$(abspath $(ECO)/route_drc.rpt) ECO_ROUTE_SDC=$(abspath $(ECO)/route.sdc)
$(eval $(call eco_stage_rule,pins,start))
$(eval $(call eco_stage_rule,place,pins))
$(eval $(call eco_stage_rule,repair,place))
$(eval $(call eco_stage_rule,route,repair,$(ECO_ROUTE_SETTINGS)))

# Finish as the base's final stage does: the flow's final report, extraction and GDS merge
eco-final: eco-route
	@$(STAGE) --stamp $(ECO)/final.stamp --inputs $(ECO)/route.stamp $(FINAL_INPUTS) \
	  --outputs $(ECO)/final.odb $(ECO)/final.def $(addprefix $(ECO)/final/trg_top.,odb def v spef sdc gds) -- \
	  bash -c 'mkdir -p $(ECO_RESULTS) $(ECO)/final && rm -f $(ECO_RESULTS)/6_* && \
	    cp $(ECO)/route.odb $(ECO_RESULTS)/5_route.odb && cp $(ECO)/route.sdc $(ECO_RESULTS)/5_route.sdc && \
	    { $(ECO_ORFS) do-finish do-gds > $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }; } && \
	    cp $(ECO_RESULTS)/6_final.odb $(ECO)/final.odb && \
	    for kind in odb def v spef sdc gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO)/final/trg_top.$$kind; done && \
	    IN_ODB=$(ECO)/final.odb OUT_DEF=$(ECO)/final.def $(PNR_CMD) flow/scripts/write_def.tcl > $(ECO)/final_def.log 2>&1'

# Whole sign-off of the revision, once the base top's own run has passed
signoff-trg_top_eco: eco-final
	$(SIGNOFF) run signoff/trg_top_eco.toml -j $(SIGNOFF_JOBS) --record

# Equivalence of the revision's final netlist with the frozen RTL, under the base's rules
equiv-trg_top_eco:
	$(call equiv_run,trg_top,$(ECO)/final/trg_top.v,_eco)

# The proof must fail on the revision's netlist with one gate in fire_valid's fan-in turned into its twin
.PHONY: equiv-trg_top_eco-bad-input equiv-trg_top_eco-changed-gate
equiv-trg_top_eco-bad-input:
	@mkdir -p $(EQUIV_BAD_LOGS)
	@if $(MAKE) --no-print-directory equiv-trg_top_eco-changed-gate > $(EQUIV_BAD_LOGS)/trg_top_eco.log 2>&1; then \
	  echo "FAIL  equivalence passed the revision's netlist with a changed gate"; exit 1; fi
	@grep -E "^equiv_netlist: .* changed from " $(EQUIV_BAD_LOGS)/trg_top_eco.log
	@grep -E "^FAIL  equiv-trg_top: exit 1" $(EQUIV_BAD_LOGS)/trg_top_eco.log
	@echo "pass  equivalence fails on the revision's netlist with a changed gate"

equiv-trg_top_eco-changed-gate:
	$(call equiv_run,trg_top,$(ECO)/final/trg_top.v,_eco_bad_input,--change-gate 'fire_valid')

# The flow's checks of the revision with its budgets. ECO_CHECK_AT=start checks the base's layout instead, and
# ECO_CHECK_SDC=trg_top holds a layout to the base's budgets.
ECO_CHECK_AT ?= final
ECO_CHECK_SDC ?= trg_top_eco
ECO_CHECK_ODB_final = $(ECO)/final.odb
ECO_CHECK_ODB_start = $(ECO)/start.odb
ECO_CHECK_SPEF_final = $(ECO)/final/trg_top.spef
ECO_CHECK_SPEF_start = $(ECO)/start/trg_top.spef
ECO_CHECK_DRC_final = $(ECO)/route_drc.rpt
ECO_CHECK_DRC_start = $(ECO)/start/route_drc.rpt
ECO_CHECK_DIR = $(ECO)/check/$(ECO_CHECK_AT)_$(ECO_CHECK_SDC)

flow-check-trg_top_eco:
	@mkdir -p $(ECO_CHECK_DIR)/shift
	@status=0; for mode in func shift; do \
	  folder=$(ECO_CHECK_DIR); [ $$mode = shift ] && folder=$(ECO_CHECK_DIR)/shift; \
	  LEVEL=trg_top STAGE=final ODB=$(ECO_CHECK_ODB_$(ECO_CHECK_AT)) SDC=constraints/$(ECO_CHECK_SDC).$$mode.sdc \
	    EXTRA_LIBS="$(EXTRA_LIBS_trg_top)" DRC_REPORT=$(ECO_CHECK_DRC_$(ECO_CHECK_AT)) SPEF=$(ECO_CHECK_SPEF_$(ECO_CHECK_AT)) \
	    FIGURES=$$folder/figures.txt REPORT_DIR=$$folder \
	    $(PNR_CMD) scripts/flow_check.tcl > $$folder/flow_check.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|note)" $$folder/flow_check.log | sed "s/^/$$mode: /"; \
	  if grep -E "WARNING STA-[0-9]+" $$folder/flow_check.log | grep -iE "not found|does nothing"; then \
	    echo "FAIL  a constraint read in $$folder/flow_check.log matches nothing"; status=1; fi; \
	done; exit $$status

# Instances added, removed, moved and resized at each level against the base, the clock network, the
# partitions' files and the 4% limit
ECO_CHECK = $(PYTHON) scripts/check_eco.py --router "$(PNR_CMD)" --dump-script scripts/check_eco.tcl \
  --partitions $(ECO)/start/partitions.sha256 --limit-pct 4 \
  $(foreach level,$(PARTITIONS),--same-files signoff/trg_top.toml signoff/trg_top_eco.toml $(level))
ECO_CHECK_LEVELS = --level trg_top $(ECO)/start.odb $(ECO)/final.odb \
  --level trg_dispatch $(BUILD)/trg_dispatch/final/trg_dispatch.odb $(BUILD)/trg_dispatch/final/trg_dispatch.odb

check-eco:
	@mkdir -p $(ECO)/check
	$(ECO_CHECK) --work $(ECO)/check/eco $(ECO_CHECK_LEVELS)

# One clock buffer moved and one register hung on another clock net in a copy of the base's top
ECO_BAD = $(ECO)/check/bad_input

check-eco-bad-input:
	@mkdir -p $(ECO_BAD)
	@IN_ODB=$(ECO)/start.odb OUT_ODB=$(ECO_BAD)/bad.odb $(PNR_CMD) tests/cases/check_eco/clock_moves.tcl > $(ECO_BAD)/make.log 2>&1 || \
	  { tail -5 $(ECO_BAD)/make.log; echo "FAIL  check_eco: the bad input was not made"; exit 1; }
	@grep "^clock_moves" $(ECO_BAD)/make.log
	@if $(ECO_CHECK) --work $(ECO_BAD)/work --level trg_top $(ECO)/start.odb $(ECO_BAD)/bad.odb > $(ECO_BAD)/check.log 2>&1; then \
	  cat $(ECO_BAD)/check.log; echo "FAIL  check_eco passed its bad input"; exit 1; fi
	@grep -E "^FAIL  check_eco trg_top clock cell .* moved" $(ECO_BAD)/check.log
	@grep -E "^FAIL  check_eco trg_top register .* clock net .* became" $(ECO_BAD)/check.log
	@echo "pass  check_eco fails on a moved clock buffer and a register on another clock net"

# Flat timing and the clock tree of the revision, the partitions as in the base, with the constraints of
# ECO_CHECK_SDC. ECO_CHECK_AT=start runs them on the base's top as the revision started from it.
ECO_CHECKS = $(ECO)/check/levels_$(ECO_CHECK_AT)_$(ECO_CHECK_SDC)
ECO_COPIES = $(ECO_CHECKS)/levels
ECO_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(ECO_COPIES)/$(level).final.v)
ECO_SPEFS = - $(ECO_COPIES)/trg_top.final.spef u_dispatch $(ECO_COPIES)/trg_dispatch.final.spef \
  $(foreach index,0 1 2 3,u_cluster_$(index) $(ECO_COPIES)/trg_cluster.final.spef)
ECO_TOP_FILES_final = $(ECO)/final/trg_top
ECO_TOP_FILES_start = $(ECO)/start/trg_top
ECO_TOP_STAMP_final = $(ECO)/final.stamp
ECO_TOP_STAMP_start = $(ECO)/start/final.stamp
eco_final_files = $(if $(filter trg_top,$(1)),$(ECO_TOP_FILES_$(ECO_CHECK_AT)),$(BUILD)/$(1)/final/$(1))
eco_final_stamp = $(if $(filter trg_top,$(1)),$(ECO_TOP_STAMP_$(ECO_CHECK_AT)),$(BUILD)/$(1)/final.stamp)

# Copy each level once its final stage has finished, and fail when a partition is newer than the revision's start
.PHONY: eco-copies
eco-copies:
	@mkdir -p $(ECO_COPIES)
	@$(foreach level,$(CHECK_LEVELS),stamp=$(call eco_final_stamp,$(level)); \
	  [ -f $$stamp ] || { echo "FAIL  $(level) has no final stamp"; exit 1; }; before=$$(stat -c %Y $$stamp); \
	  for kind in v spef; do file=$(call eco_final_files,$(level)).$$kind; \
	    [ -f $$file ] && [ ! $$file -nt $$stamp ] || { echo "FAIL  $$file is missing or being rebuilt"; exit 1; }; \
	    cp $$file $(ECO_COPIES)/$(level).final.$$kind; done; \
	  [ $$(stat -c %Y $$stamp) = $$before ] || { echo "FAIL  $(level) was rebuilt while it was copied"; exit 1; }; \
	  cp -p $$stamp $(ECO_COPIES)/$(level).final.stamp;)
	@for level in $(PARTITIONS); do \
	  if [ $(ECO_COPIES)/$$level.final.stamp -nt $(ECO)/start/final.stamp ]; then \
	    echo "FAIL  $$level was rebuilt after the base top that the revision started from"; exit 1; fi; done
	@echo "copied the top of $(ECO_CHECK_AT) and the base's partitions"

check-eco-flat-timing: eco-copies
	@$(STA_LOCK); \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; folder=$(ECO_CHECKS)/flat_timing/$$run; mkdir -p $$folder; \
	  echo "flat_timing: $$mode $$corner in $$folder"; \
	  MODE=$$mode CORNER=$$corner TOP=trg_top NETLISTS="$(ECO_NETLISTS)" SPEFS="$(ECO_SPEFS)" ESTIMATED=0 CLOCK_TREE_BUILT=1 \
	    SDC=constraints/$(ECO_CHECK_SDC).$$mode.sdc REPORT_DIR=$$folder \
	    $(TIME_LIMIT) sta -no_splash -exit scripts/check_flat_timing.tcl > $$folder/flat_timing.log 2>&1 & \
	done; wait; \
	status=0; for run in $(FLAT_RUNS); do \
	  log=$(ECO_CHECKS)/flat_timing/$$run/flat_timing.log; \
	  sed -n '/^crossing/,$$p' $$log | grep -v "^PASS\|^FAIL"; grep -h "^note" $$log; \
	  grep -E "^(PASS|FAIL)" $$log || { echo "FAIL  flat_timing $$run: no verdict, see $$log"; tail -3 $$log; status=1; }; \
	  grep -q "^PASS" $$log || status=1; \
	done; exit $$status

check-eco-reset-assertion: eco-copies
	@$(STA_LOCK); folder=$(ECO_CHECKS)/reset_assertion; mkdir -p $$folder; \
	CORNER=SS TOP=trg_top NETLISTS="$(ECO_NETLISTS)" SPEFS="$(ECO_SPEFS)" ESTIMATED=0 CLOCK_TREE_BUILT=1 \
	  SDC=constraints/$(ECO_CHECK_SDC).func.sdc REQUIRED="$(RESET_REQUIRED)" REPORT_DIR=$$folder \
	  $(TIME_LIMIT) sta -no_splash -exit scripts/check_reset_assertion.tcl > $$folder/reset_assertion.log 2>&1; \
	sed -n '/^reset_assertion: rst_n reaches/,$$p' $$folder/reset_assertion.log; \
	grep -q -E "^(PASS|FAIL)" $$folder/reset_assertion.log || \
	  { echo "FAIL  reset_assertion: no verdict, see $$folder/reset_assertion.log"; tail -3 $$folder/reset_assertion.log; exit 1; }; \
	grep -q "^PASS" $$folder/reset_assertion.log

check-eco-clock-tree: eco-copies
	@$(STA_LOCK); mkdir -p $(ECO_CHECKS)/clock_tree; \
	for corner in SS FF; do \
	  CORNER=$$corner CLOCK=clk LATENCY_LIMIT_PS=640 SKEW_LIMIT_PS=120 SDC=constraints/$(ECO_CHECK_SDC).func.sdc TOP=trg_top \
	    NETLISTS="$(ECO_NETLISTS)" SPEFS="$(ECO_SPEFS)" REPORT_DIR=$(ECO_CHECKS)/clock_tree \
	    $(TIME_LIMIT) sta -no_splash -exit scripts/check_clock_tree.tcl > $(ECO_CHECKS)/clock_tree/$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in SS FF; do \
	  grep -E "^(clock_tree|note|level|entry|trg_top|u_|PASS|FAIL)" $(ECO_CHECKS)/clock_tree/$$corner.log; \
	  grep -q "^PASS" $(ECO_CHECKS)/clock_tree/$$corner.log || status=1; \
	done; exit $$status
