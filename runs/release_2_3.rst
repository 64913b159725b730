Release 2.3: configuration writes and empty entries no longer defeat the close flags
=====================================================================================

Release 2.3 is release 2.2's chip with two design faults mended, both in
the close flags that the schedule engine raises ahead of a load. The
edge-case testbench has three runs for them that fail on the release 2.2
RTL and pass on the new one (``write_adds_destination``,
``empty_copy_repair`` and ``write_same_value``, verification plan,
Edge-case testbench). The locked testbench, the clock-gating testbench, the
pinout, the pad ring, the die and the flow are release 2.2's. The layout is
built again from the RTL, and the revision stage stamps design revision
0x23 on its routed database. Both sign-off configurations keep the locked
limits and the power goal of at most 50 mW.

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
