# Bartin-FRM

Bartin-FRM is the OTUCn-M frame recovery block of an 800G coherent DSP. It takes
up to eight 100G OTUC slices from the FEC decoder, finds frame and multiframe
alignment in each slice, deskews the slices in SRAM, drops the tributary slots
that the slot map leaves out and packs the rest, in slice order, into a dense
output of up to eight 16-byte words a core cycle. It is built in ASAP7 at a
1.125 GHz core clock (SS, 0.63 V, 100 C) as eight hardened copies of the slice
partition `frm_slice` under the top level `bartin_frm`, with 16 two-port SRAMs.

![bartin_frm, release run](runs/release_1_small.png)

**Both levels give SIGNOFF PASS, but the block is not signed off against every
target: the top's global route still ends with overflow (below).** In the
release run release_2, one uninterrupted `make signoff` of commit bb935d7 on a
clean clone, the partition `frm_slice` and the top level `bartin_frm` each give
SIGNOFF PASS in their whole sign-off run (27 and 29 checks passed), and every
project check passes on the same layouts:
insertion delay, skew, the crossing table, SLVT share, flat timing in all three
modes at SS and FF, the partitions' views and the top's models against flat
timing, scan shift through all 100 chains at both levels, the phase bench on the
routed netlists at SS and FF, the four-state reset check and the hand-off views.
The run rebuilt the layouts of the earlier release run release_1 exactly, so the
flow repeats at its pinned thread counts. The items still open
(`signoff/pending`) are the top's global-route overflow before detailed routing
(57 tracks over the layer reserves after five floorplans and settings, which
detailed routing closes; the part that detailed routing starts from is traced
to the repair's buffers under SRAM pair 3 in run route_bartin_frm_6), the scan stitch's rule at a tree's end, which an ECO
mends, two equivalent partition mutants, and a reset fault that the bench cannot
reach. The routing over the centre SRAM pairs has little margin: a small change
to the scan stitch (run stitch_bartin_frm_1) left shorts there.

RTL freeze holds: the outline is 591.4 by 104.5 um for the die and 69.27 by
58.87 um for each partition (specification, section RTL freeze).

## Targets and measured results

Figures come from the release run release_2 (`runs/release_2.rst`): one
`make signoff` of commit bb935d7 on a clean clone, with nothing run by hand. Its
databases, sign-off figures and measurements equal those of release_1
(`runs/release_1.rst`). The channel check and the partition's floorplan and
scan-target checks joined `make signoff` after that commit and were run on
release_2's build.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | frm_slice PASS (27 checks), bartin_frm PASS (29 checks) | release_2 |
| setup at SS, 5% OCV, core_clk 888.9 ps | slack >= 0 | frm_slice +171.2 ps; bartin_frm +9.3 ps | release_2 |
| hold at SS, TT and FF, all three modes | slack >= 0 | frm_slice +9.95 ps; bartin_frm +0.87 ps | release_2 |
| flat timing across the hierarchy, func, shift and capture at SS and FF | slack >= 0 | setup +9.9 ps (func SS), hold +0.8 ps (func FF) | release_2, `make check-flat-timing` |
| insertion delay at every flop, flat | 595 ps core_clk, 714 ps divided clocks | 554.0 ps core_clk, 530.2 and 533.7 ps divided clocks | release_2, `make check-insertion-delay` |
| skew, flat | 80 ps in the top, 100 ps across the hierarchy and at crossing pairs | 66.9 ps core_clk and 46.9 ps ring_clk in the top, 71.4 ps across the hierarchy, 39.0 ps at the worst crossing pair | release_2, `make check-clock-skew` |
| crossing table, SS, TT and FF | every group met, no multicycle without proof | met; worst core_clk to core_clk +10 ps setup, +1 ps hold | release_2, `doc/crossing_table.rst` |
| partition views and top models against flat timing | within 6 ps a view at every pin group | within, all modes at SS and FF | release_2, `make check-hier-flat check-top-model-flat` |
| partition utilization | 58% routed | 58.3% | release_2 |
| channels between partitions | at most 10 um | 4.173 um, all seven | release_2, `make check-channels` |
| SLVT share | at most 25% of cells | frm_slice 0.04%, bartin_frm 5.86% | release_2, `make check-slvt-share` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | frm_slice 0.17%; bartin_frm 2.14% | release_2 |
| slew and capacitance limits | none over | none at either level in any mode or corner | release_2 |
| router violations | none | none at both levels | release_2 |
| global route overflow before detailed routing | none | 57 tracks on 57 gcell edges at the end of global routing, 76 on 70 after the repair's reroute, all against the layer reserves (open) | release_2 |
| power, workload activity | reported | frm_slice 5.64 mW alone; bartin_frm 200.5 mW (SRAMs from a typical view, an estimate) | release_2 |
| scan chains | at most 500 flops, within one level | frm_slice 10 chains of 377 to 378; bartin_frm 20 chains of 414 to 415; shift passes through all 100 | release_2, `make scan-frm_slice scan-bartin_frm` |
| divided clocks in phase after reset, routed netlists | both rise with the same core_clk edge at every partition | same edge at SS and FF, at power-up and after rst_n alone | release_2, `make phase-netlist` |
| dense throughput | at least 842 Gb/s | 1152 Gb/s | release_2, bench, test=workload |
| latency read address to dense output | 6 core cycles | exactly 6, asserted in every bench run | bench |
| size | first estimate frm_slice 22,000 and top 19,000 instances; corrected plan 9,200 and 24,800 (at most 18,400 and 49,600 cells) | 9,221 and 24,779 after synthesis | release_2 |

The slice partition came out at less than half of its first estimate with the
output FIFO at its largest allowed depth of six entries, and the plan was
corrected from that first synthesis. Its flop count matches the plan, and the
gap lies in the combinational logic; the specification gives the figures and
the cause.

## What is closed and what is open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the top's floorplan after its routed passes reviewed (rows 22 to 25) |
| RTL of every unit, both levels at full size | written, bench passes on it; frozen |
| testbench: 11 runs, reference model | pass; mutants 30 of 30 at the top and 28 of 30 in the partition (two equivalent), 20 of 20 in control logic at both; 100% of lines and branches, in CI |
| constraints by level and mode | functional, shift and capture; pass sign-off at both levels |
| frm_slice layout, views and sign-off | SIGNOFF PASS (release_2) |
| bartin_frm layout and sign-off | SIGNOFF PASS (release_2), with ECO stages on the routed database for slew, hold, late outputs and scan lockups |
| project checks | all pass on release_2 (measurements, channels, scan shift, phase bench on netlists, four-state, flow and floorplan targets, hand-off) |
| hand-off views | `make handoff`, checked, for both levels |
| open items | `signoff/pending`: global-route overflow, the stitch's rule at a tree's end, two equivalent mutants, one unreachable reset fault |

## Hand-off views

`make handoff` builds, for each level, a folder `build/handoff/LEVEL/` with the
merged GDS, the abstract LEF, Liberty timing models at SS, TT and FF (for the
top also test-mode models with `scan_clk` arcs), the routed netlist, the SPEF of
each extraction corner from the sign-off run, the SDC of every mode and the
crossing table, each view checked by `make check-handoff`. The integration notes
(`doc/integration.rst`) describe them. The release note is `doc/release_1.0.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's simulation model of the SRAM |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO hooks by level, and the hand-off views (`flow/handoff`) |
| `scripts/` | the project's checks of targets that sign-off does not measure |
| `tests/` | phase (RTL and routed netlists), four-state and scan tests, and the failing cases of every check |
| `tools/` | synthesis script and tool settings; `tools/README.rst` names the tools, their versions and the step each runs |
| `doc/` | specification, interface, integration notes, design review, crossing table and release note |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Building and testing

The project needs the machine's EDA tools for synthesis, place and route,
simulation and equivalence (see `tools/README.rst`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and the installed
`signoff` command, which is the project's sign-off. Make `build/` a link to a
folder with room before a large run.

    make ci          # the checks of every landing, as .ci/run calls them
    make signoff     # every level to GDS, its whole sign-off run, and the project's checks
    make handoff     # the hand-off views of both levels, and their checks
    make help        # the targets by level and stage

`make signoff` runs in four phases, with independent steps side by side: the
partition to GDS and views; the partition's sign-off beside the top's layout;
the top's sign-off beside the partition's scan, four-state, flow and floorplan
checks; and the measurements, the top's scan shift, the hand-off and the phase
bench on the routed netlists. The release run release_2 took 3 h 26 min, most of it
the top's detailed routing and its sign-off run.

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks at both levels,
the partition flow with its constraint, floorplan and scan checks, equivalence
of the placed partition with the RTL, early sign-off runs of both levels, the
divided-clock phase test and the four-state reset test, each check with a
failing case. It ends with a count of passed and failed steps.
