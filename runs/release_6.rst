First release run of version 1.1.1
===================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 912b284,
with ``build/`` empty, at the pinned thread counts. It was the first release
run of the three repairs of version 1.1.1: the join that waits for the active
slices' MFAS 0 frame starts, the latency assertions after a short ``rst_n``
pulse, and the two-entry output FIFO with both levels laid out anew. It ran
from 00:44 to 01:48 and failed one step::

  Sign-off run: 17 steps passed, 1 failed

Both levels gave SIGNOFF PASS (``frm_slice`` 27 checks, ``bartin_frm`` 29
checks), and every project check passed except the last one of the
measurements, the column check, which stopped on the global-route DEF::

  FAIL special-net wiring not read at 'VIA56'

The new die is 98.28 um tall, and the top's M5 straps now end under the north
edge on ``VIA56``, a fixed via of the technology LEF. The DEF uses it in its
special nets without defining it, and ``scripts/check_columns.py`` read only
the DEF's own vias. The layout was not at fault. The check now reads the
technology LEF's vias as well (commit 608904b). On this run's global-route DEF
it gives 55.4% at the column of SRAM pair 3 and 64.1% at pair 4, against the
limit of 90%. The release run of version 1.1.1 is release_7.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 67 s, 7 s
     - pass
   * - partition sign-off, beside the top's layout
     - 937 s
     - SIGNOFF PASS, 27 checks
   * - top to GDS
     - 447 s
     - pass
   * - top sign-off
     - 1,661 s
     - SIGNOFF PASS, 29 checks
   * - partition's scan shift, floorplan and flow checks, four-state check on
       the routed netlists of both levels and its bad case
     - 2 to 11 s
     - pass
   * - measurements
     - 146 s
     - fail: the column check stopped (above); every other measurement passed
   * - measurements' bad inputs, top scan shift, hand-off and their bad cases
     - 15 to 140 s
     - pass
   * - phase bench on the routed netlists and its wrong case
     - 1,089 s, 55 s
     - pass

Development runs before this run
--------------------------------

The partition was sized on routed passes of ``make gds-frm_slice`` in a
development build. With the output FIFO at four entries and the core sized
for 44.1% after synthesis it routed at 59.4% (8,418 instances after
synthesis). With two entries (7,724 instances, 1,294.4 um\ :sup:`2`) the
growth from synthesized to routed area moved with the number of hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - core sized for, after synthesis
     - outline
     - routed utilization
     - hold buffers
   * - 43.2%
     - 61.706 x 52.476 um
     - 59.1%
     - 1,646
   * - 42.4%
     - 62.265 x 52.949 um
     - 57.1%
     - 1,337
   * - 43.0%
     - 61.844 x 52.593 um
     - 58.9%
     - 1,768
   * - 42.7%
     - 62.053 x 52.770 um
     - 57.0%
     - 1,394

42.7% was kept, the highest setting that stayed under 58% routed.

The first top layout on the smaller partition stopped in the clock-tree step
(``DPL-0033``): two ``core_clk`` spine buffers stood on the band's first row,
which the partitions' halo now cuts. The spine rows now count from the first
row clear of the halo (commit b0eee3c). The top then routed with no violation,
setup +19.5 ps and hold +5.1 ps in the flow's own timing, and 36 and 9 tracks
over the adjusted capacity at the end of the global route and after the
repair's reroute.

A whole ``make signoff`` without ``--record`` of commit bb9bb3a, the RTL and
flow of the repairs, then showed two faults of the project's checks, both
mended before this run:

- The floorplan check of the placed partition found 2,616 of 2,742 scan flops
  on chains, because the placement's repair had split a scan net with an
  inverter pair whose second cell is a ``CKINVDCx20`` and the tracer did not
  pass clock inverters. The chain shifts in simulation. The tracer now passes
  ``CKINV`` and ``HB`` cells, and a chain cut in the placed DEF is its failing
  case (commit 1d915d1).
- Flat timing missed hold by 6.4 ps at three top scan outputs in shift and
  capture mode at FF, where the top's own timing met it. Flat timing refers
  output budgets to a register inside a partition, 7 to 12 ps later than the
  top's own timing does. The hold ECO now keeps 17 ps at outputs; rerun on
  that build's routed top, it placed three buffers and flat hold came to
  +3.2 ps in every mode at FF, with sign-off's slack unchanged (commit
  912b284).

Both levels' databases of this run have the same MD5 sums as those of the
development builds that they were checked on: the partition's
``6_final.odb`` and the top's ``5_1_grt.odb`` as in the whole run of bb9bb3a,
and the top's ``5_2_route.odb`` and ``6_final.odb``
(8912618e0f567a6980a228ec0bef7392) as in the rerun of the hold ECO.
