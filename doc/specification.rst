=======================
Reims-TTS specification
=======================

Reims-TTS is an eight-port time-triggered Ethernet switch for launcher and
avionics networks, with a bus guardian on every port. It is one flat chip in
IHP SG13G2: about 56,000 standard cells and eleven SRAM macros inside an
84-pad ring, running at 115 MHz, with full scan and a staggered shift clock.
It replaces an earlier switch in the same package, so the pinout carries
over, the core clock pad in the south-west corner included.

Every port is RMII at 100 Mb/s. A frame is checked on arrival, stored in its
port's own SRAM bank and sent only inside the windows that a slot table gives
its destination ports. The slot table is kept in three SRAM copies and voted
bit by bit on every read. What the chip does at its pads, in its registers
and in its configuration and reply frames is given in the Reims-TTS
interface. This document covers how it is built.

The sign-off level is ``reims_tts`` (pads and core), with the core in
``tts_core``. Figures marked as estimates hold until the first synthesis
replaces them.

Data flow
=========

A received frame passes the RMII pads, the receive MAC in the RMII domain, a
small dual-clock FIFO, the bank writer and the port's SRAM bank. At its slot
the mover reads it from the bank into a capture register, sends it through
the crossbar and writes it into every destination's dual-clock transmit
FIFO. The transmit MAC then sends it on the pads.

.. list-table:: Units
   :header-rows: 1
   :widths: 24, 12, 52, 12

   * - Unit
     - Clock
     - Job
     - Cells (est.)
   * - ``rx_mac`` x8
     - ref
     - Preamble and delimiter, dibit to word assembly, CRC-32 check,
       length, RX_ER, reserved-address match
     - 3,600
   * - ``rx_cdc`` and ``bank_writer`` x8
     - ref to core
     - Gray-pointer FIFO of 4 entries (words and end status), ring write
       pointer and span, admission, descriptor commit on a good frame,
       roll-back otherwise
     - 4,800
   * - ``bank_port`` x8
     - core
     - Per-cycle arbitration of the single-port bank, capture register at
       the macro pins, window gate on the mover's read enable
     - 2,000
   * - ``guardian`` x8
     - core, ref
     - Countdown of the window left and window identifier from the load,
       registered window flag for the read-enable gate, window state to the
       transmitter
     - 2,000
   * - ``crossbar``
     - core
     - 8x8 of 32 bits and flags, source held for the whole slot, registered
       output
     - 2,100
   * - ``mover``
     - core
     - Up to eight transfers in flight, one bank read a cycle in total,
       round robin among transfers whose window is open and whose
       destinations have room
     - 1,500
   * - ``tx_fifo`` and ``tx_mac`` x8
     - core to ref
     - Dual-clock FIFO of 8 words with start, last and abort flags and a
       window tag, preamble, gap, CRC-32 check against the frame's own FCS,
       abort
     - 7,200
   * - ``sched_engine`` and ``voter``
     - core
     - Local time, slot pointer, entry prefetch queue, 2-of-3 vote, rewrite
       queue for disagreeing copies
     - 1,800
   * - ``cfg_engine`` and registers
     - core
     - Reads configuration frames from a bank, applies records, builds
       reply frames, counters
     - 1,500
   * - Clock, reset and test
     - all
     - Clock muxes, clock gates, stagger line, reset synchronizers and
       their bypass muxes, scan-out stages
     - 300

The units add up to about 26,800 cells, and scan and the clock tree were
expected to bring the total to about 30,000. That was the kickoff's
estimate. Synthesis of the frozen RTL gives about 56,000 standard cells, and
the planned size is corrected to that figure, with the table below. The
parameter that moves the size most is ``DESC_PER_PORT``. Each data descriptor holds 27 flops (valid, claimed,
aged, a 9-bit start, an 11-bit length and a 4-bit frame identifier), and the
claim search compares all of a port's descriptors in one cycle. Going from 2
to 4 adds 432 flops and their search logic.

Planned and measured size
-------------------------

The table compares the estimate of each unit with the synthesized netlist
at ``DESC_PER_PORT`` = 2 (commit 112f2db, ``make cell-counts``).
Cells are standard cells without pads and SRAMs. Logic cells leave out
ties and the cells that the flow adds later (scan swaps in place, clock
tree, repair buffers, fill).

.. list-table::
   :header-rows: 1
   :widths: 24, 11, 11, 9, 45

   * - Unit
     - Estimate
     - Synthesized
     - Flops
     - Main reason for the difference
   * - ``rx_mac`` x8
     - 3,600
     - 5,332
     - 1,272
     - CRC-32 over dibits, byte and length counts and the address match
       take 159 flops a port
   * - ``rx_cdc`` and ``bank_writer`` x8
     - 4,800
     - 13,067
     - 3,344
     - FIFO words and end status, descriptors, ring pointers and the
       admission arithmetic are all flops with their muxes, 418 a port
   * - ``bank_port`` x8
     - 2,000
     - 547
     - 272
     - Smaller than planned
   * - ``guardian`` x8
     - 2,000
     - 1,042
     - 192
     - Smaller than planned
   * - ``crossbar``
     - 2,100
     - 3,202
     - 336
     - 8x8 of 32 bits and flags as muxes
   * - ``mover``
     - 1,500
     - 7,046
     - 867
     - Eight transfers in flight, each with start, length, word pointer and
       the fit check against the window left
   * - ``tx_fifo`` and ``tx_mac`` x8
     - 7,200
     - 12,088
     - 3,752
     - Eight FIFO words of 32 bits and flags a port in flops, and the
       recomputed CRC-32 with its compare
   * - ``sched_engine`` and ``voter``
     - 1,800
     - 6,148
     - 1,258
     - Three registered 64-bit copies, the prefetch and rewrite queues, the
       vote and the 32-bit modular compares
   * - ``cfg_engine`` and registers
     - 1,500
     - 6,892
     - 1,174
     - Counters of every port and the reply builder
   * - Clock, reset and test, core glue
     - 300
     - 193
     - 76
     - As planned
   * - Total
     - 26,800
     - 55,557
     - 12,543
     - 53,516 logic cells

The estimate counted storage as if it were dense, but every FIFO word,
descriptor field and counter bit is a flop with a reset and a load mux,
and the library has no multi-bit flops, so the netlist holds 4.3 logic
cells a flop. Changing ``DESC_PER_PORT`` moves the total by about 1,600
cells a step, so no setting closes the gap, and the plan's size is
corrected, not the design. The layout adds the clock trees, repair buffers
and ties, about 67,000 cells after routing.

Release 2.0 synthesizes to 55,009 cells (53,055 logic cells, 12,545 flops
and 300 clock gates), 548 fewer than release 1.1: the hold multiplexers
that the gates replace outweigh the gates and their enables, and the cell
area is 0.03% smaller (1,014,626 against 1,014,911 um2). At the
floorplan, with scan flops, the cells take 1,197,020 um2 against 1,197,275
um2, so the square core at 52% comes out the same, 2098.1 x 2097.9 um in a
2859 um die: the core side is rounded to whole rows and sites, and 255 um2
is far less than a row.

Forwarding pipeline
-------------------

The mover reads one word per core cycle in total. That is 3.68 Gb/s, 4.6
times the 800 Mb/s of the eight transmitters, so it serves all eight windows
at once and is idle most of the time. The table follows one entry from the
cycle in which its open time falls due to the first word of its frame in
the transmit FIFO, with no other transfer contending.

.. list-table::
   :header-rows: 1
   :widths: 10, 90

   * - Cycle
     - Step
   * - 0
     - Entry at the head of the prefetch queue falls due, load register set
   * - 1
     - Load: the mover works out the window length left, the guardians of
       the destinations take it, the claim stage is set
   * - 2
     - Claim of the oldest matching descriptor
   * - 3
     - Fit check, first stage: start delay from the busy counters, wire time
   * - 4
     - Fit check, second stage: the transfer starts streaming, waits or is
       dropped
   * - 5
     - Round-robin issue among the streaming transfers
   * - 6
     - Window gate and bank read
   * - 7
     - Read data leaves the macro and is captured at its pins
   * - 8
     - Capture register through the crossbar into the crossbar register
   * - 9
     - Crossbar register into the transmit FIFO, written at the end of the
       cycle

Entry 0 takes one cycle more when it opens at the cycle start itself,
because the engine first enters the new schedule cycle. The RTL carries two
assertions: the first word reaches the FIFO at most ten cycles after the
load when nothing contends, and the mover issues at most one bank read a
cycle.

The fit check uses busy counters rather than next-free times. At the start
of a transfer each destination's counter is set to the cycles until its
transmitter is free again, which is the start delay plus WIRE(L) plus IFG,
and it counts down to zero. The start delay is then the largest counter of
the mask, or START_LATENCY if that is larger. This is the interface's
next-free rule, counted from now instead of against local time, so it needs
no modular compare.

A transfer is done when the mover reads its last word from the bank. The
descriptor is freed and TX_FRAMES counts in that cycle, while the last words
are still in the capture and crossbar registers. A cut transfer writes an
abort word to its destinations only if it had already issued a word, since
a transmitter that has seen nothing of the frame has nothing to drop. Up to
eight words of the frame can sit in front of that abort word, so the cut
also toggles a drop request to each destination, with the frame's window
tag (see Closes ahead of the transmitter).

Schedule engine and slot table
------------------------------

Slot-table reads stream one a cycle, and the schedule engine keeps a ring
of twelve prefetched entries. A read passes the macro, the capture register
and the vote before its entry joins the ring, so entries that fall due in
consecutive cycles load in consecutive cycles, and the ring holds entries
far enough ahead for the close flags described under Closes ahead of the
transmitter. An entry with an empty mask is passed over as it arrives,
unless it has the last flag or is entry 511, so a run of them takes neither
ring places nor load cycles. A load only moves the head, and each slot loads
through a clock gate of its own when an entry arrives at the tail or a
configuration write patches it. Each entry loads one cycle
after it falls due, and entry 0 two cycles after when it opens at a cycle
start, so a transfer's fit check comes at most four cycles after its window
opens. Fetching does not stop at the last entry. It goes on from entry 0 of
the next schedule cycle, so that entry is ready when the cycle starts.

The three copies have one arbiter. A configuration write goes first, then
the oldest queued rewrite, then the engine's read. The vote hands each entry
to the engine with a mask of the copies that disagree, and the mask travels
with the entry through the prefetch queue. The engine asks for a rewrite of
those copies, and counts the repair and sets ALARM bit 8, when it loads the
entry or passes it over. An entry passed over is repaired from the read
itself, with the fields that the arrival carries and an empty mask, through
a set of registers beside the load registers that feed the rewrite. Only one
request fits in a cycle, so while the head may load with a copy to repair,
an empty entry that needs one is queued instead and repaired at its load.
Reads past the last entry are dropped before they reach the queue, so no
word beyond the table is ever rewritten or counted. After power-up those
words hold arbitrary values. Reads wait from the request until the rewrite
has landed, and other reads of that entry already queued or on their way
drop their mask, so a table short enough to sit in the queue twice counts
one repair. Rewrites arrive at most one a cycle and only a configuration
write holds one back, so three queued rewrites are never exceeded. A
configuration write cancels a queued rewrite of its entry and one requested
in the same cycle, and a write to an entry read ahead either patches the
queue, leaves a passed-over entry empty or has the entry read again, so no
rewrite comes from a read made before the write.

A configuration write is checked against what the engine has read since
the last load. Each ring entry keeps the address at which reading went on
after the entry queued before it, so the entries passed over on the way
count as read, and the reads in flight lie between the arrival and fetch
counters. The written copies make the new vote, which the engine can tell
from what it holds only when the write names all three copies. Such a write
that keeps the last flag patches every ring entry of that address in place,
with its disagreement cleared. A write that gives an entry passed over no
destination and no last flag changes nothing for the engine, since in a
bitwise two-of-three vote a bit that the write clears can only be set where
two old copies agree, that is where the old vote had it.

Any other write is settled by one more read of the written entry, issued
ahead of the stream in the next cycle and back 4 cycles after the write. At
the write the engine marks what it touches: ring entries of that address
turn stale, a ring entry whose passed-over range holds the address is
marked for an insertion before it, and a read of that address still in
flight marks the entry when it arrives. A stale entry does not load. When
the read returns, the stale entries take the new vote in place. Where the
vote gives an entry passed over a destination or a last flag, it is
inserted before the marked entry, and the entries behind it move one slot
on with their flags. A full ring gives up its last entry with its mark,
and reading starts again where that entry's passed-over range begins, so
the entry and the range, the written entry included, are read again as
they would have been had the entry not fitted. An empty vote leaves
the entry passed over and repairs its copies. Only a last flag that the
vote changes cuts the ring after the entry and fetches again behind it,
since the entries after it then belong to another cycle. Every other ring
entry keeps its place and its flags, and no read in flight is dropped, so a
write never delays an entry that it does not change.

A write can mark one entry in each later schedule cycle that the ring
holds. It then needs one return for each, and the engine makes those reads
in consecutive cycles while stream reads wait, so the returns follow each
other and each takes the earliest entry still marked. A cut of the ring
on one of these returns drops only the stream reads ahead of them. One
written entry is in hand at a time: the core holds the next configuration
write (``tbl_wr_hold``) until every marked entry has the new vote, 4 cycles
after the write for one and a cycle more for each further one, which ends
before the next record at the records' pace of 11 cycles. Reads of the
entry still on their way then carry an old generation bit and are dropped. An entry that has already
been loaded keeps the old value for that load.

Guardian and bank port
----------------------

No copy of local time sits beside the bank ports. At each load the mover
works out once how many cycles of the window are left, from the modular
difference of local time and the open time, and every destination's
guardian takes that count and counts it down. The window flag and the
transmit flag are registered beside the count, and the transmit flag falls
``TX_CLOSE_MARGIN`` cycles before the window flag. The gate in the bank port
is therefore one registered flag ANDed into the mover's read enable. A
window loaded with nothing left, because it has already closed, never opens.
This behaves exactly like the modular compare of the interface, including
the valid bit, because the count cannot come round again.

The bank port serves the writer, the mover and the configuration engine in
that order. The writer announces each write a cycle before it reaches the
macro, so the mover never asks for a cycle that the writer takes. Read data
leaves the macro in the cycle after the read and is registered at its pins
in the next, so a configuration read's data arrives two cycles after its
grant.

Ring and admission
------------------

The bank writer keeps the span as a count from 0 to 512 words, not as the
difference of its two pointers. A ring that holds 384 data words and a
128-word configuration frame has its write position back at the oldest
frame's start, and the pointers alone could not tell it from an empty ring.
The writer learns a frame's kind from the second word, when the destination
address is complete, and checks the configuration descriptor there. It
checks the data descriptor and the schedule only at a frame's end. It also
drops a configuration frame that passes 128 words, although the receive
MAC's length limit already stops one before that.

That choice is what lets two descriptors carry the sustained workload. In
steady state one descriptor of a port holds the frame that waits for the
next slot and the other holds the frame that is being sent. Its transfer
frees it about 370 core cycles after the claim, when the last word is read
from the bank, while the next 64-byte frame is already arriving. Checked
at the first words, that frame would be refused and the slot after it would
go empty.

The writer takes its words either from the receive FIFO or from the
configuration engine's reply. A reply that waits at an idle writer goes
first, and a received frame that starts meanwhile waits in the receive FIFO.
Once a frame has begun, its source keeps the writer until the frame ends. A
reply is always stored as a data frame, because the writer decides the kind
from the source of the words and never looks at a reply's DA.

A start-of-frame word in the middle of a received frame means that the
frame lost its tail, for instance to a reset of the RMII domain alone. The
writer rolls that frame back, counts one RX_ERRORS and starts the new frame
with the start word.

FIFO depths
-----------

.. list-table::
   :header-rows: 1
   :widths: 20, 12, 68

   * - FIFO
     - Entries
     - Reason
   * - Receive
     - 4
     - Words arrive at most once every 16 ``ref_clk`` cycles (36.8 core
       cycles), and the bank writer, which has the bank's highest priority,
       takes each word as soon as the write pointer has crossed. Four
       entries let the last word and the end status of a frame wait behind
       a word that the writer has not yet taken.
   * - Transmit
     - 8
     - The transmitter takes a word every 36.8 core cycles and needs the
       word that holds byte i + 4 when byte i starts. With eight transfers
       streaming, each is served at least once in eight cycles, and the room
       count returns through the read-pointer synchronizer within a few
       more, so a FIFO that the mover keeps full never runs dry. The spare
       entries hold the first words of a frame until its start.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 36, 8, 28, 28

   * - Macro (size)
     - Count
     - Use
     - Wrapper
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um)
     - 8
     - One receive bank a port, a ring of 512 words
     - ``sram_512x32``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 3
     - Slot-table copies A, B and C
     - ``sram_512x64``

The BIST inputs are tied off with ``A_BIST_EN`` low, ``A_DLY`` is tied high as
the datasheet asks, and the bit mask is all ones on writes. Read data arrives
6.4 ns after the clock at the slow corner, so every macro output is
registered by flops placed at its pins and nothing else is done in that
cycle. The vote runs in the next cycle on the three registered 64-bit words.

Clocks, resets and modes
========================

.. list-table:: Clock of each flop by mode
   :header-rows: 1
   :widths: 16, 30, 30, 24

   * - Mode
     - Core-domain flops
     - RMII-domain flops
     - SRAMs
   * - func
     - ``core_clk``
     - ``ref_clk``
     - ``core_clk``
   * - shift
     - ``scan_clk`` through the stagger tap of the flop's group
     - The same
     - Clock gated off
   * - capture
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``

The mode logic sits in ``clock_ctrl``. Shift is ``test_mode`` and
``scan_en`` both high. Each of the four shift groups has a core mux that
selects its stagger tap in shift and ``core_clk`` otherwise, and an RMII mux
that selects the group's core mux output in test mode and ``ref_clk``
otherwise. The muxes are ``clock_mux`` wrappers around the kit's
sg13g2_mux2_2.

Clock gating
------------

Synthesis infers no clock gates in this chip, so the RTL places every gate
itself, as a ``clock_gate`` wrapper around the kit's sg13g2_slgcp_1. The
kit's library has no flop with an enable, and a gate in front of a group of
storage bits costs far less than a hold mux on each of them. Every FIFO
entry and every descriptor field therefore loads through its own gate, and
none of those bits carries a hold mux.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 44, 16, 20, 20

   * - Gate
     - Clock
     - Test enable
     - Count
   * - Receive FIFO entry (4 a port)
     - ``ref_clk`` group clock
     - ``scan_en``
     - 32
   * - Transmit FIFO entry (8 a port)
     - ``core_clk`` group clock
     - ``scan_en``
     - 64
   * - Data descriptor fields (one a descriptor)
     - ``core_clk`` group clock
     - ``scan_en``
     - 16
   * - Age order of a port's descriptors
     - ``core_clk`` group clock
     - ``scan_en``
     - 8
   * - SRAM clock (one a shift group)
     - ``core_clk`` group clock
     - tied low
     - 4
   * - Total
     -
     -
     - 124

The counts are for ``DESC_PER_PORT`` = 2, and each further descriptor adds
one gate a port. Release 2.0 adds 176 gates to these 124, listed below. A
gate on a FIFO entry is clocked by that FIFO's write clock. A high
``scan_en`` opens every gate except the SRAM gates, which lets the chains
shift through the storage bits. That is also why
``scan_en`` must stay low in functional mode. The SRAM gates close in
shift, with the enable low and the test enable tied low, so the SRAMs are
not clocked while the chains shift.

Release 2.0 gates
~~~~~~~~~~~~~~~~~

Release 2.0 puts every register group that keeps its value in most cycles
of the sustained workload behind a gate of its own, in place of the hold
mux on each bit. A gate's enable is the OR of every condition that changes
any bit of its group: the count or step, the load, the clear, a
configuration write and, for groups with an asynchronous reset, the reset
itself or a term that is true while the group differs from its reset value.
The reset term costs nothing in silicon, where the clear pins act at once,
but a simulator that starts with the reset already low sees no falling
edge and clears those flops only at a clock edge. Where an exact enable
would come late in the cycle, the enable is taken from a registered
condition or from an earlier point of the same cone and the group keeps
its hold branch behind the gate, so the gate opens more often than the
registers change. No gate adds a cycle of latency.

.. list-table:: Clock gates added in release 2.0
   :header-rows: 1
   :widths: 22, 14, 14, 50

   * - Unit
     - Gates
     - Flops gated
     - Groups
   * - Port writer (8)
     - 5 a port
     - 168 of 175
     - frame state, ring tail, configuration descriptor, write stage, SRAM
       write port
   * - Receive MAC (8)
     - 3 a port
     - 106 of 159
     - byte assembly, output word, frame status
   * - Transmit MAC (8)
     - 2 a port
     - 18 of 127
     - preamble and gap counts, queue fill state
   * - Guardian (8)
     - 1 a port
     - 6 of 24
     - window flags, window identifier and closed-state count
   * - Mover
     - 22
     - 604 of 867
     - claim, fit and check stages, transfer fields and read positions (one
       pair a transmitter), abort tags, drop and frame events
   * - Crossbar
     - 9
     - 312 of 336
     - word and flags of each destination, FIFO write strobes
   * - Schedule engine
     - 9
     - 723 of 767
     - entry queue, load and repair registers, prefetch counters, repair
       addresses, cycle starts, time load values
   * - Configuration engine and registers
     - 6
     - 466 of 508
     - frame walk, record outputs, reply FCS, stored registers, alarm clear,
       time load value
   * - Status counters
     - 42
     - 665 of 666
     - each of the 41 counters, sticky alarm bits
   * - Total
     - 176
     - 5,154, and 9,090 of the 12,545 flops with the FIFO entries and
       descriptor fields
     -

The registers that change in nearly every cycle of the sustained workload
stay ungated: local time, the guardians' window counts, the mover's busy
counts and read pipeline, and the MACs' shift and CRC registers. So do the
slot table, the bank ports and the reset synchronizers, whose unit
testbenches connect their ports by name (DR-37), and the reply word and
index registers of the configuration engine, which the revision stage
edits in the layout. The schedule engine gains two registers for its load
gate: ``load_armed`` holds the due check made one cycle early, and
``load_recheck`` asks for the check again after a time load, a cycle spent
outside the active state, or a write of the head entry.

Clock distribution
------------------

``core_clk`` enters at the pad next to the south-west corner, but most of its
loads are in the centre and on the far side. It runs on a trunk in Metal4 and
Metal5 to a root at the core centre, and from there on an H-tree to the four
group muxes and through the clock gates. The insertion delay from the pad
must stay within 3.5 ns at the slow corner.

.. list-table:: Core clock insertion budget, slow corner
   :header-rows: 1
   :widths: 60, 40

   * - Stage
     - Delay (ns)
   * - Input pad
     - 0.3
   * - Trunk to the core centre
     - 1.0
   * - Group mux
     - 0.3
   * - Tree, four or five levels at fanout 8 or less
     - 1.2
   * - Clock gate
     - 0.3
   * - Total
     - 3.1

That leaves 0.4 ns against the limit. The skew limit is 0.7 ns in each domain
and within each shift group. In capture mode the RMII-domain flops take
``core_clk`` from the same trunk through their group muxes, so they fall under
the same insertion and skew limits.

``ref_clk`` enters mid-north and is balanced to the port registers on all
four sides within 0.4 ns (2% of its period) of the mean, because sign-off
holds the port registers to that.

Resets
------

Each reset pad is synchronized into its own domain with asynchronous
assertion and a two-flop synchronous release, and into the other domain with
a two-flop synchronizer for both edges. The second copy never resets running
logic. It only holds the dual-clock FIFOs.

Each side of a dual-clock FIFO is held while its own reset or the other
domain's reset (as seen through its synchronizer) is active. From the first
cycle of the hold the writer sees the FIFO full and the reader sees it empty.
The pointers have no reset from the pads. Each side clears its own pointers
synchronously once the hold has lasted ``CLEAR_WAIT`` cycles of its own
clock (8 in the core domain, 4 in the RMII domain), and keeps them clear
while the hold lasts. That count is made once per domain and shared by all
of its FIFOs. The pointer synchronizers are never cleared. They simply
follow the other side's pointer, which that side clears while it is held,
so both sides are blocked before any pointer changes and no release ever
makes a Gray pointer jump under a running synchronizer. Readers drop words
until a start-of-frame word arrives, and a receive MAC that leaves reset
waits for CRS_DV low.

The transmit MAC's event toggles (abort and cut) are cleared during the
RMII side's hold, not by the reset itself, and the core masks their
synchronized edges while its own side is held. The clearing of a toggle is
therefore never counted as an abort or a cut.

The slot table keeps its contents through a core reset, so no register that
a reset clears between clock edges may drive its macros' write port. The
slot table's registers and the configuration engine's frame walk, which
decides every entry write, take a third copy of the core reset,
``rst_table_n``, as a synchronous reset. It is ``rst_core_n`` through two
more core-clock flops, so it asserts at the second or third edge after
``rst_core_n`` falls and releases two cycles after it. The walk's clock gate
opens while the copy is low, so that the reset reaches its flops. Whether
the macros write in a cycle, and the strobes, address and data of that
write, then change only at clock edges, and a write that was decided before
the reset still completes. Two flags from logic that the reset clears at
once still reach a write, the bank port's read-data flag in the walk and the
schedule engine's repair request in the rewrite queue. Each of them decides
a valid bit alone, because the record's address, mask and data load in every
cycle that waits for its last word and the first free queue slot loads the
repair's in every cycle. A reset at any moment therefore writes an entry
whole into the copies it names, or not at all. When the reset falls at the
edge that takes such a bit, its flop may go metastable, and it then has most
of a cycle to settle before the macros sample it, as the first stage of a
synchronizer has. The schedule engine's state, prefetch counters,
stop wait and repair request, which decide the reads' enables and address,
take the same copy, so no input of the macros moves between edges. Local
time and the rest of the engine stay on ``rst_core_n``, and the engine
stays stopped after the reset until RUN is written, so the later release of
its read side changes nothing that software sees. At power-up the copy
is unknown in simulation until its flops have seen two edges, while the
table holds arbitrary values anyway.

No other memory needs this. The banks, the descriptors and the FIFOs lose
their contents to a core reset, as the interface states, and the FIFOs lose
theirs to an RMII reset. The banks and descriptors keep their frames through
an RMII reset, which reaches the core domain only through a synchronizer.

The minimum reset pulse must cover the slower clock's synchronizer in the
other domain and the clearing. For a core reset alone, the RMII side starts
its hold within three ``ref_clk`` cycles and has cleared its pointers four
cycles later, 140 ns after the pad fell. The specified minimum of 640 ns
covers that with margin. In test mode the synchronizers are bypassed and
the resets act straight from the pads. Each bypass, in front of the
synchronized reset of a domain, the slot table's copy and the other
domain's reset that holds the FIFOs, is a ``reset_mux`` wrapper around the
kit's sg13g2_mux2_2 with ``test_mode`` on its select. Case analysis on
``test_mode`` then cuts the pad path in functional mode and the synchronizer
path in test mode.

Crossings
---------

The two functional clocks are asynchronous. The crossings are the receive
and transmit FIFOs (Gray pointers, two-flop synchronizers), the guardian's
2-bit window state, the start holds and drop requests toward the transmit
MACs, quasi-static configuration into the RMII domain, event toggles from
the transmit MACs and the resets. Every synchronizer sits behind
a wrapper.

The guardian's window state turns to closed ``TX_CLOSE_MARGIN`` core cycles
before the window ends. From that change to TX_EN low takes up to three
``ref_clk`` cycles (two synchronizer stages and the output register), and
four when the first stage goes metastable, so 60 to 80 ns. 80 ns is 9.2 core
cycles, which the margin rounds up to whole cycles (87 ns), so TX_EN never
stays high past the window.

Closes ahead of the transmitter
-------------------------------

A load, a stop or an applied time load closes a window in the core at
once, but the transmitter sees the close 60 to 80 ns later, and in that time
it could still start a frame that waits at its FIFO head with the old
window's tag. These closes are decisions of the core, so the core tells the
transmitter first.

The schedule engine checks one candidate a cycle, the oldest ring entry not
yet flagged, and flags it once it falls due within 12 cycles. Entries sit in
the ring in due order, so the flagged ones are always the oldest and their
masks form the close flags of the destinations. Two entries due together
load one a cycle and are flagged one a cycle, so every flag leads its load
by at least 12 cycles. A stop waits 12 cycles with every flag raised, and a
held time load is applied only at a cycle start that it has flagged for 12
cycles. The candidate's mask joins the flags in the cycle it is checked.

A configuration write can change an entry after the engine has read it. If
the entry is already flagged, or, for an entry passed over, its written
offset falls due within 11 cycles (judged in the schedule cycle of the ring
position that the write hits), a flag raised now could not lead the load
by 12 cycles. The write is then late for this cycle: the ring keeps what it
read, with the entry's repair dropped so that no rewrite undoes the write,
and the next cycle's read takes the new value. A write in time whose
written offset falls due within 16 cycles, before the entry could be read
again and checked, flags the written destinations in the cycle of the
write. That flag stays until the entry is checked as a candidate, passed
over or loaded.

The engine cannot always flag 12 cycles ahead: it reads one entry a cycle
and sees 12 of them, and a configuration write can change an entry shortly
before it falls due. The load itself therefore checks the hold. Beside each
destination the engine counts the cycles for which the mover's hold has
been high, and those for which the guardian's window has been closed, up to
10. An entry loads only when each destination in its mask has one of the
two at 10 with the signal still high, that is, held or closed for the 11
cycles before the load. A flag raised 12 cycles ahead reaches the mover's
hold one cycle later and meets this exactly, so a schedule that the engine
sees in time never loads late. An entry flagged late waits, at most 11
cycles, and no other destination is held for it. The window count lets an
entry load on time where no window was open, as at the first start after
RUN and through the cycles that a restart catches up.

The mover turns the flags into a start hold on each flagged destination and
on every destination of an active transfer that shares one with it, and
stretches each hold by 12 cycles, so the transmitter sees its window closed
before it sees the hold released. A transfer that has not issued a word
waits while a close of one of its destinations is ahead. The hold is
registered in the mover and reaches the transmitter through a two-flop
synchronizer, 10 core cycles ahead of the load at the latest, which covers
the 80 ns crossing (9.2 core cycles).

A cut transfer that has issued words toggles a drop request to each of its
destinations and registers the frame's tag beside it, together with a guard
bit that says whether that destination's own window closes with the cut.
The transmitter acts on the request one cycle after it has crossed, when the
tag has crossed too. It ends a frame with that tag that it is sending (with
the ALARM bit where the guard is set) and discards one that waits at the
FIFO head. The request is open while the crossed toggle differs from a bit
that flips at each abort word the transmitter takes, and every cut that
toggles a request also leaves one abort word behind the frame, so the abort
word closes it. Both bits are cleared with the FIFO pointers in a reset
hold. An early end counts in TX_ABORTS, and sets the ALARM bit, only where
TX_EN was high.

Window tags
-----------

A cut transfer may leave its frame in the transmit FIFO before the
transmitter has started it, and the abort word may not fit behind it. Without
more information the transmitter would start that frame in the port's next
window and abort it part-way, so part of a stale frame would leave in
another slot. Every window therefore has an identity that the transmitter
can compare.

Each guardian keeps a window identifier bit that toggles at every load. The
mover writes the identifier of its transfer's window, taken per destination
at the load, into every transmit FIFO word as its tag. The guardian sends
the transmitter a 2-bit window state instead of a plain flag. The state
steps through closed 0 (00), open 1 (01), closed 1 (11) and open 0 (10), one
bit at a time, so it crosses safely on a two-flop synchronizer. A reload of
an open window passes through the closed state on its way. Every closed
state is held for at least 4 core cycles (``CLOSED_HOLD``), which is longer
than one ``ref_clk`` period, so the transmitter always samples it.

A reload therefore ends whatever the transmitter is sending. The frame's tag
no longer matches the window, the transmitter cuts it as it would at the
window's end, and it counts in TX_ABORTS and sets the port's ALARM bit.

.. list-table:: Transmitter action on the word at the FIFO head
   :header-rows: 1
   :widths: 28, 36, 36

   * - Window state
     - Tag equal to the identifier
     - Tag different from the identifier
   * - Open
     - Current frame, may start
     - Stale, discarded
   * - Closed
     - Stale, discarded
     - Frame of a later window, waits

A frame starts only while the window is open and its tag matches. A word
discarded this way is never put on the wire and is not counted. Every other
rule of the transmitter is unchanged, so a transfer cut after its frame has
started still ends in an abort word.

One bit tells a window only from its neighbours. Window x + 2 has the same
identifier as window x, so the stale words of window x must have left the
FIFO before window x + 2 opens. The mover's credit keeps at most eight words
in the FIFO and the registers in front of it, and the transmitter discards
one stale word per ``ref_clk`` cycle, so they are gone 160 ns after the
transmitter sees window x close. Both window changes take the same path
through the synchronizer. Two loads 32 core cycles (278 ns) apart, the
interface's minimum for one destination, therefore leave about 118 ns of
margin, and the closed hold between two windows only adds to it.

Test
====

Every flop is a scan flop. There are eight chains, two in each of four shift
groups. A group is one side region of the die (west, north, east, south),
split along the diagonals and adjusted so that each group holds 25% of the
scan flops. Chain c has its pads on port c, which lies on its own group's
side. Chain lengths stay within 5% of each other and no group holds more than
30% of the scan flops.

.. list-table:: Groups
   :header-rows: 1
   :widths: 12, 14, 74

   * - Group
     - Side
     - Units by default
   * - 0
     - west
     - Ports 0 and 1, crossbar
   * - 1
     - north
     - Ports 2 and 3, schedule engine and voter
   * - 2
     - east
     - Ports 4 and 5, configuration engine and counters
   * - 3
     - south
     - Ports 6 and 7, mover

The flow moves flops between groups by location to balance them, and clocks
each flop from its group's mux.

Stagger
-------

To hold down the shift current, ``scan_clk`` reaches the four groups through
``stagger_line``, a delay line with one tap per group. Every step is a chain
of ``STAGGER_CELLS`` sg13g2_dlygate4sd3_1 cells (12). Shift is timed on the
single clock ``scan_clk``, propagated through the line, so each step is
clock latency and every group boundary is timed with its real delay at
every corner. There are no generated group clocks.

The 2 ns between group edges is measured at the flops, as the earliest flop
of a group against the latest flop of the group before it. The 5% derates
apply to the parts of the two clock paths that are not shared, from the
point where the later group's path leaves the delay line. The step
therefore has to be 2 ns plus both groups' skew and the derate at the fast
corner. In the kit's Liberty the delay cell takes about 0.27 ns at the fast
corner and about 0.59 ns at the slow corner at a light load, so the same
step is about 2.2 times longer at the slow corner.

.. list-table:: Stagger step
   :header-rows: 1
   :widths: 28, 18, 18, 18, 18

   * - Group skew at fast, each
     - Step at fast (ns)
     - Cells per step
     - Step at slow (ns)
     - Group 3 at slow (ns)
   * - 0.15 ns
     - 2.3
     - 8
     - 5.1
     - 15.2
   * - 0.5 ns
     - 3.0
     - 10
     - 6.6
     - 19.8
   * - 0.7 ns (limit)
     - 3.4
     - 12
     - 7.5
     - 22.4

With ten cells the first layout read 2.318 ns at the fast corner without
derates and less than 2 ns with them, so the step has twelve cells. The
clock check reports the falling edges as well. At the slow corner group 3
rises about when group 0 falls, which no path cares about: every lock-up
latch spans a single step, and the scan-out flops are in group 0.

Scan pads and hand-on
---------------------

Scan-in and scan-out have 16 ns input and output delay against the 40 ns
shift period, counted from ``scan_clk`` at its pad. Every register on a
shift-mode pad path is in group 0, whose tap is the start of the line.

* Each chain begins on an entry register of group 0 placed by its scan-in
  pad (``scan_entry_c<c>``).
* A chain of group g (1 to 3) is handed on one group at a time: from the
  entry register through a lock-up latch on the clock of group 0 (open while
  that clock is low) to one register of group 1, and so on up to group g.
  The latches (``scan_lockup_c<c>_g<k>``) and hand-on registers
  (``scan_handon_c<c>_g<k>``) sit by the scan-in pad, on the RMII clock of
  their group.
* Each chain ends on its port's scan-out register (``scan_out_stage``),
  clocked by group 0 and placed by its scan-out pad. The step into it goes
  from a late group to an early one and is safe for hold.
* While ``scan_en`` is high, every output other than the scan-outs is held
  low, so those 16 mA drivers do not switch and shift has no path to them.
  The other inputs reach only functional D pins and clock gate enables.

A lock-up latch must pass its bit only after the latest flop of the next
group has clocked: that flop's arrival, late, plus the hold uncertainty
must stay below the falling edge of the latch's own group, early. With one
step of about 7 ns at the slow corner against the 20 ns high time this holds
with a wide margin, and it sets the minimum ``scan_clk`` high time that the
interface gives. The clock check reports every latch's margin at each
corner. The hand-on cells take their data on D and on the scan input alike,
so functional and capture modes see only a short pipeline from the scan-in
pad, on the RMII clock that times that pad.

Timing checks in shift
----------------------

In the kit's Liberty the D setup and hold checks of the scan flops and the
enable check of the clock gates have no condition on the scan enable.
Functional paths between groups two or three steps apart would then need 9
to 13.5 ns of hold at the slow corner. In the shift constraints only, those
functional checks are disabled, because a high scan enable selects the scan
input and forces every clock gate open. The shift simulation asserts that
every scan enable pin is high throughout shift. The scan path, scan-in,
scan-out and the pads stay timed. Capture and functional modes time the
same pins at the core clock period.

Pads
====

The pinout, with each pad's function, is in the Reims-TTS interface, section
Pads. Each side has 21 slots.

.. list-table::
   :header-rows: 1
   :widths: 13, 47, 20, 20

   * - Side
     - Signal pads
     - Core supply
     - I/O supply
   * - west
     - Ports 0 and 1 (14), ``scan_clk``, ``scan_en``, ``test_mode``
     - 1 VDD, 1 VSS
     - 1 IOVDD, 1 IOVSS
   * - north
     - Ports 2 and 3 (14), ``ref_clk`` in the middle
     - 2 VDD, 2 VSS
     - 1 IOVDD, 1 IOVSS
   * - east
     - Ports 4 and 5 (14), ``core_rst_n``, ``ref_rst_n``, ``alarm``
     - 1 VDD, 1 VSS
     - 1 IOVDD, 1 IOVSS
   * - south
     - Ports 6 and 7 (14), ``core_clk`` in the slot next to the south-west
       corner
     - 2 VDD, 2 VSS
     - 1 IOVDD, 1 IOVSS

That is 64 signal pads, six VDD, six VSS, four IOVDD and four IOVSS. The core
pads are sg13g2_IOPadVdd and sg13g2_IOPadVss, the ring pads
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. Inputs use sg13g2_IOPadIn and
outputs sg13g2_IOPadOut16mA, chosen to meet 12 ns into 10 pF at the slow
corner with about 4.5 ns in the pad.

Floorplan
=========

Size
----

The core is square and sized so that cells and macros fill 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 60, 40

   * - Item
     - Value
   * - Eight 512x32 banks, 416.64 x 191.34 um each
     - 0.638 mm2
   * - Three 512x64 copies, 784.48 x 191.34 um each
     - 0.450 mm2
   * - Standard cells after scan and the clock tree (est.)
     - 0.75 mm2
   * - Core area at 52%
     - 3.53 mm2
   * - Core side
     - 1.88 mm
   * - Die side (core plus 180 um pads, 70 um bond pads and 70 um to the
       seal ring on each side)
     - 2.52 mm

The cell area is a planning estimate, and the first synthesis replaces it.
The frozen RTL gives 1.20 mm2 of cells at the floorplan (1.31 mm2 after
routing), so the core is 2.098 mm square at 52.0% and the die 2.859 mm
(8.17 mm2). The pad ring also keeps 60 um from the core for the core
supply ring, so each side of the die adds 380 um to the core.
Between the 180 um corner cells each side of the pad ring is as long as the
core side, 1.88 mm. Twenty-one 80 um pads take 1.68 mm of it, so the chip is
core-limited and the rest of each side is I/O filler.

Macros and channels
-------------------

The receive banks lie flush with the core edge nearest their ports' pads,
two a side. Their pin edge (the bottom edge in the LEF, every pin on Metal2)
faces the centre, and the west and east banks are turned 90 degrees. Each
port's MACs, FIFOs and bank port sit in a slice between its bank and the
centre. The slot-table stack takes the north-east corner, so the north banks
move west and the east banks move south. The centre holds the crossbar, the
mover and the clock root.

Every copy in the stack has its pins down, so that each pin edge has a
channel of its own: copy A against the north edge, then B, then C, whose pins
face the schedule engine and voter below the stack. The channels under A and
B are closed by the core edge on the east, so their nets escape only
westwards, on the horizontal layers Metal3 and Metal5 (0.42 um pitch).

.. list-table:: Escape count of one slot-table copy
   :header-rows: 1
   :widths: 60, 40

   * - Pins
     - Nets
   * - Data in
     - 64
   * - Data out
     - 64
   * - Address
     - 9
   * - Clock, memory enable, write enable, read enable
     - 4
   * - Total
     - 141

Spread over two layers that is 71 tracks, or 30 um at full use. Planning for
half of the tracks, because of pin access, the capture flops' own wiring and
the tie-offs of the BIST and mask pins, gives 59 um. The 64 capture flops of a
copy (16.8 um each) fill two rows along its 784 um edge. A channel that a pin
edge faces is therefore 60 to 80 um wide, holds the capture flops in a
placement region at the pins and carries no blockage. Channels that no pin
edge faces are at least 40 um wide and carry soft blockages. Macros block
Metal1 to Metal4, so only Metal5 crosses them.

The banks' pin edges face the open core, so their 77 signal nets (32 in, 32
out, 9 address and 4 controls) need no channel. Their 32 capture flops also
take two rows along the 416.64 um edge.

Power
=====

A core ring and a mesh on TopMetal1 (vertical) and TopMetal2 (horizontal),
the kit's directions, are fed only from the twelve core supply pads. Metal5
carries power only at the SRAM strips, in a macro grid that joins each
macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1.
On the unturned macros, horizontal Metal5 straps cross their upright pins.
On the turned banks the pins run east to west, parallel to Metal5, so
stacked vias join them to the vertical TopMetal1 straps instead. Most of a
turned bank's supply pins are stubs in a band about 39 um deep along its pin
edge, less than the 60 um strap pitch. Where no core strap of a net crosses
that band, the core grid takes one more TopMetal1 strap of that net over the
band's middle: the east banks get a VDD strap at x = 2302.83 um, since their
VDD stubs lie between two VDD straps. Elsewhere Metal5 is left to signals.

TopMetal2 lines that run side by side for more than 50 um, where either is
wider than 5 um, stay at least 5 um apart (the kit's rule TM2.bR). That holds
for the straps and the rings alike.

Static IR drop may reach 2% of each rail at 1.25 times the power of the
sustained workload. Drop scales with current, so sign-off holds 1.6% at the
measured power. In shift mode the limit is 2%, with the activity of the chain
shift simulation under an alternating pattern.

Power budget of the clock gating (release 2.0)
----------------------------------------------

Release 1.1 draws 62.69 mW in the sustained workload at the typical corner
(sign-off power, ``runs/power_release_1_1.rst``). The ungated flops take
32.6 mW, nearly all of it internal power at their clock pins, the clock tree
16.8 mW, the 25 output pads 11.8 mW into the board's 10 pF, and every other
cell together about 1.3 mW. Release 2.0 must come to 50 mW or less, so at
least 12.7 mW has to come from the 51 mW that is not the pads'. Only the
clock gives that much: sizing could reach at most the 1.1 mW of all
combinational cells and SRAMs.

The table gives the saving expected unit by unit, from the release 1.1
instance table and the release 2.0 synthesized netlist
(``scripts/power_budget.py --plan``). A flop behind a gate is taken to keep
a tenth of its release 1.1 power, since the new gates open in 0.1% to 18%
of the cycles, and the unit's own leaf clock buffers shrink in proportion
to the flops gated. Each new gate is charged 1.7 uW, what release 1.1's
gates cost each. The shared trunk and root buffers are left out of the
saving.

.. list-table:: Expected saving by unit, sustained workload, typical corner
   :header-rows: 1
   :widths: 22, 14, 12, 12, 12, 8, 10, 10

   * - Unit
     - Flops gated
     - Their power in 1.1 (mW)
     - Flop saving (mW)
     - Leaf clock tree saving (mW)
     - New gates
     - Gate cost (mW)
     - Net saving (mW)
   * - Port writers
     - 1,344 of 1,400
     - 5.59
     - 5.03
     - 0.80
     - 40
     - 0.07
     - 5.76
   * - Schedule engine
     - 723 of 765
     - 3.27
     - 2.94
     - 0.33
     - 9
     - 0.02
     - 3.26
   * - Status counters
     - 665 of 666
     - 3.11
     - 2.80
     - 0.38
     - 42
     - 0.07
     - 3.10
   * - Mover
     - 604 of 867
     - 2.68
     - 2.41
     - 0.37
     - 22
     - 0.04
     - 2.74
   * - Configuration
     - 466 of 508
     - 2.24
     - 2.02
     - 0.11
     - 6
     - 0.01
     - 2.12
   * - Receive MACs
     - 848 of 1,272
     - 1.67
     - 1.50
     - 0.44
     - 24
     - 0.04
     - 1.90
   * - Crossbar
     - 312 of 336
     - 1.24
     - 1.11
     - 0.13
     - 9
     - 0.02
     - 1.22
   * - Transmit MACs
     - 144 of 1,016
     - 0.30
     - 0.27
     - 0.07
     - 16
     - 0.03
     - 0.31
   * - Guardians
     - 48 of 192
     - 0.22
     - 0.20
     - 0.02
     - 8
     - 0.01
     - 0.20
   * - Total
     - 5,154
     - 20.32
     - 18.28
     - 2.65
     - 176
     - 0.31
     - 20.62

The expected power is 62.69 - 20.62 = 42.07 mW, 7.9 mW inside the target.
The sign-off power of release 2.0 is compared with this table in
``runs/release_2_0.rst``. Shift power does not change, because ``scan_en``
opens every gate in shift.

Timing budgets
==============

The core clock period is 8.70 ns, with 0.26 ns of setup uncertainty, 50 ps of
hold uncertainty and 5% on-chip variation. Hold is also checked at the fast
corner.

.. list-table:: Budgets at the slow corner
   :header-rows: 1
   :widths: 35, 65

   * - Path
     - Budget
   * - SRAM clock to capture flop
     - 6.4 ns of read leaves about 1.5 ns for wire, derate and setup, so the
       capture flop sits at the pins
   * - Window flag to bank read enable
     - One registered flag ANDed into the read enable, plus the arbiter. The
       guardian counts the window down from its load, which replaces the
       32-bit subtract and compare against a copy of local time beside every
       bank port (about 3 ns). The subtract now sits in the load cycle, from
       local time and the load register to the guardians' counts.
   * - Bank capture to crossbar register to transmit FIFO
     - One cycle each, with up to 1.5 mm of wire
   * - Three registered copies to voted entry register
     - One cycle
   * - RMII input
     - 10 ns input delay of the 20 ns period. The 2 ns input hold needs
       delay where the RMII tree's insertion exceeds it.
   * - RMII output
     - 12 ns from the pad clock for insertion, clock-to-output and 4.5 ns in
       the pad
   * - Scan-in and scan-out
     - 16 ns each, with the stagger as above

Modes are timed as follows: ``func`` with ``core_clk`` and ``ref_clk`` as
asynchronous clocks, ``capture`` with every flop on ``core_clk`` (so the
paths between the two domains become single-clock paths and are timed), and
``shift`` with ``scan_clk`` alone at 40 ns, propagated through the stagger
line.

Timing exceptions
-----------------

The table below lists every timing exception of the three modes as the
sign-off run of release 1.0 (commit a31df8b) counts them. There are 24: 14
path exceptions (``set_max_delay``, ``set_false_path`` and
``set_multicycle_path``), 4 disabled timing arcs and 6 case analysis
settings. Lines are those of the files in ``constraints/``. For a path
exception the endpoint count is the sign-off command's own, taken at the
slow corner before the exception is applied. The command gives no count
for disabled arcs or case analysis, so we counted those with OpenROAD's
timer on the same routed database and parasitics at the slow corner. A
disabled arc counts the pins of that kind that have a timed path once the
arc is enabled again. A case analysis row counts the endpoints that the pad
reaches once its constant is lifted and it gets an arrival on the mode's
clock.

.. list-table:: Timing exceptions of release 1.0
   :header-rows: 1
   :widths: 8, 22, 9, 33, 28

   * - Mode
     - Exception
     - Endpoints
     - Check removed
     - Reason
   * - func
     - ``func.sdc`` line 6, ``set_case_analysis 0 test_mode``
     - 6,402
     - Paths from the pad, which reaches 3,309 clear pins, 2,965 D pins
       and 120 clock gate enables through the reset bypass and 8 ``txd[0]``
       pads through the scan-out muxes, and paths through the test inputs
       of those muxes
     - The test pins are held low, so the group muxes pass the functional
       clocks, the SRAM clock gates stay open and the scan-out muxes pass
       functional data
   * - func
     - ``func.sdc`` line 7, ``set_case_analysis 0 scan_en``
     - 12,702
     - Paths from the pad to the scan enable of 12,557 scan flops and 120
       clock gates, and to 25 output pads
     - As above
   * - func
     - ``func.sdc`` line 41, ``set_max_delay 8.70 -ignore_clock_latency``
       from both reset pads
     - 12
     - Setup and recovery, replaced by a bound of 8.70 ns without clock
       latency. Six endpoints carry checks (the clear pins of both reset
       synchronizers and the first stage of each level synchronizer). The
       rest are bypass mux inputs that case analysis blocks and the bond
       pads.
     - The reset pads are asynchronous and reach only the clear pins of
       their own synchronizer and the first stage of its copy in the other
       domain
   * - func
     - ``func.sdc`` line 42, ``set_false_path -hold`` from both reset pads
     - 12
     - Hold and removal
     - As above
   * - func
     - ``func.sdc`` line 53, ``set_max_delay 8.70 -ignore_clock_latency``
       to ``alarm``
     - 1
     - Output setup, replaced by a bound from the alarm flop's clock pin.
       Hold is kept.
     - The board reads the sticky alarm level with its own clock, and the
       flop may launch at the end of the core tree
   * - func
     - ``func.sdc`` line 61, ``set_max_delay 8.70 -ignore_clock_latency``
       from ``core_clk`` to ``ref_clk``
     - 1,121
     - Setup, replaced by a bound of 8.70 ns without clock latency
     - The clocks are asynchronous. Every path ends on a synchronizer's
       first stage, a Gray-coded FIFO pointer, a FIFO word that the
       synchronized pointer qualifies or a quasi-static configuration bit.
   * - func
     - ``func.sdc`` line 62, the same from ``ref_clk`` to ``core_clk``
     - 1,249
     - Setup, replaced by the same bound
     - As above
   * - func
     - ``func.sdc`` line 63, ``set_false_path -hold`` from ``core_clk`` to
       ``ref_clk``
     - 1,121
     - Hold
     - As above
   * - func
     - ``func.sdc`` line 64, ``set_false_path -hold`` from ``ref_clk`` to
       ``core_clk``
     - 1,249
     - Hold
     - As above
   * - func
     - ``func.sdc`` line 72, ``set_disable_timing -from CLK -to SCD`` on
       every ``sg13g2_sdf*``
     - 12,557
     - Setup and hold at the scan input of every scan flop
     - With ``scan_en`` low every scan flop takes D. Shift mode times the
       scan path.
   * - capture
     - ``capture.sdc`` line 7, ``set_case_analysis 1 test_mode``
     - 6,402
     - Paths from the pad (the same 6,402 endpoints as in ``func``), and
       paths through the functional inputs of the muxes it selects: the
       reset synchronizer outputs and ``ref_clk`` at the group muxes
     - With ``test_mode`` high and ``scan_en`` low every flop of both
       domains runs on ``core_clk`` and the reset synchronizers are
       bypassed
   * - capture
     - ``capture.sdc`` line 8, ``set_case_analysis 0 scan_en``
     - 12,698
     - Paths from the pad to the scan enable of every scan flop and clock
       gate, to the 4 SRAM clock gate enables and to 17 output pads
     - As above
   * - capture
     - ``capture.sdc`` line 40, ``set_multicycle_path 2 -setup`` to the
       RMII output pads
     - 24
     - Setup, moved to the second ``core_clk`` edge (17.40 ns)
     - The tester reads the pads before the capture pulse and next in
       shift, never in the cycle after it. The capture procedure
       simulation asserts that order.
   * - capture
     - ``capture.sdc`` line 41, ``set_multicycle_path 1 -hold`` to the
       same pads
     - 24
     - None. Hold stays at the launch edge.
     - As above
   * - capture
     - ``capture.sdc`` line 48, ``set_max_delay 8.70
       -ignore_clock_latency`` from both reset pads
     - 6,402
     - Recovery at 3,313 clear pins, and setup at 2,967 D pins and 120
       clock gate enables of the FIFO hold logic, replaced by a bound of
       8.70 ns without clock latency. Two endpoints are the bond pads.
     - With the synchronizers bypassed the reset pads reach every clear
       pin straight
   * - capture
     - ``capture.sdc`` line 49, ``set_false_path -hold`` from both reset
       pads
     - 6,402
     - Hold and removal. None is timed in this mode anyway, because the
       reset pads have no clocked arrival here.
     - As above
   * - capture
     - ``capture.sdc`` line 55, ``set_max_delay 8.70
       -ignore_clock_latency`` to ``alarm``
     - 1
     - Output setup, replaced by a bound from the alarm flop's clock pin
     - As in functional mode
   * - capture
     - ``capture.sdc`` line 63, ``set_disable_timing -from CLK -to SCD``
       on every ``sg13g2_sdf*``
     - 12,557
     - Setup and hold at the scan input of every scan flop
     - With ``scan_en`` low every scan flop captures D. Shift mode times
       the scan path.
   * - shift
     - ``shift.sdc`` line 9, ``set_case_analysis 1 test_mode``
     - 3,317
     - Paths from the pad to 3,309 clear pins through the reset bypass and
       to 8 ``txd[0]`` pads through the scan-out muxes
     - Every flop runs on ``scan_clk`` through its stagger tap. The tester
       changes ``test_mode`` and ``scan_en`` only while the clocks are
       parked.
   * - shift
     - ``shift.sdc`` line 10, ``set_case_analysis 1 scan_en``
     - 12,694
     - Paths from the pad to the scan enable of every scan flop and clock
       gate, and to 17 output pads
     - As above
   * - shift
     - ``shift.sdc`` line 58, ``set_max_delay 8.70 -ignore_clock_latency``
       from both reset pads
     - 3,315
     - Recovery at 3,313 clear pins, replaced by a bound of 8.70 ns
       without clock latency. Two endpoints are the bond pads.
     - The reset pads stay asynchronous and reach every clear pin straight
   * - shift
     - ``shift.sdc`` line 59, ``set_false_path -hold`` from both reset pads
     - 3,315
     - Removal. None is timed in this mode anyway, because the reset pads
       have no clocked arrival here.
     - As above
   * - shift
     - ``shift.sdc`` line 67, ``set_disable_timing -from CLK -to D`` on
       every ``sg13g2_sdf*``
     - 12,099
     - Setup and hold at D of every scan flop (12,099 of the 12,557 D
       pins have a path in shift)
     - The kit's scan flops check D whatever the scan enable holds, and a
       high ``scan_en`` selects the scan input. The shift simulation
       asserts that every scan enable pin stays high.
   * - shift
     - ``shift.sdc`` line 68, ``set_disable_timing -from CLK -to GATE`` on
       every ``sg13g2_slgcp_1``
     - 120
     - Setup and hold at the enable of the 120 FIFO and descriptor clock
       gates. The four SRAM clock gates match too, with a constant enable.
     - The kit's clock gates check their enable whatever the test enable
       holds, and a high ``scan_en`` forces every gate open

The 14 path exceptions add up to the command's figure of 24,248 endpoints.
That sum counts an endpoint once for every exception that covers it. Each
bound shares its endpoints with the hold false path beside it, the two
multicycle lines share the 24 output pads, and the first stage of each
level synchronizer in functional mode is covered both by the reset lines
and by the crossing lines of its clock pair. Counted once, the path
exceptions cover 2,381 endpoints in ``func``, 6,427 in ``capture`` and
3,315 in ``shift``, 12,123 in all. The same run times 49,094 endpoints
over the three modes (16,603, 16,599 and 15,892).

Most rows take out test paths, or functional checks that another mode
times in full. The shift lines 67 and 68, for example, disable checks that
``func`` and ``capture`` time at 8.70 ns. In functional mode the paths
between ``core_clk`` and ``ref_clk`` and from the reset pads keep only a
setup bound and lose hold, as asynchronous paths do, and ``alarm`` is held
to a bound from its flop instead of its output delay. Capture times the
crossing paths again on the single clock.

Two exceptions reach further than their written reason. In ``capture``,
lines 48 and 49 name only the clear pins, but through the bypass the reset
pads also drive the FIFO hold signals (``hold_core`` and ``hold_ref``) and
the level synchronizers, so 2,967 D pins and 120 clock gate enables also
keep only the bound and lose their hold check. In ``shift``, line 68 also
matches the four SRAM clock gates, whose test enable is tied low. Their
enable is constant in shift, so no path is lost there.

Release 1.0's constraints are frozen with its layout, so both were narrowed
in release 1.1, by a constraints patch of its ECO. Release 2.0 carries the
narrowed lines in ``constraints/`` itself, and its revision stage patches
no constraint. In
``capture`` the bound and the hold false path from the reset pads now end
on the clear pins alone (3,313 endpoints). A second pair, with its own
reason, covers the 2,967 D pins and 120 gate enables: both reset pads stay
high from shift through the capture pulse (interface, Test procedures), so
those paths carry no change in test. They cannot simply be timed against
``core_clk``. With the pads referenced to its edge, as in functional mode,
they meet setup by 3.759 ns at the slow corner but miss hold at 88
endpoints by up to 1.510 ns there, and at 398 endpoints by up to 0.717 ns
at the fast corner. In ``shift`` the clock gate line leaves out the four
SRAM gates. The slacks of every mode and corner are unchanged, and the
sign-off command counts 26 exceptions in release 1.1, covering 24,244 of
49,092 timed endpoints (the two bond pads of the reset pins are no longer
covered).

Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Risk
     - Answer
   * - The 6.4 ns SRAM read leaves about 1.5 ns at the capture flop
     - Capture flops in placement regions at the pins, channels with no
       blockage
   * - The core clock runs from the south-west corner to loads in the centre
       and on the far side under a 3.5 ns cap
     - Designed trunk in Metal4 and Metal5 to a central root, budget above
   * - The window gate is a single-cycle path into eight SRAM read enables
       around the core
     - A registered window flag counted down in each guardian, one AND in
       front of the macro
   * - The stagger must be wide enough at the fast corner with variation,
       and the scan pads must see a single edge
     - Twelve delay cells a step, judged with derates on the unshared clock
       paths; every scan pad register in group 0, and later groups handed on
       one step at a time through lock-up latches
   * - The crossbar spans the die, with 256 source bits reaching four sides
     - Registered at the banks and at its output, one cycle each, with the
       crossbar in the centre
   * - The voter gathers 192 bits from three macros
     - All three copies in one corner stack, vote one cycle after capture

RTL freeze
==========

The RTL is frozen at commit d562976, the RTL of the first full pass to GDS
and of the sign-off run on it (``runs/signoff_second.rst``). The last
changes before the freeze came from those runs: the slot-table repairs act
at the load (DR-21, from the gate-level runs from random starts), and the
scan-out stage runs on the RMII clock of group 0 (from the clock stage's
timing report). From now on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason. The
review table or the run record that shows the reason gets a row, and the
change is followed by a whole sign-off run.

Two changes came after the freeze, both from the review of the shift timing
(DR-22): the output pads other than the scan-outs are held low while
``scan_en`` is high, and the stagger step grew from 10 to 12 delay cells so
that the stagger holds 2 ns at the fast corner with derates (commit
4f7be84, ``runs/closure.rst``).

Release 2.0 changes the RTL for clock gating alone, under a testbench that
was locked before the change: the top-level testbench and the unit
testbenches in ``tb/`` are release 1.1's byte for byte, and a new
testbench, ``clock_gating_tb``, adds the cases of DR-35. Each gated unit is
proved equal to its release 1.1 RTL (``make unit-equivalence``,
``doc/verification.rst``).
