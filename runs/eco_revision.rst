Release 1.1: the design revision as an ECO
===========================================

Release 1.1 puts the design revision (0x11) into bits 31:24 of reply word
4. The change is made as an ECO on the routed release 1.0 database, which
make still builds from the frozen sources. Its RTL, model, testbench and
constraint changes are patches in ``eco/revision/``, applied to a copy under
``build/eco/revision/``, and ``signoff/reims_tts_revision.toml`` signs the
ECO off under the same locked limits, with a ``[frozen]`` table whose start
is the release 1.0 database.

The logic
---------

Release 1.0 has no spare cells, and synthesis of the patched RTL gives a
new netlist whose gate names match nothing in the layout, so the ECO script
builds the change from the RTL difference. In release 1.0 word 4 has zeros in
bits 31:24, so the D input of each of the eight word register bits is zero
whenever word 4 is built. A ``sg13g2_mux2_1`` in front of each D pin passes
the revision bit while word 4 is built and the old D net otherwise, which
gives the new function exactly, whatever the revision value. Word 4 is
built on the step of ``reply_index`` from 3 to 4. While ``reply_index`` is 3
its next value can only be 0 (a configuration check), 3 (word not taken)
or 4, so the select is ``reply_index == 3`` and bit 2 of the index's next
value: one ``sg13g2_nor4_1`` and one ``sg13g2_and4_1`` on existing nets.
Each revision bit is driven by a tie cell of its value, with one of the
other value beside it, so that a later revision is a metal-only change.
That makes 26 cells, against a copy of the synthesized cones, which would
have brought in the whole word multiplexer and the reply CRC.

The sign-off command proves the ECO netlist equal to the patched RTL
(``rtl``) and to the synthesis of the patched RTL (``equiv``).

Placement and routing
---------------------

``flow/eco_revision.tcl`` reads the routed release 1.0 DEF, fixes every
start cell, makes the new cells and nets, and puts each new cell on a run of
adjacent fill cells of exactly its width, so only those fill cells are
removed and no gap is left. It then removes the wires of the 15 nets whose
pins changed and routes them with the 18 new nets, in an incremental global
route and a detailed route that took 3 s.

The first placement took the run nearest to each cell's loads. The router
then also moved short Metal2 and Metal3 pieces of 13 neighbouring nets,
one of them a clock leaf net, by a track or two to reach the new pins.
The sign-off ``frozen`` check passed, but counted 46 nets rerouted:

::

  figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

A Metal2 wire over a new cell's pin leaves no way into that pin without
moving the wire. The script now reads the Metal2 wires over the rows near
the reply registers and charges a site 200 um of distance for each wire
that crosses one of the cell's signal pins, widened by the Metal2 spacing.
The cells then moved 30 to 130 um from their registers, and only the 33
intended nets changed:

.. list-table::
   :header-rows: 1
   :widths: 40, 30, 30

   * - Figure
     - Nearest fill runs
     - Pins clear of Metal2
   * - New cells (own count)
     - 26
     - 26
   * - Fill cells removed
     - 27
     - 27
   * - Nets with changed wires
     - 46 (13 neighbours)
     - 33 (none)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Worst setup slack into ``reply_data[31:24]``, slow
     - not measured
     - +1.190 ns (release 1.0: +1.610 ns)

The sign-off command counts 18 cells added, because it leaves out the
eight spare tie cells, whose outputs are open, and it does not count fill
cells as start cells. A ``frozen.except`` entry naming the removed fill
cells fails as matching no change, so the table lists none, and the ECO's
own change list (``build/eco/revision/route/eco_changes.txt``) names them.

The flow's own timing session (``make eco-layout``, flow extraction, slow
corner) reads the worst setup slack into bits 31:24 of the reply word 1.190
ns, 0.42 ns less than in release 1.0, from the multiplexer and its wires.
Hold into those bits improves, and the design's worst slacks in every mode
and corner are those of release 1.0.

Constraints
-----------

The exception table in the specification (Timing budgets, Timing
exceptions) found two exceptions that cover more than their reason. The
constraints patch of release 1.1 narrows both. The first attempt limited the
capture mode's reset bound to the clear pins and gave the FIFO hold logic a
second pair of exceptions ``-to [all_registers -data_pins]``, but the
sign-off command counted 6,400 endpoints for that pair: the data pins
include the clear pins. Taking the D pins by name gave 3,313 endpoints for
the clear pins and 3,087 for the hold logic (2,967 D pins and 120 gate
enables), as the table has them, with every slack unchanged.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of
ea76604 with an empty build folder: the release 1.0 flow with six threads,
the ECO on its routed database, then both sign-off configurations side by
side with five jobs each, while the own checks of each layout ran. The
release 1.0 flow gave the same routed DEF, byte for byte, as the release
run of a31df8b, and the ECO gave the same DEF as the development build of
the same scripts. The verdict lines:

::

  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The clone's folder had no locked files beside it, so ``lock`` had nothing
to compare there. ``signoff run --only lock`` in the checkout passes for both
configurations (2 of 2 and 1 of 1 items). The open row of each is the
``tool:`` routing row of ``signoff/pending``: the command counts the 64
bond pads on TopMetal2 as signal nets above Metal5, and
``make check-signal-layers`` finds no signal wire above Metal5 on either
layout. Release 1.0's figures in this run equal those of the release run of
a31df8b, the bench's simulation time aside. The check lines of
``reims_tts_revision`` (time in seconds from the start):

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  placement    3 of 3 items passed, 88 s
  PASS  bench        17 of 17 items passed, 93 s
  PASS  antenna      1 of 1 items passed, 120 s
  PASS  grid         11 of 11 items passed, 192 s
  PASS  equiv        6 of 6 items passed, 268 s
  PASS  coverage     3 of 3 items passed, 324 s
  PASS  frozen       6 of 6 items passed, 387 s
  PASS  parasitics   3 of 3 items passed, 429 s
  PASS  electrical   28 of 28 items passed, 431 s
  PASS  slack        57 of 57 items passed, 439 s
  PASS  corners      15 of 15 items passed, 442 s
  PASS  macros       11 of 11 items passed, 712 s
  OPEN  routing      5 of 6 items passed, 957 s
  PASS  clocks       12 of 12 items passed, 975 s
  PASS  exceptions   3 of 3 items passed, 976 s
  PASS  sdc          31 of 31 items passed, 976 s
  PASS  constrained  26 of 26 items passed, 977 s
  PASS  crossings    10 of 10 items passed, 1034 s
  PASS  power        4 of 4 items passed, 1105 s
  PASS  ir           2 of 2 items passed, 2004 s
  PASS  lvs          24 of 24 items passed, 2570 s
  PASS  rtl          6 of 6 items passed, 2858 s
  PASS  gatesim      24 of 24 items passed, 3330 s
  PASS  mutants      2 of 2 items passed, 3688 s
  PASS  drc          3 of 3 items passed, 6886 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 39 s
  figures: bench_tx_mbps=603 synth_cells=55688 die_area_um2=8.1739e+06 core_area_um2=4.4016e+06 cell_area_um2=1.3223e+06 wire_length_um=4.4999e+06 power_mw=62.692 period_ns=8.7 setup_slack_ns=1.0828 hold_slack_ns=0.047817 timed_endpoints=49092 exceptions=26 excepted_endpoints=24244 max_delays_ns=8.7 multicycles=3

Lines of the report for the ECO's own targets and the proofs:

::

  frozen ports, pins, pin_order, outline, placement, clock_tree  pass 0 changes
  frozen figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33
  goals cells_added pass 18 (at most 32)
  goals cells_moved pass 0 (at most 0)
  goals cells_resized pass 0 (at most 0)
  faults release_rtl pass caught by bench:run/test=workload: BENCH FAIL at 1436.393 us: reply word 4: design revision 0x00, expected 0x11, ...
  rtl registers pass 12523 of 12523 registers' next states proved equal to the RTL
  equiv registers pass 12547 of 12547 registers' next states proved equal to the synthesised netlist
  lvs top/reims_tts pass compared 238218 instances, 68221 nets and 68 ports
  ir drop/VDD pass 0.36958 % (at most 1.6), 4.43 mV at _044095_ (1428.47, 1433.01)
  ir drop/VSS pass 0.44275 % (at most 1.6), 5.31 mV at _044094_ (1398.72, 1436.69)
  mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  mutants control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The own checks on the ECO layout, in the order that ``make signoff`` ran
them, all passed:

::

  check_floorplan: pass          (routed DEF, 54.8% utilization, chains 1565 to 1571 registers)
  check_outline: pass
  signal layers: 68207 nets, 68145 with wires, 0 above Metal5
  clock check: PASS, 9 reports
  scan: PASS
  capture: PASS
  reset: PASS
  tm2 spacing: pass
  strict_antenna: 0 markers, worst metal ratio 0.0, 0 beyond what may stand (Ant.b up to 220)
  check_pads_gds: pass           (84 pad cells, 84 bond pads and 84 labels)
  check_ir: func pass            (0.344% VDD, 0.313% VSS; 0.431% and 0.391% at 1.25 times)
  check_ir: shift pass           (0.284% VDD, 0.207% VSS)
  views: 0 failures              (LEF 64 signal ports and 4 supplies, netlist 67778 cells, Liberty 68 pins at each corner)
  timing summary: 9 mode and corner pairs, setup WNS +1.083 ns, hold WNS +0.048 ns

The views of release 1.1 (``build/eco/revision/views/``) come from the ECO
layout and carry its patched constraints. The timing summary is
``runs/timing_summary_revision.rst``. The whole run took 2 h 30 min.

Release 1.0's own checks in the same run passed as in its release run, but
for one: its strict antenna count was stopped by the kernel at 15:30, out
of memory, while both sign-off runs were in their DRC and LVS with about
11 GB each in the command's own processes. That count had been marked as
the process to stop first, so that no sign-off run would be lost, and it ran
again on the same GDS once memory allowed (``make strict-antenna`` in the
clone): 0 markers, worst metal ratio 0.0, in 3530 s. ``make signoff``
therefore ended with its failure status, and every check it runs has now
passed on this build. Left as it was, the next such run could lose a
sign-off run instead, the largest process, so ``make signoff`` now starts
both strict antenna counts only after both sign-off runs have ended.

Whole run in the new order
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean clone of
0ee78d7, which differs from ea76604 only in that order and in records, with
an empty build folder. It ended with status 0 after 3 h 32 min. Release 1.0's
routed DEF was again byte for byte that of a31df8b, and the ECO's routed DEF
byte for byte that of the run of ea76604. The verdict lines and every
figure of both reports equal those above:

::

  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record
  frozen figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33
  goals cells_added pass 18 (at most 32)
  faults release_rtl pass caught by bench:run/test=workload: BENCH FAIL at 1436.393 us: reply word 4: design revision 0x00, expected 0x11, ...

The sign-off runs took 1 h 41 min (``reims_tts``) and 2 h 1 min
(``reims_tts_revision``, which also runs its fault), with the machine's
memory use up to 39 GB of 48 while both were in their DRC. The own checks
passed on both layouts, and the strict antenna counts after the runs:

::

  strict_antenna: the deck took 4018 s
  strict_antenna: 0 markers, worst metal ratio 0.0, 0 beyond what may stand (Ant.b up to 220)
  === revision: strict-antenna
  strict_antenna: the deck took 3956 s
  strict_antenna: 0 markers, worst metal ratio 0.0, 0 beyond what may stand (Ant.b up to 220)

The routing check was also run on its own (``--only routing``) on the
release 1.0 layout with signoff 1.6d, to try the ``tool:`` row again: it
still fails ``top_layer`` on the 64 bond pads on TopMetal2, with the other
five items (opens, shorts, rules, inside, top supply layer) passing.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46, 27, 27

   * - Figure (sign-off unless noted)
     - Release 1.0
     - Release 1.1
   * - Synthesized cells (reference netlist)
     - 55,621
     - 55,688
   * - Placed cells
     - 67,657
     - 67,683
   * - Cell area
     - 1,322,004 um2
     - 1,322,291 um2
   * - Wire length, vias
     - 4,497,909 um, 552,295
     - 4,499,894 um, 552,482
   * - Setup WNS, slow: func, capture, shift
     - +1.083, +1.083, +2.378 ns
     - the same
   * - Hold WNS, fast: func, capture, shift
     - +0.048, +0.048, +0.082 ns
     - the same
   * - Setup WNS, typical and fast (largest change)
     -
     - within 0.2 ps
   * - Timed endpoints, exceptions, excepted endpoints
     - 49,094, 24, 24,248
     - 49,092, 26, 24,244
   * - Power (typical), clock power
     - 62.691 mW, 17.008 mW
     - 62.692 mW, 17.009 mW
   * - Drop VDD, VSS (sign-off, at the measured power)
     - 0.370%, 0.443%
     - the same
   * - Own drop, func and shift, VDD and VSS
     - 0.344/0.313%, 0.284/0.207%
     - the same
   * - Bench, coverage lines and branches, mutants
     - 603 Mb/s, 99.0/98.0%, 28 of 30 and 20 of 20
     - the same
   * - DRC, LVS
     - 0, 24 of 24
     - 0, 24 of 24 (238,218 instances)

The exceptions changed because release 1.1 narrows two of them (section
Constraints above). The two endpoints no longer timed are the bond-pad pins
of the reset pads, which the capture bound from the reset pads covered.

Not checked
-----------

The capture and chain simulations on the ECO netlist are zero-delay, as for
release 1.0. The eight spare tie cells are not counted by the sign-off
command's ``frozen`` check, so the goal of at most 32 added cells rests on
its count of 18 and on the ECO's own count of 26. The metal-only change of a
later revision was tried on the development build only (below); its layout
was not streamed to GDS nor judged by the sign-off command.

Metal-only revision trial
-------------------------

``make eco-metal-trial`` (``flow/eco_revision_metal.tcl``) tries the next
revision change on the routed release 1.1 database as a metal-only change.
With revision 0x12 two bits change: ``design_revision_24`` moves from
``revision_tie_high_24`` to ``revision_tie_low_24``, and
``design_revision_25`` from ``revision_tie_low_25`` to
``revision_tie_high_25``. Every cell is held fixed, the two nets lose their
wires and are routed again in an incremental global route and a detailed
route, and the database is written under ``build/eco/revision_metal/``. On
the clean clone's build of 0ee78d7, after its whole run, the router's
session reported (the development build gave the same DEF, byte for byte):

::

  trial: 238218 cells before the change
  trial: 2 nets to route
  trial: 0 antenna violations
  trial: 0 cells added, removed, resized, moved or turned
  trial: 0 router violations

``scripts/check_metal_only.py`` then compares the two DEFs outside the
router: everything before and after the nets section (rows, cells with
their places and orientations, pins, supply wiring, groups with their
members in any order) must be equal, no net may be added or removed, only
``design_revision_<n>`` nets may have changed, and the new netlist must
drive each bit from the tie cell of the new value:

::

  metal-only: cells, pins and supply wiring identical; 2 nets rerouted (u_core.u_cfg.design_revision_24, u_core.u_cfg.design_revision_25); revision 0x12 in the tie cells as expected

``make eco-metal-trial-faults`` shows the comparison failing on release
1.0 against the ECO (cells added, 15 other nets rerouted) and on the trial
judged against the value 0x11 (both changed bits driven by the wrong tie
cell). The trial is not a release: it changes no patch, and neither its
GDS nor a sign-off run of it was made.
