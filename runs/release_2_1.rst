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
