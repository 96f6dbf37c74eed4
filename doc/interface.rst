Bartin-FRM interface
====================

Bartin-FRM takes up to eight OTUC slices from the FEC decoder, finds frame and
multiframe alignment in each, deskews the slices against each other and packs
the tributary slots that the slot map keeps into a dense stream of up to eight
16-byte words a core cycle. This page gives what is seen at the ports and in
the registers of ``bartin_frm`` and ``frm_slice``. It is the reference for the
testbench and the reference model. The Bartin-FRM specification explains how
the design meets it.

Conventions
-----------

Byte k of a 16-byte word occupies bits 8k+7 to 8k, and byte 0 is the earliest
byte of the stream. In a 32-byte word the earlier 16-byte word is bits 127 to 0.
Lane k of ``dense_data`` is bits 128k+127 to 128k.

All data ports are sampled or driven on the rising edge of ``core_clk``. The
register ring runs on ``ring_clk``. Cycle counts below are in ``core_clk``
cycles unless a ring cycle is named.

Frame format
------------

An OTUC frame after FEC decoding has 4 rows of 3824 bytes, 15296 bytes in all,
which is 956 words of 16 bytes or exactly 478 words of 32 bytes. Frame word w
holds frame bytes 16w to 16w+15, where frame byte 3824r + c - 1 is row r+1,
column c.

.. list-table:: Overhead fields used by the block
   :header-rows: 1

   * - field
     - row, columns
     - frame word, byte
     - use
   * - FAS
     - 1, 1 to 6
     - 0, bytes 0 to 5
     - frame alignment, pattern F6 F6 F6 28 28 28
   * - MFAS
     - 1, 7
     - 0, byte 6
     - multiframe alignment, counts 0 to 255
   * - SM BIP-8
     - 1, 9
     - 0, byte 8
     - BIP-8 of the OPU area of the frame two earlier
   * - OMFI
     - 4, 16
     - 717, byte 15
     - OPU multiframe number, counts 0 to 19

The row overhead words are frame words 0, 239, 478 and 717 (columns 1 to 16 of
each row). The other 952 words are payload words, numbered n = 0 to 951 in
frame order. The OPU area is columns 15 to 3824 of every row, so BIP-8 covers
bytes 14 and 15 of each row overhead word and every payload byte.

Tributary slots
~~~~~~~~~~~~~~~

Each slice carries 20 tributary slots. Payload word n of a frame whose OMFI is k
belongs to slot t = (12k + n) mod 20. The rule follows from 952 mod 20 = 12:
the slot pattern does not restart with each frame or with MFAS, only with the
20-frame OPU multiframe. For example the first payload word of the frame with
OMFI 1 is slot 12, and the last payload word of the frame with OMFI 19 is slot 19.

Slot-map bit 20s + t keeps slot t of slice s. Row overhead words are in no
slot. They are always passed on for every active slice, marked on ``dense_oh``,
because the client demapper needs the OPU overhead.

Ports of bartin_frm
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the core family (core, div2 and div4 domains), active low
   * - ``fec_data_N``, ``fec_valid_N``, N = 0 to 7
     - 128, 1
     - in
     - ``core_clk``
     - one 16-byte word of slice N a cycle when valid, no backpressure
   * - ``dense_data``
     - 1024
     - out
     - ``core_clk``
     - eight lanes of 16 bytes
   * - ``dense_valid``
     - 8
     - out
     - ``core_clk``
     - bit k says that lane k carries a word
   * - ``dense_oh``
     - 8
     - out
     - ``core_clk``
     - bit k says that lane k carries a row overhead word
   * - ``dense_first``
     - 8
     - out
     - ``core_clk``
     - bit k marks the first word after an alignment, a join or an applied slot map
   * - ``ring_clk``
     - 1
     - in
     -
     - register ring clock, 100 MHz, asynchronous to the others
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - reset of the ring domain, active low
   * - ``ring_in``, ``ring_out``
     - 9, 9
     - in, out
     - ``ring_clk``
     - register ring symbols
   * - ``scan_clk``
     - 1
     - in
     -
     - scan clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - test mode and shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 100, 100
     - in, out
     - ``scan_clk``
     - one bit a chain: bit 10s + k is chain k of slice s, bits 80 to 99 are the top's chains

Ports of frm_slice
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``, ``div2_clk``, ``div4_clk``
     - 1 each
     - in
     -
     - core clock and its divided clocks, in phase at the pins
   * - ``ring_clk``
     - 1
     - in
     -
     - register ring clock
   * - ``rst_n``
     - 1
     - in
     - ``core_clk``
     - core family reset, already synchronized and aligned at the top
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring domain reset
   * - ``in_data``, ``in_valid``
     - 128, 1
     - in
     - ``core_clk``
     - input words, as ``fec_data_N`` and ``fec_valid_N``
   * - ``out_data``, ``out_valid``
     - 128, 1
     - out
     - ``core_clk``
     - aligned frame words, in frame order
   * - ``out_sof``
     - 1
     - out
     - ``core_clk``
     - marks frame word 0 (with ``out_valid``)
   * - ``out_locked``
     - 1
     - out
     - ``core_clk``
     - the slice holds frame and multiframe alignment
   * - ``ring_in``, ``ring_out``
     - 9, 9
     - in, out
     - ``ring_clk``
     - register ring, west and east edges
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 10, 10
     -
     - ``scan_clk``
     - scan control and ten chains

Every data port of ``frm_slice`` is registered inside it on ``core_clk`` or
``ring_clk``.

Slice behaviour
---------------

Gearbox
~~~~~~~

The slice registers every valid input word and pairs consecutive valid words
into 32-byte words: the first valid word after reset is the lower half of the
first 32-byte word. Gaps in ``in_valid`` never break the pairing. The frame may
start at any of the 32 byte positions of a 32-byte word.

Frame alignment
~~~~~~~~~~~~~~~

The framer has three states.

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - to
   * - HUNT
     - the FAS pattern is found at some byte offset o of a 32-byte word (the
       pattern may run into the next word). With several matches in one word
       the lowest offset wins.
     - PRESYNC, with alignment offset o
   * - PRESYNC
     - the 32-byte word 478 words later holds the full pattern at offset o
     - SYNC
   * - PRESYNC
     - that word does not
     - HUNT; the hunt resumes with the next 32-byte word
   * - SYNC
     - 5 consecutive frames have an errored FAS (any of the 6 bytes wrong)
     - HUNT (out of frame); the hunt resumes with the next 32-byte word
   * - any
     - no input word arrives for 64 consecutive cycles (loss of input)
     - HUNT (out of frame, when it leaves SYNC)

A frame start is judged once the 32-byte word after the one that holds it is
in. After a loss of input the hunt starts again with the last whole 32-byte
word before the gap.

Multiframe alignment is gained in SYNC when two consecutive frames that the
slice passes on carry MFAS values m and m+1 (mod 256), and lost after 5 consecutive frames whose MFAS is
not the expected value (the expected value keeps counting from the locked
sequence). It is also lost whenever the framer leaves SYNC.

``out_locked`` is high while the framer is in SYNC and multiframe alignment is
held. It falls within 8 cycles of the loss of input being declared.

Output stream
~~~~~~~~~~~~~

A frame is passed on whole, word by word in frame order, when its FAS is
accepted in SYNC or completes the move from PRESYNC to SYNC. The frame whose
errored FAS is the fifth in a row, and everything after it until SYNC is
regained, is not passed on. After loss of input nothing more is passed on
until SYNC is regained. ``out_sof`` marks frame word 0. Words leave at most one
a cycle, and the slice never drops a word of a frame that it passes on, so
the output rate follows the input rate.

Overhead check
~~~~~~~~~~~~~~

The slice computes BIP-8 (the bitwise XOR of all covered bytes) over the OPU
area of every frame that it passes on and compares it with the SM BIP-8 byte of
the frame two later. A difference counts one BIP block error. The counters and
alarms are read through the slice's ring registers.

Top level behaviour
-------------------

Skew buffer and frame-start record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word that slice s passes on is written into its skew buffer of 128
words, at successive addresses. For its newest frame start the write side keeps
the address, the MFAS, the predicted OMFI and the count of words written after
the frame-start word (0 when only the frame-start word is written, saturating
at 255).

OMFI arrives only at frame word 717, long after the first payload words of its
frame have been read, so the block uses a predicted OMFI. The predicted OMFI of
a frame is the OMFI received in the previous frame plus 1, mod 20. It is valid
once an OMFI below 20 has been received in the previous frame. At word 717 the
received OMFI is compared with the prediction. A mismatch raises the slice's
MISALIGN flag, removes the slice from the active set if it is in it, and the
next prediction follows the received value.

Active set and alignment
~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is a slice that is enabled in the applied configuration, has
``out_locked`` high and is not in the active set. The active set is the set of
slices that are read together.

The skew window W is the core copy of SKEW_WINDOW, 120 words after reset and
at most 120 words for any value written (see Top node registers).

While the active set is empty, an alignment window opens when a candidate
writes a frame start with MFAS 0 and a valid predicted OMFI, and has written no
more than W words after it. That predicted OMFI is the window's OMFI. A
candidate arrives when it writes its MFAS 0 frame start with the window's OMFI.
The window closes when every candidate has arrived, or when any arrived slice
has written more than W words after its MFAS 0 frame-start word. The arrived
slices form the active set, and each is read from its MFAS 0 frame-start
address. Every slice that is still a candidate when the window closes and has
not arrived raises SKEW_ERROR. The skew that the block supports is therefore W
words, at most 120 (about 107 ns at one word a cycle). An input gap of a slice
that is d words behind another active slice adds to the skew, and a gap longer
than about 125 − d cycles makes that slice starve. A candidate that has written more than W words after its MFAS 0
frame-start word has not arrived, and a slice whose MFAS 0 frame start is first
seen in the cycle in which another arrived slice passes W words does not
arrive either.

While the active set is not empty, the read side stops before it reads a frame
start with MFAS 0 whenever there is a candidate. This join window closes on
arrivals only once the read side has seen the MFAS 0 frame-start word of every
active slice, and keeps no arrival before that. A candidate then arrives as
above, so one that has by then written more than W words after its own MFAS 0
frame start has not arrived. The window closes at the latest when an active or
arrived slice has written more than W words after its MFAS 0 frame-start word.
For an active slice the read side sees this as a fill of more than W + 1 words,
since the slice is stopped just before its frame start. Until the read side has
seen that frame-start word, which can come late when its input pauses, the
slice has written nothing after it and does not close the window. If the window
closes at the latest before the read side has seen every active slice's MFAS 0
frame start, the candidates that arrive in that cycle by the rule above join. Arrived candidates join the active set at that frame start,
the others raise SKEW_ERROR and try again at the next MFAS 0 frame start. When
every active input pauses at its frame start, the window stays open through the
pause and no active slice leaves, other than by the gap rule above. A candidate
that passes W words in the meantime raises SKEW_ERROR, and the reads go on once
an active slice's seen fill reaches W + 2 (181 cycles without output for a pause of 60 cycles at W = 120
with a candidate 112 words ahead). While the inputs
are valid in every cycle, the read side sees the active slices stopped with one
word written after their frame start, so for W of 1 or more a candidate joins
if its frame start is at most W words behind theirs or at most W − 1 words
ahead. At W = 0 no
candidate can join while the active slices run at full rate. The active
slices keep running through a join, delayed by at most the window: while every
active input is valid in every cycle, the reads, and with them the dense
output, stop for at most W + 3 cycles of ``core_clk`` at each join (the fill
seen at the stop can be 0, the window closes in the cycle in which a seen fill
reaches W + 2, and the reads go on in the next cycle).

A new W takes effect when the load of the apply that carries it completes, at
the ``core_clk`` edge that loads the core copy. The read side uses the new
enables from the first edge after that and the new W from the second, so a
slice whose MFAS 0 frame start is first seen in between is judged with the new
enables and the old W. A window that is open then goes on under the new W: it closes at once if
an arrived or active slice has already written more than the new W words, and
a slice that has arrived stays arrived.

Note that the fills do not fall while every input is valid in every cycle,
because reads and writes then both run at one word a cycle. After a slow slice
has starved, the others keep the fill that they reached, and a join is refused
while an active slice holds more than 121 words. Since W is at most 120, this
follows from the rule above: such a join window closes in the cycle in which it
opens. With gaps in the inputs the
reads drain the fills down to the slowest active slice.

A slice leaves the active set when it is disabled, when ``out_locked`` falls,
when a frame-start check or an OMFI check fails (MISALIGN), or when it starves
(below). When the last slice leaves, the block waits for a new alignment
window. Writing CONTROL.REALIGN empties the active set at once.

Reads and checks
~~~~~~~~~~~~~~~~

All active slices are read together, one word each a cycle, whenever every
active slice holds at least one word that is already in its SRAM. The read side
counts the common frame position, MFAS and predicted OMFI of the words it
reads. When it reads a frame-start position it checks, for each active slice,
that the slice's newest frame start is at the address being read and carries
the expected MFAS and predicted OMFI. A slice that fails leaves the active set
with MISALIGN, and its word of that read is not put out.

A slice starves when its buffer is empty while another active slice has a fill
of 125 words as seen by the read side. Every empty active slice then leaves the
active set with STARVED, and the others go on. A slice never overwrites a word
that has not been read while it is in the active set.

Keep rule and slot map
~~~~~~~~~~~~~~~~~~~~~~

A word of active slice s at frame position p is kept when p is a row overhead
position, or when its slot t (from the payload number of p and the predicted
OMFI) has slot-map bit 20s + t set. The keep decision never depends on the data.

A newly applied slot map takes effect at the first frame start with predicted
OMFI 0 that the read side reads after the apply. If no slice is active it takes
effect at once. A second apply before the first has taken effect replaces the
pending map. Every apply carries a new map in this sense, even one that leaves
the map unchanged. With REALIGN, the map of the same apply takes effect at once.

Dense output
~~~~~~~~~~~~

The kept words of one read are put out together in slice order, in lanes r to
r+c-1 (mod 8), where c is the number of kept words and r is the lane after the
last lane used before. r is 0 after reset. Every kept word reaches the dense
output register exactly 6 cycles after its read address is registered. No word
waits for others to fill a beat, so a cycle can carry 0 to 8 words.

``dense_oh`` marks row overhead words. ``dense_first`` marks the first kept
word of the first read of an active set after alignment, of the read at which
slices join, and of the frame start at which a new slot map takes effect. The
first kept word of such a read is the row overhead word of the lowest active
slice.

In the saturating workload, where every input is valid every cycle and all 160
slots are kept, the output carries 8 words every cycle, 1152 Gb/s.

Register ring
-------------

The ring runs from ``ring_in`` through the top's ring node (hop 0), then slices
0 to 7 (hops 1 to 8), to ``ring_out``. Each node delays every symbol by exactly
one ``ring_clk`` cycle, so a symbol takes 9 ring cycles from ``ring_in`` to
``ring_out``.

Symbols and packets
~~~~~~~~~~~~~~~~~~~

A symbol is 9 bits. Bit 8 set marks a header, and any symbol with bit 8 set
starts a new packet, abandoning one in progress. A packet is four symbols in
consecutive ring cycles: the header H, the register address A, and the data
bytes D1 (bits 15 to 8) and D0 (bits 7 to 0), each with bit 8 clear. Symbols
between packets should be 0. Packets may follow each other with no gap.

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 7
     - WRITE
     - 1 for a write, 0 for a read
   * - 6
     - ACK
     - set by the node that served the packet
   * - 5:4
     - reserved
     - passed on unchanged
   * - 3:0
     - HOP
     - 0 at the node addressed

Each node passes every header on with HOP decremented by one (mod 16). The node
that receives HOP 0 serves the packet and sets ACK. For a write it writes
{D1, D0} into register A after D0 has passed. For a read it replaces D1 and D0
with the contents of register A at the time A passed. A read of an address
with no register returns 0 and is acknowledged. A write to such an address or
to a read-only register changes nothing and is acknowledged. A packet sent with
HOP 9 or more returns with ACK clear.

Top node registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0xBF01
     - identifies the top node
   * - 0x01
     - SLICE_ENABLE
     - RW
     - 0x00FF
     - bit s enables slice s. Bits 15:8 are not written and read 0.
   * - 0x02
     - CONTROL
     - W
     - 0
     - bit 0 APPLY, bit 1 REALIGN, bit 2 SNAPSHOT, reads 0
   * - 0x03
     - STATUS
     - RO, W1C
     - 0x0020
     - see below
   * - 0x04
     - ACTIVE
     - RO, snapshot
     - 0
     - bits 7:0 active set, bit 8 running (active set not empty)
   * - 0x05
     - SKEW_ERROR
     - RO, snapshot
     - 0
     - bit s: SKEW_ERROR of slice s since the previous snapshot
   * - 0x06
     - MISALIGN
     - RO, snapshot
     - 0
     - bit s: MISALIGN of slice s since the previous snapshot
   * - 0x07
     - LEFT
     - RO, snapshot
     - 0
     - bit s: slice s left the active set through lost lock, STARVED or disable since the previous snapshot
   * - 0x08
     - EVENTS
     - RO, snapshot
     - 0
     - bit 0 an alignment or join happened, bit 1 a slot map took effect, bit 2 a slice starved, each since the previous snapshot
   * - 0x09
     - ALIGN_COUNT
     - RO, snapshot
     - 0
     - alignments and joins, counting, wraps at 16 bits
   * - 0x0A
     - WORDS_HI
     - RO, snapshot
     - 0
     - dense words put out, bits 31:16
   * - 0x0B
     - WORDS_LO
     - RO, snapshot
     - 0
     - dense words put out, bits 15:0
   * - 0x0C
     - SKEW_WINDOW
     - RW
     - 0x0078
     - bits 6:0 the skew window W in words (see Active set and alignment). A
       write takes bits 6:0 of the data, and a value of 121 to 127 sets 120, so
       the register never holds more than 120. Bits 15:7 are not written and
       read 0. Taken into the core copy by the next apply. New in release
       1.2; in releases 1.1 and 1.1.1 the address has no register and W is
       120.
   * - 0x10 to 0x19
     - SLOT_MAP_0 to SLOT_MAP_9
     - RW
     - 0xFFFF
     - bit j of SLOT_MAP_i is slot-map bit 16i + j

.. list-table:: STATUS bits, top and slice nodes
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - APPLY_BUSY
     - an apply is in progress (top node only)
   * - 1
     - APPLY_REFUSED
     - sticky: an apply was refused because the core family was in reset (top only)
   * - 2
     - SNAP_BUSY
     - a snapshot is in progress
   * - 3
     - SNAP_REFUSED
     - sticky: a snapshot was refused because the core family was in reset
   * - 4
     - CORE_RESET_SEEN
     - sticky: the core family has been in reset
   * - 5
     - RING_RESET_SEEN
     - sticky: set by the ring reset itself
   * - 6
     - CORE_IN_RESET
     - live: the ring side sees the core family in reset (see Resets)
   * - 7
     - CONFIG_VALID
     - live: the core copy of the configuration is loaded (top only)

Sticky bits are cleared by writing 1 to them. Other bits ignore writes.

Slice node registers (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5C01
     - identifies a slice node
   * - 0x02
     - CONTROL
     - W
     - 0
     - bit 2 SNAPSHOT, reads 0
   * - 0x03
     - STATUS
     - RO, W1C
     - 0x0020
     - bits 2 to 6 as in the table above
   * - 0x04
     - ALARMS
     - RO, snapshot
     - 0
     - bit 0 in SYNC, bit 1 multiframe aligned, bit 2 out of frame seen, bit 3 multiframe loss seen, bit 4 BIP error seen, bit 5 loss of input seen. Bits 2 to 5 count since the previous snapshot.
   * - 0x05
     - BIP_ERRORS
     - RO, snapshot
     - 0
     - BIP block errors, saturating at 0xFFFF
   * - 0x06
     - OOF_COUNT
     - RO, snapshot
     - 0
     - moves from SYNC to HUNT, saturating
   * - 0x07
     - FRAME_COUNT
     - RO, snapshot
     - 0
     - frames passed on, wraps at 16 bits
   * - 0x08
     - OFFSET
     - RO, snapshot
     - 0
     - bits 4:0 the alignment offset in bytes

Apply and snapshot
~~~~~~~~~~~~~~~~~~

A write of CONTROL with APPLY or REALIGN set starts an apply. The top node
copies SLICE_ENABLE, SKEW_WINDOW and the slot map into a held copy, and the core side loads
that copy by a four-phase request and acknowledge. Writes to the registers
during the apply change only the ring registers, which take effect at the next
apply. With REALIGN set, the load also empties the active set. A new enable
pattern and a new skew window take effect when the load completes (the window
as described in Active set and alignment), and a slot map as described in
Keep rule and slot map.

A write of CONTROL with SNAPSHOT set starts a snapshot. The core side copies its
counters and flags into the snapshot registers, clears the flags that count
since the previous snapshot, and acknowledges. The counters themselves are
never cleared by a snapshot. Until the snapshot completes the registers hold the
previous one.

The top node starts an apply by itself whenever the core copy is not valid and
CORE_IN_RESET is clear, so the configuration is reloaded after every
``rst_n``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APPLY or REALIGN written while an apply is busy (the automatic reload included)
     - ignored
   * - APPLY written in the ring cycle in which the automatic reload starts
     - one apply runs, and it carries the REALIGN bit of the write
   * - SNAPSHOT written while a snapshot is busy
     - ignored
   * - APPLY and SNAPSHOT in one write
     - both start and run independently
   * - APPLY or SNAPSHOT written while CORE_IN_RESET is set (see Resets)
     - refused. The request ends, APPLY_REFUSED or SNAP_REFUSED is set, and
       the snapshot registers keep the previous snapshot.
   * - the core family entering reset during an apply or snapshot, before
       its acknowledge reaches the ring side
     - refused, as above
   * - ``ring_rst_n`` during an apply
     - the ring side drops the apply and sets no refused bit. The core copy
       either keeps its configuration or loads the one held at the apply's
       start, whichever the core side had reached. APPLY_BUSY reads 0 after
       the release.
   * - ``ring_rst_n`` during a snapshot
     - the snapshot registers read 0 after the release. If the core side had
       already taken its sample, the flags that count since the previous
       snapshot were cleared with it and are lost. The counters are not
       touched. SNAP_BUSY reads 0 after the release.
   * - ``ring_rst_n`` during a packet
     - the packet is lost, and nothing returns for it
   * - write of a configuration register during an apply
     - the ring register changes, and the apply carries the value held at its start
   * - write of SKEW_WINDOW during an apply
     - as for any configuration register: SKEW_WINDOW reads the new value at
       once, the running apply loads the value held at its start, and the new
       value waits for the next apply
   * - an apply with a new W while an alignment or join window is open
     - the window goes on under the new W from the second ``core_clk`` edge
       after the load completes, and closes at once if an arrived or active
       slice has already written more than the new W words. Arrived slices
       stay arrived. With REALIGN in the same apply the window ends with the
       active set.
   * - a join window while a write of W waits for the next apply
     - the join uses the W of the core copy, the one last loaded
   * - header in the middle of a packet
     - the earlier packet is abandoned at this node, and the new one starts
   * - a slice loses lock in the cycle in which it would join
     - it does not join
   * - a slice fails a check in the cycle in which the window closes
     - it leaves, and the others are unaffected
   * - a second apply before a pending slot map has taken effect
     - the newer map replaces the pending one
   * - SRAM read and write of one address in one cycle
     - cannot happen, because the read address never equals the write address of the same cycle

Resets
------

Both resets are active low and asynchronous at the ports, and each can be used
alone. ``rst_n`` resets the core family (``core_clk``, ``div2_clk`` and
``div4_clk``) and ``ring_rst_n`` the ring domain. Every register but the reset
synchronizers and the divider counter resets synchronously, so a reset acts
only on edges of its clock.

Core family reset
~~~~~~~~~~~~~~~~~

``rst_n`` passes a synchronizer and retiming registers at the top, so that the
core-family registers of both levels enter and leave reset together. Count the
first rising edge of ``core_clk`` after ``rst_n`` falls, or after it rises, as
edge 1.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - after the fall, last edge at which the core family works as before
     - 8
   * - after the fall, first edge in reset (``dense_valid``, ``dense_oh`` and
       ``dense_first`` are 0 after it)
     - 9
   * - after the rise, last edge in reset
     - 10
   * - after the rise, first word accepted on ``fec_data_N``
     - the word sampled at edge 11
   * - after the rise, ``div2_clk`` and ``div4_clk`` rise together with ``core_clk``
     - 11, then ``div2_clk`` at every second and ``div4_clk`` at every fourth edge

Up to edge 8 after the fall the dense output carries the stream as if no reset
had come. Every input word sampled from edge 1 after the fall to edge 10 after
the rise is lost. While the core family is in reset both divided clocks pass
every ``core_clk`` pulse, so that every synchronous reset sees edges. The
partition's own ``rst_n`` port carries this reset from the top's retiming
registers. Two more retiming registers inside follow, so the partition's
registers act on a change of that port at the third ``core_clk`` edge after it.

The ring nodes see the core family in reset from edge 9 after the fall until
edge 138 after the rise, 128 edges after the last edge in reset, through two
``ring_clk`` synchronizer stages, and STATUS.CORE_IN_RESET shows what they see.
At 1.125 GHz edge 138 comes 123 ns after the rise, so CORE_IN_RESET clears
about 14 to 16 ring cycles after ``rst_n`` rises. The stretch lets the ring
side see even the shortest reset and drop every request that was pending
across it. An APPLY or
SNAPSHOT is refused when CORE_IN_RESET is set in the ring cycle after its D0
passes the node, and runs otherwise. As soon as CORE_IN_RESET clears, the top
node starts the automatic reload, and CONFIG_VALID rises when it completes.
Until then no slice is enabled, so the slices frame their inputs while the
active set stays empty.

Ring reset
~~~~~~~~~~

Each ring node has its own two-flop synchronizer for ``ring_rst_n`` on
``ring_clk``, which asserts at once and releases on the second edge. Count the
first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, or after it rises,
as edge 1.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - after the fall, first edge in reset (``ring_out`` is 0 after it)
     - 1
   * - after the rise, last edge in reset
     - 2
   * - after the rise, first symbol taken from ``ring_in``
     - 3
   * - after the rise, that symbol leaves on ``ring_out``
     - 11

Symbols presented at edges 1 and 2 after the rise are lost. If one of them was
a header, the rest of its packet has no header and passes the ring unchanged.
At power-up ``ring_rst_n`` starts low and never falls, so ``ring_out`` is 0
from edge 2 of ``ring_clk`` rather than from edge 1.

Each node sets CORE_RESET_SEEN when it sees CORE_IN_RESET at any edge from
edge 3 after its own ring reset. With both resets together the bit therefore
reads 1 only if the ring reset ended while CORE_IN_RESET was still set.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - every control register of the core family (valid flags, pointers,
       records, states, counters, flags and core copies). This covers the
       input, framing, the skew buffers' pointers and records, the active set,
       the dense output (valid low), the counters and flags of the core family
       and the core copies of the configuration (invalid, nothing enabled, the
       skew window at 120).
       Words held in the slices, the skew buffers and the read pipeline are
       lost, and the slices must align again. Data registers (write data,
       read data, lane data, ``dense_data``, ``out_data`` and the held
       configuration and snapshot copies) take no reset and are qualified by
       their valids or handshakes.
     - every ring register and the last snapshot. The ring registers reload
       the core copy after the release. CORE_RESET_SEEN is set.
   * - ``ring_rst_n``
     - every ring register to the reset values above, the snapshot registers
       to 0, and every symbol in flight
     - the datapath, which goes on with the configuration that it last loaded.
       RING_RESET_SEEN is set.

After a ring reset alone the ring registers hold their reset values while the
core copy holds the configuration loaded before. The next apply, or the
automatic reload after the next ``rst_n``, loads the reset values unless the
registers are written first.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk``, divided clocks, ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every tree, and the divider's gates pass every pulse
   * - capture
     - 1
     - 0
     - as shift, so every domain captures on each ``scan_clk`` pulse whatever
       the divider's counter holds

Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and holds at most 500
flops of one partition or of the top. The divider's counter and the reset
synchronizers are not in any chain.

Capture mode is timed at sign-off like the other two, with ``scan_clk`` at
10 ns. The paths between ``ring_clk`` and the core family, asynchronous in
functional mode, are then synchronous and get full setup and hold checks.
