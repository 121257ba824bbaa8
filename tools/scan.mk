# SCAN SHIFT SIMULATION
SIM_THREADS ?= 4
scan_sim = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) $(foreach model,$(2),-v $(model)) $(3) $(4)
