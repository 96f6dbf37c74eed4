# Tool commands of the flow (see tools/README.rst)

SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck
OPENROAD_BIN := openroad

# Synthesis: $(call synth_run,TOP,FILES,SDC,OUT) with the other settings in SYNTH_* variables
synth_run = mkdir -p $(4) && env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMS='$(SYNTH_PARAMS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
  SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' SYNTH_TEST_ENABLE='$(SYNTH_TEST_ENABLE)' \
  NUM_CORES=$(NUM_CORES) $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# Layout: the stock flow with the place-and-route tool as its OpenROAD
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES)

# A script on a saved layout database
pnr_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# A script on a DEF, for pictures and checks
openroad_run = QT_QPA_PLATFORM=offscreen $(OPENROAD_BIN) -exit -no_init -threads $(NUM_CORES)
