First routed GDS of bartin_frm
==============================

The top from synthesis to a routed, filled GDS with the partition's GDS merged,
and a sign-off run of it without the function and deck groups. Made by
``make gds-bartin_frm`` (the final report stops at extraction, see below, so
the GDS was streamed by the flow's own gds step) and
``signoff run signoff/bartin_frm.toml --only timing,layout,logic,levels -j 4``.
The partition views are those of the partition's passing sign-off run
(69.3 by 58.9 um).

.. image:: gds_bartin_frm_1.png
   :width: 100%

The die is 591.4 by 104.5 um. The clock structure is the one of
``flow/bartin_frm/cts.tcl``: core_clk enters at the middle of the south edge
through a port buffer, the root muxes and divider gates sit at the centre of
the band, and three identical binary spines (root, half, pair) along the band
carry core_clk, div2_clk and div4_clk to the partition pins. At SS with
placement wires, after repair:

.. list-table::
   :header-rows: 1

   * - figure (SS, placement wires)
     - value
   * - core_clk at the partition pins
     - 275 to 277 ps
   * - div2_clk and div4_clk lag at the pins
     - 28 to 30 ps and 38 ps
   * - partition registers, mean (pin plus the view's tree)
     - core 466, div2 497, div4 501, ring 534 ps
   * - top registers, core_clk (7,822)
     - 451 to 487 ps, mean 464 ps
   * - SRAM clock pins (32)
     - 478 to 502 ps
   * - top registers, ring_clk (480)
     - 527 to 555 ps

The sign-off run ended as follows (failing items only; rows whose only fault
was the pending row are now passes)::

  OPEN  routing      4 of 32 items passed: rules/*/M4 ... at the pin walls of the SRAMs of slices 2 and 3
  OPEN  ir           drop/VDD: 4.5047 % (at most 2.5), 31.5 mV at u_ram_3.u_bank_1
                     drop/VSS: 2.881 % (at most 2.5), 20.2 mV at u_ram_4.u_bank_0
  OPEN  slack        setup/func/SS: -0.24394 ns, u_slice_2/out_valid to u_skew_write_2.position[8]
                     output_setup/func/SS: -0.14086 ns, u_rotate.dense_data[193] to dense_data[193]
                     hold/func/FF: -0.0372 ns, fec_data_4[96] to u_slice_4/in_data[96]; 1131 endpoints
  OPEN  electrical   slew/func/SS: 447 pins over; worst _30390_/B3 0.9276 ns (at most 0.32)
  OPEN  structure    8 lockup latches not listed under [[allow]] (listed since)

Equivalence with the synthesized netlist, the RTL proof, crossings, placement,
macros, grid, antenna, parasitics, corners and power pass.

Cause and what follows. The detailed router left 1,684 violations along the
SRAM pin walls of slices 2 and 3 (``route_bartin_frm_2``), and several are
shorts, so the nets there carry the metal of their neighbours: that is the
setup miss on the write side of slice 2 and most of the slew misses. The
stock repair on the routed database refuses a route that far from closing, so
nothing was repaired after detailed routing. The hold misses at FF are the
slice inputs: fec_data reaches the partition pin through one port buffer in
about 22 ps, while the partition's view asks for 59 ps of hold at its pin; the
repair after the clock trees did not pad these port paths. The drop is highest
at the SRAMs at the centre, whose supply reaches the mesh only through the
thin M5 straps of their macro grid.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (place_bartin_frm_1)
     - after clock trees (estimates)
     - routed (extracted, sign-off)
   * - setup WNS at SS (ps)
     - +26.1 (ideal clocks)
     - +32
     - -244
   * - hold WNS at FF (ps)
     -
     - +9
     - -37
   * - router violations
     -
     -
     - 1,684

After the run, ``make check-insertion-delay`` and ``make check-clock-skew`` read
its final netlists and extracted parasitics, both levels flat, at SS::

  core_clk   all          14198    554.5    510.7    595  u_slice_4/u_gearbox.buffer[2][11]/CLK
  PASS core_clk insertion delay 554.5 ps within 595 ps
  div2_clk   all          22080    547.6    502.8    714
  core_clk   top            7854    417.3    478.3     61.1     80
  core_clk   hierarchy     14198    417.3    510.7     93.4    100
  div2_clk to div4_clk      1880     37.3    100
  PASS clock skew

The div4_clk insertion delay is 566.2 ps. These rest on the extraction of a
layout with router shorts, so the figures near the SRAMs of slices 2 and 3 are
estimates.

Not run: the function group (bench, gatesim, coverage, mutants), drc and lvs,
the goals and faults, and the crossing table and flat timing scripts.
The figures above rest on the partition's Liberty views and the SRAM's typical
view, so they are estimates.
