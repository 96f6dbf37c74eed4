# Bartin-FRM

Bartin-FRM is the OTUCn-M frame recovery block of an 800G coherent DSP. It takes
up to eight 100G OTUC slices from the FEC decoder, finds frame and multiframe
alignment in each slice, deskews the slices in SRAM, drops the tributary slots
that the slot map leaves out and packs the rest, in slice order, into a dense
output of up to eight 16-byte words a core cycle. It is built in ASAP7 at a
1.125 GHz core clock (SS, 0.63 V, 100 C) as eight hardened copies of the slice
partition `frm_slice` under the top level `bartin_frm`, with 16 two-port SRAMs.

![bartin_frm, release run release_7](runs/release_7_small.png)

**Bartin-FRM release 1.1.1 is signed off.** The specification defines it so:
one `make signoff` gives SIGNOFF PASS at every level and the project's checks
pass. In the release run release_7, one uninterrupted `make signoff` of commit
608904b on a clean clone, the partition `frm_slice` and the top level
`bartin_frm` each give SIGNOFF PASS in their whole sign-off run (27 and 29
checks passed), and every project check passes on the same layouts: insertion
delay, skew, the crossing table, SLVT share, flat timing in all three modes at
SS and FF, the partitions' views and the top's models against flat timing,
channels, the centre pairs' columns, scan shift through all 100 chains at both
levels, the phase bench and the four-state reset check on the routed netlists
of both levels, and the hand-off views. `signoff run --release` passes at both
levels on that build.

Release 1.1.1 is release 1.1 with three repairs (`doc/release_1.1.1.rst`). A
join no longer drops the active set when the active inputs pause just before
their MFAS 0 frame start: the join window now closes on arrivals only once the
read side has seen every active slice's frame start (*Bartin-FRM interface*,
section Active set and alignment). The top's latency assertions no longer fire
after an `rst_n` pulse of one or two cycles. The partition's output FIFO has
the two entries that its rate needs, in place of six, so the partition was
sized again to its routed utilization and both levels were laid out anew. The
ports, registers, constraints and limits are those of release 1.1. The top's
worst setup slack is +29.8 ps and its worst hold slack +3.2 ps, against
+32.1 ps and +1.03 ps in release 1.1.

The outline is 533.1 by 98.3 um for the die and 62.05 by 52.77 um for each
partition (specification, section RTL freeze).

One weakness of the routing margin stays listed in `signoff/pending`, although
the specification sets no target for it. The top's global route ends with 18
tracks over the adjusted capacity, and the repair's reroute that detailed
routing starts from with 7. Every such gcell edge still has free tracks, since
the count is against the layer reserves, and detailed routing closes with no
violation. M6 over the centre SRAMs is at 95 and 93% of its free tracks at the
columns of SRAM pairs 3 and 4, so nets of an ECO that cross a centre pair
should take M6 over partitions 3 and 4 (20 and 39% used), which needs no
repeater over the partition. The other open items are two equivalent partition
mutants and a reset fault that the bench cannot reach.

The SKEW_WINDOW change (release 1.2, register SKEW_WINDOW at top node address
0x0C) is not made. Its RTL, model and bench change, `eco/skew_window.patch`,
carries the join repair as well and applies to this RTL, and CI runs the
patched bench, which passes. Its layout stage (`flow/eco`, `make
eco-skew_window`) patches release 1.1's routed top as an ECO and runs at
commit e19504b; it is not part of `make signoff` or CI, and it does not apply
to this release's layout. Its best layout (trial 24 of
`runs/eco_skew_window_2.rst`) meets its ceilings of added and removed cells and
moves no start cell, but sign-off counts 6,138 rerouted nets against the
ceiling of 2,050 that was set from its first clean route. `signoff/pending`
lists that miss with its cause.

## Targets and measured results

Figures come from the release run release_7 (`runs/release_7.rst`): one
`make signoff SIGNOFF_FLAGS=--record` of commit 608904b on a clean clone, with
nothing run by hand.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | frm_slice PASS (27 checks), bartin_frm PASS (29 checks); with `--release` 28 and 30 | release_7 |
| setup at SS, 5% OCV, core_clk 888.9 ps | slack >= 0 | frm_slice +283.5 ps; bartin_frm +29.8 ps (`u_reset_pipe_top.stage_n[3]` to `u_skew_read.seen_start_mfas[60]`) | release_7 |
| hold at SS, TT and FF, all three modes | slack >= 0 | frm_slice +5.6 ps; bartin_frm +3.2 ps at FF (`fec_data_3[23]` to `u_slice_3/in_data[23]` in shift and capture mode, `u_skew_write_7.write_data[21]` to the write data of `u_ram_7.u_bank_0` in functional mode) | release_7 |
| flat timing across the hierarchy, func, shift and capture at SS and FF | slack >= 0 | setup +29.8 ps (func SS), hold +3.2 ps (FF) | release_7, `make check-flat-timing` |
| insertion delay at every flop, flat | 595 ps core_clk, 714 ps divided clocks | 498.5 ps core_clk, 518.4 and 517.3 ps divided clocks | release_7, `make check-insertion-delay` |
| skew, flat | 80 ps in the top, 100 ps across the hierarchy and at crossing pairs | 46.4 ps core_clk and 21.6 ps ring_clk in the top, 46.4 ps across the hierarchy, 42.6 ps at the worst crossing pair | release_7, `make check-clock-skew` |
| crossing table, SS, TT and FF | every group met, no multicycle without proof | met; worst core_clk to core_clk +29.8 ps setup at SS | release_7, `doc/crossing_table.rst` |
| partition views and top models against flat timing | within 6 ps a view at every pin group | within, all modes at SS and FF | release_7, `make check-hier-flat check-top-model-flat` |
| partition utilization | 58% routed | 57.0% | release_7 |
| channels between partitions | at most 10 um | 4.043 um, all seven | release_7, `make check-channels` |
| SLVT share | at most 25% of cells | frm_slice 0.10%, bartin_frm 3.98% | release_7, `make check-slvt-share` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | frm_slice 0.30%; bartin_frm 2.24% | release_7 |
| slew and capacitance limits | none over | none at either level in any mode or corner | release_7 |
| router violations | none | none at both levels | release_7 |
| power, workload activity | reported | frm_slice 5.18 mW alone; bartin_frm 196.4 mW, of which 164.7 mW in the partitions and SRAMs (SRAMs from a typical view, an estimate) | release_7 |
| scan chains | at most 500 flops, within one level | frm_slice 10 chains of 274 to 275; bartin_frm 20 chains of 414 to 415; shift passes through all 100 | release_7, `make scan-frm_slice scan-bartin_frm` |
| divided clocks in phase after reset, routed netlists | both rise with the same core_clk edge at every partition | same edge at SS and FF, at power-up and after rst_n alone | release_7, `make phase-netlist` |
| control outputs known after reset, routed netlists | no unknown once reset has acted | none in 8,000 core cycles, 33,200 dense words as on the RTL | release_7, `make check-xstate` |
| dense throughput | at least 842 Gb/s | 1152 Gb/s | release_7, bench, test=workload |
| latency read address to dense output | 6 core cycles | exactly 6, asserted in every bench run | bench |
| size | first estimate frm_slice 22,000 and top 19,000 instances; corrected plan 9,200 and 24,800 (at most 18,400 and 49,600 cells) | 7,724 and 24,793 after synthesis | release_7 |

The flow's own routing margin is measured as well, with no limit in the
specification:

| figure | aim | measured | run |
|---|---|---|---|
| global route, tracks over the adjusted capacity (layer reserves as in 1.0) | none, at the end and after the repair's reroute | 18 at the end, 7 after the repair's reroute | release_7 |
| crossing wires at the columns of SRAM pairs 3 and 4, after the repair | at most 90% of the tracks | 55.4% and 64.1%; the band beside the pairs 86% and 86%, M6 over the SRAMs 95% and 93% | release_7, `make check-columns` |
| first detailed route | converges | 120 s to 0 violations | release_7 |

The slice partition came out at about a third of its first estimate, and the
plan was corrected from the first synthesis. Its flop count matches the plan
less the FIFO entries that the function does not need, and the gap lies in the
combinational logic; the specification gives the figures and the cause.

## What is closed and what is open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the top's floorplan after its routed passes reviewed (rows 22 to 25), the routing strips at the centre pairs (rows 26 to 35), the SKEW_WINDOW change (rows 36 to 46) and the join after a pause (row 47) |
| RTL of every unit, both levels at full size | written, bench passes on it; frozen |
| testbench: 11 runs, reference model | pass; mutants 30 of 30 at the top and 28 of 30 in the partition (two equivalent), 20 of 20 in control logic at both; 100% of lines and branches, in CI |
| constraints by level and mode | functional, shift and capture; pass sign-off at both levels |
| frm_slice layout, views and sign-off | SIGNOFF PASS (release_7) |
| bartin_frm layout and sign-off | SIGNOFF PASS (release_7), with ECO stages on the routed database for slew, hold and late outputs |
| project checks | all pass on release_7 (measurements, channels, the centre pairs' columns, scan shift, phase bench and four-state check on the routed netlists, flow and floorplan targets, hand-off) |
| hand-off views | `make handoff`, checked, for both levels |
| release check | `signoff run --release` passes at both levels on release_7's build |
| SKEW_WINDOW change (release 1.2) | specified, reviewed twice, patch applies to this RTL and its bench passes in CI; its ECO layout stage runs at commit e19504b on release 1.1's routed top and misses its goal of rerouted nets; release 1.2 is not made |
| open items | `signoff/pending`: the top's global-route margin (no target of the specification), two equivalent mutants, one reset fault that the bench cannot reach, the SKEW_WINDOW ECO |

## Hand-off views

`make handoff` builds, for each level, a folder `build/handoff/LEVEL/` with the
merged GDS, the abstract LEF, Liberty timing models at SS, TT and FF (for the
top also test-mode models with `scan_clk` arcs), the routed netlist, the SPEF of
each extraction corner from the sign-off run, the SDC of every mode and the
crossing table, each view checked by `make check-handoff`. The integration notes
(`doc/integration.rst`) describe them. The release notes are `doc/release_1.0.rst`, `doc/release_1.1.rst` and `doc/release_1.1.1.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's simulation model of the SRAM |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO hooks by level, the functional ECO on the routed top (`flow/eco`), and the hand-off views (`flow/handoff`) |
| `eco/` | the SKEW_WINDOW change as a patch of the RTL, model and bench, and the settings of its netlist patch |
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
the top's sign-off beside the partition's scan, flow and floorplan checks and
the four-state check of both levels; and the measurements, the top's scan
shift, the hand-off and the phase bench on the routed netlists. The release run
release_7 took 59 min, most of it the top's sign-off run and the phase
bench. The SKEW_WINDOW ECO's layout stage and its checks (`flow/eco`) are not
part of it.

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks at both levels,
sign-off's fault check at the top (each fault in `signoff/bartin_frm.toml`, planted
from `tests/cases`, must fail a bench run that passes without it), the lock, design and bench checks of the ECO's configuration with its patch applied,
the partition flow with its constraint, floorplan and scan checks, equivalence
of the placed partition with the RTL, early sign-off runs of both levels, the
divided-clock phase test and the four-state reset test on the RTL, each check
with a failing case. It ends with a count of passed and failed steps.

The four-state reset check (`make check-xstate`) simulates bartin_frm from
unknown state, without cell delays, and fails if `dense_valid`, `dense_oh`,
`dense_first` or `ring_out` is unknown once reset has acted. It runs on the RTL
and then on the routed netlists of both levels: the top's final netlist of the
layout flow (`6_final.v`) with the partition's routed netlist in its eight
instances, so scan flops, clock-tree and hold buffers and the top's ECO stages
start from X as well. `scan_mode`, `scan_en` and `scan_in` are held at 0. A
missing netlist fails the check, so it can pass only after both levels are
routed. `make ci` runs the RTL step and the failing cases that need no
netlist (a ring domain that is never reset, and a missing netlist), and `make
check-xstate-netlist-bad` fails the netlist step when the ring domain is never
reset. In release_7 the netlist step passed in 3 s, with 8,000 core cycles and
33,200 dense words, as on the RTL. The ECO's own four-state target
(`check-xstate-skew_window`, commit e19504b) reads the ECO's synthesized top
netlist with the partition's routed netlist.
