Release 2.2: entries with an empty mask no longer hold the transmitters
=======================================================================

Release 2.2 is release 2.1's chip with one design fault mended, brought in
by the start hold that release 2.1 added for closes ahead of the
transmitter. The edge-case testbench has a run of its own for it that fails
on the release 2.1 RTL and passes on the new one (``empty_mask_run``,
verification plan, Edge-case testbench). The locked testbench, the
clock-gating testbench, the pinout, the pad ring, the die and the flow are
release 2.1's. The layout is built again from the RTL, and the revision
stage stamps design revision 0x22 on its routed database. Both sign-off
configurations keep the locked limits and the power goal of at most 50 mW.

The fault
---------

The schedule engine flagged every destination while all 12 entries of its
ring and the reads in flight fell due within 12 cycles, because it could not
see whether the next entry reloads one. The mover then held every
transmitter from starting and every transfer that had not issued a word.
Entries with an empty mask load nothing and close nothing, but they filled
that view, so a run of them held every port for as long as the run lasted,
plus the 12-cycle stretch. Entry 0 sends a 95-byte frame from port 1 to port
2 in a window of WIRE(95) + 53 cycles, which a lone entry fills exactly, and
N entries with an empty mask follow it one a core cycle. On the release 2.1
RTL:

::

  BENCH FAIL at 1160.633 us: point 3 (12 empty entries, 95 bytes): TX_EN of port 2 rose 35.8 core cycles after the load, 13.8 later than for the lone entry, so the first word missed its 10 cycles or the start was held back
  BENCH FAIL at 1160.633 us: point 4 (80 empty entries, 95 bytes): port 2 ended the frame early after 89 of its 95 bytes, TX_EN high from S+2103 to S+3002
  BENCH FAIL at 1160.633 us: point 4 (80 empty entries, 95 bytes): TX_EN of port 2 rose at S+2103, 60.4 core cycles after the estimated start at S+2043
  BENCH point 4: 80 empty entries, 95-byte frame in a window of 1006 cycles; TX_EN rose at S+2103, 102.4 core cycles after the load, for 391 dibits; TX_ABORTS[2] +1, alarm 1

With 8 entries the frame left whole on time. A probe bound into the mover
outside the committed benches read the first word 8 cycles after the load
for the lone entry, and 10, 19, 20, 27, 47, 87 and 207 cycles after it for
runs of 8, 12, 13, 20, 40, 80 and 200 entries. The RTL's latency assertion
did not fire, because it counts every cycle in which a transfer waits as
contention, the close hold included.

The engine also raised every flag for one cycle whenever the candidate it
checked fell due with the view full, which a full ring reaches at almost
every entry. A measurement on the release 2.1 RTL (a bench outside the
repository, around the schedule engine and the slot table) saw one such
cycle for each entry of each schedule cycle.

The mend
--------

An arriving entry with an empty mask is now passed over: it takes no ring
place and no load cycle, unless it has the last flag, is entry 511 or has a
copy to repair. Once every ring entry is flagged, the newest entry passed
over stands in as the candidate, since everything read after it falls due
no earlier. Every destination is flagged only where the engine is blind to
what follows, that is with every ring entry flagged and the view full, or
with the newest entry read passed over and due within 12 cycles. The
candidate's own mask joins the flags in the cycle it is checked, which
keeps the lead that the old one-cycle flag of every destination gave it.
Each ring entry keeps the address at which reading went on after the entry
queued before it, so a configuration write to an entry passed over still
flushes the ring, and the flush starts again after the last load
(``rtl/sched_engine.sv``, 8737595).

On the new RTL every point of both sweeps passes, with TX_EN 22.0 core
cycles after the load as for the lone entry and the first word 8 cycles
after it at all 16 points of the full sweep:

::

  BENCH point 4: 80 empty entries, 95-byte frame in a window of 1006 cycles; TX_EN rose at S+2022, 22.0 core cycles after the load, for 412 dibits; TX_ABORTS[2] +0, alarm 0

A caught-up cycle still lasts its number of entries, empty ones included,
plus three core cycles, because the engine reads every entry one a cycle.
The same outside bench measured this on 507 tables of 1 to 512 entries on
both RTLs.

What the interface now states
-----------------------------

The sentence that described the hold ("If all of them fall due within 12
cycles, which a schedule whose loads of each destination are 32 cycles
apart reaches only through entries with an empty mask, every transmitter is
held until the engine sees past them") now says that the engine sees 12
entries not counting those it passes over, that a schedule whose loads of
each destination are 32 cycles apart never fills that view, and that every
transmitter is still held where more entries fall due than core cycles pass
and the engine falls behind its reads. Two cases that the reasoning above
found, and that hold for release 2.1 as well, are now stated too: a
configuration write that makes the engine read again within 12 cycles of an
entry's open time can load that entry before its flag has led by 12 cycles,
and an entry with an empty mask that a write gives a mask after its open
time has passed loads late in the same cycle.

Tests of the flush and the assertion runs
-----------------------------------------

With the mended RTL the sign-off mutants check drew a mutant of the new
flush, the term ``tbl_wr_addr >= queue_from[k]`` stuck at 0 for one ring
slot, and no run wrote an entry that the schedule held read ahead:

::

  FAIL  mutants      1 of 2 items passed, 246 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 7 (all): rtl/sched_engine.sv:401: 'tbl_wr_addr >= queue_from[k]' stuck at 0, in the logic of u_core.u_sched.write_hit

Two edge-case runs now meet it. ``write_read_ahead`` rewrites an entry held
in the ring and an empty entry already passed over, and ``write_ring_slots``
writes an entry held in exactly one ring slot, swept over all 12 slots. Each
of the 12 copies of the RTL with one slot's term stuck at 0 fails
``write_ring_slots``, all three terms stuck for every slot fail
``write_read_ahead``, and both runs pass on the release 2.1 RTL. The
mutants check then caught mutant 7 by ``write_ring_slots`` and passed, 26
of 30 and 20 of 20 in control.

The test command's assertion runs failed once on the new RTL:

::

  ERROR: rtl/sched_engine.sv:372: [ProcAssertFail] immediate assertion failed
         Time: 175639950  Scope: reims_tts_tb.dut.u_core.u_sched.load_gate_open

The ``scan_shift`` run lets the schedule read entries 209 onward, which it
never wrote, just before its reset. The kit's SRAM model starts its array
unknown, and since the engine decides on arrival whether an entry takes a
ring place, the unknown mask made the queue count unknown. Release 2.1
carried the same unknown words into its ring, where the reset came before
they reached its control. The assertion runs now start the SRAM arrays from
values drawn from the run's seed, as silicon starts from arbitrary ones
(7bed7df), and all twelve runs pass with no assertion fired.

Runs to the release
-------------------

The first release run (4d6ef0b) was stopped early in its sign-off run
when the mutants check above failed, and started again at 2728ac6 with the
new runs. Its layout came out identical in both runs. That layout met timing with +0.997 ns at the slow corner after the
routing repair (release 2.1: +0.065 ns), its global route ended with 1
track over capacity on 1 gcell edge (release 2.1: 11), and the stamp added
26 cells and routed 33 nets, with no ``reply_index`` bit at the limit of 8
loads. Its outline check then read

::

  die 2866.00 x 2866.00 um, 8.2140 mm2

over the die-area goal of 8.18 mm2. The passing over and the flush
addresses add about 1,000 cells (60,302 from synthesis against 59,274),
1,293,058 um2 of cells at the floorplan against 1,277,370 um2, and at the
floorplan's 53.7% the core grew from 2098.1 to 2105.3 um. The run was
stopped in its sign-off run, and the floorplan now sizes the core at
54.1%, which gives release 2.0's core of 2098.1 x 2097.9 um and its die of
2859 um again (2fc279a). The square core at 52% stays missed, now by 2.1
points.

Release run of 2fc279a
----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 2fc279a with
an empty build folder. The floorplan gave a core of 2098.08 x 2097.90 um
and a die of 2859 um at 54.1%, placement filled 55.6% of the core (55.8%
in the placer's own count), and the layout and the stamp took 30 minutes.
The routing repair left setup at +0.981 ns (func), +0.777 ns (capture) and
+1.367 ns (shift) at the slow corner, and the global route ended with 5
tracks over capacity on 4 gcell edges, which detailed routing resolved
without a marker. The release's own checks took 7 minutes, and its sign-off
run 1 h 33 min:

::

  OPEN  routing      5 of 6 items passed, 1100 s
        fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2754.000 1641.000 um, ... [open: tool: ...]
  PASS  slack        57 of 57 items passed, 874 s
  PASS  lvs          24 of 24 items passed, 2656 s
  PASS  power        4 of 4 items passed, 2801 s
  PASS  mutants      2 of 2 items passed, 3370 s
  PASS  drc          3 of 3 items passed, 5425 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_tx_mbps=603 synth_cells=60366 die_area_um2=8.1739e+06 ... power_mw=41.066 period_ns=8.7 setup_slack_ns=0.77653 hold_slack_ns=0.06406
  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The routing row is the ``tool:`` row of ``signoff/pending``, tried again
with signoff 1.6d as the command's notice asked: ``top_layer`` still counts
the 64 bond pads on TopMetal2. ``lock`` reads not applicable because the
clone has no lock beside it. Every own check of the layout passed: the
floorplan and outline checks, signal layers, the clock check (insertion
3.087 ns derated, skew 0.619 ns core, 0.270 ns RMII, 0.619 ns worst shift
group, least stagger 2.525 ns fast, least lock-up margin 11.994 ns slow),
scan, capture and reset simulations, TopMetal2 spacing, fill spacing (0
markers for each of the seven filler rules), the pad table in the GDS, the
drop analysis (functional 0.360% VDD and 0.306% VSS at the measured power,
0.449% and 0.382% at 1.25 times, shift 0.341% and 0.256%) and the views
with their read-back. The fill densities are Activ 37.07%, GatPoly 15.96%
(0.96 points over its 15% minimum, against the project's margin of one
point), and Metal2 to Metal5 windows from 27.92%, 29.80%, 29.17% and
27.31%. The stamp's strict antenna count found 0 markers (3731 s).

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1
   :widths: 40, 30, 30

   * - Figure
     - Release 2.1 (71877ff)
     - Release 2.2 (2fc279a)
   * - Setup WNS, slow: func, capture, shift
     - +0.065, +0.065, +1.113 ns
     - +0.818, +0.777, +1.365 ns
   * - Hold WNS, fast
     - +0.093 ns
     - +0.064 ns
   * - Power, sign-off
     - 40.47 mW
     - 41.07 mW
   * - Cells from synthesis (sign-off count), placed cells
     - 59,338, 76,365
     - 60,366, 76,615
   * - Floorplan utilization, core, die
     - 53.7%, 2098.1 x 2097.9 um, 2859 um
     - 54.1%, the same core and die
   * - Global route overflow
     - 11 tracks on 11 gcell edges
     - 5 tracks on 4 gcell edges
   * - Drop, sign-off, VDD and VSS
     - 0.303%, 0.323%
     - 0.295%, 0.343%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.0%, 97.1%
     - 99.0%, 97.1%

The setup path of release 2.1 through the slot-table vote is gone from the
top of the list, since the layout placed differently; the worst setup path
is now the capture mode's from ``ref_rst_n`` into a transmit register, and
the worst func path runs from the configuration engine's port register to a
descriptor's age bit. The least hold, +0.064 ns at the fast corner, is a
slot-table rewrite into an SRAM's data input.

The stamp's sign-off run followed, with the release's strict antenna count
and the stamp's own checks beside it, and ended

::

  PASS  slack        57 of 57 items passed, 880 s
  PASS  frozen       6 of 6 items passed, 904 s
  OPEN  routing      5 of 6 items passed, 2151 s
  PASS  lvs          24 of 24 items passed, 2473 s
  PASS  mutants      2 of 2 items passed, 3240 s
  PASS  drc          3 of 3 items passed, 4972 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 80 s
  figures: bench_tx_mbps=603 synth_cells=60469 ... power_mw=41.066 period_ns=8.7 setup_slack_ns=0.77653 hold_slack_ns=0.06406
  SIGNOFF OPEN reims_tts_revision (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The stamp added 28 cells (20 by the sign-off count, which leaves out the
eight spare tie cells) and routed 35 nets again, with buffers on
``reply_index`` bits 2 and 3, which drove 9 loads each. Every own check of
the stamped layout passed, the floorplan check at 55.6% from the release's
placed DEF (58.4% in its routed DEF). After the run its drop analysis (the
same figures as the release's), its views with their read-back (0
failures), its timing summary (``timing_summary_revision.rst``, the same
worst slacks as the release's in every mode and corner) and its power table
(``power_revision.rst``, 41.07 mW) passed. The strict antenna counts found
0 markers on both layouts (3731 s for the stamp, 3494 s for the release).
The whole target took 3 h 28 min, and the memory in use peaked at 30.4 GB
at 19:21:18, during the stamp's run beside the release's strict antenna
count.

Release 2.2 thus ends as releases 1.0, 1.1, 2.0's layout and 2.1 did:
``SIGNOFF OPEN`` in both configurations, with only the ``tool:`` routing
row open.
