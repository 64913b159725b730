Clock trees: hub, trunks, clock gates and tree balance
======================================================

This record covers the clock stage (``make cts``) on the placed chip. The
first pass ran on the netlist from before the RTL placed its own clock
gates. The second round runs on the current netlist (55,750 cells after
synthesis, 12,471 scan registers), which has 124 clock gates, and the whole
chain was rebuilt from synthesis for it. Figures are from the flow's own
timer with placement estimates unless the table says routed. Latencies are
rising edges at register and SRAM clock pins. Where a figure says "derated"
the 5% derates are applied, so the spread between the earliest and the
latest pin includes 10% of the insertion delay on top of the real skew.

How the clocks are built
------------------------

The eight group muxes, the four SRAM clock gates and the stagger line of
``clock_ctrl`` are moved to the core centre, where they form the clock hub.
Each clock pad reaches the hub over a trunk of sg13g2_buf_16 cells laid out
along the straight line from the pad's pin, and the trunk nets are routed on
Metal4 and Metal5.

Every group mux output drives a short hub net with at most four loads:

* a root buffer for the group's ungated registers,
* a gate root for the group's register clock gates (FIFO entries and
  descriptors), which drives one buffer for the gates of each port,
* the SRAM gate of the group (core muxes only),
* the RMII mux of the group, for capture mode (core muxes only).

An SRAM gate is recognised as the clock gate whose output reaches a macro
clock pin. All other clock gates are register gates, and the stage stops if
it does not find exactly four SRAM gates.

Below the hub, the tree builder makes one tree on each register root, each
port's gate buffer, each SRAM gate output and each register gate output,
with a skew bound of 0.25 ns, a slew aim of 0.15 ns at the slow corner and
at most eight sinks a buffer. A balance step then adds sg13g2_buf_8 cells at the
entry of the early trees, first for the ungated trees and then for every
register gate on its own. Hold is repaired with 0.05 ns of margin, and
0.10 ns into the SRAMs, in the functional mode first and then in capture
and shift mode (``flow/test_repair.tcl``). The skew and slew limits need
options that only the build's make include names, and a run without them
stops before the tree is built::

  Error: cts.tcl, 253 cts: TREE_SKEW_OPTION is not set, so the tree would have no limit

The SRAM gate count was checked on a copy of the placed design in which
the clock net of group 0's SRAM gate had lost its two macros::

  Error: cts.tcl, 86 cts: hub has 4 core muxes, 4 RMII muxes and 3 SRAM gates, 4 of each expected

First pass: SRAM gates at the leaves
------------------------------------

The first run built the trees directly on the mux outputs. The builder took
the SRAM clock gate, which sits on that net, for an ordinary sink and hung it
on a leaf of the register tree, so the SRAM trees started 3.15 ns after the
pad. The slow-corner report for the bank of port 4 reads::

  1.70 ^ u_core.u_clock.g_group[2].u_core_mux.u_mux/X (sg13g2_mux2_2)
  3.15 ^ clkbuf_leaf_106__000753_/Y (sg13g2_inv_4)
  3.34 ^ u_core.u_clock.g_group[2].u_sram_gate.u_gate/GCLK (sg13g2_slgcp_1)
  4.31 ^ u_core.g_port[4].u_port.u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)

The fix gives each group's registers a root buffer of their own. The mux
output then drives only that buffer, the SRAM gate and, for capture mode,
the RMII mux, so all three branches start at the hub.

First pass: trees not balanced to each other
--------------------------------------------

With the root buffers, every tree was balanced within itself (19 to 68 ps)
but the twelve trees ended 0.63 to 1.23 ns after the hub. The builder
balances each listed net alone. The balance step times every tree from the
hub to the mean of its sinks and adds sg13g2_buf_8 cells at the entry of
each early tree until all lie within 0.08 ns of the latest. The RMII trees
are timed from their mux input, since in capture mode their registers see
that mux after the core mux.

At 300 um between trunk buffers the core clock trunk had eight buffers and
took about 1.0 ns. Buffer delay, not wire, dominates on Metal4 and Metal5 at
these lengths, so the spacing went to 750 um: three buffers for
``core_clk`` and two each for ``ref_clk`` and ``scan_clk``.

Register clock gates
--------------------

The RTL now has 124 clock gates: the four SRAM gates, one for each receive
FIFO entry (32, ``ref_clk``), one for each transmit FIFO entry (64,
``core_clk``), one for each descriptor and one for the descriptor age bits
of each port (24, ``core_clk``). Each register gate drives 24 to 38 flops,
except the eight age-bit gates, which drive four.
The first-pass script took every clock gate on a core mux output for an
SRAM gate, found 124 and stopped.

Once the SRAM gates were found by their macros, the first tree left the
register gates on the register roots. The builder leaves a net behind a
gate alone unless it is listed, so the gate outputs were listed too. It
then built the gated trees (two or three levels below each gate), but it
timed each gate input as a plain leaf of the register tree and did not add
the gate and the tree behind it. Every gated flop came late, and the routed
design read::

  latency: func slow core_clk rise earliest 2.421 ns, latest 3.814 ns, spread 1.393 ns

That is 0.3 ns over the insertion limit, with 1.0 ns between the earliest
and the latest register without derates. Hold repair put in 3,351 cells.

The register gates now hang on gate roots of their own beside the register
roots, so the balance step can move them against the ungated trees. With
one gate root a group and the balance working on tree means, the gated
flops still spread over 0.48 ns, because the gates of one root lie across
the die and their trees end at different times. The balance step therefore
works in two passes: the ungated trees first, then each early register
gate alone, with buffers in front of its clock pin, up to the latest
ungated tree. A late gate keeps its place. Balancing the gated trees at
their gate roots as well made their late gates later still, to 3.522 ns of
insertion in capture mode. A single tree over all gates of a group also
reached the far ports through two long leaf nets, and the gates' trees
ended 0.99 to 1.44 ns after the hub (estimated), so each port's gates now
get a buffer of their own at the hub and a tree of their own below it. The
aim of each pass is fixed before its first round, because a trial that
aimed at the latest tree of each round let every overshoot pull all trees
later (532 buffers, and every tree 0.35 ns later).

The clock summary of the last run shows the trees of the hub and the spread
of the register gates, from the hub at the slow corner with placement
estimates::

  registers_g2         2675        1.118
  registers_gated_g1   1596        1.208
  rmii_gated_g3         510        1.226
  sram_g1                 5        1.150
  register gates        120  1.093 to 1.358

The steps, routed and extracted, at the slow corner unless noted. Insertion
is the latest register or SRAM clock pin of ``core_clk`` with derates, and
spread is the latest pin less the earliest without derates:

=======================================  ========  =========  =========  =========  ========  ========  =========  =========  ======
Run                                      Func WNS  Hold slow  Hold fast  Insertion  core_clk  ref_clk   Capture    Shift      Hold
                                         (ns)      (ns)       (ns)       (ns)       spread    spread    WNS (ns)   WNS (ns)   cells
                                                                                    (ns)      (ns)
=======================================  ========  =========  =========  =========  ========  ========  =========  =========  ======
gates on the register roots              +0.570    +0.284     +0.085     3.814      0.997     0.731     +0.004     +0.361     3,351
one gate root a group                    +1.008    +0.261     +0.062     3.470      0.476     0.146     +0.236     +0.580     705
each gate balanced on its own            +1.015    +0.228     +0.064     3.522      0.184     0.141     +0.215     +0.616     745
a gate buffer a port, two passes         +0.982    +0.269     +0.064     3.367      0.268     0.182     -0.470     -0.115     697
same, capture repair margin              +1.032    +0.267     +0.064     3.370      0.277     0.186     +0.311     +0.670     671
=======================================  ========  =========  =========  =========  ========  ========  =========  =========  ======

The third run had the smallest spread, but its late gates had been pushed
by balance buffers at their gate roots, and capture mode's insertion came
to 3.522 ns. Its shift hold was -0.013 ns. A trial that balanced only the
ungated trees and left the gate roots as they were had the same insertion
in capture mode (3.522 ns) and 0.94 ns of derated spread there, and was not
routed further. The misses of the fourth run are one reset path in capture
and shift mode, described under test modes below.

Results
-------

The routed figures of the first pass (old netlist) and of the last run, at
the slow corner unless noted, from ``build/route/timing_MODE_CORNER.txt``:

========================================  =============  =============  =============
Figure                                    First pass     Last run       Limit
========================================  =============  =============  =============
core_clk insertion, func and capture      3.205 ns       3.370 ns       3.5 ns
core_clk insertion without derates        not read       3.210 ns
core_clk register spread, no derates      not read       0.277 ns       0.7 ns
ref_clk register spread, no derates       not read       0.186 ns       0.7 ns
ref_clk spread with derates               0.377 ns       0.537 ns
largest spread in a shift group           not read       0.251 ns       0.7 ns
clock pin slew, typical corner            0.140 ns       0.128 ns       0.150 ns
clock pin slew, slow corner               0.212 ns       0.178 ns       none
clock cells (trees, trunks, balance)      1,909          2,347
hold cells                                702            671
========================================  =============  =============  =============

The shift group spreads at the slow corner are 0.222, 0.251, 0.130 and
0.203 ns for groups 0 to 3, and 0.415 to 0.435 ns as ``report_clock_skew``
reads them at the fast corner, with 0.26 ns of setup uncertainty included.

Note that ``report_clock_skew`` now reads 1.066 ns for ``core_clk`` and
0.917 ns for ``ref_clk`` at the slow corner. Its worst pair ends at the
clock pin of a register gate, whose enable check is timed at the gate's
input, about 1 ns before the flops behind it. That is the structure of a
gated tree, not skew between registers. Between registers it reads 0.50 ns
(core) and 0.46 ns (RMII) for hold, uncertainty included.

The slowest clock pin at both corners is the A_CLK pin of slot-table copy
B, at the end of the SRAM tree with five sinks.

Test modes
----------

In shift mode the scan-in pads reach group 3 about 21 ns after the tester's
edge at the slow corner, against 16 ns of input delay, so hold is repaired
in the shift constraints after the capture repair. In capture mode the
reset pads reach the FIFO flags through the synchronizer bypass within one
core period. One such path (``core_rst_n`` to the transmit FIFO's
``empty_q`` of port 3) met capture setup by 1.15 ns at this stage and missed
by 0.47 ns once routed, because the route stage repairs only the functional
mode. The same path missed shift setup by 0.115 ns. Capture setup is now
repaired with 0.8 ns of margin (``capture_setup_margin``), which left the
path at +3.81 ns here and the routed capture mode at +0.311 ns.

=====================  =====================  =====================
Mode, corner           Before test repair     After, routed
=====================  =====================  =====================
shift hold, slow       -4.195 ns              +0.076 ns
shift hold, fast       +0.035 ns              +0.054 ns
capture setup, slow    -2.926 ns              +0.311 ns
capture hold, fast     +0.058 ns              +0.063 ns
=====================  =====================  =====================

The functional output pads (``rmii*_txd[1]``, ``rmii*_tx_en``, ``alarm``)
missed shift setup by 5.03 ns in the first pass, because the shift
constraints gave them the 16 ns scan budget, which no flop of the late
groups can meet. The tester compares only the scan-out pads during shift,
so these outputs now carry the 8 ns board budget of the functional RMII
outputs (in ``constraints/shift.sdc`` and in the shift entry of
``signoff/reims_tts.toml``). Routed, the worst of them has +4.51 ns at the
slow corner, and the scan-out pads keep the 16 ns budget with +14.31 ns.

Open
----

* The insertion delay of 3.370 ns is read with the 5% late derate and
  leaves 0.13 ns against 3.5 ns. The latest pins lie behind the latest
  register gates (transmit FIFO entries of port 1), which no balance buffer
  can make earlier.
* The clock latencies that the tree stage estimates are short of the
  routed ones, 2.485 ns against 3.370 ns at the latest pin. The balance
  step works on those estimates, so the routed spread and the margin to
  3.5 ns are known only after routing.
* Sign-off has not been run on this tree, and the stagger step check has
  not been run on the routed design.
