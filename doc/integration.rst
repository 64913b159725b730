=============================
Reims-TTS integration notes
=============================


Reims-TTS is one flat die, 2859 um square (8.17 mm2), in IHP SG13G2 with an
84-pad ring of 21 slots a side. The core runs from 1.20 V and every signal
pad is a plain input (sg13g2_IOPadIn) or a 16 mA output
(sg13g2_IOPadOut16mA). Each pad is bonded at a 70 um square bond pad on
TopMetal2. These notes are for bringing the chip up on a board and on the
tester. What the chip does at its pads is specified in the Reims-TTS
interface, and how it is built in the Reims-TTS specification.

Pads
====

The full pinout, with instance and cell names, is ``doc/pads.csv`` and is
printed in the interface, section Pads. Slots count from 1, south to north
on the west and east sides and west to east on the north and south sides.
Port p has seven RMII pads: ``rmii<p>_rxd[1:0]``, ``rmii<p>_crs_dv``,
``rmii<p>_rx_er``, ``rmii<p>_txd[1:0]`` and ``rmii<p>_tx_en``.
``make pads-gds`` holds the table to the GDS: in every slot the pad cell,
one bond pad and the bond pad's TopMetal2 label must be those of its row.
On the GDS of release 2.2 and of its stamped chip all 84 slots match, as
they did on release 2.1.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10, 42, 16, 16, 16

   * - Side
     - Signal pads
     - VDD / VSS slots
     - IOVDD / IOVSS slots
     - Signal + supply
   * - west
     - ports 0 and 1, ``scan_clk`` (10), ``scan_en`` (12), ``test_mode`` (13)
     - 11 / 1
     - 6 / 17
     - 17 + 4
   * - north
     - ports 2 and 3, ``ref_clk`` (11)
     - 1, 16 / 6, 21
     - 10 / 12
     - 15 + 6
   * - east
     - ports 4 and 5, ``core_rst_n`` (10), ``ref_rst_n`` (12), ``alarm`` (13)
     - 11 / 1
     - 17 / 6
     - 17 + 4
   * - south
     - ports 6 and 7, ``core_clk`` (1)
     - 2, 15 / 7, 21
     - 11 / 20
     - 15 + 6

That is 64 signal pads and 20 supply pads: six VDD and six VSS for the core,
four IOVDD and four IOVSS for the pad ring. The core grid is fed only from
the twelve core supply pads, so every one of them must be bonded. The core
clock pad sits in the south-west corner slot, as on the part this chip
replaces.

Clocks, resets and power-up
===========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16, 20, 64

   * - Pad
     - Frequency
     - Use
   * - ``core_clk``
     - 115 MHz (8.70 ns)
     - Core domain in functional mode, every flop and SRAM in capture
   * - ``ref_clk``
     - 50 MHz (20 ns)
     - RMII domain, asynchronous to ``core_clk``. It is the RMII reference
       clock that the board also gives the PHYs.
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - Shift only. In functional mode no flop sees it, and the board should
       hold it low so that the stagger line does not switch.

``test_mode`` and ``scan_en`` must both be held low on a board. A high
``scan_en`` opens every register clock gate (all but the four SRAM gates),
which corrupts stored frames and registers even with ``test_mode`` low,
and it forces every output pad low.

Both resets are active low. Each acts at once in its own domain when
asserted, and the other domain sees it two or three of its clock edges later
through a two-flop synchronizer. Each is released through a two-flop
synchronizer in its own domain. At power-up the board
should:

#. hold ``core_rst_n`` and ``ref_rst_n`` low together while the supplies
   come up,
#. start ``core_clk`` and ``ref_clk``,
#. keep both resets low for at least 32 ``ref_clk`` cycles (640 ns) with both
   clocks running, then release them.

The same 640 ns minimum holds for either reset alone later on. After a core
reset the schedule is stopped and the chip keeps only configuration frames,
so the first traffic must be a configuration frame to the reserved address
03-52-54-54-53-00 on any port. It writes the slot table, then TIME_LOAD, then
CONTROL with RUN = 1, as in the interface, section Slot table and schedule.
Data frames sent before RUN is set are dropped. The ``alarm`` pad goes high
when an ALARM bit that ALARM_ENABLE selects is set. It is a sticky level,
so the board can read it on any clock.

Board loads and pad budgets
===========================

Every input is timed as driven by a strong buffer (sg13g2_buf_8) and every
output as driving 10 pF. The board must keep its loads within that. The
slacks below are from the routed timing and the sign-off run of the
release 2.2 layout (the release 2.2 run of commit 2fc279a) at the slow
corner (``runs/release_2_2.rst``).

.. list-table:: Pad budgets by mode
   :header-rows: 1
   :widths: 10, 22, 44, 24

   * - Mode
     - Pads
     - Budget at the pad
     - Slack
   * - func
     - RMII inputs
     - Change 2 ns to 10 ns after ``ref_clk`` rises at its pad
     - +9.005 ns setup, +0.632 ns hold
   * - func
     - RMII outputs
     - Valid at most 12 ns after ``ref_clk`` rises at its pad, into 10 pF
     - +1.734 ns
   * - func
     - ``alarm``
     - Sticky level, at most 8.70 ns from its flop
     - met
   * - capture
     - RMII inputs
     - The tester changes them 4.35 ns (half a period) after ``core_clk``
       rises at its pad
     - met in sign-off
   * - capture
     - RMII outputs
     - Two core periods from the capture edge, since the tester never reads
       them in the cycle after the capture pulse
     - met in sign-off
   * - shift
     - ``rmii<c>_rxd[0]``, ``rmii<c>_txd[0]``
     - 16 ns input delay and 16 ns output delay from ``scan_clk`` at its pad
     - met in sign-off, +14.36 ns scan-out

In capture mode with a single core period the RMII outputs missed by
0.12 ns through the 16 mA pad into 10 pF, which is why the outputs have the
second period and why the compare rule below matters.

Test procedures
===============

Scan chains
-----------

There are eight chains, one on each port. Chain c shifts in on
``rmii<c>_rxd[0]`` and out on ``rmii<c>_txd[0]``. The flops are split into
four shift groups, one per side, and ``scan_clk`` reaches group g after g
steps of a delay line of 12 delay cells a step, so the groups do not switch
together. Every chain starts on an entry register by its scan-in pad and
ends on its port's scan-out register, both in group 0, so the pads see only
the group 0 edge. A chain of group g is handed on one group at a time
through g lock-up latches, 12 in all, and a latch adds no shift cycle.

The stage counts below include the entry, hand-on and scan-out registers
(``build/place/scan_chains.txt`` of the release layout, and the capture
simulation of its routed netlist). A full load or unload takes the longest
chain's 1,690 shift cycles, 67.6 us at 40 ns.

.. list-table:: Chains
   :header-rows: 1
   :widths: 10, 14, 18, 18, 14, 12, 14

   * - Chain
     - Side
     - Scan-in
     - Scan-out
     - Group
     - Lock-up latches
     - Shift cycles
   * - 0
     - west
     - ``rmii0_rxd[0]``
     - ``rmii0_txd[0]``
     - 0
     - 0
     - 1,676
   * - 1
     - west
     - ``rmii1_rxd[0]``
     - ``rmii1_txd[0]``
     - 0
     - 0
     - 1,677
   * - 2
     - north
     - ``rmii2_rxd[0]``
     - ``rmii2_txd[0]``
     - 1
     - 1
     - 1,669
   * - 3
     - north
     - ``rmii3_rxd[0]``
     - ``rmii3_txd[0]``
     - 1
     - 1
     - 1,669
   * - 4
     - east
     - ``rmii4_rxd[0]``
     - ``rmii4_txd[0]``
     - 2
     - 2
     - 1,690
   * - 5
     - east
     - ``rmii5_rxd[0]``
     - ``rmii5_txd[0]``
     - 2
     - 2
     - 1,689
   * - 6
     - south
     - ``rmii6_rxd[0]``
     - ``rmii6_txd[0]``
     - 3
     - 3
     - 1,683
   * - 7
     - south
     - ``rmii7_rxd[0]``
     - ``rmii7_txd[0]``
     - 3
     - 3
     - 1,683

Shift, capture and mode changes
-------------------------------

The tester runs each pattern as load, capture and unload, and loads the
next pattern while it unloads the last one.

Shift
  ``test_mode`` and ``scan_en`` high, ``core_clk`` parked low and both reset
  pads high. ``scan_clk`` runs at 40 ns and stays high for at least 10 ns of
  each period, because each lock-up latch passes its bit on the falling edge
  of its own group, after the next group has clocked. The scan-in pads change
  16 ns after each rising edge of ``scan_clk`` at its pad, and the scan-outs
  are valid 16 ns before the next rising edge. Every other output pad is
  held low. The reset pads must not change during shift.

Mode change
  ``scan_en`` and ``test_mode`` drive the group clock muxes, which are plain
  multiplexers. The tester changes them only while ``scan_clk`` and
  ``core_clk`` are parked low, at least 40 ns after the last falling edge of
  either and at least 40 ns before the next rising edge of either. A change
  inside a stagger tap's high time would cut a group's clock short or add
  an edge.

Capture
  ``test_mode`` high and ``scan_en`` low. After the mode change the tester
  drives the RMII inputs and compares the output pads, then gives one
  ``core_clk`` pulse (high for 4.35 ns) and changes back to shift by the
  rule above. It never compares the outputs in the cycle after the capture
  pulse. What the capture edge sends to the pads is read in the next
  unload, through the chains.

In test mode both resets act straight from their pads, without the
synchronizers. The tester compares the scan-outs during unload and the
output pads once per pattern before the capture pulse. In the capture
simulation of the routed netlist, up to 239 stages a chain read unknown
after the capture pulse, so the expected data must mask bits that the
pattern does not set.

The routed layout leaves wide margins on these rules at the slow corner.
The last stagger tap falls at its group mux 25.0 ns after ``scan_clk``
falls at its pad, so the 40 ns rule keeps 15.0 ns. Every lock-up latch opens
at least 12.0 ns after the last flop of the next group has clocked, so the
``scan_clk`` high time could shrink to 8.0 ns.

Timing by mode and corner
=========================

The table below is included from ``runs/timing_summary_revision.rst``,
which ``make timing-summary`` writes from the sign-off folder of the
stamped chip. Every endpoint passes in every mode and corner, with the
least setup slack +0.777 ns (capture, slow) and the least hold slack
+0.064 ns (func and capture, fast), in its sign-off run of the release 2.2
run of commit 2fc279a, the same worst slacks on the same paths as the
unstamped layout.

.. include:: ../runs/timing_summary_revision.rst

The unstamped release 2.1 layout had the same worst slacks on the same
paths, because the stamp's revision multiplexers in the reply word's path
are not among the worst. In the release 2.2 run of commit 2fc279a, the
sign-off run of the unstamped layout has the least setup slack +0.777 ns
(capture, slow, on the 8.70 ns bound from the ``ref_rst_n`` pad to a
``txd_q`` register of port 3). In func the least is +0.818 ns, from a
configuration register into the descriptor table of port 2. The least hold
slack is +0.064 ns (func and capture, fast, from a slot-table rewrite
register into a copy SRAM).

Power and IR drop
=================

The functional power is that of the testbench's sustained run (back-to-back
64-byte frames on all eight ports, every slot active). Shift power comes from
the chain shift simulation with an alternating pattern. The drop is solved
over the TopMetal1 and TopMetal2 mesh, fed at the twelve core supply pads.
The limits are 1.6% of each rail at the measured functional power (2% at
1.25 times that power) and 2% in shift.

Release 2.0 draws about a third less than release 1.1 in functional mode,
because most flops sit behind clock gates that are open in a few percent of
the cycles. In release 2.2, 9,872 of the 13,448 flops do. Shift power does
not fall, since a high ``scan_en`` opens every gate. A board that keeps
``scan_en`` and ``test_mode`` low sees the functional figures.

.. list-table:: Power and static drop of the stamped chip
   :header-rows: 1
   :widths: 34, 22, 22, 22

   * - Case
     - Power
     - VDD drop
     - VSS drop
   * - Functional, sign-off (typical corner, release 2.2 stamp, commit 2fc279a)
     - 41.07 mW
     - 0.295%
     - 0.343%
   * - Functional at 1.25 times the power (``make ir-drop``, slow corner,
       core cells alone)
     - 23.8 mW (19.016 mW measured)
     - 0.449%
     - 0.382%
   * - Shift (``make ir-drop``, slow corner, core cells alone)
     - 45.211 mW
     - 0.341%
     - 0.256%

.. list-table:: Functional power by group (sign-off, typical corner)
   :header-rows: 1
   :widths: 46, 18, 18, 18

   * - Group
     - Release 1.1
     - Release 2.0
     - Release 2.2, stamped
   * - Flops without a gate
     - 32.58 mW
     - 12.38 mW
     - 12.61 mW
   * - Flops behind a gate
     - 0.18 mW
     - 0.93 mW
     - 0.93 mW
   * - Clock tree
     - 16.81 mW
     - 13.29 mW
     - 14.00 mW
   * - Clock gates
     - 0.20 mW
     - 0.50 mW
     - 0.54 mW
   * - Pads into the board's 10 pF
     - 11.77 mW
     - 11.77 mW
     - 11.77 mW
   * - SRAMs and every other cell
     - 1.15 mW
     - 1.20 mW
     - 1.22 mW
   * - Total
     - 62.69 mW
     - 40.07 mW
     - 41.07 mW

The maps show VDD and VSS side by side, from ``make ir-drop`` on the
stamped release 2.2 layout (the run of commit 2fc279a). The release 2.2
column is ``runs/power_revision.rst``, which the same run wrote. ``make
ir-maps`` renews the maps from the last run. Sign-off takes its power at
the typical corner, its default, while the own analysis takes the core
cells at the slow corner (1.08 V) and leaves out the pads' own power, so
the two power figures differ.

.. figure:: ../runs/ir_func.png
   :width: 90%

   Static drop in functional mode.

.. figure:: ../runs/ir_shift.png
   :width: 90%

   Static drop in shift mode.

Hand-off views
==============

``make views`` writes the views of the routed chip into ``build/views/``.
``VIEWS_FROM`` names another build folder whose routed layout should be
used. The views handed over are the stamped chip's, which ``make
eco-after-signoff`` writes into ``build/eco/revision/views/``. ``make views-check`` reads them back against the pad table, the
netlist and the routed DEF, and ``make views-check-faults`` shows that check
rejecting edited copies. Which tool writes each view is in
``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 20, 80

   * - View
     - Contents and limits
   * - GDS
     - Filled layout with seal ring, as signed off.
   * - LEF abstract
     - One pin a signal pad, the 70 um bond pad square on TopMetal2, and one
       pin a supply with a port at each of its bond pads. Obstructions cover
       Metal1 to TopMetal2 and merge across the 36 um gaps between bond
       pads. Each pin's square is cut out of the obstruction on its own
       layer, so the pins are open to a router that reads the abstract, but
       the obstruction meets each pin's edges with no spacing left between
       them.
   * - Liberty
     - One model a corner (slow, typical, fast), functional mode only.
       ``scan_clk``, ``scan_en`` and ``test_mode`` have no arcs. The supply
       pads are plain input pins without ``pg_pin`` groups, and the corner
       is given by ``nom_voltage`` and ``nom_temperature`` with no
       ``operating_conditions`` group.
   * - SPEF
     - Routed parasitics at each corner, scaled as sign-off scales them.
   * - Netlist
     - Routed netlist with pads, SRAMs and scan.
   * - SDC
     - The ``func``, ``capture`` and ``shift`` constraints.

Releases
========

Three releases share the pinout, the pad ring and the function, and differ
at the pins only in bits 31:24 of reply word 4, the design revision
(interface, section Reply frame). Software tells them apart from any reply.

.. list-table::
   :header-rows: 1
   :widths: 18, 14, 68

   * - Release
     - Revision
     - Build
   * - 1.0
     - 0x00
     - commit a31df8b, from its RTL to the filled GDS
   * - 1.1
     - 0x11
     - commit 0ee78d7, an ECO on the routed release 1.0 database
   * - 2.0
     - 0x20
     - commit dfd27e9: the clock-gated RTL from RTL to GDS, then the
       revision stage on its routed database
   * - 2.1
     - 0x21
     - commit 71877ff: release 2.0 with four faults mended, from RTL to
       GDS, then the revision stage on its routed database
   * - 2.2
     - 0x22
     - commit 2fc279a: release 2.1 with one fault mended, from RTL to GDS,
       then the revision stage on its routed database
   * - 2.3
     - 0x23
     - the main line: release 2.2 with two faults mended, from RTL to GDS,
       then the revision stage on its routed database

Release 2.0 is release 1.1's chip with 176 more clock gates in front of
register groups that keep their value in most cycles (specification,
section Clock gating). Nothing changes at the pins or in the registers,
and shift power is unchanged because ``scan_en`` opens every gate. The
layout that make builds from the RTL carries revision zero, as release 1.0
did, and passes the locked testbench unchanged. The chip that is handed
over is that layout with the revision stamped by the revision stage
(``flow/eco_revision.tcl``, ``make eco-layout``), which make runs on the
routed database with ``REVISION`` (0x20 in release 2.0, 0x21 in release
2.1, 0x22 in release 2.2, 0x23 in release 2.3). Its RTL, model and testbench
changes are patches in ``eco/revision/`` that take the value from
``REVISION`` and are applied to a copy under ``build/eco/revision/``. No
start cell is moved, resized or removed. New cells take sites that held
fill cells, and only the fill cells under them are removed.

.. list-table:: Layout change of the revision stage
   :header-rows: 1
   :widths: 40, 60

   * - Item
     - Change
   * - Cells added
     - 28: one sg13g2_nor4_1 and one sg13g2_and4_1 (the word 4 decode),
       eight sg13g2_mux2_1, eight pairs of sg13g2_tiehi and sg13g2_tielo,
       one pair a bit, side by side, and an sg13g2_buf_1 on each
       ``reply_index`` bit that already drove the kit's limit of 8 loads
       (bits 2 and 3 in releases 2.0 and 2.2, 3 and 5 in release 2.1). The
       sign-off command leaves out the eight spare tie cells, whose outputs
       are open.
   * - Nets routed again
     - 35 in each release: the new nets and those whose pins changed (in release 2.0 the 20 new nets, the eight
       old D nets of ``reply_data[31:24]``, the six ``reply_index`` outputs
       and the next-state net of ``reply_index[2]``)
   * - Unchanged
     - Ports, pins and their order, die and core outline, the placement of
       every start cell, the clock tree, the scan chains and the power grid

The revision cells are named in the interface, section Revision cells.
For bit n of word 4 (24 to 31) they are the tie pair
``u_core.u_cfg.revision_tie_high_<n>`` and ``revision_tie_low_<n>``, the
net ``design_revision_<n>`` from the tie cell of the bit's value, and the
multiplexer ``revision_mux_<n>`` in front of the word register's D pin,
with ``revision_decode`` and ``revision_select`` giving the multiplexers'
select. At 0x20 bit 29 comes from its high tie cell, at 0x21 bits 24 and
29, at 0x22 bits 25 and 29, and at 0x23 bits 24, 25 and 29, the others
from the low ones.

.. figure:: ../runs/eco_revision_cells.png
   :width: 60%

   The 28 revision cells of release 2.2 (filled), among the configuration
   engine's registers. Only the cells' own layers are drawn, so the rows
   around them show.

A later revision is a metal-only change: for each bit whose value changes,
the net ``u_core.u_cfg.design_revision_<n>`` moves from the pin of one tie
cell of its pair to the other (``make eco-metal-trial``, from ``REVISION``
to ``REVISION`` + 1). It was tried on the release 1.1 layout (0x11 to
0x12, ``runs/eco_revision.rst``) and on the stamped release 2.1 layout
(0x21 to 0x22, two nets routed again, ``runs/release_2_1.rst``), and was
not run on releases 2.2 and 2.3, whose stamps are the revision stage on
their own new layouts. The
hand-off views (``make eco-after-signoff``, in
``build/eco/revision/views/``) come from the stamped layout.

Open items
==========

The design is not signed off until a whole sign-off run passes. The rows
left in ``signoff/pending`` are:

.. list-table::
   :header-rows: 1
   :widths: 20, 20, 60

   * - Check
     - Figure
     - Cause
   * - ``routing``
     - 64 nets above Metal5
     - The check counts the 64 signal pads' bond pads, which the PDK draws
       on TopMetal2, as signal nets above the top signal layer. No signal
       wire runs above Metal5 (``make check-signal-layers``), and the pad
       nets carry no routed wire. The row is marked as a fault of the
       check. It stands for the release 2.2 layout and its stamped chip
       (``reims_tts_revision``), as it did for release 2.1.
   * - ``gate-mutants`` (own row)
     - 8 of 40 sampled mutants survive
     - Mutants of the new clock-gate enables that neither testbench
       catches (``runs/release_2_0.rst``, Gate-enable mutants). The
       function at the pins is unaffected, since each gated unit is proved
       equal to release 1.1, but the testbenches do not yet meet those
       cases.
