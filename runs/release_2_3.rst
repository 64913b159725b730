Release 2.3: configuration writes and empty entries no longer defeat the close flags
=====================================================================================

Release 2.3 is release 2.2's chip with the design faults of its close
flags and of the schedule engine's configuration writes mended. Two were
faults of release 2.2. The third was in the engine of the first release
2.3 RTL (c53202e), whose release run never finished, and release 2.2
shares its cause. Two more were in the insertion logic of c2fd601, whose
layout missed setup. The edge-case testbench has runs that fail on the RTL
of each fault and pass on the new one (``write_adds_destination``,
``empty_copy_repair`` and ``write_same_value`` on release 2.2,
``write_one_copy`` on c53202e, ``write_full_ring_insert``,
``write_full_ring_eight`` and ``write_pace_marks`` on c2fd601,
verification plan, Edge-case testbench). The locked testbench, the
clock-gating testbench, the pinout, the pad ring and the flow are release
2.2's. The layout is built again from the RTL of 6db44aa, and the revision
stage stamps design revision 0x23 on its routed database. Both sign-off
configurations keep the locked limits and the power goal of at most 50 mW.

The faults
----------

A destination was flagged only when a queued entry that named it was
checked as the candidate. A configuration write to an entry read ahead
dropped the whole ring, and the entry read again was flagged only once its
read had returned, so its flag could lead its load by far less than the 12
cycles that the hold needs to cross the transmitter's synchronizer. In
``write_adds_destination`` a frame B waits in port 4's transmit FIFO for
the window of entry 1, and one record gives entry 2 (R) port 4, 10 cycles
before R opens. On the release 2.2 RTL, B started just before or after R's
reload and was cut:

::

  BENCH FAIL at 4253.813 us: point 10 (R empty, 49 cycles after entry 1, written 10 cycles before it opens): TX_ABORTS[4] increase (transmissions on the pad at the load: 0) is 1, expected 0

Empty entries with a copy to repair were not passed over, and each took a
ring place, a load cycle and a rewrite that stopped the reads, so the
engine fell behind. After a write it read again from the last load, one
entry a cycle against entries due one a cycle. In both cases every ring
entry fell due within 12 cycles, the engine flagged every destination, and
the mover held every transmitter:

::

  BENCH FAIL at 1656.533 us: point 4 (80 empty entries with copy B to repair, 96 bytes): port 2 ended the frame early after 80 of its 96 bytes, TX_EN high from S+2195 to S+3011
  BENCH point 3 (entry 17 rewritten at S+2001, 84 bytes): TX_EN rose at S+2108, 105.0 core cycles after the fit check, for 78 of 84 bytes; VOTE_REPAIRS +0, TX_ABORTS[2] +1, alarm 1

The mend
--------

The engine now checks each configuration write against what it has read
(``rtl/sched_engine.sv``, ccf80a0). A write of all three copies that keeps
the last flag patches the queued entry in place. A write that leaves an
entry passed over with no destination and no last flag changes nothing,
since the bitwise vote cannot then give it one. Any other write reads again
from the written entry only, and the entries queued before it keep their
places and flags. A write that lands less than 12 cycles before the entry
falls due can no longer be flagged in time, so the cycle's load uses what
the engine read, and the new value counts from the next cycle. A write in
time whose entry falls due within 16 cycles flags the written destinations
at once.

Empty entries are passed over whether or not a copy disagrees, and the
disagreeing copies are rewritten from the read. The flags of every
destination for a blind engine are gone. In their place a load waits until
each destination in its mask has been held, or shown a closed window, for
the 11 cycles before the load, which a flag raised 12 cycles ahead always
meets, so only an entry that the engine reads too late waits, for at most
11 cycles, and only its own destinations are held.

On the new RTL every point of the three runs passes, in the short and the
full sweeps:

::

  BENCH point 1: R empty opens 40 cycles after entry 1, written at S+4772, late, loads at S+4783; B's gap ends at S+4793; B left whole from S+4795 to S+5567 in entry 1's window; R's frame never left; TX_ABORTS[4] +0, alarm 0
  BENCH point 45: R empty opens 40 cycles after entry 1, written at S+4770, in time, loads at S+4783; B's gap ends at S+4792; B waited and never raised TX_EN; R's frame left port 4 whole from S+4813, 30.0 core cycles after R's load; TX_ABORTS[4] +0, alarm 0
  BENCH point 4: 80 empty entries with copy B to repair, 96-byte frame in a window of 1015 cycles; TX_EN rose at S+2022, 20.0 core cycles after the fit check, for 96 of 96 bytes; VOTE_REPAIRS +80, TX_ABORTS[2] +0, alarm 0
  BENCH point 31 (entry 17 rewritten at S+2004, 84 bytes): TX_EN rose at S+2022, 20.0 core cycles after the fit check, for 84 of 84 bytes; VOTE_REPAIRS +0, TX_ABORTS[2] +0, alarm 0

The 12-cycle bound comes from the crossing: the hold reaches the
transmitter through the mover's register and a two-flop synchronizer, up to
80 ns (9.2 core cycles) when the first stage goes metastable. A flag raised
10 cycles ahead, which the write of the fault report would give at best,
covers the crossing in simulation but not in that worst case, so such a
write now keeps the cycle's load as it was read instead of reloading port
4. The edge-case run judges both sides of the bound. The locked testbench
with the RTL's assertions (12 of 12, first word at most 8 cycles without
contention) and the other nine edge-case runs pass. One of them needed a
change of order: the full sweep of ``empty_mask_run`` cleared the old last
entry before it wrote the new one when the run grew shorter, and the engine,
which now reads again from the cleared entry at once, read the never-written
words beyond it, whose unknown values stopped the four-state simulation on
the load gate's assertion. The run now writes the new last entry first, as
the interface now asks of software, and still fails on release 2.1.

A write that moved the entries behind it
----------------------------------------

The engine of c53202e patched a queued entry in place only for a write of
all three copies that kept the last flag. Any other write to an entry read
ahead, one or two copies or a changed last flag, dropped everything read
from that entry on and read it again one entry a cycle. Each entry read
again was flagged only when its read returned, and its load waited for the
11-cycle hold, so an unchanged entry that fell due within about 12 cycles
loaded late. In ``write_one_copy`` one record writes copy A of entry 1 with
its own value at S+1988, and entry 2's frame, in a window that it fills
exactly, missed its slot:

::

  BENCH FAIL at 1482.533 us: point 3 (entry 1 copy A written at S+1988 with its own value, 84-byte frame from port 3): 0 whole frames of 84 bytes left port 4 in the window from S+2001, expected 1
  BENCH point 3 (...): port 2: TX_EN from S+2022 to S+3052, 22.0 core cycles after the load at S+2001, +0.0 against the reference; port 4: TX_EN never rose; TX_FRAMES[2] +1, TX_FRAMES[4] +0, TX_ABORTS +0, VOTE_REPAIRS +0, ALARM 000

Every write from S+1984 to S+1988 failed in the full sweep, at each copy
mask and frame length. The engine now reads the written entry alone once
more, ahead of the stream, and has it back 4 core cycles after the write
(``rtl/sched_engine.sv``, 83e40f5). At the write it marks what it touches:
queued copies of the entry turn stale and do not load, the queued entry
whose passed-over range holds the address is marked for an insertion, and
a read of that address still on its way marks the entry when it arrives.
On the return the stale copies take the new vote in place, an entry passed
over that the vote gives a destination is inserted before the marked entry
with the entries behind it moved one slot on with their flags, and an empty
vote leaves it passed over and has its copies repaired. Only a changed last
flag cuts the ring after the entry. The core holds the next configuration
write until the read is back. On the new RTL the same point reads

::

  BENCH point 3 (entry 1 copy A written at S+1988 with its own value, 84-byte frame from port 3): port 2: TX_EN from S+2022 to S+3052, 22.0 core cycles after the load at S+2001, +0.0 against the reference; port 4: TX_EN from S+2022 to S+2868, 21.0 core cycles after the load at S+2002, +0.0 against the reference; TX_FRAMES[2] +1, TX_FRAMES[4] +1, TX_ABORTS +0, VOTE_REPAIRS +0, ALARM 000

The sign-off mutants check on the first form of the new engine caught 26 of 30 and 16 of 20 in
control, and all four control survivors were in the new write handling:
insertion marks counted late, marks on every slot, and the copy
disagreement of arrivals and of other entries at a write. No run wrote an
entry passed over between two queued entries. The run
``write_inserts_entry`` does (verification plan, Edge-case testbench). On
the engine of 582246d it found a cycle lost: an entry inserted where the
candidate check stood, already due within 12 cycles, took the next
cycle's check, so the unchanged entry due one cycle after it was flagged
and loaded a cycle late and its fitted frame stayed behind:

::

  BENCH FAIL at 2355.593 us: point 10 (...S+1985, in time, copy B of entry 3 different): 0 whole frames of 92 bytes left port 5 in the window from S+2002, expected 1

Such an entry is now flagged at its insertion (c2fd601). A reading of the
code before that found a second case, an arrival of the written entry in
the write's own cycle, which was read before the write and kept the old
value; it is now marked at once (582246d). The test command through the CI
script on a clean clone of 3b8d4d2 (RTL of c2fd601) passed 39 of 39 steps
in 91 minutes, among them every edge-case run with its full sweep, the
locked testbench with the RTL's assertions and the placed netlist's proof
against the RTL. ``write_ring_inserts`` (03a79a8) then put the insertion
in every ring slot and position, and the mutants check on that tree caught
26 of 30 and 19 of 20 in control.

Runs to the release
-------------------

The new logic costs about 2,000 cells in a synthesis of the engine alone
(9,153 to 11,300, built for area) and 3,700 in the chip's synthesis. A
first form with a patch input per ring slot and the written entry's flag
judged after a rotation of the ring cost 2,800; one data input shared by
all slots saves about 800. At the floorplan's 54.1% the core grew, and the
power grid found no room for a VDD strap beside the port 4 bank's pins.
At 54.7% the committed engine gave a 2101.9 um core and a 2862 um die
(8.19 mm2, over the goal), so the floorplan takes 55.0%, which gives the
2098.1 um core and the 2859 um die of releases 2.0 to 2.2. A layout at
55.0% (commit c957f92, before the release run) ended global routing with
10 tracks over capacity on 10 gcell edges and the routed repair rounds at
func setup +0.689 ns and hold +0.059 ns.

The release run
---------------

A first release run, ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of 6048648, built the layout and stamp and ran the own checks. The
test command's equivalence step, run beside it, then found no proof of the
synthesized or the placed netlist against the RTL: the reads of the
last-flag count and of the flush slot's start address could pass the end
of their tables in states that the engine never reaches, the reference left
those reads free, and the prover found no relation for ``soon_wraps``. The
two reads now stay inside their tables (c53202e), as the engine's other
ring reads do, and the engine alone proves equal in about a minute. That
run was stopped, since its RTL would no longer be the main line's, and the
release run was started again in a clean clone of c53202e from an empty
build folder. It did not finish, because the machine it ran on was
replaced while it ran, and its log and build folder went with it. Before
that, its log showed global routing with no track over capacity, the
floorplan check passing, and the outline check failing: cells and SRAMs
filled 59.1% of the core, outside the check's band of 55% -1/+4 points
(release 2.2: 58.0%). That miss stands until a release run of release 2.3
finishes, and no other figure of that run is stated.

Release run of 3b8d4d2
----------------------

Two earlier starts were stopped: one at 582246d and e447110 when the engine
changed, and one at c2fd601 whose floorplan at 55.5% gave 556 rows and a
2862 um die (8.19 mm2, over the goal), with func setup -0.027 ns and 15
tracks of global-route overflow. At 55.7% (272c029) ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of 3b8d4d2 gave the core of
2098.08 x 2097.90 um and the die of 2859 um, placement at 57.3% of the core,
global route with 5 tracks over capacity on 5 gcell edges, and 0 router
markers. The outline check read 59.4%, within its band of 55.7% -1/+4.
The release's sign-off run took 2 h 30 min beside the other work:

::

  FAIL  slack        55 of 57 items passed, 942 s
        fail setup/func/slow_1p08V_125C: -0.005619 ns (at least 0), u_core.u_sched.head_index[1]$_SDFFE_PP0P_/Q to u_core.u_sched.soon_wraps[1]$_DFF_PN0_/D; 1 of 14459 endpoints miss
  PASS  lvs          24 of 24 items passed, 3093 s
  PASS  power        4 of 4 items passed, 3986 s
  PASS  mutants      2 of 2 items passed, 6307 s
  PASS  drc          3 of 3 items passed, 9539 s
  figures: bench_tx_mbps=603 synth_cells=66659 die_area_um2=8.1739e+06 ... power_mw=40.564 period_ns=8.7 setup_slack_ns=-0.005619 hold_slack_ns=0.096795
  SIGNOFF FAIL reims_tts (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The missing path runs 65 cells deep through the insertion's flag count,
from a register behind the fetch clock gate, whose clock arrives 0.44 ns
after that of its ungated capture register. The routed repair stopped at
it (RSZ-0062), and with more area allowed it found nothing either. The
stamp's sign-off run started at 06:35 and had not finished when this record
was written, so no figure of the stamped layout is stated.

A trial of a clock-leaf ECO on the routed database of this run
(``flow/eco_clock_leaf.tcl`` and ``flow/eco_clock_leaf_route.tcl``, outside
``make signoff``) swapped the capture register's leaf driver
``clkbuf_leaf_8_core_clk_root_g128`` from inv_8 to inv_2. The router routed
the change with 0 markers, and the routed timing read setup +0.087 ns (func
and capture, slow) with the least hold unchanged in every mode and corner
(0.097 ns fast). With inv_1 the sign-off ``slack`` check passed 57 of 57,
but ``clocks`` failed on the leaf's slew (165 ps at the typical corner
against 150), which the slew bar of the script now keeps out. The swap with
inv_2 was not signed off.

The insertion into a full ring and the pace of records
------------------------------------------------------

Two faults remained in the insertion logic of c2fd601, both seen at the
pins with configuration writes and tables that the interface allows.

An insertion into a full ring gave up the ring's last entry and went on
reading from that entry's own address, so a written entry in the given-up
entry's passed-over range was skipped. A tail mark that outlived the
given-up entry then set the fetch to the written entry, past the entries in
between. In ``write_full_ring_insert`` entries 1 and 4 of a nine-entry table
are empty, and one frame gives entry 1 port 6 and entry 4 port 1 while the
ring holds entry 8 and the next cycle. Entry 3 of the second cycle after the
write never loaded, so the frame stored for it on port 6 never left port 0
and was dropped by the ageing rule:

::

  BENCH FAIL at 3840.233 us: point 1 (records at S+21820 and S+21831), cycle 2 after the write: 0 whole frames of 71 bytes left port 0 in the window from S+7000, expected 1
  BENCH FAIL at 3840.233 us: RX_DROPS[6] in the last reply is 4, expected 0

Eight frames at once, each giving one of eight empty entries its port
(``write_full_ring_eight``), lost the same entry in 9 of 24 write orders.
The engine now reads again from the start of the given-up entry's
passed-over range, or from just past the written entry when the inserted
entry takes the last place itself, and the tail mark and the given-up
entry's mark end with it (1bfb4d3).

A write that marks one entry in each later cycle held needed one read once
more for each, one at a time, 4 cycles apart, and the core held the next
table write for all of them. In ``write_pace_marks`` the second record of a
frame, due 11 cycles after the first and 15 before its entry opens, waited
for the reads of the later cycles held and landed too late for its cycle:

::

  BENCH FAIL at 2178.533 us: point 1 (0 windows of port 7, records at S+2074 and S+2091): the second record reached the slot table 17 cycles after the first, not 11
  BENCH FAIL at 2178.533 us: point 1 (0 windows of port 7, records at S+2074 and S+2091): 0 whole frames of 90 bytes left port 4 in the window from S+2100, expected 1

The reads of such a write now go out in consecutive cycles while stream
reads wait, each return takes the earliest entry still marked, and a read
left on its way once nothing is left to do, or after a later write, is
dropped by a generation bit. A write that marks one entry holds the next
for 4 cycles as before, and each further entry adds one. Since each
insertion into a full ring gives up a marked entry, the second record
landed exactly 11 cycles after the first at every ring content tried (0 to
11 later cycles holding the written entry passed over).

The three runs fail on c2fd601 and pass on the new RTL in the short and
full sweeps (``make edge-cases-release-fault`` holds them to c2fd601). On
the new RTL the points above read

::

  BENCH point 1 (records at S+21820 and S+21831), cycle 2 after the write: ... entry 3 port 0: TX_EN from S+7022 to S+7749, 22.0 core cycles after the load at S+7001, +0.0 against the reference; ...
  BENCH point 1 (0 windows of port 7, records at S+2074 and S+2085): ... entry 2 port 4: TX_EN from S+2121 to S+3022, 20.8 core cycles after the load at S+2101, +0.0 against the reference

Every other edge-case run passes its full sweep on the new engine.

Release run of 6db44aa
----------------------

A first release run at b246c5e, with the engine mended and the clock-leaf
stage in the flow, ended routing with func setup -0.420 ns at the slow
corner, from ``head_index`` to ``soon_wraps`` (65 cells). The leaf stage
took it only to -0.42 from -0.48, so that run was stopped. The count of
last entries among the flagged ones was kept in ``soon_wraps`` through
every reshaping of the ring, so each insertion's position, its due age and
the new flag count came before it. It is now read from the ring's flags
each cycle, and both due ages of the candidate and of an inserted entry are
formed at once, with the count only picking one (6db44aa). Behaviour is
unchanged, and the synthesis estimate, which put that path 0.66 ns over
the clock before, no longer names it.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of
6db44aa from an empty build folder built the layout in 43 minutes: core
2094.24 x 2094.12 um and die 2855 um (8.151 mm2) at the floorplan's 55.7%,
global route with 2 tracks over capacity on 1 gcell edge, and 0 router
markers. The routed repair rounds left func and capture setup at +0.490 ns
and hold at +0.099 ns (shift, fast corner); the clock-leaf stage found no miss and swapped
nothing. A layout made by the flow of 6eed729, which drops that stage
again, wrote the same routed DEF (same checksum; the SPEF differs only in
its date line). The revision stage added 29 cells and routed 36 nets.

Its sign-off of the release's layout:

::

  PASS  slack        57 of 57 items passed, 1193 s
        setup/func/slow_1p08V_125C 0.48953 ns, u_core.u_sched.head_index[2]$_SDFFE_PP0P_/Q to u_core.u_sched.soon_count[3]$_DFF_PN0_/D
        hold/shift/fast_1p32V_m40C 0.098678 ns, u_core.u_slot_table.entry_data[40]$_DFFE_PP_/Q to u_core.u_slot_table.copy_q[1][30]$_DFF_P_/SCD
  OPEN  routing      5 of 6 items passed, 2690 s
  PASS  lvs          24 of 24 items passed, 3547 s
  PASS  power        4 of 4 items passed, 4185 s
  PASS  mutants      2 of 2 items passed, 6766 s
  PASS  drc          3 of 3 items passed, 9558 s
  figures: bench_tx_mbps=603 synth_cells=66433 die_area_um2=8.151e+06 ... power_mw=42.454 period_ns=8.7 setup_slack_ns=0.48953 hold_slack_ns=0.098678
  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The open row is the ``tool:`` routing row of release 2.2, which counts the
64 bond pads on TopMetal2 as signal nets above Metal5. The mutants check of
that configuration caught 26 of 30 and 18 of 20 in control. Its second
control survivor, the read count of a write with several places inverted
(``refresh_owed != 0`` in ``refresh_want``), is caught by
``write_pace_marks``, which the configuration at 6db44aa did not list yet:
the check on 94bb81f, in the test command, caught 26 of 30 and 19 of 20.
The own checks passed (floorplan, signal layers, clock check, scan,
capture and reset simulations on the routed netlist, TopMetal2 spacing,
fill spacing, pads in the GDS) except the outline:

::

  cells and SRAMs over the core = (1537822 + 1088066) / 4385590 = 59.9%, the specification plans 56%
  FAIL cells: cells and SRAMs fill 59.9% of the core, outside 56% -1/+4

The band is 54.7% to 59.7% around the floorplan's 55.7%. The routed cells
take 1,537,822 um2 against 1,356,474 um2 from synthesis (+13.4%), and the
layout of 3b8d4d2 read 59.4%. Lowering the floorplan's utilization moves the
band with it, so the gap of 4.2 points between the floorplan and the routed
layout stays, and the miss stands until the area that the tree and the
repair add is found and cut.

The stamp's sign-off was first started by hand beside the release's, to
finish in time; the machine ran out of memory 40 minutes in and ended it.
The run of ``make signoff`` started it again at 06:51, and it had not
finished when this record was written, so no figure of the stamped layout
is stated and the stamped layout is not signed off.

``runs/signoff.csv`` holds this run's figures of the release's layout; its
``reims_tts_revision`` rows are still those of release 2.2's stamp. The
pictures ``runs/layout.png``, ``runs/layout_revision.png`` and
``runs/eco_revision_cells.png`` and the drop maps ``runs/ir_func.png`` and
``runs/ir_shift.png`` are this run's, the maps of the release's layout.

The test command through the CI script on a clean clone of 94bb81f, with
an empty home folder, passed 39 of 39 steps (about two hours beside the
release run), among them every edge-case run with its full sweep, the
three new runs failing on c2fd601, the edge-case faults, the assertion
runs and the placed netlist's proof against the RTL; the sign-off mutants
check there caught 26 of 30 and 19 of 20. The placed netlist of the release
run also proves equal to the RTL (``make equivalence`` in its clone).
