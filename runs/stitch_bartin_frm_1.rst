Top scan stitch with the end rule on every tree
================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 407cf58
(branch ``stitch-fix``, not on main), with ``build/`` empty, beside the clean
run release_2 of main. It tried the fix of the open item ``scan_stitch`` at its
cause, in the stitch after global placement, and the two new checks of that
branch (``check-channels`` and the partition's ``ci-frm_slice`` lane).

Change
------

The top's stitch regroups each chain by clock tree, with a lockup latch between
trees. It kept only the chain's last tree from ending on a synchronizer's first
stage, so in release_1 the tree before ``scan_lockup_top_83_1`` ended on
``u_ring_node.u_ready_sync.meta`` and the scan ECO on the routed database had
to trade that stage with the flop before it. Commit d68c886 applies the rule to
every tree in ``flow/bartin_frm/global_place.tcl``: a tree that ends on a first
stage trades it with its last flop that is no first stage, and a tree made only
of first stages stops the flow.

Result
------

The fix does what it should. At placement no lockup latch or scan output is fed
by a first stage (one was in release_1), the scan ECO found nothing
(``Scan ECO: 0 synchronizer stages moved off a lockup latch``), and sign-off's
crossings check passed without it. The partition's lane with the flow,
floorplan and scan-target checks passed (``PASS ci-frm_slice (28 s)``).

The top's layout did not close. The few changed scan nets changed the repair and
the routes downstream, and the routes over SRAM pair 3, where only M6 runs east
and west, no longer fitted:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release_2 (main)
     - this run
   * - global route overflow at the end / after the repair's reroute
     - 57 / 76 tracks
     - 70 / 109 tracks
   * - first detailed route
     - 2 violations after 2,937 s
     - stopped at 939 violations after 703 s
   * - routed repair
     - 847 s, ends at -31.0 ps setup, 2 violations
     - 3,267 s, ends at +6.4 ps setup and +5.1 ps hold, 27 violations
   * - violations after the fill-stage ECOs
     - 0
     - 23
   * - final report
     - written
     - stopped: ``[ERROR RCX-0577] 36 faults of the layout``

The router gave its reason when it stopped the first route::

  [WARNING DRT-9910] 939 violations are left after 7 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1334 to 1227 in 16 passes).
  Cure: fewer wires over blocks (most over u_ram_3.u_bank_0) ...

Sign-off's routing check then listed 18 shorts, 17 of them on M6 over pair 3
between x = 226.9 and 241.1 um, and drc and lvs had no GDS to read::

  FAIL  routing      4 of 11 items passed, 1533 s
        fail rules/Short/M6: 17 in .../routing/violations.txt: _09866_ and net3643 at 240.784 70.864 um, ...
  ERROR drc          0 of 1 items passed, 142 s
        error run: files.gds: there is no file build/bartin_frm/layout/results/asap7/bartin_frm/base/6_final.gds

Slack, electrical, crossings, equivalence, bench, gate-level simulation, power
and IR passed. The run was stopped after the top's sign-off had shown the
routing failure, and its last phase was not run.

A metal-only repair was tried on the routed database (by hand, not in the flow):
the wires of the 39 nets named in the routing violations were removed and routed
again with an incremental global route and a detailed route. It ended with 825
violations, and the router again named the wires over ``u_ram_3.u_bank_1``.

The congestion map of the global route that detailed routing started from, with
every gcell at (orange) or over (red) its capacity:

.. image:: stitch_bartin_frm_1_congestion.png

.. image:: stitch_bartin_frm_1.png

Cause and what follows
----------------------

The stitch fix is sound. The top's routing over the centre SRAM pairs has
little margin: in release_2 the global route already overflows at pair 3's
corners and pin walls, and the first detailed route took 2,937 s to come down to
2 violations. Here a small change upstream pushed the demand over pair 3 past
what M6 and the strips beside it hold. This is the first floorplan case of
the design review (the band's east-west wires past the centre SRAM columns),
fixed in part by the floorplan of route_bartin_frm_5, and it stays with the
global-route overflow item in ``signoff/pending``. The stitch fix is kept off
main until the band has room over the centre pairs, so that main's layout stays
the one that signs off; the ``scan_stitch`` row and the scan ECO stay.

Not done
--------

- The run's last phase (measurements, top scan shift, hand-off, phase bench)
  was not run.
- The repair by rerouting was one trial with one set of nets.
