First synthesis and the descriptor count
========================================

The first synthesis of the whole chip ran with ``make synth`` and
``make synth-sweep`` on the RTL of the first complete core, copied once so
that all four trial builds read the same text. Every build is the chip top
with its 84 pads and eleven SRAMs, mapped at the slow corner (1.08 V, 125 C)
against ``constraints/func.sdc``. Cell figures below are standard cells
only. Pads and SRAMs come on top (95 instances), and "logic cells" leave out
buffers and tie cells, as the sign-off size check counts them.

Descriptor count
----------------

``DESC_PER_PORT`` was bound to each value in turn through a configuration,
without an edit of the RTL.

=============  ============  ===========  ======  ============  ====================
DESC_PER_PORT  Std cells     Logic cells  Flops   Area (um2)    Estimated slack (ns)
=============  ============  ===========  ======  ============  ====================
1              60,368        57,934       11,739  1,016,888     +0.01
2              61,901        59,541       11,979  1,040,221     +0.03
3              63,697        61,195       12,235  1,067,228     +0.04
4              65,635        63,211       12,507  1,086,434     +0.13
=============  ============  ===========  ======  ============  ====================

Each descriptor per port costs about 1,600 cells over the eight ports
(240 flops and their compare and age logic), so the count moves the total
by less than 3% a step. The value nearest 30,000 cells is 1, but even there
the design is 60,368 cells, twice the plan's 30,000. The parameter cannot
close that gap. Note that the RTL's own default is still 2, and every netlist
that layout and sign-off use keeps the RTL's value. With 1, a port holds a
single frame between its slots, so the sustained bench run has to show its
600 Mb/s at that value before the default changes.

Where the cells are
-------------------

Cells by unit at ``DESC_PER_PORT`` = 1, from ``scripts/count_cells.py``.
Registers are sorted by their instance path, and every logic cell goes with
the nearest register or macro that it feeds.

=====================  ======  ===========  ======  ======  ==========
Unit                   Cells   Logic cells  Flops   Plan    Area (um2)
=====================  ======  ===========  ======  ======  ==========
rx_mac                 5,069   4,877        1,272   3,600   95,487
rx FIFO + bank_writer  15,037  14,636       3,104   4,800   258,987
bank_port              572     570          272     2,000   15,973
guardian               1,038   1,015        192     2,000   17,204
crossbar               3,286   2,874        336     2,100   43,233
mover                  7,438   7,292        867     1,500   102,270
tx FIFO + tx_mac       17,990  17,232       3,752   7,200   311,802
sched_engine + voter   3,082   2,923        694     1,800   56,941
cfg_engine + counters  6,709   6,370        1,174   1,500   110,231
clock, reset and test  90      88           28      300     2,257
core glue              57      57           48      \-      2,502
total                  60,368  57,934       11,739  26,800  1,016,888
=====================  ======  ===========  ======  ======  ==========

Two thirds of the excess sit in the receive and transmit FIFO units, with
their sixteen dual-clock FIFOs. Each FIFO keeps eight words in flops, and no
register enable became a clock gate: synthesis found every enable late or
untimed and kept them as multiplexers. The mover and the configuration
engine are each four to five times their estimates.

Synthesis settings
------------------

Two choices were made on trial builds, each pair on one RTL version, and
kept.

==============================================  ===========  =====================
Build                                           Std cells    Estimated slack (ns)
==============================================  ===========  =====================
modules kept and optimized across borders       70,392       -1.30
flat                                            69,253       +0.11
flat, medium effort                             65,746       -0.63
flat, high effort, synthesis aims at 10% late   65,387       +0.03
derate
==============================================  ===========  =====================

Keeping modules cost 1.6% of cells and 1.4 ns, with the 32-bit local time
counter as the latest path. So the netlist is flat, and the counts sort cells
by instance path instead. The
higher effort with a tighter aim for synthesis met the estimate with fewer
cells, at a run time of about 80 s.

Timing at the slow corner
-------------------------

The synthesis estimate (wires from the kit's LEF, a modelled clock tree and
the buffers that layout adds) meets 8.70 ns at every count, with at most
0.13 ns to spare. Its latest paths are:

* the mover's fit check (``u_mover.fit_stage_mask`` to
  ``u_mover.check_stage_delay``);
* the next cycle start in the schedule engine (``u_cfg.u_registers.cycle_length``
  to ``u_sched.next_start[31]``), a 32-bit add;
* the reset pads through the test-mode bypass of the reset synchronizers into
  the mover's read logic (``u_pad_core_rst_n/p2c`` to
  ``u_mover.read_last``), under the 8.70 ns bound of the reset pads.

A static timing run of the bare netlist (ideal clocks, no wires) says
little yet. Its worst paths all pass the unbuffered ``hold_core`` and reset
nets, which drive thousands of pins (1,835 on one ``hold_core`` driver) and
take over 20 ns there. Layout buffers them.

Equivalence
-----------

The synthesized netlist is proved equal to the RTL with every input free,
in about 15 s. The placed netlist with stitched scan chains is proved equal
to the RTL with ``test_mode`` and ``scan_en`` held low (tools/README.rst has
the targets).

The first proof of a placed netlist failed on 11,951 register inputs, which
was nearly every scan flop. Cause: the checker read the pads as boxes with
free outputs, so the held ``scan_en`` never reached the scan enables behind
the ``scan_en`` pad. Fix: the job models the signal pads as buffers. The
placed netlist of the same RTL, run through the layout flow in a private
build folder, then passed in 13 s. One gate changed from NAND to NOR in a
copy of that netlist fails the proof, as it should.

Open points
-----------

* The cell count is twice the plan at every descriptor count. The RTL is
  the place to act: FIFO storage, the bank writer, the mover and the
  configuration engine.
* No clock gates were inferred, so nothing was tied to ``scan_en`` for them.
* Synthesis merges the test-mode bypass of each reset synchronizer into an
  AND-OR with the synchronizer's output. The function is right (the proof
  with ``test_mode`` free passes), but static timing then sees a path from
  the synchronizer's last flop to every clear pin in shift mode. A kit mux
  behind a wrapper, as for the clocks, would keep the bypass visible to case
  analysis.
* The shift constraints were checked only on a scan netlist of the layout
  flow, not at sign-off.
