Pin walls of the SRAM pairs
===========================

Three layouts of the top from ``make route-bartin_frm``, on the partition built
by ``make views-frm_slice gds-frm_slice`` in the same session (func SS setup
+202.7 ps, FF hold +9.0 ps). They follow ``route_bartin_frm_2``, whose 1,684
violations lay along the pin walls of the pairs of slices 2 and 3.

Cause
-----

In the DEF of that run the nets of those walls reach their pins through a via
from M5 down onto the pin itself, where the pairs of slices 4 and 5 leave the
pin on M4::

  - _09728_ ( u_ram_2.u_bank_1 rdata_out[2] ) ( u_ram_2.read_data\[66\]$_DFF_P_ D )
    NEW M4 ( 167476 69468 ) ( 167484 * )
    NEW M4 ( 167484 69468 ) VIA45
  - _09984_ ( u_ram_4.u_bank_1 rdata_out[2] ) ( u_ram_4.read_data\[66\]$_DFF_P_ D )
    + ROUTED M4 ( 366898 69468 ) ( 368109 * )

The SRAM's M4 supply rails end 24 nm inside its pin column, and the M4 landing
of a VIA45 on a pin reaches them, which gives the corner, end-of-line and
spacing violations against VDD and VSS found there::

  Corner Spacing | srcs: net:_09728_ net:VDD | bbox = (167.4400, 69.4800) - (167.4610, 69.5040) on Layer M4

The router goes up on the pin where the net's other end lies across the SRAM:
for the pairs of slices 2 and 3 the read and write registers of the west bank
sit east of the pair, on the way to the centre, so their wires cross the SRAM
on M6 and M7.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global overflow
     - violations after route, after repair
     - at pairs 2 and 3
   * - 12
     - soft placement blockages below and above every pair
     - 13
     - 2,352, not repaired (the route was too far from closing)
     - about 2,000
   * - 13
     - no blockages; a V4 obstruction over every SRAM pin column and 0.1 um
       beyond it (``flow/bartin_frm/macros.tcl``)
     - 12
     - 112, 106
     - 10 (M6 above the walls of pair 3)
   * - 14
     - as 13, and the group steps moved between the centre pairs and the read
       control
     - 948
     - stopped after global routing
     -

Run 12 moved the registers off the strip below the pairs (a handful of the
SRAM's loads stayed there), but the vias on the pins stayed, so the blockages
were taken out. Run 13 forbids the via on the pin and 0.1 um beyond it. Every
pin then leaves on M4, and the walls are clean. Run 14 put the 512 lane wires
of each group step on the centre side of the inner pair, but the read data of
the three outer pairs then crossed it instead, and with the ring node and slot
mask beside it the first global routes overflowed by 76,427 tracks (61,660 in
run 13) and ended with 948. It was stopped and taken back.

What run 13 left
----------------

Of the 110 violations after its last round:

* 25 M5 shorts and 8 M5 spacing violations at the south edge of every
  partition. The top's M5 straps in the south channel end 96 nm below the
  partition edge, under data pins such as ``in_data[84]``, and the router comes
  down onto those pins from M6 with a landing that reaches into the partition::

    Short | srcs: net:net111 inst:u_slice_0 | bbox = (43.3440, 6.4800) - (43.3680, 6.5710) on Layer M5

* About 50 M6 end-of-line, spacing and minimum-area violations just inside the
  north edge of every partition, at the two ends of its ``out_data`` pin row,
  where the band's M5 straps start above the pins.
* About 20 M6 and V6 violations over the walls of pair 3 and over slice 4,
  among signal nets.

Its timing on the routed database (``flow/common/route_timing.tcl`` on
``5_route.odb``, extracted)::

  mode   corner setup WNS  setup TNS  fails  hold WNS   hold TNS  fails
  func   SS        -244.6    -5697.2     60      -1.0       -3.1      4
  func   FF         158.5        0.0      0     -32.2   -20656.5    980

The setup miss is the valid of slice 2 on its way to the position counter of
its write side. One of its nets, 31 um between its ends, was routed over 250 um
round the crowded band, down over slice 2 and back. The hold misses are the
``fec_data`` inputs into the partitions. At FF the branch of the core spine
from the root to the east half takes 84.9 ps extracted against 37.4 ps
estimated, so the partition pins see the clock 60 ps later than the clock-tree
repair assumed. The spine's rule asked for twice the width, which the width
table of M6 and M7 does not offer, so the router drew it at the least width.
The final report refused to extract a layout with 18 shorts, so no GDS was
written.
