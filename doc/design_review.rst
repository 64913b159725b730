=====================
Reims-TTS plan review
=====================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
corners and modes, the clock and power plans, and the hazards of the design
itself. Every finding below has the case that fails, and the plan now in the
Reims-TTS specification carries its fix. A second reading of the plan and
the requirements added DR-12 to DR-17, and the review of the later changes to
the storage rules and the transmit path added DR-18. DR-19 was found by a
bench run of the first RTL, and DR-20 is the limit of the single identifier
bit that DR-18 introduced. DR-21 was found by the gate-level simulation from
random start states. DR-22 to DR-24 come from a reading of the changed shift
timing after the first full pass, and DR-25 from a warning of the own drop
analysis on the closure layout. DR-26 to DR-29 come from the review of a
fail-silent port, first planned as the change after release 1.0. That
change was withdrawn before any design work and replaced by the design
revision in the reply (release 1.1), so these four findings have no fix in
the design. They stand for a later derivative that takes fail-silent up
again. DR-30 to DR-34 come from the review of a 133 MHz grade, which was
withdrawn before any design work because the transmit timing counts line
time in core cycles fixed for 115 MHz, so they too have no fix in the
design. DR-35 to DR-37 come from the review of release 2.0, the power
recovery by clock gating, and each has its fix in that release.

Bench runs are named by their ``+test=`` plusarg. The last column gives the
result of the covering run at the commit it names.

.. list-table::
   :header-rows: 1
   :widths: 5, 7, 30, 28, 20, 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR-1
     - high
     - After reset, or on a port that no slot names, data frames fill every
       descriptor while the schedule is stopped. The configuration frame that
       would start the schedule then finds no room, so the port can never be
       configured.
     - A descriptor and 128 ring words that only configuration frames can
       use. Data frames are dropped while the schedule is stopped, and a
       frame left unclaimed for a whole schedule cycle is dropped.
     - Bench ``config_full``, after power-up and after a core reset in
       mid-traffic
     - pass, commit 1a18cab
   * - DR-2
     - high
     - A core reset alone clears the receive FIFO's read pointer but not its
       write pointer, so stale words and a tail are committed as a good
       frame. A reference reset alone lets the transmit MAC send stale words.
       A pointer that is reset jumps several Gray bits under the other
       domain's synchronizer.
     - Each reset is synchronized into both domains. Both sides of every
       dual-clock FIFO are held until both resets have been released, the
       writer seeing the FIFO full and the reader empty. Readers wait for a
       start-of-frame word, the receive MAC waits for CRS_DV low, and the
       minimum reset length covers the other domain.
     - Bench ``resets``, which also holds the random-timing reset cases
       that ran as ``reset_random`` until then
     - pass, commit 1a18cab
   * - DR-3
     - high
     - In shift mode the kit's scan flops and clock gates check D and the
       enable with no condition on the scan enable. Functional paths between
       groups two or three steps apart then need 9 to 13.5 ns of hold at the
       slow corner, more than the core clock period.
     - Those functional checks are disabled in the shift constraints only,
       because a high scan enable selects the scan input and opens every
       clock gate. The shift simulation asserts that every scan enable pin is
       high. The scan path and the pads stay timed, and the capture and
       functional modes time the same pins at the core clock period.
     - Shift and capture timing at the slow and fast corners, and the
       scan-enable assertion in the shift simulation
     - closed at 7e134b2: sign-off slack passes in all three modes at the slow, typical and fast corners, and the shift simulation on the routed netlist holds all 12,591 scan enable pins high throughout (``make scan-sim``)
   * - DR-4
     - high
     - A 64-byte window meets a 1518-byte frame, or a frame committed late.
       The transmitter is cut, the frame is never retired, and its tail is
       sent in the next window spliced onto the next frame.
     - A frame is started only if it fits what is left of its window. A
       frame too long for the whole window is dropped and counted. A cut
       transfer is retired and closed by an abort word, and the transmit MAC
       discards up to it and restarts only on a start-of-frame word.
     - Bench ``window``: long frame in a short window, late commit, guardian
       cut, next window clean
     - pass, commit 1a18cab
   * - DR-5
     - high
     - Two overlapping slots of one source both stream the head frame. It is
       sent twice, every later frame of that source goes one slot late, and
       the writer can overwrite words that are still being read.
     - At window open a transfer claims the oldest unclaimed frame, keeps
       its start and length, and frees it when it ends. A slot that finds no
       unclaimed frame sends nothing.
     - Bench ``overlap``
     - pass, commit 1a18cab
   * - DR-6
     - high
     - Local time wraps every 37.35 s. A window that opens at 2^32 - 256 with
       length 700 never opens under a magnitude compare, and due-entry checks
       fire early.
     - Every time compare is made modulo 2^32, and local time can be loaded
       by configuration.
     - Bench ``wrap``
     - pass, commit 1a18cab
   * - DR-7
     - high
     - With the stagger measured at the taps and 0.7 ns of skew in each
       group, flops of neighbouring groups clock only 1.3 ns apart at the
       fast corner. Widening the step pushes the scan-out of group 3 past the
       23.74 ns that the 16 ns output delay leaves.
     - The step is measured at the flops (2 ns plus both groups' skew at the
       fast corner). Chains of groups 1 to 3 end on a group-0 flop beside the
       scan-out pad, and scan-in to the late groups gets hold delay.
     - Stagger and group-skew script at both corners, chain lengths,
       shift-mode port timing
     - closed at 7e134b2: least stagger 2.318 ns at the fast corner and
       5.440 ns at the slow, worst group skew 0.475 ns (``make
       clock-check``); chains of 1557 to 1576 registers; shift slack passes
       in sign-off at both corners
   * - DR-8
     - medium
     - An entry whose copies disagree is read at cycle t, a configuration
       write to it lands at t + 1, and the rewrite at t + 3 restores the old
       value. The write is lost without any sign.
     - One arbiter serves the three copies. A configuration write cancels a
       pending rewrite of its entry, so the write always wins.
     - Bench ``vote``
     - pass, commit 1a18cab
   * - DR-9
     - medium
     - The transmit FCS abort cannot be reached from the pins, because a
       frame with a bad FCS is dropped on receive. Its branch and mutants
       stay uncovered.
     - A test bit per port, set by configuration, keeps data frames whose
       only error is the FCS.
     - Bench ``fcs``
     - pass, commit 1a18cab
   * - DR-10
     - medium
     - Slot-table copies A and B face one 40 um channel. About 280 nets and
       the tie-offs escape only sideways, beyond the channel's capacity, and
       a soft blockage keeps the 128 capture flops away from the pins that
       the 6.4 ns read needs.
     - Every pin edge has its own channel sized from its escape count, the
       capture flops are placed in a region at the pins, and no blockage is
       placed where pins face.
     - Placement and global route: overflow and the SRAM read paths
     - closed at 7e134b2: no overflow, no router marker, and sign-off slack passes at every corner with the SRAM reads met
   * - DR-11
     - medium
     - The plan had the TopMetal directions swapped and Metal5 straps over
       every SRAM strip. On the turned banks Metal5 runs parallel to the
       Metal4 supply pins and joins none of them, so the grid and drop checks
       fail.
     - The kit's directions (TopMetal1 vertical, TopMetal2 horizontal).
       Metal5 carries power only in the macro grids, with stacked vias from
       the turned banks' pins to TopMetal1.
     - Sign-off grid, macro and IR drop checks
     - closed at 7e134b2: grid 11 of 11, macros 11 of 11, static drop
       0.38% on VDD and 0.41% on VSS
   * - DR-12
     - high
     - A frame that arrives after its slot has opened is claimed by the next
       slot of its source, which was meant for the following frame. From
       then on every frame of that source leaves one slot late, towards the
       wrong destinations.
     - Each frame carries a frame identifier in the low four bits of its
       destination address, and each slot-table entry names one. A slot
       claims only a frame with its identifier.
     - Bench ``overlap``, with a late frame and frame identifiers
     - pass, commit 1a18cab
   * - DR-13
     - high
     - A guardian whose port no later entry names keeps its old bounds. When
       local time comes round 2^32 cycles later, the modular compare opens
       the window again and the transmitter is enabled outside any slot. A
       time load that moves local time back does the same at once.
     - Each guardian has a valid bit, set when it is loaded and cleared when
       its window closes, at a schedule stop and at a time load.
     - Bench ``wrap``: a time load brings local time back into an old window
     - pass, commit 1a18cab
   * - DR-14
     - medium
     - A data frame holds ring words 0 to 299 and a configuration frame
       takes 300 to 427. Once applied, its words are free but lie behind the
       data frame. A limit that counts only stored words then admits an
       84-word data frame at 428 to 511, and the next configuration frame
       finds the ring full until the first data frame leaves.
     - The data limit counts every word from the oldest stored frame to the
       write position, holes included. Between frames, the write position
       moves back over a configuration frame that has been applied.
     - Bench ``config_full``, with a configuration frame stranded mid-ring
     - pass, commit 1a18cab
   * - DR-15
     - medium
     - A time load applied at once while the schedule runs moves local time
       away from the cycle start. Loading it 1.3 x 10^9 cycles back leaves
       the next cycle start that far ahead, so the schedule goes quiet for
       about 11 s.
     - The time load carries the next cycle start. While the schedule runs
       it is held until the next cycle start and applied in its place,
       closing every guardian.
     - Bench ``wrap``: a time load while the schedule runs
     - pass, commit 1a18cab
   * - DR-16
     - high
     - One destination has windows at 0 to 760 and 760 to 1480, each with a
       64-byte frame. The first frame leaves at about 41 and ends at 707. The
       second passes a fit check that ignores the interframe gap, but the
       transmitter waits out the gap until 818 and is still sending when the
       window closes, so the guardian cuts it.
     - The fit check keeps a next-free time for every destination: the end
       of its last frame plus the interframe gap. The second frame then
       waits for its next slot instead of being cut.
     - Bench ``window``: adjacent windows and the interframe gap
     - pass, commit 1a18cab
   * - DR-17
     - high
     - A reset of one domain alone in mid-transfer clears that side's FIFO
       pointers at once, while the other side runs on for the cycles its
       synchronizer needs to see the reset. In those cycles it samples a
       pointer that jumps several Gray bits and takes stale words as data.
     - FIFO pointers and their synchronizers have no reset from the pads.
       Both sides are blocked from the first cycle of the hold, and the
       pointers are cleared synchronously once the hold has lasted a few
       cycles of each side's clock, so both sides are blocked before any
       pointer changes.
     - Bench ``resets``: one reset alone in mid-transfer, with the FIFO's
       reset sequence
     - pass, commit 1a18cab
   * - DR-18
     - high
     - A stop, a time load or a reload of the guardian cuts a transfer
       whose first words are already in the transmit FIFO but whose frame
       has not started. The frame waits at the FIFO head, and the abort word
       may not fit behind it. In the port's next window the transmitter
       starts it and aborts it part-way, so the head of a stale frame leaks
       into another slot.
     - Each guardian has a window identifier bit that toggles at every load
       and sends a 2-bit Gray window state to the transmitter. Every transmit
       FIFO word carries the identifier of its transfer's window. The
       transmitter discards words of a closed window and starts a frame only
       while its window is open and the tag matches.
     - Bench ``window`` (cut before start) and ``resets``
     - pass, commit 1a18cab
   * - DR-19
     - high
     - Two entries fall due in consecutive cycles. The engine read, captured
       and voted one entry before it started the next read, so the second
       entry loaded six cycles after the first. Its fit check came too late
       for a 64-byte frame in a 720-cycle window, which the interface's rule
       lets through, and the frame missed its slot.
     - Slot-table reads stream one a cycle into a five-entry prefetch queue
       that runs on across the end of the schedule cycle, so entries due in
       consecutive cycles load in consecutive cycles. A configuration write
       to a queued or in-flight entry flushes the queue, and up to three
       rewrites wait in a queue, each cancelled by a write of its entry.
     - Bench ``status`` and ``vote``
     - pass, commit 1a18cab
   * - DR-20
     - medium
     - One destination is loaded three times, 8 core cycles apart. Window
       x + 2 has the same identifier bit as window x, and words of window x
       are still in the transmit FIFO when it opens, so a stale frame starts
       in window x + 2.
     - Two loads of one destination must be at least 32 core cycles apart,
       a rule of the interface that every schedule whose windows of one
       destination do not overlap meets. The transmitter drains at most
       eight stale words in 160 ns, within the 278 ns.
     - Model test of a reload 35 cycles after the open. No bench run
       covers a schedule that breaks the rule, because the outcome there is
       not specified.
     - model test passes at 1a18cab; no bench run
   * - DR-21
     - high
     - The prefetch reads two entries past the last one before the last flag
       comes back, and a stop or a flush throws away entries already read.
       Every read was voted, and a disagreeing copy was rewritten and
       counted. After power-up the words that software never wrote hold
       arbitrary values, so a chip counted two repairs and set ALARM bit 8
       in its first schedule cycle, with no copy ever written to disagree.
     - The voted entry carries its mask of disagreeing copies through the
       prefetch queue, and the engine asks for the rewrite, the count and
       the alarm only when it loads the entry. Reads wait until the rewrite
       lands, and other reads of that entry already on their way drop their
       mask, so a short table held several times in the queue counts once.
     - Gate-level runs of the bench from three random starts (``vote``,
       ``status``, ``fcs`` and ``window`` failed before). Bench runs
       ``vote`` and ``status`` from a random start, which fail on the RTL
       before the fix, and the sweep of the ``vote`` run that lands a write
       in the cycles around a repairing load.
     - closed at 7e134b2: the RTL, the synthesized and the final netlist
       pass from three random starts and from all ones (sign-off gatesim,
       24 of 24)
   * - DR-22
     - high
     - The sign-off command reads a pad budget against the clock of the
       registers behind the pad, from that clock's own source. With
       generated clocks on the stagger taps the 16 ns scan-in budget read
       15.4 ns for group 0 down to -2.28 ns for group 3, so no constraint
       met the specification's 16 ns at the pad.
     - Shift is timed on ``scan_clk`` alone, propagated through the stagger
       line. Every register on a shift-mode pad path is in group 0: an
       entry register by each scan-in pad and the scan-out registers.
       Outputs other than the scan-outs are held low while ``scan_en`` is
       high.
     - Sign-off ``sdc``, ``clocks`` and shift ``slack`` at every corner;
       ``make scan-sim`` on the routed netlist through the hand-on stages;
       the bench's ``scan`` run checks the quiet pads.
     - closed at b974144: sign-off ``sdc`` 31 of 31, ``clocks`` 12 of 12
       and shift setup +0.863 ns, hold +0.082 ns at every corner; every
       chain flushes on the routed netlist (``runs/closure.rst``)
   * - DR-23
     - high
     - ``scan_en`` and ``test_mode`` select the group clock muxes. A change
       while a tap is high cuts that group's clock short or gives it an
       extra edge, so its flops can take D on the last shift edge.
     - The tester changes both only with ``scan_clk`` and ``core_clk``
       parked low and every tap fallen, at least 40 ns after the last
       falling edge and 40 ns before the next rising edge (interface,
       section Test procedures). The constraints hold both by case analysis
       with that reason.
     - The timing argument with figures from ``make clock-check`` in the
       interface, and the capture procedure simulation on the routed
       netlist (``make capture-sim``), which makes every change at the
       earliest allowed time and asserts the rule.
     - closed at b974144: taps fall at the muxes 24.8 ns after ``scan_clk``
       falls and selects arrive 4.2 to 8.1 ns after their pads, slow
       corner; the capture procedure run passes and its fault cases fail
   * - DR-24
     - medium
     - One lock-up latch from group 0 straight to group 3 must pass its bit
       after group 3's latest flop: at the slow corner the usable span is
       about 1.5 ns, it closes at about 0.6 ns of group skew and it depends
       on the tester's ``scan_clk`` high time.
     - Chains of groups 1 to 3 are handed on one group at a time, so no
       latch spans more than one step. The interface states the minimum
       ``scan_clk`` high time, and the clock check reports each latch's
       margin at every corner.
     - ``make clock-check`` at slow, typical and fast; shift hold in
       sign-off.
     - closed at b974144: least lock-up margin 12.297 ns slow and
       16.491 ns fast, so ``scan_clk`` needs 7.7 ns of high time and the
       interface asks 10 ns
   * - DR-25
     - medium
     - A turned bank's supply pins are mostly stubs in a band about 39 um
       deep along its pin edge, and a TopMetal1 strap joins them only where
       it crosses that band. On the east banks no VDD strap crossed it: 32 of
       the 36 ``VDD!`` shapes of each (61.9% of the pin's area) had no via,
       and reached the grid only through the SRAM's own metal.
     - Where no core strap of a net crosses a turned bank's band of that
       net's stubs, the grid script adds a TopMetal1 strap of that net over
       the band's middle, clear of the other straps by their spacing.
     - The own drop analysis, whose check now fails on the solver's warning
       of block supply pins that no wire or via joins (``make
       check-ir-faults`` shows it failing on the closure layout's warning),
       and sign-off's grid and macro checks.
     - closed at a31df8b: every supply pin shape of the eleven SRAMs has a
       via, the own drop analysis gives no warning, sign-off grid and macros
       11 of 11, static drop 0.370% on VDD and 0.443% on VSS
   * - DR-26
     - high
     - A stop while ports transmit cuts them and sets their ALARM bits, so
       after RUN = 1 every entry's mask would be gated to empty and held
       frames never leave. With RUN = 0, ALARM_CLEAR, TIME_LOAD and RUN = 1
       in one configuration frame, the clear acts before the cut events set
       the bits for most ``ref_clk`` phases. A reload that preempts a window
       silences its port the same way.
     - Change withdrawn, not built
     - None
     - not built
   * - DR-27
     - high
     - With silence gated only at the load, an entry loaded before the
       cut's ALARM bit is set still passes its fit check and sends a whole
       frame with the bit set.
     - Change withdrawn, not built
     - None
     - not built
   * - DR-28
     - high
     - Frames bound only for a silent port are never claimed and hold both
       descriptors until ageing drops them, so every frame of the same
       source for a healthy port arriving after them is refused and counted
       in RX_DROPS, every schedule cycle.
     - Change withdrawn, not built
     - None
     - not built
   * - DR-29
     - medium
     - No record reads a slot-table entry back, so an unchanged stored entry
       cannot be shown at the pins. A gate placed on the rewrite data would
       rewrite copy A without the silent port, and only VOTE_REPAIRS
       counting again at every load would show it.
     - Change withdrawn, not built
     - None
     - not built
   * - DR-30
     - high
     - The mover's fit check takes a frame's wire time as 9.25 core cycles a
       byte, which is 80 ns only at 8.70 ns. At 7.50 ns a 64-byte frame is
       admitted with too few cycles left, and the guardian cuts it.
     - Grade withdrawn, not built. A derivative at another period makes the
       byte time a parameter or a configuration register.
     - None
     - not built
   * - DR-31
     - high
     - The guardian's close margin of 10 core cycles is 87 ns at 8.70 ns
       against the 80 ns worst case through the synchronizer, and 75 ns at
       7.50 ns, so the transmit enable can stay high past the window.
     - Grade withdrawn, not built. The margin would be set in nanoseconds.
     - None
     - not built
   * - DR-32
     - high
     - The worst setup path, slot-table SRAM output to its copy register,
       has +1.083 ns at 8.70 ns and would miss 7.50 ns.
     - Grade withdrawn, not built. An SRAM clock advance would be a flow
       input.
     - None
     - not built
   * - DR-33
     - medium
     - The release 1.1 revision sources carry the value 0x11 and the
       constraints carry 8.70 ns, so reusing them for another revision or
       period fails equivalence and the reply check.
     - The revision stage takes its value from make's ``REVISION`` (0x20 on
       the main line), which reaches the RTL, model and testbench patches
       and the layout script. Release 1.1 builds from its own commit.
     - ``make eco-bench-fault`` at 0x20; bench of ``reims_tts_revision``
     - pass
   * - DR-34
     - medium
     - The reply word's bits 31:24 had +1.190 ns after the release 1.1 ECO,
       and the ECO's goals forbid resizing, so a later change there has
       little margin.
     - The slack into the reply word is kept in the record of every later
       revision stage (``make reply-slack``).
     - Flow timing of the release 2.0 layout and of the stamped chip
     - +1.038 ns and +0.637 ns
   * - DR-35
     - high
     - Gating a counter by its count enable alone loses its loads and
       clears. The guardian's window count opens a window by loading while
       it is zero, so with the gate closed the window never opens. A status
       counter cleared by COUNTER_CLEAR in a cycle with no step keeps its
       count, and the mover's busy counters and local time load the same
       way.
     - Every gate's enable is the OR of every condition that changes any of
       its bits, reset included. Local time and the busy counts change in
       almost every cycle and stay ungated.
     - ``make unit-equivalence`` (each gated unit proved equal to release
       1.1); ``clock_gating_tb`` runs ``window_open``, ``counter_clear``,
       ``time_load`` and ``busy_load``; ``make gate-mutants``
     - proofs and runs pass; 8 of 40 sampled gate-enable mutants survive
       (``signoff/pending``)
   * - DR-36
     - high
     - The locked bench fails any reply with a bit set in bits 31:24 of
       word 4, so a chip stamped 0x20 fails it, and a bench patched for 0x11
       fails the stamped chip.
     - The release 2.0 layout (``reims_tts``) carries revision zero and
       passes the locked bench unchanged. The stamped chip's bench is the
       locked bench plus the revision patch at ``REVISION``.
     - Bench of both configurations; ``make eco-bench-fault`` (the stamped
       bench must fail on the unstamped RTL by the revision check alone)
     - pass
   * - DR-37
     - high
     - The locked unit benches compile the slot table, the bank ports and the
       reset synchronizers from fixed file lists and connect their ports by
       name, so a gate with a new ``scan_en`` port in one of them breaks the
       bench. The latency monitor binds mover nets by name.
     - Those units keep their ports and stay ungated. The mover's bound nets
       keep their names.
     - ``make unit``, ``make bench-assert`` and CI, unchanged benches
     - pass
