=======================
Burdock-SBL plan review
=======================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. The plan was then fixed as listed below, and the specification
describes the fixed design.

The covered-by column names the testbench runs by their ``+test=`` names and
the sign-off and flow checks by name. A run marked planned has not been made
yet. The testbench results are those of the eleven runs in the design
description, in the RTL simulator and in the four-state simulator. Figures
marked as modelled come from short random-hash models of the planned search,
which are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset an APB write loads VLAN word 200 in cycle 50, and
       the clearing pass zeroes that word in cycle 200, so inspection is lost
       for 16 VLANs. Rows not yet cleared still hit, and random SRAM words
       read as errors.
     - serious
     - APB table and VLAN operations wait until every ``init_done`` and the
       VLAN clear are done. The partitions force a miss while ``init_done``
       is low.
     - ``+test=apb`` (VLAN write during and right after the clearing pass),
       ``+test=resets``; both pass
   * - 2
     - A key in the stash still hits after a core reset and is reinserted
       into the cleared table, because a synchronous reset does not act
       behind a closed clock gate.
     - serious
     - The reset clears the stash valid bits, and every gated register with a
       reset has its gate enabled by that reset.
     - ``+test=resets`` from a random start state, ``+test=stash`` (core reset
       with a full stash); both pass
   * - 3
     - Stash entries are reinserted only while the learn queue is empty, and
       the workload keeps it full. At 85% load the stash fills after 1,084 to
       5,000 delete-and-add pairs, and adds are rejected with 15% of the
       slots free (modelled).
     - serious
     - After every eighth command one reinsertion attempt is made on the
       oldest stash entry, which moves to the back of the stash order when
       it fails.
     - ``+test=workload`` (a rejected add fails the run; insert_cycles 93 to
       96); passes
   * - 4
     - With stamp 10 and limit 100 an entry expires at epoch 111 and is live
       again after the 8-bit wrap, so its slot is never freed. A dynamic
       entry in the stash never expires, and its verdict changes when it is
       reinserted.
     - serious
     - An aging pass of access reads deletes entries that report expiry, and
       the stash applies the lease rule to dynamic entries. The
       specification bounds the epoch period and the lease limit.
     - ``+test=aging`` across the epoch wrap in a way and in the stash; passes.
       Static entries in the ways are kept since the ECO, ``+test=static``
       in both testbenches of the ECO configurations; passes
   * - 5
     - An occupant with a double-bit error in its key is probed with the
       garbled key and moved with fresh check bits. This creates a binding
       that was never learned and loses the original.
     - serious
     - An entry with ``res_ecc_fail`` is never moved, never on a path, never
       free, and is reported.
     - ``+test=ecc`` (double-bit errors by raw writes in lookups, probes and
       moves), ``+test=code``; both pass
   * - 6
     - A top IR share of 2.0% fails with one feed point per bump at 50 um.
       The PDK's reference case reads 2.7% at 1.6 W/mm2, and the bank rows draw
       about 2.2 W/mm2 from the macros alone.
     - serious
     - The top is fed along its M9 straps under each pad, with 1.6 um M8 and
       M9 straps densest over the bank rows, and the limit is split as 0.5%
       in the partition and 2.5% at the top.
     - signoff ir at both levels: 0.33% in the partition, 2.13% at the top,
       2.46% added (run ``sbl_clock_sizes``, ``make ir-sum``); passes
   * - 7
     - An 8 um pin channel between two facing banks carries about 406 nets
       against 388 vertical tracks.
     - serious
     - The escape is planned over the banks, with no M5 strap on the 8 um of
       a bank next to its pins (720 tracks), and checked at the first global
       route.
     - global route of the partition floorplan (run
       ``sbl_way_first_global_route``: 444 nets against 720 tracks); done
   * - 8
     - ``lrn_ready`` is registered, so a command in the first cycle of a reset
       is accepted and then lost with the queue pointers.
     - minor
     - ``lrn_ready`` is low from the first cycle of reset.
     - ``+test=resets`` (reset asserted with ``lrn_valid`` high); passes
   * - 9
     - An APB access to the VLAN table waits forever when a descriptor
       arrives in every cycle, and so does a table access behind a stalled
       command.
     - minor
     - Such an access ends with ``apb_slverr`` after 64 ``pclk`` cycles.
     - ``+test=apb`` at one descriptor per cycle (slverr after 63 wait states);
       passes
   * - 10
     - The partition had no ``clk`` or ``rst_n`` port, and its pins are frozen
       for the ECO.
     - minor
     - ``clk`` and ``rst_n`` are partition ports, and ``rst_n`` is registered
       on both sides of the boundary.
     - ``+test=resets`` (first lookup after each reset); passes
   * - 11
     - Rank 22 for each pair of ways still allows four matrices that are
       sums of two, so keys that share buckets in two ways share all four.
     - minor
     - Stacked rank 64 for the four 16x98 matrices, and rank 16 on the low
       16 bits of the MAC and of the IP address in each way.
     - model seed check, run and passing
   * - 12
     - For 6 banks, (b x 6) >> 3 on a 3-bit field loads banks 0 and 3
       twice as often as the others.
     - minor
     - An 8-bit bank field, reduced by (field x banks) >> 8.
     - model bank-reduction check at 6, 7 and 8 banks, run and passing
   * - 13
     - An access read of another bank in the cycle of a lookup needs a
       second read path, and two words reach the read-data register.
     - minor
     - Access reads are made only in cycles with no lookup or probe at c4,
       through the lookup's own stages.
     - assertion ``a_c5_single_read`` in the partition, ``+test=apb`` with
       entry reads under load; passes
   * - 14
     - The workload offers exactly 560 descriptors per 1,000 cycles, and a
       count over the whole run loses those still in flight and prints 559.
     - minor
     - The count is taken over whole 25-cycle periods of the steady window,
       and every accepted descriptor must be answered.
     - ``+test=workload`` (560 verdicts per 1,000 cycles over whole periods);
       passes
   * - 15
     - The 248 north pins do not fit in the 12 um arm at two-track spacing.
     - minor
     - The north pins span about 60 um centred on the arm, on M7 above the
       partitions.
     - floorplan check of the top (pin groups by edge, span and layer); passes
   * - 16
     - A 30 ps SRAM clock offset at the slow corner is about 17 ps at the
       fast corner. Bank inputs are then 8 to 14 ps short of hold, which
       takes up to 1,104 hold buffers per partition.
     - minor
     - An offset of at least 35 ps at the fast corner, and the hold buffers
       that remain are counted in the cell estimate.
     - partition clock tree (banks 42 ps ahead at the fast corner), top's
       SRAMs 39.4 ps ahead, sign-off hold at FF at both levels (run
       ``sbl_clock_sizes``); passes
   * - 17
     - The partition's timing views carry the clock port's driver in every
       arc (25 ps), so the top reads boundary hold about 23 ps better than
       flat timing does.
     - minor
     - Views are written from the routed database, one corner per session,
       from constraints without a driving cell, and the boundary paths are
       closed in flat timing at FF.
     - flat timing at FF in both modes (+8.4 ps hold, run
       ``sbl_clock_sizes``); passes

Second review
=============

A second review of the fixed plan found three further failing cases. They are
listed below with the change that settles each, which is now part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The rank checks on the low 16 bits of the MAC and of the IP address
       say nothing about the 11 index bits that 8 banks actually use, so
       hosts that count up in their low address bits can pile into few slots
       of a way although every check passes.
     - minor
     - The index actually used (8 row bits and the top 3 field bits at
       8 banks) must have rank 11 in every way over the low 11 bits of the
       MAC, of the IP address, and of both counting together.
     - model seed check, run and passing, and ``+test=blocks`` (three 2,048-key
       address blocks, no rejection); passes
   * - 2
     - After a timeout or an APB reset the APB side raises the next request
       while the core is still busy with the old access or still holds its
       acknowledge, so the new transfer takes the old answer.
     - serious
     - No new request is sent until the core reports the old access finished
       (``core_free``) and the acknowledge is low. A timed-out write may still
       take effect.
     - ``+test=apb`` (timeouts followed by further transfers, APB reset while a
       table access waits), ``+test=resets`` (APB reset in each cycle of a
       transfer); both pass
   * - 3
     - When expired entries count as occupied and can be moved, an add can
       carry an expired entry behind the aging pass, where it survives until
       its age wraps and it reads as live again. A drain that reinserts an
       expired stash entry does the same, and expired entries also keep
       adds from the slots they hold.
     - serious
     - The add search treats expired entries as free and overwrites them,
       never moving them. The drain deletes expired dynamic stash entries
       instead of reinserting them.
     - ``+test=aging`` (expired entries deleted, never carried past the pass),
       ``+test=relocation``; both pass

Review of the second speed grade
================================

A second speed grade at 889 ps, on the same layout as the 941 ps grade,
raised the cases below. Each was worked with concrete figures, and each is
listed with the change that settles it. The RTL is unchanged, since no
timing report at 889 ps gave a reason to change it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ``lrn_ready``, proposed to take ``rst_n`` off the port
       path, stays high in the first cycle of a reset, because the register
       resets synchronously. A command presented then with ``lrn_valid``
       high is accepted, and the reset clears the queue's pointers at the
       same edge, so the command is lost.
     - serious
     - ``lrn_ready`` stays gated by ``rst_n`` at the port. The gate and the
       two port buffers are placed between the pins at the head of the
       north arm, which shortens the path instead.
     - project testbench ``+test=resets`` at 941 and 889 ps (sign-off bench
       of ``sbl`` and ``sbl_1125``), ``make reset-grade`` (``lrn_ready`` low
       from the first reset cycle, presented command never taken); sign-off
       port to port +75.0 ps at 889 ps (run ``release_1_2``); passes
   * - 2
     - No top-level ECO configuration exists at 889 ps, so the chip at
       that grade would carry the ECO partition with its top untimed, and
       the ECO's extra wires on the ``res_expired`` path were not judged at
       the shorter period. On release 1.1's spare placement they left that
       path 10.5 ps short in the layout's timer.
     - serious
     - Configurations ``sbl_way_eco_1125`` and ``sbl_eco_1125`` on the ECO
       build, with the same frozen table and goals; flat timing of the ECO
       build at both grades; the spare cluster stands beside
       ``res_expired``.
     - sign-off of ``sbl_way_eco_1125`` (SIGNOFF PASS, +65.0 ps) and
       ``sbl_eco_1125`` (+52.6 ps, open on the tool rows only), ``make
       flat-timing-eco`` at 889 ps (+32.6 ps setup, +8.4 ps hold; run
       ``release_1_2``); passes
   * - 3
     - The minimum reset of 43 ``clk`` cycles, stated for 941 ps, is
       38.2 ns at 889 ps, under the 4 ``pclk`` periods (40 ns) that the
       reset rule asks for.
     - minor
     - The specification states the minimum for each grade, 45 cycles at
       889 ps. The project testbench's 43 cycles stay above the 32.8 ns that
       the handshake needs.
     - ``make reset-grade`` at 889 ps with 45 cycles and at 941 ps with 43,
       each reset alone and both together; passes
   * - 4
     - The IR drop check at 889 ps with the SRAMs' power at its 941 ps
       estimate understates their current by 6%.
     - minor
     - The 889 ps limits take the SRAMs' power scaled by 941/889 (4.24,
       2.65 and 2.12 mW).
     - sign-off ``ir`` of ``sbl_way_1125`` and ``sbl_1125`` (0.32% and
       2.25%), ``make ir-sum-1125`` (2.57% of 3%, run ``release_1_2``);
       passes
   * - 5
     - On release 1.1's layout at 889 ps the path from ``rst_n`` to
       ``lrn_ready`` reads -9.1 ps in the top's sign-off and -45.8 ps in
       flat timing and the layout's own timer, which repairs to the latter.
       Neither figure can be trusted while the gap is not explained.
     - serious
     - The gap is traced: 51.8 ps are the reference register's clock taken
       late at launch and early at capture by the layout's timer, which the
       sign-off reads at its midway arrival, and 15.1 ps the extraction.
       Flat timing reads port budgets from the midway arrival, and the
       top's layout stages leave this path's hold to the sign-off and flat
       timing.
     - baseline of run ``grade_1125_baseline``; flat timing at both grades
       (+84.6 and +32.6 ps setup, +8.4 ps hold, run ``release_1_2``); passes
