===========================
Burdock-SBL release history
===========================

.. sectnum::
   :suffix: .

Burdock-SBL has been released six times, each time as one commit that a
clean checkout with an empty build folder builds, signs off and hands off in
one run. Release 1.0 signed off the frozen RTL and the static-binding ECO at
1.0625 GHz (941 ps). Release 1.1 recovered the buffers that release 1.0's
layout spent on no real path, release 1.2 added the 1.125 GHz grade (889 ps)
on the same layout, release 1.3 signed off the top at that grade, and
release 1.4 recovered scan wire and hold buffers, and release 1.5 held the
bank clock lead at the top's SRAMs on the routed layout. The RTL has stayed
frozen at commit ``9318531`` through all six (specification, section "RTL
freeze"). The targets of the current release against its measured figures
stand in the README, section "Targets and measured results".

Release 1.5
===========

Release 1.5 holds the bank clock lead at the top's SRAMs to the
specification's 35 ps on the routed layout, which release 1.4 missed (31.7
ps at the VLAN table), with the RTL, testbench, ECO patches, constraints,
margins, port budgets, outlines, pins, macro placement, power grid and
floorplan of release 1.4. It is commit ``06afd84``. On that commit, in a
clean checkout whose build folder started empty, the layout targets built
both levels, frozen and ECO, ``make signoff`` ran the ``signoff`` command
with ``--record`` on all eight configurations and the own checks and flat
timing at both grades, ``make release`` ran ``signoff run --release`` on
each configuration, and ``make handoff`` built and checked the hand-off
views, all from the same build (run ``release_1_5``, run record "Release
1.5: the bank clock lead at the top's SRAMs"; the lead's cause and the
trials in the run record "Bank clock lead at the top's SRAMs"). Every figure in this section comes from run
``release_1_5``. The verdicts of ``make signoff`` stand in the README,
section "Sign-off of release 1.5", and ``make release`` gave these.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The lead was never lost on the layout: the top's tree stage, which sets the
SRAM branch's delay, priced the branch's long net to the VLAN table at
9.3 ps, with the clock root's wide rule, where it extracted at 18.6 ps, and
read a lead of 49.2 ps that the routed layout gave as 31.7 ps. No step after
the tree moved it by more than the change of estimate. The layout flow
changed in these ways.

* The top's tree stage sets the SRAM branch's delay on estimates that
  foretell extraction from the platform's extraction rules, and the branch's
  delay cells drive their nets at the default width. Its lead at the VLAN
  table was foretold at 47.5 ps and extracted at 48.7 ps; four delay cells
  stand in the branch against six.
* The route stage of both levels, the first to see extracted wires,
  measures every SRAM's lead at the fast corner and stops the build under
  35 ps. ``make sram-lead-self-test`` sees that check fail on each level's
  routed database with its floor above the measured lead.
* Each SRAM's lead, with the clock arrivals along the SRAM's and the first
  register's clock paths, is reported at the tree, after each step of the
  route stage and at the ECO and finish stages.

The partition's routed DEFs, LEF and Liberty views equal release 1.4's byte
for byte. The figures of the top that changed are compared with release
1.4's below, at 941 ps unless 889 ps is named.

=============================================  ====================  ====================  ====================
Figure                                         Release 1.4           Release 1.5           Condition of 1.5
=============================================  ====================  ====================  ====================
Bank clock lead at FF, top, partition          31.7, 48.4 ps         48.7, 48.4 ps         at least 35 ps
Sign-off setup (SS), top, 941 and 889 ps       +68.1, +16.1 ps       +92.3, +40.3 ps       no lower
Sign-off hold (FF), top                        +7.6 ps               +6.6 ps               within 5 ps
Flat setup (SS) and hold (FF), 941 ps          +90.9, +8.8 ps        +82.1, +9.4 ps        within 5 ps, or path
Flat setup (SS) and hold (FF), 889 ps          +38.9, +8.8 ps        +30.1, +9.4 ps        within 5 ps, or path
Hold buffers, top                              154                   133                   at most 154
Hold buffers on shift paths, top               80                    84                    at most 80 (missed)
Scan wire, top                                 49,630 um             49,803 um             at most 49,630 (missed)
SLVT share, top, chip                          6.0, 6.2%             7.1, 6.7%             no higher (missed)
Routed wire, top                               336,158 um            334,086 um
Routed cells, top                              21,440                21,291                no more
Power at 889 ps, chip (estimate)               278.60 mW             278.59 mW             no more
Static IR drop summed, 941 and 889 ps          2.46, 2.60%           2.46, 2.60%           no more
Port registers from their mean, SS and FF      11.6, 11.7 ps         12.9, 11.3 ps         within 30 ps
=============================================  ====================  ====================  ====================

Section 5 of the run record of release 1.5 explains by its path each slack that
fell by more than 5 ps: the top's internal setup (+53.5 to +40.3 ps at
889 ps) and flat setup (-8.8 ps) on the stash's order logic, the descriptor
class (+169.7 to +143.6 ps) on ``desc_data[3]``'s input wire, and hold into
the partitions (+35.4 to +29.9 ps) on the partition offset. The ECO ran
again by its script on the same partition database with the same result (0
cells, 5 nets, proved equal). Coverage, mutants and the throughput figures
equal release 1.4's. Three figures are worse than release 1.4's against
this release's condition that they hold: the top's hold buffers on shift
paths, its scan wire and its SLVT share (section "Known limitations of the
layout"). They stay open with the items listed in the README, section
"Sign-off of release 1.5".

Release 1.4
===========

Release 1.4 recovers scan wire and hold buffers of the released layout at
their causes, with the RTL, testbench, ECO patches, constraints, margins,
port budgets, outlines, pins, macro placement, power grid and floorplan of
release 1.3. It is commit ``3525e78``. On that commit, in a clean checkout
whose build folder started empty, the layout targets built both levels,
frozen and ECO, ``make signoff`` ran the ``signoff`` command with
``--record`` on all eight configurations and the own checks and flat timing
at both grades, ``make release`` ran ``signoff run --release`` on each
configuration, and ``make handoff`` built and checked the hand-off views,
all from the same build (run ``release_1_4``, record in
``runs/release_1_4.rst``). Every figure in this section comes from run
``release_1_4`` unless another run is named. The commits after ``3525e78``
change documents and run records only. The verdicts of ``make signoff``
stand in the README, section "Sign-off of release 1.4", and ``make release``
gave these.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The layout flow changed in these ways (trials in
``runs/release_1_4_trials.rst``, baseline and causes in
``runs/release_1_4_baseline.rst``).

* Scan chains are ordered at the clock tree as a path over each chain's
  clock leaves from its scan input to its scan output, and inside a leaf by
  the distance from each flop to the nearest pin that the previous flop's
  output net already reaches. The chains are taken apart for the
  timing-driven placement and stitched again after it, so that they no
  longer pull flops away from their logic. Chains still keep to their clock
  leaves and hold at most 250 flops.
* Registers that synthesis put in LVT or SLVT go back to RVT after the tree
  where their setup slack stays at 50 ps or more (146 of 193 in the
  partition, the 128 read-data registers among them; 45 of 75 at the top).
  The 96 hold buffers of release 1.3 behind the read-data registers stood on
  the ``rd_data`` output paths, not on scan-shift paths as release 1.2's
  record had it, and came from synthesis's LVT choice at 889 ps.
* The platform's delay cells (``HB1xp67`` to ``HB4xp67``) are free for the
  hold repair, and in the partition for the setup repair after the tree, so
  that a hold path takes one delay cell where it took a chain of two
  buffers. Every functional input of the partition now has one.
* The route stage repairs hold once more on its second global route where
  that route leaves an end under the hold margin.

The figures that changed are compared with release 1.3's below, at 941 ps
unless 889 ps is named. On each release build the hold buffers are counted
by ``scripts/cell_breakdown.py``, those on shift paths by
``scripts/hold_trace.tcl``, and the wire by class by
``scripts/wire_by_class.py``.

=============================================  ====================  ====================  ====================
Figure                                         Release 1.3           Release 1.4           Target of 1.4
=============================================  ====================  ====================  ====================
Hold buffers, partition                        623                   344                   at most 489
Hold buffers, top                              205                   154                   at most 205
Hold buffers on shift paths, top, partition    49, 24                80, 13                not raised
Scan wire, partition                           13,304 um             11,890 um             at most 13,304 um
Scan wire, top                                 67,644 um             49,630 um             at most 34,000 um
Routed wire (um), partition, top               170,068, 356,263      164,276, 336,158
Routed cells, partition, top                   7,800, 21,382         7,497, 21,440
Sign-off setup (SS), partition, top            +120.9, +104.6 ps     +127.8, +68.1 ps
Sign-off setup (SS) at 889 ps                  +68.9, +52.6 ps       +75.8, +16.1 ps
Sign-off hold (FF), partition, top             +8.0, +7.9 ps         +8.7, +7.6 ps
Flat setup (SS) and hold (FF), 941 ps          +84.6, +8.4 ps        +90.9, +8.8 ps
Flat setup (SS) and hold (FF), 889 ps          +32.6, +8.4 ps        +38.9, +8.8 ps
Power, partition, chip (estimate)              59.62, 263.48 mW      59.57, 263.26 mW      under 59.72, 264.00
Power at 889 ps (estimate)                     63.10, 278.82 mW      63.04, 278.60 mW
SLVT share, partition, top, chip               4.7, 6.1, 5.3%        6.4, 6.0, 6.2%        at most 32%
Static IR drop summed, 941 and 889 ps          2.43, 2.57%           2.46, 2.60%           at most 3%
Bank clock lead at the top's SRAMs (FF)        36.0 ps               31.7 ps               at least 35 ps
Nets rerouted by the ECO, each partition       4                     5                     at most 6
=============================================  ====================  ====================  ====================

The partition's LEF equals release 1.3's byte for byte. Flat timing is the
same frozen and with the ECO partition in all four instances. The top's
setup fell by 36.5 ps at both grades on the input path from ``lrn_valid``
to the learn queue's level register (section "Top setup at 889 ps"), and
section 5 of ``runs/release_1_4.rst`` explains each slack that fell by more
than 5 ps. That section's table gives the top's worst path by class at
889 ps and says that at 941 ps every setup figure is 52 ps larger. This
holds for the classes timed on ``clk`` in the functional mode. The APB
class, timed on ``pclk``, and the shift mode read the same at both grades
(+5,465.1 ps and +558.4 ps, ``scripts/path_classes.py`` on the endpoint
tables of ``sbl`` and ``sbl_1125``).

The ECO ran again by its script on the new partition database. The spare
``spare_AND2x2_1``, 1.64 um from ``res_expired``'s data input, took the
patch (1.43 um in release 1.3), and the router moved one neighbour's wire
beside the patch's four nets. The equivalence proof of the ECO netlist
against the patched RTL passed, and the patched path has +104.5 ps setup and
+59.0 ps hold in the ECO stage's own timing (+61.1 and +60.9 ps). The
hand-off's two abstracts equal release 1.3's, and its netlists, timing
views, latency files, parasitics and GDS follow the new layouts. Coverage,
mutants and the throughput figures equal release 1.3's.

The items that stay open, three missed targets among them, are listed in the
README, section "Sign-off of release 1.4".

Release 1.3
===========

Release 1.3 signs off the top's 889 ps grade. Its testbench's check of the
aged count (``CNT_AGED``) now follows the specification: the scoreboard
learns a key's place from EXPIRED verdicts as from HIT, an add that reports
ADDED at a slot where an expired key was last seen retires that key without
an aged count, and a directed step at the end of ``test=aging`` drains a
static stash entry into a way, lets it expire there and adds a key over it,
in every run (``runs/grade_1125_aging.rst`` gave the case). The RTL,
constraints, flow, ECO patches, margins, port budgets, outlines, pins and
layouts are those of release 1.2. Release 1.3 is commit ``2aab8ef``. On that
commit, in a clean checkout whose build folder started empty, the layout
targets built both levels, frozen and ECO, ``make signoff`` ran the
``signoff`` command with ``--record`` on all eight configurations and the
own checks at both grades, ``make release`` ran ``signoff run --release``
on each configuration, ``make handoff`` built and checked the hand-off
views, and ``scripts/seed_table.sh`` ran every test of both testbenches at
both grades with seeds 1 to 10, all from the same build (run
``release_1_3``, record in ``runs/release_1_3.rst``). Every figure in this
section comes from run ``release_1_3``. The commits after ``2aab8ef``
change documents, run records and a script that formats the seed table.
The runs gave these verdicts.

.. code-block:: text

   make signoff, --record:
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_1125: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   make release, --release:
   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

Closed: the top at 889 ps (``sbl_1125``) is SIGNOFF PASS and passes its
release bars, as do ``sbl_way``, ``sbl``, ``sbl_way_eco``, ``sbl_way_1125``
and ``sbl_way_eco_1125``. The faults check of ``sbl`` and ``sbl_1125``
passes: each of two faults planted in the RTL (a drain's deletion left out
of ``CNT_AGED``, and an add's overwrite of an expired entry counted in it)
fails the testbench's ``test=aging`` at both grades, and single runs saw
the first fail ``test=stash`` too (``runs/release_1_3.rst``, section 6).
Coverage at ``sbl_1125`` is 99.6% of lines and 99.3% of
branches, and the mutants meet the limits at both grades (27 of 30 and 18 of
20). The 360 runs of the seed table pass, and every top run printed
``AGED UNSEEN 0``, so no run used the tolerance for keys that an add may
have overwritten unseen. The directed ECO test fails on the frozen RTL and
passes on the patched RTL in both testbenches at both grades. CI runs the
top's testbench, coverage and mutants at 889 ps again.

The routed DEFs of both levels, frozen and ECO, equal release 1.2's byte
for byte, and every figure of release 1.2 holds (section 3 lists them):
sign-off setup (SS) and hold (FF) +120.9 and +8.0 ps in the partition and
+104.6 and +7.9 ps at the top at 941 ps, +68.9, +8.0, +52.6 and +7.9 ps at
889 ps; flat timing +84.6 ps setup and +8.4 ps hold at 941 ps and +32.6 and
+8.4 ps at 889 ps, frozen and with the ECO partition; power 59.62 mW a
partition and 263.48 mW for the chip at 941 ps (63.10 and 278.82 mW at
889 ps); 623 and 205 hold buffers; SLVT 4.7%, 6.1% and 5.3%; scan chains of
161 to 167 and 94 to 215 flops with both shift runs passing; IR 2.43% and
2.57% summed; both resets at their minimum length at both grades; 560
lookups per 1000 cycles and 93.4 and 89.5 cycles between adds; the ECO's 0
cells and 4 rerouted nets a partition, the top's DEF unchanged. The reports
of flat timing, the hold buffers and the scan checks equal release 1.2's
apart from the checkout's path, and ``runs/signoff.csv`` did not change.
``make handoff`` built and checked the 24 hand-off files (manifest sum
``add197e2...``, which differs from release 1.2's in the two GDS files'
header dates alone). Figures that rest on the SRAMs' typical-only timing
views are estimates, and so are the power and IR figures.

Open: ``sbl_eco`` and ``sbl_eco_1125`` stay SIGNOFF OPEN on the sign-off's
frozen check and the goals that rest on it, tool rows as in releases 1.1 and
1.2, and fail their release bars on those rows alone; ``make eco-top-frozen``
stands in. ``signoff/pending`` holds these six rows and nothing else.

Release 1.2
===========

Release 1.2 adds a second speed grade, 1.125 GHz (889 ps), on one layout
with the 1.0625 GHz grade (941 ps). The layout is built to the 889 ps
constraints and signed off at both periods, frozen and with the
static-binding ECO, with the same RTL, testbench, ECO patches, margins,
external port budgets, outlines and pins as release 1.1. It is commit
``072fc4b``. On that commit, in a clean checkout whose build folder started
empty, the layout targets built both levels, frozen and ECO, to GDS, ``make
signoff`` ran the ``signoff`` command with ``--record`` on all eight
configurations and the own checks at both grades, ``make release`` ran
``signoff run --release`` on each configuration, and ``make handoff`` built
and checked the hand-off views, all from the same build (run
``release_1_2``, record in ``runs/release_1_2.rst``). An earlier build of
commit ``c5c5d1c``, with ``sbl`` signed off from ``5876bd2`` after a fix to
its configuration, gave the same routed layouts byte for byte and the same
recorded figures (section 1 of the record). Every figure in this section
comes from run ``release_1_2`` unless another run is named. The commits
after ``072fc4b`` change documents and run records only. The runs gave these
verdicts.

.. code-block:: text

   make signoff, --record:
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_1125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   make release, --release:
   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_1125 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The changes, each at the cause found on release 1.1's layout at 889 ps
(``runs/grade_1125_baseline.rst``, trials in ``runs/grade_1125_trials.rst``),
are these.

* Each level has a functional constraint file for each grade, and the two
  differ in the period alone. Every maximum budget that follows the period
  is derived from it (specification, section "Speed grades"). Synthesis and
  the layout read the 889 ps file.
* The gate that holds ``lrn_ready`` low in the first cycle of a core reset
  stands with a buffer on each of its two ports in rows at the head of the
  north arm, between the ``rst_n`` and ``lrn_ready`` pins. The path no
  longer runs down the arm to the bar and back, and the rest of those rows
  holds fill only.
* Flat timing reads each port budget from its reference register's clock
  arrival midway between early and late, as the sign-off does. The layout
  tool's timer takes it late at launch and early at capture, which cost the
  port-to-port path 51.8 ps, so the top's layout stages leave that one
  path's hold to the sign-off and flat timing.
* The partition gives back setup slack above 40 ps in smaller cells and
  repairs slew again after that, and its clock leaves aim at 46 ps, so that
  the 941 ps grade keeps release 1.0's power goal.
* The partition's spare cluster stands beside ``res_expired``, the register
  that the ECO changes, which keeps the ECO's extra wires short at 889 ps.

Closed at 941 ps: every target that release 1.1 met is met again on the new
layout. The frozen design and the ECO partition are signed off (SIGNOFF
PASS at ``sbl_way``, ``sbl`` and ``sbl_way_eco``, and their release bars
pass), the power goals of
release 1.0 hold, flat timing across both levels is clean with the frozen
and with the ECO partition, every own check passes, and the ECO stage ran
again by its script on the new partition.

Closed at 889 ps: the partition and the ECO partition are signed off
(SIGNOFF PASS at ``sbl_way_1125`` and ``sbl_way_eco_1125``), the top's
timing, layout and deck checks pass at ``sbl_1125`` and ``sbl_eco_1125``,
and flat timing, the IR sum and the resets at their minimum length pass.

Open: ``sbl_1125`` is SIGNOFF OPEN, not PASS. The top's testbench run
``test=aging`` misses one aged count at 889 ps, and so do the checks that
need it (``gatesim``, ``coverage``, ``mutants``). The trace shows the design
following the specification and the locked testbench counting an expired
entry that an add overwrote as aged (``runs/grade_1125_aging.rst``); the
five items are listed in ``signoff/pending``. As in release 1.1, the ECO tops
``sbl_eco`` and ``sbl_eco_1125`` are SIGNOFF OPEN on the sign-off's frozen
check and the goals that rest on it (tool rows), and ``make eco-top-frozen``
stands in. ``make release`` passed the release bars at ``sbl_way``, ``sbl``,
``sbl_way_eco``, ``sbl_way_1125`` and ``sbl_way_eco_1125``, so the 941 ps
grade is signed off with its release bars on the release layout.
``sbl_1125`` fails its release bars on the same five items of the test
``aging``, and ``sbl_eco`` and ``sbl_eco_1125`` on their tool rows (the
release bars allow no open item; the frozen check stopped again with the
same message in these runs). So the 889 ps grade of the top stays open
(``runs/release_1_2.rst``, section 3). ``make handoff`` built and checked
the 24 hand-off files. Figures that rest on the SRAMs' typical-only timing
views are estimates, and so are the power and IR figures.

The figures of release 1.1 are compared with release 1.2's below, at
941 ps for both and at 889 ps for release 1.2, where they differ. Hold
buffers are counted by ``scripts/cell_breakdown.py`` on each release build.
The power at 889 ps has no goal. Of the partition's 3.48 mW more at 889 ps,
3.26 mW are the SRAMs' estimated power, which the limits of that grade scale
to the faster clock (4.24, 2.65 and 2.12 mW), and 0.21 mW the cells at the
faster clock; the chip's 15.3 mW more are 15.1 mW of SRAMs, partitions'
SRAMs included, and 0.2 mW of the top's cells.

====================================  ==============  ==============  ==============
Figure                                Release 1.1     Release 1.2     Target
====================================  ==============  ==============  ==============
Hold buffers, partition               489             623             at most 785
Hold buffers, top                     359             205             at most 2,150
Hold buffers, chip (top + 4)          2,315           2,697
Setup buffers, partition, top         1,186, 2,781    1,147, 2,342
``repair_design`` buffers, top        81              146
Routed cells, partition               7,663           7,800
Routed cells, top                     21,761          21,382
Routed cells, chip                    52,413          52,582
Cell area, partition, top (um2)       1,171.5, 3,899  1,180.4, 3,885
Wire length, partition                167,984 um      170,100 um
Wire length, top                      356,798 um      356,263 um
Power, partition, 941 ps (estimate)   59.61 mW        59.62 mW        under 59.72
Power, chip, 941 ps (estimate)        263.45 mW       263.48 mW       under 264.00
Power, partition, 889 ps (estimate)                   63.10 mW
Power, chip, 889 ps (estimate)                        278.82 mW
====================================  ==============  ==============  ==============

The partition has 137 more cells than in release 1.1, built to 889 ps:
134 more hold buffers and 39 fewer setup buffers. Of the 134, 96 sit on
scan-shift paths behind the 128 read-data registers, which setup repair at
889 ps took from RVT to LVT, and 45 lengthen the chains of the same input
ports' endpoints as in release 1.1 (``scripts/hold_trace.tcl``, section 7
of ``runs/release_1_2.rst``). The top has 379 fewer cells: 154 fewer hold buffers,
439 fewer setup buffers and 65 more repair_design buffers, with the
``rst_n`` path no longer running down the north arm.

Everything that release 1.1 met is measured again below, at both grades
where the figure depends on the period.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 941 ps
     - 889 ps
   * - Lookups per 1000 cycles, workload
     - at least 560
     - 560
     - 560
   * - Mean cycles between adds, worst 64
     - at most 128
     - 93.4
     - 89.5
   * - Setup (SS) and hold (FF), sign-off, both modes, partition
     - at least 0 ps
     - +120.9 and +8.0 ps
     - +68.9 and +8.0 ps
   * - Setup (SS) and hold (FF), sign-off, both modes, top
     - at least 0 ps
     - +104.6 and +7.9 ps
     - +52.6 and +7.9 ps
   * - Flat timing, both levels, both modes, frozen
     - at least 0 ps at SS and FF
     - +84.6 ps setup, +8.4 ps hold
     - +32.6 ps setup, +8.4 ps hold
   * - Flat timing with the ECO partition in all four instances
     - at least 0 ps at SS and FF
     - +84.6 ps setup, +8.4 ps hold
     - +32.6 ps setup, +8.4 ps hold
   * - Port registers across the levels (flat, ECO build)
     - within 30 ps of their mean
     - 11.0 ps (SS), 13.0 ps (FF)
     - the same
   * - Static IR drop, each level and summed (estimate)
     - 0.5% and 2.5%, at most 3% together
     - 0.30% and 2.13%, 2.43% together
     - 0.32% and 2.25%, 2.57% together
   * - Power with the workload's activity (estimate)
     - under release 1.0's 59.72 mW and 264.00 mW at 941 ps
     - 59.62 mW a partition, 263.48 mW for the chip
     - 63.10 mW and 278.82 mW, no goal
   * - Hold buffers
     - at most half of release 1.0's (785 and 2,150)
     - 623 a partition, 205 at the top
     - the same layout
   * - DRC and router markers
     - none beyond a stock block's
     - 0 and 0 at both levels
     - the same layout
   * - Bank clock lead at the fast corner (estimate)
     - at least 35 ps
     - 47.7 to 51.8 ps in the partition, 36.0 ps at the top's SRAMs
     - the same layout
   * - Partition utilization, channels
     - 56%, at most 12 um
     - 56.3% routed, arms of 11.96 um
     - the same layout
   * - SLVT share after routing
     - at most 32%
     - 4.7% partition, 6.1% top, 5.3% chip
     - the same layout
   * - Scan chains
     - at most 250 flops, both shift runs
     - 8 of 161 to 167 (partition), 32 of 94 to 215 at the top, both runs pass
     - the same layout
   * - Resets at their minimum length, alone and together
     - 43 cycles at 941 ps, 45 at 889 ps
     - pass (``make reset-grade``)
     - pass
   * - Line and branch coverage
     - 90% at each level
     - 100% and 100% (partition), 99.6% and 99.3% (top)
     - partition as at 941 ps; top open (test ``aging``)
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 28 and 20 (partition), 27 and 18 (top)
     - partition as at 941 ps; top open (test ``aging``)
   * - Static-binding ECO: changed instances
     - 0 cells added, removed or resized, at most 6 nets rerouted a partition; 0 at the top
     - 0 cells added, removed, resized or moved, 1 spare connected and 4 nets rerouted in each partition; top unchanged
     - the same ECO
   * - Static-binding ECO: slack and verdict
     - at least 0 ps; SIGNOFF PASS
     - partition +117.0 and +8.0 ps, SIGNOFF PASS; top with the ECO +104.6 and +7.9 ps, SIGNOFF OPEN on the tool rows
     - partition +65.0 and +8.0 ps, SIGNOFF PASS; top with the ECO +52.6 and +7.9 ps, SIGNOFF OPEN on the tool rows

Release 1.1
===========

Release 1.1 recovers the power and area that release 1.0's layout spent on
buffers that no real path needed, with the same RTL, testbench, ECO patches,
margins, maximum port budgets, outlines and pins. It is commit ``cfc5f6d``.
On that commit, in a clean checkout whose build folder started empty,
``make signoff`` rebuilt both levels, frozen and ECO, to GDS, ran the
``signoff`` command with ``--record`` on all four configurations and ran every
own check. ``make release`` then ran ``signoff run --release`` on each
configuration, and ``make handoff`` built and checked the hand-off views
from the same build (run ``release_1_1``, record in ``runs/release_1_1.rst``).
Every figure in this section comes from that run unless another run is named.
The commits after ``cfc5f6d`` change documents, run records and the CI test
of the floorplan stage's checks (its spoiled constraints followed the old
form of the partition's budgets), and no input of the build. The runs gave
these verdicts.

.. code-block:: text

   make signoff, --record:
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   make release, --release:
   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The changes, each at the cause found in release 1.0's layout
(``runs/hold_recovery_diagnosis.rst``, trials in
``runs/hold_recovery_trials.rst``), are these.

* The scan chains are stitched again after the clock tree, leaf by leaf, so
  that most shift paths run between flops of one clock leaf.
* The hold repair mends only the ends under its 8 ps margin, and the layout
  tool's repair no longer buffers nets into and over the partitions against
  crosstalk that no limit asks for (``tools/hooks``).
* The partition's minimum input and output delays are derived from the
  top's side at the fast corner (specification, section "Partition minimum
  budgets"), in place of 0 ps.
* Every input that still meets logic after the hold repair, and every output
  that a partition drives, has a port buffer of its own, and the top's input
  buffers are SLVT.
* The SRAM clock nets keep to the clock layers, whose wide rule they carry.

Closed: every target of release 1.1 is met. The hold buffers are 31% of
release 1.0's in the partition and 8% at the top, and the routed cells and
power are lower at both levels. The frozen design and the ECO partition are
signed off (SIGNOFF PASS, and their release bars pass), flat timing across
both levels is clean with the frozen and with the ECO partition in all four
instances, every own check passes on both, the ECO stage ran again by its
script on the recovered partition with the same spare cell and change, and
the hand-off views build and match the layouts (``make handoff-check``).

Open: as in release 1.0, the ECO top ``sbl_eco`` is SIGNOFF OPEN on the
sign-off's frozen check and the goals that rest on it, whose rows in
``signoff/pending`` are tool rows, and ``make eco-top-frozen`` stands in.
Timing margins are smaller than in release 1.0: flat setup +6.2 ps and hold
+5.9 ps, against +15.8 ps and +11.3 ps (table below). Figures
that rest on the SRAMs' typical-only timing views are estimates, and so are
the power and IR figures.

The figures that release 1.1 was to improve are compared with release 1.0
below. Hold buffers are counted by ``scripts/cell_breakdown.py`` on each
release build, and ``make hold-buffers`` fails above half of release 1.0's
count.

==================================  ==============  ==============  ==============
Figure                              Release 1.0     Release 1.1     Target
==================================  ==============  ==============  ==============
Hold buffers, partition             1,570           489             at most 785
Hold buffers, top                   4,301           359             at most 2,150
Hold buffers, chip (top + 4)        10,581          2,315
``repair_design`` buffers, top      3,728           81
Setup buffers, partition, top       1,120, 2,057    1,186, 2,781
Port buffers, partition, top        9, 95           75, 301
Routed cells, partition             8,648           7,663           under 8,648
Routed cells, top                   28,489          21,761          under 28,489
Routed cells, chip                  63,081          52,413
Cell area, partition, top           1,264.6, 4,478  1,171.5, 3,899
Power, partition (estimate)         59.72 mW        59.61 mW        under 59.72
Power, top with partitions (est.)   264.00 mW       263.45 mW       under 264.00
Wire length, partition              166,123 um      167,984 um
Wire length, top                    332,283 um      356,798 um
==================================  ==============  ==============  ==============

Everything that release 1.0 met is measured again below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Lookups per 1000 cycles, workload
     - at least 560
     - 560
     - ``release_1_1``, top testbench ``+test=workload``
   * - Mean cycles between adds, worst 64
     - at most 128
     - 93.4
     - ``release_1_1``, top testbench ``+test=workload``
   * - Setup and hold, sign-off, extracted, both modes
     - at least 0 ps at SS and FF
     - partition +82.6 ps (SS) and +9.7 ps (FF); top +42.9 ps (SS) and +8.8 ps (FF)
     - ``release_1_1``
   * - Flat timing, both levels, both modes
     - at least 0 ps at SS and FF
     - +6.2 ps setup (SS), +5.9 ps hold (FF)
     - ``release_1_1``, ``make flat-timing``
   * - Port registers across the levels
     - within 30 ps of their mean
     - 9.6 ps (SS), 12.4 ps (FF)
     - ``release_1_1``, ``make flat-timing``
   * - Static IR drop, each level and summed (estimate)
     - 0.5% and 2.5%, at most 3% together
     - 0.29% and 2.13%, 2.42% together
     - ``release_1_1``, ``make ir-sum``
   * - Power with the workload's activity (estimate)
     - under release 1.0's 59.72 mW and 264.00 mW
     - 59.61 mW a partition, 263.45 mW for the chip
     - ``release_1_1``, goals of ``sbl_way`` and ``sbl``
   * - Hold buffers
     - at most half of release 1.0's (785 and 2,150)
     - 489 a partition, 359 at the top
     - ``release_1_1``, ``make hold-buffers``
   * - DRC and router markers
     - none beyond a stock block's
     - 0 and 0 at both levels
     - ``release_1_1``
   * - Bank clock lead at the fast corner (estimate)
     - at least 35 ps
     - 38.8 to 50.6 ps in the partition, 43.3 ps at the top's SRAMs
     - ``release_1_1``, finish-stage logs
   * - Partition utilization
     - 56%
     - 56.2% routed
     - ``release_1_1``, ``make floorplan-routed``
   * - Partition and die outline (frozen)
     - near square
     - 176 x 129.33 um, 364 x 306.66 um
     - ``release_1_1``
   * - Plain channels between partitions
     - at most 12 um
     - 11.96 um
     - ``release_1_1``, ``make floorplan-routed``
   * - Cells per partition and at the top
     - under release 1.0's 8,648 and 28,489 routed
     - 6,024 and 17,446 after synthesis, 7,663 and 21,761 routed
     - ``release_1_1``
   * - SLVT share after routing
     - at most 32%
     - 4.1% partition, 9.3% top, 6.3% chip
     - ``release_1_1``, ``make slvt-share``
   * - Scan chains
     - at most 250 flops
     - 8 of 161 to 167 (partition), 64 of 94 to 215 at the top's ports
     - ``release_1_1``, ``make scan-shift scan-shift-top``
   * - Line and branch coverage
     - 90% at each level
     - 100% and 100% (partition), 99.6% and 99.3% (top)
     - ``release_1_1``
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 28 and 20 (partition), 27 and 18 (top)
     - ``release_1_1``
   * - Static-binding ECO: changed instances
     - 0 cells added, removed or resized, at most 6 nets rerouted a partition; 0 at the top
     - 0 cells added, removed, resized or moved, 1 spare connected and 4 nets
       rerouted in each partition; 0 cells, 4 spares and 16 nets for the
       chip's four instances; top unchanged
     - ``release_1_1``, frozen check of ``sbl_way_eco``, ``make eco-top-frozen``
   * - Static-binding ECO: slack and verdict
     - at least 0 ps; SIGNOFF PASS
     - partition +65.5 ps (SS) and +9.7 ps (FF), SIGNOFF PASS; top with the
       ECO +42.9 ps (SS) and +8.8 ps (FF), SIGNOFF OPEN on the frozen and
       goals checks (tool rows); flat with the ECO in all four instances
       +6.3 ps (SS) and +6.3 ps (FF)
     - ``release_1_1``, ``make flat-timing-eco``

Release 1.0
===========

Release 1.0 is commit ``358b258``, rebuilt as section 6 describes. On that
commit, in a clean checkout whose build folder started empty, ``make signoff`` rebuilt both levels, frozen and
ECO, to GDS, ran the ``signoff`` command with ``--record`` on all four
configurations and ran every own check. ``make release`` then ran
``signoff run --release`` on each configuration, and ``make handoff`` built
the hand-off views from the same build (run ``release_1_0_r2``, record in
``runs/release_1_0_r2.rst``). Every figure in this section comes from that
run unless another run is named. The RTL is frozen at commit ``9318531``
(specification, section "RTL freeze"), and the ECO is the patch set in
``eco/`` (run record ``runs/eco_static.rst``). The runs gave these
verdicts.

.. code-block:: text

   make signoff, --record:
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   make release, --release:
   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

Closed: the frozen design is signed off at both levels (SIGNOFF PASS, and
the release bars pass), the ECO partition is signed off (SIGNOFF PASS, and
its release bars pass), flat
timing across both levels is clean with the frozen partition and with the
ECO partition in all four instances, every own check passes on the frozen
and on the ECO layouts, the ECO's directed test fails on the frozen RTL and
passes on the patched RTL in both testbenches, and the hand-off views build.

Open: the ECO top ``sbl_eco`` is SIGNOFF OPEN on two checks, frozen and
goals, whose rows in ``signoff/pending`` are tool rows. The sign-off's
frozen check refuses a start equal to the final layout, which the top's is, since the ECO leaves the top's database as
signed off, and the four goals on the size of the change rest on that
check's figures. ``make eco-top-frozen`` stands in (the top's DEF is the
frozen one and its GDS is unchanged in every cell but ``sbl_way``), and the
release bars of ``sbl_eco`` fail on the same two checks. Figures that rest on
the SRAMs' typical-only timing views are estimates, and so are the power and
IR figures, which rest on the macros' stated power.

The targets against the measured results are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Lookups per 1000 cycles, workload
     - at least 560
     - 560
     - ``release_1_0_r2``, top testbench ``+test=workload``
   * - Mean cycles between adds, worst 64
     - at most 128
     - 93.4
     - ``release_1_0_r2``, top testbench ``+test=workload``
   * - Setup and hold, sign-off, extracted, both modes
     - at least 0 ps at SS and FF
     - partition +81.3 ps (SS) and +11.1 ps (FF); top +49.5 ps (SS) and +13.8 ps (FF)
     - ``release_1_0_r2``
   * - Flat timing, both levels, both modes
     - at least 0 ps at SS and FF
     - +15.8 ps setup (SS), +11.3 ps hold (FF)
     - ``release_1_0_r2``, ``make flat-timing``
   * - Port registers across the levels
     - within 30 ps of their mean
     - 11.6 ps (SS), 9.5 ps (FF)
     - ``release_1_0_r2``, ``make flat-timing``
   * - Static IR drop, each level and summed (estimate)
     - 0.5% and 2.5%, at most 3% together
     - 0.33% and 2.13%, 2.46% together
     - ``release_1_0_r2``, ``make ir-sum``
   * - Power with the workload's activity
     - (estimate)
     - 59.7 mW a partition, 264.0 mW for the chip
     - ``release_1_0_r2``
   * - DRC and router markers
     - none beyond a stock block's
     - 0 and 0 at both levels
     - ``release_1_0_r2``
   * - Bank clock lead at the fast corner (estimate)
     - at least 35 ps
     - 42.0 to 45.6 ps in the partition, 35.3 ps at the top's SRAMs
     - ``release_1_0_r2``, finish-stage logs
   * - Partition utilization
     - 56%
     - 55.97% placed, 56.6% routed
     - ``release_1_0_r2``, ``make floorplan-routed``
   * - Partition and die outline (frozen)
     - near square
     - 176 x 129.33 um, 364 x 306.66 um
     - ``release_1_0_r2``
   * - Plain channels between partitions
     - at most 12 um
     - 11.96 um
     - ``release_1_0_r2``, ``make floorplan-routed``
   * - Cells per partition and at the top
     - 20,000 and 15,000 estimated
     - 6,024 and 17,446 after synthesis, 8,648 and 28,489 routed
     - ``release_1_0_r2``
   * - SLVT share after routing
     - at most 32%
     - 5.5% partition, 7.1% top, 6.2% chip
     - ``release_1_0_r2``, ``make slvt-share``
   * - Scan chains
     - at most 250 flops
     - 8 of 161 to 167 (partition), 64 of 94 to 215 at the top's ports
     - ``release_1_0_r2``, ``make scan-shift scan-shift-top``
   * - Line and branch coverage
     - 90% at each level
     - 100% and 100% (partition), 99.6% and 99.3% (top)
     - ``release_1_0_r2``
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 28 and 20 (partition), 27 and 18 (top)
     - ``release_1_0_r2``
   * - Static-binding ECO: changed instances
     - 0 cells added, removed or resized, at most 6 nets rerouted a partition; 0 at the top
     - 0 cells added, removed, resized or moved, 1 spare connected and 4 nets
       rerouted in each partition; 0 cells, 4 spares and 16 nets for the
       chip's four instances; top unchanged
     - ``release_1_0_r2``, frozen check of ``sbl_way_eco``, ``make eco-top-frozen``
   * - Static-binding ECO: slack and verdict
     - at least 0 ps; SIGNOFF PASS
     - partition +72.8 ps (SS) and +11.1 ps (FF), SIGNOFF PASS; top with the
       ECO +49.5 ps (SS) and +13.8 ps (FF), SIGNOFF OPEN on the frozen and goals checks (tool rows); flat with the ECO in all four instances +17.5 ps (SS) and +11.3 ps (FF)
     - ``release_1_0_r2``, ``make flat-timing-eco``

Rebuilding a release
====================

A release is rebuilt from its commit alone. Check the commit out into a new
folder, give it an empty ``build/`` (an empty folder or a link to one), and
run these in order:

.. code-block:: text

   make signoff
   make -k release
   make handoff

``make signoff`` synthesizes and lays out both levels, frozen and ECO, to GDS
and runs the ``signoff`` command with ``--record`` and the own checks. ``make
-k release`` applies the release bars to every configuration of the same build
and exits 2, since ``sbl_eco`` fails them on its tool rows (and
``sbl_eco_1125`` from release 1.2, and ``sbl_1125`` in release 1.2 on the test
``aging``). ``make handoff`` writes and checks the hand-off views. The runs
with ``--record`` write their figures to ``runs/signoff.csv``, so a rebuild
that leaves that file unchanged has repeated the release's recorded figures.
The layout sessions run with ``NUM_CORES`` threads (8 by default). The release
runs used the default, and a layout is known to repeat byte for byte at the
same thread count (release 1.5's top layout equals that of its trial ``t2``).
Release 1.5's run took about two and a half hours with the commands and job
counts listed in section 1 of its run record. Releases 1.0 and 1.1 sign off
four configurations at 941 ps, and releases 1.2 to 1.5 eight, at both
grades. Each release's run record lists the exact
commands of its run.

Known limitations of the layout
===============================

These limitations belong to the layout's history: targets missed, settings
that rest on few trials, and figures that are not measured. Those that the
chip team sees stand in the Burdock-SBL integration notes, section "Known
limitations", and those of the testbench and the proofs in the Burdock-SBL
specification, section "Known limitations of the verification".

Top scan wire
-------------

The top's scan wire (nets that load a scan input) is 49,803 um in release
1.5 (49,630 um in release 1.4, on the same chains and order), against a
target of 34,000 um (1.25 times release 1.0's 27,276 um), and 67,644 um in
release 1.3. Three orders were tried (run ``release_1_4_trials``, trials
``t1`` to ``t3``); the best figure is 48,842 um, in trial ``t8`` on an
earlier partition. The class counts a whole net, and each scan flop
(``SDFHx1``, output ``QN`` only) drives its logic and the next scan input
from its one output: the same nets without their scan inputs hold 35,703 um
by half perimeter at the tree stage of trial ``t3``, more than the target
alone. What the scan inputs add fell from 30,395 to about 14,800 um at the
tree. Release 1.0 counted less because its repair then split long nets with
buffers.

Top shift-path hold buffers
---------------------------

The top's hold buffers on shift paths rose from 49 to 80 in release 1.4,
against the condition that the new scan order not raise them, and to 84 in
release 1.5, whose route stage added 43 on shift paths against 39 on the
same chains (``scripts/shift_path_holds.py``). 73 of them
stand between two clock leaves (19 of 49 in release 1.3): the top's tree now
has 401 leaves against 292, on the placement made without the chains, and
the chains change leaf 399 times against 321. The leaf path over the
leaves' middles links leaves whatever their clock arrival (67 with release
1.3's placement and tree, trial ``t2``). A price on the leaves' mean arrival
(trial ``t11``) gave 84 and was not adopted (run ``release_1_4``, section 3,
and ``release_1_4_trials``, section 6). The partition's fell from 24 to
13, and the top's hold buffers as a whole from 205 to 154.

Top SLVT share
--------------

The top's SLVT share rose from 6.0% in release 1.4 to 7.1% in release 1.5
(chip 6.2 to 6.7%, limit 32%). The tree stage leaves about the same LVT and
SLVT cells in both releases; the route stage's setup repair of release 1.5
resized 2,883 gates and inserted 96 buffers, against 2,466 and 203, and left
1,770 LVT and 1,508 SLVT cells against 1,351 and 1,276. The top recovers no
power after its setup repair (the partition does). A trial after the release
(``t7``: release 1.5 with the partition's power recovery at the top) left
the LVT and SLVT cells as they were (1,770 and 1,508) and gave 150 hold
buffers, 82 on shift paths, and 49,779 um of scan wire, so it was not
adopted; no other way of taking those cells back to RVT was tried.

Delay cells on the read-data outputs
------------------------------------

In the partition, 72 delay cells stand between the ``rd_data`` output
inverters and the ports. Those outputs' fast-corner hold sits at the 8 ps
margin because the output budgets count from a reference register at the
mean arrival, which the constraints' helper picks: a bank register, whose
clock path shares 11.6 ps less common-path credit with the read-data
registers than release 1.1's reference, an ``rd_data`` register, did (run
``release_1_4_trials``, section 3).

Input-port chains
-----------------

The input-port chains of the partition are set by the slow corner, where a
port's launch through the reference register gets no common-path credit, so
the 5% derates count in full over the whole clock latency (run
``release_1_4_baseline``, section 5). Each functional input now takes one
delay cell, and the budgets stand as they were.

Delay cells by level
--------------------

The delay cells are free for the setup repair in the partition and not at
the top. That split rests on two trials (the partition's global route
overflowed by one track without them, and the top's detailed route did not
converge with them), not on a rule.

Overflow of the incremental route
---------------------------------

The route stage's second hold repair reroutes the nets it touches
incrementally, and the router prints no usage table for that route, so its
overflow is not measured. The detailed route's violation count (0 at both
levels in run ``release_1_4``) stands for it.

Top setup at 889 ps
-------------------

The top's sign-off setup at 889 ps is +40.3 ps in release 1.5, on the
stash's order logic (``u_learn.u_stash.g_entry[0].stamp_q[0]`` to
``order[6][1]``), which the repairs built with smaller cells than in release
1.4 (run ``release_1_5``, section 5). In release 1.4 it was +16.1 ps (+52.6
ps in release 1.3), on
the input path from ``lrn_valid`` to ``u_lrn_queue.level_q[5]``, an input
with a 420 ps budget from the registers' mean arrival. The setup repair maps
that cone anew on the new placement and leaves it above its 5 ps margin.
Timed by the layout tool on each release's routed top at 889 ps, the path
reads +105.8 ps in release 1.3 and +16.3 ps in release 1.4: its data path
from the pin takes 310.4 ps against 232.8 ps, with ten cells behind the
input buffer against eight and mostly RVT cells where release 1.3 had SLVT
and LVT ones, and its capture clock arrives 14.5 ps earlier. Flat timing,
register to register, improved (+32.6 to +38.9 ps at 889 ps).

Flat against partition-alone timing
-----------------------------------

Inside a partition, flat timing reads register paths up to 26.8 ps worse
than the partition alone on the same parasitics (+36.5 ps against +63.3 ps
in ``u_way1``). The top ties ``cfg_seed``, and the layout tool's timer then
counts the inputs of a gate fed by two seed registers as switching on the
same edge. The sign-off's timer has no such term and reads +63.7 ps both
ways (run ``flat_vs_partition``, ``make flat-path-compare``).

Flat timing's port budgets
--------------------------

From release 1.2 flat timing reads the port budgets from the reference
register's clock arrival midway between early and late, as the sign-off
does. Release 1.1's flat timing read them as the layout tool's timer does.

Read-path placement
-------------------

A placement of the partition's read path that shortens the western banks'
read-data wires was not tried. The partition's switching power, which
covers every net, is 1.55 mW of its 59.6 mW (run
``hold_recovery_diagnosis``).

Commit message
--------------

One testbench commit message (``db9e6c9``) names the four-state simulator by
its tool name.
