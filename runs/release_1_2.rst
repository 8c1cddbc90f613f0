========================================================================
Release 1.2: both grades on one build, the release bars and the hand-off
========================================================================

1. Run
======

Release 1.2 is commit ``072fc4b``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other from 08:33 UTC:

.. code-block:: text

   make -k sbl_way-gds sbl_way-views sbl-gds      08:33 to 08:39 UTC, exit 0
   make -k eco-sources synth-sbl_way_eco \
        sbl_way_eco-gds sbl_way_eco-views sbl_eco-gds   08:39 UTC, exit 0
   make -k -j2 signoff SIGNOFF_JOBS=7             08:39 to 09:52 UTC, exit 0
   make -k -j3 release SIGNOFF_JOBS=5             09:52 to 11:28 UTC, exit 2 (section 3)
   make handoff                                   11:28 UTC, exit 0
   make sbl-picture sbl_way-picture               11:28 UTC, exit 0

The layout targets are the ones that ``make signoff`` builds first. They
ran ahead of it so that ``make -j2`` could run two sign-off configurations
at a time without racing in synthesis, as an earlier attempt had
(``runs/grade_1125_trials.rst``, section 5). ``make signoff`` then ran the
ECO's directed test at both grades, ``signoff run --record`` on all eight
configurations, the equivalence proof of the ECO partition, the own checks
and flat timing of the frozen and of the ECO build at both grades. ``make
release`` fails, as it must, on the three top configurations whose sign-off
is open (section 3).

1.1 The earlier build of ``c5c5d1c``
------------------------------------

The same sequence had run on commit ``c5c5d1c`` from 05:17 UTC the day
before. There the top's sign-off at 941 ps (``sbl``) failed its power goal
with 277.38 mW, because its configuration named no report for the partition
and the sign-off took the partition's 889 ps run (63.10 mW a copy) instead of
its 941 ps run. Commit ``5876bd2`` names the 941 ps report, as ``sbl_eco``
and the 889 ps configurations already did, and changes nothing else; on the
same build ``sbl`` was signed off again from it (SIGNOFF PASS), and the
frozen build's own checks and flat timing, which ``make signoff`` skips after
a failed configuration, ran by hand. The release runs of the three ECO and
889 ps tops ended only in the next session, from 07:52 to 08:31 UTC, on the
same build. Their verdicts were those of section 3.

The run on ``072fc4b`` repeated all of it on one commit. Its routed DEFs of
both levels equal those of the build of ``c5c5d1c`` byte for byte (the GDS
differ in their header's date), the figures that ``--record`` wrote to
``runs/signoff.csv`` are the same, and so are the flat timing tables and the
own checks' figures. The hand-off manifest of that build
(``2761d89e...``) differs from this run's only in the sums of the two GDS
files, whose headers carry their date. Commits after ``c5c5d1c`` changed
the top's 941 ps sign-off configuration, documents and a diagnosis script
(``scripts/hold_trace.tcl``, section 7) only.

2. Verdicts
===========

The runs with ``--record`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_1125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

``sbl_1125`` is open on the top's test ``aging`` and the checks that need
it (``runs/grade_1125_aging.rst``), and ``sbl_eco`` and ``sbl_eco_1125`` on
the sign-off's frozen check and the goals that rest on it, whose rows are
tool rows as in release 1.1.

3. Release bars
===============

``make -k -j3 release SIGNOFF_JOBS=5`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_1125 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``sbl_1125`` fails the release bars on the five items of the test ``aging``
that its sign-off lists as open, and ``sbl_eco`` and ``sbl_eco_1125`` on
their frozen check and the four goals that rest on it, which stopped again
with "frozen.start is the final layout itself" (the sign-off's version
1.6d; the top's DEF of the ECO build equals the frozen one byte for byte).
A trial configuration that named the frozen top's database in place of its
DEF could not be read by the sign-off (a database schema newer than its
own), and was not kept.

The release bars of the 941 ps grade pass on the release layout at both
levels (``sbl_way``, ``sbl``), and so do those of the ECO partition at both
grades. The top's 889 ps grade stays open.

4. Figures
==========

The sign-off's figures of each configuration are listed below.

======================  ==========  ==========  =========  ========  ===========
Configuration           Setup (SS)  Hold (FF)   Power      IR drop   Cells
======================  ==========  ==========  =========  ========  ===========
``sbl_way``             +120.9 ps   +8.0 ps     59.62 mW   0.30%     7,800
``sbl_way_1125``        +68.9 ps    +8.0 ps     63.10 mW   0.32%     7,800
``sbl_way_eco``         +117.0 ps   +8.0 ps     59.62 mW   0.30%     7,800
``sbl_way_eco_1125``    +65.0 ps    +8.0 ps     63.10 mW   0.32%     7,800
``sbl``                 +104.6 ps   +7.9 ps     263.48 mW  2.13%     21,382
``sbl_1125``            +52.6 ps    +7.9 ps     278.82 mW  2.25%     21,382
``sbl_eco``             +104.6 ps   +7.9 ps     263.48 mW  2.13%     21,382
``sbl_eco_1125``        +52.6 ps    +7.9 ps     278.82 mW  2.25%     21,382
======================  ==========  ==========  =========  ========  ===========

The top's worst paths by class (``scripts/path_classes.py`` on the
sign-off's endpoint tables of ``sbl_eco`` and ``sbl_eco_1125``) are listed
below, in ps. The top's database is the frozen one in both.

=====================  ===========  ===========  ========  ==================================================
Class                  941 ps (SS)  889 ps (SS)  Hold FF   Worst path at 889 ps
=====================  ===========  ===========  ========  ==================================================
top internal           +104.6       +52.6        +8.6      ``u_learn.u_stash.g_entry[3].stamp_q[0]`` to
                                                           ``u_learn.aged_pending[3]``
into partitions        +526.6       +474.6       +36.5     ``u_keybuild.g_access[3].wdata[10]`` to ``u_way3``
out of partitions      +321.5       +269.5       +21.8     ``u_way2/res_valid`` to a merge clock-gate enable
descriptor             +202.9       +150.9       +7.9      ``desc_data[73]`` to ``u_keybuild.c0_data[73]``
verdict                +174.3       +122.3       +49.1     ``u_reset.rst_core_n`` to ``vrd_valid``
learn                  +121.2       +69.2        +12.7     ``lrn_valid`` to ``u_lrn_queue.level_q[0]``
reset                  +310.9       +258.9       +19.4     ``rst_n`` to ``u_keybuild.c0_valid``
scan                   +261.6       +209.6       +17.8     ``scan_in[2]`` to ``u_way0/scan_in[2]``
port to port           +127.0       +75.0        +23.4     ``rst_n`` to ``lrn_ready``
=====================  ===========  ===========  ========  ==================================================

Flat timing of both levels gave the figures below, in ps, with the frozen
and with the ECO partition in all four instances, both modes. The worst
setup lies inside a partition (a hash path from a seed register) at both
grades.

====================  ============  ============  ============  ============
Build                 941 ps setup  941 ps hold   889 ps setup  889 ps hold
====================  ============  ============  ============  ============
frozen                +84.6         +8.4          +32.6         +8.4
ECO                   +84.6         +8.4          +32.6         +8.4
====================  ============  ============  ============  ============

The worst crossing is +302.6 ps setup at 889 ps and +16.0 ps hold, and the
port registers of both levels lie within 11.0 ps (SS) and 13.0 ps (FF) of
their mean. The own checks passed on both builds: floorplan, SLVT share
(4.7%, 6.1% and 5.3%), hold buffers (623 and 205), both scan shift runs
(8 chains of 161 to 167 flops, 32 of 94 to 215 at the top), the four-state
reset, the resets at their minimum length at both grades, and the IR sums
(2.43% at 941 ps, 2.57% at 889 ps, at most 3%).

The ECO stage ran again by its script on the new partition. It chose
``spare_AND2x2_1`` by query, 1.4 um from both ends of the old D net, and
routed 4 nets again. The frozen check of ``sbl_way_eco`` and
``sbl_way_eco_1125`` counted 0 cells added, removed, resized or moved and 4
nets rerouted, and ``make eco-top-frozen`` found the top's DEF unchanged.
The flow read the ECO's path at +61.1 ps setup at 889 ps. The equivalence
proof of the ECO netlist against the patched RTL passed, and the directed
test failed on the frozen RTL and passed on the patched RTL in both
testbenches, the top's at 941 and at 889 ps.

``make handoff`` built 24 files, the constraints of both grades among them,
with manifest sum ``b29927f59514fcf18c927a38b407c29adf2a0588ceee5e5712a9e009f31c90b8``
(sum of ``manifest.sha256``), and the view check passed on both levels (492
pins and 538 shapes in the partition, 535 and 667 at the top).

5. Before and after
===================

The Burdock-SBL release history, section "Release 1.2", compares every
figure with release 1.1.

6. Not checked
==============

The sign-off was not run on the hand-off files. The typical-only SRAM views
make every figure through a memory an estimate.

7. Hold buffers of the partition against release 1.1
====================================================

The partition built to 889 ps has 623 hold buffers, 134 more than release
1.1's 489 (both under the limit of 785). ``scripts/hold_trace.tcl`` ran in
the layout tool's shell on the routed databases of both release builds
(``6_finish`` of ``sbl_way`` in the builds of runs ``release_1_1`` and
``release_1_2``). It walks each hold buffer back through its chain to the
chain's source and counts the registers by threshold voltage.

=================================  ===========  ===========  =======
Hold buffers by source             release 1.1  release 1.2  change
=================================  ===========  ===========  =======
read-data registers ``rd_data``              0           96      +96
other registers                              8            1       -7
input ports                                480          525      +45
logic                                        1            1        0
total                                      489          623     +134
registers in LVT                            25          158     +133
registers in RVT                         1,263        1,141     -122
registers in SLVT                           46           35      -11
=================================  ===========  ===========  =======

- The 96 new buffers behind registers all sit on scan-shift paths from a
  read-data register's output to the next register's scan input, in the
  same clock leaf. Release 1.1 had the 128 ``rd_data`` registers in RVT;
  at 889 ps the flow's setup repair took all 128 to LVT (the SRAM read to
  compare path), whose faster clock-to-output leaves the shift path to its
  neighbour under the hold margin at the fast corner. The cause is the
  889 ps read path, not the scan order, which is stitched by clock leaf as
  in release 1.1.
- The 45 more buffers behind input ports serve the same endpoints as in
  release 1.1 (128 ``acc_wdata``, 98 ``srch_key`` and 8 ``acc_row``
  registers, with the same minimum budgets): the chains are longer
  (``acc_wdata`` 231 to 250 buffers, ``srch_key`` 177 to 193, ``acc_row``
  8 to 16). The partition's mean register latency at the fast corner rose
  from 122.2 to 123.9 ps (the views' latency files); the per-endpoint
  cause of the rest was not traced.

