=================================
Burdock-SBL integration notes
=================================

.. sectnum::
   :suffix: .

Design
======

Burdock-SBL is the source-binding lookup engine of one ingress pipeline, in
ASAP7, in two speed grades of one layout: 1.0625 GHz (941 ps) and 1.125 GHz
(889 ps). The chip places two engines. Each engine is the
hardened block ``sbl``, which holds the top logic, three SRAMs and four copies
of the hardened partition ``sbl_way`` with eight SRAM banks each. Its
function, registers and resets are given in the Burdock-SBL specification and
its ports in the Burdock-SBL interface specification.

Both levels are signed off at both grades in run ``release_1_5``, the run of
release 1.5 on commit ``06afd84``, which built both levels, frozen and ECO,
from an empty build folder. Release 1.5 has the RTL, testbench, ECO,
constraints, outlines, pins and floorplan of release 1.4, built to 889 ps,
with a top whose SRAM clock branch is set on the wires it will have, so
that its SRAMs lead their registers by 35 ps or more on the routed layout.
The partition's layout, abstract and timing views equal release 1.4's byte
for byte, and so do its figures. The block is handed
over with a metal-only ECO in the partition, after which static bindings
ignore lease age. The ECO keeps the partition's outline and pins, and the
top's own database is unchanged. Every figure below names the run that gave
it. They describe the frozen layouts, which the ECO leaves as they were
outside the five nets that it routes again in each partition, and the
figures of the ECO are collected in section 10.2.

The main figures of the block are listed below.

==================================  ==========================================  ==============================
Figure                              Value                                       Source
==================================  ==========================================  ==============================
Outline                             364 x 306.66 um                             run ``outline_at_56_percent``
Core clock ``clk``                  941 ps or 889 ps, by speed grade            specification
APB clock ``pclk``                  10.0 ns, asynchronous to ``clk``            specification
SRAM macros                         35                                          specification
Signal pins                         533                                         run ``release_1_5``
Cells routed                        21,291 at the top, 7,497 in each partition  run ``release_1_5``
Sign-off setup, slow corner         +92.3 ps at 941 ps, +40.3 ps at 889 ps      run ``release_1_5``
Sign-off hold, fast corner          +6.6 ps                                     run ``release_1_5``
Power with the workload (estimate)  263.3 mW at 941 ps, 278.6 mW at 889 ps      run ``release_1_5``
==================================  ==========================================  ==============================

Outline and pins
================

Outline and layers
------------------

The block is a rectangle of 364 x 306.66 um with its origin at the south-west
corner. The four partitions sit at the corners around a central cross, whose
48 um bar holds the top logic and whose arms are plain channels of 11.96 um
(Burdock-SBL specification, section 11.1). Signals are routed on M2 to M7.
Power runs on M1 and M2 rails and on straps from M5 to M9. The abstract
blocks M1 to M9 over the whole outline, so the chip routes nothing across the
block and reaches it only at its pins.

Signal pins sit on M4 to M7, each on a track of its layer with the block in
orientation R0, and they keep a spacing of at least two tracks. The pin map
is taken from the abstract, which matches the routed layout in outline and
in all pin shapes. Spans are measured along the edge from the origin, and
each pin touches the edge of its side.

North edge
----------

The learn port, the learn status, the APB port, both clocks and both resets
enter on M7 at the north edge (y = 306.66 um), as listed below. The clocks and
resets lie between ``lrn_data[121]`` and ``lrn_data[122]``, near the middle
of the edge.

=====================================  =====  =====  =====================
Pins                                   Layer  Count  Span (um)
=====================================  =====  =====  =====================
``lrn_data[121:0]``                    M7     122    158.272 to 182.944
``clk``                                M7     1      183.104 to 183.136
``rst_n``                              M7     1      183.296 to 183.328
``pclk``                               M7     1      183.488 to 183.520
``presetn``                            M7     1      183.680 to 183.712
``lrn_data[127:122]``                  M7     6      183.872 to 184.864
``lrn_ready``, ``lrn_valid``           M7     2      185.024 to 185.248
``lst_data[31:0]``, ``lst_valid``      M7     33     185.408 to 193.056
``apb_addr[11:0]``, ``apb_enable``     M7     13     193.216 to 195.552
``apb_rdata[31:0]``                    M7     32     195.712 to 201.696
``apb_ready``, ``apb_sel``,            M7     3      201.856 to 202.272
``apb_slverr``
``apb_wdata[31:0]``, ``apb_write``     M7     33     202.432 to 208.608
All north pins                         M7     248    158.272 to 208.608
=====================================  =====  =====  =====================

South edge
----------

The scan ports stand at the foot of the south arm (y = 0), on M5 and M7, as
listed below. The two layers interleave over the same span.

=====================================  ======  =====  =====================
Pins                                   Layer   Count  Span (um)
=====================================  ======  =====  =====================
``scan_en``, ``scan_in[62:0]``         M5      64     177.456 to 187.512
``scan_in[63]``, ``scan_out[63:0]``    M7      65     177.920 to 186.144
All south pins                         M5, M7  129    177.456 to 187.512
=====================================  ======  =====  =====================

West and east edges
-------------------

Descriptors enter on the west edge (x = 0) and verdicts leave on the east
edge (x = 364 um), within the bar, as listed below. Spans are given in y.
The pins of each bus alternate between M4 and M6.

=====================================  =====  =====  =====  =====================
Pins                                   Edge   Layer  Count  Span (um)
=====================================  =====  =====  =====  =====================
``desc_data``, ``desc_valid``          west   M4     70     131.664 to 174.504
``desc_data``                          west   M6     49     131.648 to 174.176
``vrd_data``, ``vrd_valid``            east   M4     22     144.144 to 164.040
``vrd_data``                           east   M6     15     144.064 to 163.936
=====================================  =====  =====  =====  =====================

Supplies
========

Supply pins
-----------

The supply pins are the top's M9 straps, which run over the whole height of
the block. They are listed below.

=====  =====  ======  ========  ========  =====================  =====================
Net    Layer  Straps  Width     Pitch     First strap, x (um)    Extent in y (um)
=====  =====  ======  ========  ========  =====================  =====================
VDD    M9     67      1.6 um    5.4 um    4.98 to 6.58           1.071 to 305.379
VSS    M9     67      1.6 um    5.4 um    2.28 to 3.88           1.071 to 305.379
=====  =====  ======  ========  ========  =====================  =====================

Each VSS strap stands 1.1 um west of its VDD strap. M8 runs across them at
5.4 um, and the grid below is described in the Burdock-SBL specification,
section 11.3.

Feed
----

The top's grid is laid out to be fed by the chip's bump pads over its M9
straps, not at the strap ends. It expects one VDD and one VSS bump in every
50 um square of an array of 7 x 6 squares centred on the block, with pads
16 um square. The pad centres are listed below, in block coordinates.

=====  ========================================  ========================================  =====
Rail   Pad centres, x (um)                       Pad centres, y (um)                       Pads
=====  ========================================  ========================================  =====
VDD    19.5 + 50 i, for i = 0 to 6               15.83 + 50 j, for j = 0 to 5              42
VSS    44.5 + 50 i, for i = 0 to 6               40.83 + 50 j, for j = 0 to 5              42
=====  ========================================  ========================================  =====

The sign-off's drop analysis feeds each rail at three points (the pad's
centre line and its two edges) along every M9 strap of that rail that lies
whole under one of its pads. That gives 342 points on VDD and 360 on VSS. The
chip must feed the block at these pads, or the drop figures below do not
hold.

IR drop budget
--------------

The static IR drop limit is 3% per rail, shared between the two levels of the
block because their drops add (Burdock-SBL specification, section 11.3). The
limits and the measured drops are listed below.

=====================  ======  ========  ==============================================
Level                  Limit   Measured  Run
=====================  ======  ========  ==============================================
Partition ``sbl_way``  0.5%    0.34%     ``release_1_5``, 941 ps
Top ``sbl``            2.5%    2.12%     ``release_1_5``, 941 ps
Both levels added      3.0%    2.46%     ``release_1_5``, ``make ir-sum``
=====================  ======  ========  ==============================================

The whole 3% is allotted to the two levels, so no share of it is left to the
chip. The drop from the chip's supply down to the pads of section 3.2 must
be budgeted by the chip on top of these 3%. On the frozen layouts 0.54% of
the 3% is unused, but that margin rests on estimated power (section 10.1).

Port budgets
============

Input and output delays
-----------------------

A port budget is an external delay that counts from the mean clock arrival
at the registers of the block, not from the clock pin. The constraints give
each delay a reference pin, the clock pin of the register nearest that mean.
The chip must therefore clock its registers at these ports with the
insertion delay of section 5.2 taken into account. The budgets that the
block was closed with are listed below, and all minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 38 6 8 16 16

   * - Interface
     - Ports
     - Dir
     - Clock
     - Functional mode
     - Shift mode
   * - descriptor
     - ``desc_valid``, ``desc_data[117:0]``
     - in
     - ``clk``
     - 330 ps
     - 330 ps
   * - verdict
     - ``vrd_valid``, ``vrd_data[35:0]``
     - out
     - ``clk``
     - 470 ps
     - 470 ps
   * - learn command
     - ``lrn_valid``, ``lrn_data[127:0]``
     - in
     - ``clk``
     - 420 ps
     - 420 ps
   * - learn command
     - ``lrn_ready``
     - out
     - ``clk``
     - 420 ps
     - 420 ps
   * - learn status
     - ``lst_valid``, ``lst_data[31:0]``
     - out
     - ``clk``
     - 420 ps
     - 420 ps
   * - APB
     - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata[31:0]``
     - in
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - APB
     - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - core reset
     - ``rst_n``
     - in
     - ``clk``
     - 300 ps
     - 300 ps
   * - APB reset
     - ``presetn``
     - in
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - scan
     - ``scan_en``, ``scan_in[62:0]``
     - in
     - ``clk``
     - 200 ps
     - 2.0 ns
   * - scan
     - ``scan_out[62:0]``
     - out
     - ``clk``
     - 200 ps
     - 2.0 ns
   * - scan, ``pclk`` chain
     - ``scan_in[63]``, ``scan_out[63]``
     - in, out
     - ``pclk``
     - 200 ps
     - 2.0 ns

In the shift mode both clocks run at 10.0 ns. The scan ports carry no
function in the functional mode, and their 200 ps there leave room for the
run along the south arm.

Drivers, loads and margins
--------------------------

The electrical values and margins of the constraints are listed below. They
are those of the Burdock-SBL specification, section 13.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
Driver of the inputs, clocks too       ``BUFx4_ASAP7_75t_R``, pin Y
Load on the outputs                    6 fF
Clock uncertainty                      28 ps for setup, 8 ps for hold
Derates, cells and nets                5%, early and late
Derates, SRAM macros                   10%, early and late
Paths between ``clk`` and ``pclk``     at most one core period (941 ps or 889 ps by
                                       grade, 889 ps in shift mode) without clock
                                       latency, no hold check
=====================================  ===============================================

Slack
-----

The slack that the block keeps with these budgets is listed below for each
grade. Flat timing reads both levels together on the layout tool's
extraction, with each port budget counted from its reference register's
clock arrival midway between early and late, as the sign-off counts it.

=============================  ===========  ===========  ===========  ===========  =================================
Check                          941 ps, SS   941 ps, FF   889 ps, SS   889 ps, FF   Run
=============================  ===========  ===========  ===========  ===========  =================================
Sign-off, both modes           +92.3 ps     +6.6 ps      +40.3 ps     +6.6 ps      ``release_1_5``
Flat timing, both modes        +82.1 ps     +9.4 ps      +30.1 ps     +9.4 ps      ``release_1_5``, ``make flat-timing``
=============================  ===========  ===========  ===========  ===========  =================================

The path from ``rst_n`` to ``lrn_ready`` is port to port, because
``lrn_ready`` is gated by the reset in its first cycle. Its gate and two
buffers stand between the two pins at the head of the north arm, and it
reads +74.4 ps at 889 ps in the sign-off (run ``release_1_5``).

Speed grades
------------

The two grades differ in the period of ``clk`` alone. The chip applies the
same external delays, drivers, loads, uncertainties and derates at both, as
listed in sections 4.1 and 4.2, with the values below that follow the
period.

==================================  ======================  ======================
Item                                1.0625 GHz              1.125 GHz
==================================  ======================  ======================
``clk`` period, functional mode     941 ps                  889 ps
Constraints of the hand-off         ``sbl.func.sdc``        ``sbl_1125.func.sdc``
Bound on paths between the clocks   941 ps                  889 ps
Partition budgets, maximum          565 ps                  533 ps
Minimum ``rst_n`` length            43 cycles               45 cycles
Sign-off configurations             ``sbl``, ``sbl_eco``    ``sbl_1125``,
                                                            ``sbl_eco_1125``
==================================  ======================  ======================

The shift mode and its constraints (``sbl.shift.sdc``) serve both grades.
The Liberty views and latency files hold no period and serve both grades:
the chip's timer applies its own period to them.

Clocks
======

Clock ports
-----------

The block has two clocks, listed below. Both enter at the middle of the north
edge.

=========  ============================  =====================================
Clock      Functional mode               Shift mode
=========  ============================  =====================================
``clk``    941 ps or 889 ps, by grade    10.0 ns
``pclk``   10.0 ns, asynchronous         10.0 ns
=========  ============================  =====================================

``clk`` runs down the north arm to a root at the die centre, which feeds the
top's tree and a branch to the ``clk`` pin of each partition. The partition
pins are driven earlier by the insertion delay inside the partition, so that
the registers on both sides of each boundary meet.

Latency and skew
----------------

The insertion delay and the skew at the port registers are listed below.
The latencies are mean register arrivals from the clock pin, with the
constraints' ``BUFx4_ASAP7_75t_R`` driving it, and they are the arrivals
that the port budgets count from.

================================================  ==========  ==========  ======================================
Figure                                            SS          FF          Run
================================================  ==========  ==========  ======================================
``clk`` at the top's registers                    323.7 ps    200.7 ps    sign-off of ``release_1_5``
``pclk`` at the top's registers                   158.5 ps    95.0 ps     sign-off of ``release_1_5``
Partitions' registers after the top's             +7.5 ps     -2.9 ps     finish stage of ``release_1_5``
Port skew at the top's sign-off                   9.3 ps                  sign-off of ``release_1_5``
Port registers of both levels from their mean     12.9 ps     11.3 ps     ``release_1_5``, ``make flat-timing``
Clock skew                                        19.7 ps                 sign-off of ``release_1_5``
Clock-pin slew (typical)                          29.4 ps                 sign-off of ``release_1_5``
================================================  ==========  ==========  ======================================

The limit of the specification on the port registers is 30 ps from their
mean at each corner. The Liberty views of the hand-off carry the clock tree
path of ``clk`` and ``pclk`` against the transition at the pin, so the chip's
timer adds the driver. The latency files of the hand-off give the mean
register arrival with no driver on the pin, and they read less than the
figures above by the delay that the driver adds.

Resets
======

``rst_n`` is the core reset, synchronous to ``clk``, and ``presetn`` the APB
reset, synchronous to ``pclk``. Both are active low, and the reset
controller of the chip must deliver each already synchronized to its clock. Their
effect, length and first transfers are given in the Burdock-SBL
specification, section 7, and the rules for integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Value
   * - Minimum length of each reset
     - 4 ``pclk`` periods (40 ns), which is 43 ``clk`` cycles at 941 ps and
       45 at 889 ps, alone or with the other reset
   * - Order of release
     - any, with both resets at the minimum length
   * - Clocks during a reset
     - both clocks must run
   * - First descriptor after ``rst_n``
     - the first cycle with ``rst_n`` high
   * - First learn command after ``rst_n``
     - the first cycle with ``lrn_ready`` high, 256 to 264 cycles after
       ``rst_n`` rises, at the end of the clearing pass
   * - First APB access after ``rst_n``
     - a setup phase 4 or more ``pclk`` cycles after ``rst_n`` rises
   * - First APB access after ``presetn`` alone
     - the first ``pclk`` cycle with ``presetn`` high, answered with at
       least 3 wait states

After a core reset every partition clears its banks for 256 cycles and then
raises ``init_done``. STATUS.init_done reads 1 once all four partitions and
the VLAN table are cleared.

Scan
====

The block is full scan with ``SDFHx1`` flip-flops, whose chains invert at
every stage. A chain of n flip-flops therefore returns its input inverted
when n is odd. No chain mixes clock domains, so none holds a lockup latch.
The chains are listed below.

=================================  ====================  ======================  =========================================
Chains                             Ports                 Length (flip-flops)     Run
=================================  ====================  ======================  =========================================
Partition ``u_wayi``, 8 each       ``scan_in[8i+7:8i]``  161 to 167              ``make scan-shift``
Top's own, chains 32 to 62         ``scan_in[62:32]``
Top's ``pclk`` chain, chain 63     ``scan_in[63]``
All 64 chains from the top's pins  ``scan_in[63:0]``     94 to 215               ``make scan-shift-top``
=================================  ====================  ======================  =========================================

Each chain ends on the ``scan_out`` bit of the same index, and none holds
more than 250 flip-flops. The chains are stitched again by clock leaf after
the clock tree, leaf by leaf in a path from the chain's scan input to its
scan output. Both checks ran on the layouts of run ``release_1_5``, frozen
and ECO, and all 72 chains shifted without error.

``scan_en`` selects the shift mode at 1 and the functional mode at 0, and it
is also the test enable of the clock gates. The chip must hold it at 0 in
functional operation. In the shift mode both clocks run at 10.0 ns and the
scan ports carry budgets of 2.0 ns. Chain 63 holds the ``pclk`` registers, so
its two ports are timed on ``pclk``.

Partition for reuse
===================

Abstract
--------

The partition ``sbl_way`` can be reused by itself. Its abstract is
176 x 129.33 um (run ``outline_at_56_percent``) and blocks M1 to M6 over the
whole outline. In orientation R0 the eight banks stand along the north edge
and the signal pins lie on M5 at the south edge, from x = 126.0 to
172.968 um. Its supply pins are 24 VDD and 24 VSS straps on M6, 0.288 um wide
at 5.4 um, from x = 1.08 to 174.906 um. The top places it four times as
listed below, with the origin at the die's south-west corner (run
``outline_at_56_percent``).

===========  =================  ===========  ==============
Instance     Origin (um)        Orientation  Pins face
===========  =================  ===========  ==============
``u_way0``   (0, 177.33)        R0           south-east
``u_way1``   (187.96, 177.33)   MY           south-west
``u_way2``   (0, 0)             MX           north-east
``u_way3``   (187.96, 0)        R180         north-west
===========  =================  ===========  ==============

The signal pins of the partition are listed below by group. The groups
interleave along the edge, so their spans overlap.

=============================================  ====  =====  =====================
Pins                                           Dir   Count  Span in x (um)
=============================================  ====  =====  =====================
``srch_valid``, ``srch_probe``, ``srch_key``   in    100    140.784 to 172.968
``acc_valid``, ``acc_write``, ``acc_bank``,    in    141    126.000 to 161.832
``acc_row``, ``acc_wdata``
``acc_done``                                   out   1      137.040 to 137.064
``res_*``                                      out   19     137.424 to 164.328
``rd_valid``, ``rd_data``                      out   129    126.192 to 164.136
``cfg_seed``, ``cfg_epoch``,                   in    80     138.384 to 163.368
``cfg_lease_limit``
``init_done``                                  out   1      135.600 to 135.624
``clk``, ``rst_n``                             in    2      138.096 to 163.464
``scan_en``, ``scan_in[7:0]``                  in    9      138.192 to 164.616
``scan_out[7:0]``                              out   8      139.344 to 164.808
=============================================  ====  =====  =====================

Budgets
-------

Every crossing between the top and a partition is register to register, and
the top's side takes 60% of the period (Burdock-SBL specification, section
13.1). The budgets of the partition are listed below. They count from its
mean register arrival. The minimum delays are derived from the top's side at
the fast corner (specification, section "Partition minimum budgets"), and
they are the same in both modes and at both grades.

=========================================================  ====  =================  ===========  =======
Ports                                                      Dir   Maximum, function  Shift mode   Minimum
=========================================================  ====  =================  ===========  =======
``rst_n``                                                  in    565 / 533 ps       565 ps       22 ps
``srch_valid``, ``srch_probe``                             in    565 / 533 ps       565 ps       37 ps, 38 ps
``srch_key``, ``acc_wdata``                                in    565 / 533 ps       565 ps       19 ps
``acc_valid``, ``acc_write``                               in    565 / 533 ps       565 ps       20 ps, 35 ps
``acc_bank``, ``acc_row``                                  in    565 / 533 ps       565 ps       38 ps, 28 ps
``cfg_epoch``, ``cfg_lease_limit``                         in    565 / 533 ps       565 ps       26 ps, 27 ps
``cfg_seed`` (tied at the top)                             in    565 / 533 ps       565 ps       as its maximum;
                                                                                                 533 ps in shift
``rd_data``                                                out   565 / 533 ps       565 ps       -36 ps
``rd_valid``, ``acc_done``, ``res_valid``, ``init_done``   out   565 / 533 ps       565 ps       -31 ps
other ``res_*``                                            out   565 / 533 ps       565 ps       -23 ps
``scan_en``, ``scan_in[7:0]``                              in    565 / 533 ps       3.0 ns       0 ps
``scan_out[7:0]``                                          out   565 / 533 ps       3.0 ns       0 ps
=========================================================  ====  =================  ===========  =======

The maximum in the functional mode is 60% of the period, 565 ps at 941 ps
and 533 ps at 889 ps. Its inputs are driven by ``BUFx4_ASAP7_75t_R`` and its outputs carry 4 fF,
with the clock margins and derates of section 4.2. Its figures are listed
below.

=========================================  ==================  ===========================
Figure                                     Value               Run
=========================================  ==================  ===========================
Sign-off setup (SS), hold (FF), 941 ps     +127.8 ps, +8.7 ps  ``release_1_5``
Sign-off setup (SS), hold (FF), 889 ps     +75.8 ps, +8.7 ps   ``release_1_5``
Mean register latency, SS and FF           207.5 ps, 121.0 ps  ``release_1_5``, latency files
Port skew                                  5.9 ps              ``release_1_5``
Static IR drop, limit 0.5%                 0.34%, 0.35%        ``release_1_5``
Power with the workload (estimate)         59.6 mW, 63.0 mW    ``release_1_5``
=========================================  ==================  ===========================

The register latency is measured from the ``clk`` pin of the partition with
no driver on it, as in its Liberty views, and the top drives each partition
pin earlier by that much.

Hand-off views
==============

Building
--------

The views are built by ``make handoff`` into ``build/handoff``, one folder a
level, from the ECO databases. The settings are listed below.

=====================  ===============================  ===========================================
Variable               Default                          Use
=====================  ===============================  ===========================================
``HANDOFF_OUT``        ``build/handoff``                folder of the hand-off
``HANDOFF_WAY_DIR``    ``build/sbl_way_eco``            the partition's routed database and views
``HANDOFF_TOP_DIR``    ``build/sbl``                    the top's routed database
``HANDOFF_TOP_GDS``    ``build/sbl_eco/final.gds``      the top's GDS with the ECO partition
``NUM_CORES``          8                                threads of each session
=====================  ===============================  ===========================================

The target reads these folders and never starts a layout stage. It stops
with an error when any input is missing or empty, and it builds again only
what a changed input reaches. The hand-off folder is a build result and is
not committed.

Files
-----

Each level's folder holds the files below, named after the level (``sbl`` or
``sbl_way``).

=======================  ===============================================================
File                     Contents
=======================  ===============================================================
``LEVEL.gds``            layout, with the SRAMs' cells empty
``LEVEL.lef``            abstract with outline, pins, supply pins and blockages
``LEVEL_slow.lib``       timing model at SS (0.63 V, 100 C), functional mode
``LEVEL_fast.lib``       timing model at FF (0.77 V, 0 C), functional mode
``LEVEL_slow.latency``   mean register latency from ``clk`` at SS, in ps
``LEVEL_fast.latency``   mean register latency from ``clk`` at FF, in ps
``LEVEL.v``              routed netlist, with fill, decap and tap cells
``LEVEL_slow.spef``      parasitics for the slow corner
``LEVEL_fast.spef``      parasitics for the fast corner
``LEVEL.func.sdc``       constraints of the functional mode at 941 ps
``LEVEL_1125.func.sdc``  constraints of the functional mode at 889 ps
``LEVEL.shift.sdc``      constraints of the shift mode
=======================  ===============================================================

``manifest.sha256`` beside the two folders lists every file with its SHA-256
sum, and ``sha256sum -c manifest.sha256`` in that folder checks a copy.

How each view is made
---------------------

* The GDS of each level comes from its ECO build, and the top's holds the
  ECO partition. The platform ships no layout of the SRAM macros (``fakeram_256x128``,
  ``fakeram_256x64``, ``fakeregfile_128x64``), so their cells are empty, and
  their LEF and Liberty come from the platform.
* The top's abstract and Liberty views are written from its routed database
  and extracted wires, with the partition's views as its four instances. Each
  corner is written in a session of its own, from the functional constraints
  without ``set_driving_cell``, since a driver on the clock pin would count
  into every arc. The functional constraints hold ``scan_en`` at 0, so
  ``scan_en`` has no arcs in the top's views.
* The abstract, Liberty and latency files of the partition are copies of
  its routed views, the ones that the top reads. They are written the same
  way, but from the flow's copy of the functional constraints, in which
  ``scan_en`` is free, so they time ``scan_en`` at the functional period.
* The Liberty models leave out the path exceptions that end on a clock or an
  inner pin. These are the bounds and the cut hold checks between ``clk`` and
  ``pclk``, so a port path that crosses between the clocks is modelled
  tighter than the block was closed. The area in the Liberty views is not the
  outline, which is given by the abstract.
* The SPEF files are the layout tool's extraction at the finish stage. The
  platform's extraction rules hold one corner, so the slow and fast files are
  the same. The sign-off extracts the layout again with its own via
  resistances, and its slack figures rest on that extraction, not on these
  files.
* The constraints of each mode are those of the level, read on its routed
  database with the extracted wires and written out again. The layout adds
  the propagated clocks and, for each port budget, the register that it
  counts from (``-reference_pin``). The driving cells and loads of section
  4.2 stay in, and the files can be read without any script of the
  project's.

Timing the block from its views
-------------------------------

The Liberty views hold the block's own arcs and port checks at each corner,
with the clock tree delays inside, but no external delay, driver or load.
They were written from constraints without ``set_driving_cell``, so an arc
takes the slew that the chip's timing gives at the pin. The block was closed
with the values below, and a chip that times it from these views must apply
them, or values that ask less, at every port.

=========================================  ==========================================================
Item                                       Value the chip applies
=========================================  ==========================================================
Driver of every input, clocks too          ``BUFx4_ASAP7_75t_R`` or a stronger driver
Load on every output                       at most 6 fF
External delays of the top's ports         the maximum delays of section 4.1, minimum 0 ps, counted
                                           from the mean register arrival in ``sbl_*.latency``
Clock uncertainty and derates              those of section 4.2, on the chip's own paths to the pins
Paths between ``clk`` and ``pclk``         bounded at one core period without clock latency, as in
                                           section 4.2
=========================================  ==========================================================

The partition's views serve the top in the same way. The top's side of each
partition port meets the partition's budgets, including the minimum delays
of the Burdock-SBL specification (section "Partition minimum budgets"), with
``BUFx4_ASAP7_75t_R`` as the driver and 4 fF as the load in the partition's
own closure.

In run ``release_1_5`` (commit ``06afd84``) the target built the 24 files,
the functional constraints of both grades among them, from the release
build and then ran
``make handoff-check``. The ECO partition's abstract equals the frozen one
byte for byte. The check found the abstract of each level equal to its
routed DEF in outline and in the layer and shape of every pin (535 pins and
667 shapes at the top, 492 and 538 in the partition), and each Liberty file
and netlist holding the signal ports of its level and no others (533 and
490), with the DEF's directions. Its self-test moved a pin rectangle,
widened an outline, removed a Liberty pin, flipped a pin's direction and cut
a Liberty file short, and the check failed on each. Section 11.8 states
what was not run on the hand-off files.


Estimates and open figures
==========================

Estimates
---------

The SRAM macros have typical-only timing views, which the constraints derate
by 10% at each corner. The figures that rest on them are estimates. These are
the slack of paths into and out of the SRAMs, the bank clock lead at the fast
corner (48.4 to 52.3 ps in the partition, 48.7 ps at the VLAN table and
55.8 to 56.5 ps at the learn queue of the top, finish stage of run
``release_1_5``; section 11.1) and the planned SRAM delays of the Burdock-SBL specification,
section 13.1.

Power and IR drop rest on the stated power of the macros (4.0 mW a bank,
2.5 mW for the VLAN table and 2.0 mW for each queue half, about 134.5 mW in
all at 941 ps, scaled by 941/889 at 889 ps, Burdock-SBL specification,
section 10). The 263.3 mW of the block and the 59.6 mW of a partition at
941 ps, 278.6 mW and 63.0 mW at 889 ps (run ``release_1_5``), and the drop figures of
section 3.3 are therefore estimates, and section 11.2 gives the limits of
the drop model.

Figures of the ECO
------------------

The figures of the ECO layouts, from run ``release_1_5``, are listed
below, at 941 ps and at 889 ps. The top's own layout is the frozen one.

=============================================================  ====================================================================
Figure                                                         Value
=============================================================  ====================================================================
ECO partition, sign-off setup (SS) and hold (FF)               +127.4 ps, +8.7 ps; +75.8 ps, +8.7 ps at 889 ps (SIGNOFF PASS)
ECO partition, mean register latency, SS and FF                207.5 ps, 121.0 ps (latency files)
Top with the ECO partition, sign-off setup (SS) and hold (FF)  +92.3 ps, +6.6 ps; +40.3 ps, +6.6 ps at 889 ps (SIGNOFF OPEN)
Top with the ECO partition, flat setup (SS) and hold (FF)      +82.1 ps, +9.4 ps; +30.1 ps, +9.4 ps at 889 ps
Top with the ECO partition, port registers from their mean     12.9 ps (SS), 11.3 ps (FF)
Top, mean register latency in the hand-off latency files       285.6 ps (SS), 186.4 ps (FF)
Static IR drop of each level and added, ECO layouts            0.34% and 2.12%, 2.46%; 0.35% and 2.25%, 2.60% at 889 ps
Power with the workload, ECO layouts (estimate)                59.6 mW a partition, 263.3 mW; 63.0 and 278.6 mW at 889 ps
SHA-256 of ``manifest.sha256``, run ``release_1_5``            ``09decd453f7b6b1a96f0b8c85d1041e61e616df420c28830ec683e0dbc29fde2``
=============================================================  ====================================================================

The ECO's changed instances are 0 cells added, removed or resized, 1 spare cell
connected and 5 nets rerouted a partition (the 4 nets of the patch and one
neighbour's wire that the router moved), 4 spares and 20 nets in the chip; top
none, as the top's own database is unchanged. The top with the ECO partition is
SIGNOFF OPEN on two checks, each a tool row of the pending list: the sign-off's
frozen check cannot judge the top, since its start would equal its final
layout, and the goals on the size of the change rest on that check's figures.
``make eco-top-frozen`` stands in and shows the top's DEF equal to the frozen
one and its GDS unchanged outside ``sbl_way``.

Not checked
-----------

Pins lie on the tracks of the block in its own orientation. Whether they stay
on the chip's tracks in a mirrored orientation or at another origin has not
been checked.

Known limitations
=================

The limitations below concern what the chip sees at the block's pins and
what it must check again. Each figure is from run ``release_1_5`` unless
another run is named; the partition's layout in that run is release 1.4's.

Bank clock lead at the top's SRAMs
----------------------------------

The Burdock-SBL specification, section "Clocking, clock gating and scan", asks
that each SRAM's clock pin be clocked at least 35 ps ahead of the registers
that drive it at the fast corner. Release 1.4 missed it at the top (31.7 ps
at the VLAN table): its tree stage priced the SRAM branch's long net at half
its extracted delay. From release 1.5 the tree stage prices the branch as it
will be extracted, and the route stage of both levels stops the build where
an SRAM's lead on the extracted wires falls under 35 ps. In run
``release_1_5`` the top's SRAMs lead by 48.7 ps (VLAN table) and 55.8 to
56.5 ps (learn queue) at the finish stage, the partition's banks by 48.4 to
52.3 ps; the target is met. What remains for the chip team: the lead rests on
the SRAMs' typical-only views and is an estimate, as is the sign-off's hold
check at the SRAM pins, which passes at every endpoint (worst hold slack of
the top +6.6 ps in run ``release_1_5``). A chip-level clock that reaches the
block's ``clk`` port later or earlier moves the SRAM branch and the register
tree alike, since both start at the same root buffer.

Static drop model
-----------------

The drop analysis draws a partition's or a macro's whole current from its
pins at the instance's centre line. The top's grid puts a VDD strap on each
partition column's centre line and M7 straps over the bar macros, so the
top's figure depends on that placement, and the real, spread-out load drops
less.

Hold margins
------------

Hold at the fast corner is +6.6 ps at the top's sign-off and +9.4 ps in
flat timing (+7.6 and +8.8 ps in release 1.4, +13.8 ps and +11.3 ps in
release 1.0), since the hold repair no longer pads ends that meet its 8 ps
margin.

Reset to ``lrn_ready``
----------------------

``rst_n`` to ``lrn_ready`` is a port-to-port path. Its gate and two port
buffers stand in rows at the head of the north arm, which carry no other
cell, and the top's layout stages repair no hold on it, since the layout
tool's timer reads its reference clock early and late at once (run
``grade_1125_baseline``). The sign-off and flat timing judge it: +74.4 ps
setup at 889 ps and +23.4 ps hold in the sign-off (+74.2 ps setup in
release 1.4).

APB reset
---------

``presetn`` is not synchronized into ``clk``, so the core sees an APB reset
only as the request falling.

Partition budgets for a later top
---------------------------------

The partition's minimum budgets rest on release 1.0's flat timing, with a
margin of 10 ps for a later top layout. Release 1.2's flat timing proves
them on its own layouts (cross hold at least +16.0 ps at FF; +16.7 ps in
release 1.5), but a later
top layout must be checked again by flat timing of both levels.

Clock balance between the levels
--------------------------------

The top's clock tree balances the partitions' registers against the top's
with whole delay buffers, the last one sized, so the offset between the
levels is not zero. Section 5.2 gives the offsets at each corner and the
distance of the port registers from their mean, against 30 ps.

Hand-off files
--------------

The hand-off files are compared with the layouts and netlists by ``make
handoff-check``, but the sign-off has not been run on the hand-off files
themselves.
