# Bartin-FRM top level: sign-off configuration
include = ["signoff/bartin_frm.limits.toml", "signoff/bartin_frm.feed_points.toml"]
design = "designs/bartin_frm.json"

# Flow results under the flow's WORK_HOME (flow/bartin_frm/rules.mk)
[files]
synth = "build/bartin_frm/synth/bartin_frm.v"
def = "build/bartin_frm/layout/results/asap7/bartin_frm/base/6_final.def"
gds = "build/bartin_frm/layout/results/asap7/bartin_frm/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bartin_frm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bartin_frm.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bartin_frm.capture.sdc"]

# Capture clock, as scan_clk in shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Tester pins in shift and capture modes
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64/fakeregfile_128x64.sv"]

# Partition views and GDS as the partition's flow writes them
[[macro]]
name = "frm_slice"
lef = "build/frm_slice/views/frm_slice.lef"
gds = "build/frm_slice/layout/results/asap7/frm_slice/base/6_final.gds"
lib = { slow = "build/frm_slice/views/frm_slice_SS.lib", typical = "build/frm_slice/views/frm_slice_TT.lib", fast = "build/frm_slice/views/frm_slice_FF.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_slice_*"]
modes = ["func", "capture"]
reason = "each partition releases ring_rst_n through its own ring node's reset synchronizer, checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "capture"]
reason = "asynchronous resets, released by the clock root's and the ring node's reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["*_sync.meta*"]
reason = "request, acknowledge, ready and valid levels of the four-phase handshakes, each through a two-flop frm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
to = ["u_ring_node.cfg_*"]
reason = "slot map and settings held on ring_clk under a four-phase handshake and taken into the core family only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.capture_*"]
to = ["u_ring_node.snapshot_*"]
reason = "counter and status snapshots held on core_clk under a four-phase handshake and taken on ring_clk only on its synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves the scan pins open"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to the next, one per change of tree"

# Faults that the bench must catch at the ports of bartin_frm
[[fault]]
patch = "tests/cases/slice_snap_refused_no_reset.patch"
fails = "bench:run/test=ring"

# Power
# The feed points under the bumps come from the include above.
[power]
macro_mw.fakeregfile_128x64 = 1.5       # the specification's figure for each SRAM in the drop analysis
