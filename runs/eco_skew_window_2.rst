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
   * - 13
     - trial 6 (656 cells)
     - as 12
     - -71 ps, on a frozen path through the new NAND2
     - not finished: 167 violations when the session ended
   * - 14
     - trial 7 (323 cells)
     - as 12, the NAND2 at the place of the inverter it replaces
     - -19.1 ps, on a frozen reset path
     - 19 after mending; rounds of the violations' nets left 3, 4 and 10
       (shorts on M6 over pair 3), so extraction refused the layout
   * - 15
     - trial 7
     - as 14; each round also takes the nets within 0.5 um a round of the
       violations
     - as 14
     - 0 after three rounds (312, 389 and 1,414 nets); routed setup at SS
       -72.7 ps on frozen reset paths, hold at FF +4.1 ps (functional), +2.5
       ps (shift)
   * - 16
     - trial 7
     - as 15; a routed net that gains three or more new loads, or loads
       20 um from its own, drives them through a new buffer beside its
       driver (165 buffers)
     - as 14
     - 0 after mending, no round needed; routed setup at SS +1.5 ps, hold
       -27.3 ps at SS and -18.5 ps at FF in shift mode (sign-off: setup
       +12.9 ps, hold -30.5 ps, one pin over the slew limit)
   * - 17
     - trial 7
     - as 16, both corners loaded; a second step on the routed database
       repairs hold and the limits
     - -6.1 ps
     - first runs stopped on faults of the new step (below); with the limit
       repair on every changed net it sized or added 231 cells and left 49
       violations
   * - 18
     - trial 7
     - as 17, the limit repair only on the nets over the limits less 2%
     - -6.1 ps
     - 0 after mending; one hold buffer, 23 cells of the limit repair;
       routed setup at SS -20.7 ps on a new path from ``cfg_window`` to the
       count compare
   * - 19
     - trial 7
     - as 18, with three rounds of setup repair of the new cells on
       extracted wires in the second step
     - -6.1 ps
     - 0 after mending; 133 cells of the setup repair, no hold buffer
       needed, 3 cells of the limit repair; routed setup at SS +1.0 ps, hold
       +4.2 ps at FF and +14.0 ps at SS in every mode
   * - 20
     - trial 8 (343 cells)
     - as 19
     - -6.1 ps
     - 19 after mending; rounds at 0.5 and 1.0 um left 1,034 and then 0
       (1,357 nets); routed setup at SS -27.9 ps on the frozen path to the
       port ``dense_data[805]``, whose nets the second round had routed again
   * - 21
     - trial 8
     - as 20; the setup repair may also buffer the start nets that the stage
       routed again
     - -6.1 ps
     - 0 after mending; routed setup at SS -19.3 ps (sign-off -10.2 ps, on
       the frozen path ``u_rotate.pointer[1]`` to ``rotate_data[826]``), hold
       -0.6 ps at FF in sign-off on the frozen path into
       ``u_ring_node.u_port.data[9]``
   * - 22
     - trial 8
     - as 21, six rounds of setup repair
     - -6.1 ps
     - routed setup at SS -27.6 ps: more rounds routed more nets again and
       lost what the first rounds gained
   * - 23
     - trial 8
     - as 21; a rerouting round keeps the wires of a neighbour whose driver
       has under 40 ps of setup slack; hold buffers also at start endpoints
       below 6 ps
     - -6.1 ps
     - rounds at 0.5 and 1.0 um left 1,084 and then 0 (1,637 nets, 31
       neighbours kept); 88 hold buffers; sign-off setup -1.5 ps (frozen path
       ``u_group_west.lane_count[2]`` to ``u_merge.lane_data[599]``), hold
       +1.73 ps, no pin over a limit, no start cell moved, 709 cells added,
       6,027 nets rerouted
   * - 24
     - trial 8
     - as 23, two more rounds of setup repair after the hold buffers and the
       limit repair
     - -6.1 ps
     - routed setup at SS -7.1 ps in the stage's own timing (trial 23:
       -10.2 ps)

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

Trials 13 to 19 took the netlist patch of trial 7 (a count flag registered
beside the count copy, 323 cells) and mended the stage where each trial
showed a cause:

- Routing (trials 14 and 15): every violation left lay in the column of SRAM
  pair 3 (x 224 to 241 um), mostly shorts on M6, where the frozen layout's
  wires already take 91 to 100% of the tracks. Routing only the nets of the
  violations again moved them about (3, 4 and 10 left). A round now also
  takes the nets whose wires come within 0.5 um a round of a violation, on
  its metal and the next ones; trial 15 closed in the third round (1,414
  nets).
- Frozen setup (trial 15): -72.7 ps at SS, 57 endpoints, all on frozen paths
  from the reset pipeline (``u_reset_pipe_top.stage_n[3]``) to the read
  side's registers. The patch had given the register's output net 11 new
  loads and the inverter after it 12, for the synchronous resets of the new
  and changed registers, which took the register's delay from 46 to 76 ps and
  the inverter's from 17 to 40 ps. A routed net that gains three or more new
  loads, or loads 20 um from its own pins, now drives them through one new
  buffer beside its driver (165 nets in trial 16), and the setup at SS came to
  +1.5 ps. With fewer wires over pair 3 the route closed without a round.
- Hold (trial 16): the new path from the held copy of W to the core copy
  missed by 27.3 ps at SS and 18.5 ps at FF in shift mode (sign-off's timing
  of the same layout: -30.5 and -20.2 ps, in shift and capture), since the
  core copy's clock arrives 91 ps after the held copy's and the repair at SS
  had made that path fast. The second step times hold at both corners in
  functional, shift and capture mode on extracted wires, and gives each
  endpoint below 15 ps (new cells) or 3 ps (start cells) a hold buffer beside
  its cell, where setup keeps 50 ps.
- Slew (trial 16): sign-off found one pin over the limit, the scan input of
  the new flop ``u_ring_node.skew_window[6]`` (0.322 ns against 0.32), on the
  frozen flop's scan output that now reaches it. The second step buffers the
  nets over the slew or capacitance limit less 2%, and only those: on every
  changed net the repair also cut long wires and edges over the blocks, and
  its 231 cells did not route clean (trial 17).
- Faults of the new step, each found by a run that stopped (trial 17): the
  margin of the start cells was missed by a name mismatch, so 845 frozen
  endpoints were chosen (the step now stops above 100); the tool adds a
  suffix to the name given to an inserted net; a hold buffer beside the
  driver drove a long wire at 718 ps of slew, so it now stands beside the
  endpoint.
- New setup path (trial 18): with both corners loaded the first step's repair
  sized the new logic differently, and the path from the core copy of W
  (``u_ring_node.cfg_window[3]``, clocked 112 ps after the read side's
  registers) through the count compare to ``seen_start_count[56]`` missed by
  20.7 ps. Three rounds of setup repair of the new cells on extracted wires
  in the second step took it to +1.0 ps (trial 19).

Trials 20 to 24 took the fixed patch of trial 8 (343 cells). Its first route
left 19 violations in the column of pair 3, as trial 14's had, and only a
second, wider round closed them, routing some 1,400 to 1,600 nets of the
column again. Those wires come back longer on frozen paths that cross the
column: the dense output port path of trial 20 (-27.9 ps), the rotation path of
trial 21 and the merge path of trials 23 and 24. The mending steps, each
justified by the path it shows, are to let the setup repair buffer the start
nets that the stage routed again (trial 21), to keep the wires of critical
neighbours out of the rounds (trial 23), to give frozen endpoints below 6 ps
of hold a buffer (trial 23, since sign-off read the frozen path into
``u_ring_node.u_port.data[9]`` 4 to 5 ps lower than the stage's timing), and
to repair setup once more after the hold buffers (trial 24). More repair
rounds alone did not help (trial 22). The stage's own timing reads setup 7 to
13 ps lower than sign-off's on these layouts.

Trial 9's layout, and its centre between SRAM pairs 3 and 4, where the read
control stands:

.. image:: eco_skew_window_2.png

.. image:: eco_skew_window_2_centre.png
