# Bradawl-TRG build

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Speed grade: empty for the base revision at 1.05 GHz, 1200 for the 1.2 GHz grade, which builds in a
# folder of its own from the same RTL with its own functional constraints and flow settings
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/grade_$(GRADE))
GRADE_INPUTS := $(if $(GRADE),constraints/grade_$(GRADE).tcl)
LEVELS := trg_cluster trg_dispatch trg_top
PARTITIONS := trg_cluster trg_dispatch
STAGE := $(PYTHON) scripts/run_stage.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Threads: 8 for a level alone, 4 each when two run side by side
THREADS ?= 8

# Sources, package first
RTL := rtl/trg_pkg.sv $(filter-out rtl/trg_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Constraints by level; a run may name other files
SDC_trg_cluster ?= constraints/trg_cluster$(GRADE_SUFFIX).func.sdc
SDC_trg_dispatch ?= constraints/trg_dispatch$(GRADE_SUFFIX).func.sdc
SDC_trg_top ?= constraints/trg_top$(GRADE_SUFFIX).func.sdc
SHIFT_SDC_trg_cluster ?= constraints/trg_cluster.shift.sdc
SHIFT_SDC_trg_dispatch ?= constraints/trg_dispatch.shift.sdc
SHIFT_SDC_trg_top ?= constraints/trg_top.shift.sdc

# Standard cells of one corner (SS, TT or FF) in every Vt, then the SRAMs, which have one view
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(SRAM_LIBS)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF

# Synthesis reads the slow corner
SYNTH_LIBS := $(call corner_libs,SS)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Flops without a scan twin and the scan flops themselves stay out of synthesis. The top keeps the flop with an
# asynchronous set and clear for the core reset's synchronizer and stages, which stay out of the scan chains.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE_trg_cluster := $(SYNTH_DONT_USE)
SYNTH_DONT_USE_trg_dispatch := $(SYNTH_DONT_USE)
SYNTH_DONT_USE_trg_top := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
BLACKBOXES_trg_top := trg_dispatch trg_cluster

.PHONY: all synth floorplan place route final ci-flow check-floorplan check-floorplan-bad-input check-tools clean
all: final

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

# Synthesis of one level
define synth_rules
.PHONY: synth-$(1)
synth-$(1):
	@mkdir -p $(BUILD)/$(1)/synth
	@$(STAGE) --stamp $(BUILD)/$(1)/synth.stamp \
	  --inputs $(RTL) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SDC_$(1)) $(GRADE_INPUTS) \
	  --value "$(SYNTH_LIBS) $(SYNTH_DONT_USE_$(1)) $(BLACKBOXES_$(1))" --value "$$$$($(SYNTH_VERSION))" \
	  --outputs $(BUILD)/$(1)/synth/synth.v -- \
	  env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_FILES="$(RTL)" SYNTH_SDC=$(SDC_$(1)) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_$(1))" \
	    SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_THREADS=$(THREADS) \
	    bash -c '$(SYNTH_CMD) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }'
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout of one level in OpenROAD-flow-scripts; each stage keeps its database and a DEF under build/LEVEL
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
ORFS_RUN = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $(FLOW_SDC_$(1))) $(ORFS_EXTRA_$(1))
FLOW_CONFIG = flow/$(1)/$(if $(GRADE),grade_$(GRADE),config).mk
FLOW_SDC_trg_cluster ?= constraints/trg_cluster$(GRADE_SUFFIX).flow.sdc
FLOW_SDC_trg_dispatch ?= constraints/trg_dispatch$(GRADE_SUFFIX).flow.sdc
FLOW_SDC_trg_top ?= constraints/trg_top$(GRADE_SUFFIX).flow.sdc

# Inputs of each stage beyond the stage before it
FLOW_INPUTS = flow/common.mk flow/floorplan.mk flow/$(1)/config.mk $(COMMON_SCRIPTS) $(LEVEL_SCRIPTS_$(1)) $(TOOLS_DIR)/tools.mk \
  $(if $(GRADE),$(FLOW_CONFIG) flow/grade_$(GRADE).mk $(GRADE_INPUTS))
COMMON_SCRIPTS := $(addprefix flow/scripts/,scan_swap.tcl scan_stitch.tcl port_buffers.tcl place_finish.tcl dont_use.tcl write_def.tcl)
LEVEL_SCRIPTS_trg_cluster := $(addprefix flow/scripts/,cluster_macros.tcl cluster_pins.tcl pdn_partition.tcl)
LEVEL_SCRIPTS_trg_dispatch := $(addprefix flow/scripts/,dispatch_macros.tcl dispatch_pins.tcl pdn_partition.tcl)
LEVEL_SCRIPTS_trg_top := $(addprefix flow/scripts/,top_macros.tcl top_pins.tcl top_regions.tcl pdn_top.tcl top_route_layers.tcl)
CTS_INPUTS := flow/clock.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl \
  $(if $(GRADE),flow/grade_$(GRADE).clock.mk flow/scripts/grade_cts_prepare.tcl)
GRT_INPUTS := flow/route.mk $(if $(GRADE),flow/grade_$(GRADE).route.mk)
ROUTE_INPUTS := $(GRT_INPUTS)
FINAL_INPUTS := $(GRT_INPUTS) flow/scripts/final_prepare.tcl

# Partition views: one Liberty file a corner, each written in a session of its own, and the abstract
VIEW_STAGE ?= final
VIEW_CORNERS := slow typical fast
view_lib = $(BUILD)/$(1)/abstract/$(1)$(if $(filter slow,$(2)),,_$(2)).lib
VIEW_TREE_place := 0
VIEW_TREE_final := 1
VIEW_SPEF_final = $(BUILD)/$(1)/final/$(1).spef

# The top reads the partitions' views and merges their GDS
ABSTRACT_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
ABSTRACT_LIBS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lib)
ORFS_EXTRA_trg_top = ABSTRACT_DIR=$(abspath $(BUILD))
LAYOUT_DEPS_trg_top = $(foreach level,$(PARTITIONS),abstract-$(level))
LAYOUT_KEYS_trg_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract.stamp $(BUILD)/$(level)/final.stamp)
EXTRA_LIBS_trg_top = $(ABSTRACT_LIBS)
CELL_LEFS := $(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS))
LEFS_trg_cluster = $(SYNTH_LEFS)
LEFS_trg_dispatch = $(SYNTH_LEFS)
LEFS_trg_top = $(SYNTH_LEFS) $(ABSTRACT_LEFS)

# Run the flow's goals of one stage and keep the result: $(1) level, $(2) stage, $(3) goals, $(4) result
define orfs_stage
	{ $(ORFS_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; } && \
	    cp $(ORFS_RESULTS)/$(4) $(BUILD)/$(1)/$(2).odb && \
	    IN_ODB=$(BUILD)/$(1)/$(2).odb OUT_DEF=$(BUILD)/$(1)/$(2).def $(PNR_CMD) flow/scripts/write_def.tcl > $(BUILD)/$(1)/$(2)_def.log 2>&1
endef

define layout_rules
.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) abstract-$(1) image-$(1) flow-check-$(1) early-$(1)
floorplan-$(1): synth-$(1) $(LAYOUT_DEPS_$(1))
	@mkdir -p $(ORFS_RESULTS)
	@$(STAGE) --stamp $(BUILD)/$(1)/floorplan.stamp \
	  --inputs $(BUILD)/$(1)/synth.stamp $(SDC_$(1)) $(FLOW_SDC_$(1)) $(FLOW_INPUTS) $(LAYOUT_KEYS_$(1)) \
	  --outputs $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/floorplan.def -- \
	  bash -c 'cp $(BUILD)/$(1)/synth/synth.v $(ORFS_RESULTS)/1_2_yosys.v && \
	    echo "source $(abspath $(FLOW_SDC_$(1)))" > $(ORFS_RESULTS)/1_2_yosys.sdc && \
	    $(call orfs_stage,$(1),floorplan,do-1_synth do-floorplan,2_floorplan.odb)'

place-$(1): floorplan-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/place.stamp \
	  --inputs $(BUILD)/$(1)/floorplan.stamp $(FLOW_INPUTS) \
	  --outputs $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.def -- \
	  bash -c '$(call orfs_stage,$(1),place,do-place do-3_6_place_repair_timing,3_6_place_repair_timing.odb)'

cts-$(1): place-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/cts.stamp \
	  --inputs $(BUILD)/$(1)/place.stamp $(CTS_INPUTS) \
	  --outputs $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/cts.def -- \
	  bash -c 'cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb && \
	    $(call orfs_stage,$(1),cts,do-cts,4_cts.odb)'

grt-$(1): cts-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/grt.stamp \
	  --inputs $(BUILD)/$(1)/cts.stamp $(GRT_INPUTS) \
	  --outputs $(BUILD)/$(1)/grt.odb $(BUILD)/$(1)/grt.def -- \
	  bash -c '$(call orfs_stage,$(1),grt,do-5_1_grt,5_1_grt.odb)'

route-$(1): grt-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/route.stamp \
	  --inputs $(BUILD)/$(1)/grt.stamp $(ROUTE_INPUTS) \
	  --outputs $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.def -- \
	  bash -c '$(call orfs_stage,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)'

final-$(1): $(if $(GRADE),repair_route,route)-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/final.stamp \
	  --inputs $(BUILD)/$(1)/$(if $(GRADE),repair_route,route).stamp $(FINAL_INPUTS) \
	  --outputs $(addprefix $(BUILD)/$(1)/final/$(1).,odb def v spef sdc gds) -- \
	  bash -c '$(if $(GRADE),cp $(BUILD)/$(1)/repair_route.odb $(ORFS_RESULTS)/5_route.odb && \
	    cp $(BUILD)/$(1)/repair_route.sdc $(ORFS_RESULTS)/5_route.sdc && )$(call orfs_stage,$(1),final,do-finish do-gds,6_final.odb) && \
	    mkdir -p $(BUILD)/$(1)/final && \
	    for kind in odb def v spef sdc gds; do cp $(ORFS_RESULTS)/6_final.$$$$kind $(BUILD)/$(1)/final/$(1).$$$$kind; done'

image-$(1):
	@$(STAGE) --stamp $(BUILD)/$(1)/image.stamp --inputs $(BUILD)/$(1)/$(CHECK_AT).stamp flow/scripts/save_image.tcl flow/scripts/layout_view.tcl \
	  --outputs $(BUILD)/$(1)/$(CHECK_AT).png -- \
	  bash -c 'DEF=$(BUILD)/$(1)/$(CHECK_AT).def IMAGE=$(BUILD)/$(1)/$(CHECK_AT).png LEFS="$(LEFS_$(1))" \
	    $(OPENROAD_CMD) flow/scripts/save_image.tcl > $(BUILD)/$(1)/image.log 2>&1'

flow-check-$(1):
	@mkdir -p $(BUILD)/$(1)/check/shift
	@LEVEL=$(1) CONFIG_SUFFIX=$(GRADE_SUFFIX) STAGE=$(CHECK_AT) ODB=$(BUILD)/$(1)/$(CHECK_AT).odb SDC=$(SDC_$(1)) EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	  DRC_REPORT=$(ROUTE_DRC_REPORT) SPEF=$(CHECK_SPEF_$(CHECK_AT)) \
	  FIGURES=$(BUILD)/$(1)/check/figures.txt REPORT_DIR=$(BUILD)/$(1)/check \
	  $(PNR_CMD) scripts/flow_check.tcl > $(BUILD)/$(1)/check/flow_check.log 2>&1; \
	  status=$$$$?; grep -E "^(pass|FAIL|note)" $(BUILD)/$(1)/check/flow_check.log; \
	  LEVEL=$(1) CONFIG_SUFFIX=$(GRADE_SUFFIX) STAGE=$(CHECK_AT) ODB=$(BUILD)/$(1)/$(CHECK_AT).odb SDC=$(SHIFT_SDC_$(1)) EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	  DRC_REPORT=$(ROUTE_DRC_REPORT) SPEF=$(CHECK_SPEF_$(CHECK_AT)) \
	  FIGURES=$(BUILD)/$(1)/check/shift/figures.txt REPORT_DIR=$(BUILD)/$(1)/check/shift \
	  $(PNR_CMD) scripts/flow_check.tcl > $(BUILD)/$(1)/check/shift/flow_check.log 2>&1 || status=1; \
	  grep -E "^FAIL" $(BUILD)/$(1)/check/shift/flow_check.log | sed 's/^FAIL /FAIL  shift:/'; \
	  for log in $(BUILD)/$(1)/check/flow_check.log $(BUILD)/$(1)/check/shift/flow_check.log; do \
	    if grep -E "WARNING STA-[0-9]+" $$$$log | grep -iE "not found|does nothing"; then \
	      echo "FAIL  a constraint read in $$$$log matches nothing"; status=1; fi; done; exit $$$$status

early-$(1):
	$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml --early $(BUILD)/$(1)/place.def

abstract-$(1): $(VIEW_STAGE)-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/abstract.stamp \
	  --inputs $(BUILD)/$(1)/$(VIEW_STAGE).stamp $(SDC_$(1)) $(GRADE_INPUTS) flow/scripts/write_views.tcl $(TOOLS_DIR)/tools.mk \
	  --value "$(VIEW_STAGE)" \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(1),$(corner))) $(BUILD)/$(1)/abstract/$(1).lef -- \
	  bash -c 'mkdir -p $(BUILD)/$(1)/abstract && \
	    grep -v "^[[:space:]]*set_driving_cell" $(SDC_$(1)) > $(BUILD)/$(1)/abstract/$(1).views.sdc && \
	    $(if $(GRADE_INPUTS),cp $(GRADE_INPUTS) $(BUILD)/$(1)/abstract/ &&) \
	    for corner in $(VIEW_CORNERS); do \
	      echo "abstract-$(1): $$$$corner view"; \
	      case $$$$corner in slow) libs="$(call corner_libs,SS)"; lib=$(1).lib; lef=$(BUILD)/$(1)/abstract/$(1).lef ;; \
	        typical) libs="$(call corner_libs,TT)"; lib=$(1)_typical.lib; lef= ;; \
	        fast) libs="$(call corner_libs,FF)"; lib=$(1)_fast.lib; lef= ;; esac; \
	      VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	        VIEW_ODB=$(BUILD)/$(1)/$(VIEW_STAGE).odb VIEW_SPEF=$(VIEW_SPEF_$(VIEW_STAGE)) VIEW_TREE=$(VIEW_TREE_$(VIEW_STAGE)) \
	        VIEW_SDC=$(BUILD)/$(1)/abstract/$(1).views.sdc VIEW_LIB=$(BUILD)/$(1)/abstract/$$$$lib VIEW_LEF=$$$$lef \
	        $(PNR_CMD) flow/scripts/write_views.tcl > $(BUILD)/$(1)/abstract/$$$$corner.log 2>&1 || \
	        { tail -20 $(BUILD)/$(1)/abstract/$$$$corner.log; exit 1; }; \
	    done'
endef
CHECK_AT ?= final
ROUTE_DRC_REPORT = $(if $(GRADE),$(BUILD)/$(1)/repair_route_drc.rpt,$(ORFS_REPORTS)/5_route_drc.rpt)

# The grade's repair of each routed level against its extracted wires, then a route of the nets that it
# touched, between the route and final stages: $(1) level, $(2) stage, $(3) stage before
REPAIR_INPUTS := flow/scripts/grade_repair.tcl flow/scripts/eco_load.tcl flow/scripts/eco_route.tcl \
  $(if $(GRADE),flow/grade_$(GRADE).route.mk)
define repair_rules
.PHONY: $(2)-$(1) $(2)_route-$(1)
$(2)-$(1): $(3)-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/$(2).stamp --inputs $(BUILD)/$(1)/$(3).stamp $(REPAIR_INPUTS) \
	  --outputs $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).nets -- \
	  bash -c 'env ECO_IN=$(abspath $(BUILD)/$(1)/$(3).odb) ECO_OUT=$(abspath $(BUILD)/$(1)/$(2).odb) \
	      ECO_NETS=$(abspath $(BUILD)/$(1)/$(2).nets) ECO_SDC=$(abspath $(FLOW_SDC_$(1))) \
	      $(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/scripts/grade_repair.tcl) RUN_LOG_NAME_STEM=$(2) \
	      > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	    grep -h "^eco\|^grade_repair" $(BUILD)/$(1)/$(2).log'

$(2)_route-$(1): $(2)-$(1)
	@$(STAGE) --stamp $(BUILD)/$(1)/$(2)_route.stamp --inputs $(BUILD)/$(1)/$(2).stamp $(REPAIR_INPUTS) \
	  --outputs $(BUILD)/$(1)/$(2)_route.odb $(BUILD)/$(1)/$(2)_route.def $(BUILD)/$(1)/$(2)_route.sdc -- \
	  bash -c 'env ECO_IN=$(abspath $(BUILD)/$(1)/$(2).odb) ECO_OUT=$(abspath $(BUILD)/$(1)/$(2)_route.odb) \
	      ECO_NETS=$(abspath $(BUILD)/$(1)/$(2)_route.nets) ECO_SDC=$(abspath $(FLOW_SDC_$(1))) \
	      ECO_TOUCHED=$(abspath $(BUILD)/$(1)/$(2).nets) ECO_DRC_REPORT=$(abspath $(BUILD)/$(1)/$(2)_route_drc.rpt) \
	      ECO_ROUTE_SDC=$(abspath $(BUILD)/$(1)/$(2)_route.sdc) \
	      $(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=$(2)_route \
	      > $(BUILD)/$(1)/$(2)_route.log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2)_route.log; exit 1; }; \
	    grep -h "^eco" $(BUILD)/$(1)/$(2)_route.log; \
	    IN_ODB=$(BUILD)/$(1)/$(2)_route.odb OUT_DEF=$(BUILD)/$(1)/$(2)_route.def $(PNR_CMD) flow/scripts/write_def.tcl \
	      > $(BUILD)/$(1)/$(2)_route_def.log 2>&1'
endef
$(if $(GRADE),$(foreach level,$(LEVELS),$(eval $(call repair_rules,$(level),repair,route))))
CHECK_SPEF_final = $(BUILD)/$(1)/final/$(1).spef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# Equivalence of each level's final netlist with the RTL
define equiv_rule
.PHONY: equiv-$(1)
equiv-$(1):
	$$(call equiv_run,$(1),$(BUILD)/$(1)/final/$(1).v)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# The check must fail on a netlist with one gate in the fan-in of a port turned into its twin (AND2 into
# OR2 and the like), in the top's own logic and in the dispatch
EQUIV_BAD_PORT_trg_dispatch := issue_valid[0]
EQUIV_BAD_PORT_trg_top := fire_valid
EQUIV_BAD_NETLIST_trg_dispatch = $(BUILD)/trg_dispatch/final/trg_dispatch.v
EQUIV_BAD_NETLIST_trg_top = $(BUILD)/trg_top/$(TOP_REACHED).v
EQUIV_BAD_LOGS := $(BUILD)/equiv_bad_input

define equiv_bad_rule
.PHONY: equiv-$(1)-bad-input equiv-$(1)-changed-gate
equiv-$(1)-bad-input:
	@mkdir -p $(EQUIV_BAD_LOGS)
	@if $(MAKE) --no-print-directory equiv-$(1)-changed-gate > $(EQUIV_BAD_LOGS)/$(1).log 2>&1; then \
	  echo "FAIL  equivalence passed the $(1) netlist with a changed gate"; exit 1; fi
	@grep -E "^equiv_netlist: .* changed from " $(EQUIV_BAD_LOGS)/$(1).log
	@grep -E "^FAIL  equiv-$(1): exit 1" $(EQUIV_BAD_LOGS)/$(1).log
	@echo "pass  equivalence fails on the $(1) netlist with a changed gate"

equiv-$(1)-changed-gate:
	$$(call equiv_run,$(1),$$(EQUIV_BAD_NETLIST_$(1)),_bad_input,--change-gate '$(EQUIV_BAD_PORT_$(1))')
endef
$(foreach level,trg_dispatch trg_top,$(eval $(call equiv_bad_rule,$(level))))

# The top's x check must fail on findings that name one more read past the end of an array
.PHONY: equiv-bad-input equiv-x-bad-input equiv-x-case
equiv-bad-input: equiv-trg_dispatch-bad-input equiv-trg_top-bad-input equiv-x-bad-input

equiv-x-bad-input:
	@mkdir -p $(EQUIV_BAD_LOGS)/x
	@cp $(TOOLS_DIR)/equiv_x_bad_input.txt $(EQUIV_BAD_LOGS)/x/findings.txt
	@if $(MAKE) --no-print-directory equiv-x-case > $(EQUIV_BAD_LOGS)/x.log 2>&1; then \
	  echo "FAIL  the x check passed findings with another read past an end"; exit 1; fi
	@grep -E "^FAIL  equiv-trg_top: the reference has x" $(EQUIV_BAD_LOGS)/x.log
	@echo "pass  the x check fails on findings with another read past an end"

equiv-x-case:
	$(call equiv_x_check,trg_top,$(EQUIV_BAD_LOGS)/x/findings.txt)

# Floorplan and scan targets of every placed level
check-floorplan:
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --stage floorplan --lef $(CELL_LEFS) $(wildcard $(ABSTRACT_LEFS)) -- $(BUILD)/$$level/floorplan.def || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --stage place --lef $(CELL_LEFS) $(wildcard $(ABSTRACT_LEFS)) -- $(BUILD)/$$level/place.def || status=1; \
	done; exit $$status

# The check must fail on an SRAM turned 90 degrees
check-floorplan-bad-input:
	@if $(PYTHON) scripts/check_floorplan.py --level trg_cluster --stage floorplan --lef $(CELL_LEFS) \
	    -- tests/cases/check_floorplan/sram_r90.def > $(BUILD)/check_floorplan_bad_input.log 2>&1; then \
	  echo "FAIL  check_floorplan.py passed an SRAM turned R90"; exit 1; fi
	@grep -E "^FAIL  macro .* orientation W " $(BUILD)/check_floorplan_bad_input.log
	@echo "pass  check_floorplan.py fails on an SRAM turned R90"

# Supply bumps of the top, one net's bumps 40 um apart with a 16 um pad, fed at points on the M9 straps
# under each pad. The file is committed; make it again when the die or the top's M9 straps move.
BUMP_PITCH := 40
BUMP_PAD := 16
.PHONY: bumps
bumps: final-trg_top
	$(PYTHON) scripts/bump_sources.py --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) $(BUILD)/trg_top/final/trg_top.def \
	  > signoff/trg_top.bumps.toml

# Sign-off of every level, one whole run at a time and the partitions first, since the top reads their
# power from their runs; then the hand-off views, which carry each level's report, and the project's own
# checks of what sign-off does not measure; the base and the late change first, then the 1200 MHz grade
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-levels project-checks
signoff: final
	$(MAKE) --no-print-directory signoff-levels
	$(MAKE) --no-print-directory views views-eco
	$(MAKE) --no-print-directory project-checks
	$(MAKE) --no-print-directory signoff-grade
	$(MAKE) --no-print-directory views-grade
	$(MAKE) --no-print-directory project-checks-grade

signoff-levels:
	@status=0; for level in $(LEVELS) trg_top_eco; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	done; exit $$status

# Sign-off of the 1200 MHz grade alone, partitions first, each run recorded under the grade's names.
# The grade is built as continuous integration builds it, the partitions side by side at 4 threads each and
# the top at 8, so that its layouts repeat the ones that CI and the records name
.PHONY: signoff-grade signoff-grade-levels
signoff-grade:
	$(MAKE) --no-print-directory GRADE=1200 -j2 THREADS=4 abstract-trg_cluster abstract-trg_dispatch
	$(MAKE) --no-print-directory GRADE=1200 THREADS=8 final
	$(MAKE) --no-print-directory signoff-grade-levels

signoff-grade-levels:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}_1200.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	done; exit $$status

project-checks:
	$(MAKE) --no-print-directory -k check-floorplan checks check-four-state report-issue-paths check-timing-model \
	  check-eco check-eco-flat-timing check-eco-clock-tree check-eco-reset-assertion equiv-trg_top_eco

# The project's checks of the grade, and the top's timing models of its views against its flat timing
.PHONY: project-checks-grade
project-checks-grade:
	$(MAKE) --no-print-directory -k GRADE=1200 check-floorplan checks check-four-state report-issue-paths \
	  equiv-trg_cluster equiv-trg_dispatch equiv-trg_top
	$(MAKE) --no-print-directory TIMING_REVISION=grade_1200 check-timing-model

# Tools on this machine
check-tools:
	@for tool in $(TOOL_PROGRAMS); do \
	  test -x $$tool || { echo "missing $$tool"; exit 1; }; done
	@test -f $(FLOW_HOME)/Makefile || { echo "missing OpenROAD-flow-scripts in $(FLOW_HOME)"; exit 1; }
	@$(TOOL_VERSIONS)

# Continuous integration: every level at full size through routing, fill and GDS, the partitions side by
# side at 4 threads each and the top at 8; then the checks of each routed level and the equivalence of
# each final netlist with the RTL
TOP_REACHED ?= final

ci-flow:
	$(MAKE) --no-print-directory -j2 THREADS=4 abstract-trg_cluster abstract-trg_dispatch
	$(MAKE) --no-print-directory -j3 THREADS=8 $(TOP_REACHED)-trg_top flow-check-trg_cluster flow-check-trg_dispatch
	$(MAKE) --no-print-directory -j4 -k CHECK_AT=$(TOP_REACHED) flow-check-trg_top equiv-trg_cluster equiv-trg_dispatch equiv-trg_top-ci
	$(MAKE) --no-print-directory check-floorplan

# Equivalence of the top's netlist at the stage it has reached
.PHONY: equiv-trg_top-reached equiv-trg_top-ci
equiv-trg_top-reached:
	$(call equiv_run,trg_top,$(BUILD)/trg_top/$(TOP_REACHED).v)

# A failed proof stays open only while signoff/pending lists it under equiv-trg_top; without that row it
# fails CI. The changed gate shows each time that the proof can fail.
equiv-trg_top-ci:
	@$(MAKE) --no-print-directory equiv-trg_top-reached || \
	  { grep -q "^equiv-trg_top " signoff/pending && echo "open  equiv-trg_top: not proved, listed in signoff/pending"; }
	@$(MAKE) --no-print-directory equiv-trg_top-bad-input

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Project checks of what sign-off does not measure
include checks.mk
include flow/views.mk
include flow/issue_paths.mk
include tb/bench.mk
include tb/transfer_bound.mk
include flow/eco.mk
