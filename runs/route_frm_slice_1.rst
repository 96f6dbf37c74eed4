First routed pass of frm_slice
==============================

The first run of frm_slice from placement to a filled GDS, with the clock tree
hook, repair after the tree in the functional and the shift mode, and the core
still sized at 45.3% (58% over the planned growth of 1.28). Made by
``make gds-frm_slice``.

The tree hook built core_clk at 188 ps, div2_clk at 200 ps and div4_clk at
160 ps (late arrival at SS, placement estimates) and balanced them to 207, 200
and 202 ps with one buffer after the core_clk port and two after div4_clk. The
first buffer overshot by 8 ps, because a buffer stage is about 20 ps.

Repair after the tree read the SDC again, so that ``at_mean_arrival`` gave each
port budget a reference register. Without that the input ports failed hold by
150 ps, as the trial clock tree had. Before repair these endpoints lay under
the 10 ps hold margin (on a trial tree of the same placement):

.. list-table::
   :header-rows: 1

   * - endpoints under the hold margin before repair
     - count
   * - crossings from core_clk into div2_clk and div4_clk (gearbox, checker), FF
     - 339
   * - in_data and in_valid to the input register
     - 129
   * - scan inputs and short scan paths, shift mode, FF
     - 46

The crossings fail at FF because the flow times both corners in one session
with the SDC's whole lag range (36 ps lag and 28 ps spread), where sign-off at
FF uses 20 and 12 ps. We left this as it is, since the SDC is shared with the
top and the repair costs about 2% of the core.

The routed result is clean but too full:

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree (before)
     - this run
   * - hold buffers after the tree
     - 1,862
     - 1,198 (+144 at global route)
   * - routed utilization without fill
     - 60% at the tree
     - 61.7%
   * - global route overflow
     -
     - 0
   * - router violations
     -
     - 0

Scan, the trees and repair took the synthesized 1,678 um2 to 2,284 um2, a
growth of 1.36 against the planned 1.28, so the core was resized for
58 / 1.36 = 42.6% after synthesis.

Not valid in this run: the routed timing. The report script called
``extract_parasitics`` without ``-for_timing``, which leaves the timer without
wires, and so it showed slack that no wire had reduced. It was corrected in
the next run. Not checked: sign-off, the scan shift simulation.
