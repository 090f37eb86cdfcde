# Equivalence of a level's last netlist with its RTL (eqcheck)

# eqcheck refuses inputs in its working folder and paths through a symbolic link, so each level works in
# the real folder behind build/, with its inputs one folder below. A run with a suffix, such as a bad input,
# works in build/equiv<suffix>/<level>.
EQUIV_WORK = $(realpath $(BUILD))/$(if $(2),equiv$(2)/$(1),$(1)/equiv)
EQUIV_BOXES_trg_top := trg_dispatch trg_cluster
EQUIV_CLOCKS_trg_cluster := clk
EQUIV_CLOCKS_trg_dispatch := clk
EQUIV_CLOCKS_trg_top := clk hclk
EQUIV_THREADS := 4
EQUIV_WALL ?= 1800

# The top's reference reads past the seven entries of each merge queue's store (trg_merge_queue.sv line 48),
# which it writes as x, and synthesis gives those bits some value. The read pointer starts at 0 and wraps
# after slot 6, so the read never happens, but under golden_x: free the search found no relation in 1,800 s.
# Take the reference's x as don't care at the top. Its other x are the defaults of enable multiplexers, which
# no register takes, as in the dispatch, which proves with x free. tools/equiv_x_trg_top.txt lists the x that
# this reason covers, and the proof stops if the findings of the reference name any other.
EQUIV_GOLDEN_X_trg_top := dont_care

# Stage stamp of a netlist: final/L.v and L/S.v are written before final.stamp and S.stamp
equiv_stamp = $(if $(filter %/final/$(1).v,$(2)),$(dir $(patsubst %/,%,$(dir $(2))))final.stamp,$(2:.v=.stamp))

# Compare the reference's x with those that a level's reason covers: $(1) level, $(2) findings
define equiv_x_check
	@grep -E "^(x|z|undriven|full_case|parallel_case) |can pass the end" $(2) | sort > $(2).x
	@grep -v "^#" $(TOOLS_DIR)/equiv_x_$(1).txt | sort | diff - $(2).x > $(2).x.diff || \
	  { cat $(2).x.diff; echo "FAIL  equiv-$(1): the reference has x that tools/equiv_x_$(1).txt does not cover"; exit 1; }
	@echo "equiv-$(1): the reference's x are those of tools/equiv_x_$(1).txt"
endef

# Prove one level: $(1) level, $(2) netlist, $(3) suffix of the work folder, $(4) options of the netlist copy
# The reference leaves out scan_out, which only the stitched chains drive, and so does a copy of the
# netlist; scan_en is held at 0, so the chains are compared in functional mode. The netlist is copied only
# while its stage stamp stands, because a rebuild of the level may write it meanwhile.
define equiv_run
	@rm -rf $(call EQUIV_WORK,$(1),$(3)) && mkdir -p $(call EQUIV_WORK,$(1),$(3))/in
	@echo "equiv-$(1): reference from the RTL"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(call EQUIV_WORK,$(1),$(3))/in/findings.txt -o $(call EQUIV_WORK,$(1),$(3))/in/ref.v $(RTL) > $(call EQUIV_WORK,$(1),$(3))/ref.log 2>&1 || \
	  { tail -20 $(call EQUIV_WORK,$(1),$(3))/ref.log; exit 1; }
	$(if $(EQUIV_GOLDEN_X_$(1)),$(call equiv_x_check,$(1),$(call EQUIV_WORK,$(1),$(3))/in/findings.txt))
	@stamp=$(call equiv_stamp,$(1),$(2)); \
	  if [ ! -f $$stamp ] || [ ! -f $(2) ] || [ $(2) -nt $$stamp ]; then \
	    echo "FAIL  equiv-$(1): $(2) is missing or being rebuilt"; exit 1; fi; \
	  before=$$(stat -c %Y $$stamp); cp $$stamp $(call EQUIV_WORK,$(1),$(3))/in/netlist.stamp; \
	  $(PYTHON) $(TOOLS_DIR)/equiv_netlist.py --remove-port scan_out $(4) $(2) $(call EQUIV_WORK,$(1),$(3))/in/net.v || exit 1; \
	  [ $$(stat -c %Y $$stamp) = $$before ] || { echo "FAIL  equiv-$(1): $(2) was rebuilt while it was copied"; exit 1; }
	@cp -r $(BUILD)/$(1)/synth/stages $(call EQUIV_WORK,$(1),$(3))/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(or $(EQUIV_GOLDEN_X_$(1)),free)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS_$(1)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'report.json'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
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
