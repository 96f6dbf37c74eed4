Sign-off of frm_slice
=====================

The first whole sign-off run of the partition that passed, on the routed
database of run route_frm_slice_3, after the scan lockup latches and the
unread ``scan_mode`` input were listed under the structure check. Made by
``signoff run signoff/frm_slice.toml -j 4 --record``, which wrote
``runs/signoff.csv``. It took 38 minutes, most of it in gate-level simulation,
DRC and mutants.

The run before it failed only on those two structure items and on the missing
record, and on pending rows of checks that had started to pass::

  structure    open     4/6 latch=fail: 16 latches not listed under [[allow]]
                            unread_input=fail: 1 unread inputs not listed: scan_mode
  record       open     0/1 run=error: runs/signoff.csv has no row for frm_slice

The verdict of this run::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS frm_slice: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func SS
     - +206.9 ps
     - 0
   * - hold slack, worst (func and shift, FF)
     - +8.3 ps
     - 0
   * - utilization, cells, taps, tree and repair without fill
     - 58.2%
     - 58% (target)
   * - static IR drop
     - 0.18%
     - 0.5%
   * - power on the workload
     - 5.62 mW
     -
   * - mean clock latency of the partition's registers
     - 217 ps
     -
   * - clock slew at the registers, TT
     - 33.7 ps
     - 60 ps
   * - placed cells, without taps and fill
     - 11,602
     -
   * - router violations
     - 0
     - 0

The hold margin at FF is thin. The flow repairs hold at both corners in one
session, against the whole lag range of the divided clocks, and flat timing at
the top can read a few ps worse than the partition alone. Flat timing and the
crossing-skew figures at the partition pins come from the project's scripts
once the top is routed.
