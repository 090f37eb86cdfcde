# Hand-off views

VIEWS := $(BUILD)/views
VIEW_LEVELS := trg_cluster trg_dispatch trg_top
VIEW_MODES := func shift
VIEW_WORK := $(VIEWS)/work
corner_lib_name = $(1)$(if $(filter slow,$(2)),,_$(2)).lib

# Files of one level's views under a folder: $(1) folder, $(2) level
view_files = $(addprefix $(1)/$(2)/$(2),.gds .lef .v .spef $(foreach mode,$(VIEW_MODES),.$(mode).sdc)) \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)/$(call corner_lib_name,$(2),$(corner)))
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(call view_files,$(VIEWS),$(level)))

.PHONY: views check-views check-views-bad-input
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-views

# What each level's copy takes from the flow: its final files, and a partition's abstract and Liberty views
VIEW_FINAL_KINDS := gds v spef
VIEW_STAMPS_trg_cluster = $(BUILD)/trg_cluster/final.stamp $(BUILD)/trg_cluster/abstract.stamp
VIEW_STAMPS_trg_dispatch = $(BUILD)/trg_dispatch/final.stamp $(BUILD)/trg_dispatch/abstract.stamp
VIEW_STAMPS_trg_top = $(BUILD)/trg_top/final.stamp
view_sources = $(foreach kind,$(VIEW_FINAL_KINDS),$(BUILD)/$(1)/final/$(1).$(kind)) \
  $(if $(filter trg_top,$(1)),$(BUILD)/trg_top/final/trg_top.odb,$(BUILD)/$(1)/abstract/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(call corner_lib_name,$(1),$(corner))))

# Copy a level's files in one step once its stages have finished, so that a rebuild cannot mix two runs. The
# flow removes a stage's stamp when the stage starts and writes it after the files, so a missing stamp or a
# file newer than its stamp means the level is being rebuilt. The abstract must be newer than the final stage
# it was written from.
define view_copy_rule
$(VIEW_WORK)/$(1).copied: $(wildcard $(VIEW_STAMPS_$(1))) $(if $(filter trg_top,$(1)),$(foreach level,$(PARTITIONS),$(VIEW_WORK)/$(level).copied))
	@mkdir -p $(VIEWS)/$(1) $(VIEW_WORK)
	@echo "views: copying $(1)"
	@stamps="$(VIEW_STAMPS_$(1))"; \
	  for stamp in $$$$stamps; do [ -f $$$$stamp ] || { echo "FAIL  views: no $$$$stamp, $(1) is being rebuilt"; exit 1; }; done; \
	  before=$$$$(stat -c %Y $$$$stamps); \
	  newest=$$$$(ls -t $$$$stamps | head -1); \
	  [ $$$$newest = $$$$(echo $$$$stamps | awk '{ print $$$$NF }') ] || \
	    { echo "FAIL  views: $(1)'s abstract is older than its final stage"; exit 1; }; \
	  for file in $(view_sources); do \
	    [ -f $$$$file ] && [ ! $$$$file -nt $$$$newest ] || { echo "FAIL  views: $$$$file is missing or being rebuilt"; exit 1; }; \
	    copy=$(VIEWS)/$(1)/$$$$(basename $$$$file); \
	    case $$$$file in *.odb) copy=$(VIEW_WORK)/$$$$(basename $$$$file) ;; esac; \
	    cp -p $$$$file $$$$copy.part && mv $$$$copy.part $$$$copy; \
	  done; \
	  [ "$$$$(stat -c %Y $$$$stamps)" = "$$$$before" ] || { echo "FAIL  views: $(1) was rebuilt while it was copied"; \
	    rm -f $$@; exit 1; }; \
	  for stamp in $$$$stamps; do cp -p $$$$stamp $(VIEW_WORK)/$(1).$$$$(basename $$$$stamp); done
	$(if $(filter trg_top,$(1)),@for level in $(PARTITIONS); do \
	  if [ $(VIEW_WORK)/$$$$level.final.stamp -nt $(VIEW_WORK)/trg_top.final.stamp ]; then \
	    echo "FAIL  views: $$$$level was rebuilt after the top; collect the views once the top is rebuilt on it"; \
	    rm -f $$@; exit 1; fi; done)
	@for mode in $(VIEW_MODES); do cp constraints/$(1).$$$$mode.sdc $(VIEWS)/$(1)/$(1).$$$$mode.sdc; done
	@touch $$@

$(filter-out $(VIEWS)/$(1)/$(1).odb,$(foreach file,$(view_sources),$(VIEWS)/$(1)/$(notdir $(file)))) \
  $(if $(filter trg_top,$(1)),$(VIEW_WORK)/trg_top.odb) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc): $(VIEW_WORK)/$(1).copied
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_copy_rule,$(level))))

# The top's abstract, written in a session of its own from the routed database
VIEW_TOP := $(VIEWS)/trg_top
VIEW_TOP_LEFS = $(SYNTH_LEFS) $(VIEWS)/trg_cluster/trg_cluster.lef $(VIEWS)/trg_dispatch/trg_dispatch.lef

$(VIEW_TOP)/trg_top.lef: $(VIEW_WORK)/trg_top.odb scripts/views_top_lef.tcl $(VIEWS)/trg_cluster/trg_cluster.lef \
    $(VIEWS)/trg_dispatch/trg_dispatch.lef
	@echo "views: trg_top abstract"
	@VIEW_LEFS="$(VIEW_TOP_LEFS)" VIEW_ODB=$< VIEW_LEF=$@ \
	  $(PNR_CMD) scripts/views_top_lef.tcl > $(VIEW_WORK)/trg_top.lef.log 2>&1 || { tail -20 $(VIEW_WORK)/trg_top.lef.log; rm -f $@; exit 1; }

$(VIEW_WORK)/trg_top.views.sdc: $(SDC_trg_top)
	@mkdir -p $(VIEW_WORK)
	grep -v "^[[:space:]]*set_driving_cell" $< > $@

# The top's timing model of each corner, with the partitions' views of that corner, in a session of its own as
# the partitions' are. The model reads the functional constraints without their driving cells.
define view_top_lib_rule
$(VIEW_TOP)/$(call corner_lib_name,trg_top,$(1)): $(VIEW_WORK)/trg_top.odb $(VIEW_TOP)/trg_top.spef $(VIEW_WORK)/trg_top.views.sdc \
    flow/scripts/write_views.tcl \
    $(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(call corner_lib_name,$(level),$(1)) $(VIEWS)/$(level)/$(level).lef)
	@echo "views: trg_top $(1) timing model"
	@VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(CORNER_TAG_$(1))) \
	    $(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(call corner_lib_name,$(level),$(1)))" \
	  VIEW_LEFS="$(VIEW_TOP_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) VIEW_ODB=$(VIEW_WORK)/trg_top.odb \
	  VIEW_SPEF=$(VIEW_TOP)/trg_top.spef VIEW_TREE=1 VIEW_SDC=$(VIEW_WORK)/trg_top.views.sdc VIEW_LIB=$$@ VIEW_LEF= \
	  $(PNR_CMD) flow/scripts/write_views.tcl > $(VIEW_WORK)/trg_top.$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/trg_top.$(1).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_top_lib_rule,$(corner))))

# Every expected view must exist and hold something: $(1) folder
define check_views_in
	@status=0; count=0; for file in $(foreach level,$(VIEW_LEVELS),$(call view_files,$(1),$(level))); do \
	  count=$$((count + 1)); \
	  [ -s $$file ] || { echo "FAIL  views: $$file is missing or empty"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "PASS  views: $$count files in $(1)"; exit $$status
endef

check-views:
	$(call check_views_in,$(VIEWS))

# Every view present but the dispatch's fast Liberty view
VIEWS_BAD := $(BUILD)/checks/views_bad_input
checks-bad-input: check-views-bad-input

check-views-bad-input:
	@rm -rf $(VIEWS_BAD)
	@for file in $(foreach level,$(VIEW_LEVELS),$(call view_files,$(VIEWS_BAD),$(level))); do \
	  mkdir -p $$(dirname $$file); echo view > $$file; done
	@rm $(VIEWS_BAD)/trg_dispatch/trg_dispatch_fast.lib
	@if $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) check-views > $(VIEWS_BAD).log 2>&1; then \
	  echo "FAIL  views passed with a missing file"; exit 1; fi
	@grep -E "^FAIL  views: .*trg_dispatch_fast.lib is missing" $(VIEWS_BAD).log
	@echo "pass  views fails on a missing file"
