==============================================================================
Release 1.4: scan wire and hold buffers of the released layout
==============================================================================

1. Run
======

Release 1.4 is commit ``3525e78``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other from 17:14 UTC
(run ``release_1_4``):

.. code-block:: text

   make -k sbl_way-gds sbl_way-views sbl-gds      17:14 to 17:20 UTC, exit 0
   make -k eco-sources synth-sbl_way_eco \
        sbl_way_eco-gds sbl_way_eco-views sbl_eco-gds   17:20 UTC, exit 0
   make -k -j2 signoff SIGNOFF_JOBS=7             17:20 to 18:22 UTC, exit 0
   make -k -j3 release SIGNOFF_JOBS=5             18:22 to 19:41 UTC, exit 2 (section 2)
   make handoff                                   19:41 UTC, exit 0
   make sbl-picture sbl_way-picture               19:41 UTC, exit 0
   make handoff-check-self-test                   19:41 UTC, exit 0
   make hold-buffers-self-test                    19:41 UTC, exit 0

``make signoff`` ran the ECO's directed test (both testbenches at both
grades), ``signoff run --record`` on all eight configurations, the
equivalence proof of the ECO partition, and the own checks and flat timing
of the frozen and of the ECO build at both grades. ``make release`` ran
``signoff run --release`` on each configuration. The seed table was not run
again: the RTL, the testbench and the ECO patches are release 1.3's, and
``signoff lock`` compares the testbench with the locked copy.

The RTL, testbench, ECO patches, constraints, uncertainty, OCV, external
port budgets, the partition's minimum budgets, outlines, pins, pin order,
macro placement, power grid and the top's floorplan are release 1.3's. The
commits after release 1.3 change the layout flow (scan order, register
flavours, delay cells for the hold repair, a second hold repair on the
second global route; ``runs/release_1_4_trials.rst``), two scripts
(``scripts/wire_by_class.py --hpwl``, new ``scripts/port_hold_trace.tcl``),
run records and documents. The partition's LEF of this build equals release
1.3's byte for byte (``cmp``). The routed DEFs of both levels equal those of
the trial build (``t9`` and ``t10``) byte for byte.

2. Verdicts
===========

The runs with ``--record`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_1125: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

``make -k -j3 release SIGNOFF_JOBS=5`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``sbl_eco`` and ``sbl_eco_1125`` are open, and fail their release bars, on
the frozen check and the goals that rest on it alone: the frozen check was
tried again and stopped again with "frozen.start is the final layout itself"
(the sign-off's version 1.6d), since the top's DEF of the ECO build equals
the frozen one. Their rows in ``signoff/pending`` stay tool rows, and ``make
eco-top-frozen`` stands in (it passed in ``make signoff``).

``sbl_way``, ``sbl``, ``sbl_way_eco``, ``sbl_way_1125``, ``sbl_1125`` and
``sbl_way_eco_1125`` pass their release bars. ``make release`` exits 2 on
``sbl_eco`` and ``sbl_eco_1125``.

``make handoff`` built the 24 files, and the view check passed on both
levels (492 pins and 538 shapes in the partition, 535 and 667 at the top).
The manifest sum is
``36d0403143eb136f55125984eaeff0ceb148536fab5323138b61737dd6ae6d87`` (sum of
``manifest.sha256``). Against release 1.3's manifest the two abstracts
(LEF) are the same; the netlists, timing views, latency files, parasitics
and GDS follow the new layouts, and the hand-off constraints name the
registers that now stand at the mean clock arrival as their reference pins.
The top's latency files give 288.8 ps at SS and 188.3 ps at FF (300.3 and
195.1 ps in release 1.3). The self-tests of the hand-off check and of the
hold-buffer target failed on every spoiled input, as they must.

3. Targets
==========

========================================  ===============  ===============  =========
Target                                    Release 1.3      Release 1.4      Met
========================================  ===============  ===============  =========
top scan wire, at most 34,000 um          67,644 um        49,630 um        no
top hold buffers, at most 205             205              154              yes
partition hold buffers, at most 489       623              344              yes
partition scan wire, at most 13,304 um    13,304 um        11,890 um        yes
shift paths' hold buffers not raised,     49 top,          80 top,          no (top)
top and partition                         24 partition     13 partition
========================================  ===============  ===============  =========

- The top's scan wire misses its target in all three orders tried (trials
  ``t1``, ``t2`` and ``t3``). Its best figure is 48,842 um (trial ``t8``, on
  an earlier partition); the release has 49,630 um. The class counts whole
  nets that load a scan input, and each scan flop (``SDFHx1``, output
  ``QN`` only) drives its logic and the next scan input from one net: the
  half perimeter of the same nets without their scan inputs is 35,703 um at
  the tree stage of trial ``t3``, more than the target by itself. What the
  scan inputs add fell from 30,395 to about 14,800 um at the tree.
- Hold buffers on shift paths (a chain of hold buffers that ends only at
  scan inputs, counted on the routed databases) rose at the top from 49 to
  80, against the condition that the new order must not raise them; in the
  partition they fell from 24 to 13. At the top, 73 of the 80 sit on links
  between two clock leaves (19 of 49 in release 1.3). The top's tree now has
  401 clock leaves against 292, on the placement made without the chains,
  and the chains change leaf 399 times against 321; and the leaf path over
  the leaves' middles links neighbouring leaves whatever their clock
  arrival: with release 1.3's placement and tree, the new order alone gave
  67 (trial ``t2``). The top's hold buffers as a whole fell from 205 to 154.

4. Against release 1.3
======================

Hold buffers by source (``scripts/hold_trace.tcl``):

=======================  ========  ========  =========  =========
Source                   top 1.3   top 1.4   part. 1.3  part. 1.4
=======================  ========  ========  =========  =========
registers                21        74        97         2
logic                    182       60        1          72
input ports              2         20        525        270
total                    205       154       623        344
on shift paths           49        80        24         13
delay cells (HB*xp67)    0         112       0          340
=======================  ========  ========  =========  =========

In the partition the 270 port-sourced cells are one delay cell on each of
the 258 functional input bits, where release 1.3 had two ``BUFx2`` on most
bits, and 12 cells on the 8 scan inputs (one of them a ``BUFx2``). The 72
sourced by logic sit between the ``rd_data`` output inverters and the ports
(section 3 of ``runs/release_1_4_trials.rst`` gives their cause), and the
two behind registers follow ``rd_data[101]`` and ``c4_key[7]``. The layout
took 146 of the 193 registers that synthesis had put in LVT or SLVT back to
RVT, the 128 ``rd_data`` registers among them; at the top 45 of 75.

Routed wire by class (``scripts/wire_by_class.py``), in um:

==============  ============  ============  ============  ============
Class           part. 1.3     part. 1.4     top 1.3       top 1.4
==============  ============  ============  ============  ============
scan            13,304        11,890        67,644        49,630
clock           2,717         2,421         16,127        13,482
hold buffers    291           94            92            32
setup buffers   71,232        67,617        88,767        82,484
repair_design   1,074         55            5,363         5,770
ports           9,059         7,677         60,830        59,373
other           72,389        74,521        117,440       125,388
all             170,068       164,276       356,263       336,158
==============  ============  ============  ============  ============

Sign-off figures (``--record`` runs); setup at the slow corner, hold at the
fast one, both modes:

======================  ===================  ===================  =====================  ===========
Configuration           Setup 1.3 / 1.4      Hold 1.3 / 1.4       Power 1.3 / 1.4        IR 1.3/1.4
======================  ===================  ===================  =====================  ===========
``sbl_way``             +120.9 / +127.8 ps   +8.0 / +8.7 ps       59.62 / 59.57 mW       0.30/0.34%
``sbl_way_1125``        +68.9 / +75.8 ps     +8.0 / +8.7 ps       63.10 / 63.04 mW       0.32/0.35%
``sbl_way_eco``         +117.0 / +127.4 ps   +8.0 / +8.7 ps       59.62 / 59.57 mW       0.30/0.34%
``sbl_way_eco_1125``    +65.0 / +75.8 ps     +8.0 / +8.7 ps       63.10 / 63.04 mW       0.32/0.35%
``sbl``                 +104.6 / +68.1 ps    +7.9 / +7.6 ps       263.48 / 263.26 mW     2.13/2.12%
``sbl_1125``            +52.6 / +16.1 ps     +7.9 / +7.6 ps       278.82 / 278.60 mW     2.25/2.25%
``sbl_eco``             +104.6 / +68.1 ps    +7.9 / +7.6 ps       263.48 / 263.27 mW     2.13/2.12%
``sbl_eco_1125``        +52.6 / +16.1 ps     +7.9 / +7.6 ps       278.82 / 278.60 mW     2.25/2.25%
======================  ===================  ===================  =====================  ===========

Routed cells: 7,497 a partition (7,800) and 21,440 at the top (21,382);
cell area 1,156.2 and 3,886.4 um2 (1,180.4 and 3,884.7). Leakage 1.042 and
0.427 mW (1.041 and 0.429). Clock latency at the slow corner 255.4 and
324.6 ps (261.5 and 336.7), skew 10.9 and 21.6 ps (12.6 and 19.2), port
skew 5.9 and 9.6 ps (7.5 and 7.7).

Flat timing of both levels, frozen and with the ECO partition in all four
instances, both modes (worst of the modes; ``make flat-timing``):

====================  ==============  ==============  ==============  ==============
Build                 941 ps setup    941 ps hold     889 ps setup    889 ps hold
====================  ==============  ==============  ==============  ==============
frozen 1.3 / 1.4      +84.6 / +90.9   +8.4 / +8.8     +32.6 / +38.9   +8.4 / +8.8
ECO 1.3 / 1.4         +84.6 / +90.9   +8.4 / +8.8     +32.6 / +38.9   +8.4 / +8.8
====================  ==============  ==============  ==============  ==============

The own checks passed on both builds: floorplan, SLVT share (6.4% in the
partition, 6.0% at the top, 6.2% for the chip, against 4.7%, 6.1% and
5.3%; limit 32%), hold buffers (344 and 154), both scan shift runs (8
chains of 161 to 167 flops, and all 64 chains from the top's pins, 94 to
215), the four-state reset, the resets at their minimum length at both
grades, and the IR sums (2.46% at 941 ps and 2.60% at 889 ps, against
2.43% and 2.57%; limit 3.0%). The coverage, mutant and throughput figures
equal release 1.3's (99.643% of lines and 99.302% of branches at the top,
27 of 30 and 18 of 20 mutants, 560 lookups per 1000 cycles, 93.4 and 89.5
cycles between adds).

The ECO ran by its script on the new partition database: the spare
``spare_AND2x2_1``, 1.64 um from ``res_expired``'s data input, took the
patch (1.43 um in release 1.3), with four nets routed again by the script.
The frozen check of ``sbl_way_eco`` and ``sbl_way_eco_1125`` counted 0
cells added, removed, resized or moved and 5 nets rerouted (4 in release
1.3; the goal allows 6, since the router may move a neighbour's wire), and
the equivalence proof of the ECO netlist against the patched RTL passed. The
patched path has +104.5 ps setup and +59.0 ps hold in the ECO stage's own
timing (+61.1 and +60.9 ps in release 1.3).

5. Slacks that fell by more than 5 ps
=====================================

The top's worst paths by class (``scripts/path_classes.py`` on the
sign-off's endpoint tables of ``sbl_1125``, functional mode; setup at SS,
hold at FF), in ps:

=================  ============  ============  ==========  ==========  ==================================================
Class              setup 1.3     setup 1.4     hold 1.3    hold 1.4    Worst setup path of release 1.4
=================  ============  ============  ==========  ==========  ==================================================
top internal       +52.6         +53.5         +8.6        +8.1        ``u_learn.u_stash.g_entry[2].valid_q`` to
                                                                       ``u_learn.u_stash.order[0][2]``
into partitions    +474.6        +480.5        +36.5       +35.4       ``u_keybuild.g_access[3].wdata[107]`` to ``u_way3``
out of partitions  +269.5        +282.6        +21.8       +21.5       ``u_way3/rd_valid`` to a merge clock-gate enable
descriptor         +150.9        +169.7        +7.9        +7.6        ``desc_data[74]`` to ``u_keybuild.c0_data[74]``
verdict            +122.3        +128.2        +49.1       +54.1       ``u_reset.rst_core_n`` to ``vrd_valid``
learn              +69.2         +16.1         +12.7       +7.8        ``lrn_valid`` to ``u_lrn_queue.level_q[5]``
APB                +5,464.2      +5,465.1      +13.4       +17.7       ``apb_sel`` to the APB block's clock-gate enable
reset              +258.9        +244.4        +19.4       +12.4       ``rst_n`` to ``u_keybuild.c0_valid``
scan               +209.6        +242.0        +17.8       +11.0       ``u_learn.acc_wdata[37]`` to ``scan_out[40]``
port to port       +75.0         +74.2         +23.4       +23.4       ``rst_n`` to ``lrn_ready``
=================  ============  ============  ==========  ==========  ==================================================

At 941 ps every setup figure is 52 ps larger; the hold figures are the same.

Correction: the sentence above holds for the classes timed on ``clk`` only.
The APB class is timed on ``pclk``, whose period is the same at both grades,
and the shift mode runs at 100 MHz at both grades, so these read the same at
941 ps as at 889 ps (the README and the release history give both grades).

- Sign-off setup at the top, both grades, -36.5 ps (+104.6 to +68.1 ps at
  941 ps, +52.6 to +16.1 ps at 889 ps), and the learn class by 53.1 ps: the
  worst path is now ``lrn_valid`` to ``u_lrn_queue.level_q[5]``, an input
  with a 420 ps budget from the registers' mean arrival, where release 1.3's
  learn class was set by ``level_q[0]`` at +69.2 ps and its worst path was
  internal. Timed by the layout tool on each release's routed top with its
  own extraction at 889 ps, the path to ``level_q[5]`` reads +105.8 ps in
  release 1.3 and +16.3 ps here: its data path from the pin takes 310.4 ps
  against 232.8 ps, with ten cells behind the input buffer against eight and
  mostly RVT cells where release 1.3 had SLVT and LVT ones, and its capture
  clock arrives 14.5 ps earlier. The setup repair maps the cone anew on the
  new placement and stops at its 5 ps margin. Flat timing, which times
  register to register, improved (+32.6 to +38.9 ps at 889 ps).
- Reset setup, -14.5 ps: ``rst_n`` to ``u_keybuild.c0_valid``, the same
  path, on the new placement (+244.4 ps).
- Reset hold, -7.0 ps: ``rst_n`` to the reset synchronizer's register
  ``u_reset.rst_core_n`` now reads +12.4 ps, above the flow's 8 ps hold
  margin, to which the hold repair pads and no further.
- Scan hold, -6.8 ps: ``scan_in[42]`` to the first flop of its chain
  (``u_keybuild.cfg_lease_limit[21]``), +11.0 ps. The new order chose new
  first flops, and the hold repair pads each scan input's path to its
  margin.
- Learn hold fell 4.9 ps (+12.7 to +7.8 ps), within the 5 ps.
- Sign-off setup at the top in the shift mode, -96.6 ps (+655.0 to +558.4
  ps), and flat timing in the shift mode, -102.6 ps at the slow corner
  (+646.8 to +544.2 ps) and -48.3 ps at the fast one: the worst path is now
  the crossing from ``pclk``'s ``u_apb.req_word[1]`` to ``clk``'s
  ``u_regs.cmd_word[1]``, bounded at 889 ps without clock latency, which
  takes 266.5 ps with its 9.5 fF output net through one inverter; release
  1.3's worst was the crossing back (``u_regs.ack_rdata[5]`` to
  ``u_apb.apb_rdata[5]``).
- Sign-off setup in the partition in the shift mode, -21.3 ps (+6,773.7 to
  +6,752.4 ps): the path from chain 0's last flop to ``scan_out[0]``, whose
  last flop changed with the new order (``c5_bank[2]`` for ``c6_word[74]``).
- Flat timing's worst path across a partition's boundary, -23.3 ps at both
  grades (+354.6 to +331.3 ps at 941 ps): now ``u_way2/res_bank[0]`` to
  ``u_merge.g_result[2].bank[0]``, against ``u_way1/rd_data[81]`` to
  ``u_merge.g_result[1].data[81]``.

No other sign-off or flat slack fell by more than 5 ps. The sign-off hold
figures fell by 0.3 ps at the top (+7.6 ps) and rose in the partition
(+8.7 ps), and flat hold rose from +8.4 to +8.8 ps.

6. Pictures
===========

``doc/layout_sbl.png`` and ``doc/layout_sbl_way.png`` were drawn again from
this build's routed databases (``make sbl-picture sbl_way-picture``).

7. Not checked
==============

The sign-off was not run on the hand-off files. The typical-only SRAM views
make every figure through a memory an estimate. The seed table was not run
on this commit. The incremental global route of the route stage's second
hold repair prints no usage table, so its overflow is not measured; the
detailed route's violation count (0 at both levels) stands for it.
