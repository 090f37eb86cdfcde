# Hand-off views of the base, the late change and the 1200 MHz grade

VIEWS := $(BUILD)/views
VIEW_LEVELS := trg_cluster trg_dispatch trg_top
VIEW_MODES := func shift
VIEW_REVISIONS := base eco grade_1200
corner_lib_name = $(1)$(if $(filter slow,$(2)),,_$(2)).lib

# The build folder that each revision takes a level from, with the level's own file names in it. The late
# change (ECO) has a top of its own and shares the base's partitions, the dispatch too unless the ECO has
# built one. A folder's constraints and sign-off report go by the folder's name.
VIEW_ECO_TOP ?= trg_top_eco
VIEW_ECO_DISPATCH := $(if $(wildcard $(BUILD)/trg_dispatch_eco),trg_dispatch_eco,trg_dispatch)
VIEW_FROM_base_trg_cluster := trg_cluster
VIEW_FROM_base_trg_dispatch := trg_dispatch
VIEW_FROM_base_trg_top := trg_top
VIEW_FROM_eco_trg_cluster := trg_cluster
VIEW_FROM_eco_trg_dispatch := $(VIEW_ECO_DISPATCH)
VIEW_FROM_eco_trg_top = $(VIEW_ECO_TOP)

# The grade builds every level in a folder of its own. Its functional constraints and sign-off runs carry the
# grade's name, its shift constraints are the base's, and its functional files read the grade's budgets
# beside them.
VIEW_FROM_grade_1200_trg_cluster := grade_1200/trg_cluster
VIEW_FROM_grade_1200_trg_dispatch := grade_1200/trg_dispatch
VIEW_FROM_grade_1200_trg_top := grade_1200/trg_top
VIEW_SDC_grade_1200_func = constraints/$(1)_1200.func.sdc
VIEW_SDC_grade_1200_shift = constraints/$(1).shift.sdc
VIEW_REPORT_grade_1200 = $(1)_1200
VIEW_EXTRA_grade_1200 = constraints/grade_1200.tcl=$(VIEWS)/grade_1200/$(1)/grade_1200.tcl

# Files of one level's views: $(1) revision folder, $(2) level
view_files = $(addprefix $(1)/$(2)/$(2),.gds .lef .v .spef $(foreach mode,$(VIEW_MODES),.$(mode).sdc) .signoff.json .signoff.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)/$(call corner_lib_name,$(2),$(corner)))
revision_files = $(foreach level,$(VIEW_LEVELS),$(call view_files,$(VIEWS)/$(1),$(level)))

# What a level's copy takes from the flow: $(1) revision, $(2) level. A partition brings its final files and
# the abstract and Liberty views written from them; the top brings its final files and its database, from
# which its own abstract and timing models are written below.
view_folder = $(BUILD)/$(VIEW_FROM_$(1)_$(2))
view_stamps = $(call view_folder,$(1),$(2))/final.stamp $(if $(filter trg_top,$(2)),,$(call view_folder,$(1),$(2))/abstract.stamp)
view_copies = $(foreach kind,gds v spef,$(call view_folder,$(1),$(2))/final/$(2).$(kind)=$(VIEWS)/$(1)/$(2)/$(2).$(kind)) \
  $(if $(filter trg_top,$(2)),$(call view_folder,$(1),$(2))/final/$(2).odb=$(VIEWS)/work/$(1)/trg_top.odb, \
    $(call view_folder,$(1),$(2))/abstract/$(2).lef=$(VIEWS)/$(1)/$(2)/$(2).lef \
    $(foreach corner,$(VIEW_CORNERS),$(call view_folder,$(1),$(2))/abstract/$(call corner_lib_name,$(2),$(corner))=$(VIEWS)/$(1)/$(2)/$(call corner_lib_name,$(2),$(corner))))
view_sdc = $(if $(VIEW_SDC_$(1)_$(3)),$(call VIEW_SDC_$(1)_$(3),$(2)),constraints/$(VIEW_FROM_$(1)_$(2)).$(3).sdc)
view_sdcs = $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(1),$(2),$(mode))=$(VIEWS)/$(1)/$(2)/$(2).$(mode).sdc) \
  $(if $(VIEW_EXTRA_$(1)),$(call VIEW_EXTRA_$(1),$(2)))
view_report = $(BUILD)/signoff/$(if $(VIEW_REPORT_$(1)),$(call VIEW_REPORT_$(1),$(2)),$(VIEW_FROM_$(1)_$(2)))/report.json

.PHONY: views views-eco views-grade check-views check-views-eco check-views-grade check-views-bad-input views-eco-bad-input picture

# Collect every file that can be made, then fail on any that is missing
views:
	@echo "views: base revision in $(VIEWS)/base"
	@$(MAKE) --no-print-directory -k view-files-base; status=$$?; \
	  $(MAKE) --no-print-directory check-views || status=1; exit $$status

view-files-%:
	@:
$(foreach revision,$(VIEW_REVISIONS),$(eval view-files-$(revision): $(call revision_files,$(revision))))

# The late change must exist before anything of it is collected
VIEW_ECO_INPUTS = $(BUILD)/$(VIEW_ECO_TOP)/final.stamp $(addprefix $(BUILD)/$(VIEW_ECO_TOP)/final/trg_top.,gds v spef odb) \
  $(foreach mode,$(VIEW_MODES),constraints/$(VIEW_ECO_TOP).$(mode).sdc) signoff/$(VIEW_ECO_TOP).toml

views-eco:
	@status=0; for file in $(VIEW_ECO_INPUTS); do \
	  [ -e $$file ] || { echo "FAIL  views-eco: $$file does not exist, so the late change is not built or is being rebuilt"; status=1; }; \
	done; exit $$status
	@echo "views: late change in $(VIEWS)/eco, with the top of $(BUILD)/$(VIEW_ECO_TOP) and the dispatch of $(BUILD)/$(VIEW_ECO_DISPATCH)"
	@$(MAKE) --no-print-directory -k view-files-eco; status=$$?; \
	  $(MAKE) --no-print-directory check-views-eco || status=1; exit $$status

# The grade must be built before anything of it is collected
VIEW_GRADE_INPUTS = $(foreach level,$(VIEW_LEVELS),$(BUILD)/grade_1200/$(level)/final.stamp) \
  $(foreach level,$(VIEW_LEVELS),signoff/$(level)_1200.toml)

views-grade:
	@status=0; for file in $(VIEW_GRADE_INPUTS); do \
	  [ -e $$file ] || { echo "FAIL  views-grade: $$file does not exist, so the grade is not built or is being rebuilt"; status=1; }; \
	done; exit $$status
	@echo "views: 1200 MHz grade in $(VIEWS)/grade_1200"
	@$(MAKE) --no-print-directory -k view-files-grade_1200; status=$$?; \
	  $(MAKE) --no-print-directory check-views-grade || status=1; exit $$status

# Copy a level's files in one step once its stages have finished, so that a rebuild cannot mix two runs. The
# top's copy fails when a partition was rebuilt after it, since its files would then belong to an older
# partition. The constraints carry no stamp and are copied as they stand.
define view_copy_rule
$(VIEWS)/work/$(1)/$(2).copied: $(wildcard $(call view_stamps,$(1),$(2))) \
    $(if $(filter trg_top,$(2)),$(foreach level,$(PARTITIONS),$(VIEWS)/work/$(1)/$(level).copied))
	@mkdir -p $(VIEWS)/$(1)/$(2) $(VIEWS)/work/$(1)
	@$(PYTHON) scripts/collect_views.py --revision $(1) --level $(2) --stamps $(call view_stamps,$(1),$(2)) \
	  --copy $(call view_copies,$(1),$(2)) --sources $(VIEWS)/$(1)/$(2)/sources.txt \
	  $(if $(filter trg_top,$(2)),--older $(foreach level,$(PARTITIONS),$(call view_folder,$(1),$(level))/final.stamp))
	@for pair in $(call view_sdcs,$(1),$(2)); do \
	  [ -f $$$${pair%%=*} ] || { echo "FAIL  views: $$$${pair%%=*} is missing"; exit 1; }; \
	  cp $$$${pair%%=*} $$$${pair#*=} && echo "copy $$$$(basename $$$${pair#*=}) $$$${pair%%=*}" >> $(VIEWS)/$(1)/$(2)/sources.txt; \
	done
	@touch $$@

$(foreach pair,$(call view_copies,$(1),$(2)) $(call view_sdcs,$(1),$(2)),$(lastword $(subst =, ,$(pair)))): \
  $(VIEWS)/work/$(1)/$(2).copied

# The sign-off report of the level, and a summary that says whether it was run on these files
$(VIEWS)/$(1)/$(2)/$(2).signoff.json: $(VIEWS)/work/$(1)/$(2).copied $(wildcard $(call view_report,$(1),$(2))) \
    scripts/signoff_summary.py
	@[ -f $(call view_report,$(1),$(2)) ] || { echo "FAIL  views: no sign-off report $(call view_report,$(1),$(2)) \
	  for $(1) $(2); a sign-off run of signoff/$(VIEW_FROM_$(1)_$(2)).toml writes it"; exit 1; }
	@cp $(call view_report,$(1),$(2)) $$@.part && mv $$@.part $$@
	@$(PYTHON) scripts/signoff_summary.py $$@ --out $(VIEWS)/$(1)/$(2)/$(2).signoff.txt \
	  --view $(foreach level,$(if $(filter trg_top,$(2)),$(VIEW_LEVELS),$(2)),$(call view_copies,$(1),$(level)) $(call view_sdcs,$(1),$(level)))

$(VIEWS)/$(1)/$(2)/$(2).signoff.txt: $(VIEWS)/$(1)/$(2)/$(2).signoff.json
endef
$(foreach revision,$(VIEW_REVISIONS),$(foreach level,$(VIEW_LEVELS),$(eval $(call view_copy_rule,$(revision),$(level)))))

# The top's abstract and timing models of a revision: $(1) revision. Each is written in a session of its own
# from the copied database, with the revision's partitions; the models read the functional constraints
# without their driving cells, as the partitions' do.
view_top_lefs = $(SYNTH_LEFS) $(foreach level,$(PARTITIONS),$(VIEWS)/$(1)/$(level)/$(level).lef)

define view_top_rules
$(VIEWS)/$(1)/trg_top/trg_top.lef: $(VIEWS)/work/$(1)/trg_top.odb scripts/views_top_lef.tcl \
    $(foreach level,$(PARTITIONS),$(VIEWS)/$(1)/$(level)/$(level).lef)
	@echo "views: $(1) trg_top abstract"
	@VIEW_LEFS="$(call view_top_lefs,$(1))" VIEW_ODB=$$< VIEW_LEF=$$@ \
	  $(PNR_CMD) scripts/views_top_lef.tcl > $(VIEWS)/work/$(1)/trg_top.lef.log 2>&1 || \
	  { tail -20 $(VIEWS)/work/$(1)/trg_top.lef.log; rm -f $$@; exit 1; }

$(VIEWS)/work/$(1)/trg_top.views.sdc: $(VIEWS)/$(1)/trg_top/trg_top.func.sdc
	@grep -v "^[[:space:]]*set_driving_cell" $$< > $$@
	$(if $(VIEW_EXTRA_$(1)),@cp $(VIEWS)/$(1)/trg_top/*.tcl $(VIEWS)/work/$(1)/)
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_top_rules,$(revision))))

define view_top_lib_rule
$(VIEWS)/$(1)/trg_top/$(call corner_lib_name,trg_top,$(2)): $(VIEWS)/work/$(1)/trg_top.odb $(VIEWS)/$(1)/trg_top/trg_top.spef \
    $(VIEWS)/work/$(1)/trg_top.views.sdc flow/scripts/write_views.tcl \
    $(foreach level,$(PARTITIONS),$(VIEWS)/$(1)/$(level)/$(call corner_lib_name,$(level),$(2)) $(VIEWS)/$(1)/$(level)/$(level).lef)
	@echo "views: $(1) trg_top $(2) timing model"
	@VIEW_CORNER=$(2) VIEW_LIBS="$(call corner_libs,$(CORNER_TAG_$(2))) \
	    $(foreach level,$(PARTITIONS),$(VIEWS)/$(1)/$(level)/$(call corner_lib_name,$(level),$(2)))" \
	  VIEW_LEFS="$(call view_top_lefs,$(1))" PLATFORM_DIR=$(PLATFORM_DIR) VIEW_ODB=$(VIEWS)/work/$(1)/trg_top.odb \
	  VIEW_SPEF=$(VIEWS)/$(1)/trg_top/trg_top.spef VIEW_TREE=1 VIEW_SDC=$(VIEWS)/work/$(1)/trg_top.views.sdc \
	  VIEW_LIB=$$@ VIEW_LEF= \
	  $(PNR_CMD) flow/scripts/write_views.tcl > $(VIEWS)/work/$(1)/trg_top.$(2).log 2>&1 || \
	  { tail -20 $(VIEWS)/work/$(1)/trg_top.$(2).log; rm -f $$@; exit 1; }
endef
$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_top_lib_rule,$(revision),$(corner)))))

# Every expected view must exist and hold something: $(1) revision folder
define check_views_in
	@status=0; count=0; for file in $(foreach level,$(VIEW_LEVELS),$(call view_files,$(1),$(level))); do \
	  count=$$((count + 1)); \
	  [ -s $$file ] || { echo "FAIL  views: $$file is missing or empty"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "PASS  views: $$count files in $(1)"; exit $$status
endef

check-views:
	$(call check_views_in,$(VIEWS)/base)

check-views-eco:
	$(call check_views_in,$(VIEWS)/eco)

check-views-grade:
	$(call check_views_in,$(VIEWS)/grade_1200)

# Every view present but the dispatch's fast Liberty view; and a late change that was never built
VIEWS_BAD := $(BUILD)/checks/views_bad_input
checks-bad-input: check-views-bad-input

check-views-bad-input: views-eco-bad-input
	@rm -rf $(VIEWS_BAD)
	@for file in $(foreach level,$(VIEW_LEVELS),$(call view_files,$(VIEWS_BAD)/base,$(level))); do \
	  mkdir -p $$(dirname $$file); echo view > $$file; done
	@rm $(VIEWS_BAD)/base/trg_dispatch/trg_dispatch_fast.lib
	@if $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) check-views > $(VIEWS_BAD).log 2>&1; then \
	  echo "FAIL  views passed with a missing file"; exit 1; fi
	@grep -E "^FAIL  views: .*trg_dispatch_fast.lib is missing" $(VIEWS_BAD).log
	@echo "pass  views fails on a missing file"

views-eco-bad-input:
	@mkdir -p $(BUILD)/checks
	@if $(MAKE) --no-print-directory VIEW_ECO_TOP=trg_top_never_built views-eco > $(BUILD)/checks/views_eco_bad_input.log 2>&1; then \
	  echo "FAIL  views-eco passed without a late change"; exit 1; fi
	@grep -E "^FAIL  views-eco: .*trg_top_never_built/final.stamp does not exist" $(BUILD)/checks/views_eco_bad_input.log
	@echo "pass  views-eco fails when the late change does not exist"

# Picture of the routed top for the README, drawn from its merged GDS and DEF. The SRAMs' cells in the GDS are
# empty, so their outlines come from their abstracts.
PICTURE := doc/images/trg_top_routed.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_STAMP := $(BUILD)/trg_top/final.stamp

picture:
	@[ -f $(PICTURE_STAMP) ] || { echo "FAIL  picture: no $(PICTURE_STAMP), so the top is being rebuilt"; exit 1; }
	@for file in $(BUILD)/trg_top/final/trg_top.gds $(BUILD)/trg_top/final/trg_top.def; do \
	  [ ! $$file -nt $(PICTURE_STAMP) ] || { echo "FAIL  picture: $$file is being rebuilt"; exit 1; }; done
	@before=$$(stat -c %Y $(PICTURE_STAMP)); \
	  $(KLAYOUT_PYTHON) flow/scripts/top_picture.py --gds $(BUILD)/trg_top/final/trg_top.gds \
	    --def $(BUILD)/trg_top/final/trg_top.def --sram-lef $(filter %/fakeram_256x128.lef %/fakeram_256x64.lef %/fakeram7_64x28.lef,$(SYNTH_LEFS)) \
	    --out $(PICTURE).part --width 900 \
	    --note "Generated by make picture (flow/scripts/top_picture.py) from the routed top of $$(date -r $(PICTURE_STAMP) '+%Y-%m-%d %H:%M'), final stamp $$(cut -c1-12 $(PICTURE_STAMP))" && \
	  [ "$$(stat -c %Y $(PICTURE_STAMP) 2>/dev/null)" = "$$before" ] || { echo "FAIL  picture: the top was rebuilt while it was drawn"; rm -f $(PICTURE).part; exit 1; }
	@mv $(PICTURE).part $(PICTURE)
	@echo "picture: $(PICTURE), $$(stat -c %s $(PICTURE)) bytes"

# Port timing of the top's timing models against flat timing of the same routed levels, taken from one
# revision's views. Each mode and corner is timed in a session of its own on each side, two at a time.
TIMING_REVISION ?= base
TIMING_MODEL := $(VIEWS)/work/$(TIMING_REVISION)/timing_model
TIMING_VIEWS = $(VIEWS)/$(TIMING_REVISION)
TIMING_NETLISTS = $(foreach level,$(VIEW_LEVELS),$(TIMING_VIEWS)/$(level)/$(level).v)
TIMING_SPEFS = - $(TIMING_VIEWS)/trg_top/trg_top.spef u_dispatch $(TIMING_VIEWS)/trg_dispatch/trg_dispatch.spef \
  $(foreach index,0 1 2 3,u_cluster_$(index) $(TIMING_VIEWS)/trg_cluster/trg_cluster.spef)
timing_report = $(TIMING_MODEL)/$(1)-$(2)-$(3).txt

define port_timing_rule
$(call timing_report,$(1),$(2),$(3)): scripts/port_timing.tcl $(TIMING_VIEWS)/trg_top/trg_top.$(2).sdc \
    $(if $(filter model,$(1)),$(TIMING_VIEWS)/trg_top/$(call corner_lib_name,trg_top,$(3)) $(TIMING_VIEWS)/trg_top/trg_top.v, \
      $(TIMING_NETLISTS) $(filter-out - u_%,$(TIMING_SPEFS)))
	@mkdir -p $(TIMING_MODEL)/$(1)-$(2)-$(3)
	@echo "timing_model: $(1) $(2) $(3)"
	@SIDE=$(1) MODE=$(2) CORNER=$(CORNER_TAG_$(3)) SDC=$(TIMING_VIEWS)/trg_top/trg_top.$(2).sdc \
	  MODEL_LIB=$(TIMING_VIEWS)/trg_top/$(call corner_lib_name,trg_top,$(3)) TOP_NETLIST=$(TIMING_VIEWS)/trg_top/trg_top.v \
	  NETLISTS="$(TIMING_NETLISTS)" SPEFS="$(TIMING_SPEFS)" REPORT_DIR=$(TIMING_MODEL)/$(1)-$(2)-$(3) REPORT=$$@.part \
	  $(PNR_CMD) -threads 2 scripts/port_timing.tcl > $(TIMING_MODEL)/$(1)-$(2)-$(3)/port_timing.log 2>&1 || \
	  { tail -5 $(TIMING_MODEL)/$(1)-$(2)-$(3)/port_timing.log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
endef
$(foreach side,model flat,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call port_timing_rule,$(side),$(mode),$(corner))))))

TIMING_REPORTS = $(foreach side,model flat,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(call timing_report,$(side),$(mode),$(corner)))))

.PHONY: check-timing-model
check-timing-model:
	@$(MAKE) --no-print-directory -j2 $(TIMING_REPORTS)
	@$(PYTHON) scripts/compare_timing_model.py --out $(TIMING_MODEL)/comparison.txt \
	  --runs $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(mode):$(corner):$(call timing_report,model,$(mode),$(corner)):$(call timing_report,flat,$(mode),$(corner)))) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(mode):$(TIMING_VIEWS)/trg_top/trg_top.$(mode).sdc)

# Reports without the scan ports, and a report that does not exist
TIMING_BAD := $(BUILD)/checks/timing_model_bad_input
checks-bad-input: check-timing-model-bad-input

.PHONY: check-timing-model-bad-input
check-timing-model-bad-input:
	@mkdir -p $(TIMING_BAD)
	@printf '%s\n' "ev_valid input setup 390.5 1048.1 657.6 u_model/ev_valid" "fire_valid output setup 662.3 562.0 -100.3 u_model/fire_valid" \
	  "hsel input setup 1005.8 2187.3 1181.5 u_model/hsel" "rst_n input setup - - - -" > $(TIMING_BAD)/no_scan.txt
	@if $(PYTHON) scripts/compare_timing_model.py --runs func:slow:$(TIMING_BAD)/no_scan.txt:$(TIMING_BAD)/no_scan.txt \
	    --sdc func:constraints/trg_top.func.sdc --out $(TIMING_BAD)/comparison.txt > $(TIMING_BAD)/no_scan.log 2>&1; then \
	  echo "FAIL  timing_model passed reports without the scan ports"; exit 1; fi
	@grep -E "^FAIL  timing_model: no port of the scan group" $(TIMING_BAD)/no_scan.log
	@if $(PYTHON) scripts/compare_timing_model.py --runs func:slow:$(TIMING_BAD)/none.txt:$(TIMING_BAD)/no_scan.txt \
	    --sdc func:constraints/trg_top.func.sdc --out $(TIMING_BAD)/comparison.txt > $(TIMING_BAD)/none.log 2>&1; then \
	  echo "FAIL  timing_model passed a report that does not exist"; exit 1; fi
	@grep -E "^FAIL  timing_model: no report .*none.txt" $(TIMING_BAD)/none.log
	@echo "pass  timing_model fails on reports without a group's ports and on a missing report"
