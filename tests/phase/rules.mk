# Divided clocks in phase with core_clk after reset, at every partition's clock pins

include tools/sim.mk

PHASE_BUILD := $(BUILD)/phase
PHASE_BENCH := model/frm_model_pkg.sv tests/phase/phase_tb.sv tests/phase/phase_probe.sv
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

# The same bench on the routed netlists of both levels, with SDF delays at SS and FF:
# bartin_frm with the partition's netlist in its eight instances, and frm_slice alone
# behind the RTL of the clock root. The SDF files are written again whenever a routed
# database changes.

include tools/phase.mk

PHASE_NETLIST := $(BUILD)/phase-netlist
PHASE_CORNERS := SS FF
PHASE_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
PHASE_SLICE_DATABASE ?= $(SLICE_RESULTS)/6_final.odb
PHASE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
PHASE_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
PHASE_SLICE_VIEWS := $(BUILD)/frm_slice/views
PHASE_ROOT_RTL := $(addprefix rtl/,frm_clock_root.sv frm_reset_pipe.sv frm_reset_sync.sv frm_clock_gate.sv frm_clock_mux.sv)
PHASE_SRAM_MODEL := macros/fakeregfile_128x64/fakeregfile_128x64.sv

# Kit cell models
# As in the scan shift check, the LVT and SLVT models are run-time copies of the RVT
# ones with the module names changed and the primitives left out.
PHASE_RVT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
PHASE_MODELS := $(PHASE_RVT_MODELS) $(PHASE_NETLIST)/cells/lvt.v $(PHASE_NETLIST)/cells/slvt.v

$(PHASE_NETLIST)/cells/lvt.v $(PHASE_NETLIST)/cells/slvt.v: $(PHASE_NETLIST)/cells/%.v: $(PHASE_RVT_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(filter lvt,$*),L,SL)/g' > $@

# Delays in functional mode, one file a level and corner
phase_sdf = env DATABASE=$(1) SDC=$(PROJECT_ROOT)/constraints/$(2).func.sdc LIBERTY='$(3)' \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SDF=$(4) \
  $(pnr_run) tests/scan/write_sdf.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }

# In functional mode scan_en holds every scan flop on its D input, but the kit's
# models check SI against the clock whatever SE is. A chain that passes from the core
# trees to the ring tree then fails those checks at a ring flop whose SI moves with
# core_clk, so the unconditional SI checks are left out of the files; the checks
# that hold only with SE set stay.
phase_functional_checks = grep -v '^ *(\(SETUP\|HOLD\|SETUPHOLD\|RECOVERY\|REMOVAL\) (\(pos\|neg\)edge SI) '

$(PHASE_NETLIST)/frm_slice_%.sdf: NUM_CORES = $(PHASE_THREADS)
$(PHASE_NETLIST)/frm_slice_%.sdf: $(PHASE_SLICE_DATABASE) constraints/frm_slice.func.sdc tests/scan/write_sdf.tcl
	mkdir -p $(dir $@)
	$(call phase_sdf,$(PHASE_SLICE_DATABASE),frm_slice,$(ASAP7_$*_LIBS),$(basename $@).all.sdf)
	$(phase_functional_checks) $(basename $@).all.sdf > $@.part
	mv $@.part $@

# The top's file loses the partition cells, which each instance's own file replaces, but
# keeps the wires into their pins, the last piece of each clock tree. With an empty first
# pass the strip script finds no instance whose wires it would drop. The scan_mode pin
# has no load inside the partition, so its wire has nowhere to go. The SRAM has a
# typical view only. The partition's views give the loads of its pins and are read as
# they are, so that no view is written from here.
$(PHASE_NETLIST)/bartin_frm_%.sdf: NUM_CORES = $(PHASE_THREADS)
$(PHASE_NETLIST)/bartin_frm_%.sdf: $(PHASE_TOP_DATABASE) constraints/bartin_frm.func.sdc \
  tests/scan/write_sdf.tcl tests/scan/strip_sdf.awk
	test -f $(PHASE_SLICE_VIEWS)/frm_slice_$*.lib || { echo "Missing $(PHASE_SLICE_VIEWS)/frm_slice_$*.lib"; exit 1; }
	mkdir -p $(dir $@)
	$(call phase_sdf,$(PHASE_TOP_DATABASE),bartin_frm,$(ASAP7_$*_LIBS) $(PHASE_SLICE_VIEWS)/frm_slice_$*.lib $(TOP_SRAM_LIB),$(basename $@).all.sdf)
	echo | awk -v CELLTYPES=frm_slice -f tests/scan/strip_sdf.awk - $(basename $@).all.sdf \
	  | grep -v '(INTERCONNECT [^ ]* u_slice_[0-7]/scan_mode ' | $(phase_functional_checks) > $@.part
	grep -q '(INTERCONNECT [^ ]* u_slice_7/div4_clk ' $@.part
	mv $@.part $@

# Files and arguments of a run: $(call phase_files,LEVEL,CORNER), $(call phase_arguments,LEVEL,CORNER)
phase_files = model/frm_model_pkg.sv tests/phase/phase_tb.sv tests/phase/phase_probe.sv \
  $(if $(filter frm_slice,$(1)),$(PHASE_ROOT_RTL),$(PHASE_TOP_NETLIST) $(PHASE_SRAM_MODEL)) \
  $(PHASE_SLICE_NETLIST) $(PHASE_MODELS)
phase_arguments = +define+PHASE_NETLIST +slice_sdf=$(PHASE_NETLIST)/frm_slice_$(2).sdf \
  $(if $(filter frm_slice,$(1)),+define+PHASE_SLICE,+top_sdf=$(PHASE_NETLIST)/bartin_frm_$(2).sdf)

# $(call phase_netlist_run,LEVEL,CORNER,CASE,LOG,ARGUMENTS): the status is 0 only for a run that
# passed and said so, in which every SDF row found its cell and no timing check failed.
phase_netlist_run = start=$$(date +%s); \
  $(call phase_sim,phase_tb,$(call phase_files,$(1),$(2)),$(call phase_arguments,$(1),$(2)) -f tests/cases/$(3).f $(5),$(4)); \
  status=$$?; echo "$(1) at $(2), $(3): $$(( $$(date +%s) - start )) s, log $(4)"; \
  test $$status -eq 0 && grep -q '^PHASE PASS' $(4) && ! grep -q '$(phase_sdf_missed)\|$(phase_timing_failed)' $(4)

# $(call phase_netlist_check,LEVEL,CORNER): the run passes and shows its lines.
phase_netlist_check = $(call phase_netlist_run,$(1),$(2),phase_in_step,$(PHASE_NETLIST)/$(1)-$(2).log) \
  && grep -h '^phase \|^rst_n \|PHASE PASS' $(PHASE_NETLIST)/$(1)-$(2).log \
  || { grep -h 'PHASE FAIL\|rror\|$(phase_sdf_missed)\|$(phase_timing_failed)' $(PHASE_NETLIST)/$(1)-$(2).log | head -20; exit 1; }

# $(call phase_netlist_wrong,LEVEL,CORNER): the bench must fail when it expects the
# divided clocks two edges late. Only a run that took every SDF row, reached its
# verdict and found the divided clocks rising at edge 12 counts. The case fails at the first release, so
# the traffic before the second is cut short.
phase_wrong_log = $(PHASE_NETLIST)/$(1)-$(2)-div_late.log
phase_netlist_wrong = if $(call phase_netlist_run,$(1),$(2),phase_div_late,$(phase_wrong_log),+reset_edge=100); then \
    echo "The bench passed divided clocks expected two edges late"; exit 1; fi; \
  grep -q '^ERROR: .*PHASE FAIL: [0-9]* mismatches' $(phase_wrong_log) \
    || { echo "The run stopped before its verdict"; tail -20 $(phase_wrong_log); exit 1; }; \
  ! grep '$(phase_sdf_missed)' $(phase_wrong_log) || { echo "The run lost SDF rows"; exit 1; }; \
  grep -q 'PHASE FAIL .* div[24]_clk at edge 12: ' $(phase_wrong_log) \
    || { echo "The run failed, but not on the divided clocks"; exit 1; }; \
  grep -m 3 'PHASE FAIL' $(phase_wrong_log); echo "Divided clocks expected two edges late rejected, as they must be"

PHASE_SLICE_RUNS := $(addprefix frm_slice-,$(PHASE_CORNERS))
PHASE_TOP_RUNS := $(addprefix bartin_frm-,$(PHASE_CORNERS))

.PHONY: phase-netlist phase-netlist-wrong
.PHONY: $(addprefix phase-netlist-,$(PHASE_SLICE_RUNS) $(PHASE_TOP_RUNS))
.PHONY: $(addprefix phase-netlist-wrong-,$(PHASE_SLICE_RUNS) $(PHASE_TOP_RUNS))

phase-netlist: $(addprefix phase-netlist-,$(PHASE_SLICE_RUNS) $(PHASE_TOP_RUNS))
phase-netlist-wrong: $(addprefix phase-netlist-wrong-,$(PHASE_SLICE_RUNS) $(PHASE_TOP_RUNS))

$(addprefix phase-netlist-,$(PHASE_SLICE_RUNS)): phase-netlist-frm_slice-%: $(PHASE_MODELS) $(PHASE_NETLIST)/frm_slice_%.sdf
	@$(call phase_netlist_check,frm_slice,$*)

$(addprefix phase-netlist-,$(PHASE_TOP_RUNS)): phase-netlist-bartin_frm-%: $(PHASE_MODELS) \
  $(PHASE_NETLIST)/frm_slice_%.sdf $(PHASE_NETLIST)/bartin_frm_%.sdf
	@$(call phase_netlist_check,bartin_frm,$*)

$(addprefix phase-netlist-wrong-,$(PHASE_SLICE_RUNS)): phase-netlist-wrong-frm_slice-%: $(PHASE_MODELS) \
  $(PHASE_NETLIST)/frm_slice_%.sdf
	@$(call phase_netlist_wrong,frm_slice,$*)

$(addprefix phase-netlist-wrong-,$(PHASE_TOP_RUNS)): phase-netlist-wrong-bartin_frm-%: $(PHASE_MODELS) \
  $(PHASE_NETLIST)/frm_slice_%.sdf $(PHASE_NETLIST)/bartin_frm_%.sdf
	@$(call phase_netlist_wrong,bartin_frm,$*)
