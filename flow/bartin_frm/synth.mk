# bartin_frm synthesis settings

TOP_DESIGN := designs/bartin_frm.json
# The partitions are hardened, so their RTL stays out and frm_slice comes from its
# Liberty view; the SRAM comes from the platform's Liberty.
TOP_SLICE_RTL := rtl/frm_slice.sv $(wildcard rtl/slice_*.sv)
TOP_RTL ?= $(filter-out $(TOP_SLICE_RTL),$(if $(wildcard $(TOP_DESIGN)),$(call design_files,$(TOP_DESIGN))))
TOP_SDC ?= constraints/bartin_frm.func.sdc

TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIB := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Macros' views come last, since the first Liberty file sets the time unit.
$(TOP_NETLIST): SYNTH_LIBS = $(ASAP7_SS_LIBS) $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)
$(TOP_NETLIST): SYNTH_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)
$(TOP_NETLIST): SYNTH_SDC_DIR = /opt/signoff
$(TOP_NETLIST): SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL ICG*DC_*
$(TOP_NETLIST): SYNTH_EFFORT = medium
$(TOP_NETLIST): SYNTH_CLOCK_GATE_MIN_BITS = 8
$(TOP_NETLIST): SYNTH_TEST_ENABLE = scan_en
$(TOP_NETLIST): SYNTH_PARAMS =
