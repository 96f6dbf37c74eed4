Bartin-FRM integration notes
============================

Bartin-FRM is the OTUCn-M frame recovery block of the 800G coherent DSP, one
for each optical carrier. It takes up to eight OTUC slices from the FEC decoder
on its south edge and gives the dense stream to the client demapper on its
north edge. The chip receives it as one hard block, ``bartin_frm``, which holds
eight hardened copies of the slice partition ``frm_slice`` and 16 SRAMs. Its
behaviour at the ports and in the registers is given in *Bartin-FRM
interface*, and its design in *Bartin-FRM specification*.

Both levels, ``frm_slice`` and ``bartin_frm``, give SIGNOFF PASS in release_7,
the release run of version 1.1.1. It is one clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit 608904b from an empty build, and every
project check in it passes. The top's global route still ends
with overflow against the layer reserves (18 tracks at the end, 7 after the
repair's reroute), and detailed routing then closes with no violation. The
specification sets no target for this overflow. It is a figure of the flow's
routing margin and is listed in ``signoff/pending`` with the other open items.
The README's table of targets lists what is met. Every figure below names the
run that produced it, and all of them come from release_7. Both levels were
laid out anew for this release, so the partition's databases and its own
figures are new as well.

Hand-off views
--------------

``make handoff`` builds the views of each level from the routed databases and
the sign-off runs into ``build/handoff/bartin_frm/`` and
``build/handoff/frm_slice/``. The chip needs
only those of ``bartin_frm``. The partition's views are there for flat timing
across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed level, merged with the partition's layout at the top, with
       no layout for the SRAMs
   * - LEF
     - abstract with signal pins, supply pins and obstructions
   * - Liberty
     - timing models at SS, TT and FF, for the top one set in functional mode
       and one in the test modes (see below)
   * - netlist
     - routed Verilog with the scan chains stitched
   * - SPEF
     - the parasitics that the level's sign-off run extracted, one file for
       each of SS, TT and FF. The kit has one set of extraction rules, so the
       three files hold the same values.
   * - SDC
     - one file for each mode (functional, shift, capture)
   * - crossing table
     - the path groups among ``core_clk``, ``div2_clk`` and ``div4_clk``, with
       their edges and worst slack at each corner, timed flat on the netlists
       and parasitics of both sign-off runs

The kit gives ``fakeregfile_128x64`` as an abstract and a typical Liberty only.
The top's GDS places the 16 SRAMs by name but holds no layout for them, so the
chip must merge its own memory layout there before DRC and LVS.

Timing models
~~~~~~~~~~~~~

A Liberty model holds arcs only on the clocks that its SDC defines. The
functional SDC has no clock on ``scan_clk``, so the top comes with a second
model of each corner for the test modes. The chip loads the model of the mode
that it times.

.. list-table:: Timing models of ``bartin_frm``
   :header-rows: 1
   :widths: 30 22 22 26

   * - file
     - library
     - modes
     - arcs on
   * - ``bartin_frm_SS.lib``, ``_TT``, ``_FF``
     - ``bartin_frm_SS`` and so on
     - functional
     - ``core_clk``, ``ring_clk``
   * - ``bartin_frm_test_SS.lib``, ``_TT``, ``_FF``
     - ``bartin_frm_test_SS`` and so on
     - shift and capture
     - ``scan_clk``

One test model serves both shift and capture, because their SDCs define the
same clock, the same cut at the root muxes, the same port budgets and the same
reset bounds. They differ only in the value held on ``scan_en``. Every model
is written without the case analysis on the test pins, so ``scan_en`` and
``scan_mode`` keep setup and hold arcs on ``scan_clk``, and the chip can time
the switch of ``scan_en`` between shift and capture. The hand-off stops if the
two SDCs ever differ in more than their case analysis.

Each model is written from the final database in a session with one corner
loaded. The top's models read the parasitics of its sign-off run, the same
files as its SPEF view, so they time the wires that sign-off and flat timing
saw. The partition's models take the router's own extraction of its final
database. The SDC loses the driving cell of the clock ports, which would
otherwise count into every arc, and the partitions are timed by their own
model of the same corner. The arcs count the block's clock tree from the
clock port, so the insertion delay under Clocks is already in them. The
models carry timing only, with no internal or leakage power, and the
block's power is given under Power.

The partition's models serve all three modes at the top. Their arcs stand on
the partition's clock pins (``core_clk``, ``div2_clk``, ``div4_clk``,
``ring_clk``), and in shift and capture the root muxes put ``scan_clk`` on all
four, so the top's test model takes in the partition's scan arcs.

The SDC files are written from the final database as well. Each port budget
that counts from the mean clock arrival (see Clocks) is kept as a reference
pin, the clock pin of the register whose latency lies closest to that mean,
so the files read in any timer without the helper procedures that the
project's constraints use.

Outline and pins
----------------

The outline is 533.088 by 98.280 um (release_7), fixed at RTL freeze. From
south to north it holds a channel of 4.32 um, the row of eight partitions and
the north band of 41.19 um with the SRAMs. Pins stand on M5 at the south edge
and on M4 at the west edge. At the north edge they alternate between M5 and M7
in port order, about 0.09 um apart, so each layer holds a pin about every
0.18 um. Every pin keeps a free track of its own layer on both sides. The east
edge has no pin. The block routes signals up to M7 and its power mesh on M8
and M9 over the whole area, so the chip cannot route across it.

Positions are x from the south-west corner for the south and north edges and y
for the west edge, in um, from the final DEF of release_7. The LEF gives every
pin exactly.

.. list-table:: Pins of ``bartin_frm`` (release_7)
   :header-rows: 1
   :widths: 8 22 8 8 14 40

   * - edge
     - ports
     - count
     - layer
     - position
     - inside the block
   * - south
     - ``fec_data_N``, ``fec_valid_N``
     - 1,032
     - M5
     - below partition N, N = 0 from 29.8 to 66.2, then every 66.10
     - port buffer, then the input register at the south edge of
       partition N
   * - south
     - ``scan_in`` and ``scan_out`` bits 10N to 10N+9
     - 160
     - M5
     - below partition N, N = 0 from 12.4 to 59.4, then every 66.10
     - the first and last flop of the chains of partition N, each
       ``scan_in`` bit through a port buffer beside its pin
   * - south
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - 5
     - M5
     - 266.1 to 266.7
     - the clock root at the centre of the north band, except ``scan_en``,
       which drives the scan enable tree. Each has a port buffer.
   * - south
     - ``scan_in`` and ``scan_out`` bits 80 to 99
     - 40
     - M5
     - 264.6 to 269.5
     - the top's own chains, each ``scan_in`` bit through a port buffer
   * - north
     - ``dense_data``, ``dense_valid``, ``dense_oh``, ``dense_first``
     - 1,048
     - M5, M7
     - 220.4 to 313.3, between ``u_ram_3.u_bank_1`` and
       ``u_ram_4.u_bank_0``, lane 0 at the west
     - output registers beside the pins. In port order each lane's 128 data
       bits come first, then its valid, overhead and first bits, starting on
       M5. Each pin snaps to a track of its layer, so a pin can stand up to
       0.45 um west of the one before it.
   * - west
     - ``ring_clk``, ``ring_rst_n``
     - 2
     - M4
     - 59.1, 61.0
     - the ring tree and each ring node's reset synchronizer
   * - west
     - ``ring_in``, ``ring_out``
     - 18
     - M4
     - 63.0 to 78.7, 80.6 to 96.3
     - the top's ring node (``ring_in``), slice 7's ring node (``ring_out``)

The budgets below are those of the constraints and the sign-off limits. Input
and output delays count from the mean arrival of the clock at the block's
registers (see Clocks), so the chip's clock tree must balance the block's pins
against the registers of the FEC decoder and the client demapper with that
latency.

.. list-table:: Port budgets, drivers and loads
   :header-rows: 1
   :widths: 30 34 36

   * - ports
     - functional mode
     - shift and capture modes
   * - ``fec_data_N``, ``fec_valid_N``
     - input delay 355 ps max, 0 min, on ``core_clk``
     - input delay 2.0 ns max, 0 min, on ``scan_clk``
   * - ``dense_*``
     - output delay 400 ps max, 0 min, on ``core_clk``
     - output delay 2.0 ns on ``scan_clk``
   * - ``ring_in``, ``ring_out``
     - input and output delay 5.0 ns on ``ring_clk``
     - 2.0 ns on ``scan_clk``
   * - ``scan_in``
     - held at 0 by the chip
     - input delay 2.0 ns on ``scan_clk``
   * - ``scan_out``
     - 888.9 ps maximum delay, read by nothing
     - output delay 2.0 ns on ``scan_clk``
   * - ``rst_n``
     - 888.9 ps maximum delay to the synchronizer, removal not timed
     - 5.0 ns maximum delay, held high
   * - ``ring_rst_n``
     - 5.0 ns maximum delay to every ring node, removal not timed
     - 5.0 ns maximum delay, held high
   * - every input but the clocks
     - driven by a ``BUFx2_ASAP7_75t_R``
     - as functional
   * - ``core_clk``, ``ring_clk``, ``scan_clk``
     - driven by a ``BUFx8_ASAP7_75t_R``, the last buffer of the chip's
       clock spine
     - as functional
   * - every output
     - 10 fF, about 50 um of wire and one input of the neighbouring block
     - as functional

Clocks
------

``core_clk`` enters at x = 266.6 um on the south edge. A port buffer at the pin
drives it north in the channel between partitions 3 and 4 to the clock root at
the centre of the north band, where a scan mux and the divider's two clock
gates make ``div2_clk`` and ``div4_clk``. Three matched spines carry the three
clocks along the band to every partition. ``scan_clk`` enters beside
``core_clk`` and reaches the same root, where the muxes put it on every tree in
the test modes. ``ring_clk`` enters on the west edge and runs along the band,
with a repeater every 60 um, to the ring mux at the root.

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 14 16 70

   * - port
     - frequency
     - use
   * - ``core_clk``
     - 1.125 GHz
     - core family in functional mode, from the chip PLL
   * - ``ring_clk``
     - 100 MHz
     - register ring in functional mode, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz at most
     - every tree in shift and capture, held low in functional mode

The insertion delay is the latency from the block's clock pin to its
registers. The sign-off run gives the mean arrival, from which the port budgets
count. The earliest and latest sinks come from ``make check-insertion-delay``
and ``make check-clock-skew``, timed flat over both levels at SS.

.. list-table:: Insertion delay of ``bartin_frm``
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``core_clk`` mean arrival at the registers
     - 422.7 ps
     - 294.2 ps
     - 222.3 ps
     - release_7
   * - ``ring_clk`` mean arrival at the registers
     - 473.9 ps
     - 341.6 ps
     - 266.5 ps
     - release_7
   * - ``scan_clk`` mean arrival at the registers, shift and capture
     - 455.7 ps
     - 316.9 ps
     - 238.9 ps
     - release_7
   * - ``core_clk`` earliest and latest sink, nominal
     - 414.8, 461.2 ps
     -
     -
     - release_7
   * - ``core_clk`` latest sink with 5% derate (limit 595 ps)
     - 498.5 ps
     -
     -
     - release_7
   * - ``ring_clk`` earliest and latest sink, nominal
     - 459.7, 485.8 ps
     -
     -
     - release_7

The latest ``core_clk`` sink is an SRAM clock pin (``u_ram_0.u_bank_0``), so
that figure rests on the SRAM's typical view. The latest partition flop, in
``u_slice_3``, comes 16.6 ps earlier (444.6 ps nominal, 482.7 ps with the
derate). For flat timing, the partition's own latency from its clock pins is
below.

.. list-table:: Mean arrival at the registers of ``frm_slice`` from its pins
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - clock
     - SS
     - TT
     - FF
     - run
   * - ``core_clk``
     - 170.3 ps
     - 120.3 ps
     - 92.3 ps
     - release_7
   * - ``ring_clk``
     - 64.4 ps
     - 45.5 ps
     - 35.0 ps
     - release_7
   * - ``scan_clk``, shift and capture
     - 164.5 ps
     - 115.2 ps
     - 87.8 ps
     - release_7

Resets
------

``rst_n`` resets the core family and ``ring_rst_n`` the register ring. Both are
active low and asynchronous at the ports, the block synchronizes their release,
and either can be used alone. Every register but the reset synchronizers and
the divider counter resets synchronously, so a reset takes effect only while
its clock runs.

At power-up the chip starts ``core_clk`` and ``ring_clk`` with both resets
low, ``scan_mode`` and ``scan_en`` at 0 and ``scan_clk`` low. It holds
``rst_n`` low for at least 16 ``core_clk`` cycles and ``ring_rst_n`` low for at
least 4 ``ring_clk`` cycles, and may release them in either order.

After ``rst_n`` rises the block reloads its configuration from the ring
registers by itself, and STATUS.CONFIG_VALID of the top node rises when the
load is done. The edge at which the first input word is taken, the first ring
cycle that takes a symbol, and what each reset keeps are given in *Bartin-FRM
interface*, section Resets. The FEC decoder may send words earlier, and they are
dropped.

``ring_rst_n`` returns SLICE_ENABLE and the slot map to their reset values
(every slice and every slot), while the datapath goes on with the configuration
it last loaded. The ring master must therefore write the configuration again
after a ring reset, before the next APPLY or the next ``rst_n``.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - mode
     - ``scan_mode``, ``scan_en``
     - the chip holds
     - constraints
   * - functional
     - 0, 0
     - ``core_clk`` and ``ring_clk`` running, ``scan_clk`` low, every
       ``scan_in`` bit at 0
     - ``constraints/bartin_frm.func.sdc``
   * - shift
     - 1, 1
     - ``scan_clk`` from the tester, ``core_clk`` and ``ring_clk`` low, both
       resets high
     - ``constraints/bartin_frm.shift.sdc``
   * - capture
     - 1, 0
     - as in shift
     - ``constraints/bartin_frm.capture.sdc``

``scan_mode`` and ``scan_en`` are static within a mode. The root muxes that
choose between the functional clocks and ``scan_clk`` have no glitch
protection, so ``scan_mode`` may change only while ``core_clk``, ``ring_clk``
and ``scan_clk`` are all stopped low. After a test, both resets must be applied
before functional traffic, because the flops hold scan data.

In the test modes the divider's clock gates pass every ``scan_clk`` pulse, so
every domain shifts and captures on each pulse. The paths between the ring tree
and the core trees are then synchronous and fully timed, while in functional
mode they are asynchronous and bounded by a maximum delay. The partition has
SDC of the same three modes (``constraints/frm_slice.*.sdc``), which the
hand-off copies beside its views.

Sign-off times every mode at SS, TT and FF, each level with its own
parasitics, and the top with the partitions by their models. Shift and
capture give the same worst slacks.

.. list-table:: Worst slack at sign-off
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``frm_slice`` setup, functional
     - 283.5 ps
     - 323.4 ps
     - 332.3 ps
     - release_7
   * - ``frm_slice`` setup, shift and capture
     - 4,601.4 ps
     - 4,668.4 ps
     - 4,704.0 ps
     - release_7
   * - ``frm_slice`` hold, every mode
     - 21.40 ps
     - 12.55 ps
     - 5.65 ps
     - release_7
   * - ``bartin_frm`` setup, functional
     - 29.8 ps
     - 188.2 ps
     - 256.0 ps
     - release_7
   * - ``bartin_frm`` setup, shift and capture
     - 4,193.3 ps
     - 4,455.1 ps
     - 4,603.2 ps
     - release_7
   * - ``bartin_frm`` hold, functional
     - 21.15 ps
     - 10.83 ps
     - 3.20 ps
     - release_7
   * - ``bartin_frm`` hold, shift and capture
     - 9.25 ps
     - 7.19 ps
     - 3.19 ps
     - release_7
   * - both levels flat, setup, functional
     - 29.8 ps
     -
     - 243.9 ps
     - release_7
   * - both levels flat, setup, shift and capture
     - 4,132.2 ps
     -
     - 4,569.1 ps
     - release_7
   * - both levels flat, hold, functional
     - 21.2 ps
     -
     - 3.2 ps
     - release_7
   * - both levels flat, hold, shift and capture
     - 9.5 ps
     -
     - 3.2 ps
     - release_7

The flat figures come from ``make check-flat-timing``, which times the netlists
and parasitics of both sign-off runs at SS and FF. The worst hold path at FF
in functional mode, in sign-off and flat alike, runs from
``u_skew_write_7.write_data[21]`` to a write data pin of ``u_ram_7.u_bank_0``
(3.2 ps), so it rests on the SRAM's typical view. Flat timing finds the same
path closest in shift and capture. There sign-off's closest hold path at FF
(3.19 ps) runs instead from the port ``fec_data_3[23]`` to the partition pin
``u_slice_3/in_data[23]``, where the top sees the partition only through its
model.

Crossing table
--------------

The crossings among ``core_clk``, ``div2_clk`` and ``div4_clk`` are inside the
block and need nothing from the chip. The hand-off's crossing table gives every
path group with its launch and capture edges, endpoint count and worst setup
and hold slack at SS, TT and FF, timed flat on the netlists and parasitics of
the sign-off runs that it ships with. *Crossing table* is the same table timed
on release_7. No path among these clocks has a multicycle exception or
a false path.

.. list-table:: Closest path groups
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - value
     - run
   * - every group, worst setup slack
     - 30 ps, ``core_clk`` to ``core_clk`` at SS
     - release_7
   * - every group, worst hold slack
     - 3 ps, ``core_clk`` to ``core_clk`` at FF
     - release_7

Power
-----

The block has one supply domain, VDD and VSS. Its mesh is M8 and M9 straps
2.0 um wide over the whole die, with via stacks down to the partitions' M5
straps, to M5 straps over the SRAMs and to the top's own rows. The timing
corners are SS at 0.63 V and 100 C, TT and FF, and the drop analysis runs at
TT at 0.7 V.

The block is fed on M9 only, under 65 bumps of 16 um. Each rail's bumps stand on
a 40 um square lattice, and every VSS bump sits at the centre of a square of
VDD bumps. The flow centres the lattice on the die, so the positions move if
the outline changes. The chip's bumps must land on these sites.

.. list-table:: Bump sites, centres from the south-west corner (release_7)
   :header-rows: 1
   :widths: 12 40 32 16

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 16.544 + 40i um, i = 0 to 12
     - 9.140, 49.140 and 89.140 um
     - 39
   * - VSS
     - 36.544 + 40i um, i = 0 to 12
     - 29.140 and 69.140 um
     - 26

Each bump feeds the two M9 straps of its rail under its pad, at three points
along the pad's height. After every new floorplan, ``make
feed-points-bartin_frm`` writes these 234 VDD and 156 VSS feed points into
``signoff/bartin_frm.feed_points.toml``, and the bump list into
``build/bartin_frm/feed_points.bumps.csv``.

The static drop from the bumps inward is held to 3% of the rail. The chip's
own drop to the bumps comes on top of that.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - share
     - measured
     - run
   * - ``frm_slice``, from its M5 straps
     - 0.5%
     - 0.30%
     - release_7
   * - ``bartin_frm``, from the bumps to the partition pins and its own cells
     - 2.5%
     - 1.73% VDD, 2.24% VSS
     - release_7

.. list-table:: Power at TT on the saturating workload
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - value
     - run
   * - ``bartin_frm``, whole block
     - 196.4 mW
     - release_7
   * - the 16 SRAMs in that figure, from their typical Liberty
     - 99.3 mW (6.2 mW each)
     - release_7
   * - SRAM power added in the drop analysis
     - 1.5 mW each
     - release_7
   * - ``frm_slice`` alone
     - 5.2 mW
     - release_7

The drop analysis thus draws about 11 mA a rail from each SRAM.

Scan
----

The whole block has full scan, and each chain holds the flops of one level
only. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` shows its last flop.
The reset synchronizers and the divider counter are on no chain. A chain passes
from one clock tree to another only through a lockup latch, which adds no shift
cycle, so a chain's length in ``scan_clk`` cycles is its flop count. The
longest chain has 415 flops, so a full load takes 415 cycles, 4.15 us at
100 MHz.

.. list-table:: Chains (``scan_chains.rpt`` of each level)
   :header-rows: 1
   :widths: 26 30 14 30

   * - ``scan_in``, ``scan_out`` bits
     - chain
     - flops
     - run
   * - 10s + k, s = 0 to 7, k = 0 to 3 and 5 to 8
     - chain k of ``u_slice_s``
     - 274
     - release_7
   * - 10s + k, s = 0 to 7, k = 4, 9
     - chain k of ``u_slice_s``
     - 275
     - release_7
   * - 80 + k, k = 0 to 18 even
     - chain k of the top
     - 414
     - release_7
   * - 80 + k, k = 1 to 19 odd
     - chain k of the top
     - 415
     - release_7

.. list-table:: Chains by level
   :header-rows: 1
   :widths: 20 16 20 24 20

   * - level
     - chains
     - flops
     - lockup latches
     - run
   * - ``frm_slice``, each copy
     - 10
     - 2,742
     - 13 (3 on chain 0, 2 on chain 1, 1 on each other)
     - release_7
   * - ``bartin_frm``, own logic
     - 20
     - 8,290
     - 14
     - release_7
   * - whole block
     - 100
     - 30,226
     - 118
     - release_7

Register ring
-------------

The ring enters at ``ring_in`` on the west edge, passes the top's node in the
north band, then each partition from its west pin to its east pin in slice
order, and returns along the band to ``ring_out`` on the west edge. Each node
delays a symbol by one ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - hop
     - node
     - ID register
     - ring cycles from ``ring_in`` to its output
   * - 0
     - ``u_ring_node``, the top
     - 0xBF01
     - 1
   * - 1 to 8
     - ``u_slice_0`` to ``u_slice_7``
     - 0x5C01
     - 2 to 9
   * -
     - ``ring_out``
     -
     - 9

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - why it is an estimate
   * - every timing figure through an SRAM, and the insertion delay at its
       clock pins
     - the kit gives ``fakeregfile_128x64`` a typical Liberty only. Sign-off
       times it at SS, TT and FF with twice the cells' derate (10% early and
       late).
   * - SRAM power and the block's power
     - 6.2 mW an SRAM from the typical Liberty on the workload's activity, and
       1.5 mW an SRAM added in the drop analysis, neither measured on a real
       memory
   * - IR drop at the SRAMs
     - rests on the SRAM power above. The worst VDD drop is at
       ``u_ram_4.u_bank_0``, and the worst VSS drop at
       ``u_ram_3.u_bank_1``.
   * - DRC and LVS of the SRAM sites
     - the block's GDS has no layout for the SRAMs

Open items
----------

The top's sign-off timing in release_7 finds no pin over the slew limit (320 ps
at SS, 227 ps at TT and FF) in any mode. Every ``scan_in`` bit and
``scan_mode`` drives a single port buffer beside its pin, and flat timing of
both levels meets setup and hold in every mode (see Modes).

The top's sign-off run of release_7 passes (SIGNOFF PASS, 29 checks), with
the figures above. The items that remain open stand in ``signoff/pending``,
each with its figure: the top's global-route overflow against the layer
reserves, two equivalent partition mutants and a reset fault that the bench
cannot reach. At the columns of the centre SRAM pairs the crossing wires take
55.4% and 64.1% of the free tracks (``make check-columns``, release_7), but M6
over the SRAMs is at 95 and 93% of its own, so an ECO that crosses a centre
pair should take M6 over partitions 3 and 4. No scan chain ends on a
synchronizer's first stage.
