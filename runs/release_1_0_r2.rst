================================================================
Release 1.0: one make signoff, the release bars and the hand-off
================================================================

1. Run
======

Release 1.0 is commit ``358b258``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other, each with 8
threads a session:

.. code-block:: text

   make -k signoff                    15:04 to 16:17 UTC, exit 0
   make -k release                    16:17 to 17:21 UTC, exit 2 (sbl_eco, see section 2)
   make handoff                       16:23 UTC, beside the release runs, exit 0
   make handoff                       17:21 UTC, again in sequence, nothing to rebuild, exit 0
   make sbl-picture sbl_way-picture   17:21 UTC, exit 0

``make signoff`` synthesized and laid out both levels to GDS, ran
``signoff run --record`` on ``sbl_way`` and ``sbl``, the frozen design's own
checks and flat timing, then applied the patches in ``eco/`` to a copy of the
sources, ran the ECO's directed test, synthesized the patched partition, ran
the metal-only ECO stage on the frozen partition's routed database, wrote the
ECO views and the top's GDS with the ECO partition, ran
``signoff run --record`` on ``sbl_way_eco`` and ``sbl_eco``, the equivalence
proof of the ECO netlist against the patched RTL, the own checks on the ECO
layouts and flat timing with the ECO partition in all four instances. The
recorded figures equalled those of ``runs/signoff.csv`` at that commit, so
the file did not change. Every stage's flow figures equal those of run
``release_1_0`` on commit ``e906240``, which built the same inputs.

2. Verdicts
===========

The whole runs with ``--record`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The release runs (``signoff run --release``, ``--out build/release/NAME``)
gave these.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The release bars turn an open item into a failure, so ``sbl_eco`` fails
there on the same two checks as in its recorded run. ``sbl_eco`` is open on
the frozen check, which stops with "frozen.start is the
final layout itself" (sign-off version 1.6d, as in 1.2), because the ECO
leaves the top's database as signed off, and on the four goals that rest on
that check's figures (cells_added, cells_removed, cells_resized,
nets_rerouted: "this run measured no figure"). Both stand in
``signoff/pending`` as tool rows. ``make eco-top-frozen`` stands in and
passed:

.. code-block:: text

   database: build/sbl_eco/final.def against build/sbl/final.def: equal
   GDS: 266 cells compared outside sbl_way, 0 differ
   ECO TOP FROZEN PASS

3. Figures
==========

The main figures of the four whole runs are listed below.

==========================  ==========  ==========  ============  ============
Figure                      sbl_way     sbl         sbl_way_eco   sbl_eco
==========================  ==========  ==========  ============  ============
Setup, SS                   +81.3 ps    +49.5 ps    +72.8 ps      +49.5 ps
Hold, FF                    +11.1 ps    +13.8 ps    +11.1 ps      +13.8 ps
Cells after synthesis       6,024       17,446      5,999         17,446
Cells routed                8,648       28,489      8,648         28,489
Port skew, clk              5.4 ps      8.7 ps      5.4 ps        8.7 ps
Static IR drop (estimate)   0.33%       2.13%       0.33%         2.13%
Power, workload (estimate)  59.7 mW     264.0 mW    59.7 mW       264.0 mW
Mutants, all and control    93%, 100%   90%, 90%    93%, 100%     93%, 90%
Lines and branches          100%, 100%  99.6, 99.3  100%, 100%    99.6, 99.3
DRC and router markers      0, 0        0, 0        0, 0          0, 0
==========================  ==========  ==========  ============  ============

The ECO's synthesis count is that of the patched RTL, from which the
equivalence check starts. The routed partition keeps the frozen cells. The
mutants of ``sbl_eco`` are drawn by the sign-off from its own design
description, the patched sources, so its set differs from that of ``sbl``:
28 of 30 were caught there against 27 of 30 at ``sbl``.

4. The ECO
==========

The frozen check of ``sbl_way_eco`` compared its final layout with the
frozen ``build/sbl_way/final.def``, keeping ports, pins, pin order,
outline, placement, clock tree and base layers, with 0 changes in each. Its
figures, which the goals bound, are these.

==============  =====  =====  ==================================================
Figure          Value  Goal   Per chip (four instances)
==============  =====  =====  ==================================================
cells_added     0      0      0
cells_removed   0      0      0
cells_resized   0      0      0
cells_moved     0      --     0
nets_rerouted   4      <= 6   16
==============  =====  =====  ==================================================

One spare cell (``spare_AND2x2_0``) is connected in each partition, 4 for
the chip. The top's own database is unchanged (``make eco-top-frozen``).
The ECO's routed netlist was proved equal to the patched RTL
(``make eq-sbl_way_eco``: EQUIVALENT, with ``scan_en`` held at 0), and the
sign-off's equiv and rtl checks of ``sbl_way_eco`` passed. The ECO's change
and its directed test are described in ``runs/eco_static.rst``. The
directed test in this run:

.. code-block:: text

   run          expected exit   verdict                      first error
   way.frozen   FAIL     0      BENCH FAIL 5 errors          BENCH ERROR cycle 408: read HELD_OLD_STATIC, bank 0 row 249 ...
   way.eco      PASS     0      BENCH PASS                   -
   top.frozen   FAIL     1      BENCH FAIL (168526 errors)   BENCH ERROR cycle 42519: verdict tag 2f9e action 1 hit 0 ...
   top.eco      PASS     0      BENCH PASS                   -
   ECO DIRECTED PASS (fails on the frozen RTL, passes on the patched RTL, in both testbenches)

5. Own checks and flat timing
=============================

Every own check passed on the frozen layouts and again on the ECO layouts
(the partition's ECO database in place of the frozen one):

================================  ==========================================  ==========================================
Check                             Frozen                                      ECO
================================  ==========================================  ==========================================
``floorplan-routed``              PASS, utilization 56.6%, arms 11.96 um      PASS, the same
``slvt-share``                    5.5% partition, 7.1% top, 6.2% of 63,081    the same
``ir-sum``                        0.33% + 2.13% = 2.46% of 3%                 0.33% + 2.13% = 2.46% of 3%
``scan-shift``                    8 chains of 161 to 167, 0 wrong bits        the same
``scan-shift-top``                64 chains of 94 to 215, 0 wrong bits        the same
``reset-4state``                  PASS                                        PASS, patched RTL
``eco-top-frozen``                --                                          PASS
================================  ==========================================  ==========================================

Flat timing of both levels (``make flat-timing``, ``make flat-timing-eco``),
extracted, both modes, in ps:

.. code-block:: text

   frozen partition in all four instances
   mode   corner  setup  hold  cross setup  cross hold  way setup  way hold  port skew  result
   func   slow     15.8  35.2        372.0       120.1       36.5      41.5       11.6  pass
   func   fast     84.1  11.3        666.6        41.0      464.0      11.3        9.5  pass
   shift  slow    671.7  35.2       9431.0       120.1     7504.0      41.5       11.6  pass
   shift  fast    816.1  11.3       9725.6        41.0     7735.3      11.3        9.5  pass

   ECO partition in all four instances
   func   slow     17.5  35.2        372.0       120.1       36.4      41.5       11.6  pass
   func   fast     84.1  11.3        666.6        41.0      464.0      11.3        9.5  pass
   shift  slow    671.7  35.2       9431.0       120.1     7504.8      41.5       11.6  pass
   shift  fast    816.1  11.3       9725.6        41.0     7735.3      11.3        9.5  pass

The worst flat hold path ends on a scan input inside each partition
(``c6_word[116]/SI``, +11.3 ps in all four).

6. Hand-off
===========

``make handoff`` built the 22 files of the two levels (GDS, abstract LEF,
Liberty and latency at SS and FF, routed netlist, SPEF for each corner, and
the constraints of both modes) into ``build/handoff`` from the ECO
databases, with ``manifest.sha256``, whose own SHA-256 is
``3c54d68cc126f8f7cfd61da21db8883881b76db6410d7f3aeda66a2a37663f60``. The
top's views were written one corner a session:

.. code-block:: text

   view sbl slow: mean register latency 271.7 ps
   view sbl fast: mean register latency 176.9 ps
   hand-off: 22 files in build/handoff, listed in build/handoff/manifest.sha256

The ECO partition's abstract equals the frozen one byte for byte. A one-off
comparison, whose script is not kept in the repository, found each level's
abstract equal to its routed DEF in outline and in the layer and shape of
all pins (535 at the top, 492 in the partition), and each Liberty file
holding the signal ports of its level and no others (533 and 490). The
layout pictures ``doc/layout_sbl.png`` and ``doc/layout_sbl_way.png`` come
from this build; the partition's is unchanged.

7. Not run or open
==================

* ``sbl_eco``: the sign-off's frozen check and the goals on the size of the
  change (tool rows in ``signoff/pending``); its release run fails on the
  same rows.
* The sign-off has not been run on the hand-off files themselves.
* The SRAM-based timing figures, the power and the IR drop are estimates
  (integration notes, section "Estimates").
