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

# Reference of the RTL for equivalence, without the outputs that layout rewires:
# $(call reference_run,TOP,FILES,OUT,PORTS,LIBERTY)
reference_run = mkdir -p $(dir $(3)) && $(SYNTH_EXE) ref --top $(1) --ignore-assertions \
  $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(4)) -o $(3) $(2) > $(3).log 2>&1

# Equivalence: $(call equiv_run,FOLDER,TOP,REFERENCE,HINTS,NETLIST,CLOCKS,RESETS,CONSTANTS,LIBERTY)
equiv_run = NUM_CORES=$(NUM_CORES) sh $(PROJECT_ROOT)/tools/equiv.sh $(1) $(2) $(3) $(4) $(5) \
  '$(6)' '$(7)' '$(8)' $(9)

# Layout: the stock flow with the place-and-route tool as its OpenROAD
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES)

# A script on a saved layout database
pnr_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# Timer of the project's measurements (flat timing across the hierarchy): the place-and-route
# tool's, which takes the same script as OpenSTA and loads the flat design in seconds
STA_BIN := $(PNR_EXE)

# A script on a DEF, for pictures and checks
openroad_run = QT_QPA_PLATFORM=offscreen $(OPENROAD_BIN) -exit -no_init -threads $(NUM_CORES)
