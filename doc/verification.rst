===========================
Reims-TTS verification plan
===========================

Reims-TTS is verified against its specification at three levels. A Python
reference model gives the expected outcome of a scenario. A self-checking
testbench drives the chip's pads and checks every frame that leaves it. Own
scripts of the flow check the targets of scan, floorplan, clocks and power
that the sign-off run does not measure. The Reims-TTS interface is the
reference for all three, and neither the model nor the testbench is written
from the RTL.

Reference model
===============

The model in ``model/`` follows the Reims-TTS interface at the level of
frames, with cycle-level time where the rules need it. It keeps each port's
ring (span with holes, the data and configuration shares, the write position
moving back over an applied configuration frame), the descriptors with
claims by frame identifier and ageing, the storage rules word by word (the
kind at the second word, the descriptor and the schedule at the end), the
schedule (the due rule modulo 2^32, cycle length, a time load held to the
cycle start, guardian windows with their valid bits), the mover's fit check
with the next-free times, cuts, reloads that end a transmission in
progress, the transmitter's window rule, configuration records, registers,
counters and reply frames. It does not
model the crossbar pipeline or the dual-clock FIFOs cycle by cycle, and gives
transmit start times as its own estimate.

Its tests in ``model/tests/`` run under pytest in well under a minute. Each
review finding that concerns behaviour has at least one test written as the
concrete case of the Reims-TTS plan review, with its expected outcome. A
scenario file under ``tests/cases/`` can also be run from the command line,
which prints the frames that leave each port with their estimated start
times, to compare with a testbench log by hand.

Testbench
=========

The testbench ``reims_tts_tb`` holds the chip once, as ``dut``, and drives
only its pads. It never looks inside the design, overrides no parameter and
writes no files. ``core_clk`` takes its period from the ``+period_ns``
plusarg (8.70 ns) and ``ref_clk`` runs at 20 ns with a phase offset, so the two
clocks drift against each other as they would in a system. ``scan_en``
stays low in every functional run, because it opens every register clock
gate, and every schedule that the testbench writes must keep two loads of
one destination at least 32 core cycles apart. A watchdog ends every run. The last line of a passing run is ``BENCH PASS``.

The ``vote`` and ``status`` runs start the simulator with every register
and memory bit at a random value (``+verilator+rand+reset+2`` with a fixed
seed), as the chip powers up, so that they show what the schedule does with
slot-table words that software never wrote.

The interface does not give the time from a configuration frame on the line
to its records in the slot table, so the vote run places its last writes by
a sweep. Each trial frame spoils copy A of entry 8 and then writes near the
entry's load, and the next trial moves the load one cycle later. The trials
are two schedule cycles of 1000 core cycles apart, which is a whole number of
``ref_clk`` periods, so the records of every trial frame land at the same
point of the cycle. A first trial whose last records clear ALARM bit 8
centres the sweep on the alarm's rise and fall. In the sweep of writes to
entry 8 itself, every trial repairs until the write comes before the load,
and the last one that repairs has the write in the cycle of the load. The
run fails unless that change falls inside the sweep. The sweep of writes to
entry 12 then covers the two cycles before and after that point.

Every run checks each frame that leaves a transmitter for content, FCS and
destination, and checks that TX_EN was high only inside a configured window
of that port. Every frame that the testbench expects either arrives or is
accounted for by a counter. The testbench reads counters by sending a
configuration frame with the reply flag set and capturing the reply when it
leaves in a slot of that port with its frame identifier.

.. list-table:: Runs (``+test=NAME``)
   :header-rows: 1
   :widths: 14, 40, 34, 12

   * - Run
     - Drives
     - Checks
     - Findings
   * - workload
     - Back-to-back 64-byte frames into all eight ports for 154 slots,
       with all 512 entries active (64 rounds of 8 entries, one per source
       port, slots 780 cycles apart)
     - Every frame sent once or refused and counted, throughput figure,
       activity for power
     - none
   * - config_full
     - Ports full of data frames, then configuration, after power-up and
       after a core reset in mid-traffic. A configuration frame applied
       behind a large data frame.
     - Configuration is applied, the schedule starts, the next
       configuration frame fits
     - DR-1, DR-14
   * - fcs
     - Frames with a bad FCS, with and without the port's test bit. Frames
       with no preamble dibit, after a full gap and after a single cycle of
       CRS_DV low.
     - Dropped and counted without the bit. With it, stored, forwarded and
       aborted before any FCS dibit leaves. A frame with no preamble dibit
       never leaves, and the frames around it do.
     - DR-9
   * - window
     - A frame too long for its window, a late commit, a guardian cut, and
       adjacent windows of one destination with 64-byte frames where the
       interframe gap decides. A stop and a guardian reload that cut a
       transfer after its first words reached the transmit FIFO but before
       its frame started.
     - Dropped and counted, next window clean, the second frame waits
       instead of being cut, the frame cut before its start never leaves
     - DR-4, DR-16, DR-18
   * - overlap
     - Two overlapping slots of one source, and a late frame among frames
       with different identifiers
     - Two different frames sent, each frame only in a slot with its
       identifier
     - DR-5, DR-12
   * - wrap
     - A window across the local-time wrap, reached by a time load. A time
       load that brings local time back into an old window. A time load
       while the schedule runs.
     - The window opens across the wrap, the old window stays shut, the
       load takes effect at the cycle start with the given next start
     - DR-6, DR-13, DR-15
   * - vote
     - A single-copy write by copy mask, then a write of all copies meeting
       the rewrite of the same entry. A sweep that lands a write to the
       loaded entry, or to the entry that differs from it in address bit 2,
       in the cycles around its load. Starts from random register and
       memory contents.
     - Vote, rewrite, VOTE_REPAIRS and ALARM bit 8. The configuration write
       wins, and a write to another entry leaves the rewrite alone.
     - DR-8, DR-21
   * - overflow
     - More frames than descriptors, a frame that begins while every
       descriptor is in use and ends after one is freed, a second
       configuration frame behind an unapplied one, and frames that exceed
       the data share of the ring. A frame cut by an RMII reset and a frame
       with a bad FCS between two frames that fill the data share exactly.
     - Refused frames counted, stored frames intact, the frame whose
       descriptor freed before its end kept. The frame that fills the share
       to 384 words is kept, so no word of the cut or bad frame was left.
     - none
   * - resets
     - Each reset alone in mid-traffic, both together at the minimum length,
       a reset while a frame waits unstarted in a transmit FIFO, a frame
       start and a configuration frame in the first cycle after each reset
       ends. Frames on the line through an RMII reset whose CRS_DV is low at
       the second edge after the release alone, or at the second to the
       fourth. Then resets of the minimum length from random start points,
       with the assertion swept over a ``ref_clk`` period in core-clock
       steps.
     - No false, partial, joined or stale frame leaves, and no reset counts
       as an abort or a cut. The effects of each reset are as specified. A
       frame is ignored when CRS_DV was low at the second edge alone and
       received when it was low to the fourth.
     - DR-2, DR-17, DR-18
   * - status
     - Reply frames, counter clear, alarm enable and clear. Starts from
       random register and memory contents.
     - Every counter, the reply layout and FCS, the ``alarm`` pad
     - DR-21
   * - scan_shift
     - A frame through the switch in capture mode, at one dibit a core
       cycle. Shift entered while every transmitter is in mid-frame, then
       2400 shifts of a random pattern into every chain. Where the scan-out
       stage is the whole chain, two 64-byte frames into every port during
       shift after a reset, at one dibit a ``scan_clk`` period.
     - The capture frame leaves port 1 intact. TX_EN, TXD[1] and the alarm
       pad stay low in shift, and each pattern reaches its scan-out. Every
       port counts both shift frames in RX_ERRORS, so every shift group got
       ``scan_clk``.
     - none
   * - quiet
     - ``scan_en`` raised with ``test_mode`` low while every transmitter is
       in mid-frame and the alarm pad is high
     - Every TXD, TX_EN and the alarm pad low throughout the 4 us that
       ``scan_en`` stays high
     - DR-22

Shift clock of every group
--------------------------

While ``scan_en`` is high every output pad but the scan-outs is held low, so
the pads cannot show during shift whether a group was clocked. The RTL has
no scan chains, and in shift its flops keep their functional D and run on
the stagger tap of their group. The scan_shift run therefore ends with a
power-up reset, which stops the schedule and clears the counters, and sends
two 64-byte frames into every port during shift, one dibit a ``scan_clk``
period and 48 periods apart. Back in functional mode it writes the table,
starts the schedule and reads the counters in a reply.

A port receives the frames only when its group gets the shift clock. The
open clock gates reload every receive FIFO entry with the MAC's output on
each edge, so a frame's last word replaces its end status before the core
reads it, and the frame stays open until the next frame starts. The second
frame's start word ends the first as an error during shift, which the
counters see only with the shift clock of group 2. The table frame that each
port receives after the shift ends the second one. Every port must therefore
show RX_ERRORS = 2 and RX_DROPS = 0, with RX_FRAMES equal to its
configuration frames. For example, with no shift clock in group 3 ports 6
and 7 read 0 errors, and with none in groups 2 and 3 ports 0 to 3 read 1
and ports 4 to 7 read 0.

Local time counts ``scan_clk`` edges in shift, so the testbench moves its
local-time bracket back by the core cycles that shift took, less the shift
edges. The step runs wherever every chain measures a single shift, as on the
RTL and the synthesized netlist. On a netlist with scan chains it is left
out, because the flops shift the chain in place of their D. A group without a shift clock
then breaks the chains that pass through it, and the chain check fails.

Throughput
----------

The workload run prints ``FIGURE tx_mbps N``, where N is the number of frame
bits (destination address to FCS) that leave the eight transmitters in its
measurement window, divided by the window's length in microseconds. It must
be at least 600. Back-to-back 64-byte frames carry 64 of every 84 bytes on
the wire (8 bytes of preamble and 12 of gap), so the ceiling is 609.5 on
eight ports at 100 Mb/s.

Under the fit check a 64-byte frame holds its transmitter for WIRE(64) + IFG
= 777 core cycles, so slots of one destination must be at least that far
apart. The workload table has 64 rounds of eight slots, 780 cycles apart,
which fill the 49,920-cycle schedule cycle, so the slots run evenly across
cycle starts. In round r port p sends to port (p + 1 + r mod 7) mod 8. Every
port receives back-to-back 64-byte frames from 900 cycles before the first
slot until after the window. The window opens 26 slots after the first and
lasts 128 slots (99,840 cycles). At one frame a slot the eight ports send
603.9 Mb/s. When the frames have drained, the run loads the usual table,
reads the counters and checks that every frame of a port either left once
or is counted in its RX_DROPS.

A frame arrives every 772.4 core cycles (84 bytes at 80 ns), 7.6 cycles
less than the slot spacing, so the arrivals slide against the slots by a
whole slot in about 100 slots. A port refuses a data frame that ends while
every data descriptor is in use, and a transfer frees its descriptor only
when its last word has been read from the bank, about 370 cycles after the
claim. With one descriptor, the testbench sees a frame refused once its
last byte reaches the pins less than about 300 cycles after the previous
slot opened. From that phase on, every other frame is refused
and every other slot goes empty, until the arrivals have slid far enough to
make the slot before. With two descriptors, one holds the frame that waits
for its slot and the other the frame being sent. A frame is refused about
once every 100 slots, when the arrivals have run a whole slot ahead, and
the port still holds a frame for the next slot, so no slot goes empty.

.. list-table:: Sustained workload
   :header-rows: 1
   :widths: 20, 25, 30, 25

   * - ``DESC_PER_PORT``
     - Testbench (Mb/s)
     - Frames refused per port (testbench)
     - Model (Mb/s)
   * - 1
     - 457
     - 34 or 35 of 160
     - 432.9
   * - 2
     - 603
     - 1 of 160
     - 603.9
   * - 3 and 4
     - not run
     - \-
     - 603.9

Two descriptors is therefore the smallest count that reaches 600 Mb/s, and
it stays the default. The model's workload test runs the same table,
arrivals and window. At one descriptor it refuses from a frame that ends
about 360 cycles after the previous slot opened, 60 cycles later than the
RTL, because its transmit start (40 cycles after the load, against about 20
in the RTL) and its receive latency are its own estimates. More slots of
its window fall in the half-rate phase, but both figures lie far below 600.

An earlier workload fed 18 frames a port and measured 15 slots. Its first
frame ended 236 cycles before its slot, and in 15 slots the arrivals slid
only another 115 cycles, so no frame was refused and one descriptor also
showed 603 Mb/s. The model's test already ran back to back for 200 frames a
port and gave 479.3 Mb/s at one descriptor in its own window.

Unit benches
============

Three faults cannot reach the pads, so benches of their own blocks drive
them directly. ``make unit`` runs them in the simulator on the RTL, and
``make unit-faults`` requires each bench to fail on a copy of its RTL with
the fault put in by a sed expression (``tests/cases/unit_faults/faults.txt``).
Both are steps of the test command. ``tb/unit_benches.txt`` lists each bench
with the RTL files it drives.

.. list-table::
   :header-rows: 1
   :widths: 18, 52, 30

   * - Bench
     - Drives and checks
     - Fault it must catch
   * - ``bank_port_tb``
     - Mover requests whose transfer window is shut, alone and beside a
       configuration read, then 4000 random cycles of writes, mover and
       configuration requests. Every grant and every captured word against
       a model of the bank.
     - The window gate open for one transfer
   * - ``slot_table_tb``
     - Rewrites held back by configuration writes in consecutive cycles
       until all three slots are full, then a write of the entry in the
       third slot or of the entry that differs from it in address bit 2.
       20,000 random cycles of writes, rewrites and reads. Every vote and
       disagreement mask against a model of the three copies.
     - Bit 2 of the write address at 0 in the third slot's cancel, and no
       cancel in the first slot
   * - ``reset_sync_tb``
     - Releases at 19 points of the clock period, a pulse shorter than a
       period, and test mode
     - The release one edge early

RTL assertions
==============

The RTL carries assertions where a rule is easier to check inside than at the
pads:

* From the due time of an entry to the first word in a transmit FIFO takes
  at most ten core cycles without contention.
* The mover issues at most one bank read a cycle.

The sign-off run leaves these assertions out of its testbench build, so
``make bench-assert`` runs every test of the testbench again in the
simulator with them evaluated, and fails if any assertion fires. For these
runs a monitor is bound into the mover (``tb/mover_latency_monitor.sv``),
outside the testbench, and keeps the same count as the latency assertion.
The SRAM arrays start from values drawn from the run's seed, as silicon
starts from arbitrary ones, because the kit's model starts them unknown. The
``scan_shift`` run lets the schedule read entries it never wrote just before
its reset, and an unknown mask would make the schedule engine's queue count
unknown, since the engine decides on arrival whether an entry takes a ring
place. At commit 7bed7df the twelve runs passed with no assertion fired, and
the largest latency without contention was 8 core cycles. The mover counts a
transfer as contended when it waits in any cycle before its first word
reaches the FIFO, including waits for later words after the first was read,
so only 42 of the 1592 first words were judged. Every first word took at
most 9 cycles. ``make bench-assert-faults`` shows the assertion firing on a
copy of the mover whose limit is 2 cycles.

Sign-off
========

The sign-off run judges the testbench on the RTL and on the netlists, line
and branch coverage, mutants, equivalence, clock-domain crossings, timing of
every mode at the slow and fast corners with extracted parasitics, the
layout, DRC, LVS and static IR drop. The workload run's activity gives the
functional power for the IR check. In release 2.0 both configurations also
hold that power to the goal of the specification's Power section, and
``reims_tts`` adds the clock-gating testbench as an extra bench. ``make
signoff`` runs the two configurations one after the other.

Own checks
==========

These scripts cover what the sign-off run does not measure. Each must be seen
to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30, 70

   * - Check
     - Target
   * - Scan shift simulation
     - Shifts an alternating pattern through all eight chains and compares
       it at every scan-out. Asserts that every scan enable pin is high
       throughout shift. Gives the shift activity for the IR map.
   * - Capture procedure simulation
     - Runs the tester's load, capture and unload on the netlist at the
       earliest mode changes (next section)
   * - Four-state simulation
     - No control output is unknown after reset
   * - Stagger and group skew, at both corners
     - At least 2 ns between the earliest flop of a group and the latest
       flop of the group before it, at most 0.7 ns of skew in a group
   * - Clock tree
     - Core clock insertion at most 3.5 ns from its pad, skew at most 0.7 ns
       in each domain
   * - Floorplan and scan (``scripts/check_floorplan.py``)
     - Square core at the floorplan's utilization (54.1% in release 2.2,
       where the specification's 52% is missed), channels and keep-outs, pad sides,
       macro orientation and sides, eight chains within 5% of each other,
       no group over 30% of the scan flops, Metal1 to Metal5 for signals and
       the top metals for power only
   * - TopMetal2 spacing
     - Measured on the final layout for the rule TM2.bR, in straps and rings
   * - Fill spacing (``scripts/check_fill_space.py``)
     - Fill-to-fill space on the filled GDS by the kit's filler rules
       (AFil.b, GFil.c, M1Fil.b to M5Fil.b), so that a fault of the own fill
       shows before the kit's slower deck runs
   * - IR maps
     - Static drop maps for functional and shift activity
   * - Power table (``make power-table``)
     - Power by group and by unit of each configuration from its sign-off
       run's instance table, with flops split into gated and ungated, to
       compare with the specification's budget
   * - Documents (``scripts/check_docs.py``)
     - Every document renders without a warning

The flat design has one level, so there is no flat timing across a hierarchy
to check.

Capture procedure on the netlist
================================

``make capture-sim`` plays the tester against the gate netlist in four
states with zero delay. We shift a pseudo-random pattern into every chain,
with as many edges as the longest chain has stages (scan-out stage
included), then change to capture, compare the outputs, give one core_clk
pulse, change back to shift and unload the captured state while the next
pattern goes in. Two patterns
are captured and a third is loaded. Every mode change comes at the earliest
time the procedure allows, so the run sits on its limits:

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Step
     - Time
   * - Change to capture (``scan_en`` low)
     - 40 ns after the last falling edge of scan_clk
   * - Output compare
     - 1 ns before the capture edge
   * - Capture edge
     - 40 ns after the change
   * - Change back to shift
     - as core_clk falls, 4.35 ns after the capture edge
   * - First unload edge
     - 40 ns after the change back

The bench reads the Q pin of every chain stage through the include that
``scripts/netlist_sim_prep.py`` writes from the chain list. It checks the
following, and the report (``capture_report.txt``) gives a table per pattern:

* The chains hold exactly the loaded pattern before capture.
* Before the capture edge each scan-out pad shows its chain's scan-out stage.
  The other outputs must be known.
* The unloaded bits equal the state read right after the capture edge, stage
  by stage, the scan-out stage first. The scan-out stage holds the value of
  its scan-in pad.
* The capture changed some stages (more than a hundred in every chain on the
  placed and routed netlists).
* ``scan_en`` and ``test_mode`` change only with both clocks low, at least
  40 ns after the last falling edge of scan_clk, and no clock edge follows
  within 40 ns.
* No compare, scan-out strobes included, falls within 17.4 ns (two core
  periods) after a capture edge (``compare_before_capture``). The capture
  constraints give the paths from the capture edge to the output pads two
  core periods, and this rule is what makes that true.
* Every scan enable pin is high in shift and low in capture, and the SRAM
  clocks are still in shift and pulse with the capture edge.

448 stages capture an unknown value on every pattern. These are the
registers at the read data pins of the eleven SRAMs (8 x 32 and 3 x 64 bits),
whose memories are never written in this run, and a tester masks them.

The fault cases in ``tests/cases/netlist_sim/faults.txt`` change the
procedure through the bench's plusargs or tie one scan enable high, and
``make netlist-sim-faults`` expects each to fail with its own message:

.. list-table::
   :header-rows: 1
   :widths: 30, 70

   * - Case
     - Rejected by
   * - ``compare_after_capture``: the tester compares in the cycle after
       the capture pulse, 7.7 ns after its edge
     - ``compare_before_capture``
   * - ``mode_change_early``: 20 ns in place of 40 ns around the change
     - the mode-change gap assertions
   * - ``capture_missing``: no capture pulse
     - no stage changed
   * - ``capture_twice``: a second pulse after the state was read
     - unloaded bits differ from the captured state
   * - ``capture_functional``: ``test_mode`` dropped with ``scan_en``
     - scan-out pad before capture
   * - ``sce_high``: one scan enable pin tied high
     - scan enable high in capture

Status
======

At commit 7e134b2 the twelve runs pass in the sign-off bench check, two of
them from a random start, and on the synthesized and final netlists from
three random starts and from all ones. The sustained workload gives 603
Mb/s, and the model's tests pass.

The quiet run came after that commit, and it failed on the RTL until the
output pads were held low while ``scan_en`` is high (specification,
section RTL freeze). The eleven other runs passed on the RTL, and on the
synthesized netlist from three random starts and from all ones. With them
the sign-off mutants check caught 28 of 30 drawn mutants and 20 of 20 in
control logic, and the runs covered 99.0% of the RTL's lines and 98.0% of
its branches. The three unit benches pass and each fails on its fault. On
the routed netlist every scan chain flushes at its listed length and no
output is unknown after reset.
The results of each review finding are in the last column of the
Reims-TTS plan review, and the layout runs are in ``runs/index.rst``.

Revision stage
==============

The revision stage stamps the design revision into bits 31:24 of reply word
4 of the routed layout, as an ECO (interface, section Reply frame). On the
main line it stamps the release 2.0 layout with make's ``REVISION``, 0x20
unless given. Release 1.1 was the same stage on the release 1.0 layout with
0x11, and it builds from its own commit (0ee78d7). The stage's RTL, model
and testbench changes are patches in ``eco/revision/`` that carry the token
``@REVISION@``, and ``scripts/eco_source.sh`` applies them to a copy under
``build/eco/revision/`` with the value of ``REVISION`` in its place, so the
main sources keep their own tests.

The release 2.0 layout (``reims_tts``) sends zero in the field, as release
1.0 does, and passes the locked testbench unchanged. The stamped chip
(``reims_tts_revision``) is checked by the locked testbench with the
testbench patch alone (DR-36). The patch checks every reply it receives for
``REVISION`` in bits 31:24, no longer takes those bits as unused, and
changes nothing else. The patched model puts the revision into its replies,
and its tests check word 4 and the FCS over it.

.. list-table::
   :header-rows: 1
   :widths: 35, 65

   * - Run
     - What it shows
   * - ``make eco-source`` (CI)
     - Every patch applies to the copy with the value of ``REVISION``, and
       no token is left
   * - ``signoff run signoff/reims_tts_revision.toml --only
       lock,design,bench`` (CI)
     - All twelve runs pass on the patched RTL
   * - ``make eco-model`` (CI)
     - The patched model's tests pass
   * - ``make eco-bench-fault`` (CI)
     - The patched testbench on the unstamped RTL must fail the
       ``scan_shift`` run by the revision check alone
       (``reply word 4: design revision 0x00, expected 0x20`` on the main
       line)
   * - Fault ``release_rtl`` of the sign-off configuration
     - The sign-off command makes the copy again without the RTL patch
       (``make eco-source-tests``), and its bench check must fail on the
       revision check
   * - ``make eco-bench``
     - Every run on the patched copy in the simulator, with the RTL's
       assertions evaluated

The sign-off command proves the stamped routed netlist equal to the patched
RTL (``rtl``) and to its synthesis (``equiv``), and compares the stamped
layout with the routed release 2.2 database of the same build
(``frozen``). The own checks of the layout (floorplan and outline, signal
layers, clock check, scan, capture and reset simulations, drop, TopMetal2
spacing, fill spacing, strict antenna, pad table, views and power table)
run on the stamped layout as on the release 2.2 layout (``make
eco-checks``, the stamp's antenna count and ``make eco-after-signoff``, all
within ``make signoff``). The ECO keeps the scan chains, so the chain
simulations read the chain list of the release 2.2 layout. The stamp has
no placement of its own, so its floorplan check counts utilization from
the release's placed DEF and reads everything else from the stamped
routed DEF.

``make eco-metal-trial`` takes the stamped layout from ``REVISION`` to
``REVISION`` + 1. It moves the net of each bit that differs to the other
tie cell of its pair and compares the routed DEFs: the cells, pins and
supply wiring must stay equal and only the moved revision nets may change.
From 0x20 to 0x21 that is the net of bit 24 alone.
``make eco-metal-trial-faults`` shows the comparison failing on the
unstamped layout against the stamped one, which adds cells, and on a wrong
revision value. The trial needs the routed layouts, so it is not in CI or
in ``make signoff``. It has not been run on release 2.0 or 2.2. On release
1.1 it went from 0x11 to 0x12 and moved two nets (``runs/eco_revision.rst``),
on the stamped release 2.1 layout from 0x21 to 0x22 with two nets
(``runs/release_2_1.rst``), and no simulation of the trial's netlist was
run.

Release 2.0 clock-gating testbench
==================================

In release 2.0 the registers that keep their value in most cycles, in ten
units, load through clock gates instead of hold multiplexers, with exactly
the function of release 1.1 (specification, section Clock gating). The locked
testbench must pass unchanged. Three further checks are aimed at the new
gates: the clock-gating testbench of this section, and the unit proofs and
gate-enable mutants of the next.

A gate whose enable leaves out a load or a clear (DR-35) goes wrong only in
the cycles where that load or clear alone would change the register, and
the top-level testbench meets few of them. The testbench
``clock_gating_tb`` (``tb/clock_gating_tb.sv``) drives the pads as
``reims_tts_tb`` does, with the same package, and puts each of those cycles
in front of a check at the pins. It stands in the sign-off configuration
``reims_tts`` as an extra bench, so its runs take part in the mutants and
coverage checks, which CI runs. The bench check itself runs only the runs
of ``design.json``.

.. list-table:: Runs (``+test=NAME``)
   :header-rows: 1
   :widths: 16, 42, 42

   * - Run
     - Drives
     - Checks at the pins
   * - window_open
     - The first window after the schedule starts, a window of the same
       port after the first has closed, and the first window of the next
       cycle, each loaded at a window count of zero, with a frame for each
     - Each frame leaves whole inside its own window, and the counters in
       a reply match
   * - counter_clear
     - Counts in all five counters of port 3 and one vote repair, then
       COUNTER_CLEAR with every port idle. Then a second clear whose frame
       ends on the same ``ref_clk`` edge as a frame with a bad FCS on
       port 5.
     - Every counter reads zero in the reply to the first clear, and
       ALARM keeps bit 8. After the second clear, RX_ERRORS of port 5
       reads 0 or 1 and every other counter zero.
   * - time_load
     - TIME_LOAD with RUN while stopped, then a TIME_LOAD while running,
       held to a cycle start in the middle of a frame whose window runs
       past that start
     - Local time in the replies follows each load, frames leave in the
       windows of the loaded time, the frame open at the held load is cut
       there and sets ALARM bit 7, and the next cycle starts at the loaded
       start time
   * - busy_load
     - Two windows of port 2 back to back, both from source 1, with a
       64-byte frame for each
     - The first frame leaves in its window. The second waits for the next
       cycle, because the busy count loaded from zero by the first transfer
       leaves it 726 cycles against 718 in the window (709 without that load).
   * - cut_port0
     - A 240-byte frame from source 1 to ports 0 and 3 at once, whose
       transfer is cut 1200 cycles into its window by an entry that reloads
       port 3 alone. A 64-byte frame in port 0's next window, and one in
       entry 0 of the next cycle, whose window has the cut window's tag
       again.
     - Ports 0 and 3 each end the frame early and send only its own leading
       bytes. The next frame leaves port 0 whole in its window, and the
       third leaves ports 0 and 3 whole in theirs. The reply shows TX_ABORTS
       1 on both ports, RX_DROPS 1 on port 1 and ALARM bit 3 alone.

The interface gives no time from a configuration frame's end to its
records taking effect, so the bench allows 800 core cycles, as the
top-level testbench does, and narrows its estimate of local time with each
reply and each window that a frame used.

The interface leaves the outcome free when COUNTER_CLEAR meets an
increment of the same counter, which may be kept or lost. The pads cannot
place a clear on a chosen core cycle, so the second clear comes as near
the error count as two frames ending on one edge allow, and the run accepts
either outcome. The first clear, with no event near it, must leave exactly
zero.

Port 0 is the one destination whose window stays open while its transfer
is cut, so the transmitter learns of the cut only from the abort word that
the mover writes into its FIFO. Where the guardian itself cuts a frame, the
transmitter drops the rest of the frame whether or not the abort word
arrives, and no run at the pins tells the two apart.

Two faults are still not seen by any run of either bench. A guardian whose
window count is cleared to a non-zero value at a stop or an applied time
load opens again by itself, with the identifier of the window that was
closed. The transmitter discards the claimed frame's start-of-frame word
during the four cycles of closed state that come first, so the pads show
the fault only if that word reaches the head of the transmit FIFO after
them, behind the tail of a frame cut just before. A run that sweeps the
time load against such a reload was tried and does not yet pass on the
RTL, because its estimate of local time drifts over the trials. Nor does
a run yet meet a voter rewrite with a configuration write to an entry
whose index has bit 2 set (the top-level testbench uses entry 8 and its
neighbour 12, but writes entry 12 only when entry 8 has the rewrite).

A time load that waits for the cycle start can close a guardian only if a
window is still open there. Software keeps every window inside its cycle,
so the ``time_load`` run gives its last entry a window that runs 700 cycles
into the next cycle. The guardian rules of the interface still apply to it,
and without a held load the same frame crosses the cycle start whole.

``scripts/gating_faults.sh``, a CI step, checks the runs of the bench on
the RTL, then applies each case of ``tests/cases/gating_faults/`` to a copy
of ``rtl/`` and passes only when the named run fails with the listed
message. With ``--locked`` it also reports the top-level testbench's runs
on each copy.
Note that the guardian closes on an applied time load both by its own term
and by the close that the schedule engine sends with it. An edit of the
guardian's term alone passed every run of both benches, so that case
removes both. The edit of the engine's close alone was not run.

.. list-table:: Fault runs on the release 1.1 function
   :header-rows: 1
   :widths: 22, 40, 38

   * - Case
     - Gating bench
     - Top-level testbench
   * - ``guardian_zero_load``
     - ``window_open`` fails: the first window's frame never leaves
     - All twelve runs fail
   * - ``counter_idle_clear``
     - ``counter_clear`` fails: RX_FRAMES of port 0 reads 3 after the idle
       clear
     - ``status`` fails, the other eleven pass
   * - ``time_load_ignored``
     - ``time_load`` fails: the first cycle start is never due, so no reply
       comes
     - ``wrap`` fails, the other eleven pass
   * - ``guardian_time_load``
     - ``time_load`` fails: the frame open at the held load is not cut
     - All twelve runs pass
   * - ``busy_zero_load``
     - ``busy_load`` fails: the second frame leaves a schedule cycle early
     - ``window`` fails, the other eleven pass
   * - ``crossbar_abort_port0``
     - ``cut_port0`` fails: since release 2.1 the drop request ends the cut
       frame without the abort word, but nothing closes the request, and
       port 0 discards the frame of its window after next (in release 2.0
       port 0 sent a word of the cut frame twice before it ended the frame)
     - Not run

The five runs pass on the release 2.0 RTL in 3.6 s of simulation wall time
together (0.57 s for ``cut_port0``, in the sign-off build), and from three
random starts of every register and memory bit. With the ``cut_port0`` run
in the sign-off list, the mutants check catches 26 of the 30 mutants drawn
over all modules and 19 of the 20 in control logic.

Release 2.0 clock gates
=======================

Two checks start from the gate enables in the RTL rather than from cases
at the pins. A gate whose enable misses one of the conditions that change
its registers fails both.

``make unit-equivalence`` proves each unit of
``tests/cases/unit_equiv/units.txt`` equal to its release 1.1 RTL, which is
read from commit 228df34 of the repository's history. The old RTL is the
reference and the current RTL is synthesized at unit level. The equivalence
checker pairs the registers by name, takes each clock gate for the enable of
its registers and holds ``scan_en`` low. Parameters keep their defaults,
which are the chip's values (two descriptors a port in the mover). A copy
without that history cannot run the check, and it fails with a message. Each
unit gets one line, and the target fails unless every unit is proved::

  unit-equivalence: guardian: proved (1 clock gate, 0 s)
  unit-equivalence: cfg_engine: proved from reset (no answer with registers paired) (0 clock gates, 4 s)
  unit-equivalence: guardian: not equivalent (1 clock gate, 1 s)

Paired registers have to take the same next value in every state, reachable
or not. An enable that leaves out a condition which changes a register only
in a state that no run from reset reaches gets no answer there, so the unit
is proved again from reset, with the registers free. In the guardian the
window flags are zero whenever the count is, so a gate that opens on
``close_all || time_load_valid || load || (left != 16'd0)`` is proved only
from reset, and one that also opens on both flags is proved with the
registers paired. ``cfg_engine`` is proved from reset even without a gate,
because synthesis drops bits 1:0 of ``bytes_left``, which nothing reads.
Before the first gate was added, all ten units were proved in 10 s.
``make unit-equivalence-faults`` requires the guardian copy whose window gate
opens on the count alone (``guardian_count_gate.sv``) to be found not
equivalent, with the gate named as the suspect, and the copy with the full
enable (``guardian_gated.sv``) to be proved. CI runs both targets.

``make gate-mutants`` runs ``scripts/gate_mutants.py``, which finds every
clock gate whose enable is not one of release 1.1's four (FIFO entries,
descriptor fields, descriptor age order and SRAM clocks), and makes mutants
of its enable: stuck at 0, stuck at 1 and, for an OR, each term dropped.
Each mutant runs the twelve runs of the sign-off bench check on a copy of
the RTL, and the runs of each bench given with ``--extra-bench``, three
mutants at a time. ``make gate-mutants`` gives ``clock_gating_tb`` with its
five runs (``GATE_MUTANTS_ARGS``). Every run must first pass without a
mutant.

.. list-table::
   :header-rows: 1
   :widths: 20, 80

   * - Verdict
     - Meaning
   * - caught
     - Some run failed or hung
   * - power only
     - A stuck-at-1 mutant survived, and the always block on the gated clock
       keeps a hold branch of its own (some register keeps its value on some
       path), so the gate only saves power
   * - redundant
     - The mutant survived, and the unit proof finds the unit with the
       mutant equal to release 1.1, so no bench can catch it. The term costs
       power but no function
   * - survived
     - Any other survivor. The target fails

The table goes to ``build/gate_mutants/mutants.tsv`` and the last line
counts the verdicts. On the release 2.0 RTL ``--list`` gives 197 mutants
of the enables of 43 gate instances in the source. With the clock-gating
testbench a mutant takes about three minutes, so ``make gate-mutants``
draws 40 of them with a fixed seed (``GATE_MUTANTS_SAMPLE``, 0 for all),
and CI does not run it.

Before the gates were merged, the script was tried on a copy with the
guardian's window count and flags behind the gate of ``guardian_gated.sv``
(six terms). Every run passed without a mutant, and the eight mutants took
6.4 minutes::

  gate-mutants: 8 mutants, 2 caught, 1 power only, 5 redundant, 0 survived

Stuck at 0 and the enable without ``load`` failed all twelve runs. Stuck at
1 kept the hold branch of ``left``. The other four terms are redundant,
because the window flag is set exactly when the count is not zero, and a
close or time load changes nothing while the count is zero, so
``load || window_open`` would be enough. With ``--no-proof`` the mutants
without ``close_all`` and without the count, run alone, counted as survived
and the script exited 1. A mutant took 85 to 125 s there. An extra bench
is built by Verilator with the sign-off check's cell and SRAM models, runs
once, and passes when it exits 0 and prints a line with ``PASS`` and none
with ``FAIL`` or ``%Error``. This was tried with the testbench itself as
the extra bench (``window`` run): it passed without a mutant and on stuck
at 1, and failed on stuck at 0.

The power-only rule reads the block's text rather than its function. A
register that keeps its value on some path counts as a hold branch, and an
indexed write counts as a write of the whole register.

Edge-case testbench
===================

Release 2.1 mends four faults of release 2.0 that no testbench met: a frame
waiting in a transmit FIFO that starts after a reload, a stop or a time load
closed its window, a multicast frame that a reload of one destination cut but
the other destination sends on or begins, a frame with RX_ER in its preamble
that counts nowhere, and a core reset that moves the slot-table macros'
inputs between clock edges. Release 2.2 mends one fault of release 2.1: a
run of entries with an empty mask held every transmitter, so a frame that
passed its fit check was cut. Release 2.3 mends two faults of release 2.2
in the close flags: a configuration write that gave a soon-due entry a
destination let a waiting frame begin after its window had closed, and
empty entries with a copy to repair, or read again after a write, held
every transmitter. The first RTL of release 2.3 (commit c53202e) had a
fault of its own in the same flags, which the engine now mends: a write of
one or two copies of an entry read ahead, even one that leaves the vote as
it was, made the schedule read the entries behind it again, and an entry
due in the next core cycle then missed its window. The testbench
``edge_cases_tb`` (``tb/edge_cases_tb.sv``) drives the pads with the
top-level package and judges each case at the pins and the counters, from the interface alone.
Both sign-off configurations list it as an extra bench, so its runs take
part in the mutants and coverage checks. ``make edge-cases`` runs every test
with its full sweep in the simulator, and ``make edge-cases-release-fault``
requires each run that shows a fault to fail by its own checks on the RTL
of that release, release 2.0 (commit ead538f) for the first six and
release 2.1 (commit 319c1ed) for ``empty_mask_run``, release 2.2
(commit 8737595) for ``write_adds_destination``, ``empty_copy_repair`` and
``write_same_value``, the first release 2.3 RTL (commit c53202e) for
``write_one_copy``, and the release 2.3 RTL of commit c2fd601 for
``write_full_ring_insert``, ``write_full_ring_eight`` and
``write_pace_marks``. ``write_read_ahead``
and ``write_ring_slots`` guard the handling of a write to an entry read ahead,
for entries passed over and for each ring slot alone, and pass on release
2.1 too, so they show no fault of it. ``write_inserts_entry`` guards the
insertion of an entry passed over between two queued entries, and
``write_ring_inserts`` guards it at every ring place and slot with a
disagreeing copy in every slot. ``write_full_ring_insert`` and
``write_full_ring_eight`` guard insertions into a full ring, which gives up
its last entry, and ``write_pace_marks`` the pace of a frame's records
behind a write that the engine reads once more for several later cycles.
``reply_behind_frame`` and ``write_after_start`` show no release's fault.
Each fails on a copy of the RTL with a one-line fault that no other test
caught, and ``make edge-cases-faults`` requires that on every row of
``tests/cases/edge_faults/faults.txt``. It refuses the rows of
``not_faults.txt`` beside it, an edit that leaves the function as it was
and one that changes no line. A run that ends in a crash or a
time-out counts against all three. All three are steps of the test
command.

.. list-table:: Runs (``+test=NAME``)
   :header-rows: 1
   :widths: 20, 50, 30

   * - Run
     - Drives and checks
     - The earlier release fails by
   * - reload_waiting_frame
     - Three entries to port 4, the third loading 32 to 59 core cycles after
       the second opened a window in which a frame waits out its gap. TX_EN
       never rises at or after the reload, TX_ABORTS counts exactly the
       transmissions on the pad at the reload, and ALARM bit 4 is set only
       then.
     - TX_EN rising after the reload, an abort counted for a frame that
       never rose
   * - stop_waiting_frame
     - RUN = 0 swept one ``ref_clk`` cycle at a time across the same
       frame's gap. TX_ABORTS and ALARM bit 4 against the transmissions cut
       short at the pad, and both outcomes reached.
     - An abort counted for a frame that never rose
   * - cut_multicast_sending
     - A frame to ports 2 and 5 cut by a reload of port 5 at four points of
       its transmission. Port 2's TX_EN falls within 3 ``ref_clk`` cycles of
       port 5's, TX_ABORTS counts on both, ALARM bit 2 stays clear.
     - Port 2 sending about eight more words
   * - cut_multicast_waiting
     - The same cut while port 2 still waits out its gap. Port 2 never
       raises TX_EN for the cut frame and counts nothing.
     - Port 2 beginning the cut frame
   * - rx_er_preamble
     - Good frames with RX_ER for one cycle at a preamble dibit or the
       delimiter, on three ports. Each counts once in RX_ERRORS, is never
       forwarded, and RX_FRAMES and RX_DROPS stay.
     - No count at all
   * - table_write_reset
     - Twenty core resets at five points of the period during the writes of
       a configuration frame to all three slot-table copies. A monitor bound
       to the 512x64 macros requires every input to change only at a rising
       edge of the macro clock, then the schedule runs on the entries
       written before the last reset.
     - Write strobes, address and data moving between edges
   * - empty_mask_run
     - Entry 0 sends a frame from port 1 to port 2 in a window of
       WIRE(L) + 53 cycles, which a lone entry fills exactly, and N entries
       with an empty mask follow it one a core cycle (N = 0, 8, 12 and 80 at
       95 bytes; the full sweep adds 13, 20, 40 and 200 and the lengths 64,
       77 and 123). One whole frame, TX_EN by the estimated start, TX_EN at
       most 10 core cycles and one ``ref_clk`` period later than for the lone
       entry, TX_ABORTS and ALARM bit 2 unchanged.
     - Release 2.1: with 80 entries the frame cut after 89 of 95 bytes, TX_EN
       60 cycles after the estimated start, and with 12 TX_EN 13.8 cycles
       later than for the lone entry
   * - write_read_ahead
     - A request sent after entry 0 has loaded rewrites entry 1, held in the
       prefetch ring for several cycles, to send to port 5 instead of port
       4, and entry 2, an empty entry already passed over, to a window from
       port 6 to port 0, with a run of 30 empty entries behind it. In the
       cycle of the write and the next, one whole frame on port 5 and on
       port 0 each, nothing on port 4, and TX_FRAMES, RX_DROPS and
       TX_ABORTS to match.
     - None, it passes on release 2.1. A schedule engine that misses the
       ring entry, or the entry passed over, fails it
   * - write_ring_slots
     - Thirteen windows a schedule cycle, 900 cycles apart, so the ring never
       holds an entry twice and an entry's slot moves on by one each cycle.
       Entry 11 is moved between ports 4 and 5 in 13 consecutive cycles by a
       request placed 11, 0, 1 and on to 11 entries ahead of it, which puts
       it in each of the 12 slots in turn at the write. In each cycle, one
       whole frame on the new port and nothing on the old one or on port 2.
     - None, it passes on release 2.1. A schedule engine that misses any
       single slot fails it
   * - write_adds_destination
     - Entries 0 and 1 send a 390-byte frame and a 76-byte frame B to port
       4, so B waits in the transmit FIFO for its gap. Entry 2 (R), with an
       empty mask or port 5 alone, opens 40 to 56 cycles after entry 1, and
       one record rewrites it with port 4 alone, 10 core cycles before R
       opens at every step and 1 to 14 cycles before at fewer steps. From
       12 cycles on, R reloads port 4 on time, B never raises TX_EN later
       than one core cycle before that load and R's frame leaves whole on
       port 4. Later writes leave the cycle's load as it was read: B leaves
       whole, nothing of R reaches port 4, and R's frame leaves on port 5
       only where R named it. Nothing is ever cut.
     - Release 2.2: at 10 cycles, TX_EN of port 4 rose 0.3 to 2.5 core
       cycles after R's load at 4 of 17 steps with either mask, with
       TX_ABORTS[4] +1 and the alarm set; late rises at every lead from 1
       to 13
   * - empty_copy_repair
     - Entry 0's frame fills its window exactly (as in ``empty_mask_run``),
       with 16 or 80 empty entries behind it one a core cycle, and before
       each cycle copy B alone of every empty entry is rewritten with
       another length. One whole frame, TX_EN by the estimated start and at
       most 10 core cycles and a ``ref_clk`` period later than in a point
       without the rewrites, and VOTE_REPAIRS up by one for each entry.
     - Release 2.2: with 16 entries TX_EN 9.9 cycles after the estimated
       start; with 80 the frame cut after 80 of 96 bytes
   * - write_same_value
     - 80 empty entries, and one record rewrites entry 17 or 74 with its own
       value, all three copies, in a given cycle near entry 0's load (S+1999
       and S+2001, the full sweep S+1990 to S+2010). Entry 0's frame leaves
       whole and on time as in a point without the write, and VOTE_REPAIRS
       stays.
     - Release 2.2: the frame cut after 78 of 84 bytes, TX_EN 105 cycles
       after the fit check, or no TX_EN at all, for writes at S+1992 to
       S+2009
   * - reply_behind_frame
     - A request on port 0 asks for a reply and carries 30 PORT_TEST
       records (the full sweep 22 to 40), and a 200-byte data frame follows
       it on port 0 after the line gap, so the reply is built while the bank
       writer takes the data frame. The reply leaves port 7 whole in the
       status window, its LOCAL_TIME word is later than the fall of the data
       frame's CRS_DV, which shows that it waited, and the data frame leaves
       port 3 whole in its window. RX_FRAMES[0], RX_DROPS[0] and
       TX_FRAMES[3] in the reply.
     - No release. A reply whose word index steps while the writer does
       not take its words is lost (no reply on port 7)
   * - write_after_start
     - Entry 0 sends from port 1 to port 2 at S+6000. Right after RUN = 1
       (cycle 0) one record moves entry 0 to port 3, all three copies, 3,678
       cycles before it opens, and after a TIME_LOAD applied at cycle 1's
       start another moves it back to port 2, copies A and B only. The
       landings are judged at the macro pins. In each cycle one whole frame
       on the new port and nothing on the old one, and TX_FRAMES,
       TX_ABORTS and VOTE_REPAIRS (copy C repaired at cycle 1's load) in
       the replies.
     - No release. An engine that counts the first entry after a start or a
       time load as flagged loads the old value in both cycles
   * - write_one_copy
     - Entry 0 holds port 4's window open and idle, entry 1 sends a 104-byte
       frame from port 1 to port 2 at S+2000 and entry 2 an L-byte frame to
       port 4 at S+2001, each in a window that it fills exactly. One record
       writes one or two copies of entry 1 with its own value, or one copy
       with another destination, so the vote stays as it was, at S+1986 to
       S+1988 (the full sweep S+1975 to S+1988, L = 84 and 86 to 100, every
       mask of one or two copies). The landings are judged at the macro
       pins. Both frames leave whole in their windows, TX_EN by the
       estimated start and at most 10 core cycles and a ``ref_clk`` period
       later than in a point without the write, and the reply's TX_FRAMES,
       TX_ABORTS, VOTE_REPAIRS and ALARM bits are as there, with one repair
       and bit 8 where a copy was left different.
     - Release 2.3: entry 2's frame never left port 4 (TX_FRAMES[4] +0) for
       every write from S+1984 to S+1988, at each mask and L swept. Writes
       up to S+1983, and one that gave copy B port 4 as well, passed
   * - write_inserts_entry
     - Entry 0 holds ports 0 and 2 to 5 open and idle, and entries 1 to 5
       open one a core cycle from S+2000, each in a window that its frame
       fills exactly. Entry 2 (port 3 to port 4) has an empty mask, and
       entries 4 and 5 (to ports 0 and 3) are empty in some points. Ten
       windows of port 7 behind them keep the next cycle's entry 2 unread,
       so a write meets entry 2 passed over once, between entries 1 and 3.
       One record writes entry 2 with port 4 at six landings from S+1977
       to S+1989 (the full sweep every landing from S+1976 to S+1989 at
       every copy mask) or late at S+1992 (S+1990 to S+1995), and copy B of
       entry 3 is left different before some cycles. A vote that gains port 4 in time sends entry 2's frame whole
       on port 4 by its estimated start, one that stays empty sends nothing
       there, and a late write sends it only in the next cycle. The other
       frames leave whole by their estimated starts and at most 10 core
       cycles and a ``ref_clk`` period later than in a point without the
       write, and the replies' TX_FRAMES, TX_ABORTS, VOTE_REPAIRS (one for
       each entry with a copy left different) and ALARM bits match.
     - Release 2.3: entry 3's frame never left port 5 after a write of two
       copies at S+1985 or S+1989, and the frames of entries 3 to 5 never
       left after a write of one copy at S+1988 (short sweep)
   * - write_ring_inserts
     - Twelve windows a schedule cycle, 900 cycles apart, and between the
       last two an empty entry X (port 3 to port 4) that is passed over in
       the range of entry 12. Entry 10 is the status window. One record
       gives X port 4 while entry 12 sits 9 or 3 places behind the head (the
       full sweep every place from 11 down to 0 at twelve points each, so
       that each place meets every ring slot, and one point of a single copy
       at each place). Each point that loads X moves the next insertion one
       ring slot on. Before each reply, copy B of every window is written
       with another mask. With two or three copies X's frame leaves whole
       by its estimated start, and with one nothing leaves port 4. In every
       cycle TX_FRAMES[4] and TX_FRAMES[7] match, nothing is aborted,
       VOTE_REPAIRS rises by 12 and by one more for each copy of X left
       different, and the ALARM bits hold bit 8 alone.
     - None, it passes on the release 2.3 RTL of c53202e. A write that marks
       a second ring entry for the insertion, takes a write in time as late
       at one place, or drops the copy disagreement of one slot fails it
   * - write_full_ring_insert
     - Entries 0 to 7 open 2000 cycles apart from S+1000, each a window of
       1500 cycles from port p + 3 to port p + 5 (mod 8), and entry 8 is
       the status window of port 1 at S+20000. Entries 1 and 4 are empty,
       so the engine's twelve places are full once entry 8 has loaded. One
       frame on port 2 gives entry 1 port 6 and entry 4 port 1, all three
       copies, with its first record at S+21820, S+22315, S+23554 or
       S+24852 (the full sweep two cycles either side of each), judged at
       the macro pins. A first cycle with every entry is the reference. In
       the next two cycles every entry sends the frame of 64 to 123 bytes
       stored on its source port in the cycle before, whole in its window,
       by its estimated start and at most 10 core cycles and a ``ref_clk``
       period later than in the reference, and nothing else leaves. The
       second record lands 11 cycles after the first, and the last reply
       shows no RX_DROPS or TX_ABORTS and every frame in TX_FRAMES.
     - Release 2.3 (c2fd601): at every point entry 3 never loaded in the
       second cycle after the write, so port 6's frame never left port 0
       (TX_FRAMES[0] 42 of 62 and RX_DROPS[6] 20 in the full sweep)
   * - write_full_ring_eight
     - The same table with entries 0 to 7 empty, so the engine holds entry
       8 of the next twelve cycles. Eight configuration frames, one on each
       port, each give entry p its port. They end on one ``ref_clk`` edge,
       or 1 or 20 periods apart in turn from a given port, after a request
       on the port ahead of it, so the writes land in other orders and 24
       to 46 cycles apart (3 points, the full sweep every first port at
       each spacing). The checks are those of ``write_full_ring_insert``.
     - Release 2.3 (c2fd601): where the writes began with entry 4, 5 or 6
       (9 of 24 points), entry 3, and after entry 6 first entry 4 too,
       never loaded in the second cycle after the writes (TX_FRAMES[0] 40
       of 49, RX_DROPS[6] 9 and RX_DROPS[7] 3)
   * - write_pace_marks
     - Entry 1 sends a 104-byte frame from port 1 to port 2 at S+2000,
       entries 0 and 2 (from ports 5 and 3, at S+500 and S+2100) are empty,
       and entry 3 is the status window, so entry 0 lies passed over ahead
       of entry 1 in six later cycles of the ring. One frame on port 6
       gives entry 0 port 7 and then entry 2 port 4, all three copies, the
       first record at S+2074 or S+2077 (the full sweep S+2070 to S+2077).
       Further tables of the full sweep add 1 to 11 windows of port 7
       before the status window, or leave entry 1 empty, so that 0 to 11
       later cycles hold entry 0 passed over, and each starts from a core
       reset. The second record lands 11 cycles after the first, judged at
       the macro pins, 15 or 12 cycles before entry 2 opens. Port 3's
       90-byte frame, stored in the cycle before, leaves port 4 whole in
       the same cycle by its estimated start and at most 10 core cycles and
       a ``ref_clk`` period later than in a reference cycle, and each
       table's reply shows no RX_DROPS or TX_ABORTS and every frame in
       TX_FRAMES.
     - Release 2.3 (c2fd601): the second record landed 17 cycles after the
       first with six later cycles in the ring, 13 with four and 21 to 25
       with eleven, and past S+2088 entry 2 stayed empty for the cycle and
       port 4 sent nothing

The runs took 11 to 570 s each in the simulator with the full sweeps, in
the test command's ``make edge-cases`` on a clean clone of dec6ee7.
``write_one_copy`` took 444 s with its full sweep of 69 points and 78 s
with its short sweep of 6 on the mended engine, and 509 and 518 s with the
full sweep on the release 2.3 RTL of c53202e, where it fails.
``write_inserts_entry`` took 954 s with its full sweep of 145 points and
86 s with its short sweep of 12 on the engine of c2fd601, and 77 s with its
short sweep on the release 2.3 RTL, where it fails. ``write_ring_inserts``
took 671 s with its full sweep of 156 points and 20 to 35 s with its short
sweep of 2 on the working tree on top of 7b0cf38, and 629 and 25 s on the
release 2.3 RTL of c53202e, where both sweeps pass. Its short sweep runs in
3 to 5 s in the sign-off bench check (Verilator). These times were taken
with the edge-case simulation script while a layout run shared the machine.
``write_full_ring_insert``, ``write_full_ring_eight`` and
``write_pace_marks`` took 546, 753 and 454 s with their full sweeps of 20,
24 and 20 points and 150, 122 and 85 s with their short sweeps of 4, 3 and
3 on the mended engine, and 496, 946 and 487 s and 136, 114 and 95 s on
the release 2.3 RTL of c2fd601, where they fail, with up to four
simulations sharing the machine. Built by Verilator, their short sweeps
take 29 to 40 s of processor time each, so they lengthen the runs of
every mutant in the sign-off check far more than the other edge cases.
On the engine before c2fd601 it failed 10 of the 13 points whose write
reached the table at S+1985, 16 cycles before entry 2 opens. Entry 3, and
entries 4 and 5 where the point had them, loaded a cycle late, so their
frames never left, even after some writes of one copy that left entry 2
empty. An RTL simulation cannot show a macro timing violation itself, so
``table_write_reset`` judges its cause, and no simulation of the kit's SRAM
model with timing checks on an annotated netlist was run.

Known gaps
==========

These weaknesses of the tests are known and not yet closed.

.. list-table::
   :header-rows: 1
   :widths: 35, 65

   * - Gap
     - Reason
   * - Mutant: the bank window gate stuck open for one transfer on one
       port (``bank_port.sv``)
     - The mover asks for a read one cycle after it saw the window open. If
       the window closes in between, the gate refuses the read and the mover
       drops the returning word, so an extra read changes nothing at the
       pins. It can only delay a configuration read by one cycle, and the
       interface gives no time for that. ``bank_port_tb`` catches the fault.
   * - Runs at another descriptor count
     - The ``config_full``, ``overlap``, ``overflow`` and ``status`` runs fail
       with ``DESC_PER_PORT`` = 1, because their expected counts and waits
       assume two descriptors a port. They pass at the default of 2, which
       the sustained workload sets.
   * - Mutant: bit 2 of the configuration write address stuck at 0 in the
       rewrite cancel of the third rewrite slot (``slot_table.sv``)
     - No input at the pads fills the third slot. A rewrite is issued in
       every cycle without a configuration write, and the configuration
       engine writes at most one record in 11 cycles (three words of at
       least three cycles each, then apply and check). Reads stop while a
       rewrite is pending, so at most the five prefetched entries load and
       add rewrites before the queue drains, and two writes can never meet
       one run of loads. The queue therefore holds at most two rewrites.
       ``slot_table_tb`` catches the fault, and the same fault in the first
       slot fails the sweep of the ``vote`` run.
   * - The first-word latency assertion judges few transfers
     - The mover marks a transfer as contended for any wait before its
       first word reaches the transmit FIFO, including waits for its later
       words after the first was read and cycles in which a close ahead of
       one of its destinations holds it back. In ``make bench-assert`` only
       42 of 1592 first words were judged, and a run of empty-mask entries
       that held every transfer in release 2.1 went unnoticed by it; the
       ``empty_mask_run``, ``empty_copy_repair`` and ``write_same_value``
       edge cases judge such cases from TX_EN instead. The bound monitor shows that every
       first word, judged or not, took at most 9 cycles, within the 10 of the
       specification, but the assertion itself would miss a slow first word
       of a transfer that waits later on.
   * - Mutants of the schedule engine's write handling
     - The sign-off draw of release 2.3 picks three mutants of the logic that
       judges a configuration write to an entry read ahead, and the locked
       testbench catches all three, so it catches 26 of 30 alone, one above
       the bar of 85%. The locked testbench never writes an entry that the
       schedule holds read ahead, so other mutants of that logic rest on the
       edge-case runs ``write_ring_slots``, ``write_read_ahead``,
       ``write_adds_destination``, ``write_one_copy``,
       ``write_inserts_entry`` and ``write_ring_inserts``.
       ``write_inserts_entry`` rejects an insertion that never happens or
       goes in ahead of the wrong entry, and a copy disagreement that a
       write drops from the entries that it inserts, replaces or moves,
       where the fault holds for every ring slot. ``write_ring_inserts``
       rejects the same faults in one ring slot or place alone. The sign-off
       draw at 3b8d4d2 has four such mutants that survived every run before
       it, and it catches three of them: a write that marks place 3 for an
       insertion and slot 2 as well, a write in time at place 9 taken as
       late, and a write or read that clears the copy disagreement of the
       entry in slot 8. The fourth lets a patch of slot 5 clear the slot's
       disagreement mask in a cycle in which an arrival, an insertion or a
       replacement loads it. A patch needs a cycle with no arrival and no
       read of a written entry on its way, and an insertion or a replacement
       comes only with that read, so the two never meet and no input at the
       pads can show the mutant. The sign-off check could not try it for
       equivalence, because its prover cannot model the design. The mutants
       check on 94bb81f catches 26 of 30 in the whole draw and 19 of 20 in
       the control draw (bars 85% and 70%), with that mutant (number 95 of
       that draw) the only survivor of the control draw. A return of a read
       once more is taken only while the write is pending, and a write
       lands only while none is, so the two still never meet. The edge-case runs
       judge R's load time from the interface's rule, not from the chip, so
       a load of R late by a few cycles at a write in time would show only
       where B does not wait.
   * - Vote repairs in the model
     - The model counts a repair at its read, one entry ahead of the load,
       where the RTL counts at the load, or at the read for an entry with an
       empty mask that it passes over (DR-21). The two differ only when a
       stop falls between the last load and the next cycle start with entry 0
       disagreeing, or when a configuration write lands between a
       disagreeing read and its load. No model test covers either case.
   * - Gate-enable mutants
     - ``make gate-mutants`` runs a sample, not every mutant, and outside
       CI. The sampled gate-enable mutants and their survivors are in
       ``runs/release_2_0.rst``.
   * - A guardian count cleared to a non-zero value at a stop or time
       load, and a voter rewrite meeting a configuration write to an entry
       whose index has bit 2 set
     - No run of either testbench shows these faults at the pins yet
       (section Release 2.0 clock-gating testbench)
