# Core register transfer bound: the bench of the longest transfer and its bad inputs, in the four-state
# simulator. Included after tb/bench.mk, whose sources it reads.

.PHONY: bench-transfer-bound bench-transfer-bound-bad-input

# Longest core register transfer, with the handshake's crossings delayed by up to the one clk period that the
# functional constraints allow, at 238 clock phases (every 4 ps of clk at 0.952 ns). Each setting names the clk
# period, the request's delay and the acknowledge's, in ns; the core reset's crossing takes the acknowledge's.
# Each run must end with BOUND PASS: no transfer longer than the interface specification's bound, none answered
# by an acknowledge that belongs to an earlier request, and every transfer ended as expected.
TRANSFER_BOUND_OUT := $(BENCH_OUT)/transfer_bound
TRANSFER_BOUND_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/trg_ahb_master.sv tb/trg_transfer_bound_tb.sv
TRANSFER_BOUND_SETTINGS := 0.952:0:0 0.952:0.3:0.3 0.952:0.6:0.6 0.952:0.7:0.7 0.952:0.8:0.8 0.952:0.952:0.952 \
  0.952:0.952:0 0.952:0:0.952 0.952:0.5:0.952 0.952:0.952:0.5 0.833:0:0 0.833:0.6:0.6 0.833:0.833:0.833
TRANSFER_BOUND_PHASES := 238
TRANSFER_BOUND_LIMIT := 18
TRANSFER_BOUND_JOBS ?= 4

# Plusargs of one setting: $(1) clk period, $(2) request delay, $(3) acknowledge delay, $(4) others
transfer_bound_args = +period_ns=$(1) +request_delay_ns=$(2) +acknowledge_delay_ns=$(3) +core_reset_delay_ns=$(3) $(4)

bench-transfer-bound: $(TRANSFER_BOUND_SOURCES)
	@rm -rf $(TRANSFER_BOUND_OUT) && mkdir -p $(TRANSFER_BOUND_OUT)
	@printf '%s\n' $(TRANSFER_BOUND_SOURCES) > $(TRANSFER_BOUND_OUT)/files.f
	@echo "bench: transfer bound, $(words $(TRANSFER_BOUND_SETTINGS)) settings, $(TRANSFER_BOUND_JOBS) at a time"
	@printf '%s\n' $(TRANSFER_BOUND_SETTINGS) | tr ':' ' ' | xargs -P $(TRANSFER_BOUND_JOBS) -L 1 bash -c \
	  'name=clk_$$0_request_$$1_acknowledge_$$2; \
	   $(call TRANSFER_BOUND_SIM,$(TRANSFER_BOUND_OUT)/files.f,$(TRANSFER_BOUND_OUT)/cache_$$name,\
	     $(call transfer_bound_args,$$0,$$1,$$2,+phases=$(TRANSFER_BOUND_PHASES) +limit=$(TRANSFER_BOUND_LIMIT))) \
	     > $(TRANSFER_BOUND_OUT)/$$name.log 2>&1; \
	   true'
	@failed=0; \
	for setting in $(TRANSFER_BOUND_SETTINGS); do \
	  IFS=: read -r period request acknowledge <<< "$$setting"; \
	  log=$(TRANSFER_BOUND_OUT)/clk_$${period}_request_$${request}_acknowledge_$${acknowledge}.log; \
	  verdict=$$(grep -E '^BOUND (PASS|FAIL)' $$log | tail -1); \
	  worst=$$(sed -n 's/^transfer bound: worst \([0-9]*\) wait states.*/\1/p' $$log); \
	  printf 'bench: transfer bound, clk %s ns, delays %-5s %-5s worst %2d wait states, %s\n' \
	    "$$period" "$$request" "$$acknowledge" "$${worst:-0}" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BOUND PASS" ] && [ -n "$$worst" ] || failed=1; \
	done; \
	exit $$failed

# Bad inputs, each a patched copy of the RTL that must end with BOUND FAIL and a given line: a slave that waits too
# short a time after the fabric reset is answered by the acknowledge of the request that the reset cut, one that
# waits too long exceeds the bound, and one that starts a request before the acknowledge of the one before has
# dropped is answered by that acknowledge in a transfer right after another
TRANSFER_BOUND_CASES := tests/cases/transfer_bound
TRANSFER_BOUND_BAD := short_settle long_settle early_request
TRANSFER_BOUND_ARGS_short_settle := $(call transfer_bound_args,0.952,0,0,+phases=4 +scenario=cut)
TRANSFER_BOUND_SAYS_short_settle := ^STALE
TRANSFER_BOUND_ARGS_long_settle := $(call transfer_bound_args,0.952,0.952,0.952,+phases=4 +scenario=edge0 +limit=$(TRANSFER_BOUND_LIMIT))
TRANSFER_BOUND_SAYS_long_settle := exceeds the bound of $(TRANSFER_BOUND_LIMIT)
TRANSFER_BOUND_ARGS_early_request := $(call transfer_bound_args,0.952,0,0,+phases=2 +scenario=after)
TRANSFER_BOUND_SAYS_early_request := ^STALE

bench-transfer-bound-bad-input: $(TRANSFER_BOUND_SOURCES) $(foreach case,$(TRANSFER_BOUND_BAD),$(TRANSFER_BOUND_CASES)/$(case).patch)
	@failed=0; \
	for case in $(TRANSFER_BOUND_BAD); do \
	  folder=$(TRANSFER_BOUND_OUT)_bad_input/$$case; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $(BENCH_RTL) $$folder/rtl/; \
	  patch -s -d $$folder -p0 < $(TRANSFER_BOUND_CASES)/$$case.patch || \
	    { echo "FAIL  $$case.patch does not apply to the RTL"; failed=1; continue; }; \
	  printf '%s\n' $(addprefix $$folder/,$(BENCH_RTL)) $(BENCH_MODELS) tb/trg_ahb_master.sv \
	    tb/trg_transfer_bound_tb.sv > $$folder/files.f; \
	  case $$case in \
	    short_settle) args='$(TRANSFER_BOUND_ARGS_short_settle)'; says='$(TRANSFER_BOUND_SAYS_short_settle)';; \
	    long_settle) args='$(TRANSFER_BOUND_ARGS_long_settle)'; says='$(TRANSFER_BOUND_SAYS_long_settle)';; \
	    early_request) args='$(TRANSFER_BOUND_ARGS_early_request)'; says='$(TRANSFER_BOUND_SAYS_early_request)';; \
	  esac; \
	  $(call TRANSFER_BOUND_SIM,$$folder/files.f,$$folder/cache,$$args) > $$folder/$$case.log 2>&1; \
	  if grep -q '^BOUND FAIL' $$folder/$$case.log && grep -q -E "$$says" $$folder/$$case.log; then \
	    echo "pass  $$case.patch: the bench fails as it should"; \
	  else \
	    echo "FAIL  $$case.patch: the bench did not end with BOUND FAIL and '$$says'"; failed=1; \
	  fi; \
	done; \
	exit $$failed
