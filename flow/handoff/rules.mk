# Hand-off views of both levels, from the final databases of the flow

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/frm_slice
HANDOFF_TOP := $(HANDOFF)/bartin_frm
HANDOFF_LEVELS := frm_slice bartin_frm
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_TEST_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bartin_frm_test_$(corner).lib)

handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
# The checks run in OpenSTA: the layout tool's timer linked a model with a renamed
# pin without a word, as the bad input showed.
HANDOFF_STA_BIN ?= sta
handoff_sta = $(HANDOFF_STA_BIN) -exit -no_init -threads $(NUM_CORES)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v crossing_table.rst \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc))

.PHONY: handoff handoff-views check-handoff check-handoff-bad

handoff: check-handoff

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/SHA256SUMS)

$(HANDOFF_SLICE)/SHA256SUMS: $(call handoff_files,frm_slice)
	cd $(dir $@) && sha256sum $(notdir $^) > $(notdir $@)
$(HANDOFF_TOP)/SHA256SUMS: $(call handoff_files,bartin_frm) $(HANDOFF_TEST_MODELS)
	cd $(dir $@) && sha256sum $(notdir $^) > $(notdir $@)

# Final databases
# A missing database is made by the level's flow. One that exists is taken as it
# stands, so that a hand-off never starts a layout run of its own.
$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory gds-bartin_frm
$(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v: | $(SLICE_RESULTS)/6_final.odb
$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v: | $(TOP_RESULTS)/6_final.odb

# Partition: layout and netlist of its flow, and the views that it writes for the top
$(HANDOFF_SLICE)/frm_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_SLICE)/frm_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_SLICE)/frm_slice.lef: $(SLICE_VIEWS)/frm_slice.lef
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_SLICE)/frm_slice_%.lib: $(SLICE_VIEWS)/frm_slice_%.lib
	mkdir -p $(dir $@) && cp $< $@
# Parasitics of each extraction corner as the sign-off run extracts them
$(HANDOFF)/%_SS.spef $(HANDOFF)/%_TT.spef $(HANDOFF)/%_FF.spef:
	test -f $(SIGNOFF_OUT)/$(notdir $*)/parasitics/SS.spef || $(MAKE) --no-print-directory signoff-$(notdir $*)
	mkdir -p $(dir $@) && for corner in SS TT FF; do \
	  cp $(SIGNOFF_OUT)/$(notdir $*)/parasitics/$$corner.spef $(dir $@)$(notdir $*)_$$corner.spef; done

# Top: layout and netlist of its flow
$(HANDOFF_TOP)/bartin_frm.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_TOP)/bartin_frm.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(dir $@) && cp $< $@

# Top: abstract, timing models and parasitics
# As for the partition, each corner is written in a session of its own, from an
# SDC without the clock ports' driving cell and without case analysis on the test
# pins. The partitions are timed by their own model of the same corner, the SRAMs
# by the kit's typical view. The functional SDC makes no clock on scan_clk, so
# those models have no arc of it. A second model of each corner, from the test
# SDC, serves shift and capture.
$(HANDOFF_WORK)/bartin_frm.views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	test $$(grep -c -e '^set_case_analysis' -e '^set_driving_cell .*_clk' $<) -gt 0
	grep -v -e '^set_case_analysis' -e '^set_driving_cell .*_clk' $< > $@

# Shift and capture differ only in the case analysis on scan_en, which a view
# leaves out. The script stops if their views ever differ in more.
handoff_test_view = sh flow/handoff/test_view_sdc.sh $(1) $(2) $(3)

$(HANDOFF_WORK)/bartin_frm.test.views.sdc: constraints/bartin_frm.shift.sdc constraints/bartin_frm.capture.sdc \
    flow/handoff/test_view_sdc.sh
	mkdir -p $(dir $@)
	$(call handoff_test_view,$(word 1,$^),$(word 2,$^),$@)

# $(call top_view,CORNER,MODEL,SDC,SPEF,MORE_ENV,MORE_FILES)
# The library is named after the model, so that a session of several modes can
# hold the functional and the test model of one corner.
top_view = echo "Model $(2) at $(1)" && mkdir -p $(HANDOFF_TOP) && env DATABASE=$(TOP_RESULTS)/6_final.odb \
  SDC=$(3) SIGNOFF_ROLE=$(call handoff_role,$(1)) CORNER_NAME=$(patsubst bartin_frm_%,%,$(2)) \
  LIBERTY='$(ASAP7_$(1)_LIBS) $(HANDOFF_SLICE)/frm_slice_$(1).lib $(TOP_SRAM_LIB)' \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  TIMING_VIEW=$(HANDOFF_TOP)/$(2).lib SPEF_IN=$(SIGNOFF_OUT)/bartin_frm/parasitics/$(1).spef $(5) \
  $(pnr_run) flow/common/write_views.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { rm -f $(HANDOFF_TOP)/$(2).lib $(4) $(6); tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

# The top's models take the parasitics of its sign-off run, as flat timing does.
$(HANDOFF_TOP)/bartin_frm_SS.lib $(HANDOFF_TOP)/bartin_frm.lef &: $(TOP_RESULTS)/6_final.odb \
    $(HANDOFF_TOP)/bartin_frm_SS.spef $(HANDOFF_SLICE)/frm_slice_SS.lib $(HANDOFF_WORK)/bartin_frm.views.sdc flow/common/write_views.tcl
	@$(call top_view,SS,bartin_frm_SS,$(HANDOFF_WORK)/bartin_frm.views.sdc,$(HANDOFF_WORK)/bartin_frm_SS.spef, \
	  LEF_VIEW=$(HANDOFF_TOP)/bartin_frm.lef,$(HANDOFF_TOP)/bartin_frm.lef)
$(HANDOFF_TOP)/bartin_frm_TT.lib $(HANDOFF_TOP)/bartin_frm_FF.lib: $(HANDOFF_TOP)/bartin_frm_%.lib: $(TOP_RESULTS)/6_final.odb \
    $(HANDOFF_TOP)/bartin_frm_%.spef $(HANDOFF_SLICE)/frm_slice_%.lib $(HANDOFF_WORK)/bartin_frm.views.sdc flow/common/write_views.tcl
	@$(call top_view,$*,bartin_frm_$*,$(HANDOFF_WORK)/bartin_frm.views.sdc,$(HANDOFF_WORK)/bartin_frm_$*.spef)

# The test models' parasitics are those of the functional ones and are dropped.
$(HANDOFF_TOP)/bartin_frm_test_%.lib: $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/bartin_frm_%.spef $(HANDOFF_SLICE)/frm_slice_%.lib \
    $(HANDOFF_WORK)/bartin_frm.test.views.sdc flow/common/write_views.tcl
	@$(call top_view,$*,bartin_frm_test_$*,$(HANDOFF_WORK)/bartin_frm.test.views.sdc,$(HANDOFF_WORK)/bartin_frm_test_$*.spef)
	rm -f $(HANDOFF_WORK)/bartin_frm_test_$*.spef

# Constraints of each mode
# They are written from the final database, so that the port budgets on the mean
# clock arrival become reference pins and the file reads in any timer. The
# partition's divided clocks keep the lag that the SDC gives a session of several
# corners.
handoff_sdc = echo "Constraints of $(notdir $(4))" && mkdir -p $(dir $(4)) $(HANDOFF_WORK) && env DATABASE=$(1) \
  LIBERTY='$(2)' SDC=$(PROJECT_ROOT)/$(3) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SDC_VIEW=$(4) \
  $(pnr_run) flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/$(notdir $(4)).log 2>&1 \
  || { rm -f $(4); tail -20 $(HANDOFF_WORK)/$(notdir $(4)).log; exit 1; }

$(HANDOFF_SLICE)/frm_slice.%.sdc: $(SLICE_RESULTS)/6_final.odb constraints/frm_slice.%.sdc flow/handoff/write_sdc.tcl
	@$(call handoff_sdc,$<,$(ASAP7_SS_LIBS),constraints/frm_slice.$*.sdc,$@)
$(HANDOFF_TOP)/bartin_frm.%.sdc: $(TOP_RESULTS)/6_final.odb constraints/bartin_frm.%.sdc $(HANDOFF_SLICE)/frm_slice_SS.lib \
    flow/handoff/write_sdc.tcl
	@$(call handoff_sdc,$<,$(ASAP7_SS_LIBS) $(HANDOFF_SLICE)/frm_slice_SS.lib $(TOP_SRAM_LIB),constraints/bartin_frm.$*.sdc,$@)

# Crossing table
# The one that the measurements make from the sign-off runs' netlists and parasitics
$(HANDOFF)/%/crossing_table.rst:
	$(MAKE) --no-print-directory check-crossing-table
	mkdir -p $(dir $@) && cp $(CROSSING)/crossing_table.rst $@

# Checks of the views
# Each check prints PASS or FAIL lines, and all of them run before the count.
HANDOFF_MODEL_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(level)-$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-bartin_frm-test_$(corner))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),handoff-lef-$(level) \
  $(filter handoff-liberty-$(level)-%,$(HANDOFF_MODEL_CHECKS)) \
  $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))
HANDOFF_REPORTS := $(HANDOFF_WORK)/checks

check-handoff: handoff-views
	@mkdir -p $(HANDOFF_REPORTS); passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory -s $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# $(call handoff_report,COMMAND,REPORT): runs a check and shows its verdict lines; the status is the check's.
handoff_report = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1; status=$$?; grep -e '^PASS' -e '^FAIL' $(2) \
  || { echo "FAIL no verdict in $(2)"; tail -5 $(2); }; test $$status -eq 0 && grep -q '^PASS' $(2); }

# $(call handoff_must_fail,COMMAND,REPORT,LINE): the check fails on the bad input, with the expected line.
handoff_must_fail = if $(call handoff_report,$(1),$(2)); then echo "FAIL the check passed a bad input"; exit 1; fi; \
  grep -q '$(3)' $(2) && echo "Bad input rejected, as it must be: $$(grep -m 1 '$(3)' $(2))"

# Abstract: the kit's technology LEF is all that it needs.
handoff_lef_check = env KIT_LEFS='$(ASAP7_TECH_LEF)' LEF=$(1) CELL=$(2) $(openroad_run) flow/handoff/check_lef.tcl

.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-lef-$(level))
$(foreach level,$(HANDOFF_LEVELS),handoff-lef-$(level)): handoff-lef-%:
	@$(call handoff_report,$(call handoff_lef_check,$(HANDOFF)/$*/$*.lef,$*),$(HANDOFF_REPORTS)/lef_$*.rpt)

# Timing models: the partition's links the top's netlist and a holder of its own
# netlist, the top's a holder of its netlist. Each clock pin of the model's mode
# must time some other pin.
$(HANDOFF_WORK)/frm_slice_holder.v: $(HANDOFF_SLICE)/frm_slice.v flow/handoff/wrapper.py
	python3 flow/handoff/wrapper.py $< frm_slice $@
$(HANDOFF_WORK)/bartin_frm_holder.v: $(HANDOFF_TOP)/bartin_frm.v flow/handoff/wrapper.py
	python3 flow/handoff/wrapper.py $< bartin_frm $@

handoff_liberty_libs = $(if $(filter frm_slice,$(1)),$(ASAP7_$(2)_LIBS) $(TOP_SRAM_LIB))
handoff_liberty_links = $(if $(filter frm_slice,$(1)),$(HANDOFF_TOP)/bartin_frm.v bartin_frm) $(HANDOFF_WORK)/$(1)_holder.v $(1)_holder
handoff_model_clocks = $(if $(filter frm_slice,$(1)),core_clk div2_clk div4_clk ring_clk,$(if $(filter test_%,$(2)),scan_clk,core_clk ring_clk))
handoff_liberty_check = env CELL=$(1) CORNER_NAME=$(2) MODEL=$(3) LIBERTY='$(call handoff_liberty_libs,$(1),$(2))' \
  CLOCKS='$(call handoff_model_clocks,$(1),$(2))' LINKS='$(call handoff_liberty_links,$(1))' \
  $(handoff_sta) flow/handoff/check_liberty.tcl
handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_variant = $(word 2,$(subst -, ,$(1)))

.PHONY: $(HANDOFF_MODEL_CHECKS)
$(HANDOFF_MODEL_CHECKS): handoff-liberty-%: \
    $(HANDOFF_WORK)/frm_slice_holder.v $(HANDOFF_WORK)/bartin_frm_holder.v
	@$(call handoff_report,$(call handoff_liberty_check,$(call handoff_level,$*),$(call handoff_variant,$*),$(HANDOFF)/$(call \
	  handoff_level,$*)/$(call handoff_level,$*)_$(call handoff_variant,$*).lib),$(HANDOFF_REPORTS)/liberty_$*.rpt)

# Constraints: each mode on the level's netlist, the partitions and SRAMs of the top by their views
handoff_sdc_libs = $(ASAP7_SS_LIBS) $(if $(filter bartin_frm,$(1)),$(HANDOFF_SLICE)/frm_slice_SS.lib $(TOP_SRAM_LIB))
handoff_sdc_check = env LIBERTY='$(call handoff_sdc_libs,$(1))' NETLIST=$(HANDOFF)/$(1)/$(1).v TOP=$(1) SDC=$(2) \
  $(handoff_sta) flow/handoff/check_sdc.tcl

.PHONY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode))): handoff-sdc-%:
	@$(call handoff_report,$(call handoff_sdc_check,$(call handoff_level,$*),$(HANDOFF)/$(call handoff_level,$*)/$(call \
	  handoff_level,$*).$(call handoff_variant,$*).sdc),$(HANDOFF_REPORTS)/sdc_$*.rpt)

# Every check on a bad input of its own, and the crossing table on a multicycle
# path that names no proof or assertion. The functional model passed off as the
# test model must fail on its missing scan_clk arcs.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

check-handoff-bad: handoff-views $(HANDOFF_WORK)/frm_slice_holder.v $(HANDOFF_WORK)/bartin_frm_holder.v
	@mkdir -p $(HANDOFF_BAD)
	@sed -f tests/cases/handoff_undefined_layer.sed $(HANDOFF_SLICE)/frm_slice.lef > $(HANDOFF_BAD)/frm_slice.lef
	@$(call handoff_must_fail,$(call handoff_lef_check,$(HANDOFF_BAD)/frm_slice.lef,frm_slice),$(HANDOFF_BAD)/lef.rpt,^FAIL .*undefined layer)
	@sed -f tests/cases/handoff_renamed_pin.sed $(HANDOFF_SLICE)/frm_slice_SS.lib > $(HANDOFF_BAD)/frm_slice_SS.lib
	@$(call handoff_must_fail,$(call handoff_liberty_check,frm_slice,SS,$(HANDOFF_BAD)/frm_slice_SS.lib),$(HANDOFF_BAD)/liberty_frm_slice.rpt,^FAIL .*link bartin_frm: .*port rst_n not found)
	@sed -f tests/cases/handoff_renamed_pin.sed $(HANDOFF_TOP)/bartin_frm_SS.lib > $(HANDOFF_BAD)/bartin_frm_SS.lib
	@$(call handoff_must_fail,$(call handoff_liberty_check,bartin_frm,SS,$(HANDOFF_BAD)/bartin_frm_SS.lib),$(HANDOFF_BAD)/liberty_bartin_frm.rpt,^FAIL .*port rst_n not found)
	@sed -f tests/cases/handoff_renamed_pin.sed $(HANDOFF_TOP)/bartin_frm_test_SS.lib > $(HANDOFF_BAD)/bartin_frm_test_SS.lib
	@$(call handoff_must_fail,$(call handoff_liberty_check,bartin_frm,test_SS,$(HANDOFF_BAD)/bartin_frm_test_SS.lib),$(HANDOFF_BAD)/liberty_bartin_frm_test.rpt,^FAIL .*port rst_n not found)
	@sed -f tests/cases/handoff_functional_as_test.sed $(HANDOFF_TOP)/bartin_frm_SS.lib > $(HANDOFF_BAD)/bartin_frm_functional_as_test_SS.lib
	@$(call handoff_must_fail,$(call handoff_liberty_check,bartin_frm,test_SS,$(HANDOFF_BAD)/bartin_frm_functional_as_test_SS.lib),$(HANDOFF_BAD)/liberty_bartin_frm_clocks.rpt,^FAIL .*no arc of scan_clk)
	@cat constraints/bartin_frm.capture.sdc tests/cases/handoff_capture_exception.sdc > $(HANDOFF_BAD)/bartin_frm.capture.sdc
	@$(call handoff_must_fail,$(call handoff_test_view,constraints/bartin_frm.shift.sdc,$(HANDOFF_BAD)/bartin_frm.capture.sdc,$(HANDOFF_BAD)/bartin_frm.test.views.sdc),$(HANDOFF_BAD)/test_view.rpt,^FAIL .*each mode needs a model of its own)
	@cat $(HANDOFF_SLICE)/frm_slice.func.sdc tests/cases/handoff_unmatched_objects.sdc > $(HANDOFF_BAD)/frm_slice.func.sdc
	@$(call handoff_must_fail,$(call handoff_sdc_check,frm_slice,$(HANDOFF_BAD)/frm_slice.func.sdc),$(HANDOFF_BAD)/sdc.rpt,^FAIL .*not found)
	@if python3 scripts/crossing_table.py --corners $(HANDOFF_CORNERS) --tables $(crossing_tables) \
	  --sdc $(TOP_SDC) tests/cases/crossing_unproved_multicycle.sdc --source "a bad input" --run "a bad input" \
	  --out $(HANDOFF_BAD)/crossing_table.rst > $(HANDOFF_BAD)/crossing.rpt 2>&1; then \
	  echo "FAIL the crossing table passed a bad input"; exit 1; fi; \
	  grep '^FAIL' $(HANDOFF_BAD)/crossing.rpt; grep -q '^FAIL .*without a proof or testbench assertion' $(HANDOFF_BAD)/crossing.rpt \
	  && echo "Bad input rejected, as it must be"
