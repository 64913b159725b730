====
Runs
====

Every run that decided something, with the commit whose files it ran. Timing
is at the slow corner (1.08 V, 125 C) with 5% derates early and late and
0.26 ns of setup uncertainty at 8.70 ns. Before the clock tree, clocks are
ideal, so the hold column there only shows what repair after the tree must
fix. Overflow counts gcell edges over capacity in a global route, DRC counts
the router's markers, and area is placed standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 16, 9, 17, 9, 8, 12, 9, 7, 13

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - ``synthesis.rst``, first synthesis
     - 3291aff
     - synthesis, 61,901 cells
     - +0.03 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 1.040
   * - ``placement.rst``, first netlist
     - 383d195
     - trial global route
     - +1.126
     - 0
     - -0.493 (ideal)
     - 5
     - not run
     - 1.27
   * - ``placement.rst``, sign-off views
     - cdacb10
     - trial global route
     - +0.757
     - 0
     - -0.492 (ideal)
     - 12
     - not run
     - 1.28
   * - ``clock_tree.rst`` and ``routing.rst``, first pass
     - 215886d
     - routed, filled GDS
     - +0.555 (func), -5.027 (shift)
     - 0 (func), -17.4 (shift)
     - +0.209 slow, +0.081 fast (func)
     - 0
     - 0
     - 1.299
   * - ``clock_tree.rst`` and ``routing.rst``, second pass
     - 41eb3cd
     - routed, filled GDS
     - +1.032 (func), +0.311 (capture), +0.670 (shift)
     - 0
     - +0.054 fast (worst mode)
     - 0
     - 0
     - 1.308
   * - ``synthesis.rst``, RTL clock gates
     - 56cf3f1
     - synthesis, 55,655 cells
     - +0.04 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 1.015
   * - ``signoff_second.rst``, first full pass
     - 7e134b2
     - routed, filled GDS, whole sign-off run
     - +1.075 (func), +0.137 (capture), +0.513 (shift)
     - 0
     - +0.076 fast (worst mode)
     - 0
     - 0
     - 1.312
   * - ``closure.rst``, closure pass
     - b974144
     - routed, filled GDS, whole sign-off run
     - +0.994 (func), +0.863 (capture), +0.863 (shift)
     - 0
     - +0.050 fast (capture)
     - 5 tracks on 5 edges
     - 0
     - 1.314
   * - ``signoff_closure.rst``, clean-clone whole run
     - ed481ad
     - routed, filled GDS, whole sign-off run
     - +0.994 (func), +0.863 (capture), +0.863 (shift)
     - 0
     - +0.050 fast (capture)
     - 5 tracks on 5 edges
     - 0
     - 1.319
   * - ``release.rst``, release 1.0, clean-clone whole run
     - a31df8b
     - routed, filled GDS, whole sign-off run
     - +1.083 (func), +1.083 (capture), +2.378 (shift)
     - 0
     - +0.048 fast (func and capture)
     - 3 tracks on 3 edges
     - 0
     - 1.322
   * - ``eco_revision.rst``, release 1.1, ECO on release 1.0, clean-clone
       whole run of both releases
     - ea76604
     - ECO routed, filled GDS, whole sign-off run
     - +1.083 (func), +1.083 (capture), +2.378 (shift)
     - 0
     - +0.048 fast (func and capture)
     - not run (incremental route of 33 nets)
     - 0
     - 1.322
   * - ``eco_revision.rst``, release 1.1, clean-clone whole run in the
       new order of ``make signoff``
     - 0ee78d7
     - the same layouts, byte for byte, whole sign-off run
     - +1.083 (func), +1.083 (capture), +2.378 (shift)
     - 0
     - +0.048 fast (func and capture)
     - not run (incremental route of 33 nets)
     - 0
     - 1.322
   * - ``eco_revision.rst``, metal-only revision trial (0x12) on the
       release 1.1 layout
     - 22eda81
     - incremental route of 2 nets, no GDS, no sign-off run
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.322
   * - ``release_2_0.rst``, first gated layout (partial RTL), power
       and timing checks only
     - 89cc4c1
     - routed, sign-off ``--only power,slack,clocks,electrical``
     - +1.030
     - 0
     - -0.031 (fast)
     - 1
     - 0
     - 1.342
   * - ``release_2_0.rst``, release 2.0, first clean-clone run, stopped
       in its sign-off run after the clock check failed on skew
     - ecc7a12
     - routed, filled GDS, own checks
     - +0.964
     - 0
     - +0.057 (shift, fast)
     - 3
     - 0
     - 1.345
   * - ``release_2_0.rst``, release 2.0, clean-clone whole run
     - 72058da
     - sign-off OPEN (routing only), 40.07 mW
     - +0.987
     - 0
     - +0.098 (shift, fast)
     - 6
     - 0
     - 1.350
   * - ``release_2_0.rst``, stamped chip (revision 0x20), stamp rebuilt
       on that layout after the fanout fix
     - dfd27e9
     - sign-off FAIL on mutants alone (25 of 30 without the clock-gating testbench), 40.07 mW
     - +0.637
     - 0
     - +0.098 (shift, fast)
     - 6
     - 0
     - 1.350
   * - ``release_2_1.rst``, first layout of the repaired RTL, stopped in
       its sign-off run for a testbench change and an equivalence fault
     - c99a004
     - routed, filled GDS, stamp
     - +1.002
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - not read
   * - ``release_2_1.rst``, layout with the defined ring reads, stopped
       at the revision stage on an antenna violation
     - 319c1ed
     - routed, filled GDS
     - +0.065
     - 0
     - +0.093 (fast)
     - 11
     - 0
     - 1.450
   * - ``release_2_1.rst``, release 2.1 run, route stage again with the
       antenna rounds
     - 3e2f801
     - sign-off FAIL on drc alone (2 fill markers), 40.47 mW
     - +0.065
     - 0
     - +0.093 (fast)
     - 11
     - 0 (router), 2 (kit, fill)
     - 1.450
   * - ``release_2_1.rst``, release 2.1 run from an empty build folder,
       layout and stamp
     - 71877ff
     - sign-off OPEN on the ``tool:`` routing row alone, 40.47 mW; the stamp the same, ``frozen`` 6 of 6
     - +0.065
     - 0
     - +0.093 (fast)
     - 11
     - 0 (router), 0 (kit)
     - 1.450
   * - ``release_2_2.rst``, layout of the mended RTL at 53.7%, stopped
       in its sign-off run with the die over its goal
     - 2728ac6
     - routed, filled GDS, stamp; die 8.214 mm2
     - +0.997
     - 0
     - +0.049 (flow, capture)
     - 1
     - 0 (router)
     - not read
   * - ``release_2_2.rst``, release 2.2 run from an empty build folder,
       layout and stamp at 54.1%
     - 2fc279a
     - sign-off OPEN on the ``tool:`` routing row alone, 41.07 mW
     - +0.777
     - 0
     - +0.064 (fast)
     - 4
     - 0 (router), 0 (kit)
     - 1.482
   * - ``release_2_3.rst``, layout of the mended engine at 54.7%, flow
       only, die over its goal
     - ccf80a0
     - routed; die 2862 um, 8.19 mm2
     - +0.513
     - 0
     - +0.045 (flow, func)
     - 4
     - 0 (router)
     - 1.519
   * - ``release_2_3.rst``, the same at 55.0%, flow only
     - c957f92
     - routed
     - +0.689
     - 0
     - +0.059 (flow, func)
     - 10
     - 0 (router)
     - 1.520
   * - ``release_2_3.rst``, release run of the mend, clock-leaf stage
       in the flow, stopped after routing
     - b246c5e
     - routed; setup missed
     - -0.420
     - -0.704
     - +0.101 (flow, fast)
     - 2
     - 0 (router)
     - 1.561
   * - ``release_2_3.rst``, release 2.3 run from an empty build folder,
       layout and stamp at 55.7%
     - 6db44aa
     - sign-off OPEN on the ``tool:`` routing row alone, 42.45 mW; the
       stamp's sign-off unfinished
     - +0.490
     - 0
     - +0.099 (fast)
     - 1
     - 0 (router), 0 (kit)
     - 1.555
   * - this table, clean-clone CI run
     - ed78d07
     - trial global route
     - +1.028
     - 0
     - -0.476 (ideal)
     - 0
     - not run
     - 1.259

The first routed pass (215886d) ran on the netlist of 12d432b, from before
the RTL placed its own clock gates; the second (41eb3cd) rebuilt the chain
from a clean synthesis of the current RTL. The last row is the placement that CI makes
from a clean clone, timed with ``make timing`` in the same clone; its
trial global route had no overflow (the grid's rail vias had been narrowed
for routing in 215886d).

The first full pass (7e134b2) rebuilt every level after the slot-table fix
of DR-21 and the scan-out stage's move to the RMII clock. Along the way the
clock stage's report, the routed timing and the kit's DRC deck each called
for a change, and the chain was built again from the stage that changed;
``signoff_second.rst`` lists them. Its timing columns are the flow's own
routed timing after the routed ECO; sign-off's figures are in that record.

The closure pass (b974144) rebuilt every level after shift moved to
``scan_clk`` alone, with the hand-on stages, the quiet outputs and the
longer stagger step. Its timing columns are the flow's routed timing, which
now reads the same figures as sign-off in every mode and corner
(``closure.rst``).

Release 1.0 (a31df8b) rebuilt every level after the power grid took one
more TopMetal1 strap over the east banks' supply pins (DR-25). Its timing
columns are sign-off's, which the flow's routed timing matched; the
comparison with the closure run is in ``release.rst``.

Release 1.1 (ea76604) is an ECO on the routed release 1.0 database, which
the same run rebuilt bit for bit. Its timing columns are sign-off's. Every
worst slack is release 1.0's at the slow corner and within 0.2 ps of it at
the typical and fast corners (``eco_revision.rst``). The run of 0ee78d7
repeated it in the new order of ``make signoff``, with the strict antenna
counts after both sign-off runs, and gave the same layouts and figures.

Release 2.0 (72058da) rebuilt every level from the clock-gated RTL with the
tree balance that takes the gate trees in. Its timing columns are
sign-off's, and its area column is the routed standard-cell area without
fill. The stamped chip (dfd27e9) is the revision stage on that database,
built again after the first run's stamp failed the fanout limit; the rest
of that run stood (``release_2_0.rst``).

Release 2.1 (3e2f801) rebuilt every level from the repaired RTL with the
floorplan at 53.7% utilization. Its timing columns are the flow's routed
timing, which sign-off's slack check read as the same worst slacks, and the
DRC column counts the router's markers and, for the last two rows, the kit
deck's markers: two fill markers in the run of 3e2f801, none after the fill
was mended (71877ff, whose layout is otherwise identical). The first two
rows' layouts were built from the RTL of their commits and stopped as the
record describes (``release_2_1.rst``).

Release 2.2 (2fc279a) rebuilt every level from the mended RTL with the
floorplan at 54.1% utilization, after the run of 2728ac6 at 53.7% gave a
die of 8.214 mm2. Its timing columns are sign-off's, and the first row's
are the flow's routed timing after the routing repair. The overflow column
counts gcell edges (5 tracks on 4 edges in the release run)
(``release_2_2.rst``).

Release 2.3's engine was laid out by the flow alone, at 54.7% and 55.0%
utilization, before its release run; the timing columns are the flow's
routed timing after the func repair round (``release_2_3.rst``). Its
release run of b246c5e missed setup at routing and was stopped; the run of
6db44aa has sign-off's timing columns and the routed standard-cell area
without fill, and the overflow column counts gcell edges (2 tracks on 1
edge).
