==================================================
Buffer recovery: trial layouts before release 1.1
==================================================

1. Runs
=======

The fixes of ``runs/hold_recovery_diagnosis.rst`` were tried on a copy of
the release 1.0 build, one level at a time, with 8 threads. Each trial ran
the layout stages whose inputs had changed and read the stage logs and
``scripts/cell_breakdown.py``. The sign-off was run only in the last trial.
The runs are listed below in order. The commits are those that hold each
change, the later ones on top of the earlier.

=====================  =========  =======================================================
Trial                  Level      Change
=====================  =========  =======================================================
``way_try1``           partition  chains stitched again by clock leaf after the tree, hooks
                                  (no crosstalk cures, hold repair under the margin only)
``way_try2``           partition  minimum port budgets derived from the top's side
``top_try1``           top        the first two changes at the top
``top_try2``           top        top on the partition of ``way_try2``
``top_try3``           top        SLVT input buffers at the top
``trial sign-off``     both       ``make -k signoff`` without ``--record``
``way_try3``,          both       an own buffer on every input that still meets logic
``top_try4``                      after the route stage's hold repair
``top_try5``           top        a port buffer on every output that a partition drives
``way_try4``           partition  SRAM clock nets kept on the clock layers
=====================  =========  =======================================================

2. Results
==========

The cell counts and the flow's own timing of each trial are listed below
(finish stage, layout tool's extraction).

=============  ======  =====  =====================  =========  =========
Trial          Cells   Hold   ``repair_design``      Setup      Hold
=============  ======  =====  =====================  =========  =========
1.0 partition  8,648   1,570  3                      +56.7 ps   +11.3 ps
``way_try1``   8,234   1,107  0                      +73.9 ps   +8.1 ps
``way_try2``   7,654   541    0                      +48.6 ps   +8.1 ps
``way_try3``   7,720   541    0                      +40.3 ps   +8.1 ps
1.0 top        28,489  4,301  3,728                  +17.6 ps   +13.9 ps
``top_try1``   21,622  201    not counted           +16.7 ps   +8.6 ps
``top_try2``   stopped at the route stage             -12.4 ps   +5.6 ps
``top_try3``   21,425  158    104                    +9.7 ps    +8.0 ps
``top_try4``   21,582  183    104                    +11.2 ps   +8.3 ps
``top_try5``   21,532  181    97                     +12.0 ps   +8.3 ps
``way_try4``   7,663   489    0                      +41.4 ps   +8.2 ps
=============  ======  =====  =====================  =========  =========

``way_try1``. The new stitch took the partition's 1,330 flops from 40 clock
leaves into the same eight chains of 161 to 167 flops, with 4 to 7 changes
of leaf in each chain. The hold buffers on shift paths fell from 236 to 8.
At the routed hold repair the tool found one end under the margin and added
88 buffers, against 1,440 at the release 1.0 top for one such end. The
inputs still held 1,002 hold buffers.

``way_try2``. With the derived minimum budgets the input ports kept 455 hold
buffers, most of them on ``acc_wdata`` (231) and ``srch_key`` (176), whose
capturing registers are clocked up to 18 ps after the mean. ``rd_data`` took
no hold buffer at its budget of -36 ps, since its registers' clock-to-output
already holds it long enough.

``top_try1``. The first attempt also took apart the scan outputs of the
partitions' chains, which the top passes to its ports, and left 32 ports
without a driver (``check_timing_setup`` stopped the tree stage). The
restitch now takes off only the level's own chains. The second attempt
reached the finish stage with 21,622 cells, but the router left three
markers on the clock root's wide wire at (181.9, 165.2) um. The route-stage
``repair_design`` inserted 5 buffers (3,515 in release 1.0).

``top_try2``. On the new partition the global route's timing check stopped
the route stage at -12.4 ps, on the port-to-port path from ``rst_n`` to
``lrn_ready``:

.. code-block:: text

   300.0  669.9 v input external delay
    29.6  694.2 ^ rst_n (in)
    47.0  757.4 ^ input_buffer4769/Y (BUFx4f_ASAP7_75t_R)
    18.9  776.4 ^ remap5045/Y (AND2x4_ASAP7_75t_SL)
    19.2  796.1 ^ rebuffer2263/Y (BUFx12f_ASAP7_75t_SL)
          -12.4   slack (VIOLATED)

In release 1.0 a ``rebuffer`` cell of the placement was the single load of
``rst_n``, so the tree stage put no input buffer there. Without the crosstalk
cures the placement left the AND gate on the port's net, so an RVT input
buffer, which the repairs may not size, took 47 ps behind the 180 um wire
from the east pin. The top's input buffers are now SLVT
(``input_port_buffer`` in ``flow/sbl.cfg.tcl``).

``top_try3``. The top reached GDS with no router marker, 158 hold buffers,
104 ``repair_design`` buffers and 21,425 cells. The same path leaves +7.8 ps
at the route stage's check.

``trial sign-off``. The partition's sign-off failed one item of the
electrical check, and the record check, since the run did not record:

.. code-block:: text

   fail port_buffers: 64 ports meet logic with no buffer or pad between: cfg_seed[0], cfg_seed[10], ...

In release 1.0 every input had at least one hold buffer, which served as its
port buffer. ``cfg_seed`` now takes its maximum budget as its minimum and
needs none. After the route stage's hold repair, every input that still meets
logic gets a buffer of its own (66 in the partition), and the top does the
same. Apart from these two items every check of the partition passed, with
+68.8 ps setup, +9.4 ps hold and 59.63 mW. The ECO stage chose
``spare_AND2x2_0`` again, with 80.6 um of new connections, and its frozen check
passed.

The top's sign-off on the layout of ``top_try4`` failed the same item for
28 of its scan outputs, which the partitions' chains drive through the top.
In release 1.0 the crosstalk buffers on nets out of the partitions stood
there. The tree stage now gives every output that a partition drives a port
buffer (``top_try5``), and the top's electrical and slack checks passed on
that layout (``signoff run --only electrical,slack``). Its own checks and
flat timing passed too: hold buffers 541 and 181, both scan shift runs, SLVT
4.4% and 9.5%, and flat timing +12.9 ps setup (SS) and +2.6 ps hold (FF).

``way_try4``. The first clean run of release 1.1 (commit ``9a61da6``)
passed the sign-off at both levels, but the partition's finish-stage log
showed one bank clocked only 15.7 ps ahead of its registers at FF, against
the specification's 35 ps:

.. code-block:: text

   macro clock g_bank\[5\].u_sram.g_256x128.u_ram   fast  macro  115.8  first register  131.5  lead   15.7

At the tree stage the bank's clock arrived at 86.6 ps like the others. The
router had taken 45.9 um of its 85 um on M3, which the net's wide rule does
not cover, in place of M5. The route stage's hook now keeps the SRAM clock
nets on the clock layers, and the eight banks' leads at FF became 38.8 to
50.6 ps. That run was stopped, and release 1.1 was built again from the
start on the commit with the hook.

3. Not checked
==============

The trials ran no flat timing and no own check. The top's sign-off of the
last trial and release 1.1 itself are in ``runs/release_1_1.rst``.
