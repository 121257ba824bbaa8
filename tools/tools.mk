TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
THREADS ?= 8

# SYNTHESIS
# The script takes its inputs from the environment: DESIGN_TOP, RTL_FILES,
# SDC_FILE, LIB_FILES, LEF_FILES, DONT_USE, NETLIST, and optionally
# REPORT_DIR, RESET_INPUTS, STAGES_DIR, SYNTH_EFFORT and THREADS.
SYNTH     = gatesyn $(TOOLS_DIR)synth.tcl
SYNTH_REF = gatesyn ref

# PLACE AND ROUTE
# Takes OpenROAD's Tcl. Append the script, or -log FILE and the script.
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM          = poppy sim
SIM_VERILATE = poppy verilate

# EQUIVALENCE
EQUIV = eqcheck --config
EQUIV_RUN = python3 $(TOOLS_DIR)equiv.py
