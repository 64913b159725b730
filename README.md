# Reims-TTS

Reims-TTS is an eight-port time-triggered Ethernet switch with a bus guardian
on every port, built as one flat chip in IHP SG13G2 at 115 MHz. Each port is
RMII at 100 Mb/s. A received frame is checked and stored in its port's own
SRAM ring, and it leaves only inside the transmit windows of a slot table that
is kept in three voted SRAM copies. Configuration and status travel in-band,
as frames to a reserved address. The chip has full scan with a staggered
shift clock, eleven SRAMs and an 84-pad ring. Release 1.1 adds the design
revision to the reply frame, as an ECO on the routed release 1.0 layout.

![Routed layout with seal ring, release 1.1 (commit 0ee78d7)](runs/layout_revision.png)

The routed layout of release 1.1 before fill, which looks as release 1.0's
(`runs/layout.png`) does at this scale; the placed design is pictured in
`runs/placement.png`. The chip is 2859 um square (8.17 mm2), with the SRAMs
in rows along the core's edges and the logic between them.

## Release 1.1

Release 1.1 is commit 0ee78d7. Bits 31:24 of reply word 4 carry the design
revision, 0x11, where release 1.0 sends zero (`doc/interface.rst`, Reply
frame). The change is an ECO on the routed release 1.0 database: the RTL,
model, testbench and constraint changes are patches in `eco/revision/`,
which make applies to a copy under `build/eco/revision/`, and
`flow/eco_revision.tcl` adds 26 cells on sites that held fill cells and
routes only the 33 nets that it touches. Release 1.0 has no spare cells, so
the change is not metal-only, but each revision bit now has a pair of tie
cells, so the next revision can be.

`make signoff SIGNOFF_ARGS=--record` from a clean clone of 0ee78d7, with an
empty build folder, rebuilt release 1.0 bit for bit (the same routed DEF as
a31df8b's), built the ECO on it (the same routed DEF as the earlier run of
ea76604), ran both sign-off configurations side by side, then the own
checks, and ended with status 0 after 3 h 32 min. The sign-off runs ended

    SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The clone's folder had no locked files beside it for the `lock` check to
compare, so that check was run on its own in the checkout, where it passes
for both. Every own check passed on both layouts, the strict antenna counts
too, which now start only after both sign-off runs have ended (in the run of
ea76604 the release's count, started beside both runs' DRC, was stopped by
the kernel for want of memory). Neither release is signed off: the one open
row of each is the `tool:` routing row of `signoff/pending`, as for release
1.0; it was tried again with signoff 1.6d and still counts the 64 bond pads
on TopMetal2. The runs, the own checks and the figures are in
`runs/eco_revision.rst`. A trial of the next revision as a metal-only change
(`make eco-metal-trial`, revision 0x12) moved two revision nets to their
other tie cells, with every cell, pin and supply wire unchanged.

| Figure | Release 1.0 (a31df8b) | Release 1.1 (0ee78d7) |
|---|---|---|
| Cells added, removed, resized, moved (sign-off `frozen`) | | 18, 0, 0, 0 (goals: at most 32 added, none moved or resized) |
| Cells added and fill cells removed (own count) | | 26 and 27 |
| Nets routed again (sign-off `frozen`) | | 33 (15 touched, 18 new) |
| Ports, pins, pin order, outline, placement, clock tree | | unchanged (sign-off `frozen`) |
| Placed cells | 67,657 | 67,683 |
| Setup WNS, slow: func, capture, shift | +1.083, +1.083, +2.378 ns | +1.083, +1.083, +2.378 ns |
| Hold WNS, fast: func, capture, shift | +0.048, +0.048, +0.082 ns | +0.048, +0.048, +0.082 ns |
| Worst setup into reply word bits 31:24, slow (flow timing) | +1.610 ns | +1.190 ns |
| Exceptions, excepted of timed endpoints | 24, 24,248 of 49,094 | 26, 24,244 of 49,092 |
| Power, sign-off drop VDD and VSS | 62.69 mW, 0.370%, 0.443% | 62.69 mW, 0.370%, 0.443% |
| Equivalence (`rtl`) | 12,523 registers to the release 1.0 RTL | 12,523 registers to the patched RTL |
| Bench, mutants, coverage | 603 Mb/s, 28/30 and 20/20, 99.0/98.0% | 603 Mb/s, 28/30 and 20/20, 99.0/98.0% |
| DRC, LVS, antenna | 0, 24 of 24, 0 | 0, 24 of 24, 0 |

Release 1.0 still builds: its RTL, testbench, constraints and flow scripts
are unchanged, and `make` rebuilds its database as the ECO's start.

## Release 1.0

Release 1.0 is commit a31df8b. `make signoff` from a clean clone of it
rebuilt every level from the RTL to the filled GDS, ran every own check,
the sign-off command in all three modes at the slow, typical and fast
corners, and the hand-off views with their check. Every own check passed,
and the sign-off command ended

    SIGNOFF OPEN reims_tts (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

so the design is not signed off. The one open check is the `routing` row of
`signoff/pending`, which begins with `tool:`: the command counts the 64 bond
pads, which the kit draws on TopMetal2, as signal nets above Metal5. The run,
its figures and how they compare with the closure run are in
`runs/release.rst`. Every figure below comes from that run unless its row
names another commit.

## Targets and results

| Target (specification) | Measured | Commit, record |
|---|---|---|
| Core clock 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 0.26 ns, hold uncertainty 50 ps, hold also at the fast corner | setup WNS +1.083 ns (func and capture), +2.378 ns (shift) at the slow corner; least hold +0.048 ns (func and capture, fast corner); no failing endpoint in any mode at any of the three corners (`runs/timing_summary.rst`) | a31df8b, `runs/release.rst` |
| RMII reference clock 50 MHz, asynchronous to the core clock; shift clock 25 MHz, shift mode only | `ref_clk` at 20 ns in `func` and `scan_clk` at 40 ns in `shift`, each the only clock of its domain in those modes; sign-off `clocks` 12 of 12 and `crossings` 10 of 10 | a31df8b, `runs/release.rst` |
| RMII inputs: 10 ns input delay, 2 ns input hold, from `ref_clk` at its pad | setup +9.012 ns, hold +0.342 ns (slow); +9.587 / +1.217 ns (fast) | a31df8b, `runs/release.rst` |
| RMII outputs valid 12 ns after `ref_clk` at the pad, into 10 pF | setup +2.187 ns (slow), hold +2.457 ns (fast) | a31df8b, `runs/release.rst` |
| Scan pads: 16 ns input and output delay | scan-in setup +24.274 ns and scan-out +14.163 ns (slow); scan-in hold +14.097 ns (slow), scan-out hold +2.683 ns (fast) | a31df8b, `runs/release.rst` |
| Core clock insertion at most 3.5 ns from its pad | 2.475 ns with derates from the pad's input pin, slow corner (`make clock-check`) | a31df8b, `runs/release.rst` |
| Skew at most 0.7 ns in each domain and within each shift group | 0.207 ns core, 0.166 ns RMII, 0.194 ns worst shift group (slow corner, `make clock-check`) | a31df8b |
| Modes: functional, scan shift, scan capture on the core clock | `func`, `shift` and `capture` constraints, each timed at three corners; sign-off `sdc` 31 of 31, `constrained` 26 of 26 | a31df8b |
| Chains within 5% of each other | 1,565 to 1,571 registers a chain with the entry and hand-on registers; every chain flushes at its length on the routed netlist (`make scan-sim`), and load, capture and unload pass at the earliest allowed mode changes (`make capture-sim`) | a31df8b |
| Stagger group edges at least 2 ns apart, at both corners | 2.631 ns least (fast), 6.217 ns least (slow), with 5% derates on the unshared paths; lock-up latches pass with at least 12.281 ns (slow), so `scan_clk` needs 7.7 ns of its 10 ns high time | a31df8b |
| No shift group over 30% of the scan flops | groups of 3,133 to 3,151 flops, 25.1% of the 12,569 at most | a31df8b |
| Square core at 52% utilization | core 2098.1 x 2097.9 um; cells and SRAMs fill 54.4% of it after repair, 51.9% at the floorplan (`make check-outline`) | a31df8b |
| Ports 0-1 west, 2-3 north, 4-5 east, 6-7 south; reference clock mid-north; reset and alarm pads east, test pads west; core clock pad in the south-west corner | `make check-outline` holds the 84 pads of the routed layout to `doc/pads.csv` (21 slots a side); the views check reads the same pad table back from the LEF abstract, and `make pads-gds` from the GDS (pad cell, bond pad and label in every slot) | a31df8b; d2318a4 on the release GDS |
| Metal1 to Metal5 for signals; TopMetal1 and TopMetal2 for power, with Metal5 beside the SRAM strips | no signal wire above Metal5 (`make check-signal-layers`); Metal5 power only in the SRAM macro grids. Sign-off `routing` stays open on the bond pads (`tool:` row) | a31df8b |
| Static IR drop at most 2% per rail at 1.25 times peak functional power, and in shift | sign-off 0.370% VDD and 0.443% VSS at 62.7 mW (typical, measured power; its bar 1.6%); own analysis from the twelve core supply pads: functional 0.344% VDD and 0.313% VSS at the measured power (0.431% and 0.391% at 1.25 times), shift 0.284% VDD and 0.207% VSS (`runs/ir_func.png`, `runs/ir_shift.png`) | a31df8b, `runs/release.rst` |
| First word in the transmit FIFO at most 10 core cycles after the slot's load without contention | 8 cycles at most (RTL assertion and bound monitor, `make bench-assert`, every test); 9 at most over all first words | 8ec995e, `doc/verification.rst` |
| Sustained throughput at least 600 Mb/s (goal) | 603 Mb/s on back-to-back 64-byte frames on all eight ports through 128 slots | a31df8b, `runs/release.rst` |
| Die area at most 8.18 mm2 (goal of the frozen RTL's outline) | die 2859 x 2859 um, 8.174 mm2 | a31df8b |
| Planned size: about 56,000 cells (the kickoff estimated 30,000) | **55,557** standard cells from synthesis (53,516 logic, 12,543 flops) at `DESC_PER_PORT` = 2; 67,657 placed after scan, trees and repair (sign-off `placed_cells`) | 112f2db, `doc/specification.rst` (Planned and measured size); a31df8b |
| No control output unknown after reset (four-state) | none of the 25 outputs unknown after both resets (`make reset-sim`) | a31df8b |
| GDS with seal ring and fill; DRC and LVS | sign-off `drc` 3 of 3 (main and extra rules, density), `lvs` 24 of 24; strict antenna count 0 markers; TopMetal2 spacing 0 violations | a31df8b, `runs/release.rst` |
| Fill density one point clear of every limit | GatPoly 16.35%, Metal2 windows from 28.23%, Metal3 windows from 29.67%, Metal5 windows from 27.63% | a31df8b |
| Global route without overflow; detailed route clean | global route 3 tracks over the adjusted capacity on 3 gcell edges; detailed route 0 router and 0 antenna markers | a31df8b |
| Mutants: 85% of 30 and 70% of 20 in control | 28 of 30 (93.3%), 20 of 20 in control (100%) | a31df8b |
| Coverage 90% of lines and branches | 99.0% lines, 98.0% branches | a31df8b |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL with every
review fix (DR-1 to DR-25 in `doc/design_review.rst`; DR-26 to DR-29 belong
to a change that was withdrawn and not built), the twelve-run
testbench, the unit benches and the assertion runs, the constraints for the
three modes, synthesis, floorplan and power grid, scan with its hand-on
stages, clock trees, routing with a scripted ECO in every mode, extraction
as sign-off extracts, the filled GDS, the hand-off views with the
integration notes (`doc/integration.rst`), and the own checks of what the
sign-off command does not measure. Shift is timed on `scan_clk` alone: the
scan pads see group 0 only, later groups are handed on one step at a time
through lock-up latches, and the other output pads are held low during
shift. The flow's routed timing reads the same figures as sign-off in every
mode and corner. Release 1.1 is closed as an ECO on that layout, with the
exceptions of every mode tabled in the specification and the two that
reached past their reason narrowed.

Open, and listed with their figures in `signoff/pending` or the records:

* The sign-off command's `routing` check counts the 64 bond pads, which the
  kit draws on TopMetal2, as signal nets above Metal5, in both releases. No
  signal wire runs above Metal5, and `scripts/check_signal_layers.py`
  (`make check-signal-layers`) stands in. The rows begin with `tool:`, and
  the command's version 1.6d still fails them.
* Two mutant survivors (the third rewrite slot and the bank window gate)
  cannot be shown at the pins; unit benches catch both
  (`doc/verification.rst`, Known gaps).
* The first-word latency assertion judges only the transfers that never
  waited, 42 of 1,592 in the bench (`doc/verification.rst`, Known gaps).
* The capture procedure simulation is zero-delay, so the mode-change timing
  rests on the clock check's figures (`doc/integration.rst`).
* The Liberty views model functional mode only, and the LEF abstract's
  obstructions meet the pin edges with no spacing (`doc/integration.rst`,
  Hand-off views).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the document check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the
unit benches and the testbench with the RTL's assertions, each with its
fault cases, the flow through global placement, the floorplan and scan check
with its fault cases, the flow's own fault cases, the equivalence of the
placed netlist with the RTL, the sign-off command's early run on the placed
layout, the outline check, the shift and reset simulations on the placed
netlist, and the fault cases of every own check. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds every level of release 1.0 from the RTL to the
filled GDS, builds the ECO of release 1.1 on it, and runs the sign-off
command on both configurations side by side (`build/signoff/reims_tts/` and
`build/signoff/reims_tts_revision/`) while the own checks below run on each
layout. Then come the drop analysis on each run's functional workload, the
hand-off views of each release with their read-back, and the timing
summaries (`runs/timing_summary.rst`, `runs/timing_summary_revision.rst`).
A failed check does not stop the others, and the target fails at the end if
any did. The strict antenna counts of both layouts start once both sign-off
runs have ended, since one started beside both runs' DRC was stopped by the
kernel for want of memory (48 GB on this machine; the two runs together
reached 39 GB in their DRC). From an empty build folder it took 3 h 32 min
with six threads for the flow and five jobs for each sign-off run (commit
0ee78d7): about 25 min for the two layouts, 2 h for the sign-off runs with
the own checks beside them, and 67 min for the antenna counts after them.

| target | what it makes |
|---|---|
| `make synth` | synthesized netlist and cell counts by unit (`build/synth/`) |
| `make floorplan` | pad ring, macros and power grid (`build/floorplan/`) |
| `make place` | scan insertion, global placement, chain stitching, placed DEF and netlist (`build/place/`) |
| `make cts` | clock hub, trunks and trees, test-mode repair (`build/cts/`) |
| `make route` | routing, antennas, fill cells, extraction and the routed ECO in every mode (`build/route/`) |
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
| `make eco-source` | the copy of the sources with the patches of `eco/revision/` applied (`build/eco/revision/`) |
| `make eco-layout` | synthesis of the patched copy, the ECO on the routed release 1.0 database, its extraction, routed timing, GDS and pictures (`build/eco/revision/`) |
| `make eco-checks`, `make eco-after-signoff` | the own checks on the ECO layout, and after its sign-off run the drop analysis, the views of release 1.1 with their read-back and its timing summary |
| `make eco-bench`, `make eco-bench-fault`, `make eco-model` | the patched testbench in the simulator, the same on the release 1.0 RTL (which must fail by the revision check), and the patched model's tests |
| `make eco-metal-trial`, `make eco-metal-trial-faults` | a trial of the next revision change on the release 1.1 layout as a metal-only change (revision 0x12: each changed bit moved to the other tie cell, only those nets routed again), the DEFs compared; and the comparison rejecting a change with new cells and a wrong value |
| `make bench-assert` | every testbench run on the RTL with its assertions evaluated, and the largest first-word latency without contention (`build/bench_assert/`) |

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
| `rtl/` | SystemVerilog, one module per file; top `reims_tts`, core `tts_core` (release 1.0, locked) |
| `tb/` | the self-checking top-level testbench (release 1.0) |
| `model/` | the Python reference model and its tests (release 1.0) |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes (release 1.0) |
| `eco/revision/` | release 1.1's patches of the RTL, model, testbench and constraints |
| `flow/` | floorplan, pads, macros, power grid, scan, placement, routing and ECO scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations of release 1.0 (`reims_tts.toml`) and 1.1 (`reims_tts_revision.toml`), the locked limits and the open items |
| `scripts/` | own checks and the test driver |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs for the model's scenarios and the checks' failure cases |
