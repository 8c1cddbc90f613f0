==================================================================
Release 1.1: one make signoff, the release bars and the hand-off
==================================================================

1. Run
======

Release 1.1 is commit ``cfc5f6d``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other, each with 8
threads a session, from commit ``cfc5f6d``:

.. code-block:: text

   make -k signoff                    23:24 to 00:37 UTC, exit 0
   make -k release                    00:37 to 01:35 UTC, exit 2 (sbl_eco, see section 2)
   make handoff                       00:58 UTC, beside the release runs, exit 0
   make handoff                       01:35 UTC, again in sequence, nothing to rebuild, exit 0
   make sbl-picture sbl_way-picture   01:35 UTC, exit 0
   make handoff-check-self-test       01:35 UTC, exit 0
   make hold-buffers-self-test        01:35 UTC, exit 0

``make signoff`` synthesized and laid out both levels to GDS, ran
``signoff run --record`` on ``sbl_way`` and ``sbl``, the own checks (the new
hold buffer target among them) and flat timing, then applied the patches in
``eco/`` to a copy of the sources, ran the ECO's directed test, synthesized
the patched partition, ran the metal-only ECO stage on the recovered
partition's routed database, wrote the ECO views and the top's GDS with the
ECO partition, ran ``signoff run --record`` on ``sbl_way_eco`` and
``sbl_eco``, the equivalence proof of the ECO netlist against the patched
RTL, the own checks on the ECO layouts and flat timing with the ECO
partition in all four instances. The recorded figures replaced those of
release 1.0 in ``runs/signoff.csv``. The testbench equals the locked one
(``signoff lock``), and the RTL and the ECO patches are those of release 1.0.

An earlier clean run on commit ``9a61da6`` passed the sign-off of both levels
but left one partition bank clocked only 15.7 ps ahead of its registers at
FF. It was stopped, and this run started again from an empty build folder on
the commit with the fix (``runs/hold_recovery_trials.rst``).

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
there on the same two checks as in its recorded run.

``sbl_eco`` is open on the same two checks as in release 1.0, and only on
those. The frozen check stops with "frozen.start is the final layout itself"
(sign-off version 1.6d), because the ECO leaves the top's database as signed
off, and four of its goals rest on that check's figures (cells_added,
cells_removed, cells_resized, nets_rerouted: "this run measured no figure").
Its other goals, the new ``power_mw`` goal among them (263.45 mW, at most
264), passed. Both stand in ``signoff/pending`` as tool rows, and
``make eco-top-frozen`` stands in and passed:

.. code-block:: text

   database: build/sbl_eco/final.def against build/sbl/final.def: equal
   GDS: 268 cells compared outside sbl_way, 0 differ
   ECO TOP FROZEN PASS

3. Before and after
===================

Release 1.0's figures are those of run ``release_1_0_r2`` (commit
``358b258``), and the cells are counted on each release build by
``scripts/cell_breakdown.py``. Power is the sign-off's figure with the
workload's activity, and it rests on the macros' stated power (estimate).

==================================  ==============  ==============  ==================
Figure                              Release 1.0     Release 1.1     Target of 1.1
==================================  ==============  ==============  ==================
Hold buffers, partition             1,570           489             at most 785
Hold buffers, top                   4,301           359             at most 2,150
Hold buffers, chip (top + 4)        10,581          2,315
``repair_design`` buffers, top      3,728           81
Setup buffers, partition, top       1,120, 2,057    1,186, 2,781
Port buffers, partition, top        9, 95           75, 301
Routed cells, partition             8,648           7,663           under 8,648
Routed cells, top                   28,489          21,761          under 28,489
Routed cells, chip                  63,081          52,413
Cell area, partition (um2)          1,264.6         1,171.5
Cell area, top (um2)                4,478.3         3,899.3
Power, partition                    59.72 mW        59.61 mW        under 59.72 mW
Power, top with its partitions      264.00 mW       263.45 mW       under 264.00 mW
Wire length, partition              166,123 um      167,984 um
Wire length, top                    332,283 um      356,798 um
Setup, sign-off, SS: partition      +81.3 ps        +82.6 ps        at least 0
Setup, sign-off, SS: top            +49.5 ps        +42.9 ps        at least 0
Hold, sign-off, FF: partition       +11.1 ps        +9.7 ps         at least 0
Hold, sign-off, FF: top             +13.8 ps        +8.8 ps         at least 0
Flat setup (SS), hold (FF)          +15.8, +11.3    +6.2, +5.9      at least 0
Port registers from their mean      11.6, 9.5 ps    9.6, 12.4 ps    at most 30 ps
Static IR drop, summed (estimate)   2.46%           2.42%           at most 3%
SLVT share: partition, top, chip    5.5, 7.1, 6.2%  4.1, 9.3, 6.3%  at most 32%
Bank clock lead at FF (estimate)    42.0 to 45.6    38.8 to 50.6    at least 35 ps
SRAM clock lead at the top, FF      35.3 ps         43.3 ps         at least 35 ps
==================================  ==============  ==============  ==================

The chip's 2,315 hold buffers are 22% of release 1.0's 10,581, and its
routed cells fell by 10,668 (17%). Power fell by 0.11 mW a partition and
0.55 mW at the top, since nearly all of it is the SRAMs' stated power. The
wire grew by 1.1% in the partition and 7.4% at the top, and the top's setup
buffers, which timing-driven placement keeps, rose by 724. The cause of the
longer wire was not traced. The chains stitched by clock leaf, whose links
can be longer than those stitched by location alone, are one candidate. The flat
setup slack fell to +6.2 ps on the port-to-port path from ``rst_n`` to
``lrn_ready`` (Burdock-SBL integration notes, section "Reset to
``lrn_ready``"), and the worst flat hold
path is a top input (``lrn_data[117]``, +5.9 ps).

4. The ECO
==========

The ECO stage (``flow/eco_static.tcl``) ran again, unchanged, on the
recovered partition's routed database. It queried the spare cells beside
``res_match`` and took the same AND2 as in release 1.0:

.. code-block:: text

   eco: spare_AND2x2_0   Y to res_expired/D  26.59 um, B to c6_word[99]/QN  26.99 um, A to _11972_/Y  27.02 um
   eco: spare_AND2x2_1   Y to res_expired/D  31.94 um, B to c6_word[99]/QN  21.65 um, A to _11972_/Y  32.37 um
   eco: spare_AND2x2_0 chosen, 80.60 um of new connections
   eco: nets to route again: _07292_, _00284_, res_expired_next, spare_AND2x2_0_low
   eco: slow setup at res_expired$_DFF_P_/D: worst 56.9 ps, from c6_word[99]$_DFF_P_ through spare_AND2x2_0/B 618.0 ps
   eco: fast hold at res_expired$_DFF_P_/D: worst 79.4 ps, from c6_word[99]$_DFF_P_ through spare_AND2x2_0/B 79.4 ps

The frozen check of ``sbl_way_eco`` compared its final layout with the
recovered ``build/sbl_way/final.def``. Its figures, which the goals bound,
are these.

==============  =====  =====  ==================================================
Figure          Value  Goal   Per chip (four instances)
==============  =====  =====  ==================================================
cells_added     0      0      0
cells_removed   0      0      0
cells_resized   0      0      0
cells_moved     0      --     0
nets_rerouted   4      <= 6   16
==============  =====  =====  ==================================================

One spare cell is connected in each partition, 4 for the chip, and the top's
own database is unchanged (``make eco-top-frozen``). The ECO partition signs
off with +65.5 ps setup (SS), +9.7 ps hold (FF) and 59.61 mW. Its routed netlist was proved equal to the patched RTL
(``make eq-sbl_way_eco``: EQUIVALENT, exit 0, with ``scan_en`` held at 0),
and the sign-off's equiv and rtl checks of ``sbl_way_eco`` passed. The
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

Every own check passed on the frozen layouts and again on the ECO layouts:

================================  ==========================================  ==========================================
Check                             Frozen                                      ECO
================================  ==========================================  ==========================================
``floorplan-routed``              PASS, utilization 56.2%, arms 11.96 um      PASS, the same
``slvt-share``                    4.1% partition, 9.3% top, 6.3% of 52,413    the same
``ir-sum``                        0.29% + 2.13% = 2.42% of 3%                 the same
``hold-buffers``                  489 of 785, 359 of 2,150                    489 of 785 (partition only)
``scan-shift``                    8 chains of 161 to 167, 0 wrong bits        the same
``scan-shift-top``                64 chains of 94 to 215, 0 wrong bits        the same
``reset-4state``                  PASS                                        PASS, patched RTL
``eco-top-frozen``                --                                          PASS
================================  ==========================================  ==========================================

The hold buffer target's self-test failed it on both bad inputs at each
level:

.. code-block:: text

   self-test, limit one under the count: FAIL hold buffers of sbl_way: 489, over the target of 488
   self-test, 297 hold buffers added to 6_finish: FAIL hold buffers of sbl_way: 786, over the target of 785
   self-test, limit one under the count: FAIL hold buffers of sbl: 359, over the target of 358
   self-test, 1792 hold buffers added to 6_finish: FAIL hold buffers of sbl: 2151, over the target of 2150
   PASS self-test: the hold buffer target fails on both bad inputs

The chains are stitched again by clock leaf at the tree stage, whose log
is now the stitch report that the scan shift checks read. Flat timing of
both levels (``make flat-timing``, ``make flat-timing-eco``), extracted, both
modes, in ps:

.. code-block:: text

   frozen partition in all four instances
   mode   corner  setup  hold  cross setup  cross hold  way setup  way hold  port skew  result
   func   slow      6.2  19.1        312.1        64.5       51.0      29.7        9.6  pass
   func   fast     74.3   5.9        647.2        17.7      469.1      10.2       12.4  pass
   shift  slow    659.4  19.1       9371.1        64.5     7470.4      29.7        9.6  pass
   shift  fast    810.6   5.9       9706.2        17.7     7728.1      10.2       12.4  pass

   ECO partition in all four instances
   func   slow      6.3  19.1        312.0        64.6       51.0      29.7        9.6  pass
   func   fast     74.9   6.3        647.2        17.7      469.4      10.2       12.4  pass
   shift  slow    659.4  19.1       9371.0        64.6     7470.4      29.7        9.6  pass
   shift  fast    810.6   6.3       9706.2        17.7     7728.4      10.2       12.4  pass

The worst flat setup path is the port-to-port path from ``rst_n`` to
``lrn_ready``, and the worst flat hold path runs from the input
``lrn_data[117]`` to the learn queue's input register. The paths across the
partitions' boundaries keep at least +17.7 ps of hold at FF, which proves the
derived minimum budgets on this layout in both modes.

6. Hand-off
===========

``make handoff`` built the 22 files of the two levels into
``build/handoff`` from the ECO databases, with ``manifest.sha256``, whose own
SHA-256 is
``ab90ea46435c587fddec6659bacbc07db71c0de10e0a4780e07b077fbdcd34af``, and
then ran the new view check (``make handoff-check``):

.. code-block:: text

   view sbl slow: mean register latency 297.3 ps
   view sbl fast: mean register latency 193.0 ps
   hand-off: 22 files in build/handoff, listed in build/handoff/manifest.sha256
   ok   sbl_way.lef: SIZE 176 x 129.33 um, ORIGIN 0 0 (default); 492 pins and 538 DEF shapes compared; differing: 0 outline, ...
   ok   sbl_way_slow.lib: cell sbl_way, 490 signal pins compared (12 buses), pg_pin VDD VSS; differing: 0 only in Liberty, ...
   ok   sbl.lef: SIZE 364 x 306.66 um, ORIGIN 0 0 (default); 535 pins and 667 DEF shapes compared; differing: 0 outline, ...
   ok   sbl_slow.lib: cell sbl, 533 signal pins compared (9 buses), pg_pin VDD VSS; differing: 0 only in Liberty, ...
   PASS

Its self-test failed the check on each of five spoiled copies, as it should:

.. code-block:: text

   case (a) sbl_way/sbl_way.lef, rectangle of pin acc_bank[0] moved by 0.048 um: check FAIL, FAIL as it should (1 shapes)
   case (b) sbl/sbl.lef, SIZE width 364 to 364.054: check FAIL, FAIL as it should (1 outline)
   case (c) sbl_way/sbl_way_fast.lib, pin acc_done removed: check FAIL, FAIL as it should (1 only in DEF)
   case (d) sbl/sbl_slow.lib, direction of pin apb_enable input to output: check FAIL, FAIL as it should (1 direction)
   case (e) sbl_way/sbl_way_slow.lib, cut short at line 15914 of 33411: check FAIL, FAIL as it should (...)
   PASS self-test

The ECO partition's abstract equals the frozen one byte for byte. The
layout pictures ``doc/layout_sbl.png`` and ``doc/layout_sbl_way.png`` come
from this build.

7. Not run or open
==================

* ``sbl_eco``: the sign-off's frozen check and the goals on the size of the
  change (tool rows in ``signoff/pending``); its release run fails on the
  same rows.
* The hold buffer target is counted by the project's own script on the
  names that the layout tool gives its cells (``hold`` and a number), as in
  release 1.0's breakdown; the sign-off itself does not count them.
* Timing margins are smaller than in release 1.0 (flat +6.2 ps setup and
  +5.9 ps hold, sign-off hold +9.7 ps and +8.8 ps), and the wire is longer;
  the cause of the longer wire was not traced.
* The placement of the partition's read path for the western banks was not
  tried (``runs/hold_recovery_diagnosis.rst``).
* The partition's minimum budgets rest on release 1.0's flat timing; a later
  top layout must be checked by flat timing again.
* The stage-check test of the floorplan (``make floorplan-check`` in CI)
  still edited the old form of the partition's output budgets at commit
  ``cfc5f6d``, so its unconstrained-output case failed there. The test was
  fixed in commit ``08f442e``, which changes no input of the build.
* The hand-off files were compared with the layouts, but the sign-off was
  not run on them.
