Routing room at the centre SRAM pairs
=====================================

Runs of the top from global placement to global routing and its repair, on
release_2's netlist and partition, to give the top room over the centre SRAM
pairs at its cause and to bring the scan stitch rule on every tree
(stitch_bartin_frm_1) onto the flow. Three of them were carried on through the
first detailed route. Each run name below is a build folder of its own, and the
thread count was the release flow's (four). The release runs release_3 and release_4 repeat
E13 from a clean checkout.

Cause
-----

route_bartin_frm_6 traced the overflow that detailed routing starts from to the
repair on global-route parasitics, which put about 380 buffers for the nets that
cross pair 3 into the 5.9 um strip under it, where their pins took the M2 and M4
tracks that those nets need. The stitch rule alone (E0) took the same floorplan
to 70 and 109 tracks over the adjusted capacity, as in stitch_bartin_frm_1.

We counted the cells by the strip's mouths before and after the repair in E1,
in 4 um columns of the band's lowest 9 um::

  x (um)       212  216  220 | pair 3 | 240  244  248
  after CTS    142  129  143 |        | 116  211  191
  after repair 182  208  251 |        | 200  264  251

so with the strip closed the repeaters crowd its mouths instead. The remaining
overflow at the end of the global route sat in one gcell column at x 299.3 um,
inside the read control's east edge. A cell count there showed the read
control's registers in one column against the region's edge (81 scan flops in
0.6 um), next to an M5 strap pair whose via stacks take M2 and M4 tracks in
every row.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - run
     - change
     - overflow at the end of global routing (tracks)
     - after the repair's reroute (tracks)
     - repair's buffers
     - result
   * - release_2
     - release 1.0
     - 57
     - 76
     - 10,874
     - reference
   * - E0
     - stitch rule on every tree
     - 70
     - 109
     - 11,004
     - as stitch_bartin_frm_1
   * - E1
     - E0, and the strips below and above pairs 3 and 4 blocked for placement
     - 64
     - 89
     - 10,987
     - first detailed route 574 s to 2 violations
   * - E2
     - E1, and 15% of M6 over pairs 3 and 4 held back from global routing
     - 1,659
     - 1,683
     - 13,054
     - rejected: the router could not take the rest over the partitions and
       overflowed at the pairs' walls
   * - E5
     - E1, and the read control's region at a density of 0.35
     - 1,597
     - 1,808
     - 12,905
     - rejected: the read control's edge cleared (42 to 7), but the pairs'
       walls overflowed
   * - E6
     - E1, with the repair's slew and capacitance margins at 0
     - 64
     - 73
     - 14,188
     - rejected: more buffers, and the margins cover the parasitics that
       detailed routing adds
   * - E7
     - E1, with a whole global route after the repair in place of the
       incremental one
     - 64
     - 203
     - 10,987
     - rejected
   * - E8
     - E1, with the global route not timing-driven
       (``-critical_nets_percentage 0``)
     - 49
     - 61
     - 11,061
     - kept
   * - E9
     - E8, and the keep-out 2 um past each pair
     - 35
     - 42
     - 10,196
     - first detailed route 441 s to 2 violations; routed repair ends at
       +6.8 ps setup
   * - E10
     - E8, and the keep-out 4 um past each pair
     - 
     - 
     - 
     - stopped at the clock tree: a spine node found no site within 10.8 um
       (``FLW-0040``); the hand-placed clock cells now look 21.6 um either way
   * - E11
     - E8, and the read control's region at 0.35
     - 39
     - 34
     - 10,352
     - kept: without the timing-driven route the pairs' walls held
   * - E12
     - E8, keep-out 2 um, read control at 0.35
     - 17
     - 19
     - 10,630
     -
   * - E13
     - E8, keep-out 3 um, read control at 0.35
     - 17
     - 15
     - 10,982
     - first detailed route 460 s to 2 violations; the release flow
   * - E14
     - E13, and 8% of M6 over the SRAMs of pairs 3 and 4 held back
     - 733
     - 774
     - 12,710
     - rejected, as E2

E2 and E14 show that M6 over the centre SRAMs can't be relieved from the
global route's side: the nets that would leave it must reach M6 over the
partition on M7 through the band beside the pair, and the pairs' walls then
overflow. E5 and E11 differ only in the timing-driven route. With it, the
critical nets kept their short ways through the pairs' walls, and without it the
same placement routed with 34 tracks over after the repair.

Where the 17 and 15 tracks of E13 stand, from its two congestion reports:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - area
     - end of global route
     - after the repair's reroute
   * - strips above pairs 3 and 4 and the north edge over them
     - 11
     - 1
   * - strip under pair 3
     - 2
     - 8
   * - strip under pair 4
     - 0
     - 3
   * - walls of pair 3
     - 0
     - 3
   * - read control's edge and elsewhere
     - 4
     - 0
   * - total
     - 17
     - 15

Every such edge is over the layer reserves only and has free tracks.

Demand at the centre pairs' columns
-----------------------------------

From ``check-columns`` on E13's global-route DEF and the guides after the repair,
at the worst cut of each column (demand over free tracks)::

  SRAM pair 3, worst at x 224.580 um
    zone         M2              M4              M6               total
    partition    -               -               300/920  32.6%   301/920 32.7%
    below SRAMs  91/134 67.9%    92/123 74.8%    75/92    81.5%   258/349 73.9%
    SRAMs        -               -               477/525  90.9%   480/525 91.4%
    above SRAMs  28/41  68.3%    30/37  81.1%    28/28   100.0%    86/106 81.1%
    band         121/175 69.1%   123/160 76.9%   580/645  89.9%   824/980 84.1%
    column       122/175 69.7%   123/160 76.9%   880/1565 56.2%  1125/1900 59.2%
  SRAM pair 4, worst at x 355.110 um
    band         123/175 70.3%   114/160 71.2%   576/627  91.9%   813/962 84.5%
    column       124/175 70.9%   114/160 71.2%   878/1547 56.8%  1116/1882 59.3%
    (M6 over the SRAMs 483/507, 95.3%)

The column, the band with the partition's M6, is at 59% at both pairs, and the
band alone at 84%. M6 over the SRAMs stays at 91 and 95%, and M6 in pair 3's
upper strip is full, while M6 over partitions 3 and 4 is at 33%. An ECO that
crosses a centre pair should take M6 over the partition. release_2 read 59.2%
and 51.1% on the first form of the measurement, which counted the south edge.

What was not done
-----------------

The overflow was not brought to zero at either point. What is left is small
and local, and every edge has free tracks, but it is not the target. M6 over
the centre SRAMs stays above 90% of its tracks. Timing, the detailed route's
later passes and sign-off of E13 are in release_3 and release_4, not here. E0 to E14 were
not signed off.

The congestion map after the repair of E1 is
``route_bartin_frm_7_congestion.png``.
