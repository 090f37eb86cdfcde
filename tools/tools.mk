# Tool commands of the flow

GATESYN  := /usr/local/bin/gatesyn
LAYPNR   := /usr/local/bin/laypnr
OPENROAD := /usr/local/bin/openroad
POPPY    := /usr/local/bin/poppy
EQCHECK  := /usr/local/bin/eqcheck
SIGNOFF  := /usr/local/bin/signoff
PYTHON   := python3

# Synthesis: gatesyn runs tools/synth.tcl with the SYNTH_* variables in its environment
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Place and route: OpenROAD-flow-scripts, with laypnr as its OpenROAD.
# Its do- goals must run one after another, so it gets no share of a parallel make's job slots.
ORFS_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR)

# Database conversion and pictures: laypnr writes DEF, OpenROAD draws
LAYPNR_CMD   = $(LAYPNR) -exit -no_splash
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init

# Simulation and equivalence
POPPY_SIM = $(POPPY) sim
EQCHECK_CMD = $(EQCHECK) --config
