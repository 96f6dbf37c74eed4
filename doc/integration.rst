Bartin-FRM integration notes
============================

Bartin-FRM is the OTUCn-M frame recovery block of the 800G coherent DSP, one
for each optical carrier. It sits between the FEC decoder on its south edge and
the client demapper on its north edge. It is delivered as one hard block,
``bartin_frm``, which contains eight hardened copies of the slice partition
``frm_slice`` and 16 SRAMs. Its behaviour at the ports is specified in
*Bartin-FRM interface*, and its design in *Bartin-FRM specification*.

The block is not signed off yet. The table of targets and measured results in
the README gives its state, and ``signoff/pending`` lists every open miss with
its figure. The views below are built from the best routed database at the
time, and each is valid only as far as that table says.

Views
-----

The Makefile builds every view from a clean checkout, into ``build/bartin_frm``
and ``build/frm_slice``. The chip needs only the top's views. Those of the
partition serve flat timing across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``bartin_frm``
     - ``frm_slice``
   * - GDS
     - the routed block with the partitions merged in
     - the routed partition
   * - LEF
     - abstract with pins, supply pins and obstructions
     - abstract used by the top
   * - Liberty
     - timing model at SS, TT and FF
     - timing model at SS, TT and FF, used by the top
   * - netlist
     - routed Verilog, scan chains stitched
     - routed Verilog, scan chains stitched
   * - SPEF
     - extracted parasitics (ASAP7 has one RC set)
     - extracted parasitics
   * - SDC
     - functional and shift modes
     - functional and shift modes

The kit gives ``fakeregfile_128x64`` as an abstract and a typical-corner
Liberty only. The top's GDS places the 16 SRAMs by name but holds no layout for
them, so the chip's memory layout must be merged in. Every timing figure
through an SRAM is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - port
     - frequency
     - edge
     - how to drive it
   * - ``core_clk``
     - 1.125 GHz
     - south, middle
     - from the chip PLL over the clock spine, whose last buffer is taken as
       ``BUFx8_ASAP7_75t_R``
   * - ``ring_clk``
     - 100 MHz
     - west
     - from the register ring, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz
     - south, middle
     - from the tester in shift and capture, held low in functional mode

``div2_clk`` and ``div4_clk`` are made inside the block from ``core_clk`` and
are not ports. The block's insertion delay at SS is budgeted at about 550 ps
for ``core_clk`` (595 ps at most) and about 595 ps for the divided clocks
(714 ps at most). The Liberty model carries the measured figure. The port
budgets count from the mean arrival of ``core_clk`` at the block's port
registers, so the chip's clock tree should balance that arrival against the
registers of the FEC decoder and the client demapper.

``scan_mode`` and ``scan_en`` are static and must both be 0 in functional mode.

Resets
------

``rst_n`` resets the core family and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, and either can be used alone. Every register but
the reset synchronizers and the divider counter has a synchronous reset, so a
reset takes effect only while its clock runs. ``rst_n`` should be held low for at least 16 ``core_clk`` cycles, which
covers the at most ten edges that the reset takes from the port to the
farthest register, with margin. ``ring_rst_n`` should be held low for at least
four ``ring_clk`` cycles.

Count the first ``core_clk`` rising edge after ``rst_n`` rises as edge 1. Every
core-family register is in reset up to edge 10, and the first ``fec_data_N``
word accepted is the one sampled at edge 11. The FEC decoder can send earlier
words, which are dropped. ``dense_valid`` stays low until words have passed the
alignment. After ``ring_rst_n`` rises, ``ring_in`` is first taken at the third
``ring_clk`` edge. After every ``rst_n`` the block reloads its configuration
from the ring registers by itself. What each reset does alone is given in
*Bartin-FRM interface*, section Resets.

Outline and pins
----------------

The outline is 601.8 by 104.2 um in the current floorplan (place_bartin_frm_1),
and it is fixed at RTL freeze. The LEF gives the exact outline and pin
positions. Pins are on M5 at the north and south edges and on M4 at the west
edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - ports
   * - south
     - ``fec_data_N`` and ``fec_valid_N`` in slice order, slice 0 at the west,
       with the scan bits of each slice's chains among them. ``core_clk``,
       ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en`` and the top's own
       scan bits at the middle.
   * - north
     - ``dense_data``, ``dense_valid``, ``dense_oh`` and ``dense_first`` along
       the middle third, grouped by lane, lane 0 at the west
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
   * - east
     - none

The block routes signals on M1 to M7 and its power mesh on M8 and M9 over its
whole area, so the chip cannot route signals across it.

Power
-----

The block is fed on M9 only under 73 bumps of 16 um, 45 for VDD and 28 for
VSS. Each rail's bumps stand on a 40 um square lattice, and every VSS bump sits
at the centre of a square of VDD bumps. The flow centres the lattice on the
die, so the positions below, measured from the block's south-west corner in
the floorplan of gds_bartin_frm_3, move if the outline changes.

.. list-table:: Bump positions
   :header-rows: 1
   :widths: 16 42 26 16

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 15.7 + 40i um, i = 0 to 14
     - 12.2, 52.2 and 92.2 um
     - 45
   * - VSS
     - 35.7 + 40i um, i = 0 to 13
     - 32.2 and 72.2 um
     - 28

The chip's bumps must land on these sites. The block's static IR drop is held
to 3% from the bumps inward (2.5% in the top and 0.5% in a partition), and the
chip's own drop to the bumps comes on top of that. On the workload the block
draws 200 mW at TT (gds_bartin_frm_3), of which each SRAM takes 6.2 mW in its
Liberty, and the drop analysis adds 1.5 mW to each SRAM.

.. list-table:: Measured power figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - static IR drop, ``frm_slice``
     - 0.5%
     - 0.18%
     - signoff_frm_slice_2
   * - power of one ``frm_slice`` on the workload
     -
     - 5.6 mW
     - signoff_frm_slice_2
   * - static IR drop, ``bartin_frm``
     - 2.5%
     - 2.13% (VDD), 1.84% (VSS)
     - gds_bartin_frm_3
   * - power of the block on the workload
     -
     - 200.1 mW
     - gds_bartin_frm_3

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - mode
     - ``scan_mode``, ``scan_en``
     - clocks
     - constraints, each level
   * - functional
     - 0, 0
     - ``core_clk``, ``div2_clk``, ``div4_clk``, ``ring_clk``
     - ``constraints/bartin_frm.func.sdc``, ``constraints/frm_slice.func.sdc``
   * - shift
     - 1, 1
     - ``scan_clk`` on every tree
     - ``constraints/bartin_frm.shift.sdc``,
       ``constraints/frm_slice.shift.sdc``
   * - capture
     - 1, 0
     - ``scan_clk`` on every tree
     - ``constraints/bartin_frm.capture.sdc``,
       ``constraints/frm_slice.capture.sdc``

.. list-table:: Port budgets at the block's boundary
   :header-rows: 1
   :widths: 40 60

   * - ports
     - budget
   * - ``fec_data_N``, ``fec_valid_N``
     - 355 ps input delay
   * - ``dense_*``
     - 400 ps output delay
   * - ``ring_in``, ``ring_out``
     - 5.0 ns input and output delay
   * - every input but the clocks
     - driven by a ``BUFx2_ASAP7_75t_R``
   * - every output
     - 10 fF load, about 50 um of wire and one input of the neighbouring block
   * - ``scan_in``, ``scan_out`` and the data ports, shift and capture modes
     - 2.0 ns input and output delay against ``scan_clk``

Crossing table
--------------

The crossing table of ``core_clk``, ``div2_clk`` and ``div4_clk`` is in
*Bartin-FRM specification*, section Clock crossings, and the generated
*Crossing table* repeats it with endpoint counts. It gives every path group
with its launch and capture edges and its worst setup and hold slack at each
corner, timed flat on the routed top of gds_bartin_frm_3. No path among these clocks has a
multicycle exception or is false-pathed. The crossings between ``ring_clk`` and
the core family are asynchronous and are bounded by a maximum delay in the
functional constraints.

Open items
----------

Until the block signs off, the following are known to be open.

* The top's electrical limits. Its second whole sign-off run (gds_bartin_frm_3)
  leaves 112 pins over the 320 ps slew limit at SS, on nets that the router
  takes round the crowded M6 over the SRAM pairs of slices 3 and 4, and 82
  ``scan_in`` ports that reach a partition pin or the first flop of a chain
  without a port buffer.
* The top's sign-off figures, which are recorded once a run signs off.
* The SRAM figures, which rest on a typical-only model and stay estimates.
