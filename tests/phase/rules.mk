# Divided clocks in phase with core_clk after reset, at every partition's clock pins

include tools/sim.mk

PHASE_BUILD := $(BUILD)/phase
PHASE_BENCH := tests/phase/phase_tb.sv tests/phase/phase_probe.sv
PHASE_RTL := $(sort $(wildcard rtl/*.sv)) macros/fakeregfile_128x64/fakeregfile_128x64.sv

# block: the whole of bartin_frm, probed at each partition; root: the clock root
# alone, with each partition's reset pipes beside it.
PHASE_SCOPE ?= block
phase_defines := $(if $(filter root,$(PHASE_SCOPE)),+define+PHASE_ROOT_ONLY)

.PHONY: phase phase-wrong

phase:
	mkdir -p $(PHASE_BUILD)
	$(call sim_run,phase_tb,$(PHASE_BENCH) $(PHASE_RTL),$(phase_defines) -f tests/cases/phase_in_step.f,$(PHASE_BUILD)/in_step.log) \
	  || { tail -20 $(PHASE_BUILD)/in_step.log; exit 1; }
	@grep -h "^phase \|PHASE PASS" $(PHASE_BUILD)/in_step.log

# The bench must fail when it expects the divided clocks to start two edges late.
phase-wrong:
	mkdir -p $(PHASE_BUILD)
	! $(call sim_run,phase_tb,$(PHASE_BENCH) $(PHASE_RTL),$(phase_defines) -f tests/cases/phase_div_late.f,$(PHASE_BUILD)/div_late.log)
	@grep -m 3 "PHASE FAIL" $(PHASE_BUILD)/div_late.log
