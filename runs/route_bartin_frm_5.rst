Top floorplan after the routed passes
=====================================

Runs 19 to 26 of the top, each from ``make route-bartin_frm`` at four threads
on the partition of signoff_frm_slice_2 with its views written without the test
pins' case analysis. They work the four floorplan cases and the open classes of
gds_bartin_frm_3 (slew round the centre SRAM pairs, global-route overflow,
unbuffered scan inputs). Run 25 (G below) was taken into the flow.

Cause
-----

Sign-off of gds_bartin_frm_3 listed 112 pins over the 320 ps slew limit at SS.
Read net by net on the routed database, they fell into three groups:

- ``scan_mode``, one net of 590 um from the port to the eight partitions and
  the clock root, and the first level of the scan enable tree. The repair
  leaves every net of a port under case analysis alone, so ``scan_mode`` and
  the 82 ``scan_in`` ports had no buffer at all.
- About 90 nets of 20 to 35 um between cells on both sides of SRAM pair 3 or
  pair 4, routed 150 to 320 um long, driven by small cells (OAI22x1, AO32x2,
  NOR2x2) or by flops.
- The ring node's configuration fan-out, whose registers straddled pair 3.

A count at placement of the nets with pins on both sides of pair 3
(x 224.2 to 240.9 um) gave 1,040. The group step's lane outputs to the merge
were 450 of them, the merge and rotate to the dense registers and pins of lanes
0 and 1 about 190, the write pointers and frame-start records of slices 0 to 2
about 70, and the ring node and slot mask about 60. Over the SRAMs only M6 runs
east and west, so the crossing capacity is about 490 M6 tracks over the pair
and about 370 in the strips below (3.77 um) and above (1.77 um) it. The
balance went round, over partition 3, where no repeater can stand.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 12 24

   * - run
     - change
     - nets across pair 3 / pair 4 at placement
     - global route overflow (tracks)
     - result
   * - 18
     - gds_bartin_frm_3
     - 1,040 / not counted
     - 13
     - 112 slew pins, 82 unbuffered ports
   * - 19 (A)
     - south channel 4.32 um and band 41.16 um (case 4); dense pins between
       the centre pairs on M5 and M7 (case 3); pairs 2 and 5 over their
       partitions' outputs, group regions midway to the centre pairs (case 2);
       a port buffer on every ``scan_in`` and ``scan_mode``
     - 842 / 681
     - 43
     - sign-off slack and electrical: setup +26.2 ps, hold +3.2 ps, 14 slew
       pins (worst 0.421 ns), port buffers pass
   * - 20 (B)
     - group regions on the inner side of the centre pairs
     - 867 / 939
     - not run
     - stopped: the group's compaction cone is wider than its 384 input bits
   * - 21 (C)
     - ring node and slot mask in a region in the centre
     - 863 / 847
     - not run
     - stopped: merge and rotate cells spilled past both pairs
   * - 22 (D)
     - ring node and slot mask between pairs 1 and 2
     - 816 / 752
     - 78
     - stopped
   * - 23 (E)
     - run 19 with the read control ended 4 um below the north edge and
       repeaters on ``scan_mode``
     - not counted
     - 66
     - routed, not timed further
   * - 24 (F)
     - run 23 with slew repair on global-route parasitics at 20% margin, 100
       rounds of global routing, a slew ECO that buffers where no stronger cell
       exists, and a third slew pass after the routed repair
     - not counted
     - 66
     - stopped in detailed routing after 50 minutes: the repair had inserted
       8,029 buffers
   * - 25 (G)
     - run 24 at 10% margin, and a soft cell-free strip 1.5 um wide beside
       every SRAM pin column
     - not counted
     - 32
     - sign-off slack and electrical: setup +10.5 ps, hold +2.3 ps, no pin
       over any limit in any mode or corner, port buffers pass
   * - 26 (H)
     - run 25 with the read control at a density of 0.3 instead of 0.5
     - not counted
     - 118
     - stopped

Run 25 is the flow. Its global route, before the slew repair, ends with 32
tracks over on 32 gcell edges (M2 23, M4 9) of 6.3 million tracks, against
43,807 tracks over after the first routes. The map below draws every gcell at
(orange) or over (red) its capacity. They lie along the two edges of the read
control's region and at the corners of pair 3 and pair 4, where the strips meet
the pin walls. Detailed routing ends with no violation.

.. image:: route_bartin_frm_5_congestion.png

.. image:: route_bartin_frm_5.png

The repair on global-route parasitics found 16 pins over the limit less 10%,
and buffered 9,692 nets that run into or over a partition, which the repair
drives harder of its own accord; it inserted 10,604 buffers, 790 um\ :sup:`2`
in all, and the top's routed cells without fill went from 70.1% to 71.4% of
the die. After detailed routing each of the three slew passes found no driver
over its 280 ps target. From sign-off's run on run 25::

  PASS  slack        63 of 63 items passed, 600 s
  figures: period_ns=0.8889 setup_slack_ns=0.010503 hold_slack_ns=0.002304
  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row bartin_frm:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - gds_bartin_frm_3
     - run 25
   * - pins over the slew limit at SS / FF
     - 112 / 34
     - 0 / 0
   * - ports with no port buffer
     - 82
     - 0
   * - global route overflow after the first routes / at the end
     - 65,399 / 13
     - 43,807 / 32
   * - worst setup / hold slack, sign-off
     - +1.2 / +0.7 ps
     - +10.5 / +2.3 ps
   * - routed cells without fill, share of the die
     - 70.2%
     - 71.4%

Not done or not met
-------------------

- The global route does not end at zero overflow. Five floorplans and
  settings gave 32 to 118 tracks; the remaining ones sit at the read
  control's edges and the centre pairs' corners.
- The crossing counts are a proxy from placement, not routed demand.
- Runs 19 and 25 were signed off for slack and electrical only.
