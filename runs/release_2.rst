Clean release run of both levels
================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit bb935d7, with
``build/`` empty, at the pinned thread counts (eight for the partition's layout,
four for the top's, four for the partition's sign-off and six for the top's).
Nothing was changed or run by hand while it ran. It is the release run of
version 1.0: one uninterrupted ``make signoff`` from a clean checkout.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 194 s, 19 s
     - pass
   * - partition sign-off, beside the top's layout
     - 2,005 s
     - SIGNOFF PASS, 27 checks
   * - top to GDS
     - 4,282 s
     - pass; the fill-stage ECOs moved one synchronizer stage off a lockup
       latch, buffered six slew drivers and made one output chain stronger
       (``dense_data[22]``)
   * - top sign-off, beside the partition's scan and four-state checks
     - 4,681 s
     - SIGNOFF PASS, 29 checks
   * - partition scan shift, its bad cases, four-state check
     - 40 s
     - pass
   * - measurements and their bad inputs
     - 346 s, 64 s
     - pass
   * - top scan shift, its bad case, hand-off and its bad inputs
     - 83 s, 76 s, 284 s, 27 s
     - pass
   * - phase bench on the routed netlists and its wrong case
     - 3,045 s, 153 s
     - pass at SS and FF at both levels; the wrong case rejected at all four

The whole run took 3 h 26 min, from 00:36 to 04:02::

  Sign-off run: 16 steps passed, 0 failed

Same databases as release_1
---------------------------

release_1 built the top once, with three ECO stages added while it ran.
release_2 is the first build of the same flow from nothing, and every database
of both levels came out the same. The MD5 sums of the top's stage databases
(``1_synth.odb`` through ``5_1_grt.odb``, ``5_2_route.odb``, ``5_route.odb``,
``6_final.odb`` and ``6_final.def``), its SPEF and the partition's
``6_final.odb`` and netlist equal those of release_1. The GDS files have the
same size and differ only in their date stamps: KLayout's layout comparison
finds both levels' geometry identical. Sign-off gives the same figures, and
``runs/signoff.csv`` written by this run's ``--record`` equals the committed one
byte for byte.

Results
-------

.. image:: release_2.png

From the two whole sign-off runs::

  SIGNOFF PASS frm_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=5.6356 period_ns=0.8889 setup_slack_ns=0.17122 hold_slack_ns=0.009952
  SIGNOFF PASS bartin_frm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=24779 power_mw=200.48 period_ns=0.8889 setup_slack_ns=0.009272 hold_slack_ns=0.00087

From the last phase::

  PASS core_clk insertion delay 554.0 ps within 595 ps
  PASS div2_clk insertion delay 530.2 ps within 714 ps
  PASS div4_clk insertion delay 533.7 ps within 714 ps
  PASS clock skew
  PASS crossing table
  PASS SLVT share
  PASS hierarchical against flat timing
  PASS model against flat timing

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release_1
     - release_2
   * - partition sign-off
     - PASS, 27 checks
     - PASS, 27 checks
   * - top sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - worst setup / hold, partition
     - +171.2 / +9.95 ps
     - +171.2 / +9.95 ps
   * - worst setup / hold, top
     - +9.3 / +0.87 ps
     - +9.3 / +0.87 ps
   * - bench runs in the partition's sign-off
     - 9
     - 11
   * - global route overflow, end / after the repair's reroute
     - 57 / 76 tracks
     - 57 / 76 tracks
   * - steps of the last phase by hand
     - all
     - none

The partition's sign-off now runs the testbench's two reset tests as well,
which release_1 had run again on its own.

Two checks were added after this run's commit, in commits cd19890 and dab861c,
and were run by hand on this run's build: ``make check-channels
check-channels-bad`` (seven channels of 4.173 um, limit 10 um; the bad placement
rejected) and ``make ci-frm_slice`` (flow settings, floorplan and scan targets
of the partition). Both pass::

  CHECK PASSED: 7 channels, widest 4.173 um
  Bad input rejected, as it must be: FAIL channel u_slice_3 to u_slice_4: 10.173 um (limit 10 um)
  PASS scan_length: longest chain 378 flops, setting 500, at most 500
  CHECK PASSED
  Bad settings rejected, as they must be

Not done or not met
-------------------

- The global route ends with 57 tracks over the adjusted capacity, and 76 after
  the repair's reroute that detailed routing starts from; detailed routing
  closes with no violation. The routing over SRAM pair 3 has little margin:
  stitch_bartin_frm_1, a small change to the scan stitch, did not route there.
- A top chain's tree still ends on a synchronizer's first stage at placement;
  the scan ECO mends it in the fill stage.
- ``signoff run --release`` was not run: items stand in ``signoff/pending``.
