First clean route of bartin_frm
===============================

Run 15 of the top, from ``make route-bartin_frm`` and then
``make gds-bartin_frm timing-bartin_frm``, on the partition of the same session.
It keeps run 13's V4 obstruction over the SRAM pin columns
(``route_bartin_frm_3``) and adds three changes:

- The top's M5 straps stop 0.5 um (the macro halo) short of every partition
  (``-halo`` on the partitions' grid in ``flow/bartin_frm/pdn.tcl``), so the
  ``in_data`` pins on the south edge and the ``out_data`` pins on the north edge
  keep their M5 tracks.
- The spine rule keeps the least width and doubles only the spacing. M6 and M7
  allow no width between 32 nm and 160 nm, so the router had drawn the
  double-width rule at 32 nm anyway, while the estimates priced it at 64 nm.
- The routed repair runs four rounds and may route late nets again shorter,
  and the violations that the last detailed route leaves are mended on the
  routed database (``flow/bartin_frm/route_repair.tcl``).

.. image:: gds_bartin_frm_2.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - global overflow, first routes and final (tracks)
     - 61,660 and 12
     - 62,170 and 7
   * - violations after detailed route
     - 112
     - 0
   * - violations after the routed repair and mending
     - 106
     - 0
   * - func SS setup WNS (ps)
     - -244.6
     - +3.4
   * - func FF hold WNS (ps), failing endpoints
     - -32.2, 980
     - -11.1, 40
   * - shift FF hold WNS (ps), failing endpoints
     - not timed
     - -14.3, 80
   * - pins past their library's slew or load limit
     - 496
     - 745

The timing lines come from ``flow/common/route_timing.tcl`` on the routed
database with extracted wires, as the final report does::

  mode   corner setup WNS  setup TNS  fails  hold WNS   hold TNS  fails
  shift  FF        4679.7        0.0      0     -14.3     -462.6     80
  func   FF         252.1        0.0      0     -11.1     -344.8     40
  func   SS           3.4        0.0      0      17.6        0.0      0

The routed repair closed setup: its second round took the detoured net of
slice 2's valid from -220 ps to met, and its third round, which lost setup
again, was undone::

  [INFO RCX-0911] Round 2 kept: setup slack 3.489, total 0.000, hold slack -27.073, pins at or over limits 7355.
  [INFO RCX-0912] Round 3 undone: it brought violations, or lost a check that was met: setup slack -113.655, ...
  Routing violations left after mending: 0

What is left
------------

Hold at FF still fails on ``fec_data`` inputs into the partitions, by up to
11 ps in functional mode and 14 ps in shift mode, each path through its port
buffer and one hold buffer::

  fec_data_6[28] (in)      229.5
  input817/Y  (BUFx2)      241.2
  hold19170/Y (BUFx4)      257.5
  u_slice_6/in_data[28]    257.6   required 271.9 (pin clock 206.6, hold 57.3)   slack -14.3

The core spine's branch from the root to a half takes about 79 ps extracted at
FF against 48 ps estimated, so the partition pins see the clock later than the
repair after the clock trees assumed. The routed repair ends these paths with
``Unable to repair all hold checks within margin``. A try that gave the clock
pins of the partitions 40 ps more hold uncertainty during the repair after the
clock trees changed nothing (the same 4,206 hold buffers), so it was taken out.
A hold ECO on the routed database now follows the routed repair
(``flow/bartin_frm/hold_eco.tcl``). Run on this database, it buffered 604
endpoints below 5 ps, routed them with no violation, and left none below 0 ps.

745 pins stay past their slew or load limit after the repair, most on nets
that cross a partition or an SRAM pair where no repeater can stand.
