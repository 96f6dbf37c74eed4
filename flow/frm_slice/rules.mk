# frm_slice: synthesis, layout to placement, and checks

SLICE_BUILD := $(BUILD)/frm_slice
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_NETLIST := $(SLICE_SYNTH)/frm_slice.v
SLICE_LAYOUT := $(SLICE_BUILD)/layout
SLICE_RESULTS := $(SLICE_LAYOUT)/results/asap7/frm_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_STAMPS := $(SLICE_LAYOUT)/stamps
SLICE_PLACE_DEF := $(SLICE_BUILD)/frm_slice.place.def

include flow/frm_slice/synth.mk

.PHONY: synth-frm_slice equiv-synth-frm_slice equiv-place-frm_slice
.PHONY: floorplan-frm_slice place-frm_slice cts-frm_slice route-frm_slice gds-frm_slice views-frm_slice ci-frm_slice
.PHONY: signoff-frm_slice timing-frm_slice
.PHONY: check-flow-frm_slice check-floorplan-frm_slice check-floorplan-bad-frm_slice early-frm_slice

# Synthesis
synth-frm_slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/frm_slice/synth.mk
	@echo "Synthesis of frm_slice into $(SLICE_SYNTH)"
	@$(call synth_run,frm_slice,$(abspath $(SLICE_RTL)),$(abspath $(SLICE_SDC)),$(SLICE_SYNTH))
	@cat $(SLICE_SYNTH)/reports/summary.txt

# Equivalence with the RTL in functional mode
SLICE_CLOCKS := core_clk div2_clk div4_clk ring_clk
SLICE_RESETS := rst_n ring_rst_n
SLICE_TEST_INPUTS := scan_en scan_mode

equiv-synth-frm_slice: $(SLICE_NETLIST)
	$(call equiv_run,$(SLICE_BUILD)/equiv_synth,frm_slice,$(SLICE_SYNTH)/reference/frm_slice.v, \
	  $(SLICE_SYNTH)/hints,$(SLICE_NETLIST),$(SLICE_CLOCKS),$(SLICE_RESETS),$(SLICE_TEST_INPUTS), \
	  $(ASAP7_SS_LIBS))

# The placed netlist has its scan chains, so scan_out is compared in neither design.
equiv-place-frm_slice:
	rm -f $(SLICE_RESULTS)/3_place.odb.v
	$(SLICE_FLOW) 3_place.odb.v
	$(call reference_run,frm_slice,$(abspath $(SLICE_RTL)),$(SLICE_BUILD)/equiv_reference/frm_slice.v, \
	  scan_out,$(ASAP7_SS_LIBS))
	REMOVED_PORTS=scan_out $(call equiv_run,$(SLICE_BUILD)/equiv_place,frm_slice, \
	  $(SLICE_BUILD)/equiv_reference/frm_slice.v,$(SLICE_SYNTH)/hints,$(SLICE_RESULTS)/3_place.odb.v, \
	  $(SLICE_CLOCKS),$(SLICE_RESETS),$(SLICE_TEST_INPUTS),$(ASAP7_SS_LIBS))

# Layout
# Only the platform's own bars and the flops without a scan twin are barred in layout,
# so that repair may size scan flops and clock gates. Clock gates stay RVT, as in
# synthesis, so that every branch of a tree scales alike over the corners. The
# platform overwrites a list given in config.mk, so it goes on the command line.
SLICE_PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC_* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

SLICE_FLOW = $(orfs_make) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/frm_slice/config.mk \
  WORK_HOME=$(SLICE_LAYOUT) PROJECT_ROOT=$(PROJECT_ROOT) SLICE_NETLIST=$(SLICE_NETLIST) \
  SLICE_REPORTS=$(SLICE_REPORTS) DONT_USE_CELLS='$(SLICE_PNR_DONT_USE)' \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC restarts the flow at its first stage.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.*
	cp $(SLICE_NETLIST) $@
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

# A changed hook restarts the flow at the stage that runs it.
slice_stage = mkdir -p $(SLICE_STAMPS) && rm -f $(addprefix $(SLICE_RESULTS)/,$(1)) && touch $@

$(SLICE_STAMPS)/floorplan: flow/frm_slice/config.mk flow/frm_slice/floorplan.tcl flow/common/scan_swap.tcl \
  flow/frm_slice/parasitics.tcl
	$(call slice_stage,2_1_floorplan.odb)
$(SLICE_STAMPS)/pdn: flow/frm_slice/pdn.tcl
	$(call slice_stage,2_4_floorplan_pdn.odb)
$(SLICE_STAMPS)/scan: flow/common/scan_stitch.tcl
	$(call slice_stage,3_1_place_gp_skip_io.odb)
$(SLICE_STAMPS)/pins: flow/frm_slice/pins.tcl
	$(call slice_stage,3_2_place_iop.odb)
$(SLICE_STAMPS)/scan_enable: flow/common/scan_enable_tree.tcl
	$(call slice_stage,3_3_place_gp.odb)
$(SLICE_STAMPS)/cts: flow/frm_slice/cts.tcl flow/frm_slice/cts_repair.tcl flow/frm_slice/clock_latency.tcl \
  flow/frm_slice/modes.tcl $(SLICE_SDC) constraints/frm_slice.shift.sdc
	$(call slice_stage,4_1_cts.odb)
$(SLICE_STAMPS)/global_route: flow/frm_slice/global_route.tcl flow/frm_slice/modes.tcl
	$(call slice_stage,5_1_grt.odb)

SLICE_STAGE_STAMPS := $(addprefix $(SLICE_STAMPS)/,floorplan pdn scan pins scan_enable cts global_route)

# Every stage leaves its database, and a DEF of it for OpenROAD and sign-off.
slice_defs = rm -f $(SLICE_RESULTS)/*.odb.def && \
  $(SLICE_FLOW) $$(cd $(SLICE_RESULTS) && ls *.odb | grep -v failed | sed 's/$$/.def/')

floorplan-frm_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAGE_STAMPS)
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) floorplan
	$(slice_defs)

# Placement ends with a legal placement, its DEF (for the early sign-off run), the
# timing at the slow corner and a picture.
place-frm_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAGE_STAMPS)
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) place
	$(slice_defs)
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_PLACE_DEF)
	$(MAKE) --no-print-directory $(SLICE_REPORTS)/place_timing.rpt $(SLICE_REPORTS)/frm_slice_place.png
	@cat $(SLICE_REPORTS)/place_timing.rpt

# The slow corner's own clock lags of the SDC apply (SIGNOFF_ROLE, as in sign-off).
$(SLICE_REPORTS)/place_timing.rpt: $(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) flow/common/place_timing.tcl
	env DATABASE=$(SLICE_RESULTS)/3_place.odb SDC=$(abspath $(SLICE_SDC)) SIGNOFF_ROLE=slow \
	  LIBERTY='$(ASAP7_SS_LIBS)' RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl REPORT=$@ \
	  $(pnr_run) flow/common/place_timing.tcl > $(SLICE_REPORTS)/place_timing.log 2>&1

$(SLICE_REPORTS)/frm_slice_place.png: $(SLICE_PLACE_DEF) flow/common/picture.tcl
	env DEF=$(SLICE_PLACE_DEF) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)' IMAGE=$@ \
	  $(openroad_run) flow/common/picture.tcl > $(SLICE_REPORTS)/picture.log 2>&1

# Clock tree, routing and the final database
# Each stage also leaves a DEF of its database, for pictures and the sign-off run.
slice_stage_defs = cd $(SLICE_RESULTS) && rm -f $(addsuffix .def,$(1)) && $(SLICE_FLOW) $(addsuffix .def,$(1))

cts-frm_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAGE_STAMPS)
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) cts
	$(call slice_stage_defs,4_cts.odb)

route-frm_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAGE_STAMPS)
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) route
	$(call slice_stage_defs,5_1_grt.odb 5_route.odb)

# The final stage writes the DEF, the netlist without physical cells and the GDS.
SLICE_FINAL_DEF := $(SLICE_RESULTS)/6_final.def
gds-frm_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAGE_STAMPS)
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) finish
	$(MAKE) --no-print-directory $(SLICE_REPORTS)/frm_slice_final.png $(SLICE_REPORTS)/final_utilization.rpt \
	  $(SLICE_REPORTS)/final_timing.rpt
	@cat $(SLICE_REPORTS)/final_utilization.rpt $(SLICE_REPORTS)/final_timing.rpt

$(SLICE_REPORTS)/frm_slice_final.png: $(SLICE_FINAL_DEF) flow/common/picture.tcl
	env DEF=$(SLICE_FINAL_DEF) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)' IMAGE=$@ \
	  $(openroad_run) flow/common/picture.tcl > $(SLICE_REPORTS)/picture_final.log 2>&1

# Routed utilization: cells, taps, tree and repair buffers without fill, against 58%
$(SLICE_REPORTS)/final_utilization.rpt: $(SLICE_FINAL_DEF) flow/common/utilization.tcl
	env DEF=$(SLICE_FINAL_DEF) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)' REPORT=$@ \
	  $(openroad_run) flow/common/utilization.tcl > $(SLICE_REPORTS)/final_utilization.log 2>&1

# Setup and hold of the final database with extracted wires, one corner and mode
# a session as in sign-off
SLICE_TIMING_RUNS := func-SS func-FF shift-SS shift-FF

$(SLICE_REPORTS)/final_timing.rpt: $(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) constraints/frm_slice.shift.sdc \
  flow/common/route_timing.tcl
	rm -f $@
	for run in $(SLICE_TIMING_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  env DATABASE=$(SLICE_RESULTS)/6_final.odb SDC=$(PROJECT_ROOT)/constraints/frm_slice.$$mode.sdc \
	    SIGNOFF_ROLE=$$( [ $$corner = SS ] && echo slow || echo fast ) MODE=$$mode CORNER_NAME=$$corner \
	    LIBERTY="$$( [ $$corner = SS ] && echo '$(ASAP7_SS_LIBS)' || echo '$(ASAP7_FF_LIBS)' )" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT=$@ \
	    $(pnr_run) flow/common/route_timing.tcl > $(SLICE_REPORTS)/final_timing_$$run.log 2>&1 || exit 1; \
	done

timing-frm_slice: $(SLICE_REPORTS)/final_timing.rpt
	@cat $<

# Whole sign-off run of the final layout
signoff-frm_slice:
	signoff run signoff/frm_slice.toml -j 4 $(SIGNOFF_FLAGS)

# Views for the top level: abstract LEF, a timing model and parasitics for each corner
# They come from the final database, and each corner is written in a session of its
# own, since a session with several gives every view the slow clock-to-output. The
# SDC loses its driving cells, which the model would count into every arc, and its
# case analysis on the test pins, which left the scan inputs with no arc at all,
# so that the top's shift and capture timing never saw hold into the first flop
# of each chain. One view serves all three modes at the top.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_SOURCE := $(SLICE_RESULTS)/6_final.odb
SLICE_VIEW_FILES := $(SLICE_VIEWS)/frm_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/frm_slice_$(corner).lib)

views-frm_slice: $(SLICE_VIEW_FILES)

# A level above that needs the views before any layout of the slice starts it here.
$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-frm_slice
$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory gds-frm_slice

$(SLICE_VIEWS)/frm_slice.views.sdc: $(SLICE_SDC) flow/frm_slice/rules.mk
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell\|^set_case_analysis' $< > $@

slice_view = echo "Views of frm_slice at $(1)" && env DATABASE=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_VIEWS)/frm_slice.views.sdc \
  SIGNOFF_ROLE=$(2) CORNER_NAME=$(1) LIBERTY='$(ASAP7_$(1)_LIBS)' RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TIMING_VIEW=$(SLICE_VIEWS)/frm_slice_$(1).lib \
  SPEF_VIEW=$(SLICE_VIEWS)/frm_slice_$(1).spef $(3) \
  $(pnr_run) flow/common/write_views.tcl > $(SLICE_VIEWS)/frm_slice_$(1).log 2>&1

$(SLICE_VIEWS)/frm_slice_SS.lib $(SLICE_VIEWS)/frm_slice.lef: $(SLICE_VIEW_SOURCE) $(SLICE_VIEWS)/frm_slice.views.sdc flow/common/write_views.tcl
	@$(call slice_view,SS,slow,LEF_VIEW=$(SLICE_VIEWS)/frm_slice.lef)
$(SLICE_VIEWS)/frm_slice_TT.lib: $(SLICE_VIEW_SOURCE) $(SLICE_VIEWS)/frm_slice.views.sdc flow/common/write_views.tcl
	@$(call slice_view,TT,typical)
$(SLICE_VIEWS)/frm_slice_FF.lib: $(SLICE_VIEW_SOURCE) $(SLICE_VIEWS)/frm_slice.views.sdc flow/common/write_views.tcl
	@$(call slice_view,FF,fast)

# Checks for every landing
ci-frm_slice: place-frm_slice
	$(MAKE) --no-print-directory check-flow-frm_slice check-floorplan-frm_slice check-floorplan-bad-frm_slice
	$(MAKE) --no-print-directory equiv-place-frm_slice

# Constraints and taps of the placed DEF, by the sign-off command
early-frm_slice:
	signoff run signoff/frm_slice.toml --early $(SLICE_PLACE_DEF)

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
check-flow-frm_slice:
	env DATABASE=$(SLICE_RESULTS)/3_place.odb SDC=$(abspath $(SLICE_SDC)) \
	  LIBERTY='$(ASAP7_SS_LIBS)' REPORT=$(SLICE_REPORTS)/flow_checks.rpt \
	  $(pnr_run) flow/common/flow_checks.tcl > $(SLICE_REPORTS)/flow_checks.log 2>&1 \
	  || { cat $(SLICE_REPORTS)/flow_checks.rpt; exit 1; }
	@cat $(SLICE_REPORTS)/flow_checks.rpt

# Floorplan and scan targets, measured on the placed DEF against the flow's settings
SLICE_SETTINGS := $(SLICE_LAYOUT)/settings.tcl
SLICE_CHECKED_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  IO_PLACER_H IO_PLACER_V CORE_UTILIZATION SCAN_CHAINS SCAN_MAX_LENGTH

$(SLICE_SETTINGS): flow/frm_slice/config.mk
	mkdir -p $(dir $@)
	$(SLICE_FLOW) $(addprefix print-,$(SLICE_CHECKED_SETTINGS)) \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set settings(\1) {\2}/p' > $@

slice_check = env DEF=$(if $(3),$(3),$(SLICE_PLACE_DEF)) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)' \
  TARGETS=$(PROJECT_ROOT)/flow/frm_slice/targets.tcl SETTINGS=$(1) \
  $(openroad_run) scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan-frm_slice: $(SLICE_SETTINGS)
	$(call slice_check,$(SLICE_SETTINGS),$(SLICE_REPORTS)/floorplan_check.rpt); \
	  status=$$?; grep -e '^PASS' -e '^FAIL' -e '^CHECK' $(SLICE_REPORTS)/floorplan_check.rpt; exit $$status

# The check must fail on flow settings that break the targets, and on a chain cut in
# the placed DEF.
check-floorplan-bad-frm_slice: $(SLICE_SETTINGS)
	$(call slice_check,tests/cases/frm_slice_bad_settings.tcl,$(SLICE_REPORTS)/floorplan_check_bad.rpt); \
	  status=$$?; grep -e '^PASS' -e '^FAIL' -e '^CHECK' $(SLICE_REPORTS)/floorplan_check_bad.rpt; \
	  test $$status -ne 0 && grep -q '^FAIL' $(SLICE_REPORTS)/floorplan_check_bad.rpt \
	  && echo "Bad settings rejected, as they must be"
	sed -f tests/cases/frm_slice_broken_chain.sed $(SLICE_PLACE_DEF) > $(SLICE_REPORTS)/broken_chain.def
	cmp -s $(SLICE_PLACE_DEF) $(SLICE_REPORTS)/broken_chain.def && { echo "No scan input to cut"; exit 1; }; \
	$(call slice_check,$(SLICE_SETTINGS),$(SLICE_REPORTS)/floorplan_check_broken_chain.rpt,$(SLICE_REPORTS)/broken_chain.def); \
	  status=$$?; grep -e '^FAIL' -e 'does not reach' $(SLICE_REPORTS)/floorplan_check_broken_chain.rpt; \
	  test $$status -ne 0 && grep -q '^FAIL scan_coverage' $(SLICE_REPORTS)/floorplan_check_broken_chain.rpt \
	  && echo "Broken chain rejected, as it must be"
