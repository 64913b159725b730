First sign-off run on the routed design
=======================================

This is the first whole ``signoff run signoff/reims_tts.toml`` on a routed
layout: the second routed pass of commit 41eb3cd, read as the database that
``make export-db`` writes (commit 4e043ef), with the GDS of ``make gds``. The
run was started with ``-j 12``. The session ended before its ``rtl``,
``drc`` and ``lvs`` checks and the verdict line were printed, so the run has
no verdict, and those three checks are not judged here.

Checks that reported
--------------------

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  grid         11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       11 of 11 items passed
  FAIL  crossings    2 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   10 of 28 items passed
  PASS  corners      15 of 15 items passed
  PASS  slack        57 of 57 items passed
  PASS  clocks       24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  gatesim      16 of 24 items passed
  FAIL  sdc          29 of 31 items passed
  PASS  constrained  26 of 26 items passed
  PASS  power        4 of 4 items passed
  FAIL  equiv        5 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  routing      5 of 6 items passed
  PASS  mutants      2 of 2 items passed

Setup, hold, recovery, removal and pulse width pass in all three modes at
every corner, the clocks check passes (built trees, clock-pin slew, port
registers near their mean arrival), and the static drop on VDD is 0.41% and
on VSS 0.47% at the sustained run's power, against the specification's 1.6%.

What failed, and why
--------------------

``crossings``
  No ``[[crossing]]`` entry is written yet. The check found the Gray
  pointers, the window state, the event toggles and the reset synchronizers
  as expected, and drafted entries for them. It also found a path from a
  receive MAC's CRC register to a scan-out stage in functional mode, which
  the chain's last flop feeds and nothing reads there.

``electrical``
  The output pads drive the board's 10 pF, and the pads' Liberty limits
  (1.2 ns of slew, 2.1 to 6.5 pF) lie below it. These pins belong under
  ``[[timing.macro_pin]]`` with that reason, which is not written yet.

``gatesim``
  Four runs fail on the netlists from random starts, with more slot-table
  repairs and the disagreement alarm bit set (for example ``VOTE_REPAIRS is
  3, expected 1``). Gate simulation fills the SRAMs with random words, and
  the RTL simulation starts with equal copies. A likely cause, not yet
  shown, is that the schedule engine's prefetch reads entries past the last
  one and so votes and repairs entries that configuration never wrote; if
  so, the design must repair and count only the entries it loads.

``sdc``
  In shift mode the pad budgets are read against the pin edge of the scan
  clock, and the stagger and tree move that edge: the scan-in inputs read
  15.39 ns where 16 are needed, and four functional outputs read up to
  20.39 ns. The shift constraints must count their delays from the arrival
  that sign-off uses.

``equiv``
  The scan flops differ from the synthesized netlist because the
  configuration has no ``[[inserted]]`` entry for scan yet.

``routing``
  64 nets run above Metal5, each on TopMetal2 at its pad (for example
  ``alarm`` at 2750, 1638 um on the die edge), which is where the bond
  pads join the pad cells. The specification's top signal layer is Metal5;
  how the pad ring's own connections stand against it is open.

Not judged in this run: ``rtl``, ``drc``, ``lvs``, ``goals``, ``faults``,
``record`` and ``levels``.
