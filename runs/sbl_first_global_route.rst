=============================
First global route of the top
=============================

1. Run
======

The top ``sbl`` was taken from its synthesized netlist (``sbl_way`` as a
black box) through floorplan, placement and global route with ``make
sbl-grt``, on the flow of commit ``0d0da8d`` (stage input hash of the global
route ``00db8f110ce385a4``), with 8 threads. The four partitions are the
abstract and the timing views of the placed partition (``make
sbl_way-views``), written one corner a session from constraints without
``set_driving_cell``, so every figure that crosses a partition pin is an
estimate. Timing is at the slow corner with the functional constraints,
ideal clocks and estimated wires.

The floorplan follows the specification. The partitions stand at the corners
in R0, MY, MX and R180. The east copies sit at x = 187.960 um instead of 188
so that their mirrored M5 pins land on the top's tracks, which leaves arms of
11.960 um. Rows stand in the 48 um bar alone. The 248 north pins lie on M7
over 47.4 um about the centre, three tracks apart, with the clocks and
resets in the middle, and the 129 scan pins on M7 over 16.4 um at the foot of
the south arm. The grid has M1 and M2 rails and M5 and M6 straps in the bar,
M7 straps every 21.6 um, M8 straps of 1.6 um laid over the partitions' M6
pins, and M9 straps of 1.6 um with the supply pins. The 6,621 flip-flops form
31 chains on ``clk`` and one on ``pclk`` (94 flops), of at most 211 flops.

2. Cause and fix
================

In the first floorplan the VLAN table stood just west of the centre (x = 155
to 172 um) and the two queue halves just east of the north arm (x = 190 to
215 um), as the specification places them. The global route overflowed in
41,979 gcells, mostly horizontal and on M6, and routed nets through the
partitions. One net is typical.

::

  _07591_ ( u_way0 cfg_lease_limit[7] ) ( _18420_ Y )
  driver at (152.7, 182.4) um in the bar, pin at (162.6, 186.0) um
  guide: up M7 into u_way0 to y = 219 um, across on M6, down M7 to the pin

The partitions' pins occupy x = 126 to 176 um and 188 to 238 um at both bar
edges, and 1,960 partition nets meet the bar there. The macros blocked M1 to
M4 over most of the bar's height right under these pins, so the nets from
their registers in the bar had only M6 to reach them. The VLAN table was
moved to x = 105 to 122 um (pins facing east) and the queue halves to x =
242 to 267 um, clear of the pin zones. The figures are compared below.

===================  ==================  ==================
Figure               Macros at centre    Macros clear
===================  ==================  ==================
Overflow (gcells)    41,979              69
Placed WNS           -81.1 ps            -36.6 ps
Placed TNS           not kept            -168.1 ps
Global route WNS     -370.7 ps           -115.6 ps
Global route TNS     not kept            -1,245.3 ps
Hold (fast)          -5.5 ps             -5.5 ps
===================  ==================  ==================

The usage table after the fix is shown below.

::

  M2              511812         79236           15.48%             2 /  0 / 19
  M3              678543        106197           15.65%             0 /  0 /  0
  M4              512071        138118           26.97%             2 /  0 / 30
  M5              508015         61111           12.03%             0 /  0 /  0
  M6              327156        100797           30.81%             1 /  0 / 20
  M7             2034363         99483            4.89%             0 /  0 /  0
  Total          4571960        584942           12.79%             5 /  0 / 69

The demand map is ``sbl_first_global_route.congestion.png``. The bar's centre
is the fullest place.

3. Worst paths
==============

The worst paths after global route are listed below. No timing repair runs
before the clock tree, so these are the paths that the repair after the
tree must take up.

=========  =========================================  ==========================================
Slack      Startpoint                                 Endpoint
=========  =========================================  ==========================================
-115.6 ps  ``u_regs.cmd_word[7]``                     ``u_regs.ack_rdata[2]``
-56.6 ps   ``u_keybuild.c0_valid``                    ``u_learn.u_search.issue_index[1]``
-47.6 ps   ``u_regs.entry_op[1]``                     ``u_learn.acc_wdata[126]``
-40.8 ps   ``u_learn.u_search.path_w1[0]``            ``u_learn.acc_wdata[125]``
=========  =========================================  ==========================================

The worst runs through ten levels of the register read decode, with two
wires of 16 fF driven by single-strength cells (slews of 220 and 252 ps).
It is a wire and sizing miss for the repair, not a path too long for the
clock. At placement the worst path was ``rst_n`` to ``lrn_ready`` (-36.6 ps):
both pins are on the north edge, and the gate between them stands in the
bar, 138 um down the arm and back. After global route it reads +45.2 ps.

4. Checks
=========

The floorplan check of the top (``scripts/check_floorplan.py --level sbl``)
passed die, partitions, arms, bar, pin groups, supply pins, routing layers
and the 32 top chains. The stage checks passed (constraints, timing setup,
macros, supplies).

5. Open points
==============

The following was not met or not checked in this run.

* The bar macros no longer stand where the specification places them (near
  the centre), for the reason in section 2.
* The combinational path from ``rst_n`` to ``lrn_ready`` crosses the die
  twice, because the arms hold no rows. It is a point for the RTL or for the
  budget, not for the layout.
* Setup misses by up to 115.6 ps before any timing repair. Hold is not yet
  repaired.
* The partitions are placed, not routed, views. DRC is not counted.
