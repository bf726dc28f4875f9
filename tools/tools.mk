# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis script, followed by its folder, platform, bank count, SDC and RTL files
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Layout session running one script with the hooks, on the number of threads given
PNR_RUN = FLOW_HOOKS=tools/pnr_hooks.tcl $(LAYPNR) -threads $(1) -no_splash -exit

# Layout session of the flow's stages
# The count is part of each stage's input hash, so a build on another count reruns its stages.
FLOW_THREADS ?= 8
PNR_CMD = $(call PNR_RUN,$(FLOW_THREADS))

# Equivalence check on a job file
EQUIV_CMD = $(EQCHECK) --config

# Versions recorded with each stage, so that a tool update reruns it
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) --version 2>/dev/null | head -1)

# Four-state simulation of one top module and its files, two threads
SIM_RUN = $(POPPY) sim --threads 2 --build-threads 2 --top $(1) $(2)

# Four-state gate-level run of the scan shift bench, timing checks and paths off
SCAN_SIM = $(POPPY) sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --top scan_shift_tb
