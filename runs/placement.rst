Floorplan and placement
=======================

This record covers the synthesized chip taken through the floorplan, scan
insertion and global placement to a trial global route, with
``make place timing image``. The second round changed the views that the
layout is made with, moved the rule that keeps signals off the SRAMs into
the flow's settings, and took the newest netlist (62,162 cells with 11,979
registers, after the reset synchronizers changed in the RTL).

Views
-----

The first layout was made with the kit's technology LEF, while the early
sign-off run reads the flow platform's. The two differ in their via rules
for the top metals (``viaTop1Array`` and ``viaTop2Array`` in the kit,
``viagen56`` and ``viagen67`` in the platform), so the power grid's
generated vias named rules that sign-off could not find, and it stopped on
reading the DEF::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

Every stage now reads the same LEFs as sign-off: the platform's technology,
cell, pad, bond pad and 512x64 SRAM views, and the kit's 512x32 SRAM, which
the platform does not carry. The grid is rebuilt from the platform's rules,
and the placed DEF holds only ``via1Array`` to ``via4Array``, ``viagen56``
and ``viagen67``. The platform's pad LEF has no corner site, so the pad rows
are built on sites of our own with the pads' 180 um depth. The pad places
did not change.

Only Metal5 crosses the SRAMs
-----------------------------

The SRAM LEFs block Metal1 over the whole macro but Metal2 to Metal4 only in
part. The flow settings now name the layers that may cross a macro
(``macro_signal_layers``, Metal5 alone), and ``flow/routing_layers.tcl``
removes the capacity of every other signal layer over each of the eleven
SRAMs. Placement and the trial global route both source it, as the router
stages will. ``scripts/check_floorplan.py`` reads the setting and fails on
any other value.

Results
-------

Timing is at the slow corner with ideal clocks, 5% derates early and late
and 0.26 ns of setup uncertainty. Overflow counts gcell edges over capacity
after the trial global route. Cell area is the placed standard cells, scan
and placement buffers included. No detailed routing belongs to this stage,
so no DRC count exists, and ``check_placement`` is clean in every run. The
middle rows take the first netlist (61,522 cells) with the new views, so
they separate the change of views from the change of netlist.

=================  ==========  ===========  ========  ========  =========  ========  =======  =========
Views              Netlist     Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area
=================  ==========  ===========  ========  ========  =========  ========  =======  =========
kit's tech LEF     61,522      placement    +1.126    0.000     -0.493     --        not run  1.27 mm2
kit's tech LEF     61,522      trial route  +1.151    0.000     -0.507     5         not run  1.27 mm2
platform's LEFs    61,522      placement    +1.114    0.000     -0.498     --        not run  1.27 mm2
platform's LEFs    61,522      trial route  +1.062    0.000     -0.505     9         not run  1.27 mm2
platform's LEFs    62,162      placement    +0.757    0.000     -0.492     --        not run  1.28 mm2
platform's LEFs    62,162      trial route  +0.879    0.000     -0.502     12        not run  1.28 mm2
=================  ==========  ===========  ========  ========  =========  ========  =======  =========

Sizes of the current run:

============================  =====================
Figure                        Value
============================  =====================
standard cells after scan     1,215,971 um2
standard cells placed         1,275,875 um2
eleven SRAMs                  1,088,066 um2
core                          2105.28 x 2105.46 um
die                           2866 x 2866 um
utilization at the floorplan  52.0%
utilization after placement   53.3%
scan registers                11,971 in 8 chains
chain lengths                 1496 to 1497
============================  =====================

The worst endpoint of the main units at placement, from
``build/place/timing_summary.txt``::

  placement: wns 0.757 ns, tns 0.000 ns, hold -0.492 ns
  u_core.u_mover                  0.757  u_mover.transfer_mask[6][5]        -> u_mover.read_dest[0]
  u_core.u_cfg                    1.002  u_mover.read_index[1]              -> u_cfg.state[1]
  u_core.u_slot_table             1.353  g_copy[1].u_sram.u_macro/A_DOUT[18] -> copy_q[1][18]
  u_core.u_sched                  1.355  u_sched.current_start[1]           -> u_sched.next_start[31]
  u_core.g_port[*].u_port.u_bank  1.373  g_port[6] u_sram.u_macro/A_DOUT[31] -> read_data[31]
  u_core.g_port[*].u_port.u_guardian  1.545  u_sched.load_open[1]           -> u_guardian.window_open

The mover's own transfer state into its read port is the worst path, and
the SRAM reads into their capture registers keep about 1.35 ns. The twelve
overflowing edges are single tracks on Metal2 and Metal4, all in one patch
north-west of the centre, from (1008, 1649) to (1087, 1742), where the
global router reads 105% of what detailed routing can fill.

The hold figure is write data into a receive bank, whose SRAM asks 0.79 ns
of hold on A_DIN against an ideal clock. Hold is repaired after the clock
tree, so it is not judged here.

Early sign-off
--------------

The early sign-off run now reads the placed DEF and passes every item that
it judges (``--early build/place/reims_tts.def``). Its placement item has
nothing to judge, since the kit needs no taps::

  PASS  lock         2 of 2 items passed
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          31 of 31 items passed
  PASS  constrained  26 of 26 items passed
          note: timed by set_max_delay alone, with no port budget: core_rst_n, ref_rst_n

Run time
--------

``make place`` from an empty build folder, synthesis included, took
1 min 43 s with four synthesis and six layout threads: about 86 s of
synthesis, 2 s of floorplan, 13 s of placement and 2 s of the floorplan
check. ``make timing image`` adds about 10 s, and the early sign-off run
about 2 min.

Not run or not checked
----------------------

* With the committed functional constraints, placement still stops on the
  two first stages that carry each reset pad into the other domain
  (``u_core.u_reset.u_core_seen.stage1`` and ``u_ref_seen.stage1``). Their
  D pins have no clocked arrival, because the reset ports have a
  ``set_max_delay`` and no input delay. A separate timing session on the
  placed DEF finds the same two endpoints, while sign-off's own check
  accepts the bound. The placements, figures and run times above come from
  a copy of the constraints under ``build/`` that gives both reset ports an
  input delay of zero against their own clocks. That copy is not committed,
  and the fix belongs in the functional constraints.
* The SCD pins are now taken out of functional timing in the committed
  constraints, so the scan-in paths no longer show as crossings.
* No detailed routing, clock tree or hold repair belongs to this stage.
* The equivalence of the placed netlist with the RTL is not part of this
  record.

.. image:: placement.png
   :width: 480
