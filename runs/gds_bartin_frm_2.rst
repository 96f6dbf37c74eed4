First whole sign-off run of bartin_frm
======================================

The first whole ``signoff run signoff/bartin_frm.toml -j 6`` of the top, on the
GDS of the clean route of ``route_bartin_frm_4`` (run 15: no router
violations), with the partition of the same session. It took 77 minutes, most
of it in DRC (132 of the die's 660 windows) and the timing audit of capture
mode, which ran single-threaded for over an hour.

.. image:: gds_bartin_frm_2.png

The verdict::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  lvs          7 of 8 items passed     (only the pending row: lvs passes)
  FAIL  routing      6 of 7 items passed     (only the pending row)
  FAIL  gatesim      18 of 19 items passed   (only the pending row)
  FAIL  drc          3 of 4 items passed     (only the pending row)
  FAIL  clocks, sdc, constrained, exceptions (only their pending rows)
  FAIL  crossings    7 of 8 items passed
        fail unlisted/capture: 12 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
        to u_slice_7.ring_rst_n (scan_clk), rst_n (asynchronous) to u_clock_root.u_reset_sync.sync_rst_n (scan_clk)
  OPEN  slack        56 of 63 items passed
        fail hold/func/FF: -0.013121 ns, fec_data_6[28] to u_slice_6/in_data[28]; 60 of 18991 endpoints miss
        fail hold/shift/SS: -0.024953 ns, scan_in[99] to u_skew_write_6.write_data[95]$_DFF_P_/SI
  OPEN  electrical   0 of 19 items passed
        fail slew/func/SS: 688 pins over; worst rebuffer7761/A 0.8024 ns (at most 0.32)
        fail capacitance/func/SS: 2 pins over; worst _35384_/Y 47.55 fF (at most 46.08)
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 4.5143 % (at most 2.5), 31.6 mV at u_ram_3.u_bank_1 (236.748, 86.064)
        fail drop/VSS: 2.8873 % (at most 2.5), 20.2 mV at u_ram_4.u_bank_0 (354.37, 85.68)
  OPEN  levels       (the partition's own report still said FAIL; its second run passes)
  SIGNOFF FAIL bartin_frm (not signed off): 16 passed

Setup passes in every mode and corner (+8.9 ps worst). Power on the workload is
200.2 mW, of which each SRAM takes 6.2 mW in its Liberty.

What each miss asked for, and what was done:

- Crossings. The resets meet their synchronizers on ``scan_clk`` in the new
  capture mode, and their [[crossing]] entries named the functional mode alone.
  They now name both.
- Hold. The ``fec_data`` inputs into the partitions miss at FF by up to 13 ps,
  and ``scan_in[99]`` straight into the first flop of its chain misses by
  25 ps at SS. A hold ECO on the routed database now buffers every endpoint
  below 5 ps whose setup slack allows it (``flow/bartin_frm/hold_eco.tcl``).
- IR. Each SRAM draws about 11 mA a rail through some 15 stacks of two cuts
  a level, which alone drop about 1.5%, and the VDD bumps on the 50 um lattice
  had no row in the north band. See ``gds_bartin_frm_3``.
- Electrical. The slew misses lie on nets round the centre SRAM pairs, such as
  an INVx1 at x 211 whose 31 um net was routed round the crowded M6 over pair 3
  to 47 fF. The routed repair leaves them (its wires are crowded); they stay
  open.
