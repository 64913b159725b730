# Reims-TTS

Reims-TTS is an eight-port time-triggered Ethernet switch with a bus guardian
on every port, built as one flat chip in IHP SG13G2 at 115 MHz. Each port is
RMII at 100 Mb/s. A received frame is checked and stored in its port's own
SRAM ring, and it leaves only inside the transmit windows of a slot table that
is kept in three voted SRAM copies. Configuration and status travel in-band,
as frames to a reserved address. The chip has full scan with a staggered
shift clock, eleven SRAMs and an 84-pad ring. Release 2.3, which the main
line builds, is release 2.2's chip with the design faults of its close
flags and of the schedule engine's configuration writes mended: a
configuration write that gave a soon-due entry a destination let a waiting
frame begin after its window had closed, empty entries with a copy to
repair, or read again after a write, held every transmitter, and writes to
entries read ahead could skip an entry of a later cycle or slow a frame's
later records. Release 2.2 had mended one fault of release 2.1, and
release 2.1 four of release 2.0.

![Routed layout with seal ring, release 2.3 with its design revision (release run of commit 6db44aa)](runs/layout_revision.png)

The routed layout of release 2.3 before fill, with the design revision
stamped, from the release run of 6db44aa; the unstamped layout
(`runs/layout.png`) looks the same at this scale. The chip is 2855 um
square (8.15 mm2), with the SRAMs in rows along the core's edges and the
logic between them.

## Release 2.3

Release 2.3 is the main line: its RTL is that of commit 6db44aa. It is
release 2.2's chip with the design faults of its close flags mended
(`runs/release_2_3.rst`):

* A destination was flagged ahead of a load only when the queued entry that
  named it was checked, and a configuration write to an entry read ahead
  dropped the whole queue, so an entry that the write gave a destination
  shortly before its open time was flagged too late. A frame waiting in
  that port's transmit FIFO began just before or after the reload and was
  cut. The written destinations are now flagged at once. A write that
  lands less than 12 core cycles before the entry's open time, too late for
  the hold to cross the transmitter's synchronizer, leaves that cycle's
  load as the engine read it, and the new value counts from the next cycle.
* Empty entries with a copy to repair took ring places, load cycles and
  table reads, and after a write the engine read again from its last load,
  so it fell behind; it then flagged every destination and the mover held
  every transmitter, so a fitted frame started late and was cut. Empty
  entries are now passed over and repaired from their read, and the flags
  of every destination are gone: a load instead waits until each of its
  destinations has been held, or shown a closed window, for the 11 cycles
  before it, which only an entry that the engine reads too late can miss.
* A write that the engine could not patch in place (one or two copies, or
  a changed last flag) dropped every entry read after the written one and
  read them again, so an unchanged entry that fell due within about 12
  cycles waited for its hold and loaded late, and its fitted frame missed
  its slot. The engine now reads the written entry alone once more and puts
  the new vote in its place, or inserts an entry passed over that the vote
  gives a destination. Every other entry keeps its place, its flag and its
  load. Only a changed last flag drops what follows the entry.
* An insertion into a full ring of entries read ahead gave up the last
  entry and read on from that entry's own address, so a written entry in
  the range passed over before it was skipped, and an entry of a later
  cycle never loaded and its frame was dropped. A write that touched the
  written entry in several later cycles had it read once for each, 4
  cycles apart, and held the next configuration write meanwhile, so a
  record at the stated pace of 11 cycles came too late for its entry. The
  engine now reads again from the start of the given-up entry's
  passed-over range, and makes the reads of a write with several places in
  consecutive cycles. The next write waits 4 core cycles, and one more for
  each further place, which ends before the next record.

The edge-case runs `write_adds_destination`, `empty_copy_repair` and
`write_same_value` fail on the release 2.2 RTL, `write_one_copy` fails on
the first release 2.3 RTL (commit c53202e), `write_full_ring_insert`,
`write_full_ring_eight` and `write_pace_marks` fail on the release 2.3 RTL
of commit c2fd601, and all pass now, with `write_inserts_entry` and
`write_ring_inserts` for the insertion (`tb/edge_cases_tb.sv`). The
interface (`doc/interface.rst`) states what is now true of writes to
entries read ahead, of repairs and of the closes ahead of the transmitter,
and the specification the design. The locked testbench and the
clock-gating testbench pass unchanged. The layout is built again from the
RTL by the same flow, with the floorplan's utilization raised from 54.1% to
55.7% so that the 6,000 more cells keep the pad ring and a die within the
8.18 mm2 goal, and the revision stage stamps design revision 0x23 on its
routed database.

The release run of release 2.3, `make signoff SIGNOFF_ARGS=--record
THREADS=8` in a clean clone of 6db44aa from an empty build folder, built
the layout in 43 minutes (core 2094.24 x 2094.12 um, die 2855 um square,
8.151 mm2), stamped it and signed off the release's own layout:

    SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open check is the sign-off command's `routing` row, which begins
with `tool:` in `signoff/pending` (below). Setup is +0.490 ns at the slow
corner (func and capture), hold +0.099 ns (shift, fast corner), power
42.45 mW against the goal of 50 mW; DRC 3 of 3, LVS 24 of 24, mutants 26
of 30 and 18 of 20 in control, and the clocks, scan, capture and reset
checks pass. The own outline check fails: cells and SRAMs fill 59.9% of
the core, 0.2 points over its band of 55.7% -1/+4. The stamp's sign-off
run (`reims_tts_revision`) had not finished when this was written, so the
stamped layout is not signed off; a first start of it beside the release's
run was ended by the machine running out of memory. The last stamped
layout that a release run signed off as OPEN with only the `tool:` row is
release 2.2's, at commit 2fc279a. The run, its figures and the runs before
it are in `runs/release_2_3.rst`. The power by group and by unit is
`runs/power_release_2_3.rst`, which `scripts/power_budget.py` wrote from
the run's instance table (flops ungated 13.09 mW, behind a gate 1.02,
clock tree 14.73, clock gates 0.54, pads 11.77, SRAMs 0.10, other cells
1.19).

The clock-leaf scripts (`flow/eco_clock_leaf.tcl`,
`flow/eco_clock_leaf_route.tcl`) are not needed by this layout, which
meets setup without them, and stay in the tree outside the build and CI.
They run by hand on a routed build of commit da26d4b, where their trial
is recorded.

![Routed layout of release 2.3 before fill (release run of commit 6db44aa)](runs/layout.png)

## Release 2.2

Release 2.2 (RTL of commit 8737595) is release 2.1's chip with one design
fault mended: a run of entries with an empty mask held every transmitter
(`runs/release_2_2.rst`). `make signoff SIGNOFF_ARGS=--record` in a clean clone of 2fc279a, with an
empty build folder, built the layout (30 minutes), stamped it and signed
off both configurations:

    SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The one open check in each is the sign-off command's `routing` row, which
begins with `tool:` in `signoff/pending`: tried again with version 1.6d, it
still counts the 64 bond pads on TopMetal2 as signal nets above Metal5, and
`make check-signal-layers` stands in. `lock` reads not applicable in the
clone, which has no lock beside it. Every own check of both layouts passed,
and the strict antenna counts found 0 markers on both layouts. The release
has `power_mw` = 41.07 against the goal of 50, setup +0.777 ns and hold
+0.064 ns; the stamp (28 cells added, 35 nets routed, revision 0x22 in its
tie cells) passed `frozen` 6 of 6 and `faults` 1 of 1 with the same setup,
hold and power. The run, the causes and the fixes on the way are in
`runs/release_2_2.rst`.

| Figure | Release 2.1 (71877ff) | Release 2.2 (2fc279a) |
|---|---|---|
| Sign-off verdict, layout and stamp | OPEN, only the `tool:` routing row, both | the same |
| Sign-off power, sustained workload, typical corner (goal at most 50 mW) | 40.47 mW | 41.07 mW |
| Flops behind a gate | 9,723 of 13,298 | 9,872 of 13,448 |
| Standard cells from synthesis (sign-off count), routed standard cells | 59,338, 76,365 placed | 60,366, 76,615 placed |
| Die and core | 2859 um square, core 2098.1 x 2097.9 um at 53.7% | the same, at 54.1% |
| Setup WNS, slow: func, capture, shift | +0.065, +0.065, +1.113 ns | +0.818, +0.777, +1.365 ns |
| Hold WNS, fast | +0.093 ns | +0.064 ns |
| Core clock insertion, slow (limit 3.5 ns) | 2.905 ns | 3.087 ns |
| Skew, slow: core, RMII, worst shift group (limit 0.7 ns) | 0.493, 0.189, 0.490 ns | 0.619, 0.270, 0.619 ns |
| Static drop, sign-off: VDD, VSS (bar 1.6%) | 0.303%, 0.323% | 0.295%, 0.343% |
| Static drop, own, at 1.25 times functional power: VDD, VSS; in shift (limit 2%) | 0.460%, 0.429%; 0.343%, 0.250% | 0.449%, 0.382%; 0.341%, 0.256% |
| Global route overflow | 11 tracks on 11 gcell edges | 5 tracks on 4 gcell edges |
| Bench, mutants, coverage | 603 Mb/s, 26/30 and 20/20, 99.0/97.1% | 603 Mb/s, 26/30 and 20/20, 99.0/97.1% |
| DRC, LVS, antenna (sign-off) | 0, 24 of 24, 0 | 0, 24 of 24, 0 |
| Revision stage: cells added, nets routed | 28, 35 | 28, 35 |

The power by group and by unit is `runs/power_release_2_2.rst`, which
`scripts/power_budget.py` wrote from the run's instance table (flops
ungated 12.61 mW, behind a gate 0.93, clock tree 14.00, clock gates 0.54,
pads 11.77, SRAMs 0.10, other cells 1.12).

## Earlier releases

Release 1.0 is commit a31df8b, release 1.1 (the design revision 0x11 as an
ECO on the routed release 1.0 layout) is commit 0ee78d7, release 2.0 (the
clock-gated RTL, its layout and the stamp 0x20) is commit dfd27e9, whose
records end at ead538f, and release 2.1 (release 2.0 with four faults
mended, its layout and the stamp 0x21) is commit 71877ff, whose records end
at f538370, and release 2.2 (one more fault mended, its layout and the stamp
0x22) is commit 2fc279a, whose records end at 2d26abf. Each builds from its own commit and from nothing on the main
line:

    git worktree add ../reims-2.1 f538370
    cd ../reims-2.1 && make signoff SIGNOFF_ARGS=--record

`make signoff` at 0ee78d7 rebuilds release 1.0 bit for bit, builds the ECO
on it and signs off both (3 h 32 min from an empty build folder); at
a31df8b it builds and signs off release 1.0 alone; at ead538f it builds
release 2.0 and its stamp; at f538370 it builds release 2.1 and its stamp
(3 h 47 min); at 2d26abf it builds release 2.2 and its stamp (3 h 28 min).
Their records stay as history: `runs/release.rst`,
`runs/eco_revision.rst`, `runs/release_2_0.rst` and `runs/release_2_1.rst`,
with the power tables `runs/power_release_1_1.rst`,
`runs/power_release_2_0.rst` and `runs/power_release_2_1.rst`. Releases 1.0
and 1.1 ended `SIGNOFF OPEN` with only the `tool:` routing row open.
Release 2.0's layout ended the same way with 40.07 mW against the 50 mW
goal; its stamp's run failed `mutants` (25 of 30) because its
configuration lacked the clock-gating testbench, which passed on its own
(26 of 30) once listed. Release 2.1's layout and stamp both ended `SIGNOFF
OPEN` with only the `tool:` routing row open, at 40.47 mW, setup +0.065 ns
and hold +0.093 ns.

The metal-only trial of the next revision (`make eco-metal-trial`,
`flow/eco_revision_metal.tcl`, `scripts/check_metal_only.py`) belongs to
release 2.1's stamped layout, which it took from 0x21 to 0x22 with two
nets routed again. The stamps of releases 2.2 and 2.3 are the revision
stage on their own new layouts, so they do not need the trial. The trial stays in the tree,
outside CI and `make signoff`, and runs on a release 2.1 build at commit
f538370.

Two checks of release 2.0 no longer apply to the main line whole and run
at ead538f: `make unit-equivalence` over all ten gated units, which proves
each against its release 1.1 RTL (the main line's test command keeps the
five units that releases 2.1 to 2.3 leave unchanged), and `make gate-mutants`,
whose survivors are tried by that proof.

## Targets and results

Every figure in this table is release 2.3's, from its release run at
6db44aa (`runs/release_2_3.rst`), unless the row names another commit.
The stamp's sign-off run did not finish there, so the figures of the
stamped chip are release 2.2's (2fc279a). The square core at 52% is missed:
the core keeps 2094.2 x 2094.1 um at 55.7%, so that the die stays within
its goal of 8.18 mm2 (`runs/release_2_2.rst`, Runs to the release).

| Target (specification) | Measured | Commit, record |
|---|---|---|
| Core clock 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 0.26 ns, hold uncertainty 50 ps, hold also at the fast corner | sign-off setup WNS +0.490 ns (func and capture, `head_index` to `soon_count` in the schedule engine), shift +2.759 ns (routed timing) at the slow corner; least hold +0.099 ns (shift, fast corner, slot-table read into a scan input); no failing endpoint in any mode at any of the three corners (`runs/timing_summary.rst`) | 6db44aa |
| RMII reference clock 50 MHz, asynchronous to the core clock; shift clock 25 MHz, shift mode only | `ref_clk` at 20 ns in `func` and `scan_clk` at 40 ns in `shift`, each the only clock of its domain in those modes; sign-off `clocks` 12 of 12 and `crossings` 12 of 12 | 6db44aa |
| RMII inputs: 10 ns input delay, 2 ns input hold, from `ref_clk` at its pad | setup +9.232 ns, hold +0.863 ns (slow); +9.632 / +1.408 ns (fast), flow timing | 6db44aa |
| RMII outputs valid 12 ns after `ref_clk` at the pad, into 10 pF | setup +1.454 ns (slow), hold +2.575 ns (fast), flow timing and sign-off `slack`, which passes every port item | 6db44aa |
| Scan pads: 16 ns input and output delay | scan-out setup +13.83 ns (slow), sign-off; scan-in and hold within sign-off `slack` 57 of 57 | 6db44aa |
| Core clock insertion at most 3.5 ns from its pad | 3.006 ns with derates from the pad's input pin, slow corner (`make clock-check`) | 6db44aa |
| Skew at most 0.7 ns in each domain and within each shift group | 0.506 ns core, 0.237 ns RMII, 0.506 ns worst shift group (slow corner, `make clock-check`) | 6db44aa |
| Modes: functional, scan shift, scan capture on the core clock | `func`, `shift` and `capture` constraints, each timed at three corners; sign-off `sdc` 31 of 31, `constrained` 26 of 26 | 6db44aa |
| Chains within 5% of each other | 1,689 to 1,698 registers a chain, 1,690 to 1,699 with the scan-out stage (0.5%); every chain flushes at its length on the routed netlist (`make scan-sim`), and load, capture and unload pass (`make capture-sim`) | 6db44aa |
| Stagger group edges at least 2 ns apart, at both corners | 2.524 ns least (fast), 6.145 ns least (slow), with 5% derates on the unshared paths; lock-up latches pass with at least 12.233 ns (slow) | 6db44aa |
| No shift group over 30% of the scan flops | groups of 3,372 to 3,416 clock sinks, 25.2% of the 13,555 scan registers at most | 6db44aa |
| Square core at 52% utilization | missed: core 2094.2 x 2094.1 um at 55.7% (floorplan); cells and SRAMs fill 57.5% of it after placement repair (`make check-floorplan`) and 59.9% routed, 0.2 points over the outline check's band of 55.7% -1/+4 (`make check-outline` fails) | 6db44aa |
| Ports 0-1 west, 2-3 north, 4-5 east, 6-7 south; reference clock mid-north; reset and alarm pads east, test pads west; core clock pad in the south-west corner | `make check-outline` holds the 84 pads of the routed layout to `doc/pads.csv` (21 slots a side) and passes that part; `make pads-gds` reads the same pad table from the GDS | 6db44aa |
| Metal1 to Metal5 for signals; TopMetal1 and TopMetal2 for power, with Metal5 beside the SRAM strips | no signal wire above Metal5 (`make check-signal-layers`); Metal5 power only in the SRAM macro grids. Sign-off `routing` stays open on the bond pads (`tool:` row, tried again with version 1.6d) | 6db44aa |
| Static IR drop at most 2% per rail at 1.25 times peak functional power, and in shift | sign-off 0.311% VDD and 0.307% VSS at 42.45 mW (typical, measured power; its bar 1.6%); own analysis from the twelve core supply pads: functional 0.385% VDD and 0.321% VSS at the measured power (0.481% and 0.401% at 1.25 times), shift 0.358% VDD and 0.251% VSS (`make ir-drop`; maps `runs/ir_func.png` and `runs/ir_shift.png`) | 6db44aa |
| Sign-off power of the sustained run at most 50 mW (release 2.0 goal) | 42.45 mW (release 2.2: 41.07 mW) | 6db44aa |
| First word in the transmit FIFO at most 10 core cycles after the slot's load without contention | 8 cycles at most (RTL assertion and bound monitor, `make bench-assert`, every test); 9 at most over all first words; 8 at every point of the edge case `empty_mask_run` (probe outside the repository) | 7bed7df (assertion runs) |
| Sustained throughput at least 600 Mb/s (goal) | 603 Mb/s on back-to-back 64-byte frames on all eight ports through 128 slots | 6db44aa |
| Die area at most 8.18 mm2 (goal of the frozen RTL's outline) | die 2855 x 2855 um, 8.151 mm2 | 6db44aa |
| Planned size: about 56,000 cells (the kickoff estimated 30,000) | 66,433 standard cells from synthesis (sign-off count; 64,207 without buffers and ties against the 60,000 planned, 13,541 registers); 82,504 after scan, trees and repair in the routed layout, fill aside (`make check-outline`) | 6db44aa |
| No control output unknown after reset (four-state) | none of the 25 outputs unknown after both resets (`make reset-sim`) | 6db44aa |
| GDS with seal ring and fill; DRC and LVS | sign-off `drc` 3 of 3 (main and extra rules, density) and `lvs` 24 of 24; TopMetal2 spacing 0 violations; fill spacing 0 markers (`make fill-space`); strict antenna count 0 markers on the stamped layout (the release layout's count had not finished) | 6db44aa |
| Fill density one point clear of every limit | missed on GatPoly by 0.25 point: 15.75% against its 15% minimum; Activ 37.26%, Metal2 windows from 28.22%, Metal3 from 30.29%, Metal4 from 29.28%, Metal5 from 26.29%; sign-off density passes | 6db44aa |
| Global route without overflow; detailed route clean | missed at global route: 2 tracks over the adjusted capacity on 1 gcell edge, which detailed routing resolved without a marker; detailed route 0 router and 0 antenna markers | 6db44aa |
| Mutants: 85% of 30 and 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control (90%) in the release run; 26 of 30 and 19 of 20 on 94bb81f, whose edge-case runs include the three added after 6db44aa | 6db44aa, 94bb81f |
| Coverage 90% of lines and branches | 97.7% lines, 95.4% branches | 6db44aa |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL with every
review fix (DR-1 to DR-25 and DR-35 to DR-37 in `doc/design_review.rst`;
DR-26 to DR-34 belong to changes that were withdrawn and not built), the
clock gating of release 2.0 under the locked testbench with the unit proofs
against release 1.1, the twelve-run testbench, the clock-gating testbench,
the edge-case testbench of the release 2.1 to 2.3 repairs, the unit benches and the assertion runs, the constraints for the three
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

* The square core at 52% utilization: release 2.2 keeps release 2.0's core
  at 54.1% and release 2.3 at 55.7%, because 52% would need a die over the
  die-area goal.
* The outline check fails on release 2.3's routed layout: cells and SRAMs
  fill 59.9% of the core, 0.2 points over its band of 55.7% -1/+4 (the
  layout of 3b8d4d2 read 59.4%). The tree and the routed repair add 4.2
  points to the floorplan's 55.7%, more than the band's 4, and a lower
  floorplan utilization moves the band with it.
* The stamp's sign-off run did not finish in the release run of 6db44aa,
  so release 2.3's stamped layout is not signed off (`runs/release_2_3.rst`).
* Global route ends with 2 tracks over capacity on 1 gcell edge, which
  detailed routing resolves without a marker.
* GatPoly fill density is 15.75%, 0.75 points over the kit's 15% minimum,
  against the project's margin of one point.
* Where more entries fall due than core cycles pass, the schedule engine
  can read an entry less than 12 cycles before it falls due, and that entry
  loads up to 11 core cycles late. A configuration write that lands less
  than 12 cycles before an entry's open time counts only from the next
  schedule cycle, and the entry that a write changes loads late only where
  rewrites of disagreeing copies hold its read once more back past its
  flag time (interface, Schedule cycle and Concurrent requests). Software
  moving the end of the table while the schedule runs must write the new
  last entry first. The edge-case runs take an entry's load time from the
  interface's rule rather than from the chip.
* The slot-table repair at a core reset is judged at the macro pins in RTL
  simulation (`edge_cases_tb`, `table_write_reset`). No simulation of the
  kit's SRAM model with timing checks on an annotated netlist was run: the
  simulators here do not evaluate the model's timing checks, and its
  notifier drives no corruption of the array.

* The sign-off command's `routing` check counts the 64 bond pads, which the
  kit draws on TopMetal2, as signal nets above Metal5, in both
  configurations. No signal wire runs above Metal5, and
  `scripts/check_signal_layers.py` (`make check-signal-layers`) stands in.
  The rows begin with `tool:`, and the command's version 1.6d still fails
  them.
* 8 of 40 sampled mutants of release 2.0's gate enables survive both
  testbenches (`make gate-mutants` at ead538f; `runs/release_2_0.rst`,
  Gate-enable mutants). Each needs a run that meets its case.
* The sign-off mutants check catches 26 of 30, one above its bar, and 19
  of 20 in control (on 94bb81f; one survivor of the write handling cannot
  be shown at the pins, `doc/verification.rst`, Known gaps; the release
  run's configuration at 6db44aa, without the three runs added after it,
  caught 18 of 20, and its second survivor, a refresh read made without a
  place left for it, is caught by `write_pace_marks`); the
  locked testbench alone catches all 26, three of them in the engine's
  handling of configuration writes. Other mutants of that logic rest on
  the edge-case runs, since the locked testbench never writes an entry
  read ahead. Two one-line faults that passed every test, a reply whose
  word index steps while the bank writer does not take its words and an
  engine that counts the first entry after a start or a time load as
  flagged, now fail the edge-case runs `reply_behind_frame` and
  `write_after_start` (`make edge-cases-faults`). Two survivors of the draw (the guardian's clear value, the
  rewrite cancel on an entry with address bit 2 set) need runs that no
  testbench has yet, and two (the bank window gate and one gate's test
  enable) cannot be shown at the pins (`doc/verification.rst`, Known
  gaps).
* The first-word latency assertion judges only the transfers that never
  waited, 42 of 1,592 in the bench, and counts a close hold as contention;
  the edge cases `empty_mask_run`, `empty_copy_repair` and
  `write_same_value` judge the first word from TX_EN instead
  (`doc/verification.rst`, Known gaps).
* The assertion runs start the SRAM arrays from drawn values, so they do
  not show what an unknown word read from a never-written entry does in a
  four-state simulation (`doc/verification.rst`, RTL assertions).
* The capture procedure simulation is zero-delay, so the mode-change timing
  rests on the clock check's figures (`doc/integration.rst`).
* The Liberty views model functional mode only, and the LEF abstract's
  obstructions meet the pin edges with no spacing (`doc/integration.rst`,
  Hand-off views).
* The metal-only trial of the next revision (`make eco-metal-trial`) ran on
  the stamped release 2.1 layout (0x21 to 0x22, two nets routed again, no
  cell changed), was not streamed to GDS or signed off, and was not run on
  release 2.2.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the document check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks (with
the clock-gating and edge-case testbenches as extra benches), the revision
stage's copy, model, bench and fault run, the unit benches, the unit proofs
against release 1.1 of the five gated units that releases 2.1 and 2.2 leave
unchanged with their fault case, the clock-gating fault runs, the edge-case
testbench on the RTL, on the RTL of the release whose fault each run shows and on copies of the RTL
with one-line faults (where it must fail),
the testbench with the RTL's assertions, each with its fault cases, the flow
through global placement, the floorplan and scan check with its fault
cases, the flow's own fault cases, the equivalence of the placed netlist
with the RTL, the sign-off command's early run on the placed layout, the
outline check, the shift and reset simulations on the placed netlist, and
the fault cases of every own check. It ends with a line `N passed, M
failed`.

`make signoff` builds release 2.3 from the RTL to the filled GDS, stamps
the revision on it, and signs off both configurations one after the other
(`build/signoff/reims_tts/`, then `build/signoff/reims_tts_revision/`), each
at six jobs, with one layout's own checks and the other layout's strict
antenna count beside each run. Then come the drop analysis on each run's
functional workload, the hand-off views of both layouts with their
read-back, the timing summaries (`runs/timing_summary.rst`,
`runs/timing_summary_revision.rst`) and the power tables
(`runs/power_release_2_2.rst`, `runs/power_revision.rst`). A failed check
does not stop the others, and the target fails at the end if any did. The
two sign-off runs no longer go side by side, because two runs in their DRC
took the 48 GB machine to its limit. `scripts/memory_peak.py` samples the
memory in use for the whole target and prints its peak at the end
(`build/signoff/memory.log`). In the run of 2fc279a from an empty build
folder the layout and the stamp took 30 minutes, the release's own checks 7,
its sign-off run 1 h 33 min (5425 s, most of it the kit's DRC) and the
whole target 3 h 28 min; the memory in use peaked at 30.4 GB.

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
| `make fill-space`, `make fill-space-faults` | fill-to-fill spacing of the filled GDS by the kit's filler rules (AFil.b, GFil.c, M1Fil.b to M5Fil.b), and three small layouts that it must reject |
| `make strict-antenna` | the stricter antenna count on the GDS |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make signoff` | all of the above and the sign-off command |
| `make views` | hand-off views of the routed chip: GDS, LEF abstract, Liberty and SPEF at three corners, netlist and the three modes' SDC (`build/views/`; `VIEWS_FROM` names another build folder) |
| `make views-check` | the views read back against the pad table, the netlist and the routed DEF, with every LEF pin clear of obstructions on its own layer |
| `make pads-gds`, `make pads-gds-faults` | the pad table against the GDS (each slot's pad cell, bond pad and label), and edited tables (`tests/cases/pads_gds_faults/`) that it must reject |
| `make views-check-faults` | the view check on edited copies (`tests/cases/view_faults/`), each of which it must reject |
| `make timing-summary` | setup and hold by mode and corner from a sign-off folder (`TIMING_FROM`) into `runs/timing_summary.rst`, checked against the run's report |
| `make timing-summary-faults` | the summary on edited copies of a small sign-off folder (`tests/cases/timing_summary_faults/`), each of which it must reject |
| `make eco-source` | the copy of the sources with the patches of `eco/revision/` applied at `REVISION` (0x23 unless given; `build/eco/revision/`) |
| `make eco-layout` | synthesis of the patched copy, the revision stage on the routed release 2.3 database, its extraction, routed timing, GDS and pictures (`build/eco/revision/`) |
| `make eco-checks`, `make eco-after-signoff` | the own checks on the stamped layout, and after its sign-off run the drop analysis, its views with their read-back, its timing summary, power table and drop maps |
| `make eco-bench`, `make eco-bench-fault`, `make eco-model` | the patched testbench in the simulator, the same on the unstamped RTL (which must fail by the revision check), and the patched model's tests |
| `make eco-metal-trial`, `make eco-metal-trial-faults` | a trial of the next revision change on the stamped layout as a metal-only change (`REVISION` + 1: each changed bit moved to the other tie cell, only those nets routed again), the DEFs compared; and the comparison rejecting a change with new cells and a wrong value |
| `make bench-assert` | every testbench run on the RTL with its assertions evaluated, and the largest first-word latency without contention (`build/bench_assert/`) |
| `make unit-equivalence`, `make unit-equivalence-faults` | each gated unit proved equal to its release 1.1 RTL (`UNIT_EQUIV_UNITS` names some; the repaired units of release 2.1 prove only at ead538f), and a guardian whose gate opens on its count alone (DR-35) rejected |
| `make gate-mutants` | release 2.0's check, run at ead538f: 40 sampled mutants of the gate enables through the locked and the clock-gating testbenches, survivors tried by the unit proof (`build/gate_mutants/`) |
| `make edge-cases`, `make edge-cases-release-fault`, `make edge-cases-faults` | the edge-case testbench with its full sweeps on `rtl/`, each run that shows a release's fault on that release's RTL (2.0 at ead538f, 2.1 at 319c1ed, 2.2 at 8737595), and each one-line fault of `tests/cases/edge_faults/faults.txt` on a copy of `rtl/`, where the run must fail by its own checks (`build/edge_cases/`) |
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
| `rtl/` | SystemVerilog, one module per file; top `reims_tts`, core `tts_core` (release 2.3) |
| `tb/` | the self-checking top-level testbench and unit benches (release 1.1's, locked), the clock-gating testbench and the edge-case testbench |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `eco/revision/` | the revision stage's patches of the RTL, model and testbench, which take `REVISION` |
| `flow/` | floorplan, pads, macros, power grid, scan, placement, clock tree, routing and revision-stage scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations of release 2.3 (`reims_tts.toml`) and its stamped chip (`reims_tts_revision.toml`), the locked limits and the open items |
| `scripts/` | own checks, the power table and the test driver |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs for the model's scenarios and the checks' failure cases |
