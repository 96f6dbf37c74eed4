First release run of version 1.1 (failed)
=========================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit e876716, with
``build/`` empty, at the pinned thread counts. It is the first clean run of the
floorplan with room at the centre SRAM pairs (run E13 of route_bartin_frm_7).
Both levels gave SIGNOFF PASS, but flat timing missed at seven dense outputs,
so the crossing table and the hand-off stopped, and the run is not a release.

How the run went
----------------

The run took 2 h 23 min, from 10:15 to 12:39::

  Sign-off run: 14 steps passed, 3 failed

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 163 s, 20 s
     - pass; the partition's databases are those of release_2
   * - partition sign-off, beside the top's layout
     - 1,883 s
     - SIGNOFF PASS, 27 checks, the figures of release_2
   * - top to GDS
     - 1,170 s
     - pass; the fill-stage ECOs found nothing to do
   * - top sign-off
     - 4,219 s
     - SIGNOFF PASS, 29 checks
   * - measurements
     - 83 s
     - fail: crossing table, ``core_clk`` to ``core_clk`` setup at SS
       -21.7 ps
   * - hand-off and its bad inputs
     - 50 s, 48 s
     - fail: the hand-off takes the crossing table
   * - partition scan shift, four-state check, top scan shift, phase bench on
       the routed netlists
     - 7 to 2,170 s
     - pass

The global route and the first detailed route came out as in E13. The global
route ended with 17 tracks over the adjusted capacity and the repair's reroute
with 15. The repair inserted 10,982 buffers. The first detailed route took
330 s to come down to 2 violations, both markers of M9 supply metal outside
the die, against 2,937 s to 2 violations in release_2::

  [INFO DRT-0199]   Number of violations = 16473.     (pass 0)
  [INFO DRT-0199]   Number of violations = 1583.      (pass 5)
  [INFO DRT-0199]   Number of violations = 0.         (pass 7)
  Violations left: 2 Outside Die on M9.

Every violation between wires had cleared by pass 7. The two markers are M9
supply metal at the die's edge, and the fill stage's mending reports 0 left.

What failed
-----------

The top's sign-off reads the worst setup at +32.1 ps
(``u_slot_mask.slot[17]`` to ``u_slot_mask.mask_issue[0]``), but flat timing of
both levels together (``make flat-timing-func-SS``, run on this build after the
run) missed at seven dense outputs::

  setup WNS -21.7 TNS -65.2 failing endpoints 7
      -21.7  core_clk   core_clk   u_rotate.dense_data[668]$_DFF_P_/QN -> dense_data[668]

  dense_data[668] -21.7  [924] -20.8  [796] -13.2  [442] -6.4
  [375] -2.1  [360] -0.7  [126] -0.4

The constraints give the dense outputs their budget from the register nearest
the mean clock arrival. In the top's own timing that is a top register
(``u_reset_pipe_2.stage_n[0]``), whose clock shares the tree with
``u_rotate`` down to the first branch below ``core_registers14234``, and the
path gets 44.2 ps of reconvergence credit. Flat, with the partitions' 23,000
registers in the mean, the reference is a partition register
(``u_slice_5/u_gearbox.buffer[1][71]``), whose clock shares only the root mux,
and the credit is 18.6 ps. The reference arrival is the same within 1.1 ps. The
path itself is a chain of seven buffers from ``u_rotate`` to the north edge::

  flow, one corner:  arrival 924.6  required 926.8  slack  +2.2 ps
  flat:              arrival 921.7  required 900.1  slack -21.7 ps

The port ECO in the fill stage picks outputs below 5 ps of setup slack, with
the credit, in a session of both corners, and it found none. In release_2 it
made one output chain stronger and flat timing met at +9.9 ps. The new
placement puts ``u_rotate``'s outputs later by a few ps, which was enough.

Fix
---

The port ECO now chooses its outputs without reconvergence credit (commit
a123fb7), which flat timing does not give them either. On a copy of this
build, rerun from the fill stage, it chose 18 outputs, the seven above among
them, made their chains stronger, and left none below 0 ps without credit.
Sign-off's parasitics and timing groups on that copy (``--only
parasitics,timing``) passed their slack check, and flat timing then met::

  func-SS   setup WNS 8.3    u_rotate.dense_data[382]$_DFF_P_/QN -> dense_data[382]
  func-FF   setup WNS 226.1  hold WNS 1.0

release_4 is the release run with this fix.

Not done
--------

The remaining measurements after the crossing table (flat timing, views and
models against flat timing, SLVT share, channels, columns) did not run in the
run itself. They were run by hand on this build afterwards, and all but flat
timing in functional mode at SS passed. ``signoff run --release`` was run on
this build at both levels (see release_4).
