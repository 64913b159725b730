===================
Reims-TTS interface
===================

Reims-TTS is an eight-port time-triggered Ethernet switch with a bus guardian
on every port. Each port is RMII at 100 Mb/s. A frame received on a port is
checked and kept in that port's own ring buffer, and it leaves only inside the
transmit windows that the slot table gives to its destination ports. The slot
table is held in three copies that are voted on every read. Configuration
arrives in-band, as frames to a reserved address on any port, and status
leaves the same way, in reply frames.

This document covers what can be seen at the pads, in the configuration
records and in the reply frames. The internal structure is in the Reims-TTS
specification.

Pads
====

The pad ring has 21 slots a side. Slots count from 1, from south to north on
the west and east sides and from west to east on the north and south sides.
The table below is the pinout.

.. csv-table:: Pinout
   :file: pads.csv
   :header-rows: 1
   :widths: 8, 6, 16, 24, 22, 10

Every signal pad is a plain input (sg13g2_IOPadIn) or a 16 mA output
(sg13g2_IOPadOut16mA). In the table of functions, p is the port number 0 to
7.

.. list-table:: Pad functions
   :header-rows: 1
   :widths: 22, 10, 36, 32

   * - Signal
     - Direction
     - Function
     - Test mode (``test_mode`` high)
   * - ``core_clk``
     - in
     - Core clock, 115 MHz (8.70 ns)
     - Capture clock of every flop
   * - ``ref_clk``
     - in
     - RMII reference clock, 50 MHz (20 ns), asynchronous to ``core_clk``
     - Not used
   * - ``scan_clk``
     - in
     - Not used
     - Shift clock, 25 MHz (40 ns)
   * - ``scan_en``
     - in
     - Held low
     - High for shift, low for capture
   * - ``test_mode``
     - in
     - Held low
     - High
   * - ``core_rst_n``
     - in
     - Core-domain reset, active low
     - Acts on its flops without synchronizer
   * - ``ref_rst_n``
     - in
     - RMII-domain reset, active low
     - Acts on its flops without synchronizer
   * - ``alarm``
     - out
     - High while an enabled ALARM bit is set
     - As in functional mode
   * - ``rmii<p>_rxd[1:0]``
     - in
     - Receive dibit
     - ``rxd[0]`` is the scan-in of chain p
   * - ``rmii<p>_crs_dv``
     - in
     - Carrier sense and data valid
     - Not used
   * - ``rmii<p>_rx_er``
     - in
     - Receive error
     - Not used
   * - ``rmii<p>_txd[1:0]``
     - out
     - Transmit dibit
     - ``txd[0]`` is the scan-out of chain p
   * - ``rmii<p>_tx_en``
     - out
     - Transmit enable
     - As in functional mode

Pad timing
----------

.. list-table::
   :header-rows: 1
   :widths: 30, 20, 50

   * - Pads
     - Reference
     - Timing
   * - RMII inputs
     - ``ref_clk`` rising, at its pad
     - Change no earlier than 2 ns and no later than 10 ns after the edge
   * - RMII outputs
     - ``ref_clk`` rising, at its pad
     - Valid at most 12 ns after the edge, into 10 pF
   * - Scan-in and scan-out
     - ``scan_clk`` rising, at its pad
     - 16 ns input delay and 16 ns output delay

Clocks and modes
================

The two functional clocks are asynchronous to each other. The mode is set by
``test_mode`` and ``scan_en`` alone. Note that ``scan_en`` must be low in
functional mode as well. It is the test enable of every register clock
gate and opens them all, so a high ``scan_en`` would load each gated
register on every clock edge. The gates of the FIFO and descriptor
storage would corrupt the stored frames, and in release 2.0, which also
gates most other registers of the core, the schedule, the mover, the
configuration and the counters would lose their state as well. Otherwise
release 2.0's clock gates change nothing at the pads or in the registers.

While ``scan_en`` is high, every output pad except the scan-outs is held low,
so the 16 mA drivers do not switch during shift. With ``test_mode`` low there
is no scan-out, and every output pad (``rmii<p>_txd``, ``rmii<p>_tx_en`` and
``alarm``) is low from the moment ``scan_en`` rises until it falls, whatever
the chip was sending.

.. list-table::
   :header-rows: 1
   :widths: 12, 12, 12, 64

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - func
     - 0
     - 0
     - Core logic and SRAMs on ``core_clk``, RMII logic on ``ref_clk``
   * - shift
     - 1
     - 1
     - Every flop on ``scan_clk``, in four groups whose edges are at least
       2 ns apart at the flops. The SRAMs are not clocked.
   * - capture
     - 1
     - 0
     - Every flop and SRAM on ``core_clk``

Scan
----

There are eight scan chains, with lengths within 5% of each other. Chain c
shifts in from ``rmii<c>_rxd[0]`` and out to ``rmii<c>_txd[0]``. While
``test_mode`` is high, ``rmii<c>_txd[0]`` shows the chain's last flop, and
the other output pads are held low while ``scan_en`` is high, as above. In
capture mode they carry their functional values. The scan insertion report
gives the order and length of each chain.

The flops are split into four shift groups, one per side of the die, and
``scan_clk`` reaches group g through g steps of a delay line, so the groups
do not switch together. Every chain starts on a flop of group 0 by its
scan-in pad and ends on a flop of group 0 by its scan-out pad, so the scan
pads see only the group 0 edge. A chain of a later group is handed on one
group at a time through lock-up latches, each open while the clock of the
group before it is low. A lock-up latch adds no shift cycle.

Test procedures
---------------

The tester runs each pattern as load, capture and unload, and loads the next
pattern while it unloads the last one.

Shift
  ``test_mode`` and ``scan_en`` high, ``core_clk`` parked low, both reset
  pads high. ``scan_clk`` runs at 40 ns and stays high for at least 10 ns
  of each period, because a lock-up latch passes its bit on the falling
  edge of its group, which must come after the next group has clocked. The scan-in pads change 16 ns after each rising edge of
  ``scan_clk`` at its pad, and the scan-out pads are valid 16 ns before the
  next one. The reset pads must not change during shift.

Mode change
  ``scan_en`` and ``test_mode`` select the group clock muxes, which are
  plain multiplexers. The tester changes them only while ``scan_clk`` and
  ``core_clk`` are parked low and every stagger tap has fallen: no earlier
  than 40 ns after the last falling edge of ``scan_clk`` or ``core_clk``,
  and at least 40 ns before the next rising edge of either. A change inside
  a tap's high time would cut a group's clock short or give it an extra
  edge.

Capture
  ``test_mode`` high and ``scan_en`` low, and both reset pads still high,
  as in shift, until the capture pulse has ended. The tester drives the
  RMII inputs and compares the output pads after the mode change and before
  the capture pulse. Then it gives one ``core_clk`` pulse (8.70 ns period,
  so high for 4.35 ns), and changes the mode back to shift by the rule
  above. It never compares the outputs in the cycle after the capture
  pulse. The pads that the capture edge changes are next read in shift,
  through the chains.

The routed layout gives these figures at the slow corner, with the 5%
derates (``make clock-check``). The last stagger tap falls at its group mux
24.8 ns after the falling edge of ``scan_clk`` at its pad, so 40 ns leaves
15 ns to spare, and a change of ``scan_en`` or ``test_mode`` reaches the
group muxes 4.2 to 8.1 ns after the pad. Every lock-up latch opens at least
12.3 ns after the last flop of the next group has clocked, so the high time
of ``scan_clk`` could shrink to 7.7 ns, and 10 ns keeps 2.3 ns of that.

Resets
======

``core_rst_n`` resets the core domain (schedule, slot-table access, banks,
mover, configuration, registers and counters) and ``ref_rst_n`` resets the RMII
domain (receive and transmit MACs). Both are active low. Each acts at once in
its own domain when asserted, and the other domain sees it through a two-flop
synchronizer, at the second or third edge of that domain's clock. Each is
released inside its domain through a two-flop synchronizer, so its logic
leaves reset on the second or third edge of that domain's clock after the pad
rises, and acts first on the edge after that. It leaves reset on the second
edge when the pad rises in time for the setup of the first.

A reset pulse must be at least 32 ``ref_clk`` cycles (640 ns) long with both
clocks running. That holds for either reset alone and for both together. At
power-up both resets must be asserted together.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 24, 38, 38

   * - Item
     - ``core_rst_n`` alone
     - ``ref_rst_n`` alone
   * - Stored frames
     - Lost. Every descriptor is freed and every ring is empty.
     - Kept, and sent in later slots
   * - Schedule
     - Stopped (RUN = 0), every guardian closed
     - Keeps running
   * - Slot table
     - Kept, never cleared
     - Kept
   * - Registers, counters, ALARM
     - Reset values
     - Kept
   * - Local time
     - 0, counting from the release
     - Keeps counting
   * - Frame being received
     - Stored whole or lost whole (see below)
     - Lost. The receive MAC then waits for CRS_DV low.
   * - Frame being sent
     - TX_EN falls at the third or fourth rising edge of ``ref_clk`` after
       the assertion, and the rest is lost. A frame waiting in the transmit
       FIFO can still start at an edge up to the third and then ends within
       its preamble, so no byte of it leaves.
     - TX_EN falls at once, the rest is lost

Every crossing between the two domains is closed while either reset is
asserted, and after it rises until the release has passed the synchronizers,
that is until the second or third edge of each side's clock. So the receive
crossing takes words again at most three ``ref_clk`` cycles after
``core_rst_n`` rises. While a crossing is closed it accepts nothing, so
no port takes a transfer while the logic behind it is in reset. A frame that
was inside a crossing when it closed is lost whole. It is never delivered in
part and never joined to another frame. A frame lost this way counts once
in RX_ERRORS of its port or not at all.

A frame on the line during a core reset alone is stored whole if its first
data word reaches the core after the crossing has opened again, and lost whole
otherwise. Because the preamble and the first word take 48 ``ref_clk`` cycles,
a frame whose CRS_DV rises in the first ``ref_clk`` cycle after
``core_rst_n`` rises is always received. It is subject to the usual storage
rules, so a configuration frame is kept and a data frame is dropped, because
the schedule is stopped after a core reset.

After a reset of the RMII domain, the receive MAC ignores the line until it
has seen CRS_DV low for one cycle. Its first sample of the line is taken at
the third rising edge of ``ref_clk`` after ``ref_rst_n`` rises, or at the
fourth, so CRS_DV low at the first two edges alone is never seen. A frame
whose CRS_DV is high at the third and the fourth edge is therefore ignored
whole, whatever CRS_DV was before. A frame whose CRS_DV is low at the third
and the fourth edge and rises later is received. Any other frame on the line
at the release is either received or ignored, but never taken in part. For
example, a frame that was on the line through the reset, drops CRS_DV for
the second edge alone and is sent again from the third edge is ignored.

Events inside a domain that is being reset are not counted. After
``core_rst_n`` rises, every counter and ALARM bit reads 0 until a new event
occurs. A transmission ended by either reset is not counted in TX_ABORTS and
sets no ALARM bit. An early end in the last few ``ref_clk`` cycles before a
reset is asserted may also go uncounted.

Receive
=======

The receive MAC samples CRS_DV, RXD and RX_ER on the rising edge of
``ref_clk``. Each byte arrives as four dibits, least significant first
(``rxd[1:0]`` carries bits 1:0 of the byte, then 3:2, 5:4 and 7:6). A frame
starts with CRS_DV high and preamble dibits 01, and its data begins with the
dibit after the first 11, which ends the start-of-frame delimiter (0xD5). The
frame ends at the first cycle with CRS_DV low. Toggling CRS_DV inside a frame
is not supported.

At least one preamble dibit 01 must come between the rise of CRS_DV and the
11 that ends the delimiter. Ethernet gives every frame a preamble and a gap of
96 bit times (48 cycles) after the frame before, and a frame without either is
not valid. The MAC ignores a frame with no preamble dibit whole and counts it
nowhere. For example, CRS_DV rising with 00 and then 11 starts no frame, and
the MAC waits for CRS_DV low. In the cycle after a frame ends the MAC does
not look at the line. So when CRS_DV is low for a single cycle between two
frames, the first dibit of the second frame is not seen, and that frame is
received only if a 01 follows its first dibit. A second frame that starts
with 01 and then 11, or with 00 and then 11, is ignored whole.

A frame is its L bytes from the destination address (DA) to the frame check
sequence (FCS). The FCS is the IEEE 802.3 CRC-32 over DA to the end of the
payload, in the usual Ethernet byte order. A frame is in error when any of the
following holds:

* RX_ER is high in any cycle from the rise of CRS_DV to the frame's end, the
  preamble and delimiter included.
* The frame ends with an incomplete byte (alignment error).
* L is less than 64, or more than 1518 for a data frame or 512 for a
  configuration frame. No word past that limit is stored.
* The core could not take the frame's words as fast as they arrived.
* The FCS is wrong.

A frame that ends before its first whole byte is ignored and counted
nowhere. So is a frame whose first word finds the receive crossing unable to
take it, because the crossing is full, closed by a reset, or still holding
the end status of the frame before.

A frame whose DA is 03-52-54-54-53-00 (in wire order) is a configuration
frame. Every other frame is a data frame. The switch never looks up a
destination address. A data frame goes wherever the slot table sends its
source port's frames with its frame identifier, which is the low four bits of
DA byte 5 (the sixth byte on the wire).

Storage
-------

Each port keeps its frames in a ring of 512 words of 32 bits. A frame takes
ceil(L / 4) words. Byte i of the frame is stored in word i / 4 at bits
8 * (i mod 4) + 7 down to 8 * (i mod 4), and the unused bytes of the last word
are zero. The span of a port is the number of words from the start of its
oldest stored frame to its write position. It includes the words of frames
that were freed out of order and have not yet been passed by the oldest one.

Each port has ``DESC_PER_PORT`` descriptors for data frames (a design
parameter, 2 by default, legal from 1 to 4) and one descriptor for a
configuration frame. Words are stored as they arrive. The frame's kind is
known once its destination address is complete, with its second word. A word
is stored only while the span, counting that word, stays within the 512
words of the ring, so no stored word is ever overwritten. A frame that would
pass that point is dropped.

A data frame is dropped as soon as the span, counting the words stored so
far, exceeds 384 words. When it ends, it is kept only if all of the following
hold, and dropped otherwise:

* The schedule runs.
* A data descriptor is free.
* It has no error. A port's test bit (PORT_TEST) lets a data frame whose only
  error is a wrong FCS be kept as if it were good.

The descriptor and the schedule are looked at only when the frame ends. A
frame that begins while both descriptors of a port are in use is therefore
kept if a transfer frees one before the frame ends. Likewise, a data frame
that begins before RUN is written is kept if the schedule runs at its end,
and one that ends after a stop is dropped.

A configuration frame is dropped if the port's configuration descriptor is
still in use when the frame's kind becomes known. It never takes more than
128 words, because no word past its 512th byte is stored. It is kept at its
end only if it has no error (the test bit does not apply). It may use the 128 words that data frames leave free, so a port
can be configured even when its data descriptors and its share of the ring
are full. While the schedule is stopped, only configuration frames are kept.

After a configuration frame has been applied, its descriptor is freed. When
the bank writer is next idle, with no frame in progress or waiting, and the
freed frame then lies just before the write position, the write position moves
back to its start, so its words are reused. A frame refused by the storage
rules is in progress until it ends, but it leaves the write position at its
own start, so it delays the move and does not prevent it. For example, with a
300-word data frame at words 0 to 299 and a configuration frame at 300 to 427,
the write position returns to 300 once the configuration frame has been
applied. The span is then 300, so a data frame of more than 84 words is
refused, while a further configuration frame still fits.

A stored data frame that no slot claims is dropped by ageing. At every
schedule-cycle start, a stored unclaimed data frame that was already marked
is dropped, and every other stored unclaimed data frame is marked. Claiming a
frame clears its mark. A frame stored during cycle k and never claimed is
therefore dropped at the start of cycle k + 2.

A port can hold several frames of one identifier, but only as many of them
leave in a schedule cycle as that identifier has slots of the port. A frame
stored beyond that is dropped by ageing before its turn comes. For example,
with one slot a cycle for identifier 3 of port 1 and two such frames stored
in cycle k after that slot, the first leaves in cycle k + 1 and the second is dropped at
the start of cycle k + 2, because it was marked at the start of cycle k + 1
and no slot claimed it in that cycle.

.. list-table:: Counting of received frames
   :header-rows: 1
   :widths: 60, 40

   * - Outcome
     - Counters of the receiving port
   * - Stored (data or configuration)
     - RX_FRAMES
   * - Stored by the test bit despite a wrong FCS
     - RX_FRAMES and RX_ERRORS
   * - In error, not stored
     - RX_ERRORS
   * - Refused by the storage rules
     - RX_DROPS
   * - Dropped by ageing or at a schedule stop
     - RX_DROPS

A frame that is refused by the storage rules and then also ends in error
counts once, in either RX_DROPS or RX_ERRORS. A frame refused before its end
counts in RX_DROPS at the refusal, so a reply or a COUNTER_CLEAR made while
it is still on the line already sees the count.

Slot table and schedule
=======================

The slot table has 512 entries of 64 bits. Local time is a 32-bit count of
``core_clk`` cycles. It is 0 in core reset, counts up by one every cycle and
wraps, and it can be loaded by TIME_LOAD. Every time comparison is made
modulo 2^32. A time x is due when (local time - x) mod 2^32 < 2^31, and a
window with open time o and length n is open while (local time - o) mod 2^32
< n.

.. list-table:: Slot-table entry
   :header-rows: 1
   :widths: 16, 24, 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - offset
     - Window open time in core cycles from the schedule-cycle start
   * - 47:32
     - length
     - Window length in core cycles
   * - 50:48
     - source
     - Port whose frames the slot sends
   * - 58:51
     - destinations
     - Mask of ports that transmit in the window
   * - 59
     - last
     - Last entry of the schedule cycle
   * - 63:60
     - frame identifier
     - Only frames with this identifier are taken

Schedule cycle
--------------

The schedule is stopped after reset, because the slot table holds nothing
valid until it has been written. Writing RUN = 1 starts it, and writing it
again while the schedule runs has no effect. The first schedule cycle starts
at CYCLE_START, as soon as that time is due. CYCLE_START is 0 after reset
and is set by TIME_LOAD.

Software must load local time with TIME_LOAD before it writes RUN = 1, in an
earlier record of the same frame or in an earlier frame. Otherwise the first
cycle starts at CYCLE_START = 0 against a local time that is not synchronized
to the network. If local time has already run 2^31 or more cycles past 0
(about 18.7 s after a core reset), that start is not due until local time
wraps, and a TIME_LOAD written after RUN is held until that start.

In a cycle with start S, entry i (counting from 0) is loaded one core cycle
after S + offset(i) falls due, and entry 0 two cycles after, when its open
time is the cycle start itself. The engine then goes on to entry i + 1. At
most one entry is loaded per core cycle, and entries that fall due in
consecutive core cycles are loaded in consecutive core cycles. After an entry with the
last flag, or after entry 511, the engine waits until S + CYCLE_LENGTH is
due. That is the next cycle start. S grows by CYCLE_LENGTH, the ageing step
runs and the engine goes back to entry 0. CYCLE_LENGTH is read when the
engine waits for the cycle end, so a write while running can lengthen or
shorten the cycle in progress. Software must write entries with offsets in
rising order and with offset + length no more than CYCLE_LENGTH. To move
the end of the table while the schedule runs, software writes the new last
entry before it clears the last flag of the old one, because in between the
schedule reads on past the old end into words that may never have been
written.

Loading an entry sets the window of every destination in its mask to
open = S + offset and the entry's length, and marks that guardian valid. A
transfer still in flight to any of those destinations is cut first. An entry
with an empty mask loads nothing and closes no window. The engine passes
over it as it reads it, so it takes no load cycle, unless it has the last
flag or is entry 511. An empty entry with a copy to repair is passed over
too, except in a cycle in which the entry about to load has a copy to
repair as well. It then takes a load cycle.

A port sends at most one frame in a window, and a frame never runs on into
the next window. Loading a guardian whose window is still open therefore
ends that window at once, and a transmission in progress on the port ends
early, counts in TX_ABORTS and sets ALARM bit p. Between any two windows the
guardian shows the transmitter a closed window for at least 4 core cycles.

The transmitter sees a close only through its synchronizer, so a frame
waiting in its FIFO must be held back before the core closes the window.
The engine flags every destination of an entry 12 core cycles before the
entry falls due. From then until 12 core cycles after the entry has loaded,
the transmitters of those destinations, and of every destination of a
transfer that the load will cut, are held from starting a frame, and a
transfer that has not sent its first word waits. The hold passes the
transmitter's synchronizer, so TX_EN of a new frame never rises later than
one core cycle before the load. A frame held back this way is discarded
unstarted when its window closes.

An entry loads only once each destination in its mask has been held, or
has shown the transmitter a closed window, for the 11 core cycles before
the load. An entry flagged 12 cycles ahead always meets this. The engine
sees the 12 entries that it has fetched ahead, not counting those it passes
over, and reads one entry a core cycle. Where more entries fall due than
core cycles pass, it can read an entry less than 12 cycles before the entry
falls due. That entry loads up to 11 core cycles late, when its hold has
passed, and only its own destinations are held. A configuration write while
the schedule runs moves no other entry. The entry that it writes is read
again 4 core cycles after the write, and loads late only where rewrites of
disagreeing copies hold that read back past its flag time. A schedule
whose loads of each destination are 32 cycles apart never loads late.

Two loads of one destination must be at least 32 core cycles apart. The
transmitter tells the frames of its open window from stale ones by a single
identifier bit that alternates from window to window, so the stale words of
one window must have left the transmit FIFO before the window after next
opens. A schedule in which the windows of one destination do not overlap
meets this rule, because a window that can carry even a 64-byte frame is
at least START_LATENCY + WIRE(64) + TX_CLOSE_MARGIN = 716 cycles long.

A guardian is valid from its load until its window closes, that is, until
(local time - open) mod 2^32 >= length. A schedule stop and an applied
time load also clear it. A window is open only while its guardian is valid,
so a window never opens again when local time comes round after 2^32 cycles,
or when a time load brings local time back into it.

The transmitter of a port may start or continue a frame only while its
guardian is valid and (local time - open) mod 2^32 < length - TX_CLOSE_MARGIN.
This enable passes through a two-flop synchronizer into the RMII domain, and
TX_CLOSE_MARGIN covers that delay, so TX_EN is never high after the window
has closed. A window no longer than TX_CLOSE_MARGIN never enables its
transmitter.

Stop and time load
------------------

Writing RUN = 0 stops the schedule 13 core cycles after the record is
applied. In those cycles no entry is loaded and no cycle starts, and every
transmitter is held from starting a frame as before a load. The stop then
has these effects:

* No further entry is loaded.
* Every guardian closes, which cuts every transfer and every transmission in
  progress. Claimed frames are freed as their cut transfers retire.
* Every unclaimed data frame is dropped, and data frames are dropped on
  arrival.
* A time load that is still held for the next cycle start is applied at the
  stop.

TIME_LOAD carries a local time in its low word and a next cycle start in its
high word. While the schedule is stopped, both are applied at once: local
time takes the low word and CYCLE_START the high word. While it runs, the
load is held until the first cycle start that falls due 12 or more core
cycles after the record is applied, and it is applied there instead of that
cycle start. Every transmitter is held from starting a frame for the 12
cycles before, as before a load. Local time then takes the low word, every
guardian closes, and the next cycle starts when the high word is due. The ageing step runs once, at
the cycle start when the high word is due, and not at the start that the load
replaced. A second TIME_LOAD written while one is held replaces it.

For example, to start a schedule with its first cycle at local time 1000,
software sends one configuration frame with these records, in order: the
entries, TIME_LOAD with low word 0 and high word 1000, and CONTROL with
RUN = 1.

A stop leaves CYCLE_START where the last time load put it, so software
restarts the schedule the same way, with a TIME_LOAD before RUN = 1.
Without one, the first cycle starts at the old CYCLE_START, which is long
due, and the engine runs through every cycle start since then back to back.
It reads every entry of each of those cycles one a core cycle and loads
those it does not pass over, opens no window because each one has already
closed, and runs the ageing step at each cycle
start, so frames stored meanwhile are dropped, until it has caught up with
local time. A caught-up cycle lasts its number of entries, those with an
empty mask included, plus three core cycles, and the first one a cycle more.

Forwarding
==========

When a window opens, the slot claims the oldest stored, unclaimed data frame
of its source whose frame identifier equals the entry's. Age follows the ring
order, so the oldest frame is the one stored first. If there is none, the slot
sends nothing, and a frame stored after its window has opened waits for a
later slot. Two slots of one source that overlap in time therefore send two
different frames, and a frame that arrives too late for its slot does not
move later frames into the wrong slots.

The claimed frame is sent only if its wire time fits what is left of the
window on every destination. The estimate uses the following values, all in
core cycles.

.. list-table:: Forwarding constants
   :header-rows: 1
   :widths: 22, 18, 60

   * - Name
     - Value
     - Meaning
   * - WIRE(L)
     - ceil((L + 8) * 37 / 4)
     - Preamble, delimiter and frame at 9.25 cycles a byte
   * - IFG
     - 111
     - Interframe gap
   * - START_LATENCY
     - 40
     - From the fit check to the first dibit on the wire
   * - TX_CLOSE_MARGIN
     - 10
     - Transmitter closes this much before the window

Each destination d has a next-free time, which is valid until it is due. A
time load does not change how many core cycles ahead a next-free time lies.
The estimated start is the latest of local time + START_LATENCY and the
valid next-free times of the destinations in the mask. With a frame of L bytes and
a window (open, length):

* If (start - open) mod 2^32 + WIRE(L) <= length - TX_CLOSE_MARGIN, the frame
  is sent. The next-free time of every destination becomes
  start + WIRE(L) + IFG.
* Otherwise, if START_LATENCY + WIRE(L) > length - TX_CLOSE_MARGIN, the frame
  can never fit this window. It is dropped and counted in RX_DROPS of the
  source.
* Otherwise the claim is released and the frame waits for the next slot of
  its source with its identifier.

The fit check is made two core cycles after the entry's load, for example
three core cycles after the window opens for an entry loaded one cycle after
its open time, and four for entry 0 when it opens at the cycle start.

For example, a 64-byte frame has WIRE = 666. On an idle destination it fits a
window of 720 cycles if the fit check is made within four cycles of the open
time. A window of 700 cycles can never take it, so the frame is dropped
there.

A frame is sent to every destination of the mask at once. The transfer is
done when its last word has been read from the source's ring. The frame is
then freed and TX_FRAMES of every destination counts it. A transfer is cut
when its window closes, the schedule stops, a time load is applied, or a
later entry reloads one of its destinations before its last word has been
read. A cut frame is freed and counted in RX_DROPS of the source. If the
cut transfer had already sent words of the frame, every destination's
transmitter is then told to drop what it has of the frame. The request
passes the words still queued for the transmitter and acts within six
``ref_clk`` cycles of the cut. A transmitter that has not started the frame
discards it unstarted, and one that is sending it ends early.

Transmit
========

A transmitter starts a frame only while its guardian allows it, only if the
frame's transfer was loaded for the window that is open on the port, and at
least 48 ``ref_clk`` cycles after TX_EN last fell or after ``ref_rst_n``
rose. It sends the preamble and delimiter (seven 0x55 bytes and one 0xD5) and
then the frame bytes, as dibits least significant first, with TX_EN high. The
transmitter computes the CRC-32 of the frame again and compares it with the
frame's own FCS before the first FCS dibit leaves. The FCS is never generated
inside the chip.

A frame that has not started when its window closes never leaves, whether
the window closes at its end, at a stop, at a time load or because a later
entry reloads the guardian. This holds even when the frame is already
waiting in the transmit FIFO. The transmitter discards it without raising
TX_EN and counts nothing. If the frame's transfer was cut, the source counts
it in RX_DROPS as usual.

A transmission ends early in the cases below. Where the guardian closes,
TX_EN falls within five ``ref_clk`` cycles after it. The guardian closes one
core cycle after a load or an applied time load, and 14 core cycles after
the record that writes RUN = 0 is applied.

.. list-table::
   :header-rows: 1
   :widths: 60, 40

   * - Cause
     - Counted
   * - Recomputed CRC differs from the frame's FCS (no FCS dibit leaves)
     - TX_ABORTS
   * - Guardian closes, or is reloaded, while TX_EN is high
     - TX_ABORTS and ALARM bit p
   * - The word that holds byte i + 4 of the frame has not reached the
       transmitter when byte i starts (underrun)
     - TX_ABORTS
   * - The transfer was cut while the port's own window stays open, or the
       first word of another frame arrives
     - TX_ABORTS

After an early end the transmitter discards the rest of the frame and starts
again only with the first word of a new frame, so no tail of one window leaks
into the next. When the early end was caused by the first word of another
frame, that frame is started under the usual rules. Each early end counts
once, and only a transmission whose TX_EN was high counts. A frame whose
start was cut before TX_EN rose never leaves and counts nothing.

Configuration
=============

A configuration frame is applied only if it was stored, so only with a good
FCS. Its records are applied in order after the whole frame has been stored,
the first 21 core cycles after it is stored and each further one 11 cycles
after the one before, when no other configuration frame is being served. Every
cycle in which the bank writer or the mover takes the port's bank from a read
of the frame adds one. Configuration frames are served one at a time. When
several ports hold one, they are taken round robin, and the order between
ports is otherwise free. A port holds at most one configuration frame at a
time.

.. list-table:: Configuration frame
   :header-rows: 1
   :widths: 20, 80

   * - Bytes
     - Content
   * - 0 to 5
     - DA 03-52-54-54-53-00
   * - 6 to 11
     - Source address (SA) of the sender
   * - 12 to 13
     - EtherType 0x88B5 (not checked)
   * - 14
     - Record count N
   * - 15
     - Flags. Bit 0 requests a reply frame.
   * - 16 to L - 5
     - Records, 12 bytes each
   * - L - 4 to L - 1
     - FCS

The number of records applied is the smaller of N and
floor((L - 20) / 12). A record is three 32-bit words w0, w1 and w2, each
little-endian, so byte 16 is bit 7:0 of the first record's w0.

.. list-table:: Record
   :header-rows: 1
   :widths: 20, 80

   * - Field
     - Meaning
   * - w0[31:28]
     - Kind: 1 writes a slot-table entry, 2 writes a register, other kinds are
       ignored
   * - w0[26:24]
     - Copy mask for an entry: bit 0 copy A, bit 1 copy B, bit 2 copy C. 000
       writes all three copies.
   * - w0[15:0]
     - Entry index (an index above 511 is ignored) or register address
   * - w1
     - Data bits 31:0
   * - w2
     - Data bits 63:32

A copy mask that names fewer than three copies lets test software make the
copies disagree. For example, writing copy A alone makes A differ from B and
C. The next time the schedule loads that entry, the load takes the value of B
and C, A is rewritten with it, VOTE_REPAIRS counts one and ALARM bit 8 is set.
An entry with an empty mask is repaired and counted in the same way when the
schedule reads it and passes it over, which can be most of a schedule cycle
before its open time.

Only an entry that the schedule loads or passes over is repaired or counted.
The schedule reads a few entries ahead of its loads, past the last entry of
the cycle. Reads past the last entry, and queued entries that a stop or a
configuration write throws away before they load, change no copy and count
nothing. After power-up every word of the three copies holds an arbitrary
value, so an entry that software never wrote raises no alarm as long as the
schedule never loads it or passes it over.

Registers
---------

Addresses that are not listed are ignored, and so are unlisted bits. There
is no register read. The reply frame reports RUN, CYCLE_LENGTH and PORT_TEST
with the status.

.. list-table::
   :header-rows: 1
   :widths: 10, 18, 14, 16, 42

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x0000
     - CONTROL
     - 0
     - 0
     - RUN. Starts (1) or stops (0) the schedule.
   * - 0x0001
     - CYCLE_LENGTH
     - 31:0
     - 115000 (1 ms)
     - Schedule-cycle length in core cycles
   * - 0x0002
     - TIME_LOAD
     - 63:0
     - Action
     - Local time (31:0) and next cycle start (63:32)
   * - 0x0003
     - PORT_TEST
     - 7:0
     - 0
     - Bit p keeps data frames of port p whose only error is the FCS
   * - 0x0004
     - ALARM_ENABLE
     - 8:0
     - 0x1FF
     - Enables each ALARM bit onto the ``alarm`` pad
   * - 0x0005
     - ALARM_CLEAR
     - 8:0
     - Action
     - Writing 1 clears that ALARM bit
   * - 0x0006
     - COUNTER_CLEAR
     - 0
     - Action
     - Writing 1 clears every counter

Alarm
-----

ALARM bits are sticky and reset to 0. The ``alarm`` pad is the OR of the ALARM
bits that ALARM_ENABLE enables, through a register in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 16, 84

   * - Bit
     - Set when
   * - 7:0
     - Transmitter p was cut by its guardian
   * - 8
     - A copy of a loaded slot-table entry disagreed with the vote and was
       rewritten

Counters
--------

Every counter is 16 bits, saturates at 0xFFFF and resets to 0. Several
increments of one counter in the same cycle all count.

.. list-table::
   :header-rows: 1
   :widths: 20, 10, 70

   * - Counter
     - Per
     - Counts
   * - RX_FRAMES
     - port
     - Frames stored, data and configuration (replies are not counted)
   * - RX_ERRORS
     - port
     - Received frames in error, including those kept by the test bit
   * - RX_DROPS
     - port
     - Frames refused by the storage rules, dropped by ageing or a stop,
       dropped as too long for their window, or cut. Replies that could not
       be stored.
   * - TX_FRAMES
     - port
     - Frames sent towards this port whose last word was read from the
       source's ring, including those that the transmitter then aborts or
       discards
   * - TX_ABORTS
     - port
     - Transmissions ended early
   * - VOTE_REPAIRS
     - chip
     - Loaded entries found with a disagreeing copy

Reply frame
-----------

When a configuration frame requests a reply, the reply is built after its
records have been applied and is stored on the same port as a data frame,
under the storage rules for data frames. It leaves in that port's slots like
any other data frame. Its DA is the request's SA, so its frame identifier is
the low four bits of byte 11 of the request. A reply is always stored as a
data frame, even when the request's SA is the reserved configuration
address, because its kind comes from where it was made and not from its DA.
Each value is sampled as its word is built. The reply is 132 bytes long.
Words are little-endian and word k holds bytes 4k to 4k + 3.

A reply is dropped and counted in RX_DROPS wherever a data frame would be.
Note three cases in particular. A reply built while the schedule is stopped is
refused. A reply is stored behind its request, because the request is freed
only once the reply waits for the bank writer, so the request's words count in
the reply's span. With a 512-byte request, for example, the reply is refused
once the span up to the request exceeds 223 words (223 + 128 + 33 = 384). A
reply can leave only in a window of its identifier that is at least
START_LATENCY + WIRE(132) + TX_CLOSE_MARGIN = 40 + 1295 + 10 = 1345 cycles
long, and one claimed by a shorter window never fits and is dropped.

.. list-table::
   :header-rows: 1
   :widths: 20, 80

   * - Word (bytes)
     - Content
   * - 0 to 2 (0 to 11)
     - DA (the request's SA), SA 02-52-54-54-53-00
   * - 3 (12 to 15)
     - EtherType 0x88B5, byte 14 = 0x00, byte 15 = 0x80
   * - 4
     - Bit 0 RUN, bits 16:8 ALARM, bits 31:24 design revision
   * - 5
     - Local time
   * - 6
     - CYCLE_LENGTH
   * - 7
     - Bits 15:0 VOTE_REPAIRS, bits 23:16 PORT_TEST
   * - 8 + 3p
     - Port p: bits 15:0 RX_FRAMES, bits 31:16 RX_ERRORS
   * - 9 + 3p
     - Port p: bits 15:0 RX_DROPS, bits 31:16 TX_FRAMES
   * - 10 + 3p
     - Port p: bits 15:0 TX_ABORTS
   * - 32 (128 to 131)
     - FCS over bytes 0 to 127

Unused bits are zero.

Bits 31:24 of word 4 carry the design revision, with the major number in
bits 31:28 and the minor number in bits 27:24, so software tells the
releases apart from a reply alone. The revision is stamped into the routed
layout by a revision stage, an ECO, so a layout without that stage sends
zero there, as an unused field. The FCS covers these bits like every other
byte.

.. list-table:: Design revision
   :header-rows: 1
   :widths: 40, 60

   * - Release
     - Word 4, bits 31:24
   * - 1.0
     - 0x00
   * - 1.1 (the revision stage on the release 1.0 layout)
     - 0x11
   * - 2.0 as laid out
     - 0x00
   * - 2.0 stamped (the revision stage on the release 2.0 layout)
     - 0x20
   * - 2.1 as laid out
     - 0x00
   * - 2.1 stamped (the revision stage on the release 2.1 layout)
     - 0x21
   * - 2.2 as laid out
     - 0x00
   * - 2.2 stamped (the revision stage on the release 2.2 layout)
     - 0x22
   * - 2.3 as laid out
     - 0x00
   * - 2.3 stamped (the revision stage on the release 2.3 layout)
     - 0x23

Revision cells
~~~~~~~~~~~~~~

In a stamped layout each revision bit is driven by a tie cell of its
value, with a tie cell of the other value beside it, next to the
multiplexer that feeds that bit of the reply word register. A later change
of the revision is then a metal-only change, which moves each changed bit's
net from one tie cell to the other. Bit n of word 4 (n from 24 to 31) uses
the cells and nets below, all under ``u_core.u_cfg``, with the same names
in release 1.1 and in the stamped chips from release 2.0 on.

.. list-table::
   :header-rows: 1
   :widths: 28, 16, 56

   * - Instance or net
     - Cell
     - Function
   * - ``revision_tie_high_<n>``
     - sg13g2_tiehi
     - Drives ``design_revision_<n>`` where bit n is 1 (n = 24 and 28 in
       release 1.1, n = 29 in release 2.0, n = 24 and 29 in release 2.1),
       otherwise spare
   * - ``revision_tie_low_<n>``
     - sg13g2_tielo
     - Drives ``design_revision_<n>`` where bit n is 0 (n = 25 to 27 and 29
       to 31 in release 1.1, n = 24 to 28, 30 and 31 in release 2.0, n = 25
       to 28, 30 and 31 in release 2.1), otherwise spare
   * - ``design_revision_<n>`` (net)
     -
     - The revision bit, into input A1 of ``revision_mux_<n>``
   * - ``revision_mux_<n>``
     - sg13g2_mux2_1
     - Passes the revision bit to the D pin of ``reply_data[n]`` while word
       4 is built, and the word multiplexer's output otherwise
   * - ``revision_decode``
     - sg13g2_nor4_1
     - High while bits 5:2 of ``reply_index`` are zero
   * - ``revision_select``
     - sg13g2_and4_1
     - Drives ``revision_word4_select``, the select of the eight
       multiplexers, high on the step of ``reply_index`` from 3 to 4
   * - ``revision_fanout_<b>``, ``revision_index_<b>`` (net)
     - sg13g2_buf_1
     - In releases 2.0 and 2.2 (b = 2 and 3) and 2.1 (b = 3 and 5), for
       each ``reply_index`` bit b that already drove 8 loads, the kit's
       limit: takes the decode's input and one old load off
       ``reply_index[b]``

To change the revision of a stamped layout, disconnect the tie cell of
the old value from ``design_revision_<n>`` for each bit that changes,
connect the other cell of the pair, and route only those nets again. No
cell is added, moved or resized. ``make eco-metal-trial`` does this as a
trial, not a release, from ``REVISION`` to ``REVISION`` + 1
(``flow/eco_revision_metal.tcl``), and ``scripts/check_metal_only.py``
requires the routed DEF to keep its cells, pins, supply wiring and groups.
On the release 1.1 layout it went from 0x11 to 0x12 and routed two nets
again (``runs/eco_revision.rst``). On the stamped release 2.1 layout it
went from 0x21 to 0x22 and routed ``design_revision_24`` and
``design_revision_25`` again, with no cell added, removed, resized or
moved (``runs/release_2_1.rst``). Releases 2.2 and 2.3 are stamped by the
revision stage on their own layouts instead.

Concurrent requests
===================

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30, 70

   * - Meeting
     - Outcome
   * - A port's bank: frame writer, mover read, configuration read
     - Served in that order, one a cycle. A loser waits and is never lost.
   * - Bank writer: received frame and reply frame
     - A received frame in progress goes first, and the reply waits for its
       end. When both wait at an idle writer, the reply goes first and the
       received frame waits in the receive crossing without loss.
   * - Slot-table copies: configuration write, rewrite, schedule read
     - Served in that order, one access to each copy a cycle. A
       configuration write waits while the schedule reads again an entry
       that the write before it changed (below). That takes 4 core cycles,
       and one more for each further schedule cycle of the entry that the
       schedule holds ahead, so it ends before the next record at the
       records' pace unless rewrites hold the reads back.
   * - Configuration write and rewrite of the same entry
     - The write wins. It cancels a pending rewrite of that entry and any
       rewrite computed from a read made before it. Afterwards every copy
       that the write names holds the written value.
   * - Configuration write to an entry that the schedule has read since it
       last loaded an entry
     - The load uses the new value unless it was already made or the write
       comes too late for it (below), and every later read gets the new
       one. The schedule changes the entry where it holds it when the write
       names all three copies and keeps the last flag, and keeps it passed
       over when the write gives it no destination and no last flag.
       Otherwise it reads that one entry again and puts the new vote in the
       place of what it held, or inserts it in its place in the table order
       when the write gave an entry passed over a destination or a last
       flag. Every other entry keeps its place, its flags and its load, so a
       write that leaves the table's windows as they were delays no load and
       no frame. Only a changed last flag drops what the schedule has read
       after the entry, since that belongs to another cycle, and it is read
       again. A write that reaches the table less than 12
       core cycles before the entry's open time comes too late to hold the
       transmitters for it, so that cycle's load uses the value that the
       schedule read before the write, and the new value counts from the
       next schedule cycle. For an entry passed over for an empty mask the
       written offset decides. A write in time whose entry falls due within
       16 cycles flags the written destinations at once.
   * - Storing a frame and a claim, in the same cycle
     - The claim sees only frames stored before that cycle, so the new frame
       waits for a later slot. A received frame is stored 10 to 12 core
       cycles after the first rising edge of ``ref_clk`` that samples its
       CRS_DV low, or later if it waited for a reply.
   * - A claim and the ageing step, in the same cycle
     - The claim wins, and the frame is not dropped
   * - Two slots of one source open together
     - Claims are taken one a cycle, in entry order, each on a different
       frame
   * - An entry naming a destination whose transfer is still in flight
     - The transfer is cut, then the new window is loaded. A transmission
       in progress on that port ends early, counts in TX_ABORTS and sets
       ALARM bit p. The same holds when the transfer of that transmission
       is already done.
   * - A stop, a time load or a reload, and a frame waiting in a transmit
       FIFO that has not started
     - The frame never leaves
   * - Configuration frames on several ports
     - One at a time, round robin, order free
   * - A second configuration frame on a port whose first is not yet applied
     - The second is refused (RX_DROPS)
   * - Increments of one counter in the same cycle
     - All count
   * - COUNTER_CLEAR and an increment in the same cycle
     - Order free. The increment may be kept or lost.
   * - ALARM_CLEAR and the setting of that bit in the same cycle
     - Order free. The bit may stay set or be cleared.
   * - TIME_LOAD while the schedule runs
     - Held until the first cycle start due 12 or more core cycles later, a
       later TIME_LOAD replaces it
   * - Either reset and a transfer between the clock domains
     - The transfer is completed whole or lost whole
