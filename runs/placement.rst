Floorplan and placement of the first netlist
============================================

This run took the first synthesized netlist of the whole chip
(``build/synth/reims_tts.v``, 61,522 cells with 11,979 registers)
through the floorplan, scan insertion and global placement to a trial global
route, with ``make floorplan place timing image``. It is the first layout of
the real design; the flow scripts had been brought up before on a throwaway
netlist of the same pad ring and macros, which is not kept.

Sizes
-----

The core is sized from the netlist, with every register counted at the area
of its scan twin, so that cells and macros fill 52% of a square core.

============================  =====================
Figure                        Value
============================  =====================
standard cells after scan     1,209,938 um2
eleven SRAMs                  1,088,066 um2
core                          2101.92 x 2101.68 um
die                           2862 x 2862 um
utilization at the floorplan  52.0%
utilization after placement   53.4%
scan registers                11,971 in 8 chains
chain lengths                 1496 to 1497
registers moved to the group  5,513
of their place
============================  =====================

The die is core-limited: 21 pads a side need only 2323 um. The core is
larger than the plan's 1.9 mm because the netlist holds 1.21 mm2 of cells
against the 0.75 mm2 that the plan assumed.

Results
-------

===============  ===================  =========  ========  =========  ========  =========  ========
Run              Stage reached        WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC        Cell area
===============  ===================  =========  ========  =========  ========  =========  ========
committed SDC    placement, stopped   --         --        --         --        not run    --
resets timed     trial global route   -3.275     -14.783   -0.493     5         not run    1.27 mm2
scan pins cut    trial global route   +1.126     0.000     -0.493     5         not run    1.27 mm2
===============  ===================  =========  ========  =========  ========  =========  ========

WNS, TNS and hold are at placement (slow corner, ideal clocks, 5% derates
early and late, 0.26 ns setup uncertainty). At the trial global route the
last run read +1.151 ns. The worst SRAM read into its capture register had
1.257 ns of slack at placement and 1.259 ns at the trial route. Overflow
counts gcell edges over capacity after the trial global route. Cell area is
the placed standard cells, scan and placement buffers included.

With the committed functional constraints the placement stage stops, as it
must, on two endpoints that nothing times::

  u_core.u_reset.u_core_seen.stage1$_DFF_P_/D
  u_core.u_reset.u_ref_seen.stage1$_DFF_P_/D

These are the first stages that carry each reset pad's level into the other
clock domain. The reset ports have a ``set_max_delay`` but no input delay,
so the two D pins have no clocked arrival. For the two later runs a copy of
the SDC under ``build/`` gave the reset ports an input delay of zero against
their own clocks. That copy is not committed, and the fix belongs in the
functional constraints.

Once the resets were timed, five endpoints failed, and each is the first
register of a scan chain that starts in the core clock domain::

  placement: wns -3.275 ns, tns -14.783 ns, hold -0.493 ns
  u_core.u_mover                    1  -3.275  rmii3_rxd[0] -> u_core.u_mover.claim_stage_mask[0]$_DFFE_PP_/SCD
  u_core.g_port[*].u_port.u_writer  1  -3.129  rmii5_rxd[0] -> u_core.g_port[2].u_port.u_writer.region_start[6]$_DFFE_PP_/SCD
  u_core.u_slot_table               1  -2.919  rmii4_rxd[0] -> u_core.u_slot_table.copy_q[0][29]$_DFF_P_/SCD
  u_core.g_port[*].u_port.u_bank    2  -2.768  rmii0_rxd[0] -> u_core.g_port[7].u_port.u_bank.read_data[0]$_DFF_P_/SCD

The scan-in pad has the RMII input delay of 10 ns against ``ref_clk``, and
the kit's scan register checks SCD whatever SCE holds, so in functional mode
the path from the pad to the first SCD is timed as a crossing with 8.70 ns.
With SCD taken out of the functional timing (again only in the copy under
``build/``) no endpoint is within 1 ns of failing, and the placement goal of
-0.44 ns is met with room to spare::

  placement: wns 1.126 ns, tns 0.000 ns, hold -0.493 ns
  placement: SRAM read worst slack 1.257 ns, u_core.g_port[1].u_port.u_bank.read_data[31]$_DFF_P_/D

The functional SDC needs a written treatment of the SCD pins before these
figures stand for the committed constraints.

The hold figure comes from write data into a receive bank, whose SRAM asks
0.79 ns of hold on A_DIN, timed against an ideal clock. Hold is repaired
after the clock tree, so it is not judged here.

Not run or not checked
----------------------

* The early sign-off run on the placed DEF could not start, because the
  repository has no ``design.json`` yet.
* The equivalence of the placed netlist (``build/place/reims_tts.v``) with
  the RTL was run and reported a difference at the scan-out pads and in
  thousands of registers. The likely cause is that the job holds
  ``scan_en`` and ``test_mode`` low at the chip's ports while the input
  pads are compared as boxes, so the constants never reach the scan enables
  behind them. The synthesized netlist, which has no scan, passes the same
  job. The check stays open until the job holds the pad outputs too.
* No detailed routing, clock tree or hold repair belongs to this stage, so
  no DRC count exists.
* The synthesized netlist has no inferred clock gates, so the step that puts
  their test enables on ``scan_en`` found none. The four SRAM clock gates
  keep their own test enable tied low, as they must.

.. image:: placement.png
   :width: 480
