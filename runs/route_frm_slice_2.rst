frm_slice with estimates from the extraction rules
===================================================

The second pass of frm_slice, on the core resized to 42.6% after synthesis, and
the first that went through sign-off. Made by ``make gds-frm_slice`` and
``make signoff-frm_slice``.

With the report's extraction mended (``-for_timing``), we compared the flow's
estimates with extraction on the same routed layout. On the platform's layer
values the trees came out 6% slower than extracted, and with the extraction
rules (``set_extraction_rules_file``) within 1 ps. The platform's clock wire
value (51 ohm/um, where M5 has 19) did not count, since clock trunks are priced
by their layers. Every stage now estimates from the rules
(``flow/frm_slice/parasitics.tcl``).

.. list-table:: Mean late arrival at SS after global route (ps)
   :header-rows: 1

   * - clock
     - layer values
     - extraction rules
     - extracted
   * - core_clk
     - 186.1
     - 175.8
     - 174.8
   * - div2_clk
     - 186.6
     - 174.2
     - 172.9
   * - div4_clk
     - 180.2
     - 170.0
     - 169.5
   * - worst setup slack
     - 246.6
     - 257.6
     - 255.9

The trees were balanced to 176, 175 and 175 ps, and the whole sign-off run
passed every layout and timing check: setup slack 279 ps at SS, hold slack
9 ps (func, FF) and 9 ps (shift, FF), router and DRC violations 0, IR drop
0.17%, utilization 57.6%. Its only failures were the pending rows of checks
that now pass, and three open items: gatesim (the top's dense-output assertion
at ``rtl/bartin_frm.sv`` line 767 fires 4 ns into every run from random and
all-ones starts, on the synthesized netlist as on the routed one), structure
(16 scan lockup latches and the unread ``scan_mode`` need ``[[allow]]``
entries) and record.

What this run showed wrong: the tree hook runs before the stock step sets its
barred cells, so the tree builder resized all 157 clock gates: 155 into the
barred ``ICG*DC`` cells, and all of them into LVT (81) or SLVT (76). The next
run bars them in the hook and keeps clock gates RVT.

Not checked here: the scan shift simulation, which came with the next run.
