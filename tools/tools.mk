# Tool commands and options, included by the top-level Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# Synthesis runs a Tcl script; its settings come from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout stages run in batch with a pinned thread count
PNR_CMD = $(PNR_EXE) -exit -no_splash -threads $(NUM_THREADS)

# Simulation of the project's own checks, four-state unless a check asks
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
