=====================================
Trial layouts of the 889 ps grade
=====================================

1. Runs
=======

The trials below were built in folders of their own from the working tree
of the day, with the commits named where they existed, and judged at
placement, global route, the finish stage and by sign-off runs with
``--only``. Each one decided something for release 1.2. The figures are the
flow's own unless a sign-off run is named.

2. The gate between ``rst_n`` and ``lrn_ready``
===============================================

The top was first built to 889 ps as release 1.1 laid it out. Its flow read
-38.5 ps after the tree on ``rst_n`` to ``lrn_ready``, where the gate and
its buffers stood in the bar, 131 um below the two pins.

==  ===============================================  ======================================================
No  Trial                                            Outcome
==  ===============================================  ======================================================
1   move the path's cells under the pins after the   the cells went back to the bar: the arm has no rows,
    tree                                             so legalization found none nearer
2   four rows at the head of the north arm, with a   the repairs filled the rows with 37 buffers of the
    soft placement blockage, the gate moved there    north pins; a wire from ``lrn_data[83]``, whose pin
    after the tree                                   stands over ``u_way0``, then ran on M6 into the
                                                     partition's edge (finish stage: 1 short)
3   the same rows blocked but for a 4 um window      29 cells in the window, among them the roots of
    under the pins                                   both clock trees; 3 M7 markers on the clock root's
                                                     net, and ``lrn_data[56]`` at -5.8 ps after global
                                                     route
4   the gate and a buffer on each port placed in     the timing-driven placement had already split
    one row after the timing-driven placement, the   ``rst_n``'s net with an inverter, a buffer and an
    rest of the rows blocked                         inverter, which came along with the gate
5   the same after the first placement, before the   +24.4 ps after routing, but the pin's wire to the
    timing-driven one                                buffer of ``rst_n``'s other loads, left in the
                                                     bar, cost 27 ps
6   that buffer placed beside the others in the      sign-off at 889 ps: +46.2 ps setup and +8.7 ps hold
    row (the flow of release 1.2)                    at the top, +74.3 ps on the port path; flat timing
                                                     +40.0 ps and +8.6 ps at 889 ps, +92.0 ps and +8.6 ps
                                                     at 941 ps
==  ===============================================  ======================================================

Trials 4 to 6 also showed the hold of the port path failing in the layout
tool's timer (-11.1 ps after global route in trial 4) while its setup met,
as ``runs/grade_1125_baseline.rst`` explains, so the layout stages leave
that one path's hold to the sign-off and flat timing.

3. The partition's power at 941 ps
==================================

Built to 889 ps, the partition drew 59.739 mW at 941 ps (sign-off ``power``
on trial 6's partition), over release 1.0's 59.72 mW. Its clock power had
risen from 0.760 to 0.814 mW: the tree builder made 80 buffers where release
1.1 had 49, aiming at 33 ps at the registers.

==  ===============================================  ======================================================
No  Trial                                            Outcome
==  ===============================================  ======================================================
1   power recovery after the setup repair on         59.721 mW, 1,240 cells resized; short by 0.001 mW
    routed estimates, 40 ps of setup kept
2   and the tree built without looking at the data   106 clock buffers; global route overflow
    paths
3   and sink clusters of 48                          77 clock buffers
4   and leaves aiming at 40 ps                       64 clock buffers; global route overflow of one track
5   and leaves aiming at 46 ps                       56 clock buffers, 59.642 mW; clock checks pass
==  ===============================================  ======================================================

4. The ECO at 889 ps
====================

On the partition of section 3, trial 5, the ECO connected ``spare_AND2x2_0``, 34.7 um from
``res_expired`` and 34.0 um from the old D net's driver, because the cluster
stood beside ``res_match``. Its path read -10.5 ps at 889 ps in the flow.
With the cluster beside ``res_expired`` the ECO took ``spare_AND2x2_1``,
1.4 um from both, and the path read +61.6 ps. The partition then drew
59.624 mW at 941 ps.

5. The release runs
===================

The first release run was started with ``make -j2``, and the layout's
constraint copy was made before synthesis had written it. It was stopped in
synthesis, and its folder removed. The second, on commit ``b833a84``, failed
``electrical`` at both grades of the partition: after the power recovery a
write-data net across the eight banks read 321 ps against the 320 ps limit.
The flow repairs slew again after the recovery, with a 10% margin, and the
partition then passed ``electrical``, at +68.9 ps setup and 63.10 mW at
889 ps (sign-off ``--only electrical,slack,power``). That run was stopped
once the partition had failed. A third run, on commit ``37ff068``, was
stopped during the partition's layout so that the items of the top's test
``aging`` at 889 ps (``runs/grade_1125_aging.rst``) could be listed first,
and release 1.2 was built again from an empty folder.
