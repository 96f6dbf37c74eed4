Second whole sign-off run of bartin_frm
=======================================

Run 18 of the top and its whole ``signoff run signoff/bartin_frm.toml -j 6``,
on the partition of signoff_frm_slice_2. The layout comes from
``make gds-bartin_frm timing-bartin_frm`` with the changes that the first whole
run (gds_bartin_frm_2) asked for:

- a 40 um bump lattice, four rows of cuts in the stacks over the SRAMs and
  M8 and M9 straps 2.0 um wide (``flow/bartin_frm/config.mk``,
  ``flow/bartin_frm/pdn.tcl``);
- a slew ECO ahead of the routed repair, in two passes, which swapped 344 and
  34 drivers of pins over 280 ps at SS for stronger cells of the same function
  (``flow/bartin_frm/slew_eco.tcl``);
- 5 ps of setup in hand in the routed repair, and the hold ECO behind it, which
  buffered 382 endpoints below 5 ps and left none below 0 ps
  (``flow/bartin_frm/hold_eco.tcl``).

.. image:: gds_bartin_frm_3.png

The route::

  [INFO GRT-9038] Overflow of the first routes: 65399 tracks on 29276 gcell edges, 21488 edges short of tracks.
  Total          6311032       1365632           21.64%             2 /  0 / 13
  Slew ECO: 383 drivers over 280, 344 swapped for stronger cells
  Slew ECO: 79 drivers over 280, 34 swapped for stronger cells
  [INFO RCX-0911] Round 4 kept: setup slack 7.586, total 0.000, hold slack -8.054, pins at or over limits 7210.
  Hold ECO: 382 of 382 endpoints below 5 ps get a buffer
  Hold ECO: 0 endpoints still below 0 ps
  Routing violations left after mending: 0

The flow's own timing of the final database (``make timing-bartin_frm``)::

  mode   corner setup WNS  setup TNS  fails  hold WNS   hold TNS  fails
  func   SS           7.4        0.0      0      17.7        0.0      0
  func   FF         249.9        0.0      0       5.1        0.0      0
  shift  SS        4216.1        0.0      0      17.7        0.0      0
  shift  FF        4612.1        0.0      0       5.1        0.0      0

The whole sign-off run took 65 minutes. Its verdict::

  PASS  crossings    8 of 8 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  electrical   9 of 19 items passed
        fail slew/func/SS: 112 pins over; worst u_ring_node.slot_map[62]$_DFFE_PP_/D 0.7265 ns (at most 0.32)
        fail slew/func/FF: 34 pins over; worst _30053_/A2 0.3797 ns (at most 0.32)
        fail port_buffers: 82 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  clocks       18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  OPEN  record       0 of 1 items passed
  figures: ... power_mw=200.14 period_ns=0.8889 setup_slack_ns=0.001216 hold_slack_ns=0.000707
           timed_endpoints=60564 exceptions=24 excepted_endpoints=810
  SIGNOFF OPEN bartin_frm (not signed off): 28 passed; open: electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - gds_bartin_frm_2
     - gds_bartin_frm_3
   * - worst setup slack, all modes and corners
     - +8.9 ps
     - +1.2 ps
   * - worst hold slack
     - -25.0 ps (60 endpoints at FF)
     - +0.7 ps
   * - static IR drop, VDD and VSS
     - 4.51%, 2.89%
     - 2.13%, 1.84%
   * - pins over the slew limit at SS
     - 688
     - 112
   * - pins over the capacitance limit
     - 2
     - 0
   * - ports without a buffer
     - the item failed; its line was not printed
     - 82

The drop figures come from the voltage maps of the run's drop analysis. The
slack figures are the run's own.

The project's checks on this run's final netlists and parasitics
(``make check-measurements``, 52 minutes):

- insertion delay at SS, flat: ``core_clk`` 535.1 ps (limit 595),
  ``div2_clk`` 527.0 ps and ``div4_clk`` 538.7 ps (limit 714);
- skew at SS, flat: ``core_clk`` 50.7 ps in the top (limit 80), 51.4 ps
  across the hierarchy (``ring_clk``, limit 100), 27.6 ps at the worst crossing
  pair of ``core_clk`` and a divided clock (limit 100);
- SLVT share: 0.04% of the partition's cells, 2.78% of the top's (limit 25%);
- crossing table: every group among the three core-family clocks meets at SS,
  TT and FF, worst ``core_clk`` to ``core_clk`` at +6 ps setup (SS) and +3 ps
  hold (FF);
- flat timing: functional mode meets at SS and FF, while shift and capture
  miss hold from ``scan_in`` into the first chain flops of the partitions::

    -25.7  scan_clk   scan_clk   scan_in[39] -> u_slice_3/u_gearbox.buffer[0][15]$_DFFE_PP_/SI
    FAIL hold WNS -25.7 ps, TNS -1071.9 ps, 84 endpoints

  The top's own timing, on the partitions' views, meets these paths. The
  ``scan_in`` ports have no port buffer (the same ports as the electrical
  miss), because the chains are stitched after the ports are buffered. A port
  buffer and a hold buffer on each is the next change.

``make check-measurements-bad`` then gave each of these checks its bad input,
and each rejected it::

  Bad input rejected, as it must be: FAIL core_clk insertion delay 835.1 ps over its limit of 595 ps
  Bad input rejected, as it must be: FAIL core_clk to div2_clk crossing skew 286.0 ps over 100 ps
  Bad input rejected, as it must be: FAIL tests/cases/crossing_unexplained_multicycle.sdc:3: multicycle path without a reason
  Bad input rejected, as it must be: FAIL frm_slice SLVT share 99.80% over 25%
  Bad input rejected, as it must be: FAIL setup WNS -969.1 ps, TNS -12523681.2 ps, 30757 endpoints

The scan shift simulation of this layout (``make scan-bartin_frm``) passes
through all 100 chains at once::

  SCAN PASS: 100 chains

Its bench drives ``scan_in`` half a period before the clock edge, so it does
not exercise the hold misses from ``scan_in`` that flat timing finds.
