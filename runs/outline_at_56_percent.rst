=========================================================
Partition outline at 56% and setup repair after placement
=========================================================

1. Run
======

The partition holds about 6,000 cells after synthesis, not the 20,000 of the
first estimate, so at 176 x 138 um it filled 52.5% of its core and failed the
floorplan check's target of 56% +- 1. The height was recomputed from the
placed area of run ``sbl_way_pins_at_centre``: 12,394 um2 of cells, taps and
banks over 56% and the core width of 173.84 um give 127.3 um, rounded to 471
rows (127.17 um). The partition is now 176 x 129.33 um, with the bank row and
width unchanged and a logic band of 42.05 um. The die follows as
2 x 176 + 12 = 364 um by 2 x 129.33 + 48 = 306.66 um.

Both levels were taken through global route with ``make sbl_way-grt
sbl_way-views sbl-grt``, with 8 threads. The partition netlist is the one of
the earlier partition runs. The top netlist was synthesized from the RTL of
commit ``6a1917b`` and held for all three runs, so that the figures compare
layouts alone. The learning engine has changed since (section 4). Timing is
at the slow corner with the functional constraints, ideal clocks and wires
estimated from placement or global route, and hold at the fast corner. The
top reads the placed partition through its abstract and timing views, so its
figures at the partition pins are estimates.

Three runs were made, each on the one before.

* ``outline_at_56_percent_first``: the new outlines alone (commit
  ``a5624bc``).
* ``outline_at_56_percent_vlan``: the VLAN table moved west (commit
  ``e03696f``).
* ``outline_at_56_percent``: setup repair after placement at both levels
  (commit ``7556226``, stage input hashes of the global route
  ``945277b58f4f7f22`` for the partition and ``0dd83e4b9c67481b`` for the
  top). A second run of it gave the same figures.

2. Cause and fix
================

With the new outline the partition met every target, but the top's global
route overflowed in 514 gcells, against 69 in run ``sbl_first_global_route``.
Of these, 418 lay over the VLAN table (x = 105 to 122 um), which blocks M1 to
M4 over 42 of the bar's 48 um. The placer spreads the bar's logic over about
80 to 300 um at a density of 0.6, so the table stood inside it. The register
block (``u_regs``) and part of the key builder were placed west of the table
and their nets crossed it on M6 alone. The worst path after global route
crossed it twice, as listed below (cell positions in um).

::

  u_regs.cmd_word[1]   (165, 171)  QN        12.0 fF  148 ps slew
  _26586_              (126, 173)  AND3x1    21.6 fF  197 ps slew
  _26621_              (161, 174)  INVx1     17.4 fF  269 ps slew
  _26622_              ( 92, 173)  OA331x1
  _26632_              (125, 174)  AND5x1
  u_regs.ack_rdata[2]  (148, 171)  D         slack -77.4 ps

The table was moved west of the logic, with its pins facing east at
x = 64 um. The overflow fell to 109 gcells. The worst path then ran from
``u_regs.entry_sel[1]`` through a select net of 37 fF and the check-bit
encoder into ``u_learn.acc_wdata[123]`` (-49.0 ps placed, -101.1 ps after
global route), with single-strength drivers on wires of 14 to 21 fF.

The flow had no timing repair before the clock tree. ``repair_timing -setup``
now follows ``repair_design`` after placement at both levels. It resized
3,764 cells of the top (2,662 of them to another threshold voltage), inserted
214 buffers and removed 127, and left only ``rst_n`` to ``lrn_ready`` failing
at placement. The placed partition netlist after repair was proved equal to
the RTL (``make eq-sbl_way-scan``).

3. Results
==========

The figures of each run are compared below. Area is the standard-cell area
without macros.

=====================  ============  ============  ============  ============
Figure                 Before        First         VLAN west     Repair
=====================  ============  ============  ============  ============
Partition outline      176 x 138     176 x 129.33  176 x 129.33  176 x 129.33
Die                    364 x 324     364 x 306.66  364 x 306.66  364 x 306.66
Utilization            52.5%         56.0%         56.0%         56.0%
Partition WNS placed   +39.2 ps      +31.8 ps      +31.8 ps      +50.3 ps
Partition WNS routed   +15.9 ps      +26.7 ps      +26.7 ps      +40.7 ps
Partition overflow     21            17            17            19
Partition cell area    1,130.4 um2   1,122.7 um2   1,122.7 um2   1,114.0 um2
Top WNS placed         -36.6 ps      -38.1 ps      -49.0 ps      -16.5 ps
Top TNS placed         -168.1 ps     -522.1 ps     -519.0 ps     -16.5 ps
Top WNS routed         -115.6 ps     -77.4 ps      -101.1 ps     -3.7 ps
Top TNS routed         -1,245.3 ps   -1,263.9 ps   -1,358.2 ps   -8.5 ps
Top hold (fast)        -5.5 ps       -5.8 ps       -6.1 ps       -5.9 ps
Top overflow           69            514           109           60
Top cell area          3,741.0 um2   3,745.8 um2   3,732.4 um2   3,744.3 um2
=====================  ============  ============  ============  ============

The "before" column holds runs ``sbl_way_pins_at_centre`` and
``sbl_first_global_route``. Both levels now meet the target at placement
(WNS no worse than -47 ps). The partition's hold miss (-12.0 ps, ``scan_in``
into SI) is as before.

The top's usage table after global route is shown below. The fullest place is
the bar just under the north-east partition's pins.

::

  M2              505344         76025           15.04%             1 /  0 / 12
  M4              506779        142299           28.08%             1 /  0 / 27
  M6              324250         93301           28.77%             1 /  0 / 21
  Total          4437275        560336           12.63%             3 /  0 / 60
  [INFO GRT-9011] Tightest area (200.6, 177.8) (202.9, 180.1) um: 109% of what
  detailed routing can fill; 0.2% of the die is above 100%.

The demand maps are ``outline_at_56_percent.sbl.congestion.png`` and
``outline_at_56_percent.sbl_way.congestion.png``.

4. Worst paths
==============

The worst paths of the top in the last run are listed below.

===========  ==========  =================================  ==================================
Placed       Routed      Startpoint                         Endpoint
===========  ==========  =================================  ==================================
-16.5 ps     +62.0 ps    ``rst_n``                          ``lrn_ready``
+25.9 ps     -3.7 ps     ``u_learn.state[3]``               ``u_learn.acc_wdata[120]``
+48.0 ps     -0.4 ps     ``u_keybuild.lk_key[13]``          ``u_learn.u_stash.lk_expired``
+189.0 ps    +128.0 ps   ``u_regs.cmd_word[*]``             ``u_regs.ack_rdata[3]``
===========  ==========  =================================  ==================================

``rst_n`` passes one AND gate to ``lrn_ready``. Both pins stand at the top of
the north arm and the gate in the bar, so the path holds two wires of about
130 um (44 and 57 ps at placement, 23.4 and 28.9 fF). The arms hold no rows,
so no repeater can stand on them. Global route puts the wires on M7 and the
path then meets. Only the RTL or the budget can remove the two crossings.

The paths into ``acc_wdata[120]`` to ``[127]`` run from the state register
through the choice of the entry, a select net of 38 fF and seven levels of
the check-bit encoder. Commits ``02097cb`` and ``bf92e8e`` register the entry
ahead of the encoder. They were not synthesized for the three runs, but for
the one in section 5.

5. Current RTL
==============

The top was synthesized again from the RTL of commit ``bf92e8e`` and laid out
on the flow of the last run (run ``outline_at_56_percent_current_rtl``, stage
input hash of the global route ``b97df41cc6256e98``). Its figures are
compared below with those of the held netlist.

=====================  ============  ============
Figure                 RTL 6a1917b   RTL bf92e8e
=====================  ============  ============
Top WNS placed         -16.5 ps      -15.4 ps
Top TNS placed         -16.5 ps      -15.4 ps
Top WNS routed         -3.7 ps       -43.6 ps
Top TNS routed         -8.5 ps       -310.9 ps
Top overflow           60            39
Top cell area          3,744.3 um2   3,687.1 um2
=====================  ============  ============

At placement only ``rst_n`` to ``lrn_ready`` fails. After global route the
check bits of ``acc_wdata`` and ``ent_rdata`` still fail. The worst path runs
from ``u_learn.state[3]`` through the state decode and a select net of 31 fF
into the choice of the encoder's input word, and then over 13.6 fF of wire
through five levels of the encoder into ``acc_wdata[125]``. The choice by
state thus still lies in the same cycle as the encoder.

6. Checks
=========

The floorplan checks of both levels passed (``make sbl_way-floorplan-check``,
with its self-test, and ``make sbl-floorplan-check``), as did the stage
checks (``make sbl_way-stage-checks``) and the early sign-off run on the
placed partition.

7. Open points
==============

The following was not met or not checked in these runs.

* ``rst_n`` to ``lrn_ready`` misses by 16.5 ps at placement.
* On the current RTL the check bits of ``acc_wdata`` and ``ent_rdata`` miss
  by up to 43.6 ps after global route.
* Hold is not repaired. DRC is not counted before detailed routing.
* The partitions are placed, not routed, views.
