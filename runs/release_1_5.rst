==============================================================================
Release 1.5: the bank clock lead at the top's SRAMs
==============================================================================

1. Run
======

Release 1.5 is commit ``06afd84``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other from 22:14 UTC
(run ``release_1_5``):

.. code-block:: text

   make -k sbl_way-gds sbl_way-views sbl-gds      22:14 to 22:20 UTC, exit 0
   make -k eco-sources synth-sbl_way_eco \
        sbl_way_eco-gds sbl_way_eco-views sbl_eco-gds   22:20 UTC, exit 0
   make -k -j2 signoff SIGNOFF_JOBS=7             22:20 to 23:21 UTC, exit 0
   make -k -j3 release SIGNOFF_JOBS=5             23:21 to 00:40 UTC, exit 2 (section 2)
   make handoff                                   00:40 to 00:41 UTC, exit 0
   make sbl-picture sbl_way-picture               00:41 UTC, exit 0
   make handoff-check-self-test                   00:41 UTC, exit 0
   make hold-buffers-self-test                    00:41 UTC, exit 0
   make sram-lead-self-test                       00:41 UTC, exit 0

``make signoff`` ran the ECO's directed test (both testbenches at both
grades), ``signoff run --record`` on all eight configurations, the
equivalence proof of the ECO partition, and the own checks and flat timing
of the frozen and of the ECO build at both grades. ``make release`` ran
``signoff run --release`` on each configuration. The seed table was not run
again: the RTL, the testbench and the ECO patches are release 1.4's, and
``signoff lock`` compares the testbench with the locked copy.

The RTL, testbench, ECO patches, constraints, uncertainty, OCV, margins,
port budgets, outlines, pins, pin order, macro placement, power grid and the
top's floorplan are release 1.4's. The commits between release 1.4 and
this one change the layout flow (the top's SRAM branch set on estimates from
the extraction rules with its delay cells at the default width; each SRAM's
lead reported at every stage; the route stage of both levels stops under
35 ps; run record "Bank clock lead at the top's SRAMs"), add a hook of the
layout tool in ``tools/``, and correct two run records;
``scripts/shift_path_holds.py``, a diagnosis that the build does not run,
came after it. The partition's routed DEFs, LEF and Liberty views equal release
1.4's byte for byte (``cmp``), so every partition figure is release 1.4's.
The top's routed DEFs equal those of trial ``t2`` byte for byte.

2. Verdicts
===========

The runs with ``--record`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_1125: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make -k -j3 release SIGNOFF_JOBS=5`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``sbl_eco`` and ``sbl_eco_1125`` are open, and fail their release bars, on
the frozen check and the goals that rest on it alone: the frozen check was
tried again and stopped again with "frozen.start is the final layout itself"
(the sign-off's version 1.6d), since the top's DEF of the ECO build equals
the frozen one. Their rows in ``signoff/pending`` stay tool rows, and ``make
eco-top-frozen`` stands in (it passed in ``make signoff``). ``sbl_way``,
``sbl``, ``sbl_way_eco``, ``sbl_way_1125``, ``sbl_1125`` and
``sbl_way_eco_1125`` pass their release bars; ``make release`` exits 2 on
``sbl_eco`` and ``sbl_eco_1125``.

Every own check passed in ``make signoff`` at both grades, frozen and with
the ECO partition: flat timing, both scan shift runs, the four-state reset
run, the resets at minimum length, the floorplan of both routed levels, the
SLVT share, the summed IR drops and the hold-buffer target (344 in the
partition, 133 at the top), and ``make eco-top-frozen``. The ECO's directed
test failed on the frozen RTL and passed on the patched RTL in both
testbenches, and the equivalence proof of the ECO netlist passed. The frozen
check of ``sbl_way_eco`` counted 0 cells added, removed, resized or moved
and 5 nets rerouted, as in release 1.4.

``make handoff`` built the 24 files, and the view check passed on both
levels (492 pins and 538 shapes in the partition, 535 and 667 at the top).
The manifest sum is
``09decd453f7b6b1a96f0b8c85d1041e61e616df420c28830ec683e0dbc29fde2`` (sum of
``manifest.sha256``). Against release 1.4's manifest the two abstracts
(LEF) and the partition's netlist, timing views, latency files, parasitics
and constraints are the same; the top's netlist, timing views, latency
files, parasitics, constraints and GDS follow the new top layout. The
partition's GDS has release 1.4's size and differs in 672 bytes, the first
in the library's date record; it was merged again from the same DEF, and
the bytes were not checked one by one to be dates. The top's latency files give 285.6 ps at SS and 186.4 ps at FF
(288.8 and 188.3 ps in release 1.4). The self-tests of the hand-off check,
of the hold-buffer target and of the SRAM lead check failed on every
spoiled input, as they must: the lead check, with its floor 1 ps above the
lead it measured on each routed database, failed at 49.3 ps in the
partition and at 49.7 ps at the top, and passed at 35 ps.

3. The lead on the routed layout
================================

Each SRAM's lead at the finish stage (``6_finish.log``), in ps:

==============================================  ==========  ==========
SRAM clock pin                                  FF          SS
==============================================  ==========  ==========
``u_vlan.u_sram`` ``clk``                       48.7        83.5
``u_lrn_queue.u_ram_hi`` ``rclk``               55.8        90.3
``u_lrn_queue.u_ram_hi`` ``wclk``               56.5        91.1
``u_lrn_queue.u_ram_lo`` ``rclk``               56.1        90.7
``u_lrn_queue.u_ram_lo`` ``wclk``               56.4        91.0
partition banks ``g_bank[0]`` to ``g_bank[7]``  48.4-52.3   116.6-120.6
==============================================  ==========  ==========

The top's tree stage foretold 47.5 ps at the VLAN table on estimates from
the extraction rules, and the route stage measured 48.7 ps on the extracted
wires; the route stage's check passed at both levels (worst 48.7 ps at the
top and 48.3 ps in the partition, against 35 ps). At the VLAN table the SRAM
clock arrives at 144.0 ps and its first register, ``u_keybuild.c0_data[34]``,
at 192.7 ps (FF). Four delay cells stand in the SRAM branch against six in
release 1.4. The hold buffers on the SRAMs' input paths are 0, 0 and 1 (VLAN
table, learn queue high and low half), as in release 1.4. The stage table
and the trials are in the run record "Bank clock lead at the top's SRAMs".

4. Against release 1.4
======================

At 941 ps unless 889 ps is named; hold buffers by
``scripts/cell_breakdown.py``, those on shift paths by
``scripts/shift_path_holds.py``, wire by class by
``scripts/wire_by_class.py``, all on the two release builds.

=============================================  ====================  ====================
Figure                                         Release 1.4           Release 1.5
=============================================  ====================  ====================
Bank clock lead at FF, top, partition          31.7, 48.4 ps         48.7, 48.4 ps
Sign-off setup (SS), partition, top            +127.8, +68.1 ps      +127.8, +92.3 ps
Sign-off setup (SS) at 889 ps                  +75.8, +16.1 ps       +75.8, +40.3 ps
Sign-off hold (FF), partition, top             +8.7, +7.6 ps         +8.7, +6.6 ps
Flat setup (SS) and hold (FF), 941 ps          +90.9, +8.8 ps        +82.1, +9.4 ps
Flat setup (SS) and hold (FF), 889 ps          +38.9, +8.8 ps        +30.1, +9.4 ps
Port registers from their mean, SS and FF      11.6, 11.7 ps         12.9, 11.3 ps
Partition offset at SS and FF (finish stage)   +6.0, -4.3 ps         +7.5, -2.9 ps
Hold buffers, partition, top                   344, 154              344, 133
Hold buffers on shift paths, top, partition    80, 13                84, 13
Scan wire, partition, top                      11,890, 49,630 um     11,890, 49,803 um
Routed wire, partition, top                    164,276, 336,158 um   164,276, 334,086 um
Routed cells, partition, top                   7,497, 21,440         7,497, 21,291
SLVT share, partition, top, chip               6.4, 6.0, 6.2%        6.4, 7.1, 6.7%
Power, partition, chip (estimate)              59.57, 263.26 mW      59.57, 263.26 mW
Power at 889 ps (estimate)                     63.04, 278.60 mW      63.04, 278.59 mW
Static IR drop summed, 941 and 889 ps          2.46, 2.60%           2.46, 2.60%
Utilization; channels                          56.2%; 11.96 um       56.2%; 11.96 um
Scan chains, partition, top (flops)            161-167, 94-215       161-167, 94-215
ECO: cells changed, nets rerouted              0, 5                  0, 5
=============================================  ====================  ====================

Four figures are worse than release 1.4's, against the condition that they
hold:

- Hold buffers on shift paths at the top, 80 to 84. The chains' order and
  the tree stage's hold buffers (72, 40 of them on shift paths) are release
  1.4's; the route stage's hold repairs added 43 on shift paths against 39.
  Of the 77 scan inputs that these chains end at, 71 are among release
  1.4's 78.
- Top scan wire, 49,630 to 49,803 um (+0.35%), on the same chains and order:
  the router took other detours on the new global route.
- SLVT share at the top, 6.0 to 7.1% (chip 6.2 to 6.7%, limit 32%). At the
  tree stage the top holds 1,617 LVT and 1,550 SLVT cells against 1,659 and
  1,537; the route stage's setup repair then resized 2,883 gates and
  inserted 96 buffers, where release 1.4's resized 2,466 and inserted 203,
  and left 1,770 LVT and 1,508 SLVT cells against 1,351 and 1,276. The cone
  into the SRAMs' inputs holds 10 SLVT and 9 LVT cells against 6 and 9, so
  the change is not on the paths that the lead made shorter.
- Flat setup, -8.8 ps at both grades, and sign-off setup of the top's
  internal class (section 5).

No fix for the first three was tried in this release.

5. Slacks that fell by more than 5 ps
=====================================

Worst slack by path class at the top (``scripts/path_classes.py`` on the
sign-off's endpoint tables of ``sbl_1125``, functional mode; setup at SS,
hold at FF), in ps:

=================  ============  ============  ==========  ==========
Class              setup 1.4     setup 1.5     hold 1.4    hold 1.5
=================  ============  ============  ==========  ==========
top internal       +53.5         +40.3         +8.1        +9.0
into partitions    +480.5        +478.3        +35.4       +29.9
out of partitions  +282.6        +284.8        +21.5       +22.2
descriptor         +169.7        +143.6        +7.6        +6.6
verdict            +128.2        +136.3        +54.1       +53.8
learn              +16.1         +56.4         +7.8        +11.4
APB                +5,465.1      +5,466.9      +17.7       +17.4
reset              +244.4        +256.7        +12.4       +12.0
scan               +242.0        +253.0        +11.0       +13.7
port to port       +74.2         +74.4         +23.4       +23.4
=================  ============  ============  ==========  ==========

The classes timed on ``clk`` read 52 ps more setup at 941 ps; APB and the
shift mode read the same at both grades. In the shift mode the top's worst
setup is +556.5 ps (+558.4 ps in release 1.4).

- Top internal setup, -13.2 ps (+40.3 ps, both grades alike), and flat
  setup, -8.8 ps (+30.1 ps at 889 ps): the worst path is now
  ``u_learn.u_stash.g_entry[0].stamp_q[0]`` to
  ``u_learn.u_stash.order[6][1]`` in the sign-off and to ``order[1][0]`` in
  flat timing, the stash's order logic, where release 1.4's was
  ``g_entry[2].valid_q`` to ``order[0][2]``. Timed by the layout tool on
  both routed tops at 889 ps, the path from ``stamp_q[0]`` to
  ``order[6][1]`` arrives 26.2 ps later (1,116.8 against 1,090.6 ps): the
  repairs of the tree and route stages built its cone with other cells
  (``OR4x1`` for ``OR4x2``, ``AO32x1`` and ``AO221x1`` in LVT), and the
  setup repair stops once a path clears its 5 ps margin. Release 1.4's worst
  path reads +80.2 ps in this layout.
- Descriptor setup, -26.1 ps (+143.6 ps): ``desc_data[3]`` to
  ``u_keybuild.c0_data[3]``, whose input buffer now drives two weak
  inverters (``INVx1``, ``INVx2``, 184 ps at SS) where release 1.4 had one
  ``BUFx3`` (116 ps); the route stage's repairs chose them on the new global
  route, and the path keeps 143.6 ps of its 330 ps budget's slack.
- Into-partition hold, -5.5 ps (+29.9 ps): ``u_keybuild.g_access[2].row[1]``
  to ``u_way2/acc_row[1]``, the same path. The launching register is clocked
  1.4 ps earlier, and the partition's clock pin 0.8 ps later with 0.4 ps
  less common path (the top's registers moved 2.5 ps earlier at FF against
  the partition pins, partition offset -4.3 to -2.9 ps); the data path is
  unchanged.
- Learn setup rose by 40.3 ps and the sign-off's worst top setup by 24.2 ps
  at both grades: the learn class's worst path is now ``lrn_valid`` to
  ``u_lrn_queue.ready_q`` at +56.4 ps, where release 1.4's was ``lrn_valid``
  to ``u_lrn_queue.level_q[5]`` at +16.1 ps.

No other sign-off or flat slack fell by more than 5 ps. The partition's
figures are release 1.4's.

6. Pictures
===========

``doc/layout_sbl.png`` and ``doc/layout_sbl_way.png`` were drawn again from
this build's routed databases (``make sbl-picture sbl_way-picture``).

7. Not checked
==============

The sign-off was not run on the hand-off files. The typical-only SRAM views
make every figure through a memory an estimate, the leads among them. The
seed table was not run on this commit.
