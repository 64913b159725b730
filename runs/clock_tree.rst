Clock trees: hub, trunks and tree balance
=========================================

This record covers the clock stage (``make cts``) on the placed chip, from
the first tree to the one that the routed design now carries. Figures are
from the flow's own timer with placement estimates unless the table says
routed. Latencies are rising edges at register and SRAM clock pins with the
5% derates applied, so the spread between the earliest and the latest pin
includes 10% of the insertion delay on top of the real skew.

How the clocks are built
------------------------

The eight group muxes, the four SRAM clock gates and the stagger line of
``clock_ctrl`` are moved to the core centre, where they form the clock hub.
Each clock pad reaches the hub over a trunk of sg13g2_buf_16 cells laid out
along the straight line from the pad's pin, and the trunk nets are routed on
Metal4 and Metal5. Below the hub, the tree builder makes one tree on each
group register root, each RMII mux output and each SRAM gate output, with a
skew bound of 0.25 ns, a slew aim of 0.15 ns at the slow corner and at most
eight sinks a buffer. A balance step then adds buffers at the entry of the
early trees. Hold is repaired with 0.05 ns of margin, and 0.10 ns into the
SRAMs, in the functional mode first and then in capture and shift mode
(``flow/test_repair.tcl``). The skew and slew limits need options that
only the build's make include names, and a run without them stops before
the tree is built::

  Error: cts.tcl, 193 cts: TREE_SKEW_OPTION is not set, so the tree would have no limit

First tree: SRAM gates at the leaves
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

Second tree: trees not balanced to each other
---------------------------------------------

With the root buffers, every tree was balanced within itself (19 to 68 ps)
but the twelve trees ended 0.63 to 1.23 ns after the hub (``CTS-0901``).
The builder balances each listed net alone. The balance step times every
tree from the hub to the mean of its sinks and adds sg13g2_buf_8 cells at
the entry of each early tree until all lie within 0.08 ns of the latest.
The RMII trees are timed from their mux input, since in capture mode their
registers see that mux after the core mux. The run below added 33 buffers
in ten rounds and left the tree means between 1.071 and 1.145 ns.

Trunk length
------------

At 300 um between trunk buffers the core clock trunk had eight buffers and
took about 1.0 ns. Buffer delay, not wire, dominates on Metal4 and Metal5 at
these lengths, so the spacing went to 750 um: three buffers for
``core_clk`` and two each for ``ref_clk`` and ``scan_clk``.

Results
-------

=====================================  ========  ========  =========  =========  ============  ===========
Run                                    WNS (ns)  TNS (ns)  Hold slow  Hold fast  core_clk      ref_clk
                                                           (ns)       (ns)       latest (ns)   spread (ns)
=====================================  ========  ========  =========  =========  ============  ===========
trees on the mux outputs               +0.144    0.000     +0.143     +0.050     3.792         0.815
register root buffers                  +0.416    0.000     +0.156     +0.072     2.749         0.808
balance step, trunk at 300 um          +1.047    0.000     +0.139     +0.104     3.127         0.382
balance step, trunk at 750 um          +1.137    0.000     +0.241     +0.072     2.257         0.283
same, routed and extracted             +0.555    0.000     +0.209     +0.081     3.205         0.377
=====================================  ========  ========  =========  =========  ============  ===========

The routed figures of the last run, at the slow corner unless noted, from
``build/route/timing_MODE_CORNER.txt``:

========================================  =============  =============
Figure                                    Measured       Limit
========================================  =============  =============
core_clk insertion, func and capture      3.205 ns       3.5 ns
core_clk skew (report_clock_skew)         0.534 ns       0.7 ns
ref_clk latency spread at the registers   0.377 ns       0.4 ns of mean
skew within each shift group              0.45 ns        0.7 ns
clock pin slew, typical corner            0.140 ns       0.150 ns
clock pin slew, slow corner               0.212 ns       none
clock cells (trees, trunks, balance)      1,909
hold cells                                702
========================================  =============  =============

The skew figures of ``report_clock_skew`` include the 0.26 ns setup
uncertainty, so the registers' own skew is about 0.27 ns in each domain and
0.19 ns in each shift group. The slowest clock pin at both corners is the
A_CLK pin of slot-table copy A, at the end of the one SRAM tree with five
sinks. The stagger steps measured at the flops are left to the project's
own stagger check.

Test modes
----------

In shift mode the scan-in pads reach group 3 about 21 ns after the tester's
edge at the slow corner, against 16 ns of input delay, so the scan-in paths
failed hold by 4.04 ns. Hold repair in the shift constraints put 16 delay
cells on those branches. It must run after the capture repair: in the first
order the capture setup repair undid the padding, and the routed design
showed -4.435 ns of shift hold again.

=====================  =====================  =====================
Mode, corner           Before test repair     After, routed
=====================  =====================  =====================
shift hold, slow       -4.042 ns              +0.196 ns
shift hold, fast       +0.065 ns              +0.071 ns
capture setup, slow    +0.526 ns              +0.557 ns
capture hold, fast     +0.066 ns              +0.070 ns
=====================  =====================  =====================

Open
----

* Shift mode misses setup by up to 5.03 ns at the slow corner on the
  functional output pads (``rmii*_tx_en``, ``rmii*_txd[1]``), whose flops
  lie in groups 2 and 3 and clock 15 to 21 ns after ``scan_clk``. The
  shift constraints give those pads the 16 ns scan budget, which no flop of
  a late group can meet. These pads carry nothing in shift, so the budget
  is for the constraints to settle, not the tree.
* The clock latencies that the tree stage estimates are short of the routed
  ones, by 0.64 ns in the run with the platform's wire values and by
  0.95 ns in the last run, whose estimates come from the extraction rules.
  The balance step works on those estimates. The routed trees stayed within
  the limits, but the margin to 3.5 ns is known only after routing.
* The insertion delay is read with the 5% late derate. Without it the
  latest pin is about 0.15 ns earlier.
* Sign-off has not been run on this tree, and the stagger step check has
  not been run on the routed design.
