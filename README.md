# Reims-TTS

Reims-TTS is an eight-port time-triggered Ethernet switch with a bus guardian
on every port, built as one flat chip in IHP SG13G2 at 115 MHz. Each port is
RMII at 100 Mb/s. A received frame is checked and stored in its port's own
SRAM ring, and it leaves only inside the transmit windows of a slot table that
is kept in three voted SRAM copies. Configuration and status travel in-band,
as frames to a reserved address. The chip has full scan with a staggered
shift clock, eleven SRAMs and an 84-pad ring.

![Routed layout with seal ring and fill, commit 41eb3cd](runs/layout.png)

The routed layout of commit 41eb3cd (`runs/routing.rst`); the placed design
that CI builds is pictured in `runs/placement.png`.

## Targets and results

The chip is not signed off: the milestone reached is the placed design, with
a routed pass to GDS behind it that the sign-off command has not yet judged. Figures name the commit whose files made
them (`git show COMMIT`) and the record under `runs/`.

| Target (specification) | Measured | Commit, record |
|---|---|---|
| Core clock 8.70 ns at the slow corner, 5% OCV, 0.26 ns uncertainty; placed WNS no worse than -0.44 ns | placed WNS +1.028 ns, TNS 0 | ed78d07, `runs/index.rst` |
| Setup after routing, slow corner, all modes (the flow's own timing) | func +1.032 ns, capture +0.311 ns, shift +0.670 ns, TNS 0 | 41eb3cd, `runs/routing.rst` |
| Hold with 50 ps uncertainty, fast corner | func +0.064 ns, capture +0.063 ns, shift +0.054 ns | 41eb3cd, `runs/routing.rst` |
| Core clock insertion at most 3.5 ns | 3.370 ns with derates (3.210 ns without) | 41eb3cd, `runs/clock_tree.rst` |
| Skew at most 0.7 ns per domain and shift group | register spread 0.277 ns core, 0.186 ns RMII, 0.251 ns in the worst shift group | 41eb3cd, `runs/clock_tree.rst` |
| Clock-pin slew at most 150 ps at typical | 128 ps | 41eb3cd, `runs/clock_tree.rst` |
| About 30,000 cells | **55,655** standard cells (53,517 logic) at `DESC_PER_PORT` = 2 | 56cf3f1, `runs/synthesis.rst` |
| Square core at 52% utilization | core 2094.2 x 2094.1 um, 52.1% at the floorplan, 53.5% placed; die 2855 um | ed78d07 |
| Eight chains within 5%, no group over 30% | 1554 to 1564 registers a chain, two chains a group | ed78d07 |
| Global route without overflow | 0 edges; router, antenna markers 0 | 41eb3cd |
| Sustained throughput at least 600 Mb/s | 603 Mb/s (`FIGURE tx_mbps 603`) | ed78d07 |
| Mutants 85% of 30 and 70% of 20 in control | 28 of 30, 18 of 20 | ed78d07 |
| Coverage 90% of lines and branches | 98.7% lines, 97.4% branches | 1a18cab (testbench run) |
| Placed netlist equal to the RTL | equivalent | ed78d07 |
| Stagger at least 2 ns at the flops | not measured yet | |
| Static IR drop 1.6% functional, 2% shift | 0.41% VDD, 0.47% VSS functional; shift not run | 41eb3cd, `runs/signoff_first.rst` |
| DRC and LVS of the GDS (seal ring, metal fill) | the kit's decks not run to the end | 41eb3cd |

## What is closed and what is open

Closed at this milestone: the specification (`doc/`), the reference model,
the full RTL with every review fix (DR-1 to DR-20 in
`doc/design_review.rst`), the twelve-run testbench with its mutants, the
constraints for the three modes, synthesis with counts by unit, and the flow
through global placement on the designed floorplan, with the checks that CI
runs on every landing.

Open, and listed with their figures in `signoff/pending` or the records:

* The design holds 55,655 standard cells against the specification's
  30,000. The descriptor count moves it by about 1,600 cells a step, and
  we keep 2 descriptors per port (`runs/synthesis.rst` gives the reasons).
* Core clock insertion leaves 0.13 ns against its 3.5 ns limit, behind the
  late transmit-FIFO clock gates.
* The capture-mode multicycle on the RMII output pads rests on the
  tester's strobe and has no proof or testbench assertion yet.
* The first whole `signoff run` on the routed design (`runs/signoff_first.rst`)
  passed slack in every mode and corner, clocks, power, grid, macros and IR
  (0.41% on VDD, 0.47% on VSS), and failed crossings, electrical, gatesim,
  sdc, equiv and routing; it ended before rtl, drc and lvs. Each miss is a
  row of `signoff/pending`.
* Not run yet: the stagger and skew script, the scan shift simulation on the
  final netlist, the shift-mode IR map, and the kit's DRC and LVS decks.
* Mutant survivors that the testbench does not reach are listed in
  `doc/verification.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the document check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through
global placement, the floorplan and scan check with its fault cases, the
flow's own fault cases, the equivalence of the placed
netlist with the RTL, and the sign-off command's early run on the placed
layout. It ends with a line `N passed, M failed`.

| target | what it makes |
|---|---|
| `make synth` | synthesized netlist and cell counts by unit (`build/synth/`) |
| `make floorplan` | pad ring, macros and power grid (`build/floorplan/`) |
| `make place` | scan insertion, global placement, chain stitching, placed DEF and netlist (`build/place/`) |
| `make timing` | placed timing at the slow corner and a trial global route |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make image` | the layout picture |

`build/` is a link to a folder outside the checkout in development; CI and
release runs start from an empty one.

## Tools

The project needs the installed `signoff` command, which is the sign-off: only
its `SIGNOFF PASS` counts. Synthesis, layout, simulation and equivalence run
on the tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which one runs each step. Verilator runs the testbench, as
sign-off does. Python 3 with pytest and docutils runs the model's tests and
the document check.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`specification.rst`), pins and registers (`interface.rst`), review table (`design_review.rst`), verification plan (`verification.rst`), pinout (`pads.csv`) |
| `rtl/` | SystemVerilog, one module per file; top `reims_tts`, core `tts_core` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | floorplan, pads, macros, power grid, scan and placement scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | own checks and the test driver |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs for the model's scenarios and the checks' failure cases |
