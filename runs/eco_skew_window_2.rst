Layout of the SKEW_WINDOW ECO
=============================

Trials of ``flow/eco/apply_patch.tcl`` on the frozen top's ``6_final.odb``
(release 1.1) in a development build, with the netlist patches of
runs/eco_skew_window_1.rst. Each trial removes the fill, applies the patch,
places the new cells with every start cell locked, repairs the new logic at SS
with every start cell and net untouched, routes the touched nets incrementally
and fills again. They decided the placement and routing of the stage.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - trial
     - patch
     - placement of the new cells
     - estimate after repair (SS)
     - detailed route
   * - 1, 2
     - trial 1 (423 cells, wrong function)
     - at the mean of their pins, legalized
     - -406.9 ps routed without repair; -15.2 ps with 73 buffers
     - 0 violations in 229 s and 276 s
   * - 3
     - trial 3 (1,276 cells)
     - at the mean of their pins
     - not taken
     - stopped at 8,370 after 4 rounds
   * - 4
     - trial 3
     - global placement among the locked cells, density 0.8
     - -150.5 ps, 46 + 247 buffers
     - 1,156 left after 9 rounds (the count fell too slowly), 1,097 after mending
   * - 5
     - trial 3
     - density 0.6, one site of padding, repair may rebuild cones
     - -74.7 ps
     - 1,142 left after 10 rounds
   * - 6
     - trial 3
     - density 0.45, two sites of padding
     - -165.2 ps
     - 7,359 after 5 rounds, stopped
   * - 7
     - trial 3
     - as 4, every signal net routed again
     - not taken
     - 2,029 left after 9 rounds, 2,007 after mending
   * - 8
     - trial 4 (595 cells)
     - density 0.7, one site of padding
     - -57.5 ps, 48 + 138 buffers
     - 41 after 9 rounds, 74 at the end, 59 after mending
   * - 9
     - trial 4
     - as 8, then the nets of the violations routed again
     - -57.5 ps, 231 cells added by the repair
     - 0 after one round of rerouting 75 nets; routed setup at SS -175.9 ps
   * - 10
     - trial 5 (824 cells)
     - as 9
     - -54.0 ps, repair without cell moves
     - 83 after the first route; the rerouting rounds swing between 114 and
       1,700 and do not close
   * - 11
     - trial 5
     - as 10, two sites of padding
     - not read
     - 582 after 10 rounds, then 6,120 and 1,100 to 2,600, stopped
   * - 12
     - trial 4
     - as 9, start cells locked through the repair, two rounds of setup
       repair on extracted wires
     - -60.8 ps, 255 cells added by the repair
     - 49 after mending, 0 after one round of rerouting 61 nets; no start
       cell moved; routed setup at SS -186.2 ps, hold at FF +2.8 ps in
       functional and shift mode

The cause of trials 3 to 7 is the room at the read control. Between SRAM pairs
3 and 4 (x 244 to 347 um, y 63 to 104 um) the frozen layout holds 3,256 um2 of
cells, 77% of the area, and its global route already ended with 17 tracks over
the adjusted capacity at the strips beside the pairs. The violations of every
trial lie there: at x 280 to 310 um near the north edge, on M2, M4 and M6, and
in the strip under pair 3 (x 220 to 245 um, y 60 to 70 um). Spreading the new
cells (trials 5 and 6) made the wires longer and the timing worse without
helping the router, and routing every net again (trial 7) did not close either.
A patch of half the size (trial 8) nearly routed, and with a round that
routes the nets of the remaining violations again it routed clean (trial 9).

Trial 9 missed setup at SS by 175.9 ps (207 endpoints, total -17.3 ns) on the
paths from the read side's fill registers through the new join compare to the
enables of the read address clock gates (``clockgate$_14``, ``clockgate$_15``),
whose clock arrives 108 ps before the registers' and which take 82 ps of setup.
The compare of a fill with a register takes 11 stages where the frozen compare
with 122 took about 4, and the routes detour round the crowded read control.
Hold at FF passes in functional mode (+0.6 ps, at a frozen path into
``u_slot_mask.map[98]``); in shift mode the new path from
``u_ring_node.held_window[0]`` to ``u_ring_node.cfg_window[0]`` misses by
3.1 ps, since the stage repairs setup at SS only. Trial 5 of the netlist patch registers that compare ahead of
the decision, for both outcomes of the cycle's read, which takes the estimate
of the worst path from the clock gates' enables to the read address registers,
at -54 ps, but adds 229 cells, and its route did not close (trial 10).

A whole sign-off run of trial 9's layout (``signoff run
signoff/bartin_frm_skew_window.toml -j 4``, in a checkout of this branch with
trial 4's patched RTL and synthesis, the build as the trial left it; not a
clean ``make signoff``; stopped after 40 minutes with drc, clocks, mutants
and the checks after them not reached) gave::

  PASS  placement, size, grid, structure, design, crossings, lvs, corners, macros,
        routing (6 of 6), coverage
  PASS  equiv        6 of 6 items passed, 604 s
  PASS  rtl          6 of 6 items passed, 1415 s
  FAIL  frozen       fail placement: 111 changes: _26293_ (was 284.04 98.82 R0, is 283.986 98.82 R0) ...
  FAIL  parasitics   fail SS: 95 of 56382 loaded nets have no or partial parasitics
  FAIL  electrical   fail slew/func/SS: 39 pins over; worst eco_30154/A 0.3762 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.14465 ns, u_skew_read.seen_write_address[18] to clockgate$_15/ENA
                     fail hold/func/FF: -0.00079 ns, u_ring_node.held_slot_map[23] to u_ring_node.u_port.data[9]/SI
                     fail hold/shift/FF: -0.021891 ns, u_ring_node.held_window[0] to u_ring_node.cfg_window[0]/D
  ERROR power, ir    the parasitics do not fit the layout (instance u_skew_read.join_fill\[0\]$_SDFF_PP0_:SI not found)

Trial 12 ran the mended stage on trial 4's patch: it routed clean with no
start cell moved, and hold at FF met in both modes (+2.8 ps), but the repair on
extracted wires, which may touch only the new cells, did not help setup
(-186.2 ps at SS, 206 endpoints).

The causes found, and what the stage does now:

- Frozen placement: the repair of the new logic legalized the start cells
  next to the cells that it sized or added (6 moved in repair_design, 111 in
  repair_timing, counted step by step in a trial run). The start cells now
  stay locked through the repair, and the stage stops with an error if any
  start cell has moved; a trial run of the placement steps moved none.
- Parasitics, power and drop: the new flops were created with their names'
  brackets plain, while the database keeps a register's brackets escaped, as
  its netlist has them, so the parasitics named cells that the netlist did
  not. The stage now escapes them, and the frozen table lists both forms.
- Slew: 39 pins of new gates at 0.376 ns against 0.32 ns; the repair of the
  new logic ran on placement parasitics only.
- Setup at SS (-144.7 ps in sign-off's timing): the join compare, which trial
  5 registers ahead of the decision.
- Hold: the new held-to-core path misses by 12.5 to 21.9 ps in shift and
  capture modes, and the frozen path into ``u_ring_node.u_port.data[9]``,
  +1.03 ps in release 1.1, now misses by 0.79 ps at FF since the ECO routed
  nets round it again. The stage repairs no hold.

Trial 9's layout, and its centre between SRAM pairs 3 and 4, where the read
control stands:

.. image:: eco_skew_window_2.png

.. image:: eco_skew_window_2_centre.png
