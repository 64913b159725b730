Release 2.1: repairs of four faults of release 2.0
===================================================

Release 2.1 is release 2.0's chip with four design faults mended, each with
a test in a testbench of its own that fails on the release 2.0 RTL and
passes on the new one (``tb/edge_cases_tb.sv``, verification plan, Release
2.1 edge-case testbench). The locked testbench, the clock-gating testbench,
the pinout, the pad ring, the die and the flow are release 2.0's. The layout
is built again from the RTL, and the revision stage stamps design revision
0x21 on its routed database. Both sign-off configurations keep the locked
limits and the power goal of at most 50 mW.

Frames that begin after a forced close
--------------------------------------

A reload, a stop or an applied time load closed the guardian in the core
domain at once, and the transmitter saw the close through the two-flop
synchronizer of the window state, 2 to 3 ``ref_clk`` edges later. A frame
waiting at the FIFO head with the old window's tag could start in those
edges. The edge-case run on the release 2.0 RTL:

::

  BENCH FAIL ... point 3 (entry 2 loads 41 cycles after entry 1): port 4 raised TX_EN at S+5629, 3.9 core cycles after the reload at S+5626

The transmitter also counted an early end in the first preamble cycle,
before TX_EN had risen, so a frame that never reached the pad counted in
TX_ABORTS and set its ALARM bit (``stop 4: TX_ABORTS[4] increase
(transmissions ended early at the pad: 0) is 1, expected 0``).

These closes are decisions of the core, so the core now tells the
transmitter first. The schedule engine keeps a ring of 12 prefetched entries
in place of its queue of 5, and flags each destination 12 core cycles
before an entry for it falls due. A stop waits 12 cycles with every
destination flagged, and a held time load is applied only at a cycle start
that it has flagged for 12 cycles. The mover turns the flags into a start
hold for each destination and for every destination of a transfer that the
load will cut, stretched 12 cycles past the load, and a transfer that has
sent no word waits. The hold crosses on a two-flop synchronizer and reaches
the transmitter at least 10 core cycles before the close, against the 80 ns
(9.2 cycles) of the crossing. Early ends now count only where TX_EN was
high. On the new RTL every point of both sweeps passes, for example:

::

  BENCH point 2: entry 2 loads 38 cycles after entry 1, at S+5623; B never raised TX_EN; TX_ABORTS[4] +0, alarm 0
  BENCH point 7: entry 2 loads 52 cycles after entry 1, at S+5637; B on the pad from S+5632, cut after 5 dibits; TX_ABORTS[4] +1, alarm 1

Cut multicast frames
--------------------

The mover sent a cut as an abort word behind the words of the frame that
were already queued for each destination, and the transmitter acted on it
only when it reached the FIFO head. A destination whose window stayed open
sent up to eight more words, or began the cut frame:

::

  BENCH FAIL ... point 1: TX_EN of port 2 fell 137 ref_clk cycles after port 5's, more than 3
  BENCH FAIL ... port 2 raised TX_EN for the cut frame at S+4018, 22.4 core cycles after the cut at S+3996

A cut transfer that has sent words now also toggles a drop request to each
destination, with the frame's window tag and a guard bit that says whether
the destination's own window closes with it. The transmitter ends a frame
with that tag that it is sending, or discards it at the FIFO head, one
``ref_clk`` cycle after the request has crossed, and the abort word that
follows the frame closes the request. The start hold covers the waiting
case as well, because the reload that cuts the transfer is flagged ahead on
every destination of the transfer. On the new RTL port 2's TX_EN falls two
core cycles after port 5's at every point:

::

  BENCH point 1: 1116-byte frame cut 100 cycles after its window opened; TX_EN fell at S+2110 on port 2 (38 dibits) and S+2108 on port 5 (37 dibits)

RX_ER in the preamble
---------------------

The receive MAC left a frame with RX_ER in its preamble or delimiter for the
discard state before its first word, so no end status reached the core and
the frame counted nowhere (``port 1, RX_ER at dibit 0: RX_ERRORS increase is
0, expected 1``). RX_ER seen before the delimiter now joins the frame's
error flag, and such a frame counts once in RX_ERRORS and is not stored.

Slot-table inputs at a core reset
---------------------------------

The configuration engine cleared the write valid bit asynchronously, the
slot table switched the macros' write strobes, address and data from it and
from its rewrite queue combinationally, and the macros run on a clock that
keeps running through reset. A core reset falling in the macros' setup or
hold window could therefore write all three copies alike, at a mixed address
or in part, and the vote would see three equal copies. The edge-case run
judges the cause at the macro pins:

::

  BENCH FAIL ... slot-table macro input A_MEN A_WEN A_ADDR A_DIN changed at 33821.685 ns, between rising edges of A_CLK (last at 33821.250 ns)

The reset controller now makes a copy of the core reset through two more
core-clock flops (``rst_table_n``, bypassed to the pad in test mode). The
slot table, the configuration engine's frame walk and the schedule engine's
state, prefetch counters, stop wait and repair request take it as a
synchronous reset, so every input of the three macros changes only at clock
edges. A record's address, mask and data load in every cycle that waits for
its last word, and the two flags that still come from logic cleared at once
decide only a valid bit. All 20 resets of the run pass on every copy.

Cost
----

Synthesis of the new RTL gave 59,647 cells against 55,009 (the locked limit
is 60,000, and sign-off's own count gave 59,711). The ring of 12 entries and
its flags take most of the 4,600. A first version with a shifting queue of
16 entries and a compare for each slot gave 63,125 cells, over the limit,
and was replaced by the ring with one candidate compare a cycle.

At the floorplan's 52% the repaired cell area gave a core of 2132 um and a die of
2893 um, 8.37 mm2, over the die-area goal of 8.18 mm2. The floorplan now
sizes the core at 53.7%, which keeps release 2.0's core of 2098.1 x 2097.9
um and die of 2859 um with the same pad ring. The target of a square core
at 52% utilization is therefore missed by 1.7 points, and is listed as open
in the README.

Runs to the release
-------------------

The first layout of the repaired RTL (c99a004) met timing with +1.002 ns at
the slow corner after routing. Its sign-off run was stopped when a test of
the clock-gating testbench was extended, and again when the placed
netlist's equivalence run in CI ended without a proof:

::

  Warning: [SV-276] rtl/sched_engine.sv:448: this read of queue_differs can pass the end of [0:11]: simulation gives x there, the netlist any value, another synthesis another one (use 2^n entries, or --undefined)
  [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The ring has 12 slots and 4-bit positions, so reads at the head and at the
candidate were undefined for the four codes above 11, which the design never
reaches but the proof must cover. Those reads now take slot 0 there
(319c1ed), and the placed netlist is proved equal to the RTL.

The layout of 319c1ed placed differently. Setup closed at +0.065 ns at the
slow corner, on a path from a slot-table copy register through the vote to
``entry_differs`` whose long wires the repair left at slews of 1.0 to 1.3 ns,
and global routing had 11 tracks of overflow on 11 gcell edges that detailed
routing resolved. The functional repair round put a hold buffer for
``rmii1_rxd_1`` far from its input pad, and the pad's net then broke the
antenna rule on Metal5:

::

  Net: _000915_
    Layer: Metal5
      Cumulative area ratio:  364.33
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
  Error: eco_revision.tcl, 464 eco: 1 antenna violations after 3 rounds

The repair rounds had no antenna repair, and port nets are dont_touch, which
keeps diodes off them, so the revision stage, which inherits the routed
database, stopped on it. The repair rounds and the revision stage now lift
the guard from the nets in the antenna report while diodes go in
(3e2f801). The route stage built again with that script ends its functional
round with no antenna violation:

::

  route: func eco: 1 antenna violations
  route: func eco: antenna round 1: 0 antenna violations

Metal-only trial of the next revision
-------------------------------------

``make eco-metal-trial`` ran on the stamped release 2.1 layout of the
release run's build, from 0x21 to 0x22. Two nets move to the other tie cell
of their pairs and nothing else changes:

::

  trial: 2 nets to route
  trial: 0 antenna violations
  trial: 0 cells added, removed, resized, moved or turned
  trial: 0 router violations
  metal-only: cells, pins and supply wiring identical; 2 nets rerouted (u_core.u_cfg.design_revision_24, u_core.u_cfg.design_revision_25); revision 0x22 in the tie cells as expected

``make eco-metal-trial-faults`` rejected the start layout against the trial
(``revision 0x21 in the tie cells WRONG``) and the value fault. The trial
was not streamed to GDS or signed off.

Release run of 3e2f801
----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone of 3e2f801, whose
build folder held the synthesis, placement and clock tree of the same inputs
from the run of 319c1ed. The route stage, the stamp and the release's own
checks took 24 minutes, and the release's sign-off run 1 h 43 min:

::

  PASS  slack        57 of 57 items passed, 951 s
  PASS  power        4 of 4 items passed, 1172 s
  PASS  lvs          24 of 24 items passed, 2942 s
  PASS  mutants      2 of 2 items passed, 3802 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 100.0% by the design's own bench alone, which is what binds at a release
  FAIL  drc          3 of 4 items passed, 6228 s
        fail rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (2176.59, 1267.98) in reims_tts, (2176.59, 1267.98) in reims_tts
  SIGNOFF FAIL reims_tts (not signed off): 26 passed; failed: drc; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The two markers lie between a 1 um square of Metal3 fill at (2175.44,
1268.11) to (2176.44, 1269.11) and a bar at (2176.74, 1266.85) to (2181.54,
1267.85), whose corners are 0.30 um across and 0.26 um up, 0.40 um apart.
The fill script fills each tile pattern by pattern and hands the next
pattern the region that stays 0.42 um from the fill placed so far. The
kit's fill call returns that region in two parts, what is left of the
polygons it filled, already clear of the margin, and the polygons that took
no fill at all, whole. A free polygon beside a filled one thus came back
without the margin of the bar, and the square of a later pattern went into
it. The script now takes the margin of the pattern's fill off both parts
(f85744d). ``make fill-space`` applies the kit's filler spacing rules to a
filled GDS in seconds:

.. list-table::
   :header-rows: 1
   :widths: 50, 25, 25

   * - GDS
     - M3Fil.b markers
     - Other filler rules
   * - The run's, filled before the fix
     - 2, the run's two
     - 0
   * - The run's unfilled GDS filled again with the fix (117 s)
     - 0
     - 0

The densities of the filled-again GDS are unchanged to two decimals (Metal3
to Metal5 windows from 28.75% and 26.95%). Its kit DRC was not run; the
release run of 71877ff below filled the layout with the mended script and
passed the kit DRC.

Every other check of the release passed. The routing row is the ``tool:``
row of ``signoff/pending``, tried again with signoff 1.6d: ``top_layer``
still counts the 64 bond pads on TopMetal2. The own checks of the layout
passed: floorplan, outline, signal layers, clock check at 9 mode and corner
pairs (insertion 2.905 ns derated, skew 0.493 ns core, 0.189 ns RMII, 0.490
ns worst shift group, least lock-up margin 12.125 ns at slow), scan, capture
and reset simulations, TopMetal2 spacing, the pad table in the GDS, drop
analysis (functional 0.368% VDD and 0.343% VSS at the measured power, 0.460%
and 0.429% at 1.25 times, shift 0.343% and 0.250%), and the views with
their read-back (0 failures).

.. list-table:: Release 2.0 against the release 2.1 layout
   :header-rows: 1
   :widths: 40, 30, 30

   * - Figure
     - Release 2.0 (72058da)
     - Release 2.1 (3e2f801)
   * - Setup WNS, slow, func
     - +0.987 ns
     - +0.065 ns
   * - Hold WNS, fast
     - +0.099 ns
     - +0.093 ns
   * - Power, sign-off
     - 40.07 mW
     - 40.47 mW
   * - Cells from synthesis (sign-off count)
     - 55,009
     - 59,338
   * - Timed endpoints, excepted
     - 49,456, 24,542
     - 51,703, 24,848
   * - Drop, sign-off, VDD and VSS
     - 0.295%, 0.324%
     - 0.303%, 0.323%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.9%, 97.6%
     - 99.0%, 97.1%

The stamp (28 cells added, 35 nets routed, revision 0x21 in its tie cells)
passed its own checks except the floorplan check, which reads its routed
DEF (58.1% against 53.7% and the +4 points it allows). Its sign-off run
started at 02:01 and was stopped by hand at 02:57, with its kit DRC still
running. By then every other check had passed (``frozen`` 6 of 6,
``slack`` 57 of 57, ``lvs`` 24 of 24, ``mutants`` 86.7% of all, ``rtl``,
``gatesim``, ``power``, ``ir``) and ``routing`` was open on its ``tool:``
row, but ``goals`` and the verdict line were not reached. Its GDS carries
the same fill as the release's, so its DRC would have met the same kind of
fault. The strict antenna counts found 0 markers on both layouts (3751 s and
4220 s). The memory in use peaked at 30.9 GB at 02:23:45, during the
stamp's run beside the release's strict antenna count. No layout with the
mended fill had been signed off by then.

Stamp's floorplan check
-----------------------

The stamp has no placement of its own: the revision stage places its 28
cells into the routed release database. Its floorplan check read the routed
DEF, whose clock tree, routing repairs and hold buffers are not part of the
placed design that the check holds to the utilization target, and so read
58.1% against the band of 53.7% -1/+4 points. The check now counts
utilization from the release's placed DEF when it is given one
(``--placed-def``, 71877ff), and prints the routed figure beside it. On the
files of the run of 3e2f801 the stamp then reads 55.3% and passes; given its
routed DEF as the placed design, the check fails as before.

Release run of 71877ff
----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 71877ff with
an empty build folder. Synthesis, placement, the tree and the routed
database came out identical to the run of 3e2f801 (the same netlist and the
same placed and routed DEFs of the layout and the stamp); the GDS carries
the mended fill. The layout and the stamp took 27 minutes, the release's own
checks 6 minutes, and the release's sign-off run 1 h 32 min:

::

  OPEN  routing      5 of 6 items passed, 965 s
        fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2754.000 1641.000 um, ... [open: tool: ...]
  PASS  slack        57 of 57 items passed, 1184 s
  PASS  power        4 of 4 items passed, 1978 s
  PASS  lvs          24 of 24 items passed, 2533 s
  PASS  mutants      2 of 2 items passed, 3845 s
  PASS  drc          3 of 3 items passed, 5853 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_tx_mbps=603 synth_cells=59338 ... power_mw=40.468 period_ns=8.7 setup_slack_ns=0.065348 hold_slack_ns=0.093445
    timed_endpoints=51703 exceptions=26 excepted_endpoints=24848 max_delays_ns=8.7 multicycles=3
  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` reads not applicable because the clone has no lock beside it;
``signoff run --only lock`` passes in the checkout for both configurations.
Every own check of the layout passed, among them ``make fill-space`` with 0
markers for each of the seven filler rules. The figures of the layout equal
those of the run of 3e2f801 (section Release run of 3e2f801): setup +0.065
ns, hold +0.093 ns, 40.47 mW, the clock check, the drop analysis and the
views with their read-back. The fill densities are Activ 37.05%, GatPoly
15.99% (0.99 points over its 15% minimum, against the project's margin of
one point), and Metal2 to Metal5 windows from 28.05%, 29.53%, 28.75% and
26.95%.

The stamp's sign-off run followed, with the release's strict antenna count
and the stamp's own checks beside it, and ended

::

  PASS  frozen       6 of 6 items passed, 450 s
  PASS  slack        57 of 57 items passed, 458 s
  OPEN  routing      5 of 6 items passed, 1620 s
  PASS  lvs          24 of 24 items passed, 2508 s
  PASS  mutants      2 of 2 items passed, 3326 s
  PASS  drc          3 of 3 items passed, 5819 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 110 s
  figures: bench_tx_mbps=603 synth_cells=59469 ... power_mw=40.468 period_ns=8.7 setup_slack_ns=0.065348 hold_slack_ns=0.093459
  SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

Every own check of the stamped layout passed, the floorplan check at 55.3%
from the release's placed DEF (58.1% in its routed DEF, printed beside).
After the run, its drop analysis (0.368% and 0.343% functional, 0.343% and
0.250% in shift), its views with their read-back (0 failures), its timing
summary (``timing_summary_revision.rst``: setup +0.065 ns on the same vote
path, hold +0.093 ns) and its power table (``power_revision.rst``, 40.47
mW) passed. The strict antenna counts found 0 markers on both layouts
(3736 s and 4387 s). The whole target took 3 h 47 min, and the memory in
use peaked at 31.7 GB at 05:56:34, during the stamp's run beside the
release's strict antenna count.

Release 2.1 thus ends as releases 1.0, 1.1 and 2.0's layout did: ``SIGNOFF
OPEN`` in both configurations, with only the ``tool:`` routing row open.
