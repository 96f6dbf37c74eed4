Detailed routing of bartin_frm
==============================

The detailed routes of the top that followed the global routes of
``route_bartin_frm_1``, with the repair on the routed database
(``flow/bartin_frm/route_repair.tcl``, two rounds) and without the stock repair
after global routing. Made by ``make route-bartin_frm``.

The stock repair after global routing never finished: its repair_design sat in
its first pass for 30 minutes at 5 GB, and the run was stopped. Timing is now
repaired after the clock trees and again on the routed database.

Every detailed route left between 1,400 and 2,300 violations, and the router
stopped after three or four rounds, each time with this message::

  [WARNING DRT-9910] 1684 violations are left after 1 rounds; this layout does not close.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

About nine in ten lie on M4 (and M6 above them) along the pin walls of the SRAM
pairs of slices 2 and 3, over the whole height of the SRAMs, on both their
west and east edges. The pairs of slices 4 and 5, which mirror them, have a few
dozen.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global overflow
     - violations (after route, after repair)
     - at pairs 2 and 3
   * - 5
     - ring node at the west end, group steps in the 30 um gaps
     - 32
     - 1,375
     - most
   * - 6
     - pairs of slices 2 and 5 at their outer ends (56 um gaps)
     - 17
     - 1,640
     - 1,400
   * - 7
     - ring node free again
     - 13
     - 2,008, 1,684
     - 1,560
   * - 8
     - each pair on an odd site (M3 track outside the pin edge)
     - 19
     - 2,749, 2,310
     - 2,000
   * - 9
     - each pair moved until both pin walls stand 0.5 um clear of an M5 strap
     - 359 (21 edges short)
     - not routed
     -
   * - 11
     - as run 7, SRAM clock buffers renamed
     - 13
     - 2,008, 1,684
     - 1,560

Run 8 tested whether the M3 grid against the pin edge set the good pairs apart
(pairs 1 and 4 stood on odd sites, 2 and 3 on even ones). It did not, and the
change was taken out again. The violations that involve a supply net then
pointed elsewhere::

  Corner Spacing | srcs: net:_09736_ net:VSS | bbox = (167.4940, 70.6320) - (167.5090, 70.6560) on Layer M4

These lie 6 to 21 nm outside the east pin wall of the pair of slice 2, at the
heights of the SRAM's own M4 supply rails. The top grid's M5 straps repeat every
4.59 um from the channel middles, and for the pairs that stand on a slice's west
edge (2 and 3) a VSS strap runs 2.5 nm inside the east pin wall. Its vias down
to the SRAM's M4 rails then sit at the wall. Run 9 moved every pair by whole
sites until both walls stood 0.5 um clear of any strap, but the 0.5 um shift
changed the placement enough that global routing overflowed by 359 tracks, so
it was not routed, and the scripts keep run 7's places. Moving the ring node
back to the west end cut the crowding west of the centre but lengthened the
reset and slot-map paths into it to -92 ps at SS, so it was dropped.

The stock repair on the routed database does nothing while the route is this
far from closing (RCX-0943), so the routed top is not repaired either.

What is left to try: keep the top grid's M5 straps off the SRAMs and their pin
walls (a halo on the SRAM macro grid, or straps placed by their own rule in the
band), and route again from the placement of run 7. None was run for lack of
time.
