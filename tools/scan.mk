# SCAN SHIFT SIMULATION
# $(call scan_sim,TOP,CELL_MODELS,FILES,PLUSARGS): compile and run a
# gate-level bench at once, without timing, with the cell models read as
# libraries.
SIM_THREADS ?= 4
scan_sim = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) $(foreach model,$(2),-v $(model)) $(3) $(4)
