# bartin_frm: synthesis and layout to global placement

TOP_BUILD := $(BUILD)/bartin_frm
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/bartin_frm.v
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/bartin_frm/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAMPS := $(TOP_LAYOUT)/stamps
TOP_PLACE_DEF := $(TOP_BUILD)/bartin_frm.place.def

# Views of the hardened partition, as its flow writes them
FRM_SLICE_LEF ?= $(BUILD)/frm_slice/views/frm_slice.lef
FRM_SLICE_LIB ?= $(BUILD)/frm_slice/views/frm_slice_SS.lib
FRM_SLICE_FAST_LIB ?= $(BUILD)/frm_slice/views/frm_slice_FF.lib
FRM_SLICE_GDS ?= $(BUILD)/frm_slice/layout/results/asap7/frm_slice/base/6_final.gds

# The top's runs keep to four threads, beside the partition's.
TOP_NUM_CORES := 4

include flow/bartin_frm/synth.mk

.PHONY: synth-bartin_frm floorplan-bartin_frm place-bartin_frm cts-bartin_frm route-bartin_frm gds-bartin_frm
.PHONY: timing-bartin_frm signoff-bartin_frm

synth-bartin_frm floorplan-bartin_frm place-bartin_frm cts-bartin_frm route-bartin_frm gds-bartin_frm: NUM_CORES = $(TOP_NUM_CORES)
$(TOP_NETLIST) $(TOP_REPORTS)/place_timing.rpt $(TOP_REPORTS)/place_paths.rpt: NUM_CORES = $(TOP_NUM_CORES)
$(TOP_REPORTS)/bartin_frm_place_placement.png: NUM_CORES = $(TOP_NUM_CORES)

# Synthesis
synth-bartin_frm: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(FRM_SLICE_LIB) $(FRM_SLICE_LEF) tools/synth.tcl flow/bartin_frm/synth.mk
	@echo "Synthesis of bartin_frm into $(TOP_SYNTH)"
	@$(call synth_run,bartin_frm,$(abspath $(TOP_RTL)),$(abspath $(TOP_SDC)),$(TOP_SYNTH))
	@cat $(TOP_SYNTH)/reports/summary.txt

# Layout
# As for the partition, the platform's bars and the flops without a scan twin are
# barred on the command line, where the platform cannot overwrite them.
TOP_PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC_*

TOP_FLOW = $(orfs_make) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bartin_frm/config.mk \
  WORK_HOME=$(TOP_LAYOUT) TOP_SYNTH_NETLIST=$(TOP_NETLIST) \
  FRM_SLICE_LEF=$(FRM_SLICE_LEF) FRM_SLICE_LIB=$(FRM_SLICE_LIB) FRM_SLICE_FAST_LIB=$(FRM_SLICE_FAST_LIB) \
  FRM_SLICE_GDS=$(FRM_SLICE_GDS) \
  TOP_FEED_POINTS=$(TOP_BUILD)/feed_points.toml TOP_REPORTS=$(TOP_REPORTS) \
  DONT_USE_CELLS='$(TOP_PNR_DONT_USE)' \
  PRE_FILLCELL_TCL=$(PROJECT_ROOT)/flow/bartin_frm/fill_eco.tcl TOP_PORT_ECO_MARGIN=5 TOP_PORT_ECO_MAX_DRIVE=8 \
  TOP_HOLD_ECO_PORT_MARGIN=17 \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# The ECOs on the routed database run in the hook ahead of the fill cells. Their
# settings stand here rather than in config.mk, which is an input of the floorplan.
# Outputs keep 17 ps of hold in the top's own timing: the 5 ps of every endpoint and
# up to 12 ps by which flat timing refers their budget to a later register.

# A new netlist, SDC or partition view restarts the flow at its first stage.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(FRM_SLICE_LEF) $(FRM_SLICE_LIB) $(FRM_SLICE_FAST_LIB)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.*
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# A changed hook restarts the flow at the stage that runs it.
top_stage = mkdir -p $(TOP_STAMPS) && rm -f $(addprefix $(TOP_RESULTS)/,$(1)) && touch $@

$(TOP_STAMPS)/floorplan: flow/bartin_frm/config.mk flow/bartin_frm/plan.tcl flow/bartin_frm/floorplan.tcl \
    flow/common/scan_swap.tcl flow/bartin_frm/parasitics.tcl
	$(call top_stage,2_1_floorplan.odb)
$(TOP_STAMPS)/macros: flow/bartin_frm/macros.tcl
	$(call top_stage,2_2_floorplan_macro.odb)
$(TOP_STAMPS)/tapcell: flow/bartin_frm/tapcell.tcl
	$(call top_stage,2_3_floorplan_tapcell.odb)
$(TOP_STAMPS)/pdn: flow/bartin_frm/pdn.tcl flow/bartin_frm/post_pdn.tcl flow/bartin_frm/pins.tcl \
    flow/bartin_frm/feed_points.tcl
	$(call top_stage,2_4_floorplan_pdn.odb)
$(TOP_STAMPS)/place: flow/bartin_frm/regions.tcl flow/bartin_frm/global_place.tcl \
    flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl
	$(call top_stage,3_3_place_gp.odb)
$(TOP_STAMPS)/repair: flow/bartin_frm/repair.tcl
	$(call top_stage,3_5_place_dp.odb)

$(TOP_STAMPS)/cts: flow/bartin_frm/cts.tcl flow/bartin_frm/cts_repair.tcl flow/bartin_frm/clock_latency.tcl \
    flow/bartin_frm/modes.tcl tools/layout_procs.tcl $(TOP_SDC) constraints/bartin_frm.shift.sdc
	$(call top_stage,4_1_cts.odb)
$(TOP_STAMPS)/global_route: flow/bartin_frm/global_route.tcl flow/bartin_frm/global_route_repair.tcl flow/bartin_frm/modes.tcl
	$(call top_stage,5_1_grt.odb)
$(TOP_STAMPS)/detail_route: flow/bartin_frm/route_repair.tcl flow/bartin_frm/slew_eco.tcl flow/bartin_frm/hold_eco.tcl \
    flow/bartin_frm/modes.tcl tools/layout_procs.tcl
	$(call top_stage,5_2_route.odb)
$(TOP_STAMPS)/fillcell: flow/bartin_frm/fill_eco.tcl flow/bartin_frm/slew_eco.tcl \
    flow/bartin_frm/port_eco.tcl \
    flow/bartin_frm/modes.tcl
	$(call top_stage,5_3_fillcell.odb)
$(TOP_STAMPS)/final: flow/bartin_frm/final_report.tcl $(wildcard $(FRM_SLICE_GDS))
	$(call top_stage,6_1_merged.gds 6_final.odb)

TOP_STAGE_STAMPS := $(addprefix $(TOP_STAMPS)/,floorplan macros tapcell pdn place repair cts global_route \
  detail_route fillcell final)

floorplan-bartin_frm: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAGE_STAMPS)
	mkdir -p $(TOP_REPORTS)
	$(TOP_FLOW) floorplan

# Placement runs through the flow's repair and legalization after global
# placement, so that the DEF for the early sign-off run is legal and the timing at
# the slow corner has the port buffers and slew repair in place.
place-bartin_frm: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAGE_STAMPS)
	mkdir -p $(TOP_REPORTS)
	$(TOP_FLOW) place
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_FLOW) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_PLACE_DEF)
	$(MAKE) --no-print-directory $(TOP_REPORTS)/place_timing.rpt $(TOP_REPORTS)/place_paths.rpt \
	  $(TOP_REPORTS)/bartin_frm_place_placement.png
	@cat $(TOP_REPORTS)/place_timing.rpt

# Timing at SS with placement parasitics, the partitions and SRAMs by their views
$(TOP_REPORTS)/place_timing.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/common/place_timing.tcl
	env DATABASE=$(TOP_RESULTS)/3_place.odb SDC=$(abspath $(TOP_SDC)) SIGNOFF_ROLE=slow \
	  LIBERTY='$(ASAP7_SS_LIBS) $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)' RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT=$@ $(pnr_run) flow/common/place_timing.tcl \
	  > $(TOP_REPORTS)/place_timing.log 2>&1

$(TOP_REPORTS)/place_paths.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/bartin_frm/worst_paths.tcl
	env DATABASE=$(TOP_RESULTS)/3_place.odb SDC=$(abspath $(TOP_SDC)) SIGNOFF_ROLE=slow \
	  LIBERTY='$(ASAP7_SS_LIBS) $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)' RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT=$@ PATH_COUNT=20 $(pnr_run) flow/bartin_frm/worst_paths.tcl \
	  > $(TOP_REPORTS)/place_paths.log 2>&1

$(TOP_REPORTS)/bartin_frm_place_placement.png: $(TOP_PLACE_DEF) flow/bartin_frm/picture.tcl
	env PICTURE_DEF=$(TOP_PLACE_DEF) PICTURE_PREFIX=$(TOP_REPORTS)/bartin_frm_place \
	  PICTURE_LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' \
	  $(openroad_run) flow/bartin_frm/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1

# Clock trees, routing and the final database
# Each stage leaves a DEF of its database, for pictures and the sign-off run.
top_stage_defs = cd $(TOP_RESULTS) && rm -f $(addsuffix .def,$(1)) && $(TOP_FLOW) $(addsuffix .def,$(1))

cts-bartin_frm: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAGE_STAMPS)
	mkdir -p $(TOP_REPORTS)
	rm -f $(TOP_REPORTS)/clock_spines.rpt
	$(TOP_FLOW) cts
	$(call top_stage_defs,4_cts.odb)
	@cat $(TOP_REPORTS)/clock_spines.rpt

route-bartin_frm: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAGE_STAMPS)
	mkdir -p $(TOP_REPORTS)
	$(TOP_FLOW) route
	$(call top_stage_defs,5_1_grt.odb 5_route.odb)
	$(MAKE) --no-print-directory $(TOP_REPORTS)/congestion_grt.png

# Congestion map of the global route, before its slew repair
TOP_FLOW_REPORTS := $(TOP_LAYOUT)/reports/asap7/bartin_frm/base
$(TOP_REPORTS)/congestion_grt.png: $(TOP_RESULTS)/5_1_grt.odb.def flow/common/congestion_map.py
	python3 flow/common/congestion_map.py --def $< --lef $(FRM_SLICE_LEF) $(TOP_SRAM_LEF) \
	  --report $(TOP_FLOW_REPORTS)/congestion_grt.rpt --out $@

# The final stage writes the DEF, the netlist without physical cells and the GDS,
# with the partition's own GDS merged.
TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
gds-bartin_frm: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAGE_STAMPS)
	mkdir -p $(TOP_REPORTS)
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory $(TOP_REPORTS)/bartin_frm_final_placement.png $(TOP_REPORTS)/final_utilization.rpt \
	  $(TOP_REPORTS)/final_timing.rpt
	@cat $(TOP_REPORTS)/final_utilization.rpt $(TOP_REPORTS)/final_timing.rpt

$(TOP_REPORTS)/bartin_frm_final_placement.png: $(TOP_FINAL_DEF) flow/bartin_frm/picture.tcl
	env PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_PREFIX=$(TOP_REPORTS)/bartin_frm_final \
	  PICTURE_LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' \
	  $(openroad_run) flow/bartin_frm/picture.tcl > $(TOP_REPORTS)/picture_final.log 2>&1

# Routed utilization of the top's own rows, partitions and SRAMs counted as placed
$(TOP_REPORTS)/final_utilization.rpt: $(TOP_FINAL_DEF) flow/common/utilization.tcl
	env DEF=$(TOP_FINAL_DEF) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' REPORT=$@ \
	  $(openroad_run) flow/common/utilization.tcl > $(TOP_REPORTS)/final_utilization.log 2>&1

# Setup and hold of the final database with extracted wires, one corner and mode
# a session as in sign-off, the partitions and SRAMs by their views
TOP_TIMING_RUNS := func-SS func-FF shift-SS shift-FF
top_timing_libs = $(if $(filter SS,$(1)),$(ASAP7_SS_LIBS) $(FRM_SLICE_LIB),$(ASAP7_FF_LIBS) $(FRM_SLICE_FAST_LIB)) $(TOP_SRAM_LIB)

$(TOP_REPORTS)/final_timing.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_SDC) constraints/bartin_frm.shift.sdc \
  flow/common/route_timing.tcl
	rm -f $@
	for run in $(TOP_TIMING_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  env DATABASE=$(TOP_RESULTS)/6_final.odb SDC=$(PROJECT_ROOT)/constraints/bartin_frm.$$mode.sdc \
	    SIGNOFF_ROLE=$$( [ $$corner = SS ] && echo slow || echo fast ) MODE=$$mode CORNER_NAME=$$corner \
	    LIBERTY="$$( [ $$corner = SS ] && echo '$(call top_timing_libs,SS)' || echo '$(call top_timing_libs,FF)' )" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT=$@ \
	    $(pnr_run) flow/common/route_timing.tcl > $(TOP_REPORTS)/final_timing_$$run.log 2>&1 || exit 1; \
	done

timing-bartin_frm: $(TOP_REPORTS)/final_timing.rpt
	@cat $<

# Whole sign-off run of the final layout
signoff-bartin_frm:
	signoff run signoff/bartin_frm.toml -j 6 $(SIGNOFF_FLAGS)

# Feed points of the sign-off drop analysis
# The grid step writes them from the die and the M9 straps; sign-off reads only
# committed configuration, so they are copied into an include of the sign-off
# configuration after each new floorplan.
TOP_FEED_INCLUDE := signoff/bartin_frm.feed_points.toml

.PHONY: feed-points-bartin_frm
feed-points-bartin_frm: $(TOP_BUILD)/feed_points.toml
	{ echo "# Generated by 'make feed-points-bartin_frm' from the grid step (flow/bartin_frm/feed_points.tcl)."; \
	  echo "# Made again after every new floorplan; not edited by hand."; cat $<; } > $(TOP_FEED_INCLUDE)
