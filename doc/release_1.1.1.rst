Bartin-FRM release 1.1.1
========================

Release 1.1.1 is release 1.1 with three repairs, and with both levels laid out
again because one of them makes the partition smaller. The ports, the
registers, the constraints, the limits and the reference model are those of
release 1.1. The release run is release_7 (``runs/release_7.rst``), one
``make signoff SIGNOFF_FLAGS=--record`` of commit 608904b from a clean clone
with nothing done by hand. Both levels give SIGNOFF PASS, every project check
passes, and ``signoff run --release`` passes at both levels on its build, so
the block is signed off as the specification defines it. The first release
run, release_6, gave the same layouts and SIGNOFF PASS at both levels, but the
column check could not read a via of the new die's supply wiring
(``runs/release_6.rst``).

What changed from 1.1
---------------------

- A join no longer drops the active set after a short pause of the active
  inputs. With a candidate about 100 to 119 words ahead and the active inputs
  paused for up to 60 cycles just before their MFAS 0 frame start, release 1.1
  closed the join window on the candidate's arrival before the read side had
  seen any active slice's frame start. It then read the candidate alone, and
  every active slice starved. A join window now closes on arrivals only once
  every active slice's MFAS 0 frame start is seen, so such a candidate raises
  SKEW_ERROR and tries again at the next MFAS 0 frame start, and the active
  slices keep running (*Bartin-FRM interface*, section Active set and
  alignment; *Bartin-FRM design review*, row 47). The new term comes from
  registers and adds no logic level to the read decision.
- The top's latency assertions no longer fire after an ``rst_n`` pulse of one
  or two core cycles. They now judge no cycle whose look-back of 4 or 7 cycles
  reaches into or before a reset.
- The partition's output FIFO has two entries, the depth that its rate needs,
  in place of six. That takes 512 flops and their read mux out of each
  partition: 7,724 instances and 1,294 um\ :sup:`2` after synthesis, against
  9,221 and 1,678 um\ :sup:`2`. The partition was sized again to the routed
  utilization of 58% and is 62.05 by 52.77 um (69.27 by 58.87 um in 1.1), so
  the die is 533.1 by 98.3 um (591.4 by 104.5 um) and carries 65 bumps in place
  of 73.
- The bench has new cases in ``test=skew`` (the join after a pause of all seven
  active inputs and of one, the length of the output's stop at a join, and the
  close of an alignment) and in ``test=resets`` (``rst_n`` pulses of one and two
  cycles with the assertions on). Each fails on release 1.1.
- Flow: the top's clock spines count their rows from the first row clear of the
  partitions' halo, the hold ECO gives outputs 17 ps of hold in the top's own
  timing because flat timing refers their budgets to a later register, the
  floorplan check follows scan chains through clock inverters, the column check
  reads the technology LEF's vias, and the four-state reset check runs on the
  routed netlists of both levels and fails when one is missing.

The SKEW_WINDOW change of release 1.2 (``eco/skew_window.patch``) carries the
same join repair and still applies to this RTL, and its bench passes in CI. Its
layout stage works on release 1.1's routed top and runs at commit e19504b. It is
not part of ``make signoff``.

Contents
--------

The contents are those of release 1.1: RTL and SRAM model (``rtl/``,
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
     - release 1.1 (release_4)
     - release 1.1.1 (release_7)
   * - whole sign-off run
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - worst setup / hold slack
     - +32.1 / +1.03 ps
     - +29.8 / +3.2 ps
   * - flat timing, worst setup / hold
     - +8.3 / +1.0 ps
     - +29.8 / +3.2 ps
   * - die
     - 591.4 x 104.5 um
     - 533.1 x 98.3 um
   * - instances of the top after synthesis, and of the block
     - 24,779, 98,547
     - 24,793, 86,585
   * - instances of the top without fill
     - 60,379
     - 58,186
   * - cell area of the top at sign-off
     - 6,909.99 um\ :sup:`2`
     - 6,832.80 um\ :sup:`2`
   * - power, of it the top's own cells
     - 201.4 mW, 33.0 mW
     - 196.4 mW, 31.7 mW
   * - static IR drop
     - 2.13%
     - 2.24% (VSS), 1.73% (VDD)
   * - global route, tracks over the adjusted capacity, end / after the
       repair's reroute
     - 17 / 15
     - 18 / 7
   * - crossing wires at the columns of pairs 3 and 4
     - 59.2% / 59.3%
     - 55.4% / 64.1%
   * - first detailed route
     - 330 s to 2 violations
     - 120 s to 0 violations

The partition gives SIGNOFF PASS with 27 checks, setup +283.5 ps, hold
+5.6 ps, 5.18 mW and 57.0% routed utilization (release 1.1: +171.2 ps,
+9.95 ps, 5.64 mW, 58.3%). Every figure of release 1.1.1 comes from release_7,
and the README's table of targets gives the rest.

Not in this release
-------------------

The items of ``signoff/pending`` stay open. None of them is a target of the
specification:

- The top's global route ends with 18 tracks over the adjusted capacity, and
  the repair's reroute with 7, against the layer reserves of 1.0. Every such
  edge has free tracks and detailed routing closes clean, but M6 over the
  centre SRAMs is at 95 and 93% of its free tracks. An ECO that crosses a
  centre pair should take M6 over partitions 3 and 4.
- Two of the partition's drawn mutants are equivalent to the RTL.
- A fault that clears the held configuration copy on a ring reset lies outside
  what the bench's one-ring-cycle steps can reach.
- The SKEW_WINDOW ECO of release 1.2 is not made, and its layout stage misses
  its ceiling of rerouted nets.

The SRAM's timing and power are estimates from a typical-only view, and the
GDS holds no SRAM layout. The top's worst setup slack is 2.3 ps below release
1.1's, on a reset register's fanout into the read side, not on the read
decision.
