# Functional ECO of the routed top: the SKEW_WINDOW register
# The frozen top's flow and its databases stay as they are. The change is a patch of the
# RTL, model and bench, applied to a copy, and a script on the frozen top's 6_final.odb.

ECO_NAME := skew_window
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH_FILE := eco/$(ECO_NAME).patch
ECO_SETTINGS := eco/$(ECO_NAME).json
ECO_DESIGN := designs/bartin_frm_$(ECO_NAME).json
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/bartin_frm.v
ECO_NETLIST_PATCH := $(ECO_BUILD)/patch
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_RESULTS := $(TOP_LAYOUT)/results/asap7/bartin_frm/$(ECO_NAME)
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_NUM_CORES := 4

# The patched copy of the RTL, model and bench
ECO_APPLIED := $(ECO_SOURCE)/applied
$(ECO_APPLIED): $(ECO_PATCH_FILE) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH_FILE)
	touch $@

ECO_FILES := $(addprefix $(PROJECT_ROOT)/,$(if $(wildcard $(ECO_DESIGN)),$(call design_files,$(ECO_DESIGN))))
$(filter $(ECO_SOURCE)/%,$(ECO_FILES)): $(ECO_APPLIED)

.PHONY: eco-source synth-$(ECO_NAME) eco-$(ECO_NAME) timing-$(ECO_NAME) signoff-bartin_frm_$(ECO_NAME)
eco-source: $(ECO_APPLIED)

# Synthesis of the patched RTL with the top's own settings, by the top's rule
ECO_TOP_RTL := $(filter-out $(addprefix $(ECO_SOURCE)/,$(TOP_SLICE_RTL)),$(ECO_FILES))
synth-$(ECO_NAME): $(ECO_NETLIST)

ifneq ($(TOP_SYNTH),$(ECO_SYNTH))
$(ECO_NETLIST): $(ECO_APPLIED) $(TOP_SDC) $(FRM_SLICE_LIB) $(FRM_SLICE_LEF) tools/synth.tcl flow/bartin_frm/synth.mk
	$(MAKE) --no-print-directory TOP_SYNTH=$(ECO_SYNTH) TOP_RTL='$(ECO_TOP_RTL)' $(ECO_NETLIST)
endif

# The netlist patch: the changed registers' cones from the new synthesis, on the frozen
# top's final netlist
ECO_PATCH_TCL := $(ECO_NETLIST_PATCH)/patch.tcl
ECO_FROZEN_KEEP := ports pins pin_order outline placement clock_tree
ECO_FROZEN_TABLE := signoff/bartin_frm_$(ECO_NAME).frozen.toml
$(ECO_PATCH_TCL): $(ECO_NETLIST) $(TOP_RESULTS)/6_final.v $(ECO_SETTINGS) flow/eco/netlist_patch.py
	mkdir -p $(ECO_NETLIST_PATCH)
	python3 flow/eco/netlist_patch.py --routed $(TOP_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	  --liberty $(ASAP7_SS_LIBS) --macro-lef $(FRM_SLICE_LEF) $(TOP_SRAM_LEF) --settings $(ECO_SETTINGS) \
	  --out $(ECO_NETLIST_PATCH)/patch.json --report $(ECO_NETLIST_PATCH)/patch.rpt \
	  --frozen-toml $(ECO_NETLIST_PATCH)/frozen.toml --frozen-start $(patsubst $(PROJECT_ROOT)/%,%,$(TOP_FINAL_DEF)) \
	  --frozen-keep $(ECO_FROZEN_KEEP) \
	  > $(ECO_NETLIST_PATCH)/patch.log 2>&1 || { tail -20 $(ECO_NETLIST_PATCH)/patch.log; exit 1; }
	@cat $(ECO_NETLIST_PATCH)/patch.rpt
	@cmp -s $(ECO_NETLIST_PATCH)/frozen.toml $(ECO_FROZEN_TABLE) || { echo "The [frozen] table of this patch \
	  differs from $(ECO_FROZEN_TABLE); copy $(ECO_NETLIST_PATCH)/frozen.toml there if the patch is meant to change"; exit 1; }

# The layout stage: patch, placement of the new cells with the start cells locked, repair
# of the new logic, incremental global route, detailed route and fill, written as the fill
# stage of the flow's variant, which then writes the final views and GDS as the frozen
# top's flow does
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Settings of both stages: the libraries of both corners and the constraints of the three
# modes
ECO_STAGE_ENV = PROJECT_ROOT=$(PROJECT_ROOT) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  LIBERTY='$(ASAP7_SS_LIBS) $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)' RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
  LIBERTY_FAST='$(ASAP7_FF_LIBS) $(FRM_SLICE_FAST_LIB) $(TOP_SRAM_LIB)' SDC=$(abspath $(TOP_SDC)) \
  SHIFT_SDC=$(PROJECT_ROOT)/constraints/bartin_frm.shift.sdc CAPTURE_SDC=$(PROJECT_ROOT)/constraints/bartin_frm.capture.sdc \
  MAX_DISPLACEMENT_X=100 MAX_DISPLACEMENT_Y=40 DRC_REPORT=$(ECO_REPORTS)/route_drc.rpt \
  REPORT=$(ECO_REPORTS)/eco.rpt NEW_CELLS=$(ECO_REPORTS)/new_cells.txt TOUCHED_NETS=$(ECO_REPORTS)/touched_nets_routed.txt
ECO_STAGE_FILES := flow/eco/eco_common.tcl $(TOP_SDC) constraints/bartin_frm.shift.sdc constraints/bartin_frm.capture.sdc \
  tools/layout_procs.tcl
# First stage: the patch placed, repaired at SS and routed, without fill
$(ECO_RESULTS)/6_0_routed.odb: $(ECO_PATCH_TCL) $(TOP_RESULTS)/6_final.odb flow/eco/apply_patch.tcl $(ECO_STAGE_FILES)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	env $(ECO_STAGE_ENV) DATABASE=$(TOP_RESULTS)/6_final.odb PATCH=$(ECO_PATCH_TCL) \
	  CONGESTION_REPORT=$(ECO_REPORTS)/congestion.rpt \
	  PLACE_DENSITY=0.70 PLACE_PADDING=1 REROUTE_ROUNDS=5 REROUTE_MARGIN=0.5 REROUTE_KEEP_SLACK=40 \
	  SPLIT_LOADS=3 SPLIT_DISTANCE=20 SPLIT_BUFFER=BUFx2_ASAP7_75t_R \
	  SIGNOFF_ROLE=slow SETUP_MARGIN=0.02 OUT_DATABASE=$@.part \
	  $(pnr_run) flow/eco/apply_patch.tcl > $(ECO_REPORTS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	mv $@.part $@
# Second stage: hold at both corners in every mode and the limits on extracted wires,
# then fill
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_routed.odb flow/eco/finish_patch.tcl $(ECO_STAGE_FILES)
	env $(ECO_STAGE_ENV) DATABASE=$< TOUCHED_NETS_ALL=$(ECO_REPORTS)/touched_nets.txt FILL_CELLS='$(ECO_FILL_CELLS)' \
	  HOLD_MARGIN_NEW=15 HOLD_MARGIN_START=6 HOLD_PASSES=2 HOLD_SETUP_KEEP=50 HOLD_CELL=HB3xp67_ASAP7_75t_R \
	  HOLD_MAX_BUFFERS=100 ROUTED_REPAIR_ROUNDS=3 FINAL_REPAIR_ROUNDS=2 ROUTED_SETUP_MARGIN=10 LIMIT_REPAIR=1 SLEW_LIMIT=320 SLEW_MARGIN=2 LIMIT_REPORT=$(ECO_REPORTS)/limits.rpt OUT_DATABASE=$@.part \
	  $(pnr_run) flow/eco/finish_patch.tcl > $(ECO_REPORTS)/eco_finish.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/eco_finish.log; exit 1; }
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.part $@
	@cat $(ECO_REPORTS)/eco.rpt

$(ECO_RESULTS)/6_0_routed.odb $(ECO_RESULTS)/6_1_fill.odb: NUM_CORES = $(ECO_NUM_CORES)

eco-$(ECO_NAME): $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	$(TOP_FLOW) NUM_CORES=$(ECO_NUM_CORES) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory $(ECO_REPORTS)/bartin_frm_$(ECO_NAME)_final_placement.png \
	  $(ECO_REPORTS)/final_utilization.rpt $(ECO_REPORTS)/final_timing.rpt $(ECO_REPORTS)/crossing_nets.rpt
	@cat $(ECO_REPORTS)/final_utilization.rpt $(ECO_REPORTS)/final_timing.rpt
	@grep '^SRAM pair' $(ECO_REPORTS)/crossing_nets.rpt

$(ECO_REPORTS)/bartin_frm_$(ECO_NAME)_final_placement.png: $(ECO_FINAL_DEF) flow/bartin_frm/picture.tcl
	env PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PREFIX=$(ECO_REPORTS)/bartin_frm_$(ECO_NAME)_final \
	  PICTURE_LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' \
	  $(openroad_run) flow/bartin_frm/picture.tcl > $(ECO_REPORTS)/picture_final.log 2>&1

# The new and rerouted nets that cross the columns of the centre SRAM pairs, with their
# layers and lengths
ECO_CROSSINGS = python3 flow/eco/crossing_nets.py --def $(1) --nets $(2) --sram-lef $(TOP_SRAM_LEF) --pairs 1 2 3 4 5 6 \
  --report $(3)
$(ECO_REPORTS)/crossing_nets.rpt: $(ECO_FINAL_DEF) $(ECO_REPORTS)/touched_nets.txt flow/eco/crossing_nets.py
	$(call ECO_CROSSINGS,$(ECO_FINAL_DEF),$(ECO_REPORTS)/touched_nets.txt,$@) > /dev/null

# A net of the list that the DEF lacks must fail the report.
.PHONY: eco-crossings-bad
eco-crossings-bad: $(ECO_FINAL_DEF)
	@if $(call ECO_CROSSINGS,$(ECO_FINAL_DEF),tests/cases/eco_missing_net.txt,$(ECO_REPORTS)/crossing_nets_bad.rpt) \
	  > $(ECO_REPORTS)/crossing_nets_bad.log 2>&1; then echo "The report passed a net that the DEF lacks"; exit 1; fi; \
	  grep -q '^FAIL' $(ECO_REPORTS)/crossing_nets_bad.log && echo "Missing net rejected, as it must be: \
	  $$(grep -m 1 '^FAIL' $(ECO_REPORTS)/crossing_nets_bad.log)"

$(ECO_REPORTS)/final_utilization.rpt: $(ECO_FINAL_DEF) flow/common/utilization.tcl
	env DEF=$(ECO_FINAL_DEF) LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FRM_SLICE_LEF) $(TOP_SRAM_LEF)' REPORT=$@ \
	  $(openroad_run) flow/common/utilization.tcl > $(ECO_REPORTS)/final_utilization.log 2>&1

$(ECO_REPORTS)/final_timing.rpt: $(ECO_RESULTS)/6_final.odb $(TOP_SDC) constraints/bartin_frm.shift.sdc \
  flow/common/route_timing.tcl
	rm -f $@
	for run in $(TOP_TIMING_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  env DATABASE=$(ECO_RESULTS)/6_final.odb SDC=$(PROJECT_ROOT)/constraints/bartin_frm.$$mode.sdc \
	    SIGNOFF_ROLE=$$( [ $$corner = SS ] && echo slow || echo fast ) MODE=$$mode CORNER_NAME=$$corner \
	    LIBERTY="$$( [ $$corner = SS ] && echo '$(call top_timing_libs,SS)' || echo '$(call top_timing_libs,FF)' )" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT=$@ \
	    $(pnr_run) flow/common/route_timing.tcl > $(ECO_REPORTS)/final_timing_$$run.log 2>&1 || exit 1; \
	done
$(ECO_REPORTS)/final_timing.rpt: NUM_CORES = $(ECO_NUM_CORES)

timing-$(ECO_NAME): $(ECO_REPORTS)/final_timing.rpt
	@cat $<

# Whole sign-off run of the ECO's layout
signoff-bartin_frm_$(ECO_NAME): $(ECO_APPLIED)
	signoff run signoff/bartin_frm_$(ECO_NAME).toml -j 6 $(SIGNOFF_FLAGS)

include flow/eco/checks.mk
