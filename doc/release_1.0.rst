Bartin-FRM release 1.0
======================

Release 1.0 hands Bartin-FRM to chip integration: the RTL frozen on the outline
of 591.4 by 104.5 um, both levels routed to GDS by ``make signoff``, and the
hand-off views that ``make handoff`` builds from them. The release run is
release_1 (``runs/release_1.rst``). It built commit f8d9274 from a clean clone,
and the top was finished again from its fill stage on commit 5c20dde, which adds
the three ECOs on the routed database that the run called for. The partition's
sign-off was repeated for its bench, coverage, mutant and gate-level checks on
the later testbench. The clean run release_2 (``runs/release_2.rst``), one
``make signoff`` of commit bb935d7 from an empty build with nothing done by
hand, rebuilt the same databases of both levels and gave the same sign-off
figures and measurements, so the views of this release can be made again from
the repository.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL of both levels and the SRAM model
     - ``rtl/``, ``macros/``
   * - testbench and reference model
     - ``tb/``, ``model/``; eleven runs
   * - constraints of each level in functional, shift and capture mode
     - ``constraints/``
   * - layout flow of both levels with its ECO stages
     - ``flow/``, ``tools/``
   * - sign-off configurations with the locked limits
     - ``signoff/``
   * - hand-off views: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF,
       SDC of every mode, crossing table
     - ``make handoff``, into ``build/handoff/``
   * - specification, interface, integration notes, design review, crossing
       table
     - ``doc/``
   * - run records
     - ``runs/``

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``frm_slice``
     - ``bartin_frm``
   * - whole sign-off run
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - worst setup / hold slack
     - +171.2 / +9.95 ps
     - +9.3 / +0.87 ps
   * - static IR drop
     - 0.17%
     - 2.14%
   * - power
     - 5.64 mW alone
     - 200.5 mW, SRAMs from a typical view
   * - scan shift through every chain
     - 10 chains pass
     - 100 chains pass
   * - divided clocks in phase, routed netlist, SS and FF
     - pass
     - pass

Flat timing of both levels together meets in functional, shift and capture
mode at SS and FF, and the insertion delay, skew, crossing table, SLVT share,
views-against-flat and hand-off checks pass. Each figure comes from
release_1.

Not in this release
-------------------

The items of ``signoff/pending`` are not closed by this release. The first is a
missed target of the closure, so the block is not signed off against every
target:

- The top's global route ends with 57 tracks over the layer reserves (76 after
  the repair's reroute) before detailed routing, which then closes with no
  violation.
- The top's scan stitch keeps a chain from ending on a synchronizer's first
  stage but not a tree within a chain. An ECO on the routed database mends the
  one case of this layout.
- Two of the partition's drawn mutants are equivalent to the RTL.
- A fault that clears the held configuration copy on a ring reset lies outside
  what the bench's one-ring-cycle steps can reach.

The SRAM's timing and power are estimates from a typical-only view, and the
GDS holds no SRAM layout. ``signoff run --release`` was not run, since items
are pending. release_1 was not one uninterrupted ``make signoff``: its record
lists the ECO stages, feed points and check change that went in while it ran.
release_2 was, and gave the same layouts.
