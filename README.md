# Bartin-FRM

Bartin-FRM is the OTUCn-M frame recovery block of an 800G coherent DSP. It takes
up to eight 100G OTUC slices from the FEC decoder, finds frame and multiframe
alignment in each slice, deskews the slices in SRAM, drops the tributary slots
that the slot map leaves out and packs the rest, in slice order, into a dense
output of up to eight 16-byte words a core cycle. It is built in ASAP7 at a
1.125 GHz core clock (SS, 0.63 V, 100 C) as eight hardened copies of the slice
partition `frm_slice` under the top level `bartin_frm`, with 16 two-port SRAMs.

![routed bartin_frm](runs/gds_bartin_frm_1.png)

**The block is not signed off.** The partition `frm_slice` passes its whole
sign-off run (SIGNOFF PASS, run signoff_frm_slice_1). The top level is routed to
a GDS with the partition merged (run gds_bartin_frm_1), but the router leaves
1,684 violations along the SRAM pin walls of slices 2 and 3, and setup, hold,
slew and IR drop still miss there. The top has had a partial sign-off run and
no whole one. Every open item stands in `signoff/pending`. RTL freeze is not
declared yet.

## Targets and measured results

Figures come from the runs named in the last column; each has a record in
`runs/` and a row in `runs/runs.csv`. The partition figures are from the
commit that recorded `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, core_clk 888.9 ps | slack >= 0 | frm_slice +206.9 ps; bartin_frm -243.9 ps (57 endpoints, at router shorts) | signoff_frm_slice_1, gds_bartin_frm_1 |
| hold at SS and FF | slack >= 0 | frm_slice +8.3 ps; bartin_frm -37.2 ps at FF (slice inputs behind one port buffer) | signoff_frm_slice_1, gds_bartin_frm_1 |
| uncertainty, port delays, drivers, loads, derates | as specified | sdc, constrained and exceptions pass on frm_slice and in the early runs of both levels | signoff_frm_slice_1, `make ci` |
| insertion delay at every flop, flat | 595 ps core_clk, 714 ps divided clocks | 554.5 ps core_clk, 547.6 and 566.2 ps divided clocks | gds_bartin_frm_1, `make check-insertion-delay` |
| divided clocks behind core_clk at the partition pins | 15 to 64 ps at SS, as the partition SDC assumes | 28 to 30 ps (div2_clk) and 38 ps (div4_clk) | gds_bartin_frm_1 |
| skew, flat | 80 ps in the top, 100 ps across the hierarchy and at crossing pairs | 61.1 ps core_clk in the top, 93.4 ps across the hierarchy, 37.3 ps at the worst crossing pair | gds_bartin_frm_1, `make check-clock-skew` |
| partition utilization | 58% routed | 58.2% | signoff_frm_slice_1 |
| channels between partitions | at most 10 um | 4.2 um | place_bartin_frm_1 |
| SLVT share | at most 25% of cells | frm_slice 0.04% (routed), bartin_frm 1.2% (synthesis) | route_frm_slice_3, `make check-slvt-share` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | frm_slice 0.18%; bartin_frm 4.50% VDD and 2.88% VSS, at the centre SRAMs | signoff_frm_slice_1, gds_bartin_frm_1 |
| router violations | none | frm_slice 0; bartin_frm 1,684 | signoff_frm_slice_1, gds_bartin_frm_1 |
| scan chains | at most 500 flops, within one level | frm_slice 10 chains of 377 to 378; bartin_frm 20 chains of 414 to 415 | route_frm_slice_3, place_bartin_frm_1 |
| dense throughput | at least 842 Gb/s | 1152 Gb/s | bench, test=workload |
| latency read address to dense output | 6 core cycles | exactly 6, asserted in every bench run | bench |
| size | frm_slice about 22,000, top about 19,000 instances | 9,221 and 24,821 after synthesis | signoff_frm_slice_1, gds_bartin_frm_1 |

The slice partition comes out at less than half of its planned size with the
output FIFO at its largest allowed depth of six entries. Its flop count matches
the plan, and the gap lies in the combinational logic; the specification gives
the figures and the cause.

## What is closed and what is open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`) |
| RTL of every unit, both levels at full size | written, bench passes on it |
| testbench: 9 runs, reference model | pass; mutants 30 of 30 at the top and 28 of 30 in the partition, 20 of 20 in control logic at both; 100% of lines and branches |
| constraints by level and mode | written; the partition's pass sign-off |
| frm_slice layout and views | routed, GDS, LEF and Liberty for SS, TT and FF; SIGNOFF PASS |
| bartin_frm layout | routed and merged to GDS; 1,684 router violations at the SRAM pin walls |
| bartin_frm sign-off | partial run: size, equivalence, RTL proof, crossings, placement, macros, grid, parasitics, corners and power pass; routing, IR, slack and electrical miss; drc, lvs and the function group not run |
| flat timing and the crossing table on the routed top | open (the top is not clean) |
| capture-mode timing of ring-to-core paths | constraints at both levels; passes in the partition; the top and flat timing open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's simulation model of the SRAM |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (func, shift) |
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
