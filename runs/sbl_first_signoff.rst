==================================
First whole sign-off of the top
==================================

1. Run
======

The partition and the top were rebuilt from a clean build folder on commit
``ef21fd7`` (8 threads), and ``signoff run signoff/sbl.toml -j 8`` was run on
the result. The partition came out as in run ``sbl_way_routed`` (8,648 cells,
+56.7 ps setup and +11.3 ps hold in the flow), and its own whole sign-off
ended OPEN on its pending mutant row alone. The top reached +18.2 ps setup and
-1.0 ps hold in the flow, with no overflow and no router markers.

The top's verdict was FAIL, with these checks missed.

==========  ==========================================================================================
Check       Report
==========  ==========================================================================================
structure   ``fail unread_input: 2 unread inputs not listed ...: apb_addr[0], apb_addr[1]``
ir          ``fail drop/VDD: 4.7877 % (at most 2.5), 33.5 mV at u_way1 (275.967, 241.407)``
ir          ``fail drop/VSS: 5.4969 % (at most 2.5), 38.5 mV at u_way3 (275.967, 65.637)``
gatesim     ``fails from seed1, ones: Assertion failed in sbl_tb.dut.u_u_way3.a_c5_single_read``
record      ``runs/signoff.csv has no row for sbl: run once with --record``
levels      OPEN, because the partition is OPEN
==========  ==========================================================================================

Every other check passed, among them slack (+34.2 ps setup at the slow
corner, +3.2 ps hold at the fast corner), clocks, electrical, crossings,
routing, LVS, DRC (230 of 1,147 windows), power (255.7 mW) and the top's
mutants.

2. Cause and fix
================

2.1 Unread APB byte offset
--------------------------

Every register is a whole word, so the interface ignores ``apb_addr[1:0]``.
The two bits are now listed as unread inputs with that reason.

2.2 Assertions at time zero
---------------------------

With a start state in which ``clk`` is already high, the simulator saw a
rising edge at time 0 while the top's reset register still held 1, and the
partition assertion ``a_c5_single_read`` fired on random ``c4_valid`` and
``c4_read``. Seeds 2 and 3 passed. The testbench now switches assertions off
until the 50 cycles of reset have passed.

2.3 Static IR drop at the partitions' centres
---------------------------------------------

The worst points were the centres of the partitions. The drop analysis draws
a hardened block's whole current from its supply pins at the instance's
centre line, so each of the 24 VDD pins of a partition carried about 3.4 mA
along 0.288 um of M6 for up to 12 um to the nearest M7 strap (segment
currents of 1.48 and 1.38 mA in ``ir/VDD.current.csv``). The standard cells'
worst drop in the same run was 2.03%. The grid was changed in steps, each
judged by the sign-off's power and IR checks on the routed top with only its
grid replaced and the partitions' own power added (57.68 mW each).

======================================================  ========  ========
Grid                                                    VDD       VSS
======================================================  ========  ========
M7 21.6 um, M8 10.8 um, M9 10.8 um (first run)          4.79%     5.50%
M7 20.886 um with VDD on the columns' centre lines      2.81%     3.31%
and M7 at 4.32 um over the three bar macros             2.69%     3.30%
and M8 at 5.4 um, VDD over every VDD pin row            2.33%     (pass)
and M9 at 5.4 um                                        2.06%     (pass)
======================================================  ========  ========

With M7 at 10.44 um the north pins spread wider and global routing after
repair overflowed at one gcell beside ``apb_wdata[29]``, so the M7 pitch
stayed near the plan's. The bump feed points were regenerated for the denser
M9 straps (342 on VDD and 360 on VSS).

2.4 Hold after extraction
-------------------------

Flat timing of this run read -0.1 ps hold at the fast corner from
``scan_in[55]`` to a scan input in the key builder, and the flow -1.0 ps. A
hold repair stage on the routed, extracted database (``5_eco``) now adds
buffers where hold is under 8 ps and routes only the changed nets.

3. Not checked
==============

The grid steps were judged on the routed top with its grid replaced, so the
signal wires there overlap the new straps. The result of a whole run on the
rebuilt top is in run ``sbl_grid_eco``.
