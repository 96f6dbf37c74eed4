Release run of version 1.1.1
============================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 608904b,
with ``build/`` empty, at the pinned thread counts (eight for the partition's
layout, four for the top's, four for the partition's sign-off and six for the
top's). Nothing was changed or run by hand in its build while it ran. It is the
release run of version 1.1.1: the join that waits for the active slices'
MFAS 0 frame starts, the latency assertions that judge no cycle whose
look-back reaches a reset, and the two-entry output FIFO, with both levels
laid out anew. The first release run, release_6, failed only in the column
check (``runs/release_6.rst``).

.. image:: release_7.png

How the run went
----------------

The run took 59 min, from 01:58 to 02:57::

  Sign-off run: 18 steps passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 75 s, 7 s
     - pass
   * - partition sign-off, beside the top's layout
     - 861 s
     - SIGNOFF PASS, 27 checks
   * - top to GDS
     - 418 s
     - pass
   * - top sign-off
     - 1,549 s
     - SIGNOFF PASS, 29 checks
   * - partition's scan shift and its bad cases, four-state check on the
       routed netlists of both levels and its bad case, partition's flow and
       floorplan checks
     - 1 to 11 s
     - pass
   * - measurements and their bad inputs
     - 149 s, 27 s
     - pass
   * - top scan shift and its bad case, hand-off and its bad inputs
     - 13 to 139 s
     - pass
   * - phase bench on the routed netlists and its wrong case
     - 1,009 s, 57 s
     - pass at SS and FF at both levels; the wrong case rejected

Every database of both levels has the same MD5 sum as in release_6: the
partition's ``6_final.odb`` (8c122bf05bdc4164fbd16460f3ac1c95) and the top's
``6_final.odb`` (8912618e0f567a6980a228ec0bef7392). The sign-off figures of
both levels are those of release_6 but for the bench's simulation time.

Layout
------

The partition is 62.053 by 52.770 um, its core sized for 42.7% after
synthesis, and routes at 57.0% without fill. The die is 533.088 by 98.280 um,
with the partitions at a pitch of 66.096 um, channels of 4.043 um and a north
band of 41.19 um. From the top's flow::

  [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
  [INFO RSZ-0038] Inserted 8295 buffers in 7001 nets.
  [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
  Hold ECO: 3 of 3 endpoints below 5 ps, or 17 ps at outputs, get a buffer

The first detailed route came down from 13,381 violations to none in 120 s.
The three buffers of the hold ECO stand ahead of the port buffers of three top
scan outputs, which flat timing refers to a later register than the top's own
timing does.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``frm_slice``
     - ``bartin_frm``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - worst setup
     - +283.5 ps, ``in_data[3]`` to ``u_gearbox.input_word[3]``, func SS
     - +29.8 ps, ``u_reset_pipe_top.stage_n[3]`` to
       ``u_skew_read.seen_start_mfas[60]``, func SS
   * - worst hold
     - +5.6 ps, ``in_data[24]`` to ``u_gearbox.input_word[24]``, shift and
       capture FF
     - +3.2 ps, ``fec_data_3[23]`` to ``u_slice_3/in_data[23]``, shift and
       capture FF; ``u_skew_write_7.write_data[21]`` to
       ``u_ram_7.u_bank_0`` write data, func FF
   * - static IR drop
     - 0.30% (VDD), 0.20% (VSS)
     - 1.73% (VDD), 2.24% (VSS)
   * - power, workload at TT
     - 5.18 mW
     - 196.4 mW, of which 164.7 mW in the partitions and SRAMs
   * - cell area, die
     - 1,708.2 um\ :sup:`2`, 3,274.5 um\ :sup:`2`
     - 6,832.8 um\ :sup:`2`, 52,391.9 um\ :sup:`2`
   * - mutants, coverage
     - 28 of 30 (two equivalent), 20 of 20 in control; 100% of lines and
       branches
     - 30 of 30, 20 of 20 in control; 100% of lines and branches

The top's worst setup path is the fanout of the last register of the top's
reset pipeline into the read side. The read decision's own loop keeps +44.2 ps.

Project checks
--------------

From ``build/ci/check-measurements.log``::

  PASS core_clk insertion delay 498.5 ps within 595 ps
  PASS div2_clk insertion delay 518.4 ps within 714 ps
  PASS div4_clk insertion delay 517.3 ps within 714 ps
  core_clk   hierarchy     14180    414.8    461.2     46.4    100
  ring_clk   top             488    459.7    481.4     21.6     80
  core_clk to div4_clk       480     42.6    100
  bartin_frm      51025     2033     4260    44732     3.98     25
  PASS flat timing   (six times: func, shift and capture at SS and FF; setup +29.8 ps, hold +3.2 ps)
  PASS hierarchical against flat timing
  PASS model against flat timing
  PASS channel u_slice_3 to u_slice_4: 4.043 um (limit 10 um)
  PASS SRAM pair 3 column: 987 crossings on 1780 free tracks, 55.4% (limit 90%)
  PASS SRAM pair 4 column: 1153 crossings on 1799 free tracks, 64.1% (limit 90%)

The four-state check on the routed netlists of both levels::

  XSTATE PASS: 8000 core cycles after reset, 33200 dense words, 0 unknown outputs

Scan shift passes through all 100 chains (``frm_slice`` 10 chains of 274 to
275 flops, ``bartin_frm`` 20 chains of 414 to 415), and the phase bench on the
routed netlists finds both divided clocks rising with the same ``core_clk``
edge at SS and FF, at power-up and after ``rst_n`` alone.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure of the top
     - release 1.1 (release_4)
     - release 1.1.1 (release_7)
   * - worst setup / hold slack
     - +32.1 / +1.03 ps
     - +29.8 / +3.2 ps
   * - worst setup path
     - ``u_slot_mask.slot[17]`` to ``u_slot_mask.mask_issue[0]``
     - ``u_reset_pipe_top.stage_n[3]`` to ``u_skew_read.seen_start_mfas[60]``
   * - worst hold path
     - ``u_ring_node.held_slot_map[23]`` to ``u_ring_node.u_port.data[9]``
     - ``fec_data_3[23]`` to ``u_slice_3/in_data[23]``
   * - flat setup / hold
     - +8.3 / +1.0 ps
     - +29.8 / +3.2 ps
   * - die
     - 591.4 x 104.5 um
     - 533.1 x 98.3 um
   * - instances of the top without fill
     - 60,379
     - 58,186
   * - repair's buffers at the global route
     - 10,982
     - 8,295
   * - cell area
     - 6,909.99 um\ :sup:`2`
     - 6,832.80 um\ :sup:`2`
   * - power, of it the top's own cells
     - 201.4 mW, 33.0 mW
     - 196.4 mW, 31.7 mW
   * - global route over capacity, end / after the repair's reroute
     - 17 / 15
     - 18 / 7
   * - columns of pairs 3 and 4
     - 59.2% / 59.3%
     - 55.4% / 64.1%

Not checked or not met
----------------------

The items of ``signoff/pending`` stay open: the global-route overflow against
the layer reserves, the partition's two equivalent mutants, the ring-reset
fault that the bench cannot reach, and the SKEW_WINDOW ECO, whose layout stage
is not part of this run. The SRAMs' timing and power come from a typical-only
view.

``signoff run --release`` was run afterwards on this build, in the clone with
the commit of this record and its ``runs/signoff.csv``, with output folders of
its own::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bartin_frm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 8f0a8fa)
passed 11 of 11 steps in about 10 minutes, the bench's new join and reset
cases and the SKEW_WINDOW patch's bench among them.
