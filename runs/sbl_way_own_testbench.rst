=========================================
The partition signed off on its own bench
=========================================

1. Run
======

The routed partition of run ``sbl_way_routed`` was rebuilt from a clean build
folder (commit ``ef21fd7``, 8 threads) and came out the same: 8,648 cells,
+56.7 ps setup and +11.3 ps hold in the flow, no router markers. Its views
give a mean register latency of 190.9 ps at the slow corner and 112.8 ps at
the fast corner. ``signoff run signoff/sbl_way.toml -j 8 --record`` was run
on commit ``6dde3b3`` and ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 40 s
   PASS  ir           2 of 2 items passed, 231 s
   PASS  gatesim      22 of 22 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  drc          3 of 3 items passed, 278 s
   SIGNOFF PASS sbl_way: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

2. Cause and fix
================

Tested through the top's testbench, the partition's mutant check caught 24 of
30 drawn mutants against a bar of 26. The six survivors changed nothing at the
top's ports: a hash term that all four tied seeds switch off, two row-address
bit inversions, a redundant pipeline reset, ``res_static`` (which the top does
not read) and a double-error word reported free (which the learning engine's
``ecc_fail`` check masks). Checks at the partitions' ports, bound from the
top's testbench, caught two of them, but the sign-off's design check refused
them as reaching inside the design (``bench/inside``, 1 place for a bind and
60 for hierarchical references).

The partition now has a testbench of its own (``tb/sbl_way_tb.sv``). It drives
every port, with any seed on ``cfg_seed``, and compares every output in every
cycle with a model of the partition. Its workload run offers the rates that
one partition sees in the top's steady window.

=============================  ===============  ===============
Figure                         Top's bench      Own bench
=============================  ===============  ===============
Mutants caught                 24 of 30         28 of 30
Control mutants caught         19 of 20         20 of 20
Lines, branches covered        100%, 100%       100%, 100%
Power                          57.68 mW         59.72 mW
IR drop                        0.32%            0.33%
=============================  ===============  ===============

The top's figure of 57.68 mW averaged the whole top run, in which the table
fill takes about 220,000 of 275,654 cycles. The own bench's workload run holds
the steady window's rates (633 searches, 75 probes and 33 accesses per 1000
cycles), so its power is the one that the top's IR analysis now takes.

3. Not checked
==============

The two survivors invert one row-address bit of one bank, either in the
clearing pass alone or in every access but the clearing pass. Every row is
cleared before it is read, so no port shows either. ``scan_out`` is not
compared by the bench, since the netlists drive it from the stitched chains;
the scan-shift check covers it.
