# Simulator commands for the project's own test benches (see tools/README.rst)

SIM_EXE ?= poppy

# Kit cell models, for RTL that instantiates clock gates and clock mux cells
SIM_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# Four-state simulation without cell delays: $(call sim_run,TOP,FILES,ARGUMENTS,LOG).
# The status is the simulator's: not 0 on $error, a failed assertion or a compile error.
sim_run = $(SIM_EXE) sim -nospecify --top $(1) $(3) $(2) $(SIM_CELL_MODELS) > $(4) 2>&1
