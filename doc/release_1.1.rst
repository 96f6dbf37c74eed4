Bartin-FRM release 1.1
======================

Release 1.1 is release 1.0 with more routing room over the centre SRAM pairs and
the scan stitch's end rule on every clock tree. The RTL, the testbench, the
outline, the pins, the partition's layout and the layer reserves of the global
route are those of release 1.0. Only the top's floorplan and flow settings
changed. The release run is release_4 (``runs/release_4.rst``), one
``make signoff SIGNOFF_FLAGS=--record`` of commit a123fb7 from a clean clone
with nothing done by hand. Both levels give SIGNOFF PASS, every project check
passes, and ``signoff run --release`` passes at both levels on its build, so
the block is signed off as the specification defines it.

What changed from 1.0
---------------------

In release 1.0 the repair on global-route parasitics put the repeaters of the
nets that cross SRAM pair 3 into the 5.9 um strip under it, where their pins
took the tracks that the crossing wires need. The global route then ended with
57 tracks over the adjusted capacity, and 76 after the repair's reroute. A
change of a few scan nets no longer routed over pair 3. Release 1.1 changes the
top as follows:

- The strips below and above SRAM pairs 3 and 4, and 3 um past each pair, are
  blocked for placement between the taps. Repeaters and registers stand in the
  band beside the pair, and the strips keep their tracks for the crossing
  wires.
- The clock tree's hand-placed cells step round the blocked rows.
- The read control's region is placed at a density of 0.35.
- The global route is not timing-driven, so that critical nets do not crowd the
  pairs' walls.
- No part of a scan chain on one clock tree ends on a synchronizer's first
  stage. The scan ECO that moved such a stage off a lockup latch in 1.0 is
  gone.
- The port ECO in the fill stage chooses late outputs without reconvergence
  credit. Flat timing gives the dense outputs their budget from a partition
  register, whose clock shares only the root mux with the top's, and the first
  release run release_3 missed there by 21.7 ps at seven outputs
  (``runs/release_3.rst``).
- ``make check-columns`` measures east-west demand against free tracks at the
  columns of the centre pairs after the repair.

The runs that chose these settings are in ``runs/route_bartin_frm_7.rst``, and
the review of the change is rows 26 to 35 of *Bartin-FRM design review*.

Contents
--------

The contents are those of release 1.0: RTL and SRAM model (``rtl/``,
``macros/``), testbench and reference model (``tb/``, ``model/``),
constraints by level and mode (``constraints/``), the layout flow with its ECO
stages (``flow/``, ``tools/``), sign-off configurations with the locked limits
(``signoff/``), the documents (``doc/``) and the run records (``runs/``).
``make handoff`` builds the hand-off views of both levels into
``build/handoff/``, as *Bartin-FRM integration notes* describe them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure of the top
     - release 1.0 (release_2)
     - release 1.1 (release_4)
   * - whole sign-off run
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - worst setup / hold slack
     - +9.3 / +0.87 ps
     - +32.1 / +1.03 ps
   * - flat timing, worst setup / hold
     - +9.9 / +0.8 ps
     - +8.3 / +1.0 ps
   * - global route, tracks over the adjusted capacity, end / after the
       repair's reroute
     - 57 / 76
     - 17 / 15
   * - crossing wires at the columns of pairs 3 and 4
     - 59.2% / 51.1% (first form of the measurement)
     - 59.2% / 59.3%
   * - first detailed route
     - 2,937 s to 2 violations
     - 330 s to 2 violations, both M9 supply metal outside the die
   * - repair's buffers at the global route
     - 10,874
     - 10,982
   * - instances without fill
     - 59,426
     - 60,379
   * - cell area at sign-off
     - 6,858.75 um\ :sup:`2`
     - 6,909.99 um\ :sup:`2`
   * - power, of it the top's own cells
     - 200.5 mW, 32.1 mW
     - 201.4 mW, 33.0 mW
   * - static IR drop
     - 2.14%
     - 2.13%

The partition is unchanged: SIGNOFF PASS with 27 checks, setup +171.2 ps,
hold +9.95 ps, 5.64 mW. Every figure of release 1.1 comes from release_4, and
the README's table of targets gives the rest.

Not in this release
-------------------

The items of ``signoff/pending`` stay open. None of them is a target of the
specification:

- The top's global route ends with 17 tracks over the adjusted capacity, and
  the repair's reroute with 15, against the layer reserves of 1.0. Every such
  edge has free tracks and detailed routing closes clean, but M6 over the
  centre SRAMs stays at 91 and 95% of its tracks. An ECO that crosses a centre
  pair should take M6 over partitions 3 and 4.
- Two of the partition's drawn mutants are equivalent to the RTL.
- A fault that clears the held configuration copy on a ring reset lies outside
  what the bench's one-ring-cycle steps can reach.

The SRAM's timing and power are estimates from a typical-only view, and the
GDS holds no SRAM layout. The repair's buffers, the instances and the cell area
came out slightly above those of 1.0, not below.
