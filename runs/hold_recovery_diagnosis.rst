==================================================
Buffers of release 1.0: baseline and causes
==================================================

1. Baseline
===========

The figures below are those of the release 1.0 build (run
``release_1_0_r2``, commit ``358b258``). The cells are counted by
``scripts/cell_breakdown.py`` on that build's stage databases, and power and
wire length are the sign-off's figures with the workload's activity.

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
Hold buffers                       1,570           4,301
``repair_design`` buffers          3               3,728
Setup buffers (``rebuffer``)       1,120           2,057
Routed cells (sign-off count)      8,648           28,489
``power_mw``                       59.72           264.00
Wire length                        166,123 um      332,283 um
=================================  ==============  ==============

The top's hold buffers came at the tree (614), at the route stage (2,247)
and in the hold repair on the routed database (1,440). The partition's came
at the tree (884) and the route stage (663).

2. Hold paths
=============

The hold buffers were traced from each one to the pin at the end of its
chain, and sample paths were read at FF on the finished databases, with the
flow's constraints (``scan_en`` free, so both modes at once) and the flat
timing of both levels.

=========================================  ==============  ==============
Chain ends on                              Partition       Top
=========================================  ==============  ==============
a flop's scan input (shift path)           236             3,215
a flop's D, from an input port             1,001           0
a flop's D, after a partition output       0               865
an SRAM pin                                98              0
other logic                                235             221
=========================================  ==============  ==============

Three causes were found.

* The repair pads ends that already meet the hold margin. On the routed top
  the repair found one end under the 8 ps margin and added 1,440 buffers. The
  path from ``u_way3/rd_data[92]`` to ``u_merge.g_result[3].data[92]`` had
  +19.0 ps of hold slack at FF after the tree with no buffer, received four
  buffers at the route and hold repair stages, and ended with +75.0 ps.
* The chains were stitched by location before the tree. Consecutive flops
  then sit under different clock leaves, and a capture leaf that is later
  than the launching one asks for a buffer. In one shift path at the top the
  capture clock arrived 28.2 ps after the launch clock (12.4 ps of
  reconvergence credit), and one buffer left +25.7 ps.
* The partition's minimum input delay was 0 ps at the registers' mean clock
  arrival. At ``acc_wdata[42]`` the capture register is clocked 18.0 ps after
  the mean, so the port needed about 36 ps of delay and received three
  buffers (48 ps, +19.5 ps left). In flat timing the same ports first change
  29 to 53 ps after the partition's mean, since every one is driven by a top
  register through its QN pin and an inverter.

3. Repair buffers at the top
============================

The top's ``repair_design`` at the route stage inserted 3,515 buffers in
3,282 nets. Its log gives the reasons below, and the partition's repair at
the same step added none.

.. code-block:: text

   [INFO RSZ-9914] 276 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 195 long wires.
   [INFO RSZ-9972] Found 3695 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 3515 buffers in 3282 nets.

Nets into and over the hardened partitions were buffered for sharper edges
against crosstalk, which the layout tool's repair adds beyond the libraries'
and the constraints' limits, and which the sign-off does not time. This is
the bulk of the repair.

4. Read path of the western banks
=================================

The partition's switching power is 1.55 mW of its 59.72 mW, and that share
covers every net, the clock excepted. A placement that shortens the read
data wires of the western banks could save only part of it, so it was not
tried in this release. The figure stays as an open item.
