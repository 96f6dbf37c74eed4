Second sign-off of frm_slice
============================

The whole sign-off run of the partition after the third timing mode (scan
capture) and the new bench tests, on the partition rebuilt in this session by
``make views-frm_slice gds-frm_slice`` from the same scripts as route_frm_slice_3.
Made by ``make signoff-frm_slice`` (``-j 4``); it took 35 minutes.

The run before it failed on two checks. The crossing search, new to capture
mode, found the asynchronous ``ring_rst_n`` meeting its synchronizer on
``scan_clk``, and the record held the figures of two modes::

  FAIL  crossings    6 of 7 items passed
        fail unlisted/capture: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
        to u_ring_node.u_port.u_reset_sync.sync_rst_n (scan_clk)
  FAIL  record       13 of 16 items passed
        fail timed_endpoints: 23612, recorded as 15738 (within 315)

The reset crossing now names both modes, and ``signoff run
signoff/frm_slice.toml --only crossings,sdc,constrained,exceptions,slack
--record`` renewed the timing figures in ``runs/signoff.csv``. The verdict of
this run::

  PASS  crossings    7 of 7 items passed, 418 s
  PASS  electrical   19 of 19 items passed, 592 s
  PASS  slack        54 of 54 items passed, 595 s
  PASS  bench        15 of 15 items passed, 1041 s
  PASS  ir           2 of 2 items passed, 1813 s
  PASS  gatesim      18 of 18 items passed, 1990 s
  PASS  drc          3 of 3 items passed, 2024 s
  PASS  mutants      2 of 2 items passed, 2112 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS frm_slice: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

Its figures: setup slack +206.9 ps at SS, hold slack +8.3 ps, 23,612 timed
endpoints in the three modes, 19 exceptions, cell area 2,195.3 um\ :sup:`2` in
a core of 3,802.8 um\ :sup:`2`, 5.62 mW on the workload. The mutant check
passes its bar with two survivors, which ``signoff/pending`` lists
(``slice_mutants``).
