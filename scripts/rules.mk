# Clock, crossing, threshold-voltage and flat timing targets that sign-off does not measure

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

# All of them, and every check on its bad input
.PHONY: check-measurements check-measurements-bad
check-measurements: check-insertion-delay check-clock-skew check-crossing-table check-slvt-share check-flat-timing
check-measurements-bad: check-insertion-delay-bad check-clock-skew-bad check-crossing-table-bad check-slvt-share-bad \
  check-flat-timing-bad
