# Control outputs known after reset, in four-state simulation of the RTL and of the routed netlists

include tools/xstate.mk

XSTATE := $(BUILD)/xstate
XSTATE_BENCH := model/frm_model_pkg.sv tests/xstate/xstate_tb.sv
XSTATE_SRAM_MODEL := macros/fakeregfile_128x64/fakeregfile_128x64.sv
XSTATE_RTL = $(call design_files,designs/bartin_frm.json) $(XSTATE_SRAM_MODEL)

# The top's final netlist, with the partition's routed netlist in its eight instances.
# Both are written without the fill, tap and decap cells.
XSTATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
XSTATE_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v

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

.PHONY: check-xstate check-xstate-rtl check-xstate-netlist check-xstate-bad check-xstate-netlist-bad

check-xstate: check-xstate-rtl check-xstate-netlist

check-xstate-rtl: $(XSTATE_MODELS)
	@$(call xstate_check,rtl,$(XSTATE_BENCH) $(XSTATE_RTL) $(XSTATE_MODELS))

# The netlists are read as they are, never rebuilt from here, and a missing one fails
# the step. The bench holds scan_mode, scan_en and scan_in at 0, as in functional mode.
XSTATE_NETLIST_FILES = $(XSTATE_BENCH) $(XSTATE_TOP_NETLIST) $(XSTATE_SLICE_NETLIST) $(XSTATE_SRAM_MODEL) $(XSTATE_MODELS)

xstate_netlists_found = missing=0; for netlist in $(XSTATE_TOP_NETLIST) $(XSTATE_SLICE_NETLIST); do \
  test -f $$netlist || { echo "Missing netlist $$netlist"; missing=1; }; done; test $$missing -eq 0

check-xstate-netlist: $(XSTATE_MODELS)
	@$(xstate_netlists_found)
	@start=$$(date +%s); $(call xstate_check,netlist,$(XSTATE_NETLIST_FILES)); \
	  status=$$?; echo "Netlist run: $$(( $$(date +%s) - start )) s, log $(XSTATE)/netlist.log"; exit $$status

# Bad inputs
# The check must fail when the ring domain is never reset, and its netlist step must
# fail when a netlist is missing. Neither needs a netlist, so both run in CI.
XSTATE_MISSING := $(XSTATE)/missing/6_final.v

check-xstate-bad: $(XSTATE_MODELS)
	@if $(call xstate_check,no_ring_reset,$(XSTATE_BENCH) $(XSTATE_RTL) $(XSTATE_MODELS),-f tests/cases/xstate_no_ring_reset.f); then \
	  echo "The check passed a bad input"; exit 1; fi; \
	  grep -q 'unknown ring_out' $(XSTATE)/no_ring_reset.log && echo "Bad input rejected, as it must be"
	@rm -rf $(dir $(XSTATE_MISSING)); \
	  for level in TOP SLICE; do \
	    $(MAKE) --no-print-directory XSTATE_$${level}_NETLIST=$(XSTATE_MISSING) check-xstate-netlist \
	      > $(XSTATE)/missing_$$level.log 2>&1 && { echo "The netlist step passed without a netlist"; exit 1; }; \
	    grep -q '^Missing netlist $(XSTATE_MISSING)$$' $(XSTATE)/missing_$$level.log \
	      || { echo "The netlist step failed, but not on the missing netlist"; cat $(XSTATE)/missing_$$level.log; exit 1; }; \
	  done; echo "Missing netlists rejected, as they must be"

# The netlist step must fail when the ring domain is never reset, in a run that reaches
# its verdict.
check-xstate-netlist-bad: $(XSTATE_MODELS)
	@$(xstate_netlists_found)
	@if $(call xstate_check,netlist_no_ring_reset,$(XSTATE_NETLIST_FILES),-f tests/cases/xstate_no_ring_reset.f); then \
	  echo "The netlist step passed a bad input"; exit 1; fi; \
	  grep -q '^XSTATE FAIL' $(XSTATE)/netlist_no_ring_reset.log || { echo "The run stopped before its verdict"; exit 1; }; \
	  grep -q 'unknown ring_out' $(XSTATE)/netlist_no_ring_reset.log || { echo "The run failed, but not on ring_out"; exit 1; }; \
	  echo "Bad input rejected on the netlists, as it must be"
