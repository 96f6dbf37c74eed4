# Bartin-FRM

Bartin-FRM is the OTUCn-M frame recovery block of an 800G coherent DSP. It takes
up to eight 100G OTUC slices from the FEC decoder, finds frame and multiframe
alignment in each slice, deskews the slices in SRAM, drops the tributary slots
that the slot map leaves out and packs the rest, in slice order, into a dense
output of up to eight 16-byte words a core cycle. It is built in ASAP7 at a
1.125 GHz core clock (SS, 0.63 V, 100 C) as eight hardened copies of the slice
partition `frm_slice` under the top level `bartin_frm`, with 16 two-port SRAMs.

![bartin_frm, release run release_4](runs/release_4_small.png)

**Bartin-FRM release 1.1 is signed off.** The specification defines it so: one `make
signoff` gives SIGNOFF PASS at every level and the project's checks pass. In the
release run release_4 of version 1.1, one uninterrupted `make signoff` of commit
a123fb7 on a clean clone, the partition `frm_slice` and the top level
`bartin_frm` each give SIGNOFF PASS in their whole sign-off run (27 and 29
checks passed), and every project check passes on the same layouts: insertion delay, skew, the crossing table, SLVT share, flat timing in
all three modes at SS and FF, the partitions' views and the top's models against
flat timing, channels, the centre pairs' columns, scan shift through all 100
chains at both levels, the phase bench on the routed netlists at SS and FF and
the hand-off views. The four-state reset check of that run read the RTL and the
synthesized netlists of both levels, not the routed ones. `signoff run --release`
passes at both levels on that build.

One weakness of the routing margin stays listed in `signoff/pending`, although
the specification sets no target for it. The top's global route ends with 17
tracks over the adjusted capacity, and the repair's reroute that detailed
routing starts from with 15 (57 and 76 in release 1.0). Every such gcell edge
still has free tracks, since the count is against the layer reserves, and
detailed routing closes with no violation. For an ECO this means that the
columns of SRAM pairs 3 and 4 have room by the crossing wires' count (59% of the
tracks, against a limit of 90%), but the strips under and above the pairs, where
the remaining overflow stands, do not, and M6 over the SRAMs is at 91 and 95%
of its tracks and full in pair 3's upper strip. Nets of an ECO that cross a
centre pair should be routed on M6 over partitions 3 and 4 (33% used), which
needs no repeater over the partition (*Bartin-FRM design review*, row 28). The
other open items are two equivalent partition mutants and a reset fault that
the frozen bench cannot reach.

**Release 1.2 is not made yet.** It is release 1.1 with a programmable skew
window, register SKEW_WINDOW at top node address 0x0C (*Bartin-FRM interface*,
sections Top node registers and Active set and alignment), made as an ECO on
release 1.1's routed top: the RTL, model and bench change is `eco/skew_window.patch`,
`make eco-skew_window` applies it to a copy, synthesizes it with the top's own
settings, builds a netlist patch on the frozen top's final netlist
(`flow/eco/netlist_patch.py`), and places, routes and repairs it on the frozen
top's `6_final.odb` in two steps (`flow/eco/apply_patch.tcl`, then
`flow/eco/finish_patch.tcl` for setup, hold and limits on extracted wires, and
fill). `signoff/bartin_frm_skew_window.toml` is its sign-off configuration with a
`[frozen]` table. The frozen design stays as it is, and its top's `6_final.odb`
rebuilds with release 1.1's MD5 sum. The patch cuts the frozen read decision's
flag that a window closes with one gate, widened by a flag registered beside
each slice's count copy, and adds 343 cells.

The layout of an earlier form of the patch (323 cells, trial 19 of
runs/eco_skew_window_2.rst) passed 28 checks of a whole sign-off run on a
development build, with setup +13.9 ps and hold +0.3 ps, every limit met, no
start cell moved and equivalence proven; only the levels and record checks,
which need the release run, and the old goal of rerouted nets failed. An
independent review of that form then found that a join opening before a staying
slice's frame start is seen closed at once (*Bartin-FRM design review*, row
44). The fix costs 20 cells, but the layout of the fixed patch needs the
rerouting rounds over SRAM pair 3 again, whose wires make frozen paths that
cross the column slower. The stage now keeps critical neighbours out of those
rounds, lets its setup repair buffer the start nets that it routed again, and
gives thin frozen hold endpoints a buffer. With that, sign-off's slack, limits
and frozen checks pass on the fixed patch's layout (trial 24: setup +1.3 ps,
hold +1.7 ps, no start cell moved, 718 cells added), but no whole sign-off run
of that layout has been made yet. The one release candidate run so far,
runs/release_5.rst (commit d7f2d1b, before those steps), rebuilt the frozen
top with release 1.1's MD5 sum, gave SIGNOFF PASS at both frozen levels with
release_4's figures, and failed the ECO's sign-off on slack alone (29 checks
passed). On this commit `make signoff` gives release 1.1's levels, whose flow
is unchanged, and the ECO as trial 24 built it.

The ECO is also the routed test of the room at the centre pairs. On trial 24's
layout (runs/eco_skew_window_2.rst), 640 of the nets that the stage routed again
cross the column of SRAM pair 3, 601 of them on M6 over partition 3, 12 on M4
and 27 on M2, with no repeater over the partition and no pin over the slew
limit; 33 of them are new nets of the patch. Pair 4's column is crossed by 8.
The columns therefore carry an ECO's wires, but only after a rerouting round
that reaches well beyond the patch: the fixed patch's first route left 19
violations in pair 3's column, and closing them routed some 1,600 nets of the
column again, which slowed frozen paths across it until the stage kept the
critical ones out. The read control between the two pairs, 77% filled with
cells, did not take a patch of 1,276 cells in five trials. An ECO that reaches
the read decision must be kept small, by cutting into the frozen decision where
the frozen netlist has the changed signal as a net of its own. The columns'
demand after the ECO (check-columns) has not been measured on trial 24.

RTL freeze holds: the outline is 591.4 by 104.5 um for the die and 69.27 by
58.87 um for each partition (specification, section RTL freeze).

## Targets and measured results

Figures come from the release run release_4 (`runs/release_4.rst`): one
`make signoff SIGNOFF_FLAGS=--record` of commit a123fb7 on a clean clone, with
nothing run by hand. The partition's databases are those of release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | frm_slice PASS (27 checks), bartin_frm PASS (29 checks); with `--release` 28 and 30 | release_4 |
| setup at SS, 5% OCV, core_clk 888.9 ps | slack >= 0 | frm_slice +171.2 ps; bartin_frm +32.1 ps (`u_slot_mask.slot[17]` to `u_slot_mask.mask_issue[0]`) | release_4 |
| hold at SS, TT and FF, all three modes | slack >= 0 | frm_slice +9.95 ps; bartin_frm +1.03 ps at FF (`u_ring_node.held_slot_map[23]` to `u_ring_node.u_port.data[9]`) | release_4 |
| flat timing across the hierarchy, func, shift and capture at SS and FF | slack >= 0 | setup +8.3 ps (func SS, `dense_data[382]`), hold +1.0 ps (FF) | release_4, `make check-flat-timing` |
| insertion delay at every flop, flat | 595 ps core_clk, 714 ps divided clocks | 547.9 ps core_clk, 524.3 and 534.2 ps divided clocks | release_4, `make check-insertion-delay` |
| skew, flat | 80 ps in the top, 100 ps across the hierarchy and at crossing pairs | 60.0 ps core_clk and 27.1 ps ring_clk in the top, 64.8 ps across the hierarchy, 43.0 ps at the worst crossing pair | release_4, `make check-clock-skew` |
| crossing table, SS, TT and FF | every group met, no multicycle without proof | met; worst core_clk to core_clk +8.3 ps setup at SS, +4.0 ps hold at FF | release_4, `doc/crossing_table.rst` |
| partition views and top models against flat timing | within 6 ps a view at every pin group | within, all modes at SS and FF | release_4, `make check-hier-flat check-top-model-flat` |
| partition utilization | 58% routed | 58.3% | release_4 |
| channels between partitions | at most 10 um | 4.173 um, all seven | release_4, `make check-channels` |
| SLVT share | at most 25% of cells | frm_slice 0.04%, bartin_frm 5.20% | release_4, `make check-slvt-share` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | frm_slice 0.17%; bartin_frm 2.13% | release_4 |
| slew and capacitance limits | none over | none at either level in any mode or corner | release_4 |
| router violations | none | none at both levels | release_4 |
| power, workload activity | reported | frm_slice 5.64 mW alone; bartin_frm 201.4 mW, of which 168.4 mW in the partitions and SRAMs (SRAMs from a typical view, an estimate) | release_4 |
| scan chains | at most 500 flops, within one level | frm_slice 10 chains of 377 to 378; bartin_frm 20 chains of 414 to 415; shift passes through all 100 | release_4, `make scan-frm_slice scan-bartin_frm` |
| divided clocks in phase after reset, routed netlists | both rise with the same core_clk edge at every partition | same edge at SS and FF, at power-up and after rst_n alone | release_4, `make phase-netlist` |
| dense throughput | at least 842 Gb/s | 1152 Gb/s | release_4, bench, test=workload |
| latency read address to dense output | 6 core cycles | exactly 6, asserted in every bench run | bench |
| size | first estimate frm_slice 22,000 and top 19,000 instances; corrected plan 9,200 and 24,800 (at most 18,400 and 49,600 cells) | 9,221 and 24,779 after synthesis | release_4 |

The flow's own routing margin is measured as well, with no limit in the
specification:

| figure | aim | measured | run |
|---|---|---|---|
| global route, tracks over the adjusted capacity (layer reserves as in 1.0) | none, at the end and after the repair's reroute | 17 at the end, 15 after the repair's reroute (57 and 76 in release 1.0) | release_4 |
| crossing wires at the columns of SRAM pairs 3 and 4, after the repair | at most 90% of the tracks | 59.2% and 59.3%; the band beside the pairs 84%, M6 over the SRAMs 91% and 95% | release_4, `make check-columns` |
| first detailed route | converges | 330 s to 2 violations, both M9 supply metal at the die's edge, which the fill stage mends (2,937 s to 2 violations in release 1.0) | release_4 |

The slice partition came out at less than half of its first estimate with the
output FIFO at its largest allowed depth of six entries, and the plan was
corrected from that first synthesis. Its flop count matches the plan, and the
gap lies in the combinational logic; the specification gives the figures and
the cause.

## What is closed and what is open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the top's floorplan after its routed passes reviewed (rows 22 to 25), and the routing strips at the centre pairs of release 1.1 (rows 26 to 35) |
| RTL of every unit, both levels at full size | written, bench passes on it; frozen |
| testbench: 11 runs, reference model | pass; mutants 30 of 30 at the top and 28 of 30 in the partition (two equivalent), 20 of 20 in control logic at both; 100% of lines and branches, in CI |
| constraints by level and mode | functional, shift and capture; pass sign-off at both levels |
| frm_slice layout, views and sign-off | SIGNOFF PASS (release_4) |
| bartin_frm layout and sign-off | SIGNOFF PASS (release_4), with ECO stages on the routed database for slew, hold and late outputs |
| project checks | all pass on release_4 (measurements, channels, the centre pairs' columns, scan shift, phase bench on netlists, four-state on the RTL and the synthesized netlists, flow and floorplan targets, hand-off); the four-state check has not run on release_4's routed netlists |
| hand-off views | `make handoff`, checked, for both levels |
| release check | `signoff run --release` passes at both levels on release_4's build |
| SKEW_WINDOW ECO (release 1.2) | change specified, reviewed twice (rows 36 to 46, one serious fault found and fixed) and passing the bench, coverage and mutants; the fixed 343-cell patch routes clean with no start cell moved and passes sign-off's slack, electrical and frozen checks (trial 24, setup +1.3 ps, hold +1.7 ps); the release candidate run release_5 (before the last stage changes) failed only the ECO's slack; release 1.2 is not made |
| open items | `signoff/pending`: the top's global-route margin (no target of the specification), two equivalent mutants, one reset fault that the frozen bench cannot reach, the SKEW_WINDOW ECO |

## Hand-off views

`make handoff` builds, for each level, a folder `build/handoff/LEVEL/` with the
merged GDS, the abstract LEF, Liberty timing models at SS, TT and FF (for the
top also test-mode models with `scan_clk` arcs), the routed netlist, the SPEF of
each extraction corner from the sign-off run, the SDC of every mode and the
crossing table, each view checked by `make check-handoff`. The integration notes
(`doc/integration.rst`) describe them. The release notes are `doc/release_1.0.rst` and `doc/release_1.1.rst`.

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

`make signoff` runs in five phases, with independent steps side by side: the
partition to GDS and views; the partition's sign-off beside the top's layout;
the top's sign-off beside the partition's scan, flow and floorplan checks, the
four-state check of both levels and the SKEW_WINDOW ECO on the top's final
database; the measurements,
the top's scan shift, the hand-off and the phase bench on the routed netlists
beside the ECO's sign-off; and the same checks on the ECO's layout. The release run release_4 took 2 h 29 min, most of it
the top's sign-off run and the phase bench.

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks at both levels,
the lock, design and bench checks of the ECO's configuration with its patch applied,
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
reset. On the layouts of a development build of commit e19504b (about 146,000
cells with the partitions) the netlist step passed in 2 s, with 8,000 core
cycles and 33,200 dense words, as on the RTL. On the SKEW_WINDOW ECO's layout
the check reads the ECO's synthesized top netlist with the partition's routed
netlist.
