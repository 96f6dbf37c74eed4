Where the top's global-route overflow comes from
================================================

A reading of release_2's global-route stage (the same database as release_1),
and two trials of the repair on it, to find the cause of the overflow that
detailed routing starts from. Nothing here went into the flow.

What the stage does
-------------------

The global route ends with 57 tracks over the adjusted capacity. The slew and
capacitance repair on global-route parasitics then buffers, and an incremental
reroute ends with 76 tracks over, which is what detailed routing starts from.
Every such gcell edge still has free tracks: the count is against the layer
reserves (a quarter on M2, a tenth on M3 to M5). From the repair's log::

  [INFO RSZ-0034] Found 126 slew violations.
  [INFO RSZ-0037] Found 1762 long wires.
  [INFO RSZ-9972] Found 9629 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 10874 buffers in 9274 nets.
  [INFO GRT-9010] 70 gcell edges exceed the adjusted capacity by 76 tracks; all have free tracks.

So most buffers are not for a limit that is broken: the router buffers nets
that enter a partition or SRAM, or pass over one, to sharpen their edges.

Where the overflow sits
-----------------------

Tracks over capacity by area, from the stage's two congestion reports
(``congestion_grt.rpt`` and ``congestion_post_grt_repair.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - area
     - end of global route
     - after the repair's reroute
   * - east edge of the read control's region (x about 300 um)
     - 26
     - 2
   * - strip under SRAM pair 3 (x 225 to 250 um, y 65 to 70 um)
     - 9
     - 61
   * - pair 3's other corners and the north edge above it
     - 14
     - 8
   * - pair 4, north edge and corners
     - 8
     - 5
   * - total
     - 57
     - 76

The cells in the strip under pair 3 (x 222 to 243 um, y 63 to 70 um), counted
on the databases before and after the stage:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - after the clock tree
     - after the repair
   * - buffers
     - 114
     - 496
   * - cell area in the 147 um\ :sup:`2` box
     - 82.0 um\ :sup:`2`
     - 100.6 um\ :sup:`2`

The strip is the only room for repeaters of the nets that cross pair 3 (over
the SRAMs only M6 runs east and west), so the repair puts 382 new buffers there,
and their pins take the horizontal tracks of M2 and M4 that the crossing wires
need. The reroute spreads the overflow at the read control's edge, but not this.

Trials
------

The repair was run again on the same database with ``set_signoff_aim -coupling
1`` ahead of it, so that it does not sharpen edges for crosstalk. It inserted
10,186 buffers and ended at 70 tracks over, and still reported 9,629 nets into
or over blocks. The edge buffering therefore does not come from the crosstalk
aim, and the trial was not kept.

A second trial kept the repair's new cells out of the strips under pairs 3
and 4: the cells already there were locked, the strips blocked for placement,
and the repair's buffers legalized round them (441 cells moved, up to 16 um).
The incremental reroute of the moved nets then left 6,298 gcell edges short of
free tracks::

  [WARNING GRT-9014] 6298 gcell edges have more wires than free tracks. Detailed routing has to find their way.

so moving the buffers after the fact only carries the crowding elsewhere.

What follows
------------

The overflow that detailed routing starts from is made by the repair's buffers
in the strip under pair 3, on top of the crossing demand of the first design
review case. Moving them afterwards does not help. A fix must plan the
repeaters of the crossing nets before the repair (for example on either side
of the pair at placement, or in a higher strip), or lower the number of nets
that cross the pair. Each needs
a full layout and sign-off, which this session did not have room for; the item
stays in ``signoff/pending``.
