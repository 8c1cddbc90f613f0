==================================================
The top with a sized last delay buffer, signed off
==================================================

1. Run
======

The top was built from synthesis to GDS on commit ``73615d3`` with 8 threads,
on the routed partition of run ``sbl_way_own_testbench``. Only the clock
tree's balance changed from run ``sbl_grid_eco``.

2. Cause and fix
================

The tree balances the partitions' registers against the top's by delay
buffers at the head of the register tree or of the partition branch, one
BUFx6f at a time, about 38 ps at the slow corner. In run ``sbl_grid_eco`` the
last step left the partitions' registers 19.1 ps late at the slow corner and
2.1 ps at the fast one. After routing, hold came in under the 8 ps margin,
the repair on the routed database added 1,481 buffers, and its routing moved
part of the clock trunk, so that the partitions' pins came 11.6 ps later. In
flat timing the partitions' port registers stood 44 ps after the top's at the
slow corner, and within 27.7 ps of their group's mean against 30.

The last delay buffer is now tried in six sizes. Their offsets at the tree,
slow and fast, are listed below, and the smallest sum stays.

================  ============  ============
Last buffer       Slow          Fast
================  ============  ============
none              -19.3 ps      -18.8 ps
BUFx4f            +30.7 ps      +8.0 ps
BUFx6f            +19.1 ps      +2.1 ps
BUFx8             +23.1 ps      +5.6 ps
BUFx12f (kept)    +8.3 ps       -2.4 ps
BUFx16f           +9.1 ps       -1.2 ps
BUFx24            +12.6 ps      +1.7 ps
================  ============  ============

3. Results
==========

The routed top met the 8 ps hold margin in the flow, so the repair stage
added no cell and left the trunk alone. ``signoff run signoff/sbl.toml -j 8
--record`` ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 383 s
   PASS  gatesim      22 of 22 items passed, 805 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The figures before and after are listed below.

==================================  ================  ================
Figure                              ``sbl_grid_eco``  This run
==================================  ================  ================
Sign-off setup, slow corner         +53.4 ps          +43.5 ps
Sign-off hold, fast corner          +14.2 ps          +7.7 ps
Flow setup and hold after routing   +14.2, +1.3 ps    +15.9, +8.4 ps
Hold buffers of the repair stage    1,481             0
Cells routed                        29,378            27,991
Flat setup (SS), hold (FF)          +12.1, +11.3 ps   +14.6, +8.4 ps
Port registers across the levels    27.7 ps           18.2 ps
Partition offset, slow and fast     +39.5, +14.2 ps   +22.0, +6.5 ps
SRAM clock lead, fast corner        39.3 ps           39.4 ps
Static IR drop                      2.13%             2.13%
Power                               264.1 mW          264.0 mW
==================================  ================  ================

The own checks passed on this layout: flat timing, the scan shift of all 72
chains, the four-state reset simulation, the routed floorplans (arms of
11.96 um), the SLVT share (6.5% of the chip's 62,583 cells) and the summed IR
drop (2.46%).

4. Not checked
==============

Hold now has less margin: the sign-off reads +7.7 ps at the fast corner on a
scan input of the top, and flat timing +8.4 ps. Power and IR drop rest on the
macros' stated power and the partitions' workload power.
