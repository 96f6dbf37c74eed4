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

# Chain lengths for the bad case, from the same report
$(SCAN)/bad_lengths.txt: $(SCAN)/lengths.txt tests/cases/scan_longer_chain.awk
	awk -v CHAIN=3 -f tests/cases/scan_longer_chain.awk $< > $@.part
	mv $@.part $@

# Verdict on a log
# The bench's own lines start with SCAN or chain. Every other line is read as a fault,
# so a message that no pattern names still fails the run. A failed timing check fails
# the run even where the shift passes, because the X that it leaves need not reach
# scan_out before the run ends.
scan_own_line := ^SCAN \|^chain [0-9]

# $(call scan_verdict,LOG): the bench started its shift and passed it, and the log holds
# no error, failed timing check, unapplied SDF row or unread SDF file, nor any line that
# is not the bench's own.
scan_verdict = { grep -h '$(scan_faults)' $(1) | head -8; \
  grep -v '$(scan_own_line)' $(1) | grep -v '$(scan_faults)' | head -8 | sed 's/^/Unknown line: /'; \
  grep -q '^SCAN START: ' $(1) && grep -q '^SCAN PASS: ' $(1) && \
  ! grep -q '$(scan_faults)' $(1) && ! grep -v -q '$(scan_own_line)' $(1); }

# $(call scan_check,TOP,FILES,ARGUMENTS,LOG): the run ended at the bench's $finish with
# status 0, and the verdict on its log passes.
scan_check = $(call scan_sim,$(1),$(2),$(3),$(4)); status=$$?; \
  grep -h '^SCAN [SP]\|SCAN FAIL\|^chain' $(4) | head -16; echo "Every chain: $(4)"; \
  $(call scan_finished,$(4)) || echo "The run did not reach the end of the bench (status $$status)"; \
  $(call scan_verdict,$(4)) && $(call scan_finished,$(4)) && test $$status -eq 0

# $(call scan_rejected,LOG): the run got as far as its own verdict, which failed: it ended
# at the bench's $finish with no internal fault, and the bench started its shift and
# reported SCAN FAIL. A run that could not start or crashed shows nothing about the check.
scan_rejected = $(call scan_finished,$(1)) && ! grep -q '$(scan_internal_fault)' $(1) && \
  grep -q '^SCAN START: ' $(1) && grep -q 'SCAN FAIL: [0-9]* of [0-9]* chains' $(1)

slice_scan_check = $(call scan_check,scan_shift_tb,$(SCAN_BENCH) $(2) $(SCAN_NETLIST) $(SCAN_MODELS), \
  +sdf=$(SCAN)/frm_slice.sdf +lengths=$(3),$(SCAN)/$(1).log)

.PHONY: scan-frm_slice scan-bad-frm_slice scan-bad-log-frm_slice

scan-frm_slice: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(SCAN)/lengths.txt
	@$(call slice_scan_check,scan_shift,,$(SCAN)/lengths.txt)

# A chain one flop longer than stitched must fail the check, in a run that reaches its
# verdict.
scan-bad-frm_slice: scan-bad-log-frm_slice $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(SCAN)/bad_lengths.txt
	@if $(call slice_scan_check,scan_shift_bad,,$(SCAN)/bad_lengths.txt); then \
	  echo "The check passed a bad chain length"; exit 1; fi; \
	  $(call scan_rejected,$(SCAN)/scan_shift_bad.log) || { echo "The run stopped before its verdict"; exit 1; }; \
	  echo "Bad chain length rejected, as it must be"

# Bad logs
# Each case adds one fault to a run of the partition's own check, whose shift still
# passes. The verdict on the log must fail it, whatever the simulator's status.
scan_bad_log = $(call scan_sim,scan_shift_tb,$(SCAN_BENCH) tests/cases/scan_$(1).sv $(SCAN_NETLIST) $(SCAN_MODELS), \
  +sdf=$(SCAN)/frm_slice.sdf +lengths=$(SCAN)/lengths.txt,$(SCAN)/$(1).log); \
  $(call scan_finished,$(SCAN)/$(1).log) && grep -q '^SCAN PASS: ' $(SCAN)/$(1).log || \
  { echo "The run with $(2) did not pass its shift: $(SCAN)/$(1).log"; exit 1; }; \
  if $(call scan_verdict,$(SCAN)/$(1).log); then echo "The check passed a log with $(2)"; exit 1; fi; \
  echo "Log with $(2) rejected, as it must be"

scan-bad-log-frm_slice: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(SCAN)/lengths.txt
	@$(call scan_bad_log,stray_error,an error line)
	@$(call scan_bad_log,late_data,a failed timing check)
	@$(call scan_bad_log,stray_rows,an SDF row that was not applied)

# Scan shift through every chain of the routed bartin_frm netlist, with the partition's
# routed netlist in each of its eight instances

TOP_SCAN := $(BUILD)/bartin_frm/scan
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_DATABASE ?= $(TOP_RESULTS)/6_final.odb
TOP_SCAN_CHAIN_REPORT ?= $(TOP_REPORTS)/scan_chains.rpt
TOP_SCAN_SLICE_LIB ?= $(BUILD)/frm_slice/views/frm_slice_TT.lib
TOP_SCAN_MACRO_MODELS := macros/fakeregfile_128x64/fakeregfile_128x64.sv
TOP_SCAN_BENCH := tests/scan/bartin_frm_scan_shift_tb.sv

# Typical delays of the top, in shift mode
# The partition instances are left out, because the simulator would otherwise time them
# at their pins on top of the partition's own delays. The wires into their pins go too:
# any delay on a partition's input port makes the run about seven times slower, and
# those wires take at most 9 ps, apart from the constant scan_en and scan_mode. The SRAM
# model keeps the delays of its Liberty view at its pins.
$(TOP_SCAN)/bartin_frm.sdf: $(TOP_SCAN_DATABASE) $(TOP_SCAN_SLICE_LIB) constraints/bartin_frm.shift.sdc \
  tests/scan/write_sdf.tcl tests/scan/strip_sdf.awk
	mkdir -p $(dir $@)
	env DATABASE=$(TOP_SCAN_DATABASE) SDC=$(PROJECT_ROOT)/constraints/bartin_frm.shift.sdc \
	  LIBERTY='$(ASAP7_TT_LIBS) $(TOP_SCAN_SLICE_LIB) $(TOP_SRAM_LIB)' \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SDF=$(TOP_SCAN)/bartin_frm.all.sdf \
	  $(pnr_run) tests/scan/write_sdf.tcl > $(TOP_SCAN)/write_sdf.log 2>&1
	awk -v CELLTYPES=frm_slice -f tests/scan/strip_sdf.awk \
	  $(TOP_SCAN)/bartin_frm.all.sdf $(TOP_SCAN)/bartin_frm.all.sdf > $@.part
	mv $@.part $@

# Partition chains first, ten an instance, then the top's own chains as stitched
$(TOP_SCAN)/lengths.txt: $(SCAN)/lengths.txt $(TOP_SCAN_CHAIN_REPORT) $(TOP_SCAN_NETLIST)
	mkdir -p $(dir $@)
	for slice in 0 1 2 3 4 5 6 7; do cat $(SCAN)/lengths.txt; done > $@
	awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ { print $$2 }' $(TOP_SCAN_CHAIN_REPORT) >> $@
	@flops=$$(grep -c '^ *SDF[A-Za-z0-9_]* ' $(TOP_SCAN_NETLIST)); \
	  chained=$$(tail -n +81 $@ | awk '{ n += $$1 } END { print n }'); chains=$$(wc -l < $@); \
	  echo "Top scan flops: $$flops in the netlist, $$chained in its own chains; $$chains chains in all"; \
	  test $$flops -eq $$chained && test $$chains -eq 100

# Chain lengths for the bad case, with one of the top's own chains changed
$(TOP_SCAN)/bad_lengths.txt: $(TOP_SCAN)/lengths.txt tests/cases/scan_longer_chain.awk
	awk -v CHAIN=87 -f tests/cases/scan_longer_chain.awk $< > $@.part
	mv $@.part $@

top_scan_check = $(call scan_check,bartin_frm_scan_shift_tb, \
  $(TOP_SCAN_BENCH) $(TOP_SCAN_NETLIST) $(SCAN_NETLIST) $(TOP_SCAN_MACRO_MODELS) $(SCAN_MODELS), \
  +slice_sdf=$(SCAN)/frm_slice.sdf +top_sdf=$(TOP_SCAN)/bartin_frm.sdf +lengths=$(2),$(TOP_SCAN)/$(1).log)

.PHONY: scan-bartin_frm scan-bad-bartin_frm

scan-bartin_frm: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(TOP_SCAN)/bartin_frm.sdf $(TOP_SCAN)/lengths.txt
	@$(call top_scan_check,scan_shift,$(TOP_SCAN)/lengths.txt)

# A chain one flop longer than stitched must fail the check, in a run that reaches its
# verdict.
scan-bad-bartin_frm: $(SCAN_MODELS) $(SCAN)/frm_slice.sdf $(TOP_SCAN)/bartin_frm.sdf $(TOP_SCAN)/bad_lengths.txt
	@if $(call top_scan_check,scan_shift_bad,$(TOP_SCAN)/bad_lengths.txt); then \
	  echo "The check passed a bad chain length"; exit 1; fi; \
	  $(call scan_rejected,$(TOP_SCAN)/scan_shift_bad.log) || { echo "The run stopped before its verdict"; exit 1; }; \
	  echo "Bad chain length rejected, as it must be"
