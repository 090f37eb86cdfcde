# Tool commands of the flow

SYNTH_TOOL  := /usr/local/bin/gatesyn
PNR_TOOL    := /usr/local/bin/laypnr
OPENROAD    := /usr/local/bin/openroad
SIM_TOOL    := /usr/local/bin/poppy
EQUIV_TOOL  := /usr/local/bin/eqcheck
SIGNOFF     := /usr/local/bin/signoff
PYTHON      := python3
TOOL_PROGRAMS := $(SYNTH_TOOL) $(PNR_TOOL) $(OPENROAD) $(SIM_TOOL) $(EQUIV_TOOL) $(SIGNOFF)

# Versions, one line each, for stage keys and the tool check
SYNTH_VERSION = $(SYNTH_TOOL) --version | head -1
TOOL_VERSIONS = $(SYNTH_TOOL) --version | head -1; $(PNR_TOOL) -version | tail -1; $(EQUIV_TOOL) --version | head -1

# Synthesis: gatesyn runs tools/synth.tcl with the SYNTH_* variables in its environment
SYNTH_CMD = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route: OpenROAD-flow-scripts, with laypnr as its OpenROAD.
# Its do- goals must run one after another, so it gets no share of a parallel make's job slots.
ORFS_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_TOOL)

# Database scripts: laypnr reads its own databases and writes DEF, OpenROAD draws
PNR_CMD      = $(PNR_TOOL) -exit -no_splash
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init

# Simulation and equivalence
SIM_CMD = $(SIM_TOOL) sim
EQUIV_CMD = $(EQUIV_TOOL) --config
