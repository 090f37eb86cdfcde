# Simulator of the testbench runs outside sign-off (Poppy, four-state)

POPPY ?= /usr/local/bin/poppy

# Compile and run one test: $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) cache folder
FOUR_STATE_RUN = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(3) --cache $(5) $(4)

# Four-state reset check, run from its work folder with files.f. The cell models run without timing, and the
# thread count is pinned so that runs repeat.
FOUR_STATE_CHECK_SIM = $(POPPY) sim -f files.f --top four_state_tb --timescale 1ns/1ps -nospecify --threads 4 --cache cache

# Transfer bound bench, two threads a run so that several delay settings run side by side
TRANSFER_BOUND_SIM = $(POPPY) sim -f $(1) --top trg_transfer_bound_tb --timescale 1ns/1ps --seed 1 --threads 2 --cache $(2) $(3)
