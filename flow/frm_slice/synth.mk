# frm_slice synthesis settings

SLICE_DESIGN := designs/frm_slice.json
SLICE_RTL ?= $(if $(wildcard $(SLICE_DESIGN)),$(call design_files,$(SLICE_DESIGN)))
SLICE_SDC ?= constraints/frm_slice.func.sdc

# Slow corner, every threshold voltage; the SLVT share is measured after synthesis.
$(SLICE_SYNTH)/frm_slice.v: SYNTH_LIBS = $(ASAP7_SS_LIBS)
$(SLICE_SYNTH)/frm_slice.v: SYNTH_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
$(SLICE_SYNTH)/frm_slice.v: SYNTH_SDC_DIR = /opt/signoff

# Every flop needs a scan twin: DFFHQNx1-3 become SDFHx1-3 after the floorplan, so the
# Q-output flops are barred. Scan flops come in layout, and clock gates stay RVT.
$(SLICE_SYNTH)/frm_slice.v: SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL ICG*DC_*

$(SLICE_SYNTH)/frm_slice.v: SYNTH_EFFORT = medium
$(SLICE_SYNTH)/frm_slice.v: SYNTH_CLOCK_GATE_MIN_BITS = 8
$(SLICE_SYNTH)/frm_slice.v: SYNTH_TEST_ENABLE = scan_en
$(SLICE_SYNTH)/frm_slice.v: SYNTH_PARAMS =
