# SIMULATION
# The kit's cell models supply the clock gate and test-mode select cells that
# the RTL instantiates.
SIM_THREADS ?= 4
SIM_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
sim_run = poppy sim --threads $(SIM_THREADS) --top $(1) $(2) $(addprefix -v ,$(SIM_CELL_MODELS)) $(3)
