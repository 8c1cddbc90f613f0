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
  in release 1.3.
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
  sits at the 8 ps margin (mean +9.0 ps before repair in ``t5``, +19.5 ps
  in release 1.1): release 1.1's constraints took an ``rd_data`` register
  as the mean's reference pin, whose clock path the output registers share
  (17.0 ps of common-path credit), and the later builds a bank register
  (11.6 ps).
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

The top's scan wire misses its 34,000 um target in all three orders tried
(``t1``, ``t2`` and ``t3``, section 2); the sign-off figures of this layout are
in ``runs/release_1_4.rst``.
