===================================
The top from global route to GDS
===================================

1. Run
======

The top ``sbl`` was taken from synthesis to GDS with ``make sbl-finish
build/sbl/final.gds``, on the flow of commit ``f1133bb`` (stage input hash of
the finish ``65d78036efe8c50c``), with 8 threads. The four partitions are now
the routed partition's views: its abstract LEF and one Liberty a corner,
written from its extracted wires in a session of its own without
``set_driving_cell``. The LEF is the same as that of the placed partition,
so the floorplan did not change, but the netlist was synthesized again from
the current RTL (17,445 cells). Timing is at the slow corner for setup and at
the fast corner for hold, with the functional constraints, and after the
tree with propagated clocks and port budgets read again from the tree.

2. Cause and fix
================

2.1 Clock tree
--------------

The tree builder balances the top's registers alone. The partitions' ``clk``
pins and the clock pins of the VLAN table and the two queue halves are taken
off ``clk`` before it runs. Afterwards a root buffer at the die centre takes
the port's net, and the register tree, a partition branch (one buffer beside
each ``clk`` pin) and an SRAM branch (one buffer beside each of the five
clock pins) start from it. The register tree or the partition branch, which
ever comes first, is then delayed one buffer at a time until the partitions'
registers line up with the top's at both corners. The partition's own
register latency from its pin is 190.9 ps at the slow corner and 112.8 ps at
the fast corner, measured on its routed database. The SRAM branch is delayed
until its lead over the registers that drive the SRAMs falls to 55 ps at the
fast corner.

The first tree was built from RVT buffers, and its latency of about 400 ps
at the slow corner cost some 70 ps of derate on the path from ``rst_n`` to
``lrn_ready``, whose two port budgets count from the same mean arrival. An
SLVT tree brought the latency to about 305 ps. The clock figures of this run
are listed below (offset is the partitions' mean register arrival less the
top's, lead the SRAM pins' lead over their earliest driving register).

=========================  ===========  ============  ============  ===========
Stage, corner              Top mean     Partition     Partition     SRAM lead
                           arrival      pins          offset
=========================  ===========  ============  ============  ===========
Tree, slow (estimated)     309.9 ps     126.3 ps      +7.3 ps       66.5 ps
Tree, fast (estimated)     192.1 ps     78.2 ps       -1.1 ps       48.2 ps
Finish, slow (extracted)   304.3 ps     124.2 ps      +10.8 ps      49.1 ps
Finish, fast (extracted)   185.4 ps     76.2 ps       +3.7 ps       37.7 ps
=========================  ===========  ============  ============  ===========

One delay buffer stands at the head of the register tree (a second was
tried and taken out again, since it overshot), and five on the SRAM branch.

2.2 Overflow at the die edges
-----------------------------

The first global routes left 6 to 49 gcells over capacity, all of them
horizontal with a capacity of 0 and a demand of 1. They sat at the die's
north and south edges, over the partitions, which leave the top only M7.
Four north pins stood on the columns of the M7 straps, and 13 scan pins
stood over the partitions beside the south arm. Their wires had to turn on
M6 to leave the pin, and no M6 is left there. The north pins now move on by
whole tracks until they are two tracks clear of the straps, and the scan
pins stand inside the arm, half on M5 and half on M7. The rest of the
overflow, one or two gcells in the bar, went with lower route adjustments
on the horizontal layers (0 on M2, M4, M6 and M7, 0.2 on M3 and M5).

2.3 Router markers at the clock pins
------------------------------------

The first detailed route stopped at 13 markers (metal spacing and rect only
on M5 and M4), all at the partitions' ``clk`` pins and the VLAN clock pin.
The short nets from the branch buffers into these pins had taken the root
net's wide rule along through ``insert_buffer``, and a 0.12 um wire can't
land on a pin among signal pins two tracks apart. These nets now keep the
narrow wire. The detailed route then ended with no marker.

3. Figures
==========

The figures of each stage are listed below (cell area without macros, taps
and fillers).

==============  =========  =========  ==========  ==========  ========  =======  ============
Stage           Cells      WNS        TNS         Hold        Overflow  Markers  Cell area
==============  =========  =========  ==========  ==========  ========  =======  ============
Placement       20,430     -16.2 ps   -16.2 ps    -6.2 ps                        3,749.6 um2
Global route    20,430     -17.7 ps   -30.6 ps    -6.3 ps     8                  3,749.6 um2
Clock tree      21,285     -64.9 ps   -64.9 ps    +8.0 ps                        3,928.5 um2
Route (global)  27,093     +17.6 ps               -1.3 ps     0                  4,377.3 um2
Route           27,093     +24.6 ps   0.0 ps      -0.3 ps     0         0        4,377.3 um2
Finish          27,093     +24.6 ps   0.0 ps      -0.3 ps               0        4,377.3 um2
==============  =========  =========  ==========  ==========  ========  =======  ============

The miss after the tree is the path from ``rst_n`` to ``lrn_ready`` on
placement estimates, which took its long wires on low layers. With the
global route's layers it reads +17.6 ps, and +24.6 ps on extracted wires,
where it is still the worst path.

::

  rst_n (in)                          -> input_buffer, three cells in the bar
  ... 138 um down the north arm and back
  lrn_ready (out)                     slack 24.6 ps (MET)

Each input that reached logic other than one buffer got a buffer of its own
before the tree (87 inputs, among them ``lrn_valid`` and ``scan_in[63]``,
which the sign-off's port buffer check had found bare). Hold repair added
511 buffers after the tree and 2,303 at global route, most of them on the
scan inputs, whose shift paths the layout repairs with ``scan_en`` free.
The worst hold end is ``scan_in[50]`` at -0.3 ps on extracted wires, a
shift path, against -1.3 ps left by the repair at global route.

4. Checks
=========

The sign-off's slack, electrical and clocks checks were run on the final
layout. Electrical and clocks passed. Slack passed every functional item and
failed only the shift mode, on the one scan chain that runs on ``pclk``. Its
two ports carry the 2,000 ps shift budget on ``clk``, and the 941 ps bound
between the clocks takes that budget in, so no layout can meet it. The
figures are listed below.

===========================  ============
Figure                       Sign-off
===========================  ============
Setup, func, slow            +51.9 ps
Setup, func, fast            +97.8 ps
Hold, func, fast             +5.5 ps
Hold, shift, fast            +5.5 ps
Setup, shift, slow           -1,501.2 ps
Output setup, shift, slow    -1,331.0 ps
Port skew                    8.4 ps
Clock skew                   18.5 ps
Clock slew (typical)         27.1 ps
===========================  ============

The stage checks passed (constraints, timing setup, macros, supplies, cell
placement, router markers and antennas). The GDS was merged by KLayout from
the final DEF, the cells' GDS and the routed partition's GDS. The VLAN table
and the queue halves have no layout in the platform, so their cells stay
empty, as the banks do inside the partition.

5. Open points
==============

The following was not met or not checked in this run.

* The SRAM lead is 37.7 ps at the fast corner on extracted wires against 48.2
  ps estimated after the tree. It meets the 35 ps of the plan with 2.7 ps to
  spare.
* Hold on the shift input ``scan_in[50]`` reads -0.3 ps in the layout's own
  timing, with ``scan_en`` free. The sign-off reads +5.5 ps in both modes.
* The path from ``rst_n`` to ``lrn_ready`` crosses the die twice, and its
  slack of 25.9 ps depends on the tree's latency through the derates.
* Boundary paths were closed on the partition's Liberty views, not in flat
  timing at the fast corner.
* The shift-mode bound on the ``pclk`` chain's ports fails at sign-off, as
  given in section 4. It is a point for the constraints.
* Sign-off was run on slack, electrical and clocks only. DRC, LVS, IR drop
  and power were not run at the top.
* The picture of the top (``doc/layout_sbl.png``) is now taken from the
  finished layout.
