# frm_slice layout settings for the stock flow

# Paths given by flow/frm_slice/rules.mk
export PROJECT_ROOT
export SLICE_REPORTS

export DESIGN_NAME = frm_slice
export DESIGN_NICKNAME = frm_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export VERILOG_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/frm_slice.func.sdc

# Libraries and corners
# The first threshold voltage gives the flops and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Wire parasitics of every stage
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/frm_slice/parasitics.tcl

# Floorplan
# Scan, clock tree and repair grow the synthesized area by 1.33 to 1.37, the more the
# more hold buffers the repair needs: cores sized for 42.4, 42.7 and 43.0% after
# synthesis routed at 57.1, 57.0 and 58.9%. The routed core must end at 58%, so the
# core is sized for 42.7%, in the shape of the plan's 84 x 71 um.
export CORE_UTILIZATION = 42.7
export CORE_ASPECT_RATIO = 0.845
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/frm_slice/floorplan.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/frm_slice/pdn.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/frm_slice/pins.tcl

# Routing layers
# M6 and M7 belong to the top's buses over the partitions.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 10
export SCAN_MAX_LENGTH = 500
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export SCAN_SYNC_FIRST_STAGE = *.meta*
export SCAN_REPORT = $(SLICE_REPORTS)/scan_chains.rpt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The hook builds and balances the trees, so the stock step only keeps them. Its
# repair comes from the second hook, once the SDC has been read against the tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/frm_slice/cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/frm_slice/cts_repair.tcl

# Timing repair at both corners (ps)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Skew allowed between the top's ring and core-family trees at the pins in scan capture (ps)
export SLICE_CAPTURE_PIN_SKEW = 40

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/frm_slice/global_route.tcl
