# frm_slice partition: sign-off configuration
include = "signoff/frm_slice.limits.toml"
design = "designs/frm_slice.json"

# core_clk, div2_clk and div4_clk enter on separate pins but come from one root
# with a fixed phase, and the SDC times them together.
related_clocks = [["core_clk", "div2_clk", "div4_clk"]]

# Flow results: the synthesized netlist, and the final DEF and GDS of make gds-frm_slice
# (flow/frm_slice/rules.mk)
[files]
synth = "build/frm_slice/synth/frm_slice.v"
def = "build/frm_slice/layout/results/asap7/frm_slice/base/6_final.def"
gds = "build/frm_slice/layout/results/asap7/frm_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frm_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frm_slice.capture.sdc"]

# Capture clock, as scan_clk in shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Port budgets, derived from the top's in the functional SDC
[[timing.port]]
name = ["in_data", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]                 # 355 ps at fec_data plus 45 ps of the top's port buffer and wire

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]                 # last register of the top's reset pipe, beside the partition

[[timing.port]]
name = ["out_data", "out_valid", "out_sof", "out_locked"]
modes = ["func"]
output_ns = [0.0, 0.400]                # the top's write registers beside the SRAM pair

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 5.0]                   # half the ring period on each side of a channel

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]                   # tester pins on scan_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 2.0]                   # tester pins on scan_clk
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["core_clk", "div2_clk", "div4_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"            # last buffer of the top's spines

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SRAM model, for the rest of the block that the top's testbench runs around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64/fakeregfile_128x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "capture"]
reason = "asynchronous ring reset, released by the ring node's own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["*_sync.meta*"]
reason = "request, acknowledge and ready levels of the four-phase handshakes, each through a two-flop frm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.capture_*"]
reason = "counter snapshots held under a four-phase handshake and taken only on its synchronized request or acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves the scan pins open"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees on the scan chains, transparent low so that a chain crosses trees without a hold race in shift"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic of its own; the port keeps the test interface of every level alike and is read at the top"
