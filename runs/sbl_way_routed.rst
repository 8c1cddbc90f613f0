=================================================
Routed partition and its first sign-off
=================================================

1. Run
======

The partition ``sbl_way`` was taken from its global route through clock tree,
detailed route and fill to GDS with ``make sbl_way-gds sbl_way-views``, on
the flow of commit ``d50c57f`` and the netlist of the first synthesis (6,024
cells). Stages 1 to 3 gave the same figures as run ``outline_at_56_percent``.
The stage input hashes are ``1a436979750e2b12`` (detailed route) and
``facccc41ecea5606`` (finish). Every stage ran with 8 threads, and a second
run from the floorplan gave the same figures. The whole flow takes about 8
minutes, of which detailed routing takes 4.

The flow's figures below are read with the flow's own extraction, setup at the
slow corner and hold at the fast corner, on a copy of the functional
constraints in which ``scan_en`` is free (section 2.3). The sign-off figures
are those of ``signoff run signoff/sbl_way.toml``, which extracts the layout
again and times each mode and corner in a session of its own.

2. Cause and fix
================

2.1 Bank clocks
---------------

Each bank has its clock pin at the far end of its pin edge, 84 um from the
last row. With the banks left on the tree, the tree builder hung them on one
net with the registers, and the bank clock then arrived about 110 ps after the
registers that drive the banks at the fast corner, because the wire up the
channel alone took 128 ps.

The bank clock pins are therefore taken off the clock before the tree is
built. Afterwards each bank gets a ``BUFx12f`` in the row at its channel's
mouth, fed by one ``BUFx16f`` from the clock port. The eight wires up the
channels have a non-default rule of 0.12 um on M4 and M5 and 0.16 um on M6,
the second width of each layer's width table. This cut their delay from 70
to 16 ps in the estimate. The register tree is then delayed at its root by
``BUFx4f`` cells until every bank leads the earliest register that drives it
by at least 42 ps at the fast corner, which took three cells. The lead after
routing, with the flow's extraction, is listed below.

==========  =================  ======================  =================
Corner      Bank clock         First driving register  Lead
==========  =================  ======================  =================
fast        80.0 to 83.6 ps    125.6 ps                42.0 to 45.6 ps
slow        129.2 to 132.1 ps  234.5 ps                102.5 to 105.4 ps
==========  =================  ======================  =================

The lead is about 103 ps at the slow corner, not the 60 ps that the
specification estimates (section Clocking, clock gating and scan), because
the bank branch is mostly wire, whose delay is the same at every corner,
while the register tree's delay is in cells. The paths into the banks still
meet with 89.3 ps to spare at the slow corner.

2.2 Congestion at the channel mouths
------------------------------------

The global route of the clock tree stage overflowed in 19 to 21 gcells with
the placement's reserve of 25% on every layer, all of them vertical and at
the mouths of the channels (y = 43 to 45 um), where the bank pins escape on
M3 and M5. A lower reserve on every layer (10%) left one gcell over. The
reserve is now 25% on M2, M4 and M6, 10% on M3 and none on M5, and the route
has no overflow. Detailed routing then ended clean after 36 iterations.

2.3 Shift paths
---------------

The functional constraints hold ``scan_en`` low by case analysis, which
leaves the scan inputs of the flops untimed. From the clock tree on, the
stages read a copy of the constraints without that line, so that one repair
closes hold on the functional and the shift paths together. The sign-off
holds ``scan_en`` in each mode. The copy also times ``scan_en`` to the scan
flops and clock gates at the functional period, which the sign-off does not
ask for, and that path is the flow's worst (+56.7 ps into ``u_gate_c3``).

2.4 Output buffers
------------------

The first sign-off run failed the electrical check on seven ``scan_out``
ports whose nets also fed logic inside (the last flop of each chain). Each
output whose net has other loads now gets a ``BUFx4f`` that drives the port
alone, before the clock tree.

3. Results
==========

The figures of each stage are listed below. Area is the standard-cell area
without banks, fillers and taps, and utilization counts cells, taps and banks
over the core.

=================  =======  =======  =======  ========  =====  =====  ==========  ===========
Stage              WNS ps   TNS ps   Hold ps  Overflow  DRC    Cells  Area um2    Utilization
=================  =======  =======  =======  ========  =====  =====  ==========  ===========
placement          +50.3    0.0      -12.0    n/a       n/a    7,126  1,114.0     55.97%
global route       +40.7    0.0      -11.9    19        n/a    7,126  1,114.0     55.97%
clock tree         +41.7    0.0      +7.8     n/a       n/a    7,985  1,199.8     56.36%
detailed route     +56.8    0.0      +11.3    0         0      8,648  1,264.6     56.65%
finish             +56.7    0.0      +11.3    n/a       0      8,648  1,264.6     56.65%
=================  =======  =======  =======  ========  =====  =====  ==========  ===========

The clock tree has 61 buffers, a latency of 144.5 to 149.0 ps before the
delay cells and a skew of 4.5 ps. The second global route, before detailed
routing, read +45.0 ps setup and +6.1 ps hold. The layout holds 1,570 hold
buffers, 23 of them from placement. By the endpoint they lead to, 990 sit on
functional data paths, most of them on the boundary inputs, whose minimum
delay is 0 at the registers' mean clock arrival, 236 on scan inputs, 98 on
bank inputs and the rest on gate inputs along those paths.

The sign-off figures of the final run are listed below, by mode and corner.

=====  ======  =========  =========
Mode   Corner  Setup ps   Hold ps
=====  ======  =========  =========
func   SS      +81.3      +41.7
func   TT      +203.0     +23.0
func   FF      +244.7     +11.1
shift  SS      +6,753.1   +41.7
shift  TT      +6,827.0   +23.0
shift  FF      +6,868.7   +11.1
=====  ======  =========  =========

The remaining sign-off figures are listed below.

===========================  ==================
Figure                       Value
===========================  ==================
Clock latency (SS)           237.4 ps
Clock skew                   11.2 ps
Port skew                    5.4 ps
Clock slew at the registers  24.3 ps
Router violations            0
DRC violations               0 (15,887 stock markers not judged)
Placed cells                 8,648
Wire length                  166,124 um
Vias                         99,939
Power                        57.68 mW (banks 55.92 mW)
Leakage                      1.04 mW
IR drop                      0.32% (2.2 mV), limit 0.5%
===========================  ==================

The change of the output buffers is compared below with the first sign-off
run.

==========================  ==============  ==============
Figure                      First run       Output buffers
==========================  ==============  ==============
electrical                  FAIL (7 ports)  PASS
Setup, func SS              +66.2 ps        +81.3 ps
Hold, FF                    +5.8 ps         +11.1 ps
Placed cells                8,731           8,648
Wire length                 168,714 um      166,124 um
Power                       57.67 mW        57.68 mW
IR drop                     0.30%           0.32%
==========================  ==============  ==============

4. Sign-off
===========

The layout was signed off twice on the same GDS. The first run (with
``--record``, on the testbench of commit ``d50c57f``) ended as shown below.

::

  PASS  slack        36 of 36 items passed, 39 s
  PASS  electrical   13 of 13 items passed, 40 s
  PASS  lvs          7 of 7 items passed, 62 s
  PASS  clocks       10 of 10 items passed, 92 s
  PASS  routing      6 of 6 items passed, 94 s
  PASS  ir           2 of 2 items passed, 339 s
  PASS  drc          3 of 3 items passed, 390 s
  OPEN  mutants      1 of 2 items passed, 439 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN sbl_way (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The second run, after the
testbench commit ``8a7a79e``, passed every layout, timing and deck check and
the record, and failed the mutant run, as shown below.

::

  PASS  record       16 of 16 items passed, 0 s
  ERROR mutants      0 of 1 items passed, 304 s
        error run: with no mutant on, run test=resets of sbl_tb does not pass on
        the RTL as Yosys reads it: BENCH FAIL (2 errors), after: BENCH ERROR
        cycle 5099: core reset: CNT_HIT after the clearing pass: register 024
        reads 00000083, expected 00000081 (mask ffffffff)
  SIGNOFF FAIL sbl_way (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant score and the mutant runs belong to the testbench. The layout has
no open item.

5. Open points
==============

The following was not met or not checked in this run.

* The platform has no layout of ``fakeram_256x128``. The GDS merge leaves its
  cells empty, and DRC and LVS take the banks as black boxes with their LEF
  pins.
* The DRC deck ran on 47 of the die's 234 windows, as the sign-off draws them.
* The bank lead at the slow corner is about 103 ps against the 60 ps of the
  specification (section 2.1).
* The partition's clock latency is 237 ps at the slow corner and 127 ps at
  the fast corner (the sign-off's mean arrival), about 90 ps more at the slow
  corner than a tree without the delay cells. The top must drive the
  partition pins earlier by that much.
* Sign-off reports a utilization of 172%, since it counts the banks over the
  area of the rows alone. The flow's figure counts them over the core.
* The routed views are written, but the top's flat timing of the boundary
  paths at the fast corner was not run here.
