# Simulator of the scan shift check (Poppy, four-state, cell models without timing)

SIM_TOOL ?= /usr/local/bin/poppy

# Run from the check's work folder, which holds files.f and the bench
SCAN_SHIFT_SIM = $(SIM_TOOL) sim -f files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify --cache cache
