Bartin-FRM specification
========================

Bartin-FRM recovers a sub-rated OTUCn-M signal of up to eight 100G slices after
the FEC decoder of an 800G coherent DSP. Each slice is framed, aligned and
checked in its own partition, ``frm_slice``. The top level, ``bartin_frm``,
deskews the slices in SRAM, reads them together on a common multiframe
boundary, drops the tributary slots that the slot map does not keep, and packs
the remaining 16-byte words in slice order into a dense output of up to eight
words a core cycle. We build it in ASAP7 for a 1.125 GHz core clock at SS
(0.63 V, 100 C) as eight hardened copies of ``frm_slice`` under the top, with 16
SRAMs and about 195,000 instances in all.

What is seen at the ports and in the registers is specified in *Bartin-FRM
interface*, which the testbench and the reference model follow. This document
says how the design meets it. The limits quoted here are those locked for
sign-off.

Frame format
------------

An OTUC frame after FEC decoding is 4 rows of 3824 bytes. The block sees it as
956 words of 16 bytes at the input and as 478 words of 32 bytes after the
gearbox. The first 16-byte word of each row (frame words 0, 239, 478 and 717) is
row overhead. Row 1 carries FAS, MFAS and the SM BIP-8, and row 4 carries the
OMFI that numbers the 20-frame OPU multiframe. The other 952 words are payload
and carry 20 tributary slots of 16-byte words. Because 952 mod 20 is 12, the
slot pattern restarts only with the OPU multiframe, and payload word n of the
frame with OMFI k belongs to slot (12k + n) mod 20. This follows the OPUC
tributary slot structure of ITU-T G.709/Y.1331. Byte order, field positions and
slot-map bits are given in *Bartin-FRM interface*, sections Frame format and
Tributary slots.

Two properties of the format shape the design. OMFI arrives at frame word 717,
long after the keep decisions for the first payload words of its frame, so the
top works from a predicted OMFI. And frame words 239 and 717 have odd numbers,
so after alignment the overhead of rows 2 and 4 is the upper half of a 32-byte
word. There the BIP-8 mask leaves out bytes 16 to 29 and takes bytes 30 and 31.

Slice partition
---------------

Each ``frm_slice`` takes one 16-byte word a core cycle, widens it to 32 bytes
at half rate, finds and holds frame and multiframe alignment at any of the 32
byte offsets, and returns aligned frame words at core rate with a frame-start
mark and a lock flag. Row overhead stays in the stream and also goes to a
quarter-rate checker for BIP-8 and lock status.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - unit
     - clock
     - work
   * - ``u_gearbox`` (``slice_gearbox``)
     - ``core_clk`` to ``div2_clk``
     - input register at the south edge, a 4-entry word buffer, and pairs of
       16-byte words out as one 32-byte word each ``div2_clk`` cycle
   * - ``u_framer`` (``slice_framer``)
     - ``div2_clk``
     - FAS search at all 32 offsets over a two-word window, HUNT, PRESYNC and
       SYNC, MFAS tracking, loss of input
   * - ``u_aligner`` (``slice_aligner``)
     - ``div2_clk``
     - 32-way byte shift in two stages, frame position counter
   * - ``u_oh_extract`` (``slice_oh_extract``)
     - ``div2_clk``
     - row overhead capture from either half of a 32-byte word, BIP-8 over the
       OPU area, MFAS and OMFI
   * - ``u_checker`` (``slice_checker``)
     - ``div4_clk``
     - BIP-8 compare, error and slip counters, OOF, LOF and LOM status
   * - ``u_out_fifo`` (``slice_out_fifo``)
     - ``div2_clk`` to ``core_clk``
     - FIFO_DEPTH entries of 32 bytes, read as 16-byte words, output register
       at the north edge
   * - ``u_ring_node`` (``slice_ring_node``)
     - ``ring_clk``, core side on ``div4_clk``
     - slice registers and counter snapshots

Every data port of the partition is registered inside it on ``core_clk`` or
``ring_clk``, so no port carries divided-clock data. The synchronous crossings
are the gearbox (``core_clk`` to ``div2_clk``), the output FIFO (``div2_clk``
to ``core_clk``) and the overhead path into the checker (``div2_clk`` to
``div4_clk``). They are timed as ordinary paths (see Clock crossings). The ring
node crosses between ``ring_clk`` and ``div4_clk`` by a four-phase request and
acknowledge through bit synchronizers.

FIFO_DEPTH is 4 as planned, within the 2 to 6 entries that the requirements
allow, and the first synthesis fixes it. It is set in ``frm_slice`` and never
overridden from the top, so all eight copies are one hardened partition.

Data flows from south to north inside the partition. The input register sits
at the south edge above the ``in_data`` pins, the framer and aligner in the
middle, and the output FIFO just below the output registers at the north edge.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - unit
     - work
   * - ``u_clock_root`` (``frm_clock_root``)
     - scan clock muxes, the divider for ``div2_clk`` and ``div4_clk``, the
       reset release, root buffers
   * - ``u_skew_write_0`` to ``u_skew_write_7`` (``skew_write``)
     - write register and pointer, and the frame-start record (address, MFAS,
       predicted OMFI, words written since the frame start) of one slice
   * - ``u_ram_0`` to ``u_ram_7`` (``frm_skew_ram``)
     - two ``fakeregfile_128x64``, ``u_bank_0`` for bits 63:0 and ``u_bank_1``
       for bits 127:64, so 128 words of 16 bytes a slice
   * - ``u_skew_read`` (``skew_read``)
     - active set, alignment and join windows, common read pointer, frame-start,
       MFAS and OMFI checks, STARVED
   * - ``u_slot_mask`` (``slot_mask``)
     - common payload counter, keep masks and counts one cycle ahead
   * - ``u_group_west``, ``u_group_east`` (``compact_group``)
     - four slices packed into four lanes with a count of 0 to 4
   * - ``u_merge`` (``compact_merge``)
     - both groups merged into eight lanes with a count of 0 to 8
   * - ``u_rotate`` (``compact_rotate``)
     - rotation by the lane pointer, lane valids, pointer update
   * - ``u_ring_node`` (``top_ring_node``)
     - enables, slot map, control, status and counters
   * - ``frm_reset_sync``, ``frm_reset_pipe``, ``frm_sync``
     - reset synchronizers, reset retiming registers, bit synchronizers

Each slice's output word is registered beside its SRAM pair and written into
the SRAM at the next edge. Only data goes into the SRAM. The frame-start mark,
MFAS and OMFI go into the slice's frame-start record instead. The read pointers
and the read decision sit at the centre of the north band, and each slice's
write pointer reaches them through one register, which can only understate a
fill. All active slices are read together, one word each a cycle, whenever
every one of them holds a word that is already in its SRAM. The rules for the
active set, the alignment and join windows and the checks at each frame start
are given in *Bartin-FRM interface*, sections Active set and alignment and
Reads and checks.

The keep mask of a read depends only on the common frame position, the
predicted OMFI and the slot map, never on the data. So ``u_slot_mask``
computes the masks and counts one cycle ahead, and the single-cycle loop of the
compaction holds only the 3-bit lane pointer.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 8 18 26 48

   * - edge
     - register
     - where
     - work
   * - 0
     - read address
     - beside each SRAM pair
     - read address and enable, sent out from the centre one cycle earlier,
       with the keep bits of this read
   * - 1
     - SRAM
     - SRAM
     - the SRAM takes the address
   * - 2
     - read data
     - beside each SRAM pair
     - read data register
   * - 3
     - group
     - middle of each half
     - each group of four slices packed into four lanes, count 0 to 4
   * - 4
     - merge
     - centre
     - eight lanes, count 0 to 8
   * - 5
     - rotate
     - centre
     - rotation by the lane pointer, lane valids, pointer advanced by the count
   * - 6
     - dense output
     - north edge, middle third
     - output registers beside their pins

Every kept word reaches the dense output register exactly 6 core cycles after
its read address is registered, which is the specification's limit. No word
waits for others to fill a beat. An assertion in the top's RTL checks the
latency of every word. In the saturating workload (every input valid every
cycle, all 160 slots kept) the output carries 8 words of 128 bits every
1.125 GHz cycle, which is 1152 Gb/s against the 842 Gb/s of a fully used OTUC8.

Skew and fill
~~~~~~~~~~~~~

The skew buffer holds 128 words, but the read side sees each write pointer one
cycle late, and a read decided at the centre reaches the SRAM two edges later.
Up to three more words can therefore be written between the fill that the
centre sees and the read of the oldest word. We put the STARVED and overflow
threshold at a seen fill of 125 words, so that at most 125 + 3 = 128 words are
held when the oldest one is read, and no unread word of an active slice is ever
overwritten. An alignment or join window closes once an arrived slice has
written more than 120 words after its MFAS 0 frame start, which leaves room for
the writes that land before the first read reaches the SRAM. The skew that the
block supports is therefore 120 words, about 107 ns at one word a cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 40 20

   * - clock
     - frequency
     - period
     - source
     - setup uncertainty
   * - ``core_clk``
     - 1.125 GHz
     - 0.8889 ns
     - chip PLL on the clock spine, middle of the south edge
     - 25 ps
   * - ``div2_clk``
     - 562.5 MHz
     - 1.7778 ns
     - clock gate at the clock root
     - 40 ps
   * - ``div4_clk``
     - 281.25 MHz
     - 3.5556 ns
     - clock gate at the clock root
     - 75 ps
   * - ``ring_clk``
     - 100 MHz
     - 10 ns
     - west edge, asynchronous to the others
     - 200 ps
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - middle of the south edge, test modes only
     - 200 ps

Hold uncertainty is 8 ps on every clock.

Clock root and divider
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and runs north in the
channel between partitions 3 and 4 to the clock root at the centre of the north
band. The root holds the scan muxes (``u_core_mux`` for the core family,
``u_ring_mux`` for the ring), a 2-bit divider counter on ``core_clk`` and two
clock gates, ``u_div2_gate`` and ``u_div4_gate``, each an
``ICGx2_ASAP7_75t_R`` named ``u_icg``. The counter drives the gates' enables,
so ``div2_clk`` passes every second ``core_clk`` pulse and ``div4_clk`` every
fourth. The generated clocks are defined on the gates' output pins with the
master's edges, ``-edges {1 2 5}`` for ``div2_clk`` and ``-edges {1 2 9}`` for
``div4_clk``. Both rise with a ``core_clk`` rising edge and stay high for half a
core period.

Because the divided clocks are ``core_clk`` through one gate, ``core_clk``
needs no matching delay, and the divided clocks lag it by one gate, about
45 ps at SS. The test enable of the divider's gates is ``scan_mode``, so they
pass every pulse in both test modes. Functional clock gates take ``scan_en`` as
their test enable.

Three matched spines run east and west along the band from the root and
deliver ``core_clk``, ``div2_clk`` and ``div4_clk`` to the clock pins at the
middle of each partition's north edge. Each partition builds its three trees to
one target latency. Its functional constraints give ``div2_clk`` and
``div4_clk`` a source latency relative to ``core_clk``, which covers the gate's
delay and the mismatch between the spines at each corner.

.. list-table:: Lag of the divided clocks at the partition pins
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - clock gate
     - spine mismatch
     - source latency
   * - SS
     - 30 to 49 ps
     - 15 ps either way
     - 15 to 64 ps
   * - TT
     - 21 to 34 ps
     - 10 ps either way
     - 11 to 44 ps
   * - FF
     - 16 to 24 ps
     - 8 ps either way
     - 8 to 32 ps

Where several corners are timed in one session, the whole range of 8 to 64 ps
applies. The top's measured arrival of the divided clocks at each partition's
pins, relative to ``core_clk``, must lie within the range of its corner.

Note that every partition's input registers are port registers of the top's
``fec_data_N`` inputs. The spines must therefore deliver ``core_clk`` to the
eight partitions matched within the sign-off port-skew window, as well as
within 100 ps across the hierarchy.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay budget at SS
   :header-rows: 1
   :widths: 52 24 24

   * - segment
     - ``core_clk``
     - ``div2_clk``, ``div4_clk``
   * - port buffer and the run north to the root
     - 50 ps
     - 50 ps
   * - scan mux
     - 54 ps
     - 54 ps
   * - root driver
     - 44 ps
     - 44 ps
   * - divider clock gate
     -
     - 45 ps
   * - spine to the farthest partition's pins
     - 200 ps
     - 200 ps
   * - tree inside the partition
     - 200 ps
     - 200 ps
   * - total
     - 548 ps
     - 593 ps
   * - limit
     - 595 ps
     - 714 ps

The root takes about 150 ps, the spine 200 ps and the partition 200 ps, so
``core_clk`` reaches its flops at about 550 ps against 595 ps, and the divided
clocks at about 595 ps against 714 ps. The limits hold at every flop,
partitions included.

At a crossing register pair the divided clock arrives at most 64 ps after
``core_clk`` at the partition's pins, and the partition's own trees may add up
to 36 ps of mismatch, which keeps every pair within the 100 ps limit. Within
the top each domain is held to 80 ps of skew, and across the hierarchy to
100 ps.

.. list-table:: Measured clock figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - insertion delay, ``core_clk``, worst flop
     - 595 ps
     - to be measured
     -
   * - insertion delay, ``div2_clk``, worst flop
     - 714 ps
     - to be measured
     -
   * - insertion delay, ``div4_clk``, worst flop
     - 714 ps
     - to be measured
     -
   * - divided clocks after ``core_clk`` at partition pins
     - 8 to 64 ps
     - to be measured
     -
   * - skew between ``core_clk`` and a divided clock, worst crossing pair
     - 100 ps
     - to be measured
     -
   * - skew within the top, worst domain
     - 80 ps
     - to be measured
     -
   * - skew across the hierarchy
     - 100 ps
     - to be measured
     -

Resets
~~~~~~

``rst_n`` resets the core family (``core_clk``, ``div2_clk`` and
``div4_clk``), and ``ring_rst_n`` resets the ring domain. Both are active low
and asynchronous at the top's ports. Every register except the reset
synchronizers and the divider counter uses a synchronous reset, because ASAP7
scan flops have none. While the root's internal reset is active, both divider
gates pass every ``core_clk`` pulse, so every synchronous reset sees edges. The
divider counter is held at 0 in reset and counts from the release.

The release is timed so that every core-family register of both levels leaves
reset on one edge at which both divided clocks rise. Count the first
``core_clk`` rising edge after ``rst_n`` rises as edge 1.

.. list-table:: Release of ``rst_n``
   :header-rows: 1
   :widths: 16 84

   * - edge
     - event
   * - 1 and 2
     - the root's two-flop synchronizer (asynchronous assertion) takes the
       release
   * - 3 to 6
     - four retiming registers at the root, whose output is released after
       edge 6
   * - 7 to 10
     - each partition's reset passes two retiming registers at the top
       (``frm_reset_pipe``, placed beside the partition) and two inside
       ``frm_slice``, and the top's own logic passes four retiming registers
   * - 10
     - the last edge at which any core-family register is in reset
   * - 11
     - the first active edge, ``div2_clk`` and ``div4_clk`` both rise, and the
       first ``fec_data_N`` word is sampled. From here ``div2_clk`` rises at
       every second edge and ``div4_clk`` at every fourth.

Each ring node, in the top and in every partition, has its own two-flop
synchronizer for ``ring_rst_n`` on ``ring_clk``, and ``ring_in`` is first taken
at the third ``ring_clk`` edge after ``ring_rst_n`` rises. What each reset does
alone, and how requests meet a domain in reset, is given in *Bartin-FRM
interface*, sections Resets and Apply and snapshot.

``ring_clk`` enters at the west edge and has its own tree through the top's
ring node and all eight partitions. The ring runs from ``ring_in`` through the
top's node, then slices 0 to 7 (each partition's ``ring_in`` on its west edge
and ``ring_out`` on its east edge), and returns over the band to ``ring_out``.

Floorplan
---------

The outline is about 6:1, about 720 by 115 um as a first estimate, and it is
fixed at RTL freeze. From south to north it holds a south channel of 5 um, one
row of eight partitions 71 um tall and a north band of 39 um, so
5 + 71 + 39 = 115 um. Along the row there are eight partitions 84 um wide and
seven channels of about 4 um, so 8 x 84 + 7 x 4 = 700 um, plus a margin at
each end. The floorplan script derives the exact outline from the partition's
abstract.

Partition size
~~~~~~~~~~~~~~

Each partition's core is sized so that its final routed utilization (cells,
taps, clock tree and repair buffers, without fill) is the specification's 58%.
The synthesized area is the starting point, and the growth after synthesis is
estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - synthesized area of about 22,000 instances (about 3,800 flops, about
       0.12 um\ :sup:`2` an instance on average)
     - about 2,700 um\ :sup:`2`
   * - scan flops (``SDFHx1`` 0.365 um\ :sup:`2` for ``DFFHQNx1``
       0.292 um\ :sup:`2`, 3,800 x 0.073)
     - +277 um\ :sup:`2`, about +10%
   * - clock tree, repair and hold buffers
     - +8% to +24%
   * - growth over the synthesized area
     - 1.19 to 1.36, taken as 1.28
   * - core area at 58%
     - 1.28 x 2,700 / 0.58 = 5,960 um\ :sup:`2`
   * - outline
     - 84 x 71 um = 5,964 um\ :sup:`2`, 263 rows of 0.27 um

The first full pass measures the real growth, and the outline is corrected
before RTL freeze if it misses. Sized from the synthesized area alone, at 74 by
63 um, a partition would have routed at 69% to 79%.

Channels and the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand in one row above the south channel, slice 0 at the west,
all in R0, with channels of about 4 um and never more than 10 um between them.
The south channel holds the top's input port buffers and the ``core_clk``
entry. ``fec_data_N`` pins sit directly below partition N, and its ``in_data``
pins directly above them.

The north band holds the 16 SRAMs. A ``fakeregfile_128x64`` is 8.36 by
33.6 um, with every signal pin on M4 along one long edge. The SRAMs stand
upright, so the band is 33.6 um plus about 2.7 um above and below, 39 um in
all. Each slice's pair, 16.72 um wide, stands over the middle of its partition
above its ``out_data`` pins, with ``u_bank_0`` at the west in R0 and
``u_bank_1`` at the east in MY. Their pin edges face outward, to rows on both
sides of the pair that hold the write, address and read registers and the hold
buffers that the SRAM inputs need. The write registers sit between the SRAM
pins and the partition's ``out_data`` pins, about 20 um apart.

The pairs of slices 3 and 4 are the exception. They stand at the outer ends of
their columns, slice 3's at the west end of partition 3 and slice 4's at the
east end of partition 4. The two partitions span 84 + 4 + 84 = 172 um, so
172 - 2 x 16.72 = 138 um lie between these pairs, about 120 um after the rows
of their registers. That space at the centre holds the clock root, the read
control, the merge and rotate steps and the output registers. The group steps sit at the
middle of each half (about x = 180 and 540 um), and the dense output registers
lie along the middle third of the north edge.

Routing and pins
~~~~~~~~~~~~~~~~

Partitions route on M1 to M5, and the top on M1 to M7. The top's long buses run
east and west on M6 over the partitions and the band, and north and south on
M7. M8 and M9 carry power. Pins are placed by interface.

.. list-table:: Pins of ``bartin_frm``
   :header-rows: 1
   :widths: 12 60 28

   * - edge
     - pins
     - count
   * - south
     - ``fec_data_N`` and ``fec_valid_N`` below partition N, west to east,
       with the ``scan_in`` and ``scan_out`` bits of slice N's chains among
       them. ``core_clk``, ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
       and the top's own chains at the middle.
     - 1,237 over 720 um
   * - north
     - ``dense_data``, ``dense_valid``, ``dense_oh`` and ``dense_first`` along
       the middle third, grouped by lane, lane 0 at the west
     - 1,048 over 240 um
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
     - 20
   * - east
     - none
     -

.. list-table:: Pins of ``frm_slice``
   :header-rows: 1
   :widths: 12 60 28

   * - edge
     - pins
     - count
   * - south
     - ``in_data``, ``in_valid``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 151 over 84 um
   * - north
     - ``out_data``, ``out_valid``, ``out_sof``, ``out_locked``, ``rst_n``,
       and ``core_clk``, ``div2_clk`` and ``div4_clk`` at the middle
     - 135 over 84 um
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - 11
   * - east
     - ``ring_out``
     - 9

Pins are on M5 at the north and south edges and on M4 at the west edge. Each
pin keeps the tracks on both sides of it free. The densest edge is the top's
north edge, with a pin every 0.23 um, which is one pin in about five M5 tracks
(0.048 um pitch), so the pins fit with room to spare. The top's south pins that
feed one partition pin stand directly below it.

Power grid
----------

``frm_slice`` has M1 and M2 followpins on its rows and M5 straps over them, and
the M5 straps are its supply pins. The top has an M8 and M9 mesh over the whole
die, with via stacks down to each partition's M5 straps, to M5 straps over the
SRAMs (whose supply pins are M4), and to the rails of the top's own rows. The
stacks through M6 and M7 are placed where they leave the compaction buses their
tracks.

The top is fed on M9 only over pad-sized areas where the chip's bumps land,
never over every strap. Each rail has feed areas 12 um square on a 40 um pitch,
in three rows at y = 17.5, 57.5 and 97.5 um. VDD areas are centred at
x = 10 + 40i um and VSS areas at x = 30 + 40i um, as far as the outline
reaches, which at a width of 720 um gives 18 of each rail in a row and 54 in
all. Three rows on 40 um fit the 115 um height, with the outer rows closer to
the edges than half a pitch.

The pitch follows from the drop in the mesh. At the estimated 1.8 W/mm\ :sup:`2`
the block draws about 150 mW, which is about 240 mA a rail at 0.63 V or about
4.4 mA an area. For a uniform load on a sheet fed over areas of radius a on a
square pitch p, the worst drop grows with b\ :sup:`2` ln(b/a) -
(b\ :sup:`2` - a\ :sup:`2`)/2, where b = p/sqrt(pi). Point feeds (a via stack,
a of about 1 um) on 50 um give 2,261 um\ :sup:`2` in this expression, and
*Bartin-FRM design review* (finding 9) puts their drop at about 3%. Areas
12 um square (a = 6.8 um) on 40 um give 382 um\ :sup:`2`, about a sixth of
that, so about 0.5% in the mesh. The via stacks, the straps over the SRAMs and
the top's own rails share the rest of the top's 2.5%.

The 3% static drop is split between the levels because their drops add. A
partition, fed over its whole M5 straps, keeps 0.5%, and the top keeps 2.5%
from the feed areas to the partition pins and its own cells. Each SRAM counts
1.5 mW in the top's analysis, 24 mW for the sixteen.

.. list-table:: Measured static IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - limit
     - measured
     - run
   * - ``frm_slice``
     - 0.5%
     - to be measured
     -
   * - ``bartin_frm``
     - 2.5%
     - to be measured
     -

Test
----

The whole block has full scan with ASAP7 scan flops. The flops are swapped
after the floorplan and stitched by location after the first global placement.
Every chain holds at most 500 flops of one partition or of the top. A partition
has about 3,800 flops in 10 chains (about 380 each, room for 5,000), and the
top has up to about 7,900 in 20 chains (about 395 each, room for 10,000). The
reset synchronizers and the divider counter are the only registers outside the
chains.

.. list-table:: Scan ports of ``bartin_frm``
   :header-rows: 1
   :widths: 30 70

   * - bits of ``scan_in``, ``scan_out``
     - chain
   * - 10s + k, for s = 0 to 7, k = 0 to 9
     - chain k of ``u_slice_s``, on that partition's ``scan_in[k]`` and
       ``scan_out[k]``
   * - 80 to 99
     - the top's own 20 chains

In both test modes the root muxes put ``scan_clk`` on every tree and the
divider's gates pass every pulse. Shift is ``scan_mode`` = 1 and ``scan_en`` =
1, and capture is ``scan_mode`` = 1 and ``scan_en`` = 0, so in capture every
domain captures on each ``scan_clk`` pulse whatever the divider counter holds
(*Bartin-FRM interface*, section Test modes). The trees still differ in
insertion delay, so a chain passes from one tree to another (``core_clk``,
``div2_clk``, ``div4_clk`` or ``ring_clk``) only through a lockup latch, and no
chain ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree of
its own.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - item
     - figure
     - derivation
   * - ``fec_data_N``, ``fec_valid_N`` input delay
     - 355 ps
     - the specification's limit, with the first register in the partition at
       its south edge
   * - ``in_data``, ``in_valid`` input delay of ``frm_slice``
     - 400 ps
     - 355 ps plus 45 ps for the top's port buffer and about 10 um of wire
       below the partition at SS, leaving the partition 889 - 400 - 25 = 464 ps
       to its first register
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_locked`` output delay of
       ``frm_slice``
     - 400 ps
     - The top's write registers sit beside the SRAM pair, about 20 um above
       the pins. The 400 ps cover the top's buffers, that wire, the registers'
       setup and the write logic behind ``out_valid`` and ``out_sof``. The
       partition keeps 889 - 400 - 25 = 464 ps for its output register and pin
       buffer.
   * - ``rst_n`` input delay of ``frm_slice``
     - 300 ps
     - from the top's last retiming register, placed beside the partition's
       north edge
   * - ``dense_*`` output delay
     - 400 ps
     - the specification's limit, with the register beside its pin, which
       leaves 889 - 400 - 25 = 464 ps for its clock-to-output and the pin
       buffer
   * - ring ports, both levels
     - 5.0 ns in and out
     - the specification's limit at the top, and between partitions, where a
       hop crosses one 4 um channel, half of the 10 ns period on each side
   * - scan ports and data ports in shift mode, both levels
     - 2.0 ns in and out
     - from the tester, against the 10 ns ``scan_clk`` period
   * - setup uncertainty
     - 25, 40, 75, 200, 200 ps
     - ``core_clk``, ``div2_clk``, ``div4_clk``, ``ring_clk``, ``scan_clk``
   * - hold uncertainty
     - 8 ps
     - every clock
   * - OCV
     - 5%, 10% on SRAMs
     - early and late on cells and nets, and 10% on the SRAMs, which have a
       typical view only (every figure through them is an estimate)
   * - insertion delay
     - 595 ps, 714 ps
     - ``core_clk``, divided clocks, partitions included (see Insertion delay
       and skew)
   * - skew
     - 80, 100, 100 ps
     - per domain within the top, across the hierarchy, between ``core_clk``
       and a divided clock at every crossing pair
   * - partition utilization
     - 58%
     - routed, without fill, with channels of at most 10 um
   * - SLVT
     - at most 25%
     - share of the cells at each level
   * - static IR drop
     - 0.5% + 2.5%
     - partition and top, 3% in all
   * - latency
     - 6 cycles
     - from the read address register to the dense output register

Clock crossings
---------------

Every path group among ``core_clk``, ``div2_clk`` and ``div4_clk`` is timed
with the relationship that follows from the generated clocks' waveforms. With
T = 0.8889 ns, all three rise together at time 0, ``div2_clk`` rises again at
2T and ``div4_clk`` at 4T. The setup check of a group takes the latest launch
edge before the earliest capture edge that follows it, and the hold check
compares equal edges. The budget below subtracts the capture clock's setup
uncertainty. No multicycle exception is planned, and none of these paths is
false-pathed.

.. list-table:: Crossing table, relationships
   :header-rows: 1
   :widths: 22 14 14 16 16 18

   * - launch to capture
     - launch edge
     - capture edge
     - setup relation
     - setup budget
     - hold relation
   * - ``core_clk`` to ``core_clk``
     - 0
     - T
     - 0.889 ns
     - 0.864 ns
     - 0
   * - ``core_clk`` to ``div2_clk``
     - T
     - 2T
     - 0.889 ns
     - 0.849 ns
     - 0
   * - ``core_clk`` to ``div4_clk``
     - 3T
     - 4T
     - 0.889 ns
     - 0.814 ns
     - 0
   * - ``div2_clk`` to ``core_clk``
     - 0
     - T
     - 0.889 ns
     - 0.864 ns
     - 0
   * - ``div2_clk`` to ``div2_clk``
     - 0
     - 2T
     - 1.778 ns
     - 1.738 ns
     - 0
   * - ``div2_clk`` to ``div4_clk``
     - 2T
     - 4T
     - 1.778 ns
     - 1.703 ns
     - 0
   * - ``div4_clk`` to ``core_clk``
     - 0
     - T
     - 0.889 ns
     - 0.864 ns
     - 0
   * - ``div4_clk`` to ``div2_clk``
     - 0
     - 2T
     - 1.778 ns
     - 1.738 ns
     - 0
   * - ``div4_clk`` to ``div4_clk``
     - 0
     - 4T
     - 3.556 ns
     - 3.481 ns
     - 0

The divided clocks lag ``core_clk`` by 8 to 64 ps at the partition pins. That
lag adds to the setup budget of a path into a divided clock and takes from a
path out of one, and it works the other way for hold, so paths into a divided
clock, such as the gearbox's, carry the largest hold requirement. Crossings
between ``ring_clk`` and the core family are asynchronous. Each passes a
two-flop synchronizer or is data held under a four-phase handshake, and the
constraints bound it to one core period, so that held data settles before its
synchronized qualifier takes it. They are not part of this table.

The slacks are filled for every corner from the sign-off runs of both levels.
A group with no paths is reported as empty.

.. list-table:: Crossing table, worst slack by corner
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 18

   * - launch to capture
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
     - run
   * - ``core_clk`` to ``core_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``core_clk`` to ``div2_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``core_clk`` to ``div4_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div2_clk`` to ``core_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div2_clk`` to ``div2_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div2_clk`` to ``div4_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div4_clk`` to ``core_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div4_clk`` to ``div2_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -
   * - ``div4_clk`` to ``div4_clk``
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     - to be measured
     -

Size
----

All cell counts are estimates until the first synthesis recounts them.

.. list-table:: Estimates
   :header-rows: 1
   :widths: 30 25 45

   * - level
     - instances
     - basis
   * - ``frm_slice``
     - about 22,000
     - about 3,800 flops, FIFO_DEPTH 4
   * - ``bartin_frm`` own logic
     - 19,000 to 30,000
     - about 7,900 flops, 14,000 mux cells of the compaction, port buffers and
       SRAM hold buffers
   * - whole block
     - about 195,000
     - eight partitions and the top, with 16 SRAMs

.. list-table:: Measured size
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan
     - measured
     - run
   * - ``frm_slice`` synthesized instances
     - 22,000
     - to be measured
     -
   * - ``frm_slice`` flops
     - 3,800
     - to be measured
     -
   * - ``frm_slice`` synthesized area
     - 2,700 um\ :sup:`2`
     - to be measured
     -
   * - FIFO_DEPTH
     - 4
     - to be measured
     -
   * - ``frm_slice`` growth over synthesized area
     - 1.28
     - to be measured
     -
   * - ``frm_slice`` routed utilization
     - 58%
     - to be measured
     -
   * - ``bartin_frm`` synthesized instances, own logic
     - 19,000
     - to be measured
     -
   * - ``bartin_frm`` flops, own logic
     - 7,900
     - to be measured
     -
   * - instances in all
     - 195,000
     - to be measured
     -
   * - SLVT share, each level
     - at most 25%
     - to be measured
     -
   * - dense throughput, saturating workload
     - at least 842 Gb/s
     - to be measured
     -

Verification
------------

The top-level testbench checks the dense output word by word against the
reference model. Its runs are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it shows
   * - ``test=offsets``
     - every one of the 32 byte offsets, in four rounds of eight slices with a
       loss of input between rounds, and no BIP error at any offset
   * - ``test=omfi``
     - one kept slot in a stream that starts at OMFI 10, read across OMFI 0 and
       MFAS 0
   * - ``test=slotmaps``
     - a scattered map from the start, then all slots and none applied in
       mid-traffic
   * - ``test=skew``
     - a skew of 120 words aligns, and 128 and 130 words are refused for the
       late slice with SKEW_ERROR
   * - ``test=relock``
     - one slice loses frame alignment and another loses its input, the others
       keep running, and both rejoin at MFAS 0
   * - ``test=resets``
     - the ring reset alone and the core reset alone, each in mid-traffic, with
       a transfer in the first cycle after each release
   * - ``test=ring``
     - every node, hop addressing, protocol errors and requests that meet
   * - ``test=workload``
     - the saturating workload, its throughput, and the activity for power

A separate simulation shows that ``div2_clk`` and ``div4_clk`` start in phase
with ``core_clk`` after reset as seen at every partition's pins.

Risks
-----

The compaction draws words from all eight slices along the full 720 um of a
block only 115 um tall. Its only single-cycle loop is the 3-bit lane pointer
and its adder at the centre, because the counts arrive a cycle ahead. But that
pointer selects the rotation of 1024 bits, so its fanout of about 3,000 mux
selects across the centre is the part to watch. If the first pass shows the
select tree too slow, the pointer register is duplicated in the RTL for each
group of lanes.

The latency from read address to dense output is fixed at 6 cycles, so wire
transport cannot be pipelined away. The longest stages are the address from the
centre to the outermost SRAM pairs (about 310 um), the read data from an outer
pair to its group step (about 130 um) and the group to the merge at the centre
(about 180 um), each within one 889 ps cycle on M6 with repeaters. The SRAM's
read takes 218 ps in its typical model, 240 ps with the 10% derate.

Every partition crosses between ``div2_clk`` and ``core_clk`` in the gearbox
and the output FIFO, and into ``div4_clk`` for the overhead. The three clocks
must stay matched over the block's length while meeting the insertion-delay
cap. The one-gate lag of the divided clocks is designed in and constrained at
the partition's pins, and the crossing-skew and insertion-delay figures come
from the first full pass.

Answers to the second review
----------------------------

A slice whose input stops no longer halts the others. After 64 cycles without
a word the framer declares loss of input, and ``out_locked`` falls within
8 cycles, so the slice leaves the active set. Before that, if the stopped slice
is empty while another active slice has a seen fill of 125 words, the empty
slice leaves the active set as STARVED. Either way the other slices keep
running.

Overflow is caught in time although the centre sees write pointers a cycle late
and its read address reaches the SRAM two edges later. The threshold is a seen
fill of 125, so at most three more writes land before the read takes the
oldest word, and 125 + 3 = 128. The usable skew is 120 words.

The partitions are no longer timed with the divided clocks in phase with
``core_clk`` at their pins. Their constraints give ``div2_clk`` and
``div4_clk`` a minimum and maximum source latency relative to ``core_clk``
(8 to 64 ps over the three corners), which covers the divider's gate and the
mismatch between the spines, and the top's measured pin skew is checked
against that range.

OMFI arrives at word 717, after the slot masks of the frame need it, so the
masks use the predicted OMFI (the previous frame's plus one, mod 20). It is
valid before alignment, because alignment needs a valid prediction. The
received OMFI is checked against it at word 717, and a mismatch raises
MISALIGN and removes the slice from the active set.

A slice that locks late can join. A slice that is enabled and locked but not
active is a candidate. While there is a candidate, the read side stops before
each frame start with MFAS 0, and the candidate joins if its own MFAS 0 frame
start arrives within 120 words. The active slices keep running through the
join, delayed by at most the window.

Scan capture is defined as ``scan_mode`` = 1 and ``scan_en`` = 0. The
divider's gates take their test enable from ``scan_mode``, so they pass every
``scan_clk`` pulse in capture as in shift, and no domain depends on the
divider counter's state. The ring and core trees both carry ``scan_clk`` in
capture but are not balanced against each other, so the paths between them
need a capture-mode timing check. That check is open and is planned with the
first full pass.
