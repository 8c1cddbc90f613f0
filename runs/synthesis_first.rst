=========================
First synthesis of levels
=========================

1. Runs
=======

Both levels were synthesized with ``make synth-sbl_way`` and ``make
synth-sbl`` (the rules in ``tools/``), at the slow corner with LVT, RVT and
SLVT cells offered, registers kept with their names, and each level's
functional constraints at 941 ps. The partition is the RTL of commit
``0f86533``. The top is commit ``1e4129c`` with the learning engine's units
(``sbl_learn``, ``sbl_learn_search``, ``sbl_stash``, ``sbl_lrn_queue``,
``sbl_ecc_enc``) as they stood in the working tree before they were
committed, and ``sbl_way`` as a black box, so the top's figures are
preliminary.

The first counts are given below. Cells are standard cells, without macros.
Slack is synthesis's own estimate of the layout.

==============  =======  ======  =====  ==========  ===========  =====  =====
Level           Cells    Macros  Flops  Cells um2   Macros um2   SLVT   Slack
==============  =======  ======  =====  ==========  ===========  =====  =====
``sbl_way``     6,024    8       1,330  920.0       11,007.5     6.6%   +4 ps
``sbl``         17,398   7 [1]_  6,619  2,995.9     1,238.4      3.7%   0 ps
``sbl`` [2]_    17,489   7 [1]_  6,621  2,993.5     1,238.4      3.2%   +2 ps
==============  =======  ======  =====  ==========  ===========  =====  =====

.. [1] Three SRAMs and the four ``sbl_way`` black boxes.
.. [2] Rerun once the learning engine was committed (``ca287a8``), with edits
   to ``sbl.sv`` and ``sbl_merge.sv`` still in the working tree.

The SLVT share is far below the specification's 32% at both levels, and the
synthesis rule now fails any netlist that passes it. The share after timing
repair is still to be measured on the routed partition.

2. Banks per way
================

The requirements estimate 20,000 cells per partition. The partition was also
synthesized with ``BANKS_PER_WAY`` at 6 and 7, in a scratch copy with the
package edited, to see which value comes nearest.

=====  =======  ======  ==========  =====
Banks  Cells    Macros  Cells um2   SLVT
=====  =======  ======  ==========  =====
6      6,956    6       1,040.8     7.7%
7      7,154    7       1,068.5     14.2%
8      6,024    8       920.0       6.6%
=====  =======  ======  ==========  =====

No value comes near 20,000. Eight banks give the fewest cells, because the
scaled bank field then reduces to its top three bits and the multiplier of
the hash index disappears. Seven banks are nearest the estimate by 1,130
cells only, and hold an eighth fewer bindings. The package is unchanged at
8, and the per-partition estimate needs correcting instead. Scan, the clock
tree and the SRAM hold buffers (up to 1,104 in the plan review, finding 16)
will add to the partition after layout.

3. Paths
========

The partition's latest path by synthesis's estimate runs from the seed
register through the hash to the c3 bank register, with 4 ps to spare. The
seed is a port of the hardened block, so the 16x98 matrix is formed at run
time from registered seed bits and the tree is deeper than the 400 ps of the
plan's budget table. Without wire loads, OpenSTA at the slow corner finds
the worst setup path at a bank's address pins instead, with 190 ps to spare:

::

  Startpoint: cleared$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: g_bank[3].u_sram.g_256x128.u_ram
       4   89.9   89.9 v cleared$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
      13  110.9  227.0 ^ _07456_/Y (AND3x1_ASAP7_75t_R)
      11  103.3  510.4 ^ _07644_/Y (AND3x1_ASAP7_75t_R)
                 672.6   data arrival time
                 863.0   data required time
                 190.4   slack (MET)

The first top run missed the clock by 30 ps on the path from ``rst_n`` to
``lrn_ready``, which passes one gate, with ``rst_n`` at 420 ps outside and
``lrn_ready`` at its own 420 ps. The reset budget was lowered to 300 ps. The
next latest path ran from a partition's ``scan_out`` (a black box, whose
output synthesis guesses at 0.4 of the period) to the top's ``scan_out``
port, and the idle scan ports were given 200 ps in functional mode.

======================  ==========================  ===================================
Top constraints         Estimated slack             Latest path
======================  ==========================  ===================================
rst_n 420, scan 300     -30 ps                      ``rst_n`` to ``lrn_ready``
rst_n 300, scan 300     -2 ps                       ``u_way2/scan_out[0]`` to ``scan_out[16]``
rst_n 300, scan 200     0 ps                        ``u_regs.epoch[0]`` to the stash order
======================  ==========================  ===================================

4. Checks
=========

The synthesized partition was proved equal to its RTL by ``make
eq-sbl_way-synth``. A copy of the netlist with one AND2 changed to an OR2 was
seen to fail the same job. ``signoff run --early`` gave SIGNOFF PARTIAL on
both synthesized netlists, with lock, sdc, constrained and exceptions
passing in both modes. It ran on a scratch copy of the configurations with
``[[timing.port]]`` entries for the ports that the specification leaves to
the project (the partition's boundary, the resets and scan), and with the
drivers and loads of the port electrical values. At the top, every exception matched paths, but the
partition has no Liberty yet, so the paths into and out of it were not
judged.

Not checked yet: the top's equivalence, the crossing structure (which needs
the final netlist), the placed partition after scan, and the top with its
committed learning engine.
