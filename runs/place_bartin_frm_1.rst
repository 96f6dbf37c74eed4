Trial placement of bartin_frm
=============================

The first placement of the top level, with the eight partitions from the
abstract of the placed partition, the 16 SRAMs in the north band, scan flops
swapped in and 20 chains stitched, timed at SS with the top's functional
constraints, placement parasitics and ideal clocks. Made by
``make place-bartin_frm``.

.. image:: place_bartin_frm_1.png
   :width: 100%

The die is 601.8 by 104.2 um (5.8:1), derived from the partition's 70.4 by
59.9 um abstract: partitions at a pitch of 74.7 um with 4.2 um channels, a
5.1 um south channel and a 39.2 um north band. The top netlist has 24,762
instances and 8,294 registers.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ps)
     - worst path
   * - macro soft blockages of 10 um, read control free
     - -63
     - read control
   * - read control kept at the band centre
     - -14
     - read control
   * - soft blockages of 0.5 um, sizing repair after legalization
     - +26.1
     - ``u_skew_read.seen_locked[1]`` to ``read_omfi[3]``

Over three placement seeds core_clk ranged from +21.5 to +40.4 ps with the
sizing repair, against -90 to +9 ps without it. Without the repair the worst
path was the 16-bit alignment counter in the top ring node (a chain of OR
gates, -90 ps). The worst paths now all start at the centre's copies of the
write side's lock bits in the read control::

  slack (ps)  startpoint                         endpoint
        26.1  u_skew_read.seen_locked[1]/QN      u_skew_read.read_omfi[3]/D
        29.8  u_skew_read.seen_locked[1]/QN      u_skew_read.read_address[39]/D
        29.8  u_skew_read.seen_locked[1]/QN      u_slot_mask.slot[12]/D

Not checked here: hold, the fast corner, shift mode and IR drop. The partition
timing comes from a model of the placed partition, not the routed one.
