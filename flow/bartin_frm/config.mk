# Bartin-FRM top level
export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = bartin_frm
export DESIGN_NICKNAME = bartin_frm
export PLATFORM = asap7

# Libraries and corner
# The first threshold voltage gives the flops and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Netlist, constraints and views
export TOP_SYNTH_NETLIST ?= $(PROJECT_ROOT)/build/bartin_frm/synth/bartin_frm.v
export VERILOG_FILES = $(TOP_SYNTH_NETLIST)
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bartin_frm.func.sdc
export FRM_SLICE_LEF ?= $(PROJECT_ROOT)/build/frm_slice/views/frm_slice.lef
export FRM_SLICE_LIB ?= $(PROJECT_ROOT)/build/frm_slice/views/frm_slice_SS.lib
export FRM_SLICE_FAST_LIB ?= $(PROJECT_ROOT)/build/frm_slice/views/frm_slice_FF.lib
export FRM_SLICE_GDS ?= $(PROJECT_ROOT)/build/frm_slice/layout/results/asap7/frm_slice/base/6_final.gds
export TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(FRM_SLICE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)

# Both corners in every stage, each with its own partition view; the SRAM has a
# typical view only.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FRM_SLICE_LIB) $(TOP_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FRM_SLICE_FAST_LIB) $(TOP_SRAM_LIB)

# Wire parasitics of every stage
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# Floorplan
export TOP_CHANNEL_WIDTH = 4.0
export TOP_SOUTH_CHANNEL = 4.32
export TOP_BAND_HEIGHT = 41.16
export TOP_SRAM_TOP_GAP = 1.35
export TOP_MACRO_HALO = 0.5
export TOP_SRAM_PIN_VIA_KEEPOUT = 0.1
export TOP_SRAM_PIN_CHANNEL = 1.5
# The macro step draws soft blockages of this halo round every macro even when all
# are placed already; the platform's 10 um would close the channels and the south
# channel to placement.
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl

export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# Power grid and feed points
export TOP_FEED_POINTS ?= $(PROJECT_ROOT)/build/bartin_frm/feed_points.toml
export TOP_MESH_WIDTH = 2.0
export TOP_M8_PITCH = 10.0
export TOP_M8_OFFSET = 1.0
export TOP_M9_PITCH = 8.0
export TOP_M9_OFFSET = 1.0
export TOP_BUMP_PITCH = 40.0
export TOP_BUMP_SIZE = 16.0
export TOP_M5_PAIRS_PER_SLICE = 16
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# Scan
export TOP_REPORTS ?= $(PROJECT_ROOT)/build/bartin_frm/reports
# The top's own chains are scan_in and scan_out bits 80 to 99.
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FIRST_CHAIN = 80
export SCAN_CHAINS = 20
export SCAN_MAX_LENGTH = 500
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export SCAN_SYNC_FIRST_STAGE = *.meta*
export SCAN_REPORT = $(TOP_REPORTS)/scan_chains.rpt
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.70
export TOP_REGION_DENSITY = 0.5
# The read control's registers lined up along its region's edges, beside the M5
# straps' via stacks, and the global route overflowed there at 0.5.
export TOP_READ_CONTROL_DENSITY = 0.35
export TOP_REGION_MIN_WIDTH = 8.0
# Rows under the north edge left to the dense output registers (um)
export TOP_REGION_TOP_GAP = 4.0
# Pairs whose strips below and above stay free of cells, for the wires that pass
# them, and how far the keep-out reaches past the pair on either side (um), so
# that the crossing nets' repeaters stand clear of the strips' mouths
export TOP_FREE_STRIP_PAIRS = 3 4
export TOP_FREE_STRIP_MARGIN = 3.0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl

# Clock trees
# The hook builds the spines, the register trees and their balance, so the stock
# step only keeps them. Repair follows in the second hook, once the SDC has been
# read against the trees.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SPINE_REPORT = $(TOP_REPORTS)/clock_spines.rpt

# Timing repair at both corners (ps)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routing
# M8 and M9 carry the mesh alone.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# More rounds than the stock 30, at whose end the overflow was still falling. The
# route is not timing-driven: critical nets held their short ways through the
# crowded columns and left them over capacity, and the repairs on global-route
# and routed parasitics close timing afterwards.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose \
  -critical_nets_percentage 0
# Slew and capacitance repair on global-route parasitics (percent of each limit in hand)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
export TOP_GRT_SLEW_MARGIN = 10
export TOP_GRT_CAP_MARGIN = 10
# The stock repair after global routing ran 30 minutes on the top without
# finishing its first pass of repair_design, so timing is repaired after the
# clock trees and again on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
# Slew ECO ahead of the routed repair (ps): drivers of pins over the target get
# a stronger cell of the same function
export TOP_SLEW_ECO_TARGET = 280
# A driver with no stronger cell of its function gets this buffer beside it.
export TOP_SLEW_ECO_BUFFER = BUFx6f_ASAP7_75t_R
# Hold ECO behind the routed repair (ps): one such buffer for each endpoint below
# the margin whose setup slack keeps more than SETUP_KEEP
export TOP_HOLD_ECO_CELL = HB3xp67_ASAP7_75t_R
export TOP_HOLD_ECO_MARGIN = 5
export TOP_HOLD_ECO_SETUP_KEEP = 100

# Final database and GDS
# The SRAM has no layout in the platform; the partition comes from its own GDS.
export ADDITIONAL_GDS = $(FRM_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
