Bartin-FRM design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it by reading and
calculation, and reported only faults that they could show. A second review of
the fixed plan worked six more cases. Every fix below is part of the design as
*Bartin-FRM specification* and *Bartin-FRM interface* describe it, and no
target was relaxed. Rows 1 to 15 come from the first review and rows 16 to 21
from the second. Rows 22 to 25 come from a review of the top's floorplan after
its first routed passes, and rows 26 to 35 from a review of the routing strips
beside the centre pairs in release 1.1, and rows 36 to 43 from a review of the
SKEW_WINDOW change of release 1.2, and rows 44 to 46 from a second review of
that change. Row 47 is a fault of release 1.1's join, repaired in both. Both
levels are routed, and the run named in each row gives what it measured.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A frame has 952 payload words and 952 mod 20 is 12, so the slot phase
       moves by 12 each frame. Numbering slots afresh at MFAS 0 passed slot
       12's words as slot 0 for a whole multiframe.
     - serious
     - Payload word n of the frame with OMFI k is slot (12k + n) mod 20. OMFI
       is recorded with each frame start and checked across slices.
     - ``test=omfi``
   * - 2
     - Row overhead words were dropped, so a fully used OTUC8 lost the OPU
       overhead (JC, PSI, OMFI) that the demapper needs, and the 842 Gb/s
       could not be carried.
     - serious
     - Every active slice's overhead words are kept and marked on
       ``dense_oh``. At full load the output carries 8 words a cycle.
     - ``test=workload``
   * - 3
     - The residue held words for a full beat. With one slot kept a word waited
       about 140 reads, and after an all-zero map stale words led the next
       client's first beat.
     - serious
     - No word waits. Every kept word leaves exactly 6 cycles after its read
       address, in an unbroken lane order with a valid bit per lane.
     - RTL latency assertion in the top, in every bench run, with sparse, full
       and changing maps in ``test=slotmaps``
   * - 4
     - A skew of 130 words went unseen, because the 7-bit addresses alias and
       the frame-start check compared equal addresses at every later frame.
     - serious
     - The write side counts words since each frame start. Alignment beyond
       120 words raises SKEW_ERROR, and the later checks compare frame
       position, MFAS and OMFI.
     - ``test=skew`` (120, 128 and 130 words)
   * - 5
     - One unlocked slice stopped all eight, since read advance waited on every
       enabled slice. If it kept writing, its garbage was kept under its slot
       bits.
     - serious
     - An active set of enabled and locked slices drives read advance, checks
       and the keep mask. A slice that leaves it is masked and the others run.
     - ``test=relock``
   * - 6
     - The divider stopped during reset, so the ``div2_clk`` and ``div4_clk``
       registers, which reset synchronously, kept their state through a long
       reset.
     - serious
     - The divider gates pass every pulse in reset. The release is aligned so
       that every core-family register leaves reset after edge 10 and both
       divided clocks rise at edge 11. Requests into a domain in reset are refused.
     - ``test=resets``, phase simulation (``tests/phase``)
   * - 7
     - A matching flop and gate on ``core_clk`` at the root brought the root to
       about 267 ps, and ``core_clk`` to about 667 ps against 595 ps.
     - serious
     - The divided clocks are ``core_clk`` through clock gates, so ``core_clk``
       needs no matching delay. The budget is about 550 ps for ``core_clk``
       and 595 ps for the divided clocks.
     - insertion-delay and clock-skew checks on the routed top (release_7,
       flat at SS): ``core_clk`` 498.5 ps at the latest sink (an SRAM clock
       pin), ``div2_clk`` 518.4 ps and ``div4_clk`` 517.3 ps at the latest
       flop; skew 46.4 ps for ``core_clk`` in the top and across the
       hierarchy, and at most 42.6 ps between ``core_clk`` and a divided clock
       at a crossing pair.
   * - 8
     - The partitions were sized from the area before scan. Scan flops and
       tree, repair and hold buffers would have taken a 74 by 63 um partition
       to 69% to 79%.
     - serious
     - Each partition is sized at its synthesized area times the growth
       measured after routing (1.33, release_7), over 0.58. The partition is
       62.05 by 52.77 um in an outline of 533.1 by 98.3 um (release_7).
     - routed utilization 57.0% (release_7)
   * - 9
     - The IR split gave a partition budget it cannot use. A partition drops
       about 0.2%, while the top fed at points 50 um apart drops about 3%.
     - serious
     - 0.5% in a partition and 2.5% at the top. The top is fed under 16 um
       bumps on a 40 um lattice for each rail, with three feed points on
       every M9 strap under a bump.
     - ir check of each level's sign-off run. The partition drops 0.30%, the
       top 1.73% on VDD and 2.24% on VSS at the SRAMs (release_7). On the
       50 um lattice the top dropped 4.51% (gds_bartin_frm_2).
   * - 10
     - Read advance was a second single-cycle loop across the band, about
       875 ps of 889.
     - minor
     - The read pointers and the decision sit at the centre, write pointers
       reach it through a register, and addresses go out a cycle early.
     - setup of the top's sign-off run: +29.8 ps at SS, on the fanout of the
       top's last reset retiming register, and +44.2 ps on the read advance
       (release_7)
   * - 11
     - The top may come to about 30,000 instances, and its centre did not fit
       between the SRAM pairs of slices 3 and 4.
     - minor
     - Those pairs stand at the outer ends of their columns, which leaves
       94.7 um at the centre. Synthesis counts 24,793 instances in the top.
     - synthesis and layout of the top (release_7)
   * - 12
     - After alignment the overhead of rows 2 and 4 is in the upper half of a
       32-byte word, where a lower-half BIP-8 mask covers the wrong bytes.
     - minor
     - There the mask leaves out bytes 16 to 29 and takes bytes 30 and 31.
     - ``test=offsets``
   * - 13
     - About 123 words of skew left almost no margin against 128 with a read
       rule that waited for two unread words.
     - minor
     - A read needs one word already in the SRAM, and the supported skew is
       stated in words (120).
     - ``test=skew``
   * - 14
     - The plan did not say how configuration reaches the core family, or what
       a core reset does to it.
     - minor
     - A four-phase request and acknowledge, a reload of the core copies after
       ``rst_n``, and sticky reset status bits on the ring.
     - ``test=ring``, ``test=resets``
   * - 15
     - A slice input could be accepted while the gearbox's read side was still
       in reset.
     - minor
     - Every domain leaves reset on one ``core_clk`` edge that is also a
       ``div4_clk`` rising edge.
     - ``test=resets``, phase simulation (``tests/phase``)
   * - 16
     - A slice whose input stops halted all eight. The other skew buffers
       filled, and realignment waited for it forever.
     - serious
     - Loss of input after 64 cycles without a word drops ``out_locked``. A
       slice that is empty while another active slice has a seen fill of 125
       leaves as STARVED. The others keep running.
     - ``test=relock`` (slice 5's input stops and it leaves as STARVED),
       ``test=omfi`` for the 64-cycle limit
   * - 17
     - Overflow at 128 was seen too late, because the centre sees write
       pointers a cycle late and its read address reaches the SRAM two edges
       later.
     - serious
     - The STARVED and overflow threshold is a seen fill of 125, so at most
       three more writes land before the oldest word is read (125 + 3 = 128).
       The usable skew is 120 words.
     - ``test=skew`` for the 120-word limit, ``test=relock`` for STARVED at a
       seen fill of 125 (slice 5)
   * - 18
     - The partitions were timed with the three clocks in phase at their pins,
       but the divided clocks arrive one clock gate later.
     - serious
     - The partition's constraints give ``div2_clk`` and ``div4_clk`` a source
       latency after ``core_clk`` at the middle of the lag range, which covers
       the gate and the spine mismatch (8 to 64 ps over the corners). The half
       range widens the setup and hold uncertainty of the crossing paths among
       the three clocks only. The top's pin skew is checked against the range.
     - clock-skew check of the routed top (``make check-clock-skew``): 42.6 ps
       at the worst crossing pair, against a limit of 100 (release_7)
   * - 19
     - OMFI arrives at frame word 717, after the slot masks of the frame need
       it.
     - serious
     - The masks use a predicted OMFI (the previous one plus 1, mod 20), valid
       before alignment. At word 717 a mismatch raises MISALIGN and removes the
       slice. The prediction ends when the slice's lock falls and needs each
       frame start to follow the previous frame's last word.
     - ``test=omfi`` (a wrong OMFI in frame 100 raises MISALIGN),
       ``test=relock`` for the prediction after a relock
   * - 20
     - Nothing started a new alignment while others ran, so a slice that
       locked late might never join.
     - serious
     - An enabled, locked slice outside the active set is a candidate. The read
       side stops before each MFAS 0 frame start while there is one, and the
       candidate joins if it arrives within 120 words. The active slices keep
       running.
     - ``test=relock``
   * - 21
     - Scan capture was undefined. The divided domains would capture by an
       unknown counter state, and the ring and core trees are unbalanced in
       capture.
     - serious
     - Capture is ``scan_mode`` = 1 and ``scan_en`` = 0. The divider's gates
       take their test enable from ``scan_mode`` and pass every ``scan_clk``
       pulse. Each level has capture-mode constraints, which time the
       ring-to-core paths on ``scan_clk`` with no exception.
     - scan shift simulation through every chain of the routed partition,
       which passes. Sign-off's timing checks of the routed partition and of
       the routed top pass in capture mode at SS, TT and FF (release_7).

Review of the top's floorplan after the routed passes
-----------------------------------------------------

The first routed passes of the top moved the group steps, the pairs of slices
2 and 5 and the macro grid, and added a V4 obstruction over the SRAM pin
columns, shorter M5 straps at the partitions and the spine rule. A review of
the changed floorplan worked the cases below by reading the specification, the
flow scripts and the run records. Each was then checked on the design, in runs
19 to 26 of the top (route_bartin_frm_5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 22
     - The band can't carry the east-west wires past the centre SRAM columns.
       Over an SRAM only M6 runs east-west, and with the strips below and above
       about 790 tracks pass a pair, against about 990 wires that must cross
       pair 3 (and pair 4 likewise). About 200 nets leave the band over
       partition 3, where no repeater can stand, which matches the 112 pins over
       320 ps at sign-off.
     - serious
     - Holds. Placement counted 1,040 nets across pair 3. The dense pins moved
       between the centre pairs, which took the rotate's lanes 0, 1, 6 and 7
       off the pairs (842 and 681 nets). The strip under the SRAMs is
       5.55 um high (release_7). Nets still routed round or over a partition
       get their buffers on global-route parasitics before detailed routing,
       and a driver with no stronger cell gets a buffer in the slew ECO. Group
       regions on the inner side and a region for the ring node in the centre
       or to the west were tried and raised the count, so they were not kept.
       The routing over pair 3 still has little margin: a change of a few scan
       nets left 18 shorts there, 17 of them on M6.
     - route_bartin_frm_5 (runs 19 to 26): no pin over a limit in run 25;
       release_2 routes with no violation; stitch_bartin_frm_1 does not
   * - 23
     - The group regions cover the output pins of slices 2 and 5, and pairs 2
       and 5 face away from their data. Slice 2's ``out_valid`` to its write
       register missed by 244 ps on a 31 um net routed 250 um.
     - serious
     - Holds. Pairs 2 and 5 stand again over the middle of their partitions'
       ``out_data`` pins, and each group region lies midway between pair 2 (or
       5) and the centre pair, clear of every partition's pin rows. Each bank
       keeps its pins to the side of its own half of the pins below it.
     - route_bartin_frm_5, run 25 setup +10.5 ps at sign-off
   * - 24
     - The dense output registers of lanes 1 and 6 can't stand beside their
       pins. About 89 dense pins lie over each centre pair, where the 1.27 um
       above an SRAM holds about 52 flops.
     - minor
     - Holds. The dense pins take M5 and M7 in turn over the free band between
       the centre pairs only, and the regions end 4 um below the north edge.
     - route_bartin_frm_5, runs 19 and 25
   * - 25
     - The macro grid's rounding came out of the band. The 5.0 um south
       channel rounds up to 6.48 um, which leaves 3.77 um under the SRAMs.
     - minor
     - Holds. A 4.32 um south channel and a band of 41.16 um give the outline
       of 533.1 by 98.3 um and leave 5.55 um under each SRAM.
     - route_bartin_frm_5, run 19 onwards; release_7

Review of the routing strips beside the centre pairs
----------------------------------------------------

For release 1.1 the strips below and above SRAM pairs 3 and 4 were kept free of
cells, the top's scan stitch got its end rule on every clock tree, and a
measurement of the east-west demand at the centre pairs' columns was added. A
review that had only the requirements, the specification and that change worked
the cases below on the global route and repair of run E1 of route_bartin_frm_7,
the first form of the change, by counting tracks and guides and by calculation
from the Liberty tables and the wire values. The change was then carried on to
run E13, which the release run repeats.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 26
     - There is no room at the centre pairs for an ECO of tens of crossing nets.
       At pair 3's east wall the band carries 849 crossings on 980 tracks. The
       strip above is over the router's capacity on M2 (34 on 31) and M6 (29
       on 28), and the only spare tracks are 30 of M6 over the SRAMs (24 at
       pair 4). The repair's reroute leaves 38 tracks over capacity in pair 3's
       lower strip.
     - moderate
     - Partly fixed. The keep-out reaches 3 um past each centre pair, the read
       control's region is wider and the global route is not timing-driven.
       After the repair 7 tracks are over capacity in the whole top, all in
       the strips of the centre pairs (2 in pair 3's lower strip, release_7).
       The band at pair 3 carries 826 crossings on 956 free tracks (86%), but
       M6 over the SRAMs is at 95% (93% at pair 4), while M6 over partitions
       3 and 4 is at 20% and 39% (release_7, ``make check-columns``). An ECO that
       crosses a centre pair should therefore take M6 over the partition,
       which row 28 shows needs no repeater. This stays listed as a
       routing-margin weakness.
     - route_bartin_frm_7 (E1, E13); check-columns; release_7, the
       global-route log
   * - 27
     - The column measurement overstated the room at a pair. It added M6 over
       the partition and the south edge to the band, so it read 54.6% at pair 3
       while M6 over the SRAMs was at 91%, and it counted 700 free M4 tracks at
       a cut in the 0.2 um gap between the two banks.
     - moderate
     - Fixed in part. The measurement leaves out the south edge and any cut in
       the gap between the banks, prints the band apart and notes every band
       layer over 90% of its own tracks. The limit still applies to the band
       and the partition's M6 together, because crossing nets can take that M6
       without a repeater.
     - check-columns and check-columns-bad
   * - 28
     - The longest net that crosses a centre pair without a repeater is
       ``u_group_west`` lane bit 170 to the merge, driven by a BUFx5. Its HPWL
       is 28 um but it is routed 190 um over partitions 2 and 3. At SS the wire
       is 3.39 kohm and 31 fF, which gives about 154 ps of slew (limit 320 ps)
       and a stage of 140 ps (period 889 ps).
     - none found
     - Holds. The worst crossing data net reaches about 234 ps (a scan input of
       the rotate, 182 um). Nets into an SRAM peak at 83 ps (limit 227 ps) and
       into a partition pin at 56 ps (limit 308 ps).
     - route_bartin_frm_7 (E1); release_7, sign-off's electrical check, with
       no pin over a limit and the worst slew 145.6 ps at SS
   * - 29
     - Hold at the crossing nets' receivers, and the hand-placed clock cells
       that step round the keep-outs. The ring trunk repeater moves 4.9 um, on
       the common trunk ahead of the ring multiplexer. In E1 pair 3's bank 0
       took its clock from a leaf east of the pair, where release_2 fed it from
       the west, and hold at the SRAM inputs was not timed by the review.
     - none found
     - Holds. Paths across a pair only get longer. Hold at the SRAM inputs is
       timed at FF by sign-off.
     - release_7, sign-off's timing checks
   * - 30
     - The ``div4_clk`` spine node between partitions 4 and 5 steps 7.8 um
       west, out of pair 4's keep-out, so its two pin branches are 28.9 and
       44.5 um instead of 36.7 um each, against the equal branches that the
       spines are built with. That adds about 2.5 ps at slice 5's pin.
     - minor
     - Not changed. The 2.5 ps lies well inside the divided clocks' lag window
       of 8 to 32 ps at FF, and the skew and crossing measurements of the
       release run include it.
     - release_7, check-clock-skew and check-crossing-table
   * - 31
     - IR drop of a strap that moves.
     - none found
     - No strap or via moves. The power nets of E1 and release_2 are the same.
     - release_7, sign-off's IR check
   * - 32
     - Cells that must stand by the SRAMs. In release_2 the lower strips held
       662 cells at pair 3 and 534 at pair 4, among them 45 write registers and
       11 hold buffers. With the strips empty, the rows within 5 um of each pin
       wall are 86 to 90% used, which leaves 17 to 23 um\ :sup:`2` a wall.
     - none found
     - Holds. The SRAM input drivers stand a median of 1.8 um from their pins,
       2.2 um at pair 3 and 2.0 um at pair 4.
     - route_bartin_frm_7 (E1); release_7, its final layout
   * - 33
     - Taps in the blocked rows. The taps at x 224.53 um stay in every other
       row, and the blockages are drawn round them. Some blockages are drawn
       twice where rows overlap the strip's edges.
     - none found
     - Holds. The duplicates do no harm.
     - route_bartin_frm_7 (E1)
   * - 34
     - The stitch rule on every tree. Can a tree be made only of synchronizer
       first stages, which stops the flow? The top's chains hold 7 first-stage
       flops, all in trees of 111 to 303 flops, and the smallest tree has 5.
     - none found
     - Holds. No tree ends on a first stage in E1, where release_2's chain 83
       ended on ``u_ring_node.u_ready_sync.meta``.
     - route_bartin_frm_7 (E1); release_7, sign-off's crossings check
   * - 35
     - The specification still put slice 3's and 4's write registers in the
       strip under their pairs.
     - minor
     - Fixed. *Bartin-FRM specification*, section Channels and the north band.
     - this document

Review of the SKEW_WINDOW change
--------------------------------

The programmable skew window of release 1.2 changes the register map and the
read decision. It was reviewed by a reviewer who had no part in it, with the
requirements, the specification and the change to the RTL. The reviewer worked
the cases below in a unit bench of the patched read side with eight write
sides, a bench of the patched top ring node, a bounded proof that the read side
of 1.1 and of 1.2 at W = 120 agree on every output and register from reset,
and a timing of both read sides without wires. The two layout cases wait for
the ECO's timing. The read side reviewed compared each slice's count with W in
a register of its own (``seen_over_limit``); the change was then written to
hold a count past W at 255 in the read side's copy of the count, with the same
outcome in every cycle, so that the netlist patch can keep the frozen
decision. The bench of the change (``test=skew_window``) passes on both.

The join's compare was later moved beside the count copy as a registered flag
(runs/eco_skew_window_1.rst, trial 7), to keep the netlist patch small. A
second reviewer, who had no part in the change either, worked that form with
the same documents in a unit bench of eight write sides and the read side, and
in a test added to a copy of the project bench (rows 44 to 46). Row 44 was
fixed, and the skew_window run now holds the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 36
     - W at 0, 1, 16 and 120 at alignment, a skew of exactly W and of W + 1,
       and the edge values of a write (121 to 127, bits 15:7 set).
     - none found
     - Holds. At W = 16 slices 12 words behind align and 20 behind raise
       SKEW_ERROR; W aligns and W + 1 is refused at every W tried.
     - ``test=skew_window``
   * - 37
     - At a join the active slices have already written the word after their
       frame start when the read side stops, so a candidate W words ahead is
       refused while one W words behind joins, and at W = 0 no candidate joins
       at full rate. The interface said that the block supports a skew of W.
     - moderate
     - Specified. *Bartin-FRM interface*, section Active set and alignment:
       a candidate joins at most W behind or W − 1 ahead, and none at W = 0.
       The RTL is unchanged.
     - ``test=skew_window`` (joins with a candidate ahead, added after the
       review)
   * - 38
     - An apply that changes the enables and W acts on the enables one
       ``core_clk`` edge before W. A slice whose frame start is first seen in
       between is judged with the new enables and the old W.
     - minor
     - Specified. *Bartin-FRM interface*, section Active set and alignment.
     - ``test=skew_window``
   * - 39
     - The longest stop of the reads at a join.
     - none found
     - Holds. The stop is W + 1 cycles (the fill seen at the stop is 2),
       within the specified W + 3: 17 cycles at W = 16, 121 at W = 120.
     - ``test=skew_window``
   * - 40
     - A join while a write of W waits for the next apply, a ring reset during
       an apply that carries a new W, a new W loaded while a window is open,
       and each reset alone with an access in the first cycle after it.
     - none found
     - Hold as specified. A ring reset 0 to 2 ring cycles after the apply's
       D0 keeps the old configuration and from 3 on loads the new one, never
       a mix. Every window closes by a fill of 122, within the buffer's bound,
       because W never exceeds 120.
     - ``test=skew_window``; the frozen runs
   * - 41
     - At W = 120 the block must behave as release 1.1.
     - none found
     - Holds. The bounded proof matches every output and register of the read
       side from reset; address 0x0C now reads 0x0078 instead of 0.
     - the eleven runs of release 1.1 on the patched RTL
   * - 42
     - The held copy has no reset, so a load of a held copy that was never
       written could carry a value over 120.
     - minor
     - No change. Every apply copies the ring register, which never holds more
       than 120, into the held copy before the core side loads it.
     - the specification's reset table
   * - 43
     - Hold at the new core copy flops at FF, and the slew of a new net over
       partition 3 without a repeater. On trial 9's routed ECO the path from
       ``u_ring_node.held_window[0]`` to ``u_ring_node.cfg_window[0]`` misses
       hold by 3.1 ps at FF in shift mode, where ``scan_clk`` clocks both
       copies; in functional mode hold at FF holds (+0.6 ps at worst, on a
       frozen path).
     - serious
     - Fixed. In sign-off's timing of trial 9 the held-to-core path missed
       hold by 12.5 to 21.9 ps in shift and capture modes, and 39 pins of new
       gates reached 0.376 ns of slew against 0.32 ns at SS. The stage's
       second step now times hold at both corners in all three modes on
       extracted wires and buffers each new endpoint below 15 ps, and buffers
       the nets over the slew or capacitance limit less 2%. In the whole
       sign-off run of trial 19 no pin is over a limit and the worst hold is
       +0.3 ps (a frozen path); the new crossing nets over partition 3 run on
       M6 with no repeater and within the slew limit. On the fixed patch
       (trial 24) sign-off's electrical check passes and the worst hold is
       +1.7 ps.
     - runs/eco_skew_window_2.rst, trials 16 to 24
   * - 44
     - A join that opens before the read side has seen a staying slice's
       MFAS 0 frame start, after a pause of its input. The count flag was set
       by the count of the slice's previous frame start, which has stopped at
       255, so the window closed in its first cycle and every candidate raised
       SKEW_ERROR, at any W. Release 1.1 keeps the window open. Shown in the
       reviewer's unit bench (common gaps of 10 to 50% refused a candidate 20
       words behind in 3 to 10 of 20 seeds) and in a top-level test with one
       idle cycle in four (seeds 1 and 6 of 6 failed).
     - serious
     - Fixed: a count of 255 sets no flag, since a count seen during a join
       stays below 122. *Bartin-FRM specification*, section Skew and fill.
     - ``test=skew_window``, its first case: every input held for 8 cycles
       just before slice 4's frame start; it fails on the read side of trial
       7 and passes on the fixed one
   * - 45
     - No project bench run joins at W = 1, loads a new W while a join window
       is open, or resets the core during a join.
     - minor
     - Worked in the reviewer's unit bench only, where each closes at the
       cycle the interface gives (a new W from the second edge after the
       load; no event from an abandoned window). Not added to the project
       bench.
     - the reviewer's unit bench
   * - 46
     - The specification and the RTL comment gave "a fill of W + 2 is a count
       of W + 1" with no condition, while the interface says that the fill at
       the stop can be 0; and "at most W words behind" read as if W = 0
       admits a candidate at the same skew.
     - minor
     - Fixed in *Bartin-FRM specification*, section Skew and fill, and
       *Bartin-FRM interface*, section Active set and alignment.
     - this document
   * - 47
     - A candidate 100 to 119 words ahead of the active slices, with their
       inputs paused for up to 60 cycles just before their MFAS 0 frame start
       (at byte 16 to 31 of its 32-byte word), arrived at once and closed the
       join window before the read side had seen any active slice's frame
       start. It was read alone, and every active slice starved (LEFT 0x7F).
       A pause of one active input for 14 to 30 cycles made that slice starve
       in the same way. Release 1.1 and the SKEW_WINDOW patch behaved alike.
     - serious
     - Fixed: a join window closes on arrivals only once every active slice's
       MFAS 0 frame start is seen, and keeps no arrival before that.
       *Bartin-FRM interface*, section Active set and alignment.
     - ``test=skew``, its join cases after a pause of all seven active inputs
       and of slice 3 alone; both fail on release 1.1's read side
