==============================================================================
Bank clock lead at the top's SRAMs
==============================================================================

The specification (section "Clocking, clock gating and scan") asks that every
SRAM clock pin be clocked at least 35 ps ahead of the earliest register that
drives the SRAM's inputs, at the fast corner. Release 1.4 missed it at the
top: 31.7 ps at the VLAN table at the finish stage of run ``release_1_4``.
This record finds where the lead went, gives the trials of release 1.5 and
the route stage's new check. The release run itself is in the run record
"Release 1.5: the bank clock lead at the top's SRAMs".

All figures below are midway between early and late arrival, as the port
budgets take them, in ps, from the lines ``sram lead`` and ``sram path``
that ``flow/sram_leads.tcl`` prints into the stage logs (``4_cts.log``,
``5_route.log``, ``5_eco.log``, ``6_finish.log``). FF is the fast corner, SS
the slow one. The SRAM views are typical only, so every lead is an estimate.

1. Where the lead goes in release 1.4
=====================================

Method
------

The report lines were added to the stage scripts of commit ``aefb854``
(release 1.4's flow) and nothing else: a report at the end of the tree
stage; in the route stage after the first global route (``grt1``), after the
setup repairs (``repair``), after the first hold repair (``hold1``), after
the second global route (``grt2``), after the second hold repair on it
(``hold2``) and on the extracted wires of the detailed route (``routed``);
and on the extracted wires of the ECO and finish stages. Both levels were
built again with them from release 1.4's synthesis netlists in build
``w15``. Their routed DEFs (``5_route`` and ``6_finish``) and the
partition's LEF and Liberty views equal those of run ``release_1_4`` byte
for byte (``cmp``), so these are release 1.4's layouts.

The top's lead by stage
-----------------------

The VLAN table (``u_vlan.u_sram``, pin ``clk``) is the worst SRAM at every
stage; the learn queue (``u_lrn_queue.u_ram_hi`` and ``u_ram_lo``, pins
``rclk`` and ``wclk``) is given by its worst pin.

========  ==========  ============  =========  =========  ==========  ==========
Stage     VLAN pin    VLAN first    VLAN FF    VLAN SS    queue FF    queue SS
          arrival FF  register FF   lead       lead       lead        lead
========  ==========  ============  =========  =========  ==========  ==========
tree      154.0       203.2         49.2       73.1       54.8        74.8
grt1      173.7       206.4         32.7       48.1       46.0        55.7
repair    173.7       206.4         32.7       48.1       46.0        55.7
hold1     173.7       206.4         32.7       48.1       46.0        55.7
grt2      182.6       221.5         39.0       54.2       46.1        56.4
hold2     182.6       221.5         39.0       54.2       46.1        56.4
routed    163.4       195.1         31.7       44.3       43.6        55.5
eco       163.4       195.1         31.7       44.3       43.6        55.5
finish    163.5       195.1         31.7       44.3       43.6        55.5
========  ==========  ============  =========  =========  ==========  ==========

The VLAN table's first register is ``u_keybuild.c0_data[34]``, behind the
clock gate ``u_keybuild.u_gate_c0`` and three buffers of its gated tree, at
every fast-corner row. The line of the finish stage reads::

   sram lead finish     u_vlan.u_sram.g_256x64.u_ram/clk           fast  pin  163.5  first  195.1  lead   31.7  (u_keybuild.c0_data[34]$_DFF_P_/CLK)

No step after the tree moves the lead on the layout. The setup and hold
repairs of the route stage leave it as it is (``grt1`` = ``repair`` =
``hold1``, ``grt2`` = ``hold2``): the branch's cells are kept from the
repairs. The ECO and finish stages change it by 0.1 ps at most. What moves
is the estimate: 16.5 ps are lost between the tree's estimate on placement
wires and the first global route's, 6.3 ps come back on the second global
route's and 7.3 ps go again on the extracted wires.

Which side moved
----------------

Both sides start at the root buffer at the die centre (``clock_root``).
From its output, in ps at FF (SS in brackets):

==================  =============  =============  =============  =============
Segment             tree           grt1           grt2           routed
==================  =============  =============  =============  =============
five delay cells    46.5 (72.8)    48.8 (76.2)    49.3 (76.8)    46.1 (73.6)
last delay cell     20.2 (40.7)    23.5 (56.9)    24.9 (57.4)    22.1 (49.8)
long net to the     9.3 (9.3)      28.1 (27.8)    21.8 (22.0)    18.6 (18.7)
VLAN's buffer
branch buffer, pin  19.7 (33.9)    21.5 (37.3)    21.3 (37.0)    20.8 (35.7)
SRAM side, total    95.7 (156.7)   121.9 (198.2)  117.3 (193.2)  107.6 (177.8)
register side       144.9 (229.7)  154.6 (246.3)  156.2 (247.5)  139.3 (222.1)
lead                49.2 (73.1)    32.7 (48.1)    39.0 (54.2)    31.7 (44.3)
==================  =============  =============  =============  =============

- The SRAM side is 11.9 ps later at FF on the extracted wires than the tree
  priced it (21.1 ps at SS). The branch's six delay cells stand at the die
  centre and the last one drives one net to the five branch buffers: four
  beside the learn queue, 73 um east, and one beside the VLAN table, 116 um
  west and 20 um north. That net carries the wide rule ``top_clock`` and
  was routed mostly on M6 and M7. The tree priced it at 9.3 ps; it extracted
  at 18.6 ps, and its larger load slowed the cell that drives it by 1.9 ps
  at FF and 9.1 ps at SS.
- The register side is 5.6 ps earlier at FF on the extracted wires (7.6 ps
  at SS), mostly in the clock gate's tree (its wires priced at the clock
  layer's values against shorter routed wires on lower layers).
- The tree stage's own estimate is not what a later session of the same
  database gives. Read again from the tree stage's database with the same
  wire values, the long net reads 31.0 ps and the lead 34.3 ps. In the tree
  stage, the wide rule is given to the net in the session, and the estimate
  then takes the wide wire's lower resistance: with the rule given again in
  a later session the net reads 9.3 ps, and without it 31.0 ps. The
  extracted wide wire (18.6 ps) lies between.
- The partition's bank nets carry a wide rule too, and there the tree's
  estimate tracks the extraction: g_bank[1] is priced at 87.3 ps at the tree
  and extracted at 83.5 ps, its lead 53.1 ps at the tree and 48.3 ps routed.
  Its branch buffers stand 1.6 um from the banks' row edge and each wide net
  runs about 84 um to one pin; the top's long net serves five loads 73 and
  116 um from its driver through M7 stubs and M6 runs.

Hold cells on the SRAMs' input paths
------------------------------------

Hold buffers (instances ``holdN``) in the logic that drives the inputs of
each top SRAM other than its clocks, counted on the tree, route and finish
databases of release 1.4: VLAN table 0, learn queue high half 0, low half 1
(the same buffer at all three stages). The lead has not been bought with
hold cells.

The partition's bank branch
---------------------------

Worst bank at each stage (FF, SS):

========  ==========  ==========  ==========
Stage     bank        FF lead     SS lead
========  ==========  ==========  ==========
tree      g_bank[0]   52.9        128.2
grt1      g_bank[5]   22.5        94.6
grt2      g_bank[6]   29.5        100.0
routed    g_bank[1]   48.3        116.6
finish    g_bank[1]   48.4        116.6
========  ==========  ==========  ==========

The global route's estimates put the partition's lead at 22.5 ps, and the
extraction at 48.3 ps: global-route estimates of the wide bank nets are not
a measure of the lead either. The partition's tree stage stops the build
under 42 ps on its estimate; no stage before this release measured either
level's lead on extracted wires.

2. Fix: trials
==============

The cause lies in the top's tree stage, which sets the SRAM branch's delay
(add one delay cell at the centre until the lead at FF falls to 55 ps or
under, and stop the build under 40 ps) on estimates that put the branch's
long net at half its extracted delay. The partition is not changed.

Each trial was built from the top's tree stage on, at 8 threads, and judged
on the route stage's extracted wires. In ``t1`` and ``t2`` the partition was
built again from its floorplan (the stages' common files changed), and its
routed DEFs and views equal release 1.4's byte for byte (``cmp``); ``t3``
and ``t6`` took those of ``t1`` and ``t2``; ``t4`` routed the partition
again (its route hook changed), and that partition was not compared before
the trial's build folder was removed. The build folders of ``t3``, ``t4``
and ``t6`` were removed before this record was written; their figures below
are from the lines that their runs printed while this record's trials were
judged.

- ``t1``: the tree stage prices the SRAM branch with estimates that foretell
  extraction from the platform's extraction rules (the hook
  ``sram_branch``, ``tools/README.rst``), and goes back to the platform's
  wire values afterwards for the repairs. The delay nets keep ``top_clock``.
- ``t2``: as ``t1``, and the SRAM branch's delay cells drive their nets at
  the default width (``sram_delay_rule 0``).
- ``t3``: as ``t1``, with ``top_clock`` kept for routing but the lead priced
  with the delay nets at the default width.
- ``t4``: as ``t2``, and the router keeps the delay nets on the clock
  layers M4 to M7, as it does the SRAM pin nets.
- ``t6``: as ``t2``, with a rule of spacing alone on the delay nets.

======  ==========  ==========  ===========  ===========  ===========  ===========
Trial   delay       VLAN FF     VLAN FF      queue FF     hold cells   scan wire
        cells       at tree     routed       routed       (shift)      um
======  ==========  ==========  ===========  ===========  ===========  ===========
1.4     6           49.2        31.7         43.6         154 (80)     49,630
t1      5           54.6        40.1         52.0         188 (90)     49,889
t2      4           47.5        48.7         55.8         133 (84)     49,803
t3      4           47.5        not routed   not routed   -            -
t4      4           47.5        47.4         -            -            -
t6      4           -           not routed   not routed   -            -
======  ==========  ==========  ===========  ===========  ===========  ===========

- ``t1`` reached 40.1 ps, but its tree foretold 54.6 ps: with the wide rule
  given in the session the estimate from the rules is 14.5 ps early, as the
  wire values' was. It added 188 hold buffers (90 on shift paths).
- ``t2`` foretold 47.5 ps at the tree and extracted 48.7 ps; the learn
  queue 56.4 and 55.8 ps. The finish stage's setup figure rose from +16.3 to
  +21.8 ps, hold buffers fell to 133, and the sign-off slack check at 889 ps
  (``--only slack``) read +40.3 ps setup and +6.6 ps hold (release 1.4:
  +16.1 and +7.6); at 941 ps +92.3 and +6.6 ps.
- ``t3`` and ``t6`` were stopped in the route stage's detailed route, after
  540 s and 23 iterations (``t3``) and 180 s and 21 iterations (``t6``), with
  three to five violations on M6 and V6 left, where the top's detailed route
  takes about 20 s otherwise. A wide rule, or a rule of spacing, on the four
  delay nets at the centre did not finish routing. The tree figure of ``t6``
  was not read before its folder was removed.
- ``t4`` routed with a lead of 47.4 ps (130 hold buffers, 83 on shift paths,
  49,789 um of scan wire at the route stage), but its ECO stage's
  incremental route of six nets was stopped after 300 s and 24 iterations
  with two to four violations left on M6.

``t2`` is adopted; the release build (run ``release_1_5``, a clean build of
commit ``06afd84``) gave the same routed DEFs byte for byte. Its lead is
foretold at the tree within 1.2 ps, so the
tree's ceiling of 55 ps and floor of 40 ps hold on the routed layout too.
The read path from each SRAM gains what the lead gains, and the paths into
it lose it: the lead at SS grew from 44.3 to 83.5 ps at the VLAN table, and
the top's worst setup path is not among them (+40.3 ps at 889 ps). The hold
buffers on SRAM inputs are as in release 1.4 (0, 0 and 1).

After the release run, trial ``t7`` (the release with the partition's power
recovery after the route stage's setup repair turned on at the top) routed
with a lead of 47.0 ps, 150 hold buffers (82 on shift paths), 49,779 um of
scan wire and the same 1,770 LVT and 1,508 SLVT cells as the release; it
was not adopted.

Three figures of ``t2``, and of the release, are worse than release 1.4's:
84 hold buffers on shift paths against 80, 49,803 um of top scan wire against
49,630 um, and a top SLVT share of 7.1% against 6.0% (run record "Release
1.5: the bank clock lead at the top's SRAMs", section 4). The chains'
order and the tree stage's 72 hold buffers (40 on shift paths) are the same
as release 1.4's; the difference comes from the route stage (43 shift-path
buffers against 39). Of the 77 scan inputs that end such chains in ``t2``,
71 also end one in release 1.4. No fix for them was tried in this release.

3. The route stage stops on a short lead
========================================

At both levels the route stage, the first to see routed, extracted wires,
now measures every SRAM's lead at FF after extraction and stops the build
under 35 ps (``routed_sram_lead`` in both levels' settings,
``check_sram_leads`` in ``flow/sram_leads.tcl``), so that ``make signoff``
fails on it. The tree stages keep their own floors (42 ps in the partition,
40 ps at the top) on their estimates.

On a bad input: in build ``bad`` (a clean checkout of commit ``06afd84``
with the top's floor set to 60 ps in its settings), ``make sbl-gds`` stopped
at the top's route stage, 22:20 UTC, exit 2; then, with the partition's
floor set to 60 ps as well, ``make sbl_way-route`` stopped at the
partition's route stage, 22:24 UTC, exit 2. The stage logs read:

.. code-block:: text

   sram lead routed: worst 48.7 ps at the fast corner, 60.0 asked
     48.7 ps at the fast corner on the routed wires, 60.0 asked
   make: *** [flow/flow.mk:169: build/sbl/5_route.odb] Error 1

   sram lead routed: worst 48.3 ps at the fast corner, 60.0 asked
     48.3 ps at the fast corner on the routed wires, 60.0 asked
   make: *** [flow/flow.mk:168: build/sbl_way/5_route.odb] Error 1

Neither stage left a database behind. ``make
sram-lead-self-test`` runs the same check on each level's routed database
with the floor 1 ps above the lead it measures there, and must see it fail;
it ran on the release build (run record "Release 1.5: the bank clock lead at
the top's SRAMs").

No check of what the ``signoff`` command checks was added: it times the
SRAMs' hold, not the lead.
