Netlist patch of the SKEW_WINDOW ECO
====================================

Trials of ``flow/eco/netlist_patch.py`` on the frozen top's final netlist
(release 1.1, commit a123fb7, whose databases a build of this branch reproduces)
and the synthesis of the patched RTL, in a development build. They decided how
the patch is built.

What the change reaches
-----------------------

The first patched RTL added 36 registers (``skew_window``, ``held_window`` and
``cfg_window`` in the ring node, ``join_fill`` and ``seen_over_limit`` in the
read side); trial 4 below changed it to 28. Synthesis of the patched RTL gives 25,108 instances against 24,804
for the frozen RTL, with the same settings. In the new netlist 721 gates depend
on the new registers, so a patch that copies logic can not be smaller than
about 760 cells. Registers whose next state depends on a new register, and
clock gates whose enable does, are the changed ones: 159 registers (129 of
``u_skew_read``, 23 of ``u_slot_mask``, 7 of ``u_ring_node``) and 12 clock
gates. The count is large because the window enters the read decision, and
every register that the decision loads (read addresses, active set, frame
position, slot masks) has it in its cone.

Trial 1: cut at the compares, nets matched on random values
-----------------------------------------------------------

The patch copied only the new compares and gave their loads in the frozen
netlist the new drivers, at routed nets whose random values matched the new
nets once the new registers held the values of release 1.1. It added 423 cells
(36 flops) and routed clean (229 s of detailed routing, 0 violations). With the
core copy's flops beside their clock gate, 82 um from the read side, its
unbuffered outputs ran at 516 ps of slew, and setup at SS missed by 406.9 ps
(``u_ring_node.cfg_window[1]`` to ``u_skew_read.seen_over_limit[3]``); with the
new logic repaired, 73 buffers, it still routed clean.

The patch was wrong. Checked on a second set of random values of the same
size, 43 registers differed; with 32,768 values, each block of them with a bias
of its own so that wide conditions (a frame start at one slice) come true, 127
registers were found changed instead of 77, and the cut left 123 of them
differing. An exhaustive check of the frozen netlist shows why: synthesis kept
a net equal to a slice's compare of its count with 120 for only five of the
eight slices (three of them inverted), and none equal to a fill of 122 words
or more. The compares are merged into the gates of the decision, so there is no
place to cut.

Trial 2: larger nets reused on random values
--------------------------------------------

Copying the changed cones exactly, but reusing a routed net for any new net of
equal random values, gave 936 to 1,071 cells. Every one of eight rounds, each
barring the pairs that the previous round's fresh values showed to differ,
still found pairs that differed. Random values do not prove nets of large
support equal here.

Trial 3: exact cones
--------------------

The changed registers and clock gates take their cones from the new netlist,
down to register outputs, ports and macro pins. A routed net stands in for a
copy where it is proven equal over every value of its support, for supports of
up to 16 sources: 557 nets. The patch adds 1,276 cells (36 flops), removes 950
dead ones and gives 171 routed pins a new net; the patched netlist equals the
new one on two sets of 32,768 random values. The proof is sign-off's
equivalence check of the final netlist against the new synthesis. With supports of up to 22 sources the patch had 1,230 cells and took
11.6 minutes instead of 1.5, so 16 was kept.

Its layout did not route (runs/eco_skew_window_2.rst): the read control
between SRAM pairs 3 and 4 stands at 77% cell utilization in the frozen layout
(x 244 to 347 um, y 63 to 104 um, 3,256 um2 of cells), and 1,276 new cells
with their repair buffers left the detailed route at 1,100 to 2,000
violations there.

Trial 4: the patched RTL written for a cut (the patch used)
-----------------------------------------------------------

The read decision of release 1.1 uses each slice's count only through its
compare with 120 and its zero test. The RTL now compares the count with W as
the read side takes its copy, and holds a count past W at 255 in that copy
(``seen_start_count``), so that the decision's compare with 120 gives the
result for W and that part of the decision is unchanged. The only change left
inside the decision is the join fill compare, and it reaches the rest of the
decision through the flag ``over`` (a window closes). The frozen netlist has
``over`` and its complement as nets of their own (``_12196_`` and ``_12195_``,
found by their function on random values), and so does the new one
(``_12414_``, ``_12574_``); the settings name these pairs as cuts. The patch
copies the new cones of the two flags, moves the loads of the routed ones to
them, and copies whole cones only for the registers that the routed logic
behind the cuts does not give on six sets of random values: the 64 copies of
the counts, whose new input is a compare with W and a mux, and the read data
of the ring node. It adds 595 cells (28 flops), removes 252 and reuses 241
routed nets proven equal. The patched netlist equals the new one on all seven
sets of random values, and on its routed layout (runs/eco_skew_window_2.rst,
trial 9) sign-off proves it::

  PASS  equiv        6 of 6 items passed, 90 s
  PASS  rtl          6 of 6 items passed, 100 s

``equiv`` compares the routed netlist with the synthesis of the patched RTL and
``rtl`` with the patched RTL, both with ``scan_en`` and ``scan_mode`` at 0. The
cut is therefore exact, although the pairs were found on random values.

Trial 5: the join compare registered ahead of the decision
----------------------------------------------------------

Trial 4's layout routed clean but missed setup at SS by 175.9 ps through the
new compare of each slice's fill with a register (runs/eco_skew_window_2.rst,
trial 9). The RTL now compares, in the cycle before, the fill that each slice
will show with and without a read, against W + 2, and registers both; the
decision takes the one that matches whether it read (``join_full_read``,
``join_full_held``, ``advanced``). A read address loaded at a join is compared
from the next cycle on, when no join window can be open. The bench of the change
passes on it. The cut pair is now ``_12196_`` and ``_12399_``, and
``_12195_`` and ``_12398_``. The patch adds 824 cells (38 flops), removes 252
and reuses 306 routed nets proven equal; it equals the new netlist on all seven
sets of random values.

Trial 6: the frozen flag widened by one gate
--------------------------------------------

Trial 5's patch did not route, because its cut at ``over`` copied the new cone
of the flag, about 200 gates of the decision, into the read control. The RTL
now keeps the frozen join compare with a fill of 122 and widens the flag by the
registered compare of trial 5, which synthesis keeps as a net of its own
(``u_skew_read.join_within``, true while no active slice of a join reaches
W + 2). Since W is at most 120, a fill of 122 reaches W + 2 as well, so in every
reachable state the flag is the one of trial 5, and the bench of the change
passes on it. The two cuts no longer copy a cone: each gives the loads of the
routed flag one gate, a NAND2 of the routed complement (``_12195_``) and
``join_within`` for ``over`` in place of its inverter (``_28622_``), and an
AND2 of the same two for the complement's other load, so the frozen decision
and its compare stay and the window's term adds one gate to the flag.

The register ``advanced`` (a read went in the last cycle) takes the routed net
``net9976`` as its input, which carries the decision's ``advance``: it has
equal values on three sets of 32,768 random values, and the settings name it
(``equal``), since its support is too large for the exhaustive proof; sign-off's
equivalence check proves it. Copying the cone instead took 94 more cells.

The patch adds 656 cells (38 flops), removes 237 and reuses 205 routed nets
proven equal; it equals the new netlist on all seven sets of random values.
Of the cells, about 350 are the 16 registered join compares (the fill with and
without a read, against W + 2), 146 the compare of the 64 count copies with W
and their hold at 255, 102 the read data of the ring node, 47 the three copies
of W with their write and handshake logic, and the rest the term of the flag.

Its layout (trial 13 of the layout record) was not finished: the session that
ran it ended during the detailed route. The estimate after the repair was
-71 ps at SS, on a frozen path through the new NAND2 (``read_address[28]`` to
``clockgate$_14/ENA``); the incremental global route left an overflow of 767
on 1,480 nets, and the detailed route had fallen from 9,403 violations to 167
when it stopped.

Trial 7: a count flag registered beside the count copy
------------------------------------------------------

Most of trial 6's cells are the registered join compares, which compare each
slice's fill with and without the cycle's read. At a join the reads of the
active slices wait one word before their MFAS 0 frame start, so a slice's fill
there is its count of words written after that frame start plus one, and a
fill of W + 2 is a count of W + 1. The read side takes a copy of each count
already, and compares it with W as it does, to hold a count past W at 255; trial
7 registers that compare's result beside the copy (``count_reached``, a flop a
slice), and ``join_within`` becomes the absence of a staying slice of a join
whose flag is set. The frozen compare with 122 stays, and so do the two cuts of
trial 6. Since W is at most 120, a fill of 122 is a count past W as well.

The first draw flagged a count that had reached W, not passed it: the bench's
``skew_window`` run caught it with 5 errors (the join window closed one word
early, at W = 16 and at W = 120), and the flag now takes a count past W. On the
corrected RTL the bench passes all 17 runs, coverage passes and sign-off's
mutant draw kills both mutants (``signoff run
signoff/bartin_frm_skew_window.toml --only lock,design,bench,coverage,mutants``).

The patch adds 323 cells (29 flops: 8 count flags, and the three copies of W),
removes 235 and reuses 136 routed nets proven equal; it equals the new netlist
on all seven sets of random values. It needs no ``equal`` setting, since no new
register takes the decision's ``advance``.

Trial 8: a stale count sets no flag
-----------------------------------

The review of trial 7 (*Bartin-FRM design review*, row 44) found a join that
opens before the read side has seen a staying slice's MFAS 0 frame start,
after a pause of its input. The read side's copy then still holds the slice's
previous frame start, whose count has stopped at 255 a frame of 956 words
later, so the flag was set at any W, the window closed in its first cycle, and
every candidate raised SKEW_ERROR; release 1.1 keeps the window open. A count
seen during a join stays below 122, so trial 8 lets a count of 255 set no flag.
The skew_window run now starts with that case (every input held for 8 cycles
just before slice 4's frame start of frame 259): it fails on trial 7's read
side with 2 errors and passes on trial 8's, and the bench (17 runs), coverage
and the mutant draw pass.

The patch adds 343 cells (29 flops), removes 235 and reuses 148 routed nets
proven equal; the [frozen] table is unchanged.
