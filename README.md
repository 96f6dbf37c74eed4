# Bartin-FRM

Bartin-FRM is the OTUCn-M frame recovery block of an 800G coherent DSP. It takes
up to eight 100G OTUC slices from the FEC decoder, finds frame and multiframe
alignment in each slice, deskews the slices in SRAM, drops the tributary slots
that the slot map leaves out and packs the rest, in slice order, into a dense
output of up to eight 16-byte words a core cycle. It is built in ASAP7 at a
1.125 GHz core clock (SS, 0.63 V, 100 C) as eight hardened copies of the slice
partition `frm_slice` under the top level `bartin_frm`, with 16 two-port SRAMs.

![routed bartin_frm](runs/gds_bartin_frm_3.png)

**The block is not signed off.** The partition `frm_slice` passes its whole
sign-off run (SIGNOFF PASS, run signoff_frm_slice_2). The top level is routed
with no router violation and merged to GDS, and its second whole sign-off run
(gds_bartin_frm_3) passes DRC, LVS, routing, IR drop, equivalence, gate-level
simulation and setup and hold in all three modes at SS, TT and FF (SIGNOFF
OPEN, 28 checks passed). It misses on electrical limits: 112 pins over the slew
limit at SS on nets round the centre SRAM pairs, and 82 `scan_in` ports without
a port buffer. Flat timing of both levels together misses hold from those
ports in the scan modes. Every open item stands in `signoff/pending`.

RTL freeze is declared: the RTL is frozen with the outline of 591.4 by 104.5 um
for the die and 69.27 by 58.87 um for each partition, which the partition's
routed cell area of 2,213.8 um² at 58.2% gives (specification, section RTL
freeze). A later RTL change needs a reason from a report, a review row or a
failing test.

## Targets and measured results

Figures come from the runs named in the last column; each has a record in
`runs/` and a row in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, core_clk 888.9 ps | slack >= 0 | frm_slice +206.9 ps; bartin_frm +1.2 ps | signoff_frm_slice_2, gds_bartin_frm_3 |
| hold at SS, TT and FF | slack >= 0 | frm_slice +8.3 ps; bartin_frm +0.7 ps | signoff_frm_slice_2, gds_bartin_frm_3 |
| uncertainty, port delays, drivers, loads, derates | as specified | sdc, constrained and exceptions pass at both levels in all three modes | signoff_frm_slice_2, gds_bartin_frm_3 |
| insertion delay at every flop, flat | 595 ps core_clk, 714 ps divided clocks | 535.1 ps core_clk, 527.0 and 538.7 ps divided clocks | gds_bartin_frm_3, `make check-insertion-delay` |
| skew, flat | 80 ps in the top, 100 ps across the hierarchy and at crossing pairs | 50.7 ps core_clk in the top, 51.4 ps across the hierarchy, 27.6 ps at the worst crossing pair | gds_bartin_frm_3, `make check-clock-skew` |
| partition utilization | 58% routed | 58.2% | signoff_frm_slice_2 |
| channels between partitions | at most 10 um | 4.17 um | gds_bartin_frm_3 |
| SLVT share | at most 25% of cells | frm_slice 0.04%, bartin_frm 2.78% of cells, both routed | gds_bartin_frm_3, `make check-slvt-share` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | frm_slice 0.18%; bartin_frm 2.13% VDD and 1.84% VSS | signoff_frm_slice_2, gds_bartin_frm_3 |
| slew and capacitance limits | none over | frm_slice none; bartin_frm 112 pins over 320 ps at SS, none over capacitance | signoff_frm_slice_2, gds_bartin_frm_3 |
| router violations | none | none at both levels | signoff_frm_slice_2, gds_bartin_frm_3 |
| scan chains | at most 500 flops, within one level | frm_slice 10 chains of 377 to 378; bartin_frm 20 chains of 414 to 415 | route_frm_slice_3, gds_bartin_frm_3 |
| dense throughput | at least 842 Gb/s | 1152 Gb/s | bench, test=workload |
| latency read address to dense output | 6 core cycles | exactly 6, asserted in every bench run | bench |
| size | first estimate frm_slice 22,000 and top 19,000 instances; corrected plan 9,200 and 24,800 (at most 18,400 and 49,600 cells) | 9,221 and 24,796 after synthesis | signoff_frm_slice_2, gds_bartin_frm_3 |

The slice partition came out at less than half of its first estimate with the
output FIFO at its largest allowed depth of six entries, and the plan was
corrected from that first synthesis. Its flop count matches
the plan, and the gap lies in the combinational logic; the specification gives
the figures and the cause.

## What is closed and what is open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the second routed pass of the top is not reviewed yet |
| RTL of every unit, both levels at full size | written, bench passes on it; frozen |
| testbench: 9 runs, reference model | pass; mutants 30 of 30 at the top and 28 of 30 in the partition, 20 of 20 in control logic at both; 100% of lines and branches, in CI |
| constraints by level and mode | written for functional, shift and capture modes; pass sign-off at both levels |
| frm_slice layout and views | routed, GDS, LEF and Liberty for SS, TT and FF; SIGNOFF PASS |
| bartin_frm layout | routed with no violation, merged to GDS; hold and slew ECOs on the routed database |
| bartin_frm sign-off | whole run, SIGNOFF OPEN: 28 checks pass; electrical (slew round the centre SRAM pairs, unbuffered scan inputs) and the record, which waits for a signed-off run, are open |
| crossing table | in the specification and `doc/crossing_table.rst`, every group met at SS, TT and FF (gds_bartin_frm_3) |
| flat timing | functional mode meets at SS and FF; shift and capture miss hold by up to 25.7 ps at FF from `scan_in` into the partitions' first chain flops (gds_bartin_frm_3) |
| scan shift simulation | passes through all 10 chains of the routed partition and all 100 of the routed top (`make scan-frm_slice`, `make scan-bartin_frm`, gds_bartin_frm_3) |
## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's simulation model of the SRAM |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `flow/` | floorplan, power grid, placement, scan, clock tree and routing hooks by level |
| `scripts/` | the project's checks of targets that sign-off does not measure |
| `tests/` | phase, four-state and scan tests, and the failing cases of every check |
| `tools/` | synthesis script and tool settings; `tools/README.rst` names the tools, their versions and the step each runs |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Building and testing

The project needs the machine's EDA tools for synthesis, place and route,
simulation and equivalence (see `tools/README.rst`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and the installed
`signoff` command, which is the project's sign-off. Make `build/` a link to a
folder with room before a large run.

    make ci          # the checks of every landing, as .ci/run calls them
    make signoff     # every level to GDS, its whole sign-off run, and the project's checks
    make help        # the targets by level and stage

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks at both levels,
the partition flow with its constraint, floorplan and scan checks, equivalence
of the placed partition with the RTL, early sign-off runs of both levels, the
divided-clock phase test and the four-state reset test, each check with a
failing case. It ends with a count of passed and failed steps.
