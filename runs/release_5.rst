Release candidate run of version 1.2
====================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit d7f2d1b, with
``build/`` empty, at the pinned thread counts, started at 02:10 on 2026-12-22
and left to run with nothing done in its build. It was meant as the release
run of version 1.2. It is not: the ECO's sign-off failed on slack, so release
1.2 is not made. An earlier start of the same kind, on commit 1ba3cdd, was
stopped after its second phase when the review found the fault of row 44 of
*Bartin-FRM design review*, and is not counted.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 94 s, 11 s
     - pass
   * - partition sign-off
     - 1,182 s
     - SIGNOFF PASS, 27 checks; setup +171.2 ps, hold +9.95 ps, 5.64 mW
   * - top to GDS
     - 659 s
     - pass; ``6_final.odb`` has MD5 eac37da9136fb540f22bf0c8d664c36c, that
       of the build of release 1.1 (a123fb7)
   * - top sign-off
     - 2,304 s
     - SIGNOFF PASS, 29 checks; setup +32.1 ps, hold +1.03 ps, 201.36 mW,
       as in release_4
   * - SKEW_WINDOW ECO (``make eco-skew_window``)
     - 1,903 s
     - pass; netlist patch of 343 cells, routed clean, no start cell moved
   * - measurements of the frozen top and their bad inputs, scan shift and its
       bad case, hand-off and its bad inputs, phase bench on the routed
       netlists and its wrong case
     - 15 to 1,459 s
     - pass
   * - ECO sign-off
     - 2,473 s
     - SIGNOFF FAIL: 29 checks passed (frozen, levels, goals, equiv, rtl,
       lvs, drc, routing, electrical, power, ir, bench, coverage, mutants,
       gatesim and the rest), slack failed
   * - the project's checks on the ECO's layout
     - 
     - not finished when this record was written

The ECO's slack::

  FAIL  slack        59 of 63 items passed, 291 s
        fail setup/func/SS: -0.009463 ns (at least 0), u_rotate.pointer[1]$_SDFF_PP0_/QN
             to u_rotate.rotate_data[826]$_DFF_P_/D; 1 of 19070 endpoints miss
        fail hold/func/FF: -0.000421 ns (at least 0), u_ring_node.held_slot_map[23]$_DFFE_PP_/QN
             to u_ring_node.u_port.data[9]$_DFFE_PP_/SI; 1 of 19049 endpoints miss
  SIGNOFF FAIL bartin_frm_skew_window (not signed off): 29 passed; failed: slack

Both misses are on frozen paths. The fixed patch's first route left 19
violations in the column of SRAM pair 3, and the second, wider rerouting round
routed some 1,400 nets of that column again, longer on paths that cross it.
Commit 1aa195a mends the stage for it (trials 23 and 24 of
runs/eco_skew_window_2.rst): on trial 24's layout sign-off's slack, electrical,
parasitics and frozen checks pass, with setup +1.3 ps and hold +1.7 ps. No
whole run of that commit has been made.

What this run shows for release 1.2: the frozen design rebuilds exactly, both
frozen levels sign off in the same run with release_4's figures, and the ECO
passes every sign-off check but slack. The figures that ``--record`` wrote for
the ECO's level stay in the clone, since the level is not signed off.
