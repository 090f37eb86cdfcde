# Equivalence of a level's last netlist with its RTL (eqcheck)

# eqcheck refuses inputs in its working folder and paths through a symbolic link, so each level works in
# the real folder behind build/, with its inputs one folder below.
EQUIV_WORK = $(realpath $(BUILD))/$(1)/equiv$(2)
EQUIV_BOXES_trg_top := trg_dispatch trg_cluster
EQUIV_CLOCKS_trg_cluster := clk
EQUIV_CLOCKS_trg_dispatch := clk
EQUIV_CLOCKS_trg_top := clk hclk
EQUIV_RESETS_trg_top := rst_n: 0, hresetn: 0
EQUIV_WALL ?= 1800

# Prove one level: $(1) level, $(2) netlist, $(3) suffix of the work folder
# The reference leaves out scan_out, which only the stitched chains drive, and so does a copy of the
# netlist; scan_en is held at 0, so the chains are compared in functional mode.
define equiv_run
	@rm -rf $(call EQUIV_WORK,$(1),$(3)) && mkdir -p $(call EQUIV_WORK,$(1),$(3))/in
	@echo "equiv-$(1): reference from the RTL"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(call EQUIV_WORK,$(1),$(3))/in/findings.txt \
	  -o $(call EQUIV_WORK,$(1),$(3))/in/ref.v $(RTL) > $(call EQUIV_WORK,$(1),$(3))/ref.log 2>&1 || \
	  { tail -20 $(call EQUIV_WORK,$(1),$(3))/ref.log; exit 1; }
	@$(PYTHON) $(TOOLS_DIR)/equiv_netlist.py --remove-port scan_out $(2) $(call EQUIV_WORK,$(1),$(3))/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(call EQUIV_WORK,$(1),$(3))/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS_$(1)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(EQUIV_RESETS_$(1)),echo "reset: {$(EQUIV_RESETS_$(1))}"; echo "reset_cycles: 8";) \
	   $(if $(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'report.json'"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; } > $(call EQUIV_WORK,$(1),$(3))/job.yaml
	@echo "equiv-$(1): proving $(2)"
	@cd $(call EQUIV_WORK,$(1),$(3)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; \
	  if [ $$status -eq 0 ]; then echo "pass  equiv-$(1): $(2) equals the RTL"; \
	  else echo "FAIL  equiv-$(1): exit $$status, see $(call EQUIV_WORK,$(1),$(3))/equiv.log"; exit 1; fi
endef
comma := ,
empty :=
space := $(empty) $(empty)
