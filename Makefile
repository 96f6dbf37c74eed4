# Bartin-FRM build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build

# Every run takes eight threads, so that results repeat and two runs fit the machine.
NUM_CORES := 8
export NUM_CORES

# ASAP7 platform of the layout flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS := R L SL
ASAP7_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
asap7_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
ASAP7_SS_LIBS := $(strip $(call asap7_libs,SS))
ASAP7_FF_LIBS := $(strip $(call asap7_libs,FF))
ASAP7_TT_LIBS := $(strip $(call asap7_libs,TT))

# Files named in a design description (designs/NAME.json)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The first target only lists the others, so that a bare make (or make -p) builds nothing.
.PHONY: help
help:
	@echo "Targets:"
	@echo "  synth-frm_slice            synthesis of the slice partition"
	@echo "  floorplan-frm_slice        its floorplan, power grid and scan flops"
	@echo "  place-frm_slice            its placement, scan chains, DEF, timing and picture"
	@echo "  cts-frm_slice              its clock trees, balanced, and repair in both modes"
	@echo "  route-frm_slice            its global and detailed routing and fill cells"
	@echo "  gds-frm_slice              its final DEF, netlist, GDS, picture, utilization and timing"
	@echo "  timing-frm_slice           setup and hold of the final database, by mode and corner"
	@echo "  views-frm_slice            its abstract LEF, timing models and SPEF, from the final database"
	@echo "  scan-frm_slice             scan shift through every chain of the routed netlist"
	@echo "  scan-bartin_frm            scan shift through all 100 chains of the routed top"
	@echo "  signoff-frm_slice          the whole sign-off run of the routed partition"
	@echo "  ci-frm_slice               placement and every check of the flow"
	@echo "  check-flow-frm_slice       constraints, endpoints, macros and supplies"
	@echo "  check-floorplan-frm_slice  floorplan and scan targets"
	@echo "  equiv-synth-frm_slice      equivalence of the synthesized netlist with the RTL"
	@echo "  equiv-place-frm_slice      equivalence of the placed netlist with the RTL"
	@echo "  early-frm_slice            early sign-off run on the placed DEF"
	@echo "  synth-bartin_frm           synthesis of the top level, on the partition's views"
	@echo "  floorplan-bartin_frm       its die, partitions, SRAM pairs, power grid, pins and feed points"
	@echo "  place-bartin_frm           its placement, scan chains and port buffers, timing and picture"
	@echo "  cts-bartin_frm             its clock spines, register trees and repair in both modes"
	@echo "  route-bartin_frm           its global route with slew repair, congestion map, detailed route and ECOs"
	@echo "  gds-bartin_frm             its final DEF, netlist, GDS with the partitions merged, picture and timing"
	@echo "  timing-bartin_frm          setup and hold of the final top, by mode and corner"
	@echo "  signoff-bartin_frm         the whole sign-off run of the routed top"
	@echo "  feed-points-bartin_frm     the bumps' feed points for the sign-off drop analysis"
	@echo "  scan-bad-frm_slice         the partition's scan check on bad logs and a wrong chain length"
	@echo "  scan-bad-bartin_frm        the top's scan check on a wrong chain length"
	@echo "  check-xstate               four-state reset check on the RTL and the routed netlists of both levels"
	@echo "  check-xstate-netlist-bad   the same on the routed netlists without the ring reset, which must fail"
	@echo "  phase, phase-wrong         divided clocks in phase after reset, on the RTL, and the wrong case"
	@echo "  phase-netlist              the phase bench on the routed netlists of both levels, SDF at SS and FF"
	@echo "  phase-netlist-wrong        the same runs expecting the divided clocks two edges late, which must fail"
	@echo "  check-measurements         insertion delay, skew, crossing table, SLVT share, flat timing,"
	@echo "                             views against flat timing, channels between partitions,"
	@echo "                             east-west demand at the centre SRAM pairs' columns"
	@echo "  check-measurements-bad     every measurement on its bad input"
	@echo "  crossing-table-doc         doc/crossing_table.rst from the signed-off layouts"
	@echo "  handoff                    views of both levels in build/handoff, and their checks"
	@echo "  check-handoff-bad          every hand-off check on a bad input"
	@echo "  eco-source                 the SKEW_WINDOW patch applied to a copy of the RTL, model and bench"
	@echo "  eco-skew_window            the SKEW_WINDOW ECO's layout stage, for release 1.1's routed top only"
	@echo "                             (commit e19504b); outside make signoff"
	@echo "  ci                         the checks of every landing, as .ci/run calls them"
	@echo "  signoff                    every level from a clean checkout to its sign-off, and every check"

include tools/tools.mk
include $(sort $(wildcard flow/*/rules.mk))
include scripts/rules.mk
include $(sort $(wildcard tests/*/rules.mk))
include ci.mk
