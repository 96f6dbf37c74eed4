Release run of both levels
==========================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit f8d9274, with
``build/`` empty, at the pinned thread counts (eight for the partition's layout, four for the top's, four for the
partition's sign-off and six for the top's). It is the first run of the make
target's four phases of side-by-side lanes.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - time
     - result
   * - partition synthesis, layout and views
     - 3.3 min
     - routed, 58.3% of the core, setup +167.1 ps and hold +10.1 ps in the
       flow's own timing
   * - partition sign-off
     - 35.8 min
     - SIGNOFF PASS, 27 checks; figures written to ``runs/signoff.csv``
   * - top layout
     - 77 min
     - global route 40,766 tracks over after the first routes, 57 at the end;
       detailed routing took 68 minutes; the routed repair ended at -31.0 ps
       setup on one endpoint
   * - partition scan shift, its bad cases, four-state check
     - 33 s
     - pass
   * - top sign-off, first attempt
     - stopped at 12 min
     - crossings failed: a top chain's tree ended on
       ``u_ring_node.u_ready_sync.meta`` right before a lockup latch, which then
       took that synchronizer stage's output

The top's layout then missed in three places that the flow's ECOs did not yet
cover, and each got a scripted stage on the routed database, ahead of the fill
cells, in commits 6853e21, 22858a2 and 5c20dde:

- ``flow/bartin_frm/scan_eco.tcl``: a synchronizer's first stage that ends a
  top chain's tree before a lockup latch trades places with the flop before it,
  with two hold buffers on the new step.
- ``flow/bartin_frm/port_eco.tcl``: an output below 5 ps of setup slack gets the
  strongest cell of its function, up to a drive of 8, for its register and every
  buffer and inverter to its pin. ``dense_data[22]`` missed by 32.2 ps: its
  register had been placed west of pair 3, and its net went round the pair
  through four slew buffers. A first version moved the chain beside the pin,
  which took the register's scan neighbours' nets across pair 3 and left 64
  routing violations.
- ``flow/bartin_frm/slew_eco.tcl`` once more: the hold ECO's buffers, placed at
  the net's driver, drove whole wires and left 12 pins over the slew limit at
  SS (worst 0.417 ns at ``u_skew_write_4.write_data[30]``); six drivers got a
  buffer beside them.

The top was finished again from the fill stage on those commits, with every
other input unchanged (``make gds-bartin_frm``), and the rest of the run went on
by hand: the top's whole sign-off run with ``--record``, then the last phase's
lanes as ``make signoff`` runs them, and the phase bench on the routed netlists
beside the sign-off run. The first of these sign-off runs stopped its drop
analysis on a feed point that had left its M9 strap: the committed feed points
were those of the old floorplan, over pairs 2 and 5, and were made again
(commit b143e4c). The phase bench on the routed top first failed on the eight
``scan_mode`` wires, which now start at a repeater (commit 8ff717c), and then on
setup checks of the SI pins of ``u_ring_node``'s snapshot flops, which the
kit's models make whatever SE is, while the bench's verdict passed at SS and FF;
the phase SDF now leaves out the checks of SI that do not depend on SE
(commit 16f52cc).

Results
-------

.. image:: release_1.png

From the two whole sign-off runs::

  SIGNOFF PASS frm_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=5.6356 period_ns=0.8889 setup_slack_ns=0.17122 hold_slack_ns=0.009952
  SIGNOFF PASS bartin_frm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=24779 power_mw=200.48 period_ns=0.8889 setup_slack_ns=0.009272 hold_slack_ns=0.00087
  N/A   record       14 figures were written to runs/signoff.csv, not compared

The last phase, as ``make signoff`` runs it::

  PASS check-measurements (475 s)
  PASS check-measurements-bad (65 s)
  PASS scan-bartin_frm (120 s)
  PASS scan-bad-bartin_frm (111 s)
  PASS handoff (354 s)
  PASS check-handoff-bad (31 s)
  Sign-off run: 6 steps passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - gds_bartin_frm_3
     - release_1
   * - top sign-off
     - OPEN, 28 passed
     - PASS, 29 passed
   * - worst setup / hold, top, all modes and corners
     - +1.2 / +0.7 ps
     - +9.3 / +0.87 ps
   * - pins over the slew limit, top, SS
     - 112
     - 0
   * - ports without a port buffer
     - 82
     - 0
   * - static IR drop, top, VDD
     - 2.13%
     - 2.14%
   * - power, top
     - 200.1 mW
     - 200.5 mW
   * - flat timing, shift and capture at FF, hold
     - -25.7 ps, 84 endpoints
     - +0.8 ps
   * - insertion delay core_clk, flat
     - 535.1 ps
     - 554.0 ps
   * - skew core_clk in the top / across the hierarchy
     - 50.7 / 51.4 ps
     - 66.9 / 71.4 ps
   * - SLVT share, top
     - 2.78%
     - 5.86%
   * - global route overflow at the end
     - 13
     - 57
   * - top cells without fill, share of the die
     - 70.2%
     - 71.5%

Flat timing (``make check-flat-timing``)::

  func-SS:    setup WNS 9.9     hold WNS 11.9
  func-FF:    setup WNS 223.6   hold WNS 0.8
  shift-SS:   setup WNS 4120.4  hold WNS 12.0
  shift-FF:   setup WNS 4571.6  hold WNS 0.8
  capture-SS: setup WNS 4120.4  hold WNS 12.0
  capture-FF: setup WNS 4571.6  hold WNS 0.8

The partitions' views and the top's models agree with flat timing within the
6 ps for each view at every pin group, in all three modes at SS and FF
(``make check-hier-flat check-top-model-flat``), and no flat capture endpoint
fails, so ring_clk to div4_clk hold inside the partitions meets after the
partition's capture repair. The phase bench on the routed netlists passes at SS
and FF at both levels, and its wrong case is rejected at all four::

  PHASE PASS: 2 releases of rst_n   (frm_slice SS, FF; bartin_frm SS, FF)
  Divided clocks expected two edges late rejected, as they must be   (all four)

The partition's bench, coverage and gate-level checks were run again on the
later testbench with its two new reset tests (``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim``): bench 17 of 17, coverage and
gate-level simulation (22 of 22) and mutants pass. The top's whole sign-off run used the new testbench.

Not done or not met
-------------------

- The run is not one uninterrupted ``make signoff``: three ECO stages, new feed
  points and a change to the phase bench went in while it ran, and the steps
  after them were made by hand on the same build. A clean run of the final
  commit has not been made.
- The partition's layout matches an earlier build of the same inputs exactly
  (setup +167.1 ps and hold +10.1 ps in both), which shows the flow repeats at
  its pinned thread count; the top's layout was not built twice.
- The global route ends with 57 tracks over; detailed routing closes it.
- ``signoff run --release`` was not run: items stand in ``signoff/pending``.

