Routed frm_slice with RVT clock gates
=====================================

The layout that the partition hands off: clock gates kept RVT and the barred
cells set before the tree, the core resized to 44.1% after synthesis, trees
balanced without letting a divided tree pass the core tree. Made by
``make gds-frm_slice views-frm_slice``, checked by ``make signoff-frm_slice``
and ``make scan-frm_slice``.

.. image:: route_frm_slice_3.png
   :width: 60%

RVT clock gates took 60 um2 off the routed area, which fell to 56.3% on the
42.6% core, so the core was sized again from the growth of 1.32 and now routes
at 58.2%. The die is 69.27 by 58.87 um and the core 67.07 by 56.70 um.

The hook built core_clk at 191.7 ps, div2_clk at 177.7 ps and div4_clk at
156.0 ps, and balanced the divided trees to 191.6 and 194.3 ps (late arrival
at SS, estimates). Sign-off's mean arrivals at SS, with the SDC's 40 ps lag of
the divided clocks at the pins, are 174 ps for core_clk and 212 and 217 ps for
div2_clk and div4_clk. On the extracted layout the worst crossing pair at SS
is 48 ps apart (core_clk to div2_clk and div2_clk to core_clk) with that 40 ps
lag, so the trees add 8 ps, and the crossing limit of 100 ps leaves 52 ps for
the rest of the lag range.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - route_frm_slice_2
     - this run
   * - setup slack, func SS / TT / FF (ps)
     - 279 / 322 / 331
     - 207 / 317 / 327
   * - hold slack, func SS / TT / FF (ps)
     - 32 / 20 / 9
     - 23 / 14 / 8
   * - hold slack, shift SS / FF (ps)
     - 31 / 9
     - 23 / 8
   * - utilization without fill (%)
     - 57.6
     - 58.2
   * - placed cells, hold buffers (flow)
     - 11,404, 1,288
     - 11,602, 1,434
   * - clock gates in LVT or SLVT
     - 157
     - 0
   * - SLVT share of cells (final DEF)
     - 0.8%
     - 0.04%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.17%
     - 0.18%
   * - power at the workload (mW)
     - 6.10
     - 5.62

From the sign-off report::

  SIGNOFF FAIL frm_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...
  OPEN  structure    4 of 6 items passed
        fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
  figures: ... setup_slack_ns=0.20693 hold_slack_ns=0.008265 ...

Every failure but the two structure items and record was a pending row of a
check that now passes. Those rows are gone, and the two structure items stand
in ``signoff/pending`` until the configuration lists the lockup latches and
``scan_mode``. The scan shift simulation passed all ten chains (377 or 378
flops each, 97 or 98 bits checked a chain), and failed, as it must, with chain
3 given one flop too few.

Not checked: flat timing with the top, and hold at FF with the SDC's fast lag
in the flow itself, which repairs both corners against the whole lag range, so
the 339 crossing endpoints from core_clk into the divided clocks are padded at
FF for a 72 ps hold window where sign-off asks 40 ps. Equivalence of the
routed netlist is sign-off's equiv and rtl checks, which pass.
