Release run of version 1.1
==========================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit a123fb7, with
``build/`` empty, at the pinned thread counts (eight for the partition's layout,
four for the top's, four for the partition's sign-off and six for the top's).
Nothing was changed or run by hand in its build while it ran. It is the release
run of version 1.1: the floorplan with room at the centre SRAM pairs (run E13
of route_bartin_frm_7), the scan stitch rule on every tree, and the port ECO
that chooses outputs without reconvergence credit, the fix of release_3.

How the run went
----------------

The run took 2 h 29 min, from 12:31 to 15:00::

  Sign-off run: 17 steps passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - step
     - time
     - result
   * - partition to GDS, its views
     - 168 s, 20 s
     - pass; the partition's databases are those of release_2 (same MD5 sums
       of ``6_final.odb``, its netlist and views)
   * - partition sign-off, beside the top's layout
     - 2,248 s
     - SIGNOFF PASS, 27 checks
   * - top to GDS
     - 1,568 s
     - pass; the port ECO made the chains of 18 dense outputs stronger
   * - top sign-off
     - 4,091 s
     - SIGNOFF PASS, 29 checks
   * - measurements and their bad inputs
     - 462 s, 66 s
     - pass
   * - scan shift at both levels, four-state check, hand-off and its bad
       inputs
     - 13 to 378 s
     - pass
   * - phase bench on the routed netlists and its wrong case
     - 2,270 s, 144 s
     - pass at SS and FF at both levels; the wrong case rejected at all four

The top's databases up to the detailed route (``5_1_grt.odb``,
``5_2_route.odb``) have the same MD5 sums as release_3's, and differ from the
fill stage on, where the port ECO now acts.

Global and detailed routing
---------------------------

From the top's global-route log::

  [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
  [INFO RSZ-0038] Inserted 10982 buffers in 10412 nets.
  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.

The layer reserves are those of release 1.0. Of the 17 tracks at the end of the
global route, 11 stand in the 1.77 um strips above pairs 3 and 4 at their inner
edges, where the dense registers' nets enter them, and of the 15 after the
repair's reroute, 11 stand in the strips under the pairs (route_bartin_frm_7
gives the map).

The first detailed route took 330 s to come down to 2 violations, both
markers of M9 supply metal outside the die, against 2,937 s to 2 violations in
release_2::

  pass 0: 16,473   pass 1: 12,855   pass 2: 12,107   pass 3: 9,363
  pass 4: 13,224   pass 5: 1,583    then 126, 2, 2, 46, 2, 1, 0 in the last passes
  Violations left: 2 Outside Die on M9.

Every violation between wires had cleared by pass 7. The two markers are M9
supply metal at the die's edge, and the fill stage's mending reports 0 left.
Sign-off reads 0 router violations and 0 DRC violations on the final layout.

East-west demand at the centre pairs' columns after the repair
(``make check-columns``, worst cut of each column, demand over free tracks)::

  SRAM pair 3: column x 224.208 to 240.928 um, 29 cuts, worst at x 224.580 um
    zone         y (um)                 M2 demand/free        M4 demand/free        M6 demand/free                 total
    south edge   0.000-4.320                 5/97 5.2%           11/90 12.2%             6/68 8.8%           22/255 8.6%
    partition    4.320-63.185                    1/0 -                 0/0 -         300/920 32.6%         301/920 32.7%
    below SRAMs  63.185-69.120            91/134 67.9%          92/123 74.8%           75/92 81.5%         258/349 73.9%
    SRAMs        69.120-102.720                  2/0 -                 1/0 -         477/525 90.9%         480/525 91.4%
    above SRAMs  102.720-104.490           28/41 68.3%           30/37 81.1%          28/28 100.0%          86/106 81.1%
    band                                 121/175 69.1%         123/160 76.9%         580/645 89.9%         824/980 84.1%
    column                               122/175 69.7%         123/160 76.9%        880/1565 56.2%       1125/1900 59.2%
    note: M6 SRAMs at 90.9%, over 90% of its own free tracks
    note: M6 above SRAMs at 100.0%, over 90% of its own free tracks
  PASS SRAM pair 3 column: 1125 crossings on 1900 free tracks, 59.2% (limit 90%)

  SRAM pair 4: column x 350.190 to 366.910 um, 29 cuts, worst at x 355.110 um
    zone         y (um)                 M2 demand/free        M4 demand/free        M6 demand/free                 total
    south edge   0.000-4.320                 5/97 5.2%             4/90 4.4%             2/68 2.9%           11/255 4.3%
    partition    4.320-63.185                    1/0 -                 0/0 -         302/920 32.8%         303/920 32.9%
    below SRAMs  63.185-69.120            92/134 68.7%          85/123 69.1%           69/92 75.0%         246/349 70.5%
    SRAMs        69.120-102.720                  2/0 -                 1/0 -         483/507 95.3%         486/507 95.9%
    above SRAMs  102.720-104.490           29/41 70.7%           28/37 75.7%           24/28 85.7%          81/106 76.4%
    band                                 123/175 70.3%         114/160 71.2%         576/627 91.9%         813/962 84.5%
    column                               124/175 70.9%         114/160 71.2%        878/1547 56.8%       1116/1882 59.3%
    note: M6 SRAMs at 95.3%, over 90% of its own free tracks
  PASS SRAM pair 4 column: 1116 crossings on 1882 free tracks, 59.3% (limit 90%)

The crossing wires use 59.2% of the tracks at pair 3's column and 59.3% at
pair 4's, under the 90% that leaves room for an ECO of some tens of nets. The
band beside each pair is at 84%, and its M6 over the SRAMs at 91% and 95%.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (top)
     - release_2 (1.0)
     - release_4 (1.1)
     - source
   * - repair's buffers at the global route
     - 10,874
     - 10,982
     - RSZ-0038 in the global-route log
   * - global route, tracks over the adjusted capacity, end / after the repair's reroute
     - 57 / 76
     - 17 / 15
     - GRT-9010 in the global-route log
   * - first detailed route
     - 2,937 s to 2 violations
     - 330 s to 2 violations
     - detailed-route log
   * - instances without fill
     - 59,426
     - 60,379
     - final utilization report
   * - cell area
     - 6,858.75 um\ :sup:`2`
     - 6,909.99 um\ :sup:`2`
     - sign-off figures
   * - power
     - 200.5 mW
     - 201.4 mW
     - sign-off figures
   * - of it the partitions and SRAMs
     - 168.4 mW
     - 168.4 mW
     - sign-off figures
   * - of it the top's own cells
     - 32.1 mW
     - 33.0 mW
     - difference of the two
   * - worst setup slack
     - +9.3 ps
     - +32.1 ps
     - sign-off timing
   * - worst hold slack
     - +0.87 ps
     - +1.03 ps
     - sign-off timing
   * - flat timing, worst setup / hold
     - +9.9 / +0.8 ps
     - +8.3 / +1.0 ps
     - ``make check-flat-timing``
   * - static IR drop
     - 2.14%
     - 2.13%
     - sign-off figures
   * - SLVT share
     - 5.86%
     - 5.20%
     - ``make check-slvt-share``
   * - skew of core_clk in the top / across the hierarchy
     - 66.9 / 71.4 ps
     - 60.0 / 64.8 ps
     - ``make check-clock-skew``

The repair inserted 108 more buffers than in release 1.0, the top has 953 more
instances, and its own cells take 0.9 mW more. The aim of fewer was not
reached. The worst setup slack rose by 22.8 ps. Its path moved from
``u_slice_2/out_valid`` to ``u_skew_write_2.start_omfi[1]`` in release 1.0 to
``u_slot_mask.slot[17]`` to ``u_slot_mask.mask_issue[0]``, inside the top. The
worst hold path moved from an SRAM write-data pin to a scan input of the ring
node, at FF in every mode.

Results
-------

.. image:: release_4.png

The centre pairs, with the blocked strips below and above them in black:

.. image:: release_4_centre.png

From the two whole sign-off runs::

  SIGNOFF PASS frm_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2198.5 power_mw=5.6356 setup_slack_ns=0.17122 hold_slack_ns=0.009952
  SIGNOFF PASS bartin_frm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=6910 power_mw=201.36 setup_slack_ns=0.032092 hold_slack_ns=0.001027

Worst paths of the top at sign-off::

  setup, func SS   +32.1 ps  u_slot_mask.slot[17]$_SDFFE_PP0P_ -> u_slot_mask.mask_issue[0]$_SDFF_PP0_
                   +32.5 ps  u_group_west.lane_count[0]$_SDFF_PP0_ -> u_merge.lane_data[638]$_DFF_P_
  hold, FF         +1.03 ps  u_ring_node.held_slot_map[23]$_DFFE_PP_ -> u_ring_node.u_port.data[9]$_DFFE_PP_ (SI)
                   +2.7 ps   u_ring_node.slot_map[6]$_DFFE_PP_ -> u_ring_node.held_slot_map[1]$_DFFE_PP_

From the last phase::

  PASS core_clk insertion delay 547.9 ps within 595 ps
  PASS div2_clk insertion delay 524.3 ps within 714 ps
  PASS div4_clk insertion delay 534.2 ps within 714 ps
  PASS clock skew
  PASS crossing table
  PASS SLVT share
  PASS flat timing   (six times: func, shift, capture at SS and FF)
  PASS hierarchical against flat timing
  PASS model against flat timing
  CHECK PASSED: 7 channels, widest 4.173 um
  PASS columns of SRAM pairs 3, 4
  SCAN PASS: 100 chains
  PHASE PASS: 2 releases of rst_n   (frm_slice SS, FF; bartin_frm SS, FF)

Flat timing (``make check-flat-timing``)::

  func-SS:    setup WNS 8.3     hold WNS 12.9
  func-FF:    setup WNS 226.1   hold WNS 1.0
  shift-SS:   setup WNS 4302.9  hold WNS 12.9
  shift-FF:   setup WNS 4571.4  hold WNS 1.0
  capture-SS: setup WNS 4302.9  hold WNS 12.9
  capture-FF: setup WNS 4571.4  hold WNS 1.0

``signoff run --release`` on this build, each level with its own ``--out``::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bartin_frm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 34 min (13:35 to 14:10) and the top's 65 min (14:21 to
15:26), each in a checkout of the same commit with this run's
``runs/signoff.csv``, so that the record check compares against this run. No
item of ``signoff/pending`` stopped either: those keys are the project's own
(``global_route``, ``slice_mutants``, ``bench_ring_reset``), not sign-off
checks.

Not done or not met
-------------------

- The global route ends with 17 tracks over the adjusted capacity and the
  repair's reroute with 15, against the target of none. Fourteen global-route
  runs of different floorplans and settings (route_bartin_frm_7) gave this
  best figure. It is a figure of the flow's routing margin and stays in
  ``signoff/pending``.
- M6 over the centre SRAMs stays above 90% of its tracks, and holding a share
  of it back made the global route far worse (route_bartin_frm_7, E2 and E14).
- The repair's buffers, the top's instances and cell area came out a little
  higher than in release 1.0, not lower.
