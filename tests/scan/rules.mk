# Scan shift through every chain of the routed frm_slice netlist

include tools/scan.mk

SCAN := $(BUILD)/frm_slice/scan
SCAN_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_DATABASE ?= $(SLICE_RESULTS)/6_final.odb
SCAN_CHAIN_REPORT ?= $(SLICE_REPORTS)/scan_chains.rpt
SCAN_BENCH := tests/scan/scan_shift_tb.sv

# Kit cell models
# The kit has RVT models only, so the LVT and SLVT ones are run-time copies with the
# module names changed and the primitives, which the RVT files already define, left out.
SCAN_RVT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_MODELS := $(SCAN_RVT_MODELS) $(SCAN)/cells/lvt.v $(SCAN)/cells/slvt.v

$(SCAN)/cells/lvt.v $(SCAN)/cells/slvt.v: $(SCAN)/cells/%.v: $(SCAN_RVT_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(filter lvt,$*),L,SL)/g' > $@

# Typical delays, in shift mode
$(SCAN)/frm_slice.sdf: $(SCAN_DATABASE) constraints/frm_slice.shift.sdc tests/scan/write_sdf.tcl
	mkdir -p $(dir $@)
	env DATABASE=$(SCAN_DATABASE) SDC=$(PROJECT_ROOT)/constraints/frm_slice.shift.sdc LIBERTY='$(ASAP7_TT_LIBS)' \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SDF=$@ \
	  $(pnr_run) tests/scan/write_sdf.tcl > $(SCAN)/write_sdf.log 2>&1

# Chain lengths as the stitch wrote them; together they must hold every scan flop of
# the netlist.
$(SCAN)/lengths.txt: $(SCAN_CHAIN_REPORT) $(SCAN_NETLIST)
	mkdir -p $(dir $@)
	awk 'NR > 1 { print $$2 }' $(SCAN_CHAIN_REPORT) > $@
	@flops=$$(grep -c '^ *SDF[A-Za-z0-9_]* ' $(SCAN_NETLIST)); chained=$$(awk '{ n += $$1 } END { print n }' $@); \
	  echo "Scan flops: $$flops in the netlist, $$chained in the chains"; test $$flops -eq $$chained

# $(call scan_check,NAME,LENGTHS): the run passes and says so.
scan_check = $(call scan_sim,scan_shift_tb,$(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_MODELS), \
  +sdf=$(SCAN)/frm_slice.sdf +lengths=$(2),$(SCAN)/$(1).log); \
  status=$$?; grep -h '^SCAN\|^chain\|rror\|iolation' $(SCAN)/$(1).log | head -16; \
  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN)/$(1).log

.PHONY: scan-frm_slice scan-bad-frm_slice

scan-frm_slice: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(SCAN)/lengths.txt
	@$(call scan_check,scan_shift,$(SCAN)/lengths.txt)

# A wrong chain length must fail the check.
scan-bad-frm_slice: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf
	@if $(call scan_check,scan_shift_bad,tests/cases/frm_slice_scan_bad_lengths.txt); then \
	  echo "The check passed a bad chain length"; exit 1; fi; echo "Bad chain length rejected, as it must be"
