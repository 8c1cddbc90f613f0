=====================================================
The top with its new grid and hold repair, signed off
=====================================================

1. Run
======

The top was built from synthesis to GDS on commit ``7e06a78`` with 8
threads: the grid of run ``sbl_first_signoff`` (M7 on the partitions' centre
lines, M7 over the bar macros, M8 and M9 at 5.4 um) and the hold repair on
the routed, extracted database (``5_eco``). The feed points were regenerated
for the M9 straps (commit ``db7e70a``). The figures of the flow are listed
below.

==============  ========  ========  ========  ==========  ==========
Stage           Setup     Hold      Overflow  Markers     Cell area
==============  ========  ========  ========  ==========  ==========
Placement       -15.1 ps  -5.6 ps                         3,744 um2
Global route    +0.5 ps   -5.6 ps   30                    3,744 um2
Clock tree      -65.2 ps  +8.0 ps                         3,973 um2
Detailed route  +14.2 ps  +1.3 ps   0         0           4,420 um2
Hold repair     +14.2 ps  +14.8 ps            0           4,528 um2
==============  ========  ========  ========  ==========  ==========

The clock-tree figure is the scan-enable bound to the ``pclk`` registers
before the port budgets are read again from the tree. The hold repair added
1,481 buffers, almost all on scan inputs.

2. Sign-off
===========

A first whole run of this layout (commit ``db7e70a``) passed every check but
``levels``, which failed with ``sbl_way: no run of its own has judged this
GDS``: the partition had been rebuilt since its last whole run, and its GDS
carries new dates. Without that run the top's power left the partitions out
(25.2 mW), so that run's IR figure (0.96%) does not count. After the
partition's own whole run (run ``sbl_way_own_testbench``),
``signoff run signoff/sbl.toml -j 8 --record`` on commit ``6dde3b3`` ended as
follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  ir           2 of 2 items passed, 652 s
         note: static, with ideal supplies: VDD at the 342 points of
         power.sources; VSS at the 360 points of power.sources
   PASS  gatesim      22 of 22 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The main figures are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, slow corner          +53.4 ps (functional), +671.7 ps (shift)
Hold slack, fast corner           +14.2 ps (both modes)
Port skew, clock skew             11.7 ps, 19.5 ps
Clock-pin slew                    27.3 ps
Power, workload                   264.1 mW (260.1 mW in macros and partitions)
Static IR drop                    2.13% (VSS), 1.27% (VDD)
Mutants, control mutants          27 of 30, 17 of 20
Lines, branches covered           99.6%, 99.3%
================================  ==========================================

3. Project's own checks
=======================

``make own-checks flat-timing`` passed on the same layouts. Flat timing read
+12.1 ps setup at the slow corner and +11.3 ps hold at the fast corner (the
worst path inside a partition), and the partitions' port registers stand
within 27.7 ps of their group's mean against 30: the partitions' registers run
about 44 ps after the top's at the slow corner, because the hold repair's
routing moved part of the clock trunk (the partition pins came 11.6 ps later
than after detailed routing). The summed IR drop is 2.46% (0.33% and 2.13%)
against 3%. All 72 scan chains shifted without error.

4. Not checked
==============

Power and IR drop rest on the macros' stated power and on the partitions'
own workload power. The drop analysis draws each partition's and macro's
current from its pins at the instance's centre line, and the grid is laid out
for it; the real load is spread and drops less.
