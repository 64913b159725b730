Release 2.0: power recovery by clock gating
===========================================

Release 2.0 is release 1.1's chip with clock gates in front of every
register group that keeps its value in most cycles of the sustained
workload, with the same function, pinout, pad ring, floorplan plan and
targets. The RTL changed under a locked testbench, and each gated unit is
proved equal to its release 1.1 RTL. The main line builds the release 2.0
layout from the RTL as release 1.0 was built, and the revision stage of
release 1.1 then stamps design revision 0x20 on its routed database.
``signoff/reims_tts.toml`` signs off the unstamped layout and
``signoff/reims_tts_revision.toml`` the stamped chip, both under the locked
limits and with a power goal of at most 50 mW.

Budget
------

The power table of release 1.1 (``runs/power_release_1_1.rst``, from the
per-instance table of a sign-off power run on the rebuilt release 1.0
layout, 62.691 mW as in the release record) gave the budget that the
specification carries unit by unit (Power, Power budget of the clock
gating). Ungated flops drew 32.58 mW and the clock tree 16.81 mW, against
1.05 mW in every other cell. The plan expected 20.62 mW less, to 42.07 mW,
from 5,154 flops put behind 176 new gates.

First gated layouts
-------------------

The first layout of the gated RTL (mover, crossbar, schedule engine,
configuration and status counters gated, the port units in part) was built
with the unchanged flow, apart from one line in the tree script: gates
outside the port slices now share a gate tree of their own, where the
script had stopped on a gate that belonged to no port. Its power check gave
38.66 mW:

::

  PASS  power        4 of 4 items passed, 404 s
  figures: power_mw=38.661 period_ns=8.7 setup_slack_ns=1.0297 hold_slack_ns=-0.031307

Setup had +1.03 ns, but hold into one slot-table SRAM missed at the typical
and fast corners:

::

  fail hold/func/fast_1p32V_m40C: -0.031307 ns (at least 0),
    u_core.u_slot_table.rewrite_data[0][59]$_DFFE_PP_/Q to u_core.u_slot_table.g_copy[1].u_sram.u_macro/A_DIN[59]

The flow's repair round of each mode loads the slow and fast views in one
session, and there it read this path as +0.059 ns. One-corner timing, as
sign-off times it, read -0.031 ns at fast and -0.002 ns at typical, where
the SRAM's gated clock arrives later than with both views loaded. The
typical corner was not loaded in any round. The route stage now ends with
hold rounds at the typical and fast corners, each corner alone in its
session (``ROUTE_ECO_ROUNDS``, ``flow/route_eco.tcl``). On the same layout
one typical round lifted the path to +0.077 ns at fast and +0.152 ns at
typical.

With every unit gated (the guardian one commit before its last form), a
layout at six threads and its full sign-off run
passed every check that it reached apart from ``mutants`` (25 of 30 caught,
against 26), with setup +1.159 ns and hold +0.071 ns (capture, fast) in the
flow's routed timing. Its DRC was stopped when the release run started.
That layout's SRAM clock pins saw up to 0.429 ns of slew at the slow
corner (0.212 ns in release 1.0), since the tree builder drove five SRAMs
of one shift group from one leaf buffer. The SRAM view allows 1.0 ns, and
neither sign-off ``clocks`` nor ``electrical`` failed on it. The layout at
four threads, from the final RTL, had 0.182 ns there.

Mutants
-------

The gated RTL moved part of the sign-off command's mutant draw, which
comes from each expression's own text. Five of 30 survived:

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Survivor
     - Why no run failed
   * - ``guardian.sv``: the clear value of ``left`` with bit 14 set
     - After a close the guardian shows closed for four cycles before the
       window reopens, and the transmitter drops the waiting frame's start
       word in those cycles
   * - ``slot_table.sv``: bit 2 of the configuration write address lost in
       the rewrite cancel
     - The top-level testbench meets a rewrite only on entries whose
       address has bit 2 clear
   * - ``bank_port.sv``: the bank window gate of one port stuck open
     - Known from release 1.0 and not visible at the pins
   * - ``crossbar.sv``: the abort word of destination 0 never written
     - No run cut a transfer to port 0 while port 0's window stayed open
   * - ``clock_gate.sv``: one gate's test enable inverted
     - The gate stays open, which changes power only

The clock-gating testbench gained the run ``cut_port0``: a transfer to
ports 0 and 3 is cut by a reload of port 3 alone, and port 0 must send
only a prefix of the cut frame and then a whole frame in its next window.
It catches the crossbar survivor, which brought the draw to 26 of 30 and
19 of 20 in control logic, exactly at the bar.

Clock skew
----------

The first release run (commit ecc7a12) built the layout from a clean clone
and ran the own checks beside its sign-off run. The clock check failed on
skew, which no earlier gated layout had been put through:

::

  FAIL skew: func/slow: core_clk skew 0.807 ns (u_core.u_cfg.register_data[22]$_DFF_P_/CLK
    against u_core.u_status.g_port[3].u_tx_aborts.count[9]$_DFF_PN0_/CLK), limit 0.7 ns
  FAIL skew: shift/slow: group1 skew 0.807 ns (...), limit 0.7 ns

The tree script balanced every early register gate up to the latest
ungated tree of the hub. With 296 gates, those with a few hundred
registers behind them (the schedule engine's queue, the configuration
engine's frame walk and record outputs) have two levels of tree more than
a status counter's gate with 16, and the latest gate trees came 0.38 ns
after the latest hub tree, with nothing to pull them back. The aim is now
the latest of all trees, and the hub trees are brought up to it too. That
took 980 balance buffers of sg13g2_buf_8 (167 before), most of them in
front of the gates, and the power check read 45.65 mW, 8.61 mW of it in
those buffers, which switch in every cycle. A
gate's balance buffer drives only the gate's clock pin, so the gates now
take sg13g2_buf_2. The run was stopped and make signoff started again from
a clean clone of the fix (commit 72058da).

.. list-table:: Clock tree of the release layout, slow corner (``make clock-check``)
   :header-rows: 1
   :widths: 40, 20, 20, 20

   * - Figure
     - ecc7a12
     - buf_8 balance
     - 72058da
   * - Core clock skew (limit 0.7 ns)
     - 0.807 ns
     - 0.608 ns
     - 0.497 ns
   * - RMII clock skew
     - 0.504 ns
     - 0.235 ns
     - 0.242 ns
   * - Worst shift group skew
     - 0.807 ns
     - 0.581 ns
     - 0.476 ns
   * - Core clock insertion (limit 3.5 ns)
     - 2.685 ns
     - 2.855 ns
     - 2.725 ns
   * - Balance buffers
     - 167
     - 980
     - 1,093
   * - Sign-off power (``--only power``)
     - not run
     - 45.65 mW
     - 40.07 mW

Gate-enable mutants
-------------------

``make gate-mutants`` drew 40 of the 197 mutants of the new gate enables
(seed 1) and ran each through the locked testbench and the clock-gating
testbench's first four runs (``cut_port0`` was added afterwards), at commit
70e4ab6, whose RTL is the release's. A survivor is then tried against
release 1.1 by the unit proof.

::

  gate-mutants: 40 mutants, 27 caught, 3 power only, 2 redundant, 8 survived

.. list-table:: Mutants that no run caught
   :header-rows: 1
   :widths: 34, 22, 44

   * - Gate and change
     - Verdict
     - Note
   * - Port writer ``u_tail_gate`` stuck open
     - survived
     - The tail block has no hold branch and the proof did not find it
       equal, so it is counted as a survivor
   * - Guardian ``u_flag_gate`` stuck open
     - power only
     - The block keeps its hold branch
   * - Guardian ``u_flag_gate`` without ``close_all``
     - survived
     - A close of all windows with a window shown open and no other change
       in that cycle is not met by any run
   * - Mover ``u_fit_gate`` stuck open
     - power only
     - The block keeps its hold branch
   * - Mover ``u_abort_gate`` without its open-transfer term
     - survived
     - No run closes a window on a started transfer without a load or a
       close in the same cycle
   * - Schedule engine ``u_fetch_gate`` without its run change term
     - survived
     - A change of RUN with no fetch in flight is not met by any run
   * - Schedule engine ``u_queue_gate`` without ``repair_valid``
     - survived
     - A rewrite of a queued entry that nothing else loads
   * - Schedule engine ``u_repaired_gate`` without its copy compare
     - survived
     - Two repaired addresses that differ in a cycle with no repair
   * - Schedule engine ``u_cycle_start_gate`` stuck open
     - power only
     - The block keeps its hold branch
   * - Status ``u_vote_repairs_gate`` stuck open
     - survived
     - The gated counter sits in its own module, where the script does not
       look for the hold branch, so it is not shown to be power only
   * - Transmit MAC ``u_count_gate`` without ``abort_now``
     - survived
     - An abort in a cycle where no other term opens the gate

The eight survivors stand in ``signoff/pending`` as an own row. Each
needs a run that meets its case, or a proof that the case cannot arise
(the unit proofs compare every state, reachable or not, so a term that
only unreachable states need is counted as a survivor here).

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 72058da
with an empty build folder. The layouts took 27 minutes. The release's
sign-off run, with its own checks and the stamp's strict antenna count
beside it, ended

::

  PASS  power        4 of 4 items passed, 1430 s
  PASS  drc          3 of 3 items passed, 5018 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_tx_mbps=603 synth_cells=55073 die_area_um2=8.1739e+06 ... power_mw=40.07
    setup_slack_ns=0.9873 hold_slack_ns=0.097863 timed_endpoints=49456 exceptions=26 excepted_endpoints=24542
  SIGNOFF OPEN reims_tts (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check of the release layout passed: floorplan, outline, signal
layers, the clock check in nine mode and corner pairs, the shift, capture
and reset simulations, TopMetal2 spacing, the pad table against the GDS
and its fault cases, the drop analysis in both modes, the views with
their read-back (0 failures) and the timing summary. The mutants check
caught 26 of 30, 25 of them by the locked testbench alone and one by the
clock-gating testbench's ``cut_port0``, and 19 of 20 in control logic.

The stamp's sign-off run failed ``electrical`` in every mode and corner:

::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_core.u_cfg.reply_index[2]$_DFFE_PP_/Q 9 (at most 8),
    u_core.u_cfg.reply_index[3]$_DFFE_PP_/Q 9 (at most 8)

The revision stage taps the six ``reply_index`` outputs for its word 4
decode. In release 1.0 those nets had room for one more load; on the
release 2.0 layout bits 2 and 3 already drove 8, the kit's limit. Where a
tapped net would pass 8, the stage now adds a sg13g2_buf_1 that takes the
new pin and the old load nearest to the register (2ae84fc): 28 cells by
our count, 20 by the sign-off command's, and 35 nets routed. That run was
stopped there, while the release's strict antenna count went on.

Building the stamp again in the same build folder showed one more fault:
the stage's own make takes its DEF as old, so the database and GDS of the
first stamp counted as made and would have been signed off. make now
removes them when the DEF is newer (dfd27e9). The stamp was then built
again at dfd27e9 from the unchanged release layout and signed off with its
own checks, its strict antenna count, the drop analysis, views, timing
summary and power table, in the same steps as make signoff's second and
third phases:

::

  PASS  electrical   28 of 28 items passed, 358 s
  PASS  frozen       6 of 6 items passed, 476 s
  FAIL  mutants      1 of 2 items passed, 3100 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL reims_tts_revision (not signed off): 28 passed; failed: mutants; open: routing; not applicable: lock, rebuilt, levels, record

The fanout fix holds: ``electrical`` passes in every mode and corner, and
``frozen`` finds ports, pins, pin order, outline, placement and clock tree
unchanged. The stamp's configuration, unlike the release's, did not list
the clock-gating testbench as an extra bench, so its mutants check had the
locked testbench alone, which catches 25 of the same 30 mutants. The
testbench's five runs pass on the stamped RTL (a build of the stamped copy
in a scratch folder), and with it listed (954944e) ``signoff run --only
mutants`` on the same build caught 26 of 30 and 19 of 20:

::

  PASS  mutants      2 of 2 items passed, 264 s

A whole sign-off run of the stamped chip with that configuration has not
been made. Every own check of the stamped layout passed: floorplan,
outline, signal layers, the clock check, the shift, capture and reset
simulations, TopMetal2 spacing, the pad table against the GDS, the strict
antenna count (0 markers), the drop analysis in both modes, the views with
their read-back and the timing summary.

Memory
------

``scripts/memory_peak.py`` sampled the machine every 10 s. The release's
sign-off run at -j 6 with the stamp's strict antenna count and the own
checks beside it peaked at 27.1 GB in use, at 08:37 during its DRC, with no
other job of ours on the machine. The monitor's own peak line reads 28.1
GB at 07:36, when the stopped first run's DRC was still running beside the
second run's layouts. The stamp's run peaked at 29.7 GB at 10:19:05, with
both layouts' strict antenna counts beside its DRC.

Power against the budget
------------------------

.. list-table:: Power by group, sustained workload, typical corner (mW)
   :header-rows: 1
   :widths: 40, 20, 20, 20

   * - Group
     - Release 1.1
     - Release 2.0
     - Stamped chip
   * - Flops without a gate
     - 32.58
     - 12.38
     - 12.38
   * - Flops behind a gate
     - 0.18
     - 0.93
     - 0.93
   * - Clock tree
     - 16.81
     - 13.29
     - 13.29
   * - Clock gates
     - 0.20
     - 0.50
     - 0.50
   * - Pads
     - 11.77
     - 11.77
     - 11.77
   * - SRAMs and other cells
     - 1.15
     - 1.20
     - 1.20
   * - Total
     - 62.69
     - 40.07
     - 40.07

The budget expected 42.07 mW, and the layout came to 40.07 mW, 22.62 mW
less than release 1.1 against the 20.62 mW planned. The flops saved 19.45
mW net (ungated flops 20.20 mW less, gated ones 0.75 mW more) against 18.28
mW planned, because a gated flop keeps less than the tenth of its power
that the plan allowed. The clock tree fell by 3.52 mW against the 2.65 mW
of leaf trees that the plan counted, although 1,093 balance buffers now sit
in front of the gates and the hub trees (167 in release 1.1) and switch in
every cycle. The new gates cost 0.30 mW, as planned. The tables by unit are
``runs/power_release_2_0.rst`` and ``runs/power_revision.rst``.

Reply word slack
----------------

``make reply-slack`` gives the worst setup into ``reply_data[31:24]`` at
the slow corner (DR-34): +1.038 ns on the release 2.0 layout of 72058da,
and +0.637 ns on the stamped chip, whose worst path it is (release 1.1:
+1.190 ns). The revision multiplexers and the two fanout buffers cost
0.40 ns there, and any later change on that path has little margin left.
