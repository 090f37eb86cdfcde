# Issue path lengths of the dispatch

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

ISSUE_PATHS := $(BUILD)/issue_paths
ISSUE_PATHS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ISSUE_PATHS_LEFS := $(foreach vt,L R SL,$(ISSUE_PATHS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(ISSUE_PATHS_LEF_DIR)/$(sram).lef)

# Lengths of repeated wire that fit each path's share of the slow-corner budget (doc/checks.rst, Issue paths),
# at the base's period and at the 1200 MHz grade's
ISSUE_PATHS_LIMITS_base := --output-limit-um 220 --input-limit-um 300 --sram-limit-um 550
ISSUE_PATHS_LIMITS_1200 := --output-limit-um 149 --input-limit-um 230 --sram-limit-um 405
ISSUE_PATHS_LIMITS := $(ISSUE_PATHS_LIMITS_$(or $(GRADE),base))
REPORT_ISSUE_PATHS = $(PYTHON) scripts/report_issue_paths.py --lef $(ISSUE_PATHS_LEFS) $(ISSUE_PATHS_LIMITS)

.PHONY: report-issue-paths report-issue-paths-bad-input

# Copy the placed and the routed DEF once each stage's stamp is newer, so that a rebuild cannot change them
# under the report
report-issue-paths:
	@mkdir -p $(ISSUE_PATHS)
	@status=0; \
	for stage in place final; do \
	  def=$(BUILD)/trg_dispatch/place.def; [ $$stage = final ] && def=$(BUILD)/trg_dispatch/final/trg_dispatch.def; \
	  stamp=$(BUILD)/trg_dispatch/$$stage.stamp; copy=$(ISSUE_PATHS)/trg_dispatch.$$stage.def; \
	  if [ ! -f $$def ] || [ ! -f $$stamp ] || [ $$def -nt $$stamp ]; then \
	    echo "FAIL  issue_paths: the dispatch's $$stage stage is missing or being rebuilt"; status=1; continue; fi; \
	  before=$$(stat -c %Y $$stamp); cp $$def $$copy; \
	  if [ $$(stat -c %Y $$stamp) != $$before ]; then \
	    echo "FAIL  issue_paths: the dispatch's $$stage stage was rebuilt while it was copied"; status=1; continue; fi; \
	  echo "issue_paths: the dispatch's $$stage stage of $$(date -r $$stamp '+%Y-%m-%d %H:%M')"; \
	  $(REPORT_ISSUE_PATHS) $$copy > $(ISSUE_PATHS)/$$stage.log 2>&1 || status=1; \
	  cat $(ISSUE_PATHS)/$$stage.log; \
	done; \
	exit $$status

# Cluster 1's issue register stands 479 um from its pin
report-issue-paths-bad-input:
	@mkdir -p $(ISSUE_PATHS)
	@if $(REPORT_ISSUE_PATHS) tests/cases/report_issue_paths/far_register.def > $(ISSUE_PATHS)/bad_input.log 2>&1; then \
	  echo "FAIL  issue_paths passed its bad input"; exit 1; fi
	@grep -E "^FAIL  issue_paths cluster 1 register to pin 478.6 um" $(ISSUE_PATHS)/bad_input.log \
	  || { echo "FAIL  issue_paths failed without its message"; exit 1; }
	@echo "pass  issue_paths fails on its bad input"
