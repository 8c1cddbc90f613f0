=====================================================
Release 1.4 trials: scan order and hold-buffer causes
=====================================================

1. Runs
=======

Each trial ran the layout stages whose inputs had changed, with 8 threads,
in one build folder that started as a copy of run ``release_1_3``'s build.
The scan order was judged at the tree stage with ``scripts/wire_by_class.py
--hpwl`` (half perimeter of the placed nets, release 1.3: 67,894 um at the
top, 12,033 um in the partition, against 67,644 and 13,304 um routed) and
the hold buffers with ``scripts/hold_trace.tcl``; only trials that held up
there were routed. Until trial ``t4`` the top read release 1.3's partition
views. The baseline is ``runs/release_1_4_baseline.rst``.

==========  ========================================================================
Trial       Change (each on top of the ones above it, except where said)
==========  ========================================================================
``t1``      tree stage: each chain's leaves ordered as a path from its scan input to
            its scan output (nearest-neighbour walk and 2-opt over the leaves'
            middles), each leaf's flops as a path from the chain's entry to the flop
            nearest to the next leaf (nearest-neighbour walk and 2-opt, Manhattan)
``t2``      as ``t1``, but a link inside a leaf priced by the distance from the next
            flop to the nearest pin that the first flop's output already reaches,
            walk by that price and single flops moved to their best place
``t3``      ``t2``, with the chains taken apart for the timing-driven placement and
            stitched by location again after it (the first stitch, before the pins
            are placed, stays)
``t4``      ``t3``, with registers in LVT or SLVT put back in RVT after the tree
            where their setup slack stays at 50 ps or more, and the platform's delay
            cells ``HB1xp67`` to ``HB4xp67`` free for the hold repair
``t5``      ``t4``, with the delay cells free for the setup repair too, and a port
            whose one load is a delay cell taken as buffered (no input buffer added)
``t6``      ``t5`` without the delay cells in the setup repair
``t7``      ``t5`` in the partition, ``t6`` at the top (a level setting)
``t8``      ``t7``, with the route stage's hold repair run again, incrementally, on
            the second global route where that route leaves an end under the hold
            margin (top only, on ``t7``'s partition)
``t9``      ``t8`` in the partition; ``t10`` the top on ``t9``'s partition
``t11``     after the release run: ``t10`` with each chain's leaves ordered by a
            price of distance plus 2 um for each ps by which a leaf's mean clock
            arrival (late, slow corner, read after the tree) lies after the one
            before it; the top only, on ``t9``'s partition; not adopted
==========  ========================================================================

2. Scan order at the top
========================

Scan class at the top, in um (tree stage by half perimeter; routed by
``scripts/wire_by_class.py`` on the finish stage):

==========  ==============  ==============  ================  ============
Trial       tree, scan      tree, logic     routed, scan      hold buffers
                            part (no SI)                      (routed)
==========  ==============  ==============  ================  ============
1.3         67,894          37,499          67,644            205
``t1``      53,680          37,873          not routed        not routed
``t2``      54,140          37,631          53,295            173
``t3``      50,649          35,703          49,557            173
``t4``      see section 4                   49,575            205
``t8``      see section 4                   48,842            105
``t10``     see section 4                   49,630            154
==========  ==============  ==============  ================  ============

- ``t1`` and ``t2`` cut what the scan inputs add (30,395 um at release 1.3)
  to 15,807 and 16,509 um at the tree; the flops' own logic on the same nets
  stayed at 37,499 to 37,873 um. ``t2`` was kept: the two orders are
  within 1% of each other, and ``t2``'s price follows the router, which
  joins a scan input to the net's nearest point.
- ``t3`` took 1,800 um more off the logic's part, since the placer no longer
  pulled each flop towards neighbours of a chain order that the tree stage
  replaces. The top's pins did not move (the pins section of the placement
  DEF differs from release 1.3's only in the names of the scan outputs'
  nets).
- The chains change clock leaf 275 times at the top in ``t5`` against 321
  in release 1.3 (292 leaves); in ``t10`` the top's tree has 401 leaves and
  the chains change leaf 399 times.
- The three orders miss the 34,000 um target, and no order can meet it: the
  logic's part of these nets alone is 35,703 um at the tree in the best
  trial.

3. Hold buffers of the partition
================================

==========  =====  ===========  ==========  =====  =============  ===========
Trial       hold   from ports   from regs.  logic  scan (um)      registers
                                                                  L / SL
==========  =====  ===========  ==========  =====  =============  ===========
1.3         623    525          97          1      13,304         158 / 35
``t3``      566    513          53          0      10,349 (tree)  158 / 35
``t4``      340    1            9           330    11,067         11 / 26
``t5``      346    270          2           74     11,894         20 / 27
==========  =====  ===========  ==========  =====  =============  ===========

(``t3`` at the tree stage, the others routed.)

- ``t3``'s partition had only the relaxation of the register flavours: 156
  of the 193 LVT and SLVT registers went back to RVT, the 128 ``rd_data``
  registers among them, and the buffers behind registers fell from 97 to 53.
  The rest stand on the ``rd_data`` output paths, whose fast-corner slack
  sits at the 8 ps margin: with the hold buffers removed and the placement
  estimate, 54 of the 128 outputs read under 8 ps in ``t5`` (mean +9.0 ps)
  and 6 in release 1.1 (mean +19.5 ps). The output budgets count from a
  reference register at the registers' mean arrival, which the constraints'
  helper picks. In release 1.1 that was an ``rd_data`` register
  (``rd_data[108]``), whose clock path the output registers share, with
  17.0 ps of common-path credit on ``rd_data[14]``'s path; in ``t5`` it is
  a bank register (``c4_bank[0]``), with 11.6 ps.
- ``t4`` with the delay cells: one cell a chain (``HB2xp67`` on most input
  bits). The buffers were counted as sourced by logic because the route
  stage then put an input buffer ahead of every delay cell: its rule took
  only ``BUF*`` cells as buffers. ``t5`` mended the rule; the input buffers
  went and the count stayed (346).
- The partition's LEF equals release 1.3's byte for byte in ``t4``, ``t5``
  and ``t9``.
- ``t9``'s second global route left the partition at +7.3 ps of hold, under
  the 8 ps margin, so its route stage repaired hold once more (5 cells).

4. The top with the delay cells
===============================

``t4`` routed clean with 205 hold buffers at the top: 45 ``BUFx2`` in
chains of three on 15 ``desc_data`` inputs came from the setup repair, whose
moves also mend the hold misses they cause, while the delay cells were free
for the hold repair only. ``t5`` freed them for the setup repair too. The
setup repair then used them as buffers (272 of its ``rebuffer`` cells at
the top's tree stage), and the top's detailed route did not converge: it
swung between 3 and 5 violations on the ``M6`` landings of two north pins
(``apb_rdata[21]`` and ``[31]``, driven from the bar 190 um away) for over
ten minutes and was stopped. ``t6`` takes the delay cells out of the setup
repair again.

5. The layout taken to the release
==================================

``t9`` in the partition and ``t10`` at the top, from the same flow, are the
layout that goes to the release run. The flow's own figures at the finish
stage (layout tool's extraction, 889 ps constraints):

====================  ==============  ==============  ==============  ==============
Figure                partition 1.3   partition t9    top 1.3         top t10
====================  ==============  ==============  ==============  ==============
cells                 7,800           7,497           21,382          21,440
hold buffers          623             344             205             154
scan wire (um)        13,304          11,890          67,644          49,630
all routed wire (um)  170,068         164,276         356,263         336,158
setup slack (ps)      +33.3           +30.5           +22.3           +16.3
hold slack (ps)       +8.4            +8.4            +8.3            +8.2
detailed route        clean           clean           clean           clean
====================  ==============  ==============  ==============  ==============

Before the release run, ``signoff run --only slack,electrical,clocks`` on
this layout at 889 ps passed at both levels: setup +75.8 ps and hold +8.7 ps
in the partition (``sbl_way_1125``), setup +16.1 ps and hold +7.7 ps at the
top (``sbl_1125``, against +52.6 and +7.9 ps in release 1.3), and
``make flat-timing-grade`` at 889 ps passed with +38.9 ps setup and +8.8 ps
hold (+32.6 and +8.4 ps in release 1.3).

The top's worst setup path at 889 ps is now ``lrn_valid`` to
``u_lrn_queue.level_q[5]``, an input with a 420 ps budget. Timed by the
layout tool on each release's routed top with its own extraction, it reads
+105.8 ps in release 1.3 and +16.3 ps here: its data path from the input
pin takes 310.4 ps against 232.8 ps, with ten cells behind the input buffer
against eight and mostly RVT cells where release 1.3's had SLVT and LVT ones
(the setup repair maps the cone anew on the new placement and stops at its
5 ps margin), and its capture clock arrives 14.5 ps earlier. Release 1.3's
worst path, ``u_learn.u_stash.g_entry[3].stamp_q[0]`` to
``u_learn.aged_pending[3]``, was internal.

The top's scan wire misses its 34,000 um target in all three orders tried
(``t1``, ``t2`` and ``t3``, section 2); the sign-off figures of this layout are
in ``runs/release_1_4.rst``.

6. After the release run: shift paths at the top
================================================

Release 1.4's top holds 80 hold buffers on shift paths (a chain of hold
buffers that ends only at scan inputs) against 49 in release 1.3, 73 of them
on links between two clock leaves. On such a link in the release build,
``u_keybuild.c1_tag[12]`` to ``u_learn.u_search.tag_index[1][0]``, the
capture clock arrives 38.8 ps after the launch clock at the fast corner
(12.9 ps of it credited back as common path), and one ``BUFx4`` of 20.4 ps
gives +14.4 ps. Trial ``t11`` priced each link between leaves by their mean
arrival, so that a chain would rather step to an earlier-clocked leaf. Its
routed top has 84 hold buffers on shift paths (74 between leaves) and 194
in all, with 49,512 um of scan wire and the detailed route clean; the
setup slack of the flow rose from +16.3 to +20.8 ps. The price on a leaf's
mean arrival did not lower the count, and the trial was not adopted. A
price on the arrival of the very flops at each end of a link, or slices cut
along the clock tree's branches rather than by location, were not tried.
