Second sign-off run, on the first full pass
===========================================

This is the whole ``signoff run signoff/reims_tts.toml -j 10 --record`` on
the layout that ``make signoff``'s stages build at commit 7e134b2: the RTL
of d562976, synthesis of 4f7a5a5, the floorplan and routed ECO of a527c97
and the own fill of 53bbc56. It followed the first run
(``signoff_first.rst``), whose misses it was meant to close, and it ran
while nothing else wrote the build folder.

Changes since the first run
---------------------------

Each change answers a miss of the first run or a report of this pass.

.. list-table::
   :header-rows: 1
   :widths: 22, 40, 38

   * - Miss
     - Cause
     - Change
   * - ``gatesim``: four runs from random starts counted two extra
       VOTE_REPAIRS and set ALARM bit 8
     - The prefetch reads two entries past the last one, whose copies hold
       arbitrary words after power-up, and every read was voted and
       rewritten
     - DR-21: the repair, count and alarm follow a load only (68fc817); the
       ``vote`` and ``status`` runs start from random contents (c120007)
   * - ``equiv``: every scan flop differed
     - No ``[[inserted]]`` entry, and the scan-out stage's D was rewired to
       the chain's end
     - The stage becomes a scan flop at the end of its chain and keeps its
       D (8a43740); scan is declared inserted at layout
   * - ``crossings``: no entries; a receive CRC flop reached the scan-out
       stage in functional mode
     - The chain ended on the stage's D
     - Entries for the synchronizers, the FIFO words, the resets and the
       test-mode reset bypass; the stage keeps its D
   * - ``electrical``: output pads over their Liberty limits; test_mode's
       pad output at 1.81 ns of slew
     - The board's 10 pF; the clock stage moves the group muxes to the hub
     - ``[[timing.macro_pin]]`` for the 25 board-facing pad pins; repair of
       slew and capacitance on the global routes
   * - Clock stage, -2.5 ns
     - The scan-out stage on ``core_clk`` sampled an RMII input timed on
       ``ref_clk``
     - The stage runs on the RMII clock of group 0 (d562976)
   * - Capture setup -0.211 ns and shift hold -0.001 ns after routing
     - Long reset nets through the bypass, extracted
     - A routed ECO for capture and shift (``flow/route_eco.tcl``)
   * - Clock-pin slew 160 ps at typical
     - An SRAM leaf buffer 500 um from its clock pin
     - The clock stage moves such buffers to the pins
   * - DRC: density (65 markers) and NW.b1 (223 markers)
     - The kit's fill left Activ and poly out; rows ended 2 um from the
       turned banks
     - Own fill (``flow/fill.py``); rows stop 4 um short of a macro's sides

Checks
------

The run's check lines, cut at 78 characters, and its main figures::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  bench        17 of 17 items passed, 34 s
  PASS  placement    3 of 3 items passed, 50 s
  PASS  structure    6 of 6 items passed, 59 s
  PASS  antenna      1 of 1 items passed, 101 s
  PASS  grid         11 of 11 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  parasitics   3 of 3 items passed, 177 s
  PASS  electrical   28 of 28 items passed, 179 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  crossings    10 of 10 items passed, 187 s
  PASS  slack        57 of 57 items passed, 188 s
  PASS  corners      15 of 15 items passed, 190 s
  PASS  macros       11 of 11 items passed, 582 s
  PASS  clocks       24 of 24 items passed, 596 s
  PASS  exceptions   3 of 3 items passed, 597 s
  OPEN  sdc          29 of 31 items passed, 690 s
  PASS  gatesim      24 of 24 items passed, 707 s
  PASS  constrained  26 of 26 items passed, 707 s
  PASS  power        4 of 4 items passed, 715 s
  OPEN  routing      5 of 6 items passed, 804 s
  PASS  rtl          6 of 6 items passed, 860 s
  PASS  ir           2 of 2 items passed, 880 s
  PASS  mutants      2 of 2 items passed, 976 s
  FAIL  lvs          24 of 25 items passed, 2336 s
  FAIL  drc          3 of 4 items passed, 5047 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

  figures: setup_slack_ns=1.116 hold_slack_ns=0.070 clock_skew_ns=0.403
  clock_slew_ps=129.9 power_mw=55.58 ir_drop_pct=0.408 drc_violations=0
  router_violations=0 utilisation_pct=54.7 lines_percent=99.0
  branches_percent=97.8 mutants_percent=90.0 control_mutants_percent=90.0

Every mode was timed at the slow, typical and fast corners. Setup is
+1.116 ns in functional and capture mode and +2.115 ns in shift at the
slow corner; hold is +0.070 ns at worst (shift, fast corner). The ``drc``
check ran the kit's main, extra and density rules for 84 minutes and
found nothing but the 997 Pad.fR markers where each bond pad meets its
pad cell, which the command notes and does not count. ``lvs`` passed its
24 items, with the SRAMs, pads and bond pads compared as black boxes.

Own checks on the same layout
-----------------------------

``make signoff`` runs these on the same layout before the command. Each
passed:

.. list-table::
   :header-rows: 1
   :widths: 30, 70

   * - Check
     - Result
   * - ``check-floorplan``
     - pads, banks, channels, regions and layers as planned; chains of 1557
       to 1576 registers, no group over 25.2% of the scan flops
   * - ``check-outline``
     - core 2098.08 x 2097.90 um, die 2859 x 2859 um (8.174 mm2); cells and
       SRAMs fill 54.3% of the core after routing (52.0% at the floorplan);
       84 pads on their slots
   * - ``check-signal-layers``
     - 68,609 signal nets, none with a wire above Metal5
   * - ``check-shift-pads``
     - scan-in 16 ns and scan-out 16 ns against ``scan_clk`` at its pad
   * - ``clock-check``
     - insertion 2.297 ns from the ``core_clk`` pad at slow with derates;
       skew 0.472 ns core, 0.353 ns RMII, 0.475 ns worst shift group; least
       stagger 2.318 ns at fast and 5.440 ns at slow; clock-pin slew 135 ps
       at typical
   * - ``scan-sim``
     - all eight chains flush at their listed length plus the scan-out
       stage (1558 to 1577), 12,591 scan enable pins high throughout
   * - ``reset-sim``
     - none of the 25 outputs unknown after both resets, from all-X
   * - ``tm2-spacing``
     - 0 violations of TM2.bR among 5,134 drawn TopMetal2 shapes
   * - ``ir-drop``
     - functional 0.378% VDD and 0.303% VSS (0.473% at 1.25 times the
       power); shift 0.286% VDD and 0.210% VSS, slow corner, fed at the
       twelve core supply pads (``ir_func.png``, ``ir_shift.png``)

The core clock's insertion reads 3.37 ns when it is counted from the
``core_clk`` port, because the board's driver in the constraints takes 1.08
ns into the pad's input; the specification counts from the pad.


What stays open
---------------

The run ended ``SIGNOFF FAIL``, but only on ``drc`` and ``lvs``, whose rows
in ``signoff/pending`` had been written before those checks had ever run
and no longer matched a failure. Those rows were removed after the run. The
two checks that stay open have rows that begin with ``tool:``:

``sdc``
  The check reads the shift-mode pad budgets against each group clock's
  edge at its stagger tap: scan-in reads 15.4 ns for group 0 and down to
  -2.28 ns for group 3, and the scan-out pads read a minimum of 0.60 ns.
  The specification times those pads from ``scan_clk`` at its pad, and the
  plan fixes the generated clocks ``scan_clk_g0`` to ``scan_clk_g3`` on the
  taps, so no constraint can read 16 ns there. ``make check-shift-pads``
  holds the constraints to 16 ns against ``scan_clk`` instead, and shift
  slack passes at every corner.

``routing``
  The check counts the 64 signal ports at their bond pads, which the kit
  draws on TopMetal2, as nets above the top signal layer Metal5. The pad
  nets carry no wire, and ``make check-signal-layers`` finds no signal
  wire above Metal5.

``make signoff`` was then run once from a clean clone of commit 13cfa88,
which differs from 7e134b2 only in records and in ``signoff/pending``
without the drc and lvs rows. With four flow threads and ``-j 5`` it took
2 h 25 min, rebuilt the same layout (the flow's routed timing equal to the
last digit), passed every own check and ended::

  SIGNOFF OPEN reims_tts (not signed off): 28 passed; open: routing, sdc;
  not applicable: frozen, rebuilt, levels, faults

Its record check passed 17 of 17 items against
``runs/signoff.csv``, and its drc passed in 4,468 s.

The other open items are not checks of the command: the cell count
(56,106 standard cells against about 30,000) and the capture-mode
multicycle on the RMII outputs, which rests on the test protocol and has no
proof or testbench assertion yet.

The strict antenna count (``make strict-antenna``) ran the kit's antenna
deck with diodes counted only from the layer that joins them, on the
unfilled GDS, for 59 minutes, and found no marker.
