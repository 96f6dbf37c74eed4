# Control outputs known after reset, in four-state simulation of the RTL and of the synthesized netlists

include tools/xstate.mk

XSTATE := $(BUILD)/xstate
XSTATE_BENCH := model/frm_model_pkg.sv tests/xstate/xstate_tb.sv
XSTATE_SRAM_MODEL := macros/fakeregfile_128x64/fakeregfile_128x64.sv
XSTATE_RTL = $(call design_files,designs/bartin_frm.json) $(XSTATE_SRAM_MODEL)
XSTATE_TOP_NETLIST ?= $(BUILD)/bartin_frm/synth/bartin_frm.v
XSTATE_SLICE_NETLIST ?= $(BUILD)/frm_slice/synth/frm_slice.v

# Kit cell models
# The kit has RVT models only, so the LVT and SLVT ones are run-time copies with the
# module names changed and the primitives, which the RVT files already define, left out.
XSTATE_RVT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
XSTATE_MODELS := $(XSTATE_RVT_MODELS) $(XSTATE)/cells/lvt.v $(XSTATE)/cells/slvt.v

$(XSTATE)/cells/lvt.v $(XSTATE)/cells/slvt.v: $(XSTATE)/cells/%.v: $(XSTATE_RVT_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(filter lvt,$*),L,SL)/g' > $@

# $(call xstate_check,NAME,FILES,ARGUMENTS)
xstate_check = mkdir -p $(XSTATE) && $(call xstate_sim,xstate_tb,$(2),$(3),$(XSTATE)/$(1).log); \
  status=$$?; grep -h '^XSTATE\|rror' $(XSTATE)/$(1).log | head -12; \
  test $$status -eq 0 && grep -q '^XSTATE PASS' $(XSTATE)/$(1).log

.PHONY: check-xstate check-xstate-rtl check-xstate-netlist check-xstate-bad

xstate_netlists = $(and $(wildcard $(XSTATE_TOP_NETLIST)),$(wildcard $(XSTATE_SLICE_NETLIST)))

check-xstate: check-xstate-rtl $(if $(xstate_netlists),check-xstate-netlist)
	@$(if $(xstate_netlists),true,echo "No synthesized netlists yet: RTL only")

check-xstate-rtl: $(XSTATE_MODELS)
	@$(call xstate_check,rtl,$(XSTATE_BENCH) $(XSTATE_RTL) $(XSTATE_MODELS))

# The netlists are read as they are, never rebuilt from here.
check-xstate-netlist: $(XSTATE_MODELS)
	@for netlist in $(XSTATE_TOP_NETLIST) $(XSTATE_SLICE_NETLIST); do \
	  test -f $$netlist || { echo "Missing netlist $$netlist"; exit 1; }; done
	@$(call xstate_check,netlist,$(XSTATE_BENCH) $(XSTATE_TOP_NETLIST) $(XSTATE_SLICE_NETLIST) $(XSTATE_SRAM_MODEL) $(XSTATE_MODELS))

# The check must fail when the ring domain is never reset.
check-xstate-bad: $(XSTATE_MODELS)
	@if $(call xstate_check,no_ring_reset,$(XSTATE_BENCH) $(XSTATE_RTL) $(XSTATE_MODELS),-f tests/cases/xstate_no_ring_reset.f); then \
	  echo "The check passed a bad input"; exit 1; fi; \
	  grep -q 'unknown ring_out' $(XSTATE)/no_ring_reset.log && echo "Bad input rejected, as it must be"
