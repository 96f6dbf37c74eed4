# Clock, crossing, threshold-voltage, flat and hierarchical timing targets that sign-off does not measure

MEASURE := $(BUILD)/measure
MEASURE_THREADS := 4
STA_BIN ?= sta
measure_sta = $(STA_BIN) -exit -no_init -threads $(MEASURE_THREADS)

# Each level's final netlist and parasitics, as its sign-off run leaves them
SIGNOFF_OUT ?= $(BUILD)/signoff
MEASURE_TOP_NETLIST ?= $(SIGNOFF_OUT)/bartin_frm/layout/final.v
MEASURE_SLICE_NETLIST ?= $(SIGNOFF_OUT)/frm_slice/layout/final.v
measure_top_spef = $(SIGNOFF_OUT)/bartin_frm/parasitics/$(1).spef
measure_slice_spef = $(SIGNOFF_OUT)/frm_slice/parasitics/$(1).spef

MEASURE_SRAM := fakeregfile_128x64
MEASURE_PARTITIONS := $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))
measure_libs = $(ASAP7_$(1)_LIBS) $(ASAP7_LIB_DIR)/$(MEASURE_SRAM).lib

# Limits of the specification (ps and percent)
INSERTION_LIMITS := core_clk 595 div2_clk 714 div4_clk 714
SKEW_TOP_LIMIT := 80
SKEW_HIERARCHY_LIMIT := 100
SKEW_CROSSING_LIMIT := 100
SLVT_LIMIT := 25
CORE_FAMILY := core_clk div2_clk div4_clk

# Flat session: $(call flat_env,MODE,CORNER,OUT,EXTRA_SDC)
flat_env = env PROJECT_ROOT=$(PROJECT_ROOT) OUT=$(3) MODE=$(1) CORNER=$(2) \
  TOP=bartin_frm TOP_NETLIST=$(MEASURE_TOP_NETLIST) TOP_SPEF=$(call measure_top_spef,$(2)) \
  PARTITION=frm_slice PARTITION_NETLIST=$(MEASURE_SLICE_NETLIST) PARTITION_SPEF=$(call measure_slice_spef,$(2)) \
  PARTITIONS='$(MEASURE_PARTITIONS)' SDC='constraints/bartin_frm.$(1).sdc $(4)' \
  LIBERTY='$(call measure_libs,$(2))' MACROS=$(MEASURE_SRAM)

# $(call measure_run,SCRIPT,OUT,REPORT,ENVIRONMENT): runs the script, then shows its report, or the
# log's end if it stopped. The status is the script's.
measure_run = rm -f $(2)/$(3) && mkdir -p $(2) && { $(4) $(measure_sta) scripts/$(1) > $(2)/$(basename $(3)).log 2>&1; \
  status=$$?; if [ -f $(2)/$(3) ]; then cat $(2)/$(3); else tail -20 $(2)/$(basename $(3)).log; fi; test $$status -eq 0; }

# $(call measure_must_fail,RUN,OUT,REPORT,LINE): the run fails, and its report has the expected line
measure_must_fail = if $(1); then echo "The check passed a bad input"; exit 1; fi; \
  grep -q '$(4)' $(2)/$(3) && echo "Bad input rejected, as it must be: $$(grep -m 1 '$(4)' $(2)/$(3))"

# Insertion delay at SS
.PHONY: check-insertion-delay check-insertion-delay-bad
insertion_env = $(call flat_env,func,SS,$(1),$(2)) LIMITS='$(INSERTION_LIMITS)'

check-insertion-delay:
	@$(call measure_run,insertion_delay.tcl,$(MEASURE)/insertion_delay,insertion_delay.rpt,$(call insertion_env,$(MEASURE)/insertion_delay))

# A late source at the root must break the limit.
check-insertion-delay-bad:
	@$(call measure_must_fail,$(call measure_run,insertion_delay.tcl,$(MEASURE)/insertion_delay_bad,insertion_delay.rpt,$(call \
	  insertion_env,$(MEASURE)/insertion_delay_bad,tests/cases/insertion_late_root.sdc)),$(MEASURE)/insertion_delay_bad,insertion_delay.rpt,^FAIL core_clk insertion delay)

# Skew at SS
.PHONY: check-clock-skew check-clock-skew-bad
skew_env = $(call flat_env,func,SS,$(1),$(2)) DOMAINS='$(CORE_FAMILY) ring_clk' CROSSING_CLOCKS='$(CORE_FAMILY)' \
  TOP_LIMIT=$(SKEW_TOP_LIMIT) HIERARCHY_LIMIT=$(SKEW_HIERARCHY_LIMIT) CROSSING_LIMIT=$(SKEW_CROSSING_LIMIT)

check-clock-skew:
	@$(call measure_run,clock_skew.tcl,$(MEASURE)/clock_skew,clock_skew.rpt,$(call skew_env,$(MEASURE)/clock_skew))

# A divided clock that leaves the divider late must break the crossing skew.
check-clock-skew-bad:
	@$(call measure_must_fail,$(call measure_run,clock_skew.tcl,$(MEASURE)/clock_skew_bad,clock_skew.rpt,$(call \
	  skew_env,$(MEASURE)/clock_skew_bad,tests/cases/skew_late_divider.sdc)),$(MEASURE)/clock_skew_bad,clock_skew.rpt,^FAIL core_clk to div2_clk crossing skew)

# Crossing table: one timing session for each corner, then the table
.PHONY: check-crossing-table check-crossing-table-bad crossing-table-doc
CROSSING_CORNERS := SS TT FF
CROSSING := $(MEASURE)/crossing
crossing_tables = $(foreach corner,$(CROSSING_CORNERS),$(CROSSING)/$(corner)/crossing_func_$(corner).tsv)
crossing_format = python3 scripts/crossing_table.py --corners $(CROSSING_CORNERS) --tables $(crossing_tables) \
  --source "$(notdir $(MEASURE_TOP_NETLIST)) of bartin_frm and $(notdir $(MEASURE_SLICE_NETLIST)) of frm_slice"

.PHONY: $(addprefix crossing-corner-,$(CROSSING_CORNERS))
$(addprefix crossing-corner-,$(CROSSING_CORNERS)): crossing-corner-%:
	@$(call measure_run,crossing_table.tcl,$(CROSSING)/$*,crossing_func_$*.tsv,$(call \
	  flat_env,func,$*,$(CROSSING)/$*) CROSSING_CLOCKS='$(CORE_FAMILY)')

check-crossing-table: $(addprefix crossing-corner-,$(CROSSING_CORNERS))
	@$(crossing_format) --sdc constraints/bartin_frm.func.sdc --out $(CROSSING)/crossing_table.rst

# The committed copy is taken only from a run on the signed-off layouts.
crossing-table-doc: check-crossing-table
	cp $(CROSSING)/crossing_table.rst doc/crossing_table.rst

# A multicycle path with no written reason must stop the table.
check-crossing-table-bad:
	@mkdir -p $(CROSSING)
	@$(call measure_must_fail,$(crossing_format) --sdc constraints/bartin_frm.func.sdc tests/cases/crossing_unexplained_multicycle.sdc \
	  --out $(CROSSING)/crossing_table_bad.rst > $(CROSSING)/crossing_table_bad.log 2>&1,$(CROSSING),crossing_table_bad.log,^FAIL .*multicycle path without a reason)

# SLVT share of each level
.PHONY: check-slvt-share check-slvt-share-bad
SLVT := $(MEASURE)/slvt
slvt_env = LIBERTY='$(call measure_libs,SS)' MACROS='$(MEASURE_SRAM) frm_slice' PARTITIONS='$(MEASURE_PARTITIONS)' \
  LIMIT=$(SLVT_LIMIT) OUT=$(1) LEVELS='$(2)'

check-slvt-share:
	@$(call measure_run,slvt_share.tcl,$(SLVT),slvt_share.rpt,env $(call \
	  slvt_env,$(SLVT),frm_slice $(MEASURE_SLICE_NETLIST) bartin_frm $(MEASURE_TOP_NETLIST)))

# The partition with every RVT cell swapped for its SLVT twin must fail.
check-slvt-share-bad:
	mkdir -p $(SLVT)_bad
	sed -f tests/cases/slvt_all_cells.sed $(MEASURE_SLICE_NETLIST) > $(SLVT)_bad/frm_slice.v
	@$(call measure_must_fail,$(call measure_run,slvt_share.tcl,$(SLVT)_bad,slvt_share.rpt,env $(call \
	  slvt_env,$(SLVT)_bad,frm_slice $(SLVT)_bad/frm_slice.v)),$(SLVT)_bad,slvt_share.rpt,^FAIL frm_slice SLVT share)

# Flat timing in every mode at the slow and fast corners
.PHONY: check-flat-timing check-flat-timing-bad
FLAT := $(MEASURE)/flat
FLAT_RUNS := func-SS func-FF shift-SS shift-FF capture-SS capture-FF
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@$(call measure_run,flat_timing.tcl,$(FLAT)/$*,flat_timing_$(subst -,_,$*).rpt,$(call \
	  flat_env,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT)/$*)) | sed -n '1,/^[A-Z]* flat timing/p'; \
	  grep -q '^PASS flat timing' $(FLAT)/$*/flat_timing_$(subst -,_,$*).rpt

# Every run goes on after a miss, and any miss fails the check.
check-flat-timing:
	@failed=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || failed=1; done; exit $$failed

# A clock uncertainty beyond the period must show as negative setup slack.
check-flat-timing-bad:
	@$(call measure_must_fail,$(call measure_run,flat_timing.tcl,$(FLAT)_bad,flat_timing_func_SS.rpt,$(call \
	  flat_env,func,SS,$(FLAT)_bad,tests/cases/flat_late_capture.sdc)) > $(FLAT)_bad.log 2>&1,$(FLAT)_bad,flat_timing_func_SS.rpt,^FAIL setup WNS)

# Hierarchical against flat timing at the partitions' input pins
# The top's netlist on the partition's Liberty views is compared with flat timing at the worst
# path through each group of partition input pins, in every mode at SS and FF, with the SDC's
# derates in both runs. Both runs read scripts/comparison_sdc.tcl ahead of the SDC, so that
# they time the ports from the same clock edge and count the clock latency on the reset and
# scan_out bounds. The tolerance is the 4 to 6 ps by which hold inside a partition read worse
# flat than alone on ASAP7, the error that a view written from the partition alone carries to
# the top. It applies to each view on the path, so twice on ring_in, which runs from one
# partition into the next.
# These flat sessions need the layout tool's timer. OpenSTA, with no timing update between
# the two parasitics reads of scripts/load_flat.tcl, as comparison_sdc.tcl leaves none, times
# the partitions' clock trees about 20 ps late at SS.
# With -j4 and MEASURE_THREADS=1 the check takes about a minute, and its bad inputs 20 s.
.PHONY: check-hier-flat check-hier-flat-bad
HIER_FLAT := $(MEASURE)/hier_flat
HIER_FLAT_RUNS := func-SS func-FF shift-SS shift-FF capture-SS capture-FF
HIER_FLAT_TOLERANCE := 6
HIER_SLICE_VIEWS ?= $(SLICE_VIEWS)
COMPARISON_SDC := scripts/comparison_sdc.tcl
SLICE_PIN_GROUPS := in_data in_valid rst_n ring_in ring_rst_n scan_in scan_en scan_mode
SLICE_CLOCK_PINS := core_clk div2_clk div4_clk ring_clk
# Capture drives every tree with scan_clk, so the failing endpoints are sorted by the tree root
# that their registers hang on.
TREE_ROOTS := core_clk *u_core_mux*u_mux ring_clk *u_ring_mux*u_mux div2_clk *u_div2_gate*u_icg div4_clk *u_div4_gate*u_icg

hier_flat_sdc := $(COMPARISON_SDC) $(foreach mode,func shift capture,constraints/bartin_frm.$(mode).sdc)
hier_flat_spef := $(foreach corner,SS FF,$(call measure_top_spef,$(corner)) $(call measure_slice_spef,$(corner)))
comparison_sdc = SDC='$(COMPARISON_SDC) constraints/bartin_frm.$(1).sdc $(2)'
pin_env = LEVEL=$(1) PIN_GROUPS='$(SLICE_PIN_GROUPS)' CLOCK_PINS='$(SLICE_CLOCK_PINS)'

# Hierarchical session: $(call hier_env,MODE,CORNER,OUT,VIEW,EXTRA_SDC)
hier_env = env PROJECT_ROOT=$(PROJECT_ROOT) OUT=$(3) MODE=$(1) CORNER=$(2) \
  TOP=bartin_frm TOP_NETLIST=$(MEASURE_TOP_NETLIST) TOP_SPEF=$(call measure_top_spef,$(2)) \
  PARTITION=frm_slice PARTITION_VIEW=$(4) PARTITIONS='$(MEASURE_PARTITIONS)' \
  $(call comparison_sdc,$(1),$(5)) LIBERTY='$(call measure_libs,$(2))'

$(HIER_FLAT)/flat/%/pins.tsv: $(MEASURE_TOP_NETLIST) $(MEASURE_SLICE_NETLIST) $(hier_flat_spef) $(hier_flat_sdc) \
  scripts/load_flat.tcl scripts/boundary_groups.tcl scripts/partition_pins.tcl
	@$(call measure_run,partition_pins.tcl,$(@D),pins.tsv,$(call flat_env,$(call flat_mode,$*),$(call \
	  flat_corner,$*),$(@D)) $(call comparison_sdc,$(call flat_mode,$*)) $(call pin_env,flat) $(if $(filter \
	  capture,$(call flat_mode,$*)),TREE_ROOTS='$(TREE_ROOTS)'))

$(HIER_FLAT)/hier/%/pins.tsv: $(MEASURE_TOP_NETLIST) $(HIER_SLICE_VIEWS)/frm_slice_SS.lib $(HIER_SLICE_VIEWS)/frm_slice_FF.lib \
  $(hier_flat_spef) $(hier_flat_sdc) scripts/load_hier.tcl scripts/boundary_groups.tcl scripts/partition_pins.tcl
	@$(call measure_run,partition_pins.tcl,$(@D),pins.tsv,$(call hier_env,$(call flat_mode,$*),$(call \
	  flat_corner,$*),$(@D),$(HIER_SLICE_VIEWS)/frm_slice_$(call flat_corner,$*).lib) $(call pin_env,hier))

# $(call hier_flat_table,HIERARCHICAL_FOLDER,RUNS,REPORT,VIEWS)
hier_flat_table = python3 scripts/hier_flat_table.py --kind pin --names hierarchical flat --tolerance $(HIER_FLAT_TOLERANCE) \
  --partitions $(MEASURE_PARTITIONS) --title "Partition input pins of $(MEASURE_TOP_NETLIST), on the views in $(4) and flat" \
  --pairs $(foreach run,$(2),$(1)/$(run)/pins.tsv $(HIER_FLAT)/flat/$(run)/pins.tsv) \
  --trees $(foreach run,$(filter capture-%,$(2)),$(HIER_FLAT)/flat/$(run)/trees.tsv) --out $(3)

check-hier-flat: $(foreach run,$(HIER_FLAT_RUNS),$(HIER_FLAT)/hier/$(run)/pins.tsv $(HIER_FLAT)/flat/$(run)/pins.tsv)
	@$(call hier_flat_table,$(HIER_FLAT)/hier,$(HIER_FLAT_RUNS),$(HIER_FLAT)/hier_flat.rpt,$(HIER_SLICE_VIEWS))

# Two bad inputs, in shift at FF. Views written as they first were, from an SDC that keeps
# the case analysis on the test pins, leave scan_in without an arc, and shift must then lose
# its scan_in group. Views read with their hold checks 30 percent short must read optimistic
# beyond the tolerance.
HIER_FLAT_BAD := $(HIER_FLAT)/bad
HIER_FLAT_SHORT_HOLD := $(HIER_FLAT)/bad_short_hold
$(HIER_FLAT_BAD)/views/frm_slice.views.sdc: $(SLICE_SDC) scripts/rules.mk
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HIER_FLAT_BAD)/views/frm_slice_FF.lib: $(HIER_FLAT_BAD)/views/frm_slice.views.sdc $(SLICE_VIEW_SOURCE) flow/common/write_views.tcl
	env DATABASE=$(SLICE_VIEW_SOURCE) SDC=$< SIGNOFF_ROLE=fast CORNER_NAME=FF LIBERTY='$(ASAP7_FF_LIBS)' \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TIMING_VIEW=$@ \
	  SPEF_VIEW=$(@D)/frm_slice_FF.spef $(pnr_run) flow/common/write_views.tcl > $(@D)/frm_slice_FF.log 2>&1
$(HIER_FLAT_BAD)/views/frm_slice_FF.lib: NUM_CORES = $(MEASURE_THREADS)

$(HIER_FLAT_BAD)/shift-FF/pins.tsv: $(HIER_FLAT_BAD)/views/frm_slice_FF.lib $(MEASURE_TOP_NETLIST) $(hier_flat_sdc) \
  scripts/load_hier.tcl scripts/boundary_groups.tcl scripts/partition_pins.tcl
	@$(call measure_run,partition_pins.tcl,$(@D),pins.tsv,$(call hier_env,shift,FF,$(@D),$<) $(call pin_env,hier))

$(HIER_FLAT_SHORT_HOLD)/shift-FF/pins.tsv: $(HIER_SLICE_VIEWS)/frm_slice_FF.lib $(MEASURE_TOP_NETLIST) $(hier_flat_sdc) \
  tests/cases/hier_flat_short_hold.sdc scripts/load_hier.tcl scripts/boundary_groups.tcl scripts/partition_pins.tcl
	@$(call measure_run,partition_pins.tcl,$(@D),pins.tsv,$(call hier_env,shift,FF,$(@D),$<,tests/cases/hier_flat_short_hold.sdc) \
	  $(call pin_env,hier))

check-hier-flat-bad: $(HIER_FLAT_BAD)/shift-FF/pins.tsv $(HIER_FLAT_SHORT_HOLD)/shift-FF/pins.tsv $(HIER_FLAT)/flat/shift-FF/pins.tsv
	@$(call measure_must_fail,$(call hier_flat_table,$(HIER_FLAT_BAD),shift-FF,$(HIER_FLAT_BAD)/hier_flat.rpt,$(HIER_FLAT_BAD)/views) \
	  > $(HIER_FLAT_BAD)/hier_flat.log 2>&1,$(HIER_FLAT_BAD),hier_flat.rpt,^FAIL scan_in shift FF hold: timed in the flat run only)
	@$(call measure_must_fail,$(call hier_flat_table,$(HIER_FLAT_SHORT_HOLD),shift-FF,$(HIER_FLAT_SHORT_HOLD)/hier_flat.rpt,$(HIER_SLICE_VIEWS) \
	  with hold checks 30 percent short) > $(HIER_FLAT_SHORT_HOLD)/hier_flat.log 2>&1,$(HIER_FLAT_SHORT_HOLD),hier_flat.rpt,^FAIL in_data shift FF hold: .* optimistic)

# The top's own Liberty model against flat timing at the top's ports
# The model is compared with flat timing at the worst path from or to each group of the top's
# ports, in every mode at SS and FF, with the functional model in func and the test model in
# shift and capture. Both runs read scripts/comparison_sdc.tcl ahead of the SDC, as above, and
# the verdict is on both runs with the SDC's derates. The model's check arcs keep the derates
# of the session that wrote them, and the timer derates its delay arcs as it does flat, so
# only the derated runs compare like with like. The same sessions also time the ports without
# derates, and the report shows that difference as information. The tolerance applies to the
# model and to the partition view inside it, where the flat path starts or ends in a partition.
# With -j4 and MEASURE_THREADS=1 the check takes about a minute, and its bad input seconds.
.PHONY: check-top-model-flat check-top-model-flat-bad
TOP_MODEL_RUNS := func-SS func-FF shift-SS shift-FF capture-SS capture-FF
TOP_MODELS ?= $(BUILD)/handoff/bartin_frm
top_model = $(TOP_MODELS)/bartin_frm_$(if $(filter func,$(1)),,test_)$(2).lib
TOP_PORT_GROUPS := fec_data fec_valid dense_data dense_first dense_oh dense_valid ring_in ring_out ring_rst_n rst_n \
  scan_in scan_out scan_en scan_mode
TOP_CLOCK_PORTS := core_clk ring_clk scan_clk
port_env = LEVEL=$(1) PORT_GROUPS='$(TOP_PORT_GROUPS)' CLOCK_PORTS='$(TOP_CLOCK_PORTS)'

# Model session: $(call model_env,MODE,CORNER,OUT,MODEL)
model_env = env PROJECT_ROOT=$(PROJECT_ROOT) OUT=$(3) MODE=$(1) CORNER=$(2) TOP=bartin_frm \
  TOP_NETLIST=$(MEASURE_TOP_NETLIST) TOP_MODEL=$(4) $(call comparison_sdc,$(1)) LIBERTY='$(ASAP7_$(2)_LIBS)'

$(HIER_FLAT)/ports-flat/%/ports.tsv: $(MEASURE_TOP_NETLIST) $(MEASURE_SLICE_NETLIST) $(hier_flat_spef) $(hier_flat_sdc) \
  scripts/load_flat.tcl scripts/boundary_groups.tcl scripts/top_ports.tcl
	@$(call measure_run,top_ports.tcl,$(@D),ports.tsv,$(call flat_env,$(call flat_mode,$*),$(call \
	  flat_corner,$*),$(@D)) $(call comparison_sdc,$(call flat_mode,$*)) $(call port_env,flat))

$(HIER_FLAT)/ports-model/%/ports.tsv: $(foreach run,$(TOP_MODEL_RUNS),$(call top_model,$(call flat_mode,$(run)),$(call \
  flat_corner,$(run)))) $(MEASURE_TOP_NETLIST) $(hier_flat_sdc) scripts/boundary_groups.tcl scripts/top_ports.tcl
	@$(call measure_run,top_ports.tcl,$(@D),ports.tsv,$(call model_env,$(call flat_mode,$*),$(call \
	  flat_corner,$*),$(@D),$(call top_model,$(call flat_mode,$*),$(call flat_corner,$*))) $(call port_env,model))

# $(call top_model_table,MODEL_FOLDER,RUNS,REPORT,MODELS)
top_model_table = python3 scripts/hier_flat_table.py --kind port --names model flat --tolerance $(HIER_FLAT_TOLERANCE) \
  --partitions $(MEASURE_PARTITIONS) --own-views 1 --title "Ports of $(MEASURE_TOP_NETLIST), on the model in $(4) and flat" \
  --pairs $(foreach run,$(2),$(1)/$(run)/ports.tsv $(HIER_FLAT)/ports-flat/$(run)/ports.tsv) --without-derates \
  $(foreach run,$(2),$(1)/$(run)/ports_no_derate.tsv $(HIER_FLAT)/ports-flat/$(run)/ports_no_derate.tsv) --out $(3)

check-top-model-flat: $(foreach run,$(TOP_MODEL_RUNS),$(HIER_FLAT)/ports-model/$(run)/ports.tsv $(HIER_FLAT)/ports-flat/$(run)/ports.tsv)
	@$(call top_model_table,$(HIER_FLAT)/ports-model,$(TOP_MODEL_RUNS),$(HIER_FLAT)/top_model_flat.rpt,$(TOP_MODELS))

# The slow model in place of the fast one, as a session with both corners loaded would give
# the fast view the slow clock-to-output, must break the dense outputs at FF.
TOP_MODEL_BAD := $(HIER_FLAT)/top_model_bad
$(TOP_MODEL_BAD)/func-FF/ports.tsv: $(TOP_MODELS)/bartin_frm_SS.lib $(MEASURE_TOP_NETLIST) $(hier_flat_sdc) \
  scripts/boundary_groups.tcl scripts/top_ports.tcl
	@$(call measure_run,top_ports.tcl,$(@D),ports.tsv,$(call model_env,func,FF,$(@D),$<) $(call port_env,model))

check-top-model-flat-bad: $(TOP_MODEL_BAD)/func-FF/ports.tsv $(HIER_FLAT)/ports-flat/func-FF/ports.tsv
	@$(call measure_must_fail,$(call top_model_table,$(TOP_MODEL_BAD),func-FF,$(TOP_MODEL_BAD)/top_model_flat.rpt,$(TOP_MODELS)/bartin_frm_SS.lib at FF) \
	  > $(TOP_MODEL_BAD)/top_model_flat.log 2>&1,$(TOP_MODEL_BAD),top_model_flat.rpt,^FAIL dense_data func FF hold: .* optimistic)

# Channels between the partitions, from the top's final DEF and the partition's
# abstract: at most 10 um (Requirements, section Targets).
.PHONY: check-channels check-channels-bad
CHANNELS := $(BUILD)/measure/channels
channel_check = python3 scripts/check_channels.py --def $(1) --lef $(FRM_SLICE_LEF) --macro frm_slice \
  --count 8 --max-um 10 > $(2) 2>&1

check-channels:
	mkdir -p $(CHANNELS)
	@$(call channel_check,$(TOP_FINAL_DEF),$(CHANNELS)/channels.rpt); status=$$?; cat $(CHANNELS)/channels.rpt; exit $$status

# Slices 4 to 7 moved 6 um east must fail at the channel between slices 3 and 4.
check-channels-bad:
	mkdir -p $(CHANNELS)
	@$(call measure_must_fail,$(call channel_check,tests/cases/bartin_frm_bad_channels.def,$(CHANNELS)/channels_bad.rpt),$(CHANNELS),channels_bad.rpt,^FAIL channel u_slice_3 to u_slice_4)

# East-west demand at the columns of the centre SRAM pairs, from the top's
# global-route DEF and the guides after its repair: at most 90% of the free tracks.
.PHONY: check-columns check-columns-bad
COLUMNS := $(MEASURE)/columns
TOP_GRT_DEF := $(TOP_RESULTS)/5_1_grt.odb.def
column_check = python3 scripts/check_columns.py --def $(1) --guide $(2) --partition-lef $(FRM_SLICE_LEF) \
  --sram-lef $(TOP_SRAM_LEF) --tech-lef $(ASAP7_TECH_LEF) --pairs 3 4 --layers M2 M4 M6 --limit 0.90 --report $(3)

# The route stage writes this DEF. Written again from the saved database, it reruns no stage.
$(TOP_GRT_DEF): NUM_CORES = $(TOP_NUM_CORES)
$(TOP_GRT_DEF): $(TOP_RESULTS)/5_1_grt.odb
	$(call top_stage_defs,5_1_grt.odb)

check-columns: $(TOP_GRT_DEF)
	mkdir -p $(COLUMNS)
	@$(call column_check,$<,$(TOP_RESULTS)/route.guide,$(COLUMNS)/columns.rpt)

# Blockages leave 42 tracks at pair 3's column, and 40 guides cross it.
check-columns-bad:
	mkdir -p $(COLUMNS)
	@$(call measure_must_fail,$(call column_check,tests/cases/bartin_frm_bad_columns.def,tests/cases/bartin_frm_bad_columns.guide,\
	  $(COLUMNS)/columns_bad.rpt) > $(COLUMNS)/columns_bad.log 2>&1,$(COLUMNS),columns_bad.rpt,^FAIL SRAM pair 3 column)

# All of them, and every check on its bad input
.PHONY: check-measurements check-measurements-bad
check-measurements: check-insertion-delay check-clock-skew check-crossing-table check-slvt-share check-flat-timing \
  check-hier-flat check-top-model-flat check-channels check-columns
check-measurements-bad: check-insertion-delay-bad check-clock-skew-bad check-crossing-table-bad check-slvt-share-bad \
  check-flat-timing-bad check-hier-flat-bad check-top-model-flat-bad check-channels-bad check-columns-bad
