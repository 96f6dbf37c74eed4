Global routing of bartin_frm
============================

The first global routes of the top, after the clock trees of
``make cts-bartin_frm`` (spines, register trees and repair at both corners),
with the partition's views of 69.3 by 58.9 um. Made by
``make route-bartin_frm`` and by global routes of the same database with other
track reserves.

Pin access came first. The router found no access point on any SRAM pin or
partition ring pin (DRT-0073, 3,441 pins), because those M4 pins lay between M4
tracks: the macros stood on any row edge, and 0.27 um rows meet the 0.048 um
M4 pitch only every 2.16 um. The macro rows now step by 2.16 um, and every pin
has access.

The first complete global route then overflowed badly::

  [INFO GRT-9038] Overflow of the first routes: 135590 tracks on 51127 gcell edges
  [INFO GRT-9038] Overflow: 28826 tracks on 17280 gcell edges, 470 edges short of tracks.

Sorting the congestion report by place put almost all of it between x 175 and
250 um, from the top of slices 2 and 3 up through the band, with the rest along
the north edge. That is where the outputs of the west group step (512 data
bits, placed at the middle of the west half) cross the SRAM columns of slices
2 and 3 on their way to the centre. Over an SRAM only M5 to M7 are free, so
horizontal wires there have M6 and the strips below and above the SRAMs. The
placer had also pulled the ring node into that band.

We tried the track reserves first, then the places of the ring node and the
group steps. Each row is one global route of the same netlist.

.. list-table::
   :header-rows: 1

   * - reserves (M2, M3 to M5, M6 and M7)
     - ring node
     - group steps
     - overflow (tracks)
     - edges short
   * - 0.25, 0.25, 0.25 (platform)
     - free
     - middle of each half
     - 28,826
     - 470
   * - 0.35, 0.2, 0.0
     - over channel 0/1
     - middle of each half
     - 2,313
     - 403
   * - 0.3, 0.15 and 0.1, 0.0
     - over channel 0/1
     - middle of each half
     - 2,659
     - 62
   * - 0.2, 0.0, 0.0
     - over channel 0/1
     - middle of each half
     - 946
     - 93
   * - 0.25, 0.1, 0.0
     - over channel 0/1
     - next to the centre SRAM columns
     - 32
     - 0

The reserves alone could not clear the crossing, and a reserve of 0 on M3 to
M5 would only move the problem to detailed routing. Each group step now sits
between the SRAM pair nearest the centre and its neighbour (x 209 and 383 um),
so its outputs cross one SRAM column, and the read data of the two outer slices
crosses the other. The ring node stands over the channel between slices 0 and
1, where the ring enters from the west edge and goes on into slice 0. Note that
this moves the group steps away from the middle of each half, where the plan
puts them; the read data of slice 0 now travels about 180 um in its cycle.

Not checked here: timing after global routing and detailed routing, which the
next record covers.
