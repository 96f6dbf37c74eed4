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
SRAMs.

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

FIFO_DEPTH is 2, the depth that the function needs. The write side writes at
most one 32-byte word a ``div2_clk`` cycle, and the read side takes every
entry from the core edge after its write and drains it in two ``core_clk``
cycles, so an entry is rewritten no earlier than two ``div2_clk`` cycles after
its write, by which time both its halves have been read. No more than two
entries ever hold data, and a deeper FIFO would only add flops and clock load.
The depth is set in ``frm_slice`` and never overridden from the top, so all
eight copies are one hardened partition.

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

Each frame-start record carries a predicted OMFI, the previous frame's plus one
(mod 20). The prediction ends when the slice's lock falls, and it carries on
only when a frame start follows the previous frame's last word. A slice that
dropped frames is therefore not flagged MISALIGN at its first OMFI after it
locks again. ``test=relock`` found this case.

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
overwritten. An alignment or join window closes once an arrived or active slice
has written more than W words after its MFAS 0 frame start, where W is the
skew window of register SKEW_WINDOW, 120 words after reset. The register holds
no more than 120 (a write of 121 to 127 sets 120), so every window closes by
the time an arrived slice has written 121 words after its frame start, which
leaves room for the writes that land before the first read reaches the SRAM.
The skew that the block supports is therefore W words, at most 120, about
107 ns at one word a cycle. A narrower W bounds the stop of the dense output at
a join, for a client whose store is shallower, to W + 3 core cycles counted from
the cycle in which the active slices' MFAS 0 frame-start words are in, so a
pause of their inputs just before those words adds to the stop. A narrower W
also raises SKEW_ERROR for a slice on the wrong carrier as soon as the real skew
allows.

Both compares with W are made where they do not lengthen the read decision,
the single-cycle loop at the centre. The count of words after each slice's
frame start is compared with W as the read side takes its copy of the write
side's record, and a count past W is held at 255 in that copy. The decision's
own compare with 120 then gives the result for W, and its zero test of the
count is unchanged, so that part of the decision is the one of release 1.1.
The join's compare with W is made beside the copy: the read side registers,
for each slice, whether its count is past W. At a join the reads of the active
slices wait one word before their MFAS 0 frame start, so once that frame start
is seen a fill of W + 2 is a count of W + 1, and the flag closes the join
window where a fill of W + 2 would. Before it is seen, the copy still holds the
previous frame start, whose count stopped at 255 a frame of 956 words later,
so a count of 255 sets no flag. A count seen during a join stays below 122.
Since W is at most 120, a fill of 122 is a count past W as well, so the
decision keeps its own compare with 122, and the registered flag only widens
its flag that a window closes, by one gate. W itself reaches the
read side from the core copy in the top's ring node, on ``core_clk``.

A join window takes a staying slice's MFAS 0 frame start as seen when the read
side's copy of its frame-start record shows MFAS 0, which happens in the same
cycle as a seen fill of 1. Until every staying slice shows it, the window keeps
no arrival and does not close on arrivals, so a candidate ahead of the active
slices is judged by the words it has written once they reach the join, not
before a pause of their inputs. The term comes from registers and meets the
close condition beside the registered arrival flags, ahead of the fill
compares, so the read decision gains no logic level.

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

Hold uncertainty is 8 ps on every clock. Inside a partition the crossing paths
among the core family take more of both (see Clock root and divider).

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
one target latency. The divided clocks reach those pins later than
``core_clk`` by the gate's delay and the mismatch between the spines, which
vary with the corner.

.. list-table:: Lag of the divided clocks at the partition pins
   :header-rows: 1
   :widths: 16 17 17 17 16 17

   * - corner
     - clock gate
     - spine mismatch
     - lag
     - source latency
     - added uncertainty
   * - SS
     - 30 to 49 ps
     - 15 ps either way
     - 15 to 64 ps
     - 40 ps
     - 25 ps
   * - TT
     - 21 to 34 ps
     - 10 ps either way
     - 11 to 44 ps
     - 28 ps
     - 17 ps
   * - FF
     - 16 to 24 ps
     - 8 ps either way
     - 8 to 32 ps
     - 20 ps
     - 12 ps
   * - all three
     -
     -
     - 8 to 64 ps
     - 36 ps
     - 28 ps

The partition's functional constraints give ``div2_clk`` and ``div4_clk`` one
source latency at the middle of the lag range of the corner. The half range is
added to the setup and hold uncertainty of the crossing paths among
``core_clk``, ``div2_clk`` and ``div4_clk`` only, and paths within one clock
keep the uncertainty of the clock table. The flow times several corners in one
session and uses the last row.

We first gave the divided clocks a minimum and a maximum source latency. The
timer then also set launch and capture of one divided clock up to 56 ps apart.
As recorded in *Trial placement of frm_slice*, 3,314 ``div2_clk`` paths failed
hold at FF with ideal clocks, and a trial clock tree took 1,862 hold buffers.

The top's measured arrival of the divided clocks at each partition's pins,
relative to ``core_clk``, must lie within the lag range of its corner.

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
   * - insertion delay, ``core_clk``, latest sink
     - 595 ps
     - 498.5 ps (``u_ram_0.u_bank_0`` clock pin)
     - release_7
   * - insertion delay, ``div2_clk``, latest flop
     - 714 ps
     - 518.4 ps
     - release_7
   * - insertion delay, ``div4_clk``, latest flop
     - 714 ps
     - 517.3 ps
     - release_7
   * - clock latency of the tree inside ``frm_slice``
     - 200 ps budget
     - 210.0 ps, over its share of the budget, within the limits above
     - release_7
   * - divided clocks after ``core_clk`` at partition pins, SS
     - 15 to 64 ps
     - 32.8 to 33.0 ps (``div2_clk``), 33.4 to 37.3 ps (``div4_clk``),
       placement parasitics
     - release_7
   * - skew between ``core_clk`` and a divided clock, worst crossing pair
     - 100 ps
     - 42.6 ps (``core_clk`` to ``div4_clk``)
     - release_7
   * - skew within the top, worst domain
     - 80 ps
     - 46.4 ps (``core_clk``)
     - release_7
   * - skew across the hierarchy
     - 100 ps
     - 46.4 ps (``core_clk``)
     - release_7

The figures of release_7 come from ``make check-insertion-delay`` and
``make check-clock-skew``, flat at SS on both levels' final netlists and the
parasitics of their sign-off runs. The lag of the divided clocks is the
clock-tree step's report on placement parasitics, and the partition's tree
latency is the clock figure of its sign-off run. The SRAM has a typical view
only, so its clock pins' figures are estimates.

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

The outline is 533.1 by 98.3 um (5.4:1), on the partition of 62.05 by
52.77 um that passes its sign-off. From south to north it holds a south
channel of 4.32 um, one row of eight partitions and a north band of 41.19 um,
so 4.32 + 52.77 + 41.19 = 98.28 um. Along the row the partitions stand at a
pitch of 66.10 um with channels of 4.04 um, plus a margin of about 4 um at each
end. The floorplan script derives the exact outline from the partition's
abstract.

RTL freeze
~~~~~~~~~~

The RTL is frozen, as the README states, with this outline. The partition's
routed cells without fill (registers, logic, clock gates, clock tree, hold
buffers and taps) take 1,724.6 um\ :sup:`2` of its 59.9 by 50.5 um core
(3,023.6 um\ :sup:`2`), which is 57.0%, in release_7. The core margin brings
the partition to 62.05 by 52.77 um, and the die of 533.1 by 98.3 um follows
from eight of them and the SRAM band. A later RTL change needs a reason from a
report, a review row or a failing test, and its commit names it.

Partition size
~~~~~~~~~~~~~~

Each partition's core is sized so that its routed utilization (cells, taps,
clock tree and repair buffers, without fill) is the specification's 58%. The
plan took about 2,700 um\ :sup:`2` of synthesized area and a growth of 1.28
after synthesis (scan flops about +10%, clock tree, repair and hold buffers
+8% to +24%), for a partition of 84 by 71 um. Synthesis gave much less area.
The growth measured on routed passes sets the core: with the two-entry output
FIFO it is 1.33 to 1.37, the more the more hold buffers the repair needs, and
cores sized for 42.4, 42.7 and 43.0% after synthesis routed at 57.1, 57.0 and
58.9%. The flow sizes the core for 42.7%.

.. list-table:: Partition size
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan
     - measured
     - run
   * - synthesized area
     - 2,700 um\ :sup:`2`
     - 1,294.4 um\ :sup:`2`
     - release_7
   * - area without fill, routed
     - 3,456 um\ :sup:`2`
     - 1,724.6 um\ :sup:`2`
     - release_7
   * - growth over synthesized area
     - 1.28
     - 1.33
     - release_7
   * - partition outline
     - 84 x 71 um
     - 62.05 x 52.77 um
     - release_7
   * - routed utilization
     - 58%
     - 57.0%
     - release_7

Channels and the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand in one row above the south channel, slice 0 at the west,
all in R0, with channels of 4.0 um and never more than 10 um between them.
The south channel holds the top's input port buffers and the ``core_clk``
entry. ``fec_data_N`` pins sit directly below partition N, and its ``in_data``
pins directly above them.

The north band holds the 16 SRAMs. A ``fakeregfile_128x64`` is 8.36 by 33.6 um,
with every signal pin on M4 along one long edge. The SRAMs stand upright in the
41.19 um of the band, 2.04 um below the north edge, which leaves a strip of
5.55 um under them for the write registers. Each slice's pair, 16.72 um wide,
is centred over its partition above its ``out_data`` pins, with ``u_bank_0`` at
the west in R0, pins facing west, and ``u_bank_1`` at the east in MY, pins
facing east. Their pin edges thus face outward, to rows on both sides of the
pair that hold the write, address and read registers and the hold buffers that
the SRAM inputs need. The write registers sit between the SRAM pins and the
partition's ``out_data`` pins, about 20 um apart.

The pairs of slices 3 and 4 are the exception. They stand at the outer ends of
their columns, slice 3's at the west end of partition 3 and slice 4's at the
east end of partition 4, and leave 94.7 um free between them. The space holds
the clock root, where the middle channel meets the band, the read control, the
merge and rotate steps and the dense output registers along the north edge.
Each group step sits in a region midway between the pair of slice 2 (or 5) and
the centre pair, clear of every partition's pins.

Over an SRAM only M6 runs east and west. About 490 M6 tracks pass over a pair
and about 370 more in the strips below and above it, and everything between the
west half and the centre crosses pair 3 (the east half pair 4). The group
step's 512 lane bits to the merge are the largest share. The dense pins
therefore stand only between the centre pairs, so that no lane of the rotate
crosses them, and the nets that still go round a pair or over a partition,
where no repeater can stand, are buffered on global-route parasitics before
detailed routing. A soft strip 1.5 um wide beside every SRAM pin column stays
free of cells, so that the pins can leave on M2 and M4. *Bartin-FRM design
review* (rows 22 to 25) and the run record route_bartin_frm_5 give the cases
and the counts.

The strips below and above the centre pairs are kept for those wires. No cell
stands in them, and the keep-out reaches 3 um past the pair on either side, so
slice 3's and slice 4's write registers and hold buffers stand beside the pin
walls and the repeaters of the crossing nets stand in the band clear of the
strips' mouths. Before this, the repair on global-route parasitics put about
380 buffers for the crossing nets into the strip under pair 3, and their pins
took the M2 and M4 tracks that the wires needed. A crossing net then runs at
least 22.7 um without a repeater. The longest seen ran 190 um over partitions 2
and 3 with a slew of about 154 ps at SS, against the limit of 320 ps. The read
control's region is drawn at a density of 0.35, 13.9 um wide, because at 0.5
its registers lined up along its east edge beside the M5 straps' via stacks and
the global route overflowed there. The global route is not timing-driven, since
critical nets kept their short ways through the crowded columns, and the
repairs on global-route and routed parasitics close timing afterwards. The run
record route_bartin_frm_7 and rows 26 to 35 of the design review give the
counts.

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
     - 1,237 over 516.5 um
   * - north
     - ``dense_data``, ``dense_valid``, ``dense_oh`` and ``dense_first``
       between the centre SRAM pairs, grouped by lane, lane 0 at the west
     - 1,048 over 92.9 um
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
     - 151 over 60.5 um
   * - north
     - ``out_data``, ``out_valid``, ``out_sof``, ``out_locked``, ``rst_n``,
       and ``core_clk``, ``div2_clk`` and ``div4_clk`` among them
     - 135 over 34.8 um
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - 11
   * - east
     - ``ring_out``
     - 9

Pins are on M5 at the south edge, on M5 and M7 in turn at the north edge, and
on M4 at the west edge. Each pin keeps the tracks on both sides of it free. The
top's north edge has a pin about every 0.09 um, so each of M5 (0.048 um pitch)
and M7 (0.064 um pitch) holds one about every 0.18 um. The top's south pins that
feed one partition pin stand directly below it, and every scan input and
``scan_mode`` has a port buffer beside its pin.

Power grid
----------

``frm_slice`` has M1 and M2 followpins on its rows and M5 straps over them, and
the M5 straps are its supply pins. The top has M8 and M9 straps 2.0 um wide
(the widest that the two layers allow) over the whole die, with via stacks down
to each partition's M5 straps, to M5 straps over the SRAMs (whose supply pins
are M4), and to M5 straps over the rails of the top's own rows. The stacks
from M8 to a partition's straps and to the top's own straps are limited to two
rows of cuts, which leaves the compaction buses their M6 tracks. The stacks
over the SRAMs have four rows, because each SRAM draws about 11 mA a rail
through some fifteen of them, and with two rows the stacks alone dropped 1.5%.
The top's M5 straps stop 0.5 um short of each partition, so that the data
pins on its north and south edges keep their M5 tracks.

The top is fed on M9 only under the chip's bumps, never over every strap. There
are 65 bumps of 16 um in all, 39 VDD and 26 VSS. Each rail's bumps stand on a
40 um square lattice, with every VSS bump at the centre of a square of VDD
bumps. The lattice is centred on the die, which puts VDD bumps in three rows
(y = 9.1, 49.1 and 89.1 um) and VSS bumps in two (29.1 and 69.1 um), so each
rail has a row in the north band. Every M9
strap of the bump's rail under a bump takes three feed points along the bump's
height, kept to the strap where it ends under the pad. The positions are given
in *Bartin-FRM integration notes*, section Power.

At the estimated 1.8 W/mm\ :sup:`2` the block draws about 150 mW, which is
about 240 mA a rail at 0.63 V. For a uniform load on a sheet fed over areas of
radius a on a square pitch p, the worst drop grows with
b\ :sup:`2` ln(b/a) - (b\ :sup:`2` - a\ :sup:`2`)/2, where b = p/sqrt(pi).
Point feeds (a via stack, a of about 1 um) on 50 um give 2,260 um\ :sup:`2` in
this expression, and *Bartin-FRM design review* (finding 9) puts their drop at
about 3%. Bumps 16 um square (a = 9.0 um) on 50 um give 550 um\ :sup:`2`, and
on 40 um 254 um\ :sup:`2`, about a ninth of the point feeds. The first routed
tops were fed on 50 um with no VDD row in the north band, and their SRAMs
dropped 4.5% on VDD (gds_bartin_frm_2), so the lattice was tightened to the
40 um that the plan allows at most 50.

The 3% static drop is split between the levels because their drops add. A
partition, fed over its whole M5 straps, keeps 0.5%, and the top keeps 2.5%
from the bumps to the partition pins and its own cells. Each SRAM counts at
least 1.5 mW in the top's analysis. Its Liberty gives 6.2 mW at the workload,
and the analysis draws about 11 mA a rail from each SRAM, which matches that
and the 1.5 mW added for it at 0.7 V.

.. list-table:: Measured static IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - limit
     - measured
     - run
   * - ``frm_slice``
     - 0.5%
     - 0.30%
     - release_7
   * - ``bartin_frm``, VDD
     - 2.5%
     - 1.73%, at ``u_ram_4.u_bank_0``
     - release_7
   * - ``bartin_frm``, VSS
     - 2.5%
     - 2.24%, at ``u_ram_3.u_bank_1``
     - release_7

On the workload's activity a partition draws 5.2 mW (release_7). The whole block
draws 196.4 mW at TT on the workload (release_7).

Test
----

The whole block has full scan with ASAP7 scan flops. The flops are swapped
after the floorplan and stitched by location after the first global placement.
Every chain holds at most 500 flops of one partition or of the top. The reset
synchronizers and the divider counter are the only registers outside the
chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 40 20

   * - level
     - chains
     - flops a chain
     - run
   * - ``frm_slice``
     - 10
     - 274 to 275, with 13 ``DLLx1`` lockup latches
     - release_7
   * - ``bartin_frm``
     - 20
     - 414 to 415, with 14 lockup latches between clock trees
     - release_7

A shift simulation passes a pattern through every chain of the routed
partition. A second one shifts all 100 chains of the routed top at once, with
the routed partition netlist in each of the eight instances and each level's
own typical delays, and checks the length and data of every chain at
``scan_out``.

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
``div2_clk``, ``div4_clk`` or ``ring_clk``) only through a lockup latch, and
neither a chain nor the part of it on one tree ends on a synchronizer's first
stage, which would feed the next scan input or lockup latch straight from a
possibly metastable flop. ``scan_en`` gets a buffer tree of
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
       hop crosses one 4.0 um channel, half of the 10 ns period on each side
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
clock, such as the gearbox's, carry the largest hold requirement. A partition
times the lag as the middle of its corner's range, and the half range comes off
both the setup and the hold margin of every crossing path (25 ps at SS).
Crossings between ``ring_clk`` and the core family are asynchronous. Each passes a
two-flop synchronizer or is data held under a four-phase handshake, and the
constraints bound it to one core period, so that held data settles before its
synchronized qualifier takes it. They are not part of this table.

The slacks, in ns, come from ``make check-crossing-table``, flat on both
levels' final netlists with the parasitics of their sign-off runs, and the
generated *Crossing table* gives them with their endpoint counts. A group with
no paths is reported as empty.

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
     - 0.030
     - 0.021
     - 0.168
     - 0.011
     - 0.244
     - 0.003
     - release_7
   * - ``core_clk`` to ``div2_clk``
     - 0.281
     - 0.096
     - 0.317
     - 0.067
     - 0.337
     - 0.043
     - release_7
   * - ``core_clk`` to ``div4_clk``
     - 0.348
     - 0.110
     - 0.497
     - 0.077
     - 0.577
     - 0.058
     - release_7
   * - ``div2_clk`` to ``core_clk``
     - 0.343
     - 0.064
     - 0.518
     - 0.036
     - 0.613
     - 0.020
     - release_7
   * - ``div2_clk`` to ``div2_clk``
     - 0.315
     - 0.026
     - 0.344
     - 0.014
     - 0.360
     - 0.009
     - release_7
   * - ``div2_clk`` to ``div4_clk``
     - 1.063
     - 0.054
     - 1.122
     - 0.030
     - 1.153
     - 0.019
     - release_7
   * - ``div4_clk`` to ``core_clk``
     - empty
     - empty
     - empty
     - empty
     - empty
     - empty
     - release_7
   * - ``div4_clk`` to ``div2_clk``
     - empty
     - empty
     - empty
     - empty
     - empty
     - empty
     - release_7
   * - ``div4_clk`` to ``div4_clk``
     - 0.276
     - 0.040
     - 0.305
     - 0.022
     - 0.322
     - 0.011
     - release_7

The partition's sign-off run in release_7 gives the worst slacks over all its
paths, which are below.

.. list-table:: Measured timing of ``frm_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - setup slack at SS, worst path
     - 0 ps
     - +283.5 ps
     - release_7
   * - hold slack, worst path (shift and capture modes at FF)
     - 0 ps
     - +5.6 ps
     - release_7

Size
----

The slice partition came out at about a third of its planned size. Synthesis
gives ``frm_slice`` 7,724 instances with FIFO_DEPTH at 2, against the plan's
22,000. Its 2,744 registers are those of the planned 3,800 less the FIFO
entries that the function does not need, so the gap lies in the combinational
logic. The plan allowed about 18,000 logic cells, and synthesis maps the FAS
search, the two-stage byte shift, the BIP-8 trees and the FIFO read mux into
about 5,000. ASAP7's complex AO and OA cells absorb much of that logic, and the
shift is a tree of muxes between registered stages. No function was cut and
none was padded to reach the planned count.

Each FIFO entry costs about 300 to 470 instances, as the sweep below shows. It
ran flow synthesis on an earlier RTL, so its figure at 2 entries differs from
the final count.

.. list-table:: ``frm_slice`` instances by FIFO_DEPTH (flow synthesis, depth sweep)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - FIFO_DEPTH
     - 2
     - 3
     - 4
     - 5
     - 6
   * - instances
     - 7,539
     - 7,839
     - 8,236
     - 8,707
     - 9,100

The top's own logic came out larger than planned, though smaller than the
30,000 instances that *Bartin-FRM design review* (finding 11) allowed for. The
whole block at synthesis is 8 x 7,724 + 24,793 = 86,585 instances and 16 SRAMs,
less than half the first estimate of 195,000.

The plan was corrected from the first synthesis with FIFO_DEPTH at 6, since the
first estimate had counted the partition's logic cells before mapping. The
sign-off cell limit of each level is twice its corrected figure (18,400 for
``frm_slice`` and 49,600 for ``bartin_frm``). The table gives all three counts.

.. list-table:: Measured size
   :header-rows: 1
   :widths: 32 14 14 14 26

   * - figure
     - first estimate
     - corrected plan
     - measured
     - run
   * - ``frm_slice`` synthesized instances
     - 22,000
     - 9,200
     - 7,724
     - release_7
   * - ``bartin_frm`` synthesized instances, own logic
     - 19,000
     - 24,800
     - 24,793
     - release_7
   * - instances in all, with 16 SRAMs
     - 195,000
     - 98,600
     - 86,585
     - release_7

.. list-table:: Other measured figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan
     - measured
     - run
   * - ``frm_slice`` registers
     - 3,800
     - 2,744
     - release_7
   * - ``frm_slice`` clock gates
     -
     - 89
     - release_7
   * - ``frm_slice`` synthesized area
     - 2,700 um\ :sup:`2`
     - 1,294.4 um\ :sup:`2`
     - release_7
   * - FIFO_DEPTH
     - 4
     - 2
     - release_7
   * - ``bartin_frm`` registers, own logic
     - 7,900
     - 8,294
     - release_7
   * - SLVT share of the routed netlist, ``frm_slice``
     - at most 25%
     - 0.10%
     - release_7, check-slvt-share
   * - SLVT share of the routed netlist, ``bartin_frm``
     - at most 25%
     - 3.98%
     - release_7, check-slvt-share
   * - dense throughput, saturating workload
     - at least 842 Gb/s
     - 1152 Gb/s
     - release_7, test=workload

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
       loss of input between rounds. FAS errors, MFAS errors and one BIP error
       on every slice. Where the first word has room, a second FAS 9 bytes
       after the true one, and the lower offset wins.
   * - ``test=omfi``
     - one kept slot in a stream that starts at OMFI 10, read across OMFI 0 and
       MFAS 0. A wrong OMFI from slice 4 in frame 100 raises MISALIGN, and the
       slice leaves and rejoins at frame 259. 63 idle cycles on every input are
       no loss of input, and 64 are.
   * - ``test=slotmaps``
     - a scattered map from the start, then all slots and none applied in
       mid-traffic
   * - ``test=skew``
     - a skew of 120 words aligns, and 128 and 130 words are refused for the
       late slice with SKEW_ERROR. Then two joins at the MFAS 0 frame start of
       frame 259, every frame starting at byte 25 of its 32-byte word, with
       slice 7 a candidate 112 or 118 words ahead of slices 0 to 6. Just after
       the input word that holds the last byte before their frame start, the
       inputs of slices 0 to 6 pause for 60 cycles, or that of slice 3 alone
       for 14. Slice 7 raises SKEW_ERROR, no active slice starves or leaves,
       and the dense output goes on. Last, slice 7 joins 40 words behind
       slices 0 to 6 at full rate with a stop of the dense output of at most
       43 cycles, and each alignment of slices 0 to 6 puts out its first word
       at most 2 cycles later, counted from its last frame start, than the
       one at 120 words of skew.
   * - ``test=relock``
     - slice 2 loses frame alignment, slice 5 starves when its input stops,
       and slice 6 fails the frame-start check on a wrong MFAS. A false FAS
       takes slice 2 from PRESYNC back to HUNT. The rejoins that follow are
       described below.
   * - ``test=resets``
     - the ring reset alone and the core reset alone, each in mid-traffic, with
       a transfer in the first cycle after each release. A write whose header
       comes at ring edge 1 or 2 after a ring release is lost and the rest of
       its packet passes the ring unchanged, and one at edge 3 is served. The
       core reset is held for 16 cycles, and the dense output matches the
       model up to edge 8 after the fall and is idle from edge 9.
       The input words up to the release of the core reset carry a FAS and are
       dropped, so every slice finds frame 0 of the new stream and has passed
       8 frames at frame 8. Then both resets together, the ring release moved
       one ring cycle at a time across the end of the core reset, and every
       node, the top's included, reads the same CORE_RESET_SEEN. Last, pulses
       of ``rst_n`` one and two cycles wide in mid-traffic, with every slice
       active and the design's latency assertions on. Each is seen by every
       node as CORE_RESET_SEEN and followed by the automatic reload and a new
       alignment, checked as after the long core reset.
   * - ``test=ring``
     - every node's ID and STATUS after power-up, hop addressing, packets cut
       short by a new header, unmapped and read-only addresses, hops of 9 and
       more, reserved header bits, sticky bits cleared by writing ones, the
       lengths of an apply and a snapshot, every slice node busy right after
       its snapshot starts, the enables that an apply carries, and requests
       that meet one another: a write and a realign during an apply, a second
       snapshot during the first, an apply and a snapshot in one write. The
       BIP error of slice 3 in the snapshots, the dense word counter, and a
       realign that empties the active set at once. Then an apply and
       snapshots refused in a core reset, with APPLY_REFUSED and SNAP_REFUSED
       cleared by writing ones; last, refusals at every node left set and a
       ring reset after them, after which every node's STATUS reads its reset
       value.
   * - ``test=snapshots``
     - snapshots of slice 0, whose SM BIP-8 is wrong in every frame from
       frame 4, moved one ring cycle at a time across a frame start. In each
       snapshot BIP_ERRORS and FRAME_COUNT have grown by the same amount, and
       BIP error seen is set exactly when BIP_ERRORS has grown. Then snapshots
       requested across the end of a core reset, each either refused with the
       earlier snapshot kept, or taken with the cleared counters.
   * - ``test=ring_reset_busy``
     - ring resets in mid-traffic, each one ring cycle later than the one
       before, across a read packet in flight, which never returns; across an
       APPLY that disables one more slice, after which the core copy holds the
       old or the new enables, as the dense output and ACTIVE show, and
       APPLY_BUSY reads 0; and across a snapshot of each slice node after a
       loss of input on every slice, after which the snapshot registers read 0
       and the next snapshot shows all of the flags or none.
   * - ``test=reset_requests``
     - an APPLY with REALIGN moved one ring cycle at a time across the end of
       CORE_IN_RESET, refused before it clears and taken with the automatic
       reload or ignored after, with CONFIG_VALID rising once. Then the fall of
       ``rst_n`` moved across an APPLY and across a snapshot of slice 0, each
       completed or refused, and a refused snapshot keeps the one before it.
       The block then aligns with the configuration that the reloads loaded.
   * - ``test=workload``
     - the saturating workload, its throughput, and the activity for power

The rejoins in ``test=relock`` show how the fills behave. At the full input
rate the fills do not drain, because reads and writes both run at one word a
cycle. After slice 5 starves, the active slices hold fills of up to 125 words.
At frame 259 slices 5 and 6 join, and slice 2, about 126 words past its MFAS 0
frame start, is refused with SKEW_ERROR. Every input then gets one idle cycle
in 16, the fills drain, and slice 2 rejoins at frame 515.

.. list-table:: Bench results
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - run
   * - runs passing
     - 11 of 11, 9.9 s together
     - release_7, the top's sign-off
   * - mutants caught, all modules, ``bartin_frm``
     - 30 of 30
     - release_7, the top's sign-off
   * - mutants caught, control logic, ``bartin_frm``
     - 20 of 20
     - release_7, the top's sign-off
   * - mutants caught, all modules, ``frm_slice``
     - 28 of 30
     - release_7, the partition's sign-off
   * - mutants caught, control logic, ``frm_slice``
     - 20 of 20
     - release_7, the partition's sign-off
   * - line and branch coverage
     - 100%
     - release_7, both sign-offs

Both draws pass their bars. The partition's draw leaves two survivors. We
found no test that can catch them, and by the reasoning below neither changes
anything at the ports or in the registers. The mutant check's own proof stops at its frame limit on both, so
they count as survivors and stay listed as open items of sign-off.

- Bit 3 of the framer's idle counter inverted. The counter starts from 0 or 1
  after a word and counts two samples a ``div2_clk`` cycle. The mutated counter
  visits each block of 16 values in another order, but leaves every block in
  the same cycle as the true one, so loss of input is declared in the same
  cycle from any start.
- Bit 7 of the parity of bytes 30 and 31 of each 32-byte word inverted. This
  flips bit 7 of the running BIP-8 once for each word. A BIP-8 is compared
  only when its frame was passed whole, which is 478 words, so the flips
  cancel in every compared value.

A separate simulation shows that ``div2_clk`` and ``div4_clk`` start in phase
with ``core_clk`` after reset as seen at every partition's pins.

The project also checks the targets that sign-off does not measure: insertion
delay, clock skew, the crossing table, the SLVT share, flat timing across the
hierarchy, a four-state reset check, the phase test above, scan shift, and the
floorplan and scan targets. Each check has been seen to fail on a bad input,
which is kept with the tests.

Risks
-----

The compaction draws words from all eight slices along the 533.1 um of a block
only 98.3 um tall. Its only single-cycle loop is the 3-bit lane pointer and
its adder at the centre, because the counts arrive a cycle ahead. But that
pointer selects the rotation of 1024 bits, so its fanout of about 3,000 mux
selects across the centre is the part to watch. In the routed top of
release_7 the pointer's paths to the rotate registers keep +49.2 ps of setup
slack at SS, and the worst ``core_clk`` paths start instead at the top's last
reset retiming register, with +29.8 ps. Should the select tree become too slow,
the pointer register is duplicated in the RTL for each group of lanes.

The latency from read address to dense output is fixed at 6 cycles, so wire
transport cannot be pipelined away. In the layout of release_7 the longest
stages are the address from the centre to the outermost SRAM pairs (about
230 um), the read data from an outer pair to its group step (about 150 um) and
the group to the merge at the centre (about 80 um), each within one 889 ps
cycle on M6 with repeaters. The SRAM's read takes 218 ps in its
typical model, 240 ps with the 10% derate.

Every partition crosses between ``div2_clk`` and ``core_clk`` in the gearbox
and the output FIFO, and into ``div4_clk`` for the overhead. The three clocks
must stay matched over the block's length while meeting the insertion-delay
cap. The one-gate lag of the divided clocks is designed in and constrained at
the partition's pins. Insertion delay and skew are measured flat across both
levels after routing, and capture-mode timing of the ring-to-core paths is
part of sign-off at both levels.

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
``div4_clk`` a source latency after ``core_clk`` at the middle of the lag
range of each corner, and the half range widens
the setup and hold uncertainty of the crossing paths among the three clocks.
The range covers the divider's gate and the mismatch between the spines, and
the top's measured pin skew is checked against it.

OMFI arrives at word 717, after the slot masks of the frame need it, so the
masks use the predicted OMFI (the previous frame's plus one, mod 20). It is
valid before alignment, because alignment needs a valid prediction. The
received OMFI is checked against it at word 717, and a mismatch raises
MISALIGN and removes the slice from the active set. The prediction ends when
the slice's lock falls, so a slice that dropped frames is not flagged at its
first OMFI after it locks again.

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
need a capture-mode timing check. Both levels have capture-mode constraints,
and sign-off times these paths in capture mode.
