# Project checks on the layout of the SKEW_WINDOW ECO
# Each check is the frozen top's own rule, run by a recursive make whose command line
# points it at the ECO's layout and sign-off run and writes into ECO_CHECK_OUT.

# Inputs and outputs
ECO_CHECK_LAYOUT ?= $(ECO_RESULTS)
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/bartin_frm_$(ECO_NAME)
ECO_CHECK_OUT ?= $(ECO_BUILD)
ECO_XSTATE_NETLIST ?= $(ECO_NETLIST)
ECO_START_DEF ?= $(TOP_RESULTS)/6_final.def

eco_layout = $(addprefix $(ECO_CHECK_LAYOUT)/6_final.,$(1))
ECO_SIGNOFF_FILES := $(ECO_SIGNOFF_OUT)/layout/final.v $(foreach corner,SS TT FF,$(ECO_SIGNOFF_OUT)/parasitics/$(corner).spef)
ECO_SCAN := $(ECO_CHECK_OUT)/scan
ECO_SCAN_CHAINS := $(ECO_SCAN)/scan_chains.rpt

# The hand-off finds each level's sign-off run under SIGNOFF_OUT by the level's name, so
# the ECO's run and the partition's own stand there as links.
ECO_SIGNOFF_VIEW := $(ECO_CHECK_OUT)/signoff_links
eco_signoff_links = mkdir -p $(ECO_SIGNOFF_VIEW) && ln -sfn $(abspath $(ECO_SIGNOFF_OUT)) $(ECO_SIGNOFF_VIEW)/bartin_frm \
  && ln -sfn $(abspath $(SIGNOFF_OUT))/frm_slice $(ECO_SIGNOFF_VIEW)/frm_slice

# Command lines of the checks. The measurements and the hand-off share theirs, because
# the top model check makes the hand-off's models.
ECO_VIEW_VARIABLES = NUM_CORES=$(ECO_NUM_CORES) TOP_RESULTS=$(ECO_CHECK_LAYOUT) SIGNOFF_OUT=$(ECO_SIGNOFF_VIEW) \
  MEASURE_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v 'measure_top_spef=$(ECO_SIGNOFF_OUT)/parasitics/$$(1).spef' \
  MEASURE_SLICE_NETLIST=$(SIGNOFF_OUT)/frm_slice/layout/final.v 'measure_slice_spef=$(SIGNOFF_OUT)/frm_slice/parasitics/$$(1).spef' \
  MEASURE=$(ECO_CHECK_OUT)/measure CHANNELS=$(ECO_CHECK_OUT)/measure/channels ECO_START_DEF=$(ECO_START_DEF) \
  HANDOFF=$(ECO_CHECK_OUT)/handoff TOP_MODELS=$(ECO_CHECK_OUT)/handoff/bartin_frm
ECO_SCAN_VARIABLES = NUM_CORES=$(ECO_NUM_CORES) TOP_SCAN=$(ECO_SCAN) SCAN=$(ECO_SCAN)/frm_slice \
  TOP_SCAN_CHAIN_REPORT=$(ECO_SCAN_CHAINS) TOP_SCAN_NETLIST=$(ECO_CHECK_LAYOUT)/6_final.v \
  TOP_SCAN_DATABASE=$(ECO_CHECK_LAYOUT)/6_final.odb
ECO_PHASE_VARIABLES = NUM_CORES=$(ECO_NUM_CORES) PHASE_NETLIST=$(ECO_CHECK_OUT)/phase-netlist \
  PHASE_TOP_NETLIST=$(ECO_CHECK_LAYOUT)/6_final.v PHASE_TOP_DATABASE=$(ECO_CHECK_LAYOUT)/6_final.odb
ECO_XSTATE_VARIABLES = XSTATE=$(ECO_CHECK_OUT)/xstate XSTATE_TOP_NETLIST=$(ECO_XSTATE_NETLIST) \
  XSTATE_BENCH='$(ECO_SOURCE)/model/frm_model_pkg.sv tests/xstate/xstate_tb.sv' XSTATE_RTL='$(ECO_FILES) $(XSTATE_SRAM_MODEL)'

# $(call eco_check,INPUTS,COMMAND): the command, or a failure that names the first missing input.
# A missing layout database would otherwise send the rules to the frozen top's flow.
eco_missing = $(firstword $(foreach file,$(1),$(if $(wildcard $(file)),,$(file))))
eco_check = $(if $(call eco_missing,$(1)),echo "Missing $(call eco_missing,$(1))"; exit 1,$(2))

.PHONY: check-measurements-skew_window check-measurements-bad-skew_window check-columns-skew_window \
  check-columns-bad-skew_window scan-skew_window scan-bad-skew_window scan-chains-bad-skew_window \
  phase-netlist-skew_window phase-netlist-wrong-skew_window check-xstate-skew_window check-xstate-bad-skew_window \
  handoff-skew_window check-handoff-bad-skew_window checks-skew_window

# Measurements
# The top's column check takes the guides of its global route, which the ECO does not
# write. Its demand here is the routed wires of the ECO's final DEF, so it runs as its
# own target, and the start layout is counted the same way beside it.
ECO_MEASURE_CHECKS := check-insertion-delay check-clock-skew check-crossing-table check-slvt-share check-flat-timing \
  check-hier-flat check-top-model-flat check-channels

check-measurements-skew_window:
	+@$(eco_signoff_links)
	@$(call eco_check,$(ECO_SIGNOFF_FILES) $(call eco_layout,odb def),$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) \
	  $(ECO_MEASURE_CHECKS) check-columns-skew_window)

check-measurements-bad-skew_window:
	+@$(eco_signoff_links)
	@$(call eco_check,$(ECO_SIGNOFF_FILES) $(call eco_layout,odb),$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) \
	  check-measurements-bad check-columns-bad-skew_window)

eco_routed_guides = python3 flow/eco/routed_guides.py --def $(1) --out $(2) > $(basename $(2)).log 2>&1 \
  || { cat $(basename $(2)).log; exit 1; }

ECO_COLUMNS := $(ECO_CHECK_OUT)/measure/columns

check-columns-skew_window:
	mkdir -p $(ECO_COLUMNS)
	@$(call eco_routed_guides,$(ECO_START_DEF),$(ECO_COLUMNS)/start_routed.guide)
	@$(call column_check,$(ECO_START_DEF),$(ECO_COLUMNS)/start_routed.guide,$(ECO_COLUMNS)/columns_start.rpt) > /dev/null; \
	  grep '^[A-Z]* SRAM pair' $(ECO_COLUMNS)/columns_start.rpt | sed 's/^[A-Z]* /Start layout, /'
	@$(call eco_routed_guides,$(ECO_CHECK_LAYOUT)/6_final.def,$(ECO_COLUMNS)/routed.guide)
	@$(call column_check,$(ECO_CHECK_LAYOUT)/6_final.def,$(ECO_COLUMNS)/routed.guide,$(ECO_COLUMNS)/columns.rpt)

# A DEF without routing must not pass as one without demand.
check-columns-bad-skew_window:
	mkdir -p $(ECO_COLUMNS)
	@$(call measure_must_fail,python3 flow/eco/routed_guides.py --def tests/cases/bartin_frm_bad_columns.def \
	  --out $(ECO_COLUMNS)/routed_bad.guide > $(ECO_COLUMNS)/routed_bad.log 2>&1,$(ECO_COLUMNS),routed_bad.log,^FAIL no NETS)

# Scan shift
# The ECO adds its flops to the top's chains, so the chain lengths come from the final
# DEF, traced from each scan_in to its scan_out.
eco_flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/bartin_frm/config.mk)
eco_scan_chains = env LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' DEF=$(1) REPORT=$(2) \
  SCAN_IN=$(call eco_flow_setting,SCAN_IN) SCAN_OUT=$(call eco_flow_setting,SCAN_OUT) SCAN_FIRST_CHAIN=$(3) SCAN_CHAINS=$(4) \
  $(openroad_run) flow/eco/scan_chains.tcl > $(basename $(2)).log 2>&1

$(ECO_SCAN_CHAINS) $(ECO_SCAN)/bad/scan_chains.rpt: NUM_CORES = $(ECO_NUM_CORES)
$(ECO_SCAN_CHAINS): $(ECO_CHECK_LAYOUT)/6_final.def flow/eco/scan_chains.tcl flow/bartin_frm/config.mk
	mkdir -p $(@D)
	@$(call eco_scan_chains,$<,$(@D)/scan_chains.part,$(call eco_flow_setting,SCAN_FIRST_CHAIN),$(call \
	  eco_flow_setting,SCAN_CHAINS)) || { grep '^FAIL' $(@D)/scan_chains.part || tail -20 $(@D)/scan_chains.log; exit 1; }
	mv $(@D)/scan_chains.part $@
	@cat $@

scan-skew_window:
	@$(call eco_check,$(call eco_layout,odb def v),$(MAKE) --no-print-directory $(ECO_SCAN_VARIABLES) scan-bartin_frm)

scan-bad-skew_window:
	@$(call eco_check,$(call eco_layout,odb def v),$(MAKE) --no-print-directory $(ECO_SCAN_VARIABLES) scan-bad-bartin_frm)

# A chain that stops short and one that comes back to a flop must fail the report.
scan-chains-bad-skew_window:
	mkdir -p $(ECO_SCAN)/bad
	@if $(call eco_scan_chains,tests/cases/scan_chains_broken.def,$(ECO_SCAN)/bad/scan_chains.rpt,0,3); then \
	  echo "The chain report passed broken chains"; exit 1; fi; \
	  grep '^FAIL' $(ECO_SCAN)/bad/scan_chains.rpt; \
	  grep -q '^FAIL chain 1 .*: stops after b1' $(ECO_SCAN)/bad/scan_chains.rpt \
	  && grep -q '^FAIL chain 2 .*: revisits c1' $(ECO_SCAN)/bad/scan_chains.rpt \
	  && grep -q '^0 *2 *1 ' $(ECO_SCAN)/bad/scan_chains.rpt && echo "Broken chains rejected, as they must be"
scan-chains-bad-skew_window: NUM_CORES = $(ECO_NUM_CORES)

# Phase bench on the routed netlists
phase-netlist-skew_window:
	@$(call eco_check,$(call eco_layout,odb v),$(MAKE) --no-print-directory $(ECO_PHASE_VARIABLES) phase-netlist)

phase-netlist-wrong-skew_window:
	@$(call eco_check,$(call eco_layout,odb v),$(MAKE) --no-print-directory $(ECO_PHASE_VARIABLES) phase-netlist-wrong)

# Four states on the patched RTL and the ECO's netlist
check-xstate-skew_window: $(ECO_APPLIED)
	@$(call eco_check,$(ECO_XSTATE_NETLIST) $(XSTATE_SLICE_NETLIST),$(MAKE) --no-print-directory $(ECO_XSTATE_VARIABLES) \
	  check-xstate)

check-xstate-bad-skew_window: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory $(ECO_XSTATE_VARIABLES) check-xstate-bad

# Hand-off views
handoff-skew_window:
	+@$(eco_signoff_links)
	@$(call eco_check,$(ECO_SIGNOFF_FILES) $(call eco_layout,odb v gds),$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) handoff)

check-handoff-bad-skew_window:
	+@$(eco_signoff_links)
	@$(call eco_check,$(ECO_SIGNOFF_FILES) $(call eco_layout,odb v gds),$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) \
	  check-handoff-bad)

# All of them, in the order of the sign-off run
ECO_CHECK_STEPS := check-xstate-skew_window check-xstate-bad-skew_window \
  check-measurements-skew_window check-measurements-bad-skew_window \
  scan-skew_window scan-bad-skew_window scan-chains-bad-skew_window handoff-skew_window check-handoff-bad-skew_window \
  phase-netlist-skew_window phase-netlist-wrong-skew_window

checks-skew_window: CI_OUT = $(ECO_CHECK_OUT)/checks
checks-skew_window:
	@$(call run_steps,$(ECO_CHECK_STEPS))
