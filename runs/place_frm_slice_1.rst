Trial placement of frm_slice
============================

The first placement of the full partition, with scan flops swapped in, ten
chains stitched by location and the inferred clock gates in place, timed at
SS with the functional constraints (5% derates, specified uncertainties),
placement parasitics and ideal clocks. Made by ``make place-frm_slice`` with
the RTL at the six-entry output FIFO and the partition SDC that gives the
divided clocks one lag.

.. image:: place_frm_slice_1.png
   :width: 60%

Synthesis gave 9,228 instances, 3,776 flops, 157 clock gates and 1,678.5 um2.
No FIFO depth of the allowed range comes near the planned 22,000 instances
(7,539 at two entries, 9,100 at six), so the partition core was sized from the
measured area, at 45.3% (58% over the expected growth of 1.28) in the plan's
84:71 shape.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - 272.7
     - 0
   * - div2_clk
     - 328.8
     - 0
   * - div4_clk
     - 299.8
     - 0
   * - ring_clk
     - 4253.9
     - 0

Placed utilization is 52%. A trial clock tree on an earlier run reached 60%
with 1,862 hold buffers on 448 endpoints. The cause was the partition SDC,
which gave the divided clocks a minimum and a maximum source latency: the
timer then also set launch and capture of one divided clock up to 56 ps apart,
and 3,314 div2 paths failed hold at FF with ideal clocks. The SDC now gives the
divided clocks the middle of the lag range and widens the uncertainty of the
crossing paths alone.

Not checked here: hold, the fast corner and shift mode, which come with the
clock tree.
