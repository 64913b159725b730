Routing, fill and GDS
=====================

This record covers ``make route``, ``make routed-timing`` and ``make gds``
on the clock-tree database of the clock tree record, in a first pass on
the netlist from before the RTL placed its own clock gates and in a second
round on the current netlist. Global route, antenna repair, detailed route,
fill cells, extraction and one round of repair on the extracted wires run
in one session (``flow/route.tcl``). Routed timing then runs one session
for each mode and corner on the router's own extraction. The last run
reaches a filled GDS with a seal ring, with no global route overflow and no
router or antenna marker.

Overflow beside the slot-table stack
------------------------------------

The first global route ended over the adjusted capacity, although every
edge still had free tracks and the detailed router cleared the layout in
five passes::

  [INFO GRT-9010] 299 gcell edges exceed the adjusted capacity by 300 tracks; all have free tracks.

Nearly all of it lay in one place: vertical edges from x = 2400 to 2600 um
and y = 1700 to 2000 um, the strip between the east core edge and the pads
beside slot-table copy C. The capture registers of copies A and B sit in
the channels between the copies, and their nets must pass copy C to reach
the voter below it. Only Metal5 crosses a macro, and it runs east to west,
so the vertical part of each escape goes round either end of the stack. The
east end has only the strip outside the core, where Metal2 kept half its
tracks in reserve for pin access that no pin there needs. A trial that
closed the strip to Metal2 and Metal4 made it worse (1,081 tracks), so the
escape is needed. The routing stages now keep a smaller reserve (0.4 on
Metal2 and Metal3, 0.15 on Metal4 and Metal5) than placement does. That left
21, and then 8, tracks of overflow.

Overflow under the TopMetal1 straps
-----------------------------------

What remained lay in single gcell columns, for example::

  Vertical congestion  capacity:3 usage:5  bbox = (1065.6, 1699.2) - (1072.8, 1706.4)

Each column sits under a TopMetal1 strap (x = 1069.7 um). The grid joined
every Metal1 rail to the straps with via stacks of 14 cuts across, as wide
as the 6 um strap, which left three vertical tracks per gcell through the
whole column. The grid now keeps these stacks to four cuts across
(``rail_via_columns``). At about 10 uA a junction and 20 ohm a Via1 cut,
the narrower stack adds well under a millivolt. The global route then ended
with no overflow.

Routed timing against the estimate
----------------------------------

With the platform's wire values, the global route foretold +0.949 ns of
setup slack and extraction found -0.203 ns. The worst paths were the reset
pads' nets into the mover (``core_rst_n`` and ``ref_rst_n`` to
``u_mover.read_tags`` and ``read_dest``), which cross half the die through
chains of eleven or more buffers. Estimating from the extraction rules
(``set_extraction_rules_file``) moved the routed result to +0.197 ns, but a
later placement still came out at -0.130 ns. The route stage therefore
repairs once on the extracted wires when setup or hold misses, reroutes
incrementally and extracts again. That round took -0.130 ns to +0.101 ns
with no new router marker. The last run met setup after extraction and did
not need it.

The router's marker count is read from its report file. On a copy of the
routed design with a Metal2 obstruction over routed wires, the count was
171, the same as the router's own ``Number of violations = 171``.

Second round: current netlist
-----------------------------

The second round routes the current netlist, with the RTL's 124 clock
gates and the clock trees of the clock tree record, from a fresh synthesis
and placement. The router settings are those of the first pass. Every run
of the round ended its global route with no overflow, its detailed route
with no router or antenna marker, and met functional timing after
extraction without the repair round. The route stage now also writes the
standard cell count and area without fill into its summary
(``build/route/route_summary.txt``)::

  global route: overflow 0 tracks on 0 gcell edges
  detailed route: 0 antenna violations
  detailed route: 66645 standard cells, 1308003 um2 without fill
  detailed route: 0 router violations after fill
  detailed route: wns 1.032 ns, tns 0.000 ns, hold 0.267 ns slow, 0.064 ns fast

The first run of the round, with the register gates left on the register
roots, needed 3,351 hold cells, which took the standard cell area to
1,334,048 um2. Balancing the gated trees brought the hold cells back to 671.

Results
-------

Slow-corner setup and the hold at both corners, functional mode, with the
overflow and marker counts of each run. The first seven rows are the first
pass on the old netlist, the last two the second round:

=======================================  ========  ========  =========  =========  ========  =======  ==========
Run                                      WNS (ns)  TNS (ns)  Hold slow  Hold fast  Overflow  Markers  Cell area
                                                             (ns)       (ns)       (tracks)           (um2)
=======================================  ========  ========  =========  =========  ========  =======  ==========
placement's reserve                      +0.007    0.000     +0.076     +0.005     300       0        not read
routing reserve                          -0.203    -1.534    +0.027     -0.012     21        0        not read
estimates from the extraction rules      +0.197    0.000     +0.314     +0.110     8         0        not read
narrower rail vias                       +0.060    0.000     +0.282     +0.100     0         0        not read
test-mode repair, before repair round    -0.130    -0.541    +0.283     +0.099     0         0        not read
same, after the repair round             +0.101    0.000     +0.283     +0.135     0         0        not read
first pass, last run                     +0.555    0.000     +0.209     +0.081     0         0        1,299,127
gated flops on the register roots        +0.570    0.000     +0.284     +0.085     0         0        1,334,048
second round, last run                   +1.032    0.000     +0.267     +0.064     0         0        1,308,003
=======================================  ========  ========  =========  =========  ========  =======  ==========

Every mode and corner (``make routed-timing``), for the last run of the
first pass and of the second round:

=============  ==========  ==========  ==========  ==========  ==========  ==========
Mode, corner   First pass  First pass  Last run    Last run    Last run    Clock pin
               WNS (ns)    Hold (ns)   WNS (ns)    TNS (ns)    Hold (ns)   slew (ns)
=============  ==========  ==========  ==========  ==========  ==========  ==========
func, slow     +0.555      +0.209      +1.032      0.000       +0.267      0.178
func, typical  +3.584      +0.133      +3.760      0.000       +0.141      0.128
func, fast     +5.308      +0.081      +5.336      0.000       +0.064      0.099
capture, slow  +0.557      +0.209      +0.311      0.000       +0.246      0.178
capture, fast  +3.740      +0.070      +3.763      0.000       +0.063      0.099
shift, slow    -5.027      +0.196      +0.670      0.000       +0.076      0.156
shift, fast    +5.442      +0.071      +5.366      0.000       +0.054      0.069
=============  ==========  ==========  ==========  ==========  ==========  ==========

The first pass had 17.367 ns of TNS in shift mode at the slow corner and
none elsewhere. The clock pin slew column is the last run's. Shift mode
meets setup now that the functional output pads have the 8 ns board budget
in shift, as the clock tree record describes. Capture setup at the slow
corner is the reset path that the capture repair margin covers. The limit
checks of every session find only the 25 output pads, whose pad pins carry
the 10 pF board load past their Liberty limits of 1.2 ns and 2.1 pF. No net
drives more than eight pins.

Sizes and run times, the last run on six threads:

========================================  ==================  ==================
Figure                                    First pass          Last run
========================================  ==================  ==================
standard cells, without fill              71,612              66,645
cell area, without fill                   1,299,127 um2       1,308,003 um2
fill cells                                176,684             171,278
utilization, cells and SRAMs              54.0%               54.6%
global route wire                         5.94 m              5.96 m
clock tree stage with test-mode repair    about 2 min         40 s
route stage                               about 1 min         17 s
routed timing, seven sessions             about 3 min         11 s
seal ring and stream                      about 35 s          about 30 s
metal fill                                about 7 min         about 8 min
========================================  ==================  ==================

Open
----

* The reset pads reach the mover's registers and the FIFO flags through
  logic in functional and capture mode. Those are the worst setup paths of
  the test modes, bounded only by the one-period limit on the reset pads,
  and the route stage repairs them in the functional mode only.
* The kit's DRC deck was run by hand on the first pass's GDS only (35 of
  its tables, stopped for time). Its markers were 997 of Pad.fR, where the
  kit's bond pads meet their I/O cells and which sign-off notes without
  counting, and 65 density markers: AFil.g and GFil.g (no Activ or poly
  fill, since the fill ran without that step), one M1Fil.h, 15 or 16 each
  of M2Fil.h to M5Fil.h, and one M2.j. Those markers have not been located,
  and the deck has not been run on the second round's GDS.
* Sign-off has not been run on this layout: its DRC and LVS, the kit's
  antenna deck, IR drop and the timing checks of the sign-off command are
  all outstanding. The antenna figure above is the router's own check.
* The routed design was not proven equal to the RTL.

.. image:: layout.png
   :width: 480
