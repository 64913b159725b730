# Reims-TTS

Reims-TTS is an eight-port time-triggered Ethernet switch with a bus guardian
on every port, built as one flat chip in IHP SG13G2 at 115 MHz. Each port is
RMII at 100 Mb/s. A received frame is checked and stored in its port's own
SRAM ring, and it leaves only inside the transmit windows of a slot table that
is kept in three voted SRAM copies. Configuration and status travel in-band,
as frames to a reserved address. The chip has full scan with a staggered
shift clock, eleven SRAMs and an 84-pad ring. Release 2.0, which the main
line builds, puts clock gates in front of every register group that keeps
its value in most cycles, for about a third less power with the same
function, pinout and targets.

![Routed layout with seal ring, release 2.0 with its design revision (commit dfd27e9)](runs/layout_revision.png)

The routed layout of release 2.0 before fill, with the design revision
stamped; the unstamped layout (`runs/layout.png`) looks the same at this
scale, and the placed design is pictured in `runs/placement.png`. The chip
is 2859 um square (8.17 mm2), with the SRAMs in rows along the core's edges
and the logic between them.

## Release 2.0

Release 2.0 is commit dfd27e9. It is release 1.1's chip with 176 more
clock gates (300 in all): every register group that keeps its value in most
cycles of the sustained workload loads through a gate of its own instead of
a hold multiplexer, and each gate's enable is the OR of every condition
that changes any of its bits (`doc/specification.rst`, Clock gating and
Power). The testbench was locked before the RTL changed and passes
unchanged, and each of the ten gated units is proved equal to its release
1.1 RTL (`make unit-equivalence`). The layout is built from the RTL by the
same flow and floorplan plan, and the revision stage of release 1.1 then
stamps design revision 0x20 in reply word 4 on its routed database
(`make eco-layout`, `REVISION` = 0x20). `signoff/reims_tts.toml` signs off
the unstamped layout, which answers with revision zero as release 1.0 did,
and `signoff/reims_tts_revision.toml` the stamped chip, both under the
locked limits and with a power goal of at most 50 mW.

`make signoff SIGNOFF_ARGS=--record` from a clean clone of 72058da, with an
empty build folder, built the release 2.0 layout in 27 minutes and ran the
sign-off command on it with the own checks beside it. It ended

    SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

with `power_mw` = 40.07 against the goal of 50. The same run's sign-off of
the stamped chip failed `electrical` and was stopped: the revision stage tapped two
`reply_index` outputs that already drove 8 loads, the kit's fanout limit.
The stage now buffers such a tap (commit 2ae84fc), and make builds the
stage's database again after such a change (dfd27e9); neither changes
anything else that make builds. The stamp was built again at dfd27e9 from
the same release layout and signed off with its own checks and strict
antenna count:

    SIGNOFF FAIL reims_tts_revision (not signed off): 28 passed; failed: mutants; open: routing; not applicable: lock, rebuilt, levels, record

Its mutants check caught 25 of 30 against the 26 needed: the stamped
chip's configuration did not list the clock-gating testbench as an extra
bench, which catches the 26th on the same RTL. Every other check of that
run passed, and the open `routing` row is the `tool:` row. With the
testbench listed (commit 954944e), `signoff run --only mutants` on the same
build caught 26 of 30 and 19 of 20. A whole run of the stamped chip with
that configuration has not been made yet, so its verdict line stands as
above.

The clone's folder had no locked files beside it, so `lock` was run on its
own in the checkout, where it passes for both. Neither configuration is
signed off: the one open row of the release layout is the `tool:` routing
row of `signoff/pending`, as for releases 1.0 and 1.1. Every own check
passed on both layouts. The memory in use on the machine peaked at 27.1 GB
while the release's sign-off run and the stamp's strict antenna count ran
side by side, and at 29.7 GB at 10:19:05 during the stamp's run, when both
layouts' strict antenna counts ran beside it (`build/signoff/memory.log`,
`memory_stamp.log`).

| Power by group, sustained workload, typical corner (mW) | Release 1.1 (0ee78d7) | Release 2.0 (dfd27e9) | Stamped chip |
|---|---|---|---|
| Flops without a gate | 32.58 | 12.38 | 12.38 |
| Flops behind a gate | 0.18 | 0.93 | 0.93 |
| Clock tree (buffers, inverters, hub cells) | 16.81 | 13.29 | 13.29 |
| Clock gates | 0.20 | 0.50 | 0.50 |
| Pads (the board's 10 pF on 25 outputs) | 11.77 | 11.77 | 11.77 |
| SRAMs | 0.10 | 0.10 | 0.10 |
| Every other cell | 1.05 | 1.10 | 1.10 |
| Total | 62.69 | 40.07 | 40.07 |

The tables by unit are `runs/power_release_1_1.rst` (with the expected
saving that the specification carries), `runs/power_release_2_0.rst` and
`runs/power_revision.rst`, each generated by `scripts/power_budget.py` from
its run's instance table. The run, its own checks and the comparison with
the budget are in `runs/release_2_0.rst`.

| Figure | Release 1.1 (0ee78d7) | Release 2.0 (dfd27e9) | Stamped chip |
|---|---|---|---|
| Sign-off verdict | OPEN, only the `tool:` routing row | OPEN, 27 passed, only the `tool:` routing row | FAIL on `mutants` alone (25 of 30), routing open; `mutants` passes with the clock-gating testbench (954944e) |
| Sign-off power, sustained workload, typical corner (goal at most 50 mW) | 62.69 mW | 40.07 mW | 40.07 mW |
| Clock gates, flops behind a gate | 124, 3,936 of 12,569 | 300, 9,090 of 12,571 | the same |
| Standard cells from synthesis, placed cells (sign-off `placed_cells`) | 55,557 and 67,683 | 55,009 and 69,812 | 55,009 and 69,840 |
| Die and core | 2859 um square, core 2098.1 x 2097.9 um | the same | the same |
| Setup WNS, slow: func, capture, shift | +1.083, +1.083, +2.378 ns | +0.987, +0.987, +2.157 ns | +0.637, +0.637, +2.157 ns |
| Hold WNS, fast: func, capture, shift | +0.048, +0.048, +0.082 ns | +0.099, +0.099, +0.098 ns | +0.099, +0.099, +0.098 ns |
| Worst setup into reply word bits 31:24, slow (`make reply-slack`) | +1.190 ns | +1.038 ns | +0.637 ns |
| Core clock insertion, slow (limit 3.5 ns) | 2.475 ns | 2.725 ns | 2.725 ns |
| Skew, slow: core, RMII, worst shift group (limit 0.7 ns) | 0.207, 0.166, 0.194 ns | 0.497, 0.242, 0.476 ns | 0.497, 0.242, 0.476 ns |
| Static drop, sign-off: VDD, VSS (bar 1.6%) | 0.370%, 0.443% | 0.295%, 0.324% | 0.295%, 0.324% |
| Static drop, own, at 1.25 times functional power: VDD, VSS; in shift (limit 2%) | 0.431%, 0.391%; 0.284%, 0.207% | 0.481%, 0.433%; 0.319%, 0.246% | 0.481%, 0.433%; 0.319%, 0.246% |
| Exceptions, excepted of timed endpoints | 26, 24,244 of 49,092 | 26, 24,542 of 49,456 | 26, 24,542 of 49,456 |
| Equivalence | `rtl` 12,523 registers | `rtl` pass; each gated unit proved equal to release 1.1 | `rtl` pass, to the patched RTL |
| Bench, mutants, coverage | 603 Mb/s, 28/30 and 20/20, 99.0/98.0% | 603 Mb/s, 26/30 and 19/20 (25/30 by the locked bench alone), 98.9/97.6% | 603 Mb/s (locked testbench with the revision patch), 25/30 and 19/20 in the run of dfd27e9 without the clock-gating testbench, 26/30 and 19/20 with it (954944e, `--only mutants`), 98.9/97.6% |
| DRC, LVS, antenna (sign-off), strict antenna | 0, 24 of 24, 0, 0 | 0, 24 of 24, 0, 0 markers | 0, 24 of 24, 0, 0 markers |
| Revision stage: cells added (sign-off count, own count), nets routed | 18, 26, 33 | | 20, 28, 35 |

## Releases 1.0 and 1.1

Release 1.0 is commit a31df8b and release 1.1, the design revision 0x11 as
an ECO on the routed release 1.0 layout, is commit 0ee78d7. Each builds from
its own commit and from nothing on the main line:

    git worktree add ../reims-1.1 0ee78d7
    cd ../reims-1.1 && make signoff SIGNOFF_ARGS=--record

`make signoff` at 0ee78d7 rebuilds release 1.0 bit for bit, builds the ECO
on it and signs off both (3 h 32 min from an empty build folder); at
a31df8b it builds and signs off release 1.0 alone. Their records stay as
history: `runs/release.rst` and `runs/eco_revision.rst`. Both ended
`SIGNOFF OPEN` with only the `tool:` routing row open.

## Targets and results

Every figure is release 2.0's from the release runs above (72058da for the
layout, dfd27e9 for the stamp), unless the row names another commit. Where
the stamped chip differs, both are given.

| Target (specification) | Measured | Commit, record |
|---|---|---|
| Core clock 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 0.26 ns, hold uncertainty 50 ps, hold also at the fast corner | setup WNS +0.987 ns (func and capture), +2.157 ns (shift) at the slow corner, +0.637 ns on the stamped chip, into the reply word; least hold +0.098 ns (shift, fast corner); no failing endpoint in any mode at any of the three corners (`runs/timing_summary.rst`, `runs/timing_summary_revision.rst`) | 72058da, dfd27e9; `runs/release_2_0.rst` |
| RMII reference clock 50 MHz, asynchronous to the core clock; shift clock 25 MHz, shift mode only | `ref_clk` at 20 ns in `func` and `scan_clk` at 40 ns in `shift`, each the only clock of its domain in those modes; sign-off `clocks` 12 of 12 and `crossings` 10 of 10 | 72058da |
| RMII inputs: 10 ns input delay, 2 ns input hold, from `ref_clk` at its pad | setup +8.940 ns, hold +0.971 ns (slow); +9.553 / +1.421 ns (fast), flow timing | 72058da |
| RMII outputs valid 12 ns after `ref_clk` at the pad, into 10 pF | setup +2.200 ns (slow), hold +2.560 ns (fast), flow timing; sign-off `slack` passes every port item | 72058da |
| Scan pads: 16 ns input and output delay | scan-out setup +14.568 ns (slow), hold +2.701 ns (fast); scan-in within sign-off `slack` | 72058da |
| Core clock insertion at most 3.5 ns from its pad | 2.725 ns with derates from the pad's input pin, slow corner (`make clock-check`) | 72058da |
| Skew at most 0.7 ns in each domain and within each shift group | 0.497 ns core, 0.242 ns RMII, 0.476 ns worst shift group (slow corner, `make clock-check`); 0.807 ns before the tree balance took the gate trees in (`runs/release_2_0.rst`, Clock skew) | 72058da |
| Modes: functional, scan shift, scan capture on the core clock | `func`, `shift` and `capture` constraints, each timed at three corners; sign-off `sdc` 31 of 31, `constrained` 26 of 26 | 72058da |
| Chains within 5% of each other | 1,560 to 1,584 registers a chain with the entry and hand-on registers (1.5%); every chain flushes at its length on the routed netlist (`make scan-sim`), and load, capture and unload pass (`make capture-sim`) | 72058da |
| Stagger group edges at least 2 ns apart, at both corners | 2.552 ns least (fast), 5.955 ns least (slow), with 5% derates on the unshared paths; lock-up latches pass with at least 12.395 ns (slow) | 72058da |
| No shift group over 30% of the scan flops | groups of 3,129 to 3,168 flops, 25.2% of the 12,571 at most | 72058da |
| Square core at 52% utilization | core 2098.1 x 2097.9 um; cells and SRAMs fill 55.3% of it after repair, 51.9% at the floorplan (`make check-outline`) | 72058da |
| Ports 0-1 west, 2-3 north, 4-5 east, 6-7 south; reference clock mid-north; reset and alarm pads east, test pads west; core clock pad in the south-west corner | `make check-outline` holds the 84 pads of the routed layout to `doc/pads.csv` (21 slots a side); the views check reads the same pad table back from the LEF abstract, and `make pads-gds` from the GDS | 72058da, dfd27e9 |
| Metal1 to Metal5 for signals; TopMetal1 and TopMetal2 for power, with Metal5 beside the SRAM strips | no signal wire above Metal5 (`make check-signal-layers`); Metal5 power only in the SRAM macro grids. Sign-off `routing` stays open on the bond pads (`tool:` row) | 72058da, dfd27e9 |
| Static IR drop at most 2% per rail at 1.25 times peak functional power, and in shift | sign-off 0.295% VDD and 0.324% VSS at 40.07 mW (typical, measured power; its bar 1.6%); own analysis from the twelve core supply pads: functional 0.384% VDD and 0.346% VSS at the measured power (0.481% and 0.433% at 1.25 times), shift 0.319% VDD and 0.246% VSS (`runs/ir_func.png`, `runs/ir_shift.png`) | 72058da |
| Sign-off power of the sustained run at most 50 mW (release 2.0 goal) | 40.07 mW (release 1.1: 62.69 mW), 40.07 mW stamped | 72058da, dfd27e9 |
| First word in the transmit FIFO at most 10 core cycles after the slot's load without contention | 8 cycles at most (RTL assertion and bound monitor, `make bench-assert`, every test); 9 at most over all first words | dfd27e9 |
| Sustained throughput at least 600 Mb/s (goal) | 603 Mb/s on back-to-back 64-byte frames on all eight ports through 128 slots | 72058da |
| Die area at most 8.18 mm2 (goal of the frozen RTL's outline) | die 2859 x 2859 um, 8.174 mm2, the same as release 1.1: the gated cells take 255 um2 less at the floorplan, less than one row | 72058da |
| Planned size: about 56,000 cells (the kickoff estimated 30,000) | 55,009 standard cells from synthesis (53,055 logic, 12,545 flops, 300 clock gates); 69,812 placed after scan, trees and repair (sign-off `placed_cells`) | 72058da |
| No control output unknown after reset (four-state) | none of the 25 outputs unknown after both resets (`make reset-sim`) | 72058da, dfd27e9 |
| GDS with seal ring and fill; DRC and LVS | sign-off `drc` 3 of 3 (main and extra rules, density), `lvs` 24 of 24; strict antenna count 0 markers on both layouts; TopMetal2 spacing 0 violations | 72058da, dfd27e9 |
| Fill density one point clear of every limit | GatPoly 16.26%, Metal2 windows from 29.02%, Metal3 windows from 31.05%, Metal5 windows from 27.44% | 72058da |
| Global route without overflow; detailed route clean | global route 6 tracks over the adjusted capacity on 5 gcell edges, all with free tracks; detailed route 0 router and 0 antenna markers | 72058da |
| Mutants: 85% of 30 and 70% of 20 in control | 26 of 30 (86.7%; 25 of 30 by the locked testbench alone), 19 of 20 in control (95%) | 72058da |
| Coverage 90% of lines and branches | 98.9% lines, 97.6% branches | 72058da |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL with every
review fix (DR-1 to DR-25 and DR-35 to DR-37 in `doc/design_review.rst`;
DR-26 to DR-34 belong to changes that were withdrawn and not built), the
clock gating of release 2.0 under the locked testbench with the unit proofs
against release 1.1, the twelve-run testbench, the clock-gating testbench,
the unit benches and the assertion runs, the constraints for the three
modes, synthesis, floorplan and power grid, scan with its hand-on stages,
clock trees balanced through the gates, routing with a scripted repair in
every mode and one-corner hold rounds, extraction as sign-off extracts, the
filled GDS, the revision stage on the routed database, the hand-off views
with the integration notes (`doc/integration.rst`), and the own checks of
what the sign-off command does not measure. Shift is timed on `scan_clk`
alone: the scan pads see group 0 only, later groups are handed on one step
at a time through lock-up latches, and the other output pads are held low
during shift.

Open, and listed with their figures in `signoff/pending` or the records:

* The sign-off command's `routing` check counts the 64 bond pads, which the
  kit draws on TopMetal2, as signal nets above Metal5, in both
  configurations. No signal wire runs above Metal5, and
  `scripts/check_signal_layers.py` (`make check-signal-layers`) stands in.
  The rows begin with `tool:`, and the command's version 1.6d still fails
  them.
* 8 of 40 sampled mutants of the new gate enables survive both testbenches
  (`make gate-mutants`; `runs/release_2_0.rst`, Gate-enable mutants). Each
  needs a run that meets its case.
* The sign-off mutants check catches 26 of 30, exactly its bar. Two
  survivors of the draw (the guardian's clear value, the rewrite cancel on
  an entry with address bit 2 set) need runs that no testbench has yet,
  and two (the bank window gate and one gate's test enable) cannot be shown
  at the pins (`doc/verification.rst`, Known gaps).
* The first-word latency assertion judges only the transfers that never
  waited, 42 of 1,592 in the bench (`doc/verification.rst`, Known gaps).
* The capture procedure simulation is zero-delay, so the mode-change timing
  rests on the clock check's figures (`doc/integration.rst`).
* The Liberty views model functional mode only, and the LEF abstract's
  obstructions meet the pin edges with no spacing (`doc/integration.rst`,
  Hand-off views).
* The metal-only trial of the next revision (`make eco-metal-trial`) has not
  been run on release 2.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the document check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks (with
the clock-gating testbench as an extra bench), the revision stage's copy,
model, bench and fault run, the unit benches, the unit proofs against
release 1.1 with their fault case, the clock-gating fault runs, the
testbench with the RTL's assertions, each with its fault cases, the flow
through global placement, the floorplan and scan check with its fault
cases, the flow's own fault cases, the equivalence of the placed netlist
with the RTL, the sign-off command's early run on the placed layout, the
outline check, the shift and reset simulations on the placed netlist, and
the fault cases of every own check. It ends with a line `N passed, M
failed`.

`make signoff` builds release 2.0 from the RTL to the filled GDS, stamps
the revision on it, and signs off both configurations one after the other
(`build/signoff/reims_tts/`, then `build/signoff/reims_tts_revision/`), each
at six jobs, with one layout's own checks and the other layout's strict
antenna count beside each run. Then come the drop analysis on each run's
functional workload, the hand-off views of both layouts with their
read-back, the timing summaries (`runs/timing_summary.rst`,
`runs/timing_summary_revision.rst`) and the power tables
(`runs/power_release_2_0.rst`, `runs/power_revision.rst`). A failed check
does not stop the others, and the target fails at the end if any did. The
two sign-off runs no longer go side by side, because two runs in their DRC
took the 48 GB machine to its limit. `scripts/memory_peak.py` samples the
memory in use for the whole target and prints its peak at the end
(`build/signoff/memory.log`). The release run of 72058da took 27 minutes for the
layouts and 84 minutes for the release's sign-off run with its own checks,
most of it the kit's extra DRC rules on one core; the stamp's rebuild and
sign-off took 1 h 53 min, most of it again the extra DRC rules.

| target | what it makes |
|---|---|
| `make synth` | synthesized netlist and cell counts by unit (`build/synth/`) |
| `make floorplan` | pad ring, macros and power grid (`build/floorplan/`) |
| `make place` | scan insertion, global placement, chain stitching, placed DEF and netlist (`build/place/`) |
| `make cts` | clock hub, trunks and trees, test-mode repair (`build/cts/`) |
| `make route` | routing, antennas, fill cells, extraction, the repair round of every mode and the one-corner hold rounds (`build/route/`) |
| `make routed-timing` | the flow's routed timing by mode and corner |
| `make export-db` | the routed database that sign-off reads |
| `make gds` | GDS with seal ring and our own Activ, GatPoly and metal fill (`flow/fill.py`) |
| `make layout-image`, `make image` | the layout pictures in `runs/` |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make check-outline` | square core, utilization and the pad table |
| `make check-signal-layers` | every signal wire on Metal1 to Metal5 |
| `make clock-check` | insertion, skew, stagger, shift groups and clock slew in every mode at three corners (`build/clock_check/`) |
| `make scan-sim`, `make capture-sim`, `make reset-sim` | shift through every chain, the capture procedure and the four-state reset run on the routed netlist (`build/netlist_sim/`) |
| `make ir-drop`, `make ir-maps` | static drop in functional and shift modes from the supply pads, and its maps |
| `make tm2-spacing` | TopMetal2 spacing (TM2.bR) on the GDS |
| `make strict-antenna` | the stricter antenna count on the GDS |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make signoff` | all of the above and the sign-off command |
| `make views` | hand-off views of the routed chip: GDS, LEF abstract, Liberty and SPEF at three corners, netlist and the three modes' SDC (`build/views/`; `VIEWS_FROM` names another build folder) |
| `make views-check` | the views read back against the pad table, the netlist and the routed DEF, with every LEF pin clear of obstructions on its own layer |
| `make pads-gds`, `make pads-gds-faults` | the pad table against the GDS (each slot's pad cell, bond pad and label), and edited tables (`tests/cases/pads_gds_faults/`) that it must reject |
| `make views-check-faults` | the view check on edited copies (`tests/cases/view_faults/`), each of which it must reject |
| `make timing-summary` | setup and hold by mode and corner from a sign-off folder (`TIMING_FROM`) into `runs/timing_summary.rst`, checked against the run's report |
| `make timing-summary-faults` | the summary on edited copies of a small sign-off folder (`tests/cases/timing_summary_faults/`), each of which it must reject |
| `make eco-source` | the copy of the sources with the patches of `eco/revision/` applied at `REVISION` (0x20 unless given; `build/eco/revision/`) |
| `make eco-layout` | synthesis of the patched copy, the revision stage on the routed release 2.0 database, its extraction, routed timing, GDS and pictures (`build/eco/revision/`) |
| `make eco-checks`, `make eco-after-signoff` | the own checks on the stamped layout, and after its sign-off run the drop analysis, its views with their read-back, its timing summary, power table and drop maps |
| `make eco-bench`, `make eco-bench-fault`, `make eco-model` | the patched testbench in the simulator, the same on the unstamped RTL (which must fail by the revision check), and the patched model's tests |
| `make eco-metal-trial`, `make eco-metal-trial-faults` | a trial of the next revision change on the stamped layout as a metal-only change (`REVISION` + 1: each changed bit moved to the other tie cell, only those nets routed again), the DEFs compared; and the comparison rejecting a change with new cells and a wrong value |
| `make bench-assert` | every testbench run on the RTL with its assertions evaluated, and the largest first-word latency without contention (`build/bench_assert/`) |
| `make unit-equivalence`, `make unit-equivalence-faults` | each gated unit proved equal to its release 1.1 RTL, and a guardian whose gate opens on its count alone (DR-35) rejected |
| `make gate-mutants` | 40 sampled mutants of the new gate enables through the locked and the clock-gating testbenches, survivors tried by the unit proof (`build/gate_mutants/`) |
| `scripts/gating_faults.sh` | the clock-gating testbench on faulted copies of the RTL (`tests/cases/gating_faults/`), each of which it must reject |
| `make power-table`, `make power-table-faults` | power by group and by unit from a sign-off run's instance table, and bad tables it must refuse |
| `make reply-slack` | worst setup into the reply word's revision bits at the slow corner (`BUILD=build/eco/revision` for the stamped chip) |

`build/` is a link to a folder outside the checkout in development; CI and
release runs start from an empty one.

## Tools

The project needs the installed `signoff` command, which is the sign-off: only
its `SIGNOFF PASS` counts. Synthesis, layout, simulation and equivalence run
on the tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which one runs each step. Verilator runs the testbench, as
sign-off does, and the simulator runs it again with the RTL's assertions.
Python 3 with pytest and docutils runs the model's tests and the document
check.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`specification.rst`), pins and registers (`interface.rst`), review table (`design_review.rst`), verification plan (`verification.rst`), integration notes (`integration.rst`), pinout (`pads.csv`) |
| `rtl/` | SystemVerilog, one module per file; top `reims_tts`, core `tts_core` (release 2.0) |
| `tb/` | the self-checking top-level testbench and unit benches (release 1.1's, locked) and the clock-gating testbench |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `eco/revision/` | the revision stage's patches of the RTL, model and testbench, which take `REVISION` |
| `flow/` | floorplan, pads, macros, power grid, scan, placement, clock tree, routing and revision-stage scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations of release 2.0 (`reims_tts.toml`) and its stamped chip (`reims_tts_revision.toml`), the locked limits and the open items |
| `scripts/` | own checks, the power table and the test driver |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs for the model's scenarios and the checks' failure cases |
