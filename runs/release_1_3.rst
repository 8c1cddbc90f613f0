==============================================================================
Release 1.3: the 889 ps grade at the top, with the testbench's aged count
==============================================================================

1. Run
======

Release 1.3 is commit ``2aab8ef``. In a clean checkout of that commit, whose
build folder started empty, these ran one after the other from 12:26 UTC:

.. code-block:: text

   make -k sbl_way-gds sbl_way-views sbl-gds      12:26 to 12:35 UTC, exit 0
   make -k eco-sources synth-sbl_way_eco \
        sbl_way_eco-gds sbl_way_eco-views sbl_eco-gds   12:36 UTC, exit 0
   make -k -j2 signoff SIGNOFF_JOBS=7             12:36 to 13:52 UTC, exit 0
   make -k -j3 release SIGNOFF_JOBS=5             13:52 to 15:20 UTC, exit 2 (section 2)
   make handoff                                   15:20 UTC, exit 0
   make sbl-picture sbl_way-picture               15:20 UTC, exit 0
   make handoff-check-self-test                   15:21 UTC, exit 0
   make hold-buffers-self-test                    15:21 UTC, exit 0
   scripts/seed_table.sh both 12                  15:21 to 15:24 UTC, exit 0

``make signoff`` ran the ECO's directed test (both testbenches at both
grades), ``signoff run --record`` on all eight configurations, the
equivalence proof of the ECO partition, and the own checks and flat timing
of the frozen and of the ECO build at both grades. ``make release`` ran
``signoff run --release`` on each configuration. The seed table (section 4)
ran last on the same checkout.

The RTL, constraints, flow, ECO patches, margins, port budgets, outlines,
pins and layouts are those of release 1.2. Commits after release 1.2's
``072fc4b`` change the top's testbench (section 5), the top's sign-off
configurations at both grades (two faults, section 6), ``signoff/pending``,
the CI target, the ECO's directed-test script and two new scripts
(``scripts/seed_table.sh``, ``scripts/seed_table_rst.py``), and documents.

The routed DEFs of ``sbl_way``, ``sbl``, ``sbl_way_eco`` and ``sbl_eco`` in
this build equal those of release 1.2's build (run ``release_1_2``) byte
for byte (``cmp``), and the stage figures of both layouts are the same
(``runs/runs.csv``). The reports of flat timing at both grades, frozen and
ECO, of the hold-buffer counts and of the scan checks equal release 1.2's
apart from the checkout's path, and ``--record`` left ``runs/signoff.csv``
unchanged.

2. Verdicts
===========

The runs with ``--record`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_1125: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

``make -k -j3 release SIGNOFF_JOBS=5`` gave these verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``sbl_1125`` is signed off and passes its release bars, as do ``sbl_way``,
``sbl``, ``sbl_way_eco``, ``sbl_way_1125`` and ``sbl_way_eco_1125``. The
faults check now runs at ``sbl`` and ``sbl_1125`` (section 6), which is why
they count one check more than in release 1.2. ``sbl_eco`` and
``sbl_eco_1125`` are open, and fail their release bars, on the frozen check
and the goals that rest on it alone: the frozen check stopped again with
"frozen.start is the final layout itself" (the sign-off's version 1.6d),
since the top's DEF of the ECO build equals the frozen one. Their rows in
``signoff/pending`` are tool rows, and ``make eco-top-frozen`` stands in
(it passed in ``make signoff``). ``make release`` exits 2 on those two.

``make handoff`` built the 24 files, and the view check passed on both
levels (492 pins and 538 shapes in the partition, 535 and 667 at the top).
The manifest sum is
``add197e21a788465dfd1537a8cc790c9bd0401b8736e1801708dcc06277f2b23`` (sum of
``manifest.sha256``). It lists the same sums as release 1.2's manifest but
for the two GDS files, whose headers carry their date. The pictures made
again from the routed databases equal the committed ones byte for byte.

3. Figures
==========

The sign-off's figures of each configuration (``--record`` runs) are listed
below. They equal release 1.2's.

======================  ==========  ==========  =========  ========  =======
Configuration           Setup (SS)  Hold (FF)   Power      IR drop   Verdict
======================  ==========  ==========  =========  ========  =======
``sbl_way``             +120.9 ps   +8.0 ps     59.62 mW   0.30%     PASS
``sbl_way_1125``        +68.9 ps    +8.0 ps     63.10 mW   0.32%     PASS
``sbl_way_eco``         +117.0 ps   +8.0 ps     59.62 mW   0.30%     PASS
``sbl_way_eco_1125``    +65.0 ps    +8.0 ps     63.10 mW   0.32%     PASS
``sbl``                 +104.6 ps   +7.9 ps     263.48 mW  2.13%     PASS
``sbl_1125``            +52.6 ps    +7.9 ps     278.82 mW  2.25%     PASS
``sbl_eco``             +104.6 ps   +7.9 ps     263.48 mW  2.13%     OPEN
``sbl_eco_1125``        +52.6 ps    +7.9 ps     278.82 mW  2.25%     OPEN
======================  ==========  ==========  =========  ========  =======

Flat timing of both levels, with the frozen and with the ECO partition in
all four instances, both modes:

====================  ============  ============  ============  ============
Build                 941 ps setup  941 ps hold   889 ps setup  889 ps hold
====================  ============  ============  ============  ============
frozen                +84.6         +8.4          +32.6         +8.4
ECO                   +84.6         +8.4          +32.6         +8.4
====================  ============  ============  ============  ============

The own checks passed on both builds with release 1.2's figures: floorplan,
SLVT share (4.7%, 6.1% and 5.3%), hold buffers (623 and 205), both scan
shift runs (8 chains of 161 to 167 flops, 32 of 94 to 215 at the top), the
four-state reset, the resets at their minimum length at both grades, and
the IR sums (2.43% at 941 ps, 2.57% at 889 ps). The ECO's frozen check of
``sbl_way_eco`` and ``sbl_way_eco_1125`` counted 0 cells added, removed,
resized or moved and 4 nets rerouted, and the equivalence proof of the ECO
netlist against the patched RTL passed. Coverage at ``sbl`` and
``sbl_1125`` is 99.643% of lines (1,116 of 1,120) and 99.302% of branches
(427 of 430), and the mutants are caught at 27 of 30 and 18 of 20 in
control logic at both, the same survivors as in release 1.2. The
throughput goals read 560 lookups per 1000 cycles at both grades and 93.4
and 89.5 cycles between adds.

4. Seed table
=============

``scripts/seed_table.sh both 12`` built both testbenches on the RTL in
Verilator and ran every test of the top's testbench (10 tests) and of the
partition's (8 tests) at 0.941 and at 0.889 ns with ``+seed=1`` to
``+seed=10``, 360 runs. The table below is the output of
``scripts/seed_table_rst.py`` on its ``table.csv`` (generated; P is a last
line of ``BENCH PASS``, F anything else). Seconds are the wall time of the
ten runs of a row, 12 runs side by side.

=========  ==========  ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  =======
Bench      Test        Period    s1  s2  s3  s4  s5  s6  s7  s8  s9  s10  Seconds
=========  ==========  ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  =======
top        aging       0.941 ns  P   P   P   P   P   P   P   P   P   P    16
top        aging       0.889 ns  P   P   P   P   P   P   P   P   P   P    11
top        apb         0.941 ns  P   P   P   P   P   P   P   P   P   P    4
top        apb         0.889 ns  P   P   P   P   P   P   P   P   P   P    5
top        blocks      0.941 ns  P   P   P   P   P   P   P   P   P   P    18
top        blocks      0.889 ns  P   P   P   P   P   P   P   P   P   P    20
top        code        0.941 ns  P   P   P   P   P   P   P   P   P   P    22
top        code        0.889 ns  P   P   P   P   P   P   P   P   P   P    21
top        ecc         0.941 ns  P   P   P   P   P   P   P   P   P   P    2
top        ecc         0.889 ns  P   P   P   P   P   P   P   P   P   P    2
top        learn       0.941 ns  P   P   P   P   P   P   P   P   P   P    4
top        learn       0.889 ns  P   P   P   P   P   P   P   P   P   P    5
top        relocation  0.941 ns  P   P   P   P   P   P   P   P   P   P    23
top        relocation  0.889 ns  P   P   P   P   P   P   P   P   P   P    23
top        resets      0.941 ns  P   P   P   P   P   P   P   P   P   P    5
top        resets      0.889 ns  P   P   P   P   P   P   P   P   P   P    5
top        stash       0.941 ns  P   P   P   P   P   P   P   P   P   P    4
top        stash       0.889 ns  P   P   P   P   P   P   P   P   P   P    6
top        workload    0.941 ns  P   P   P   P   P   P   P   P   P   P    58
top        workload    0.889 ns  P   P   P   P   P   P   P   P   P   P    60
partition  access      0.941 ns  P   P   P   P   P   P   P   P   P   P    0
partition  access      0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  ecc         0.941 ns  P   P   P   P   P   P   P   P   P   P    0
partition  ecc         0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  hash        0.941 ns  P   P   P   P   P   P   P   P   P   P    0
partition  hash        0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  lease       0.941 ns  P   P   P   P   P   P   P   P   P   P    2
partition  lease       0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  lookup      0.941 ns  P   P   P   P   P   P   P   P   P   P    0
partition  lookup      0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  mixed       0.941 ns  P   P   P   P   P   P   P   P   P   P    0
partition  mixed       0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  resets      0.941 ns  P   P   P   P   P   P   P   P   P   P    5
partition  resets      0.889 ns  P   P   P   P   P   P   P   P   P   P    0
partition  workload    0.941 ns  P   P   P   P   P   P   P   P   P   P    2
partition  workload    0.889 ns  P   P   P   P   P   P   P   P   P   P    0
=========  ==========  ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  =======

360 runs, 0 failed

Every top run printed ``AGED UNSEEN 0`` at each aged check and at its end:
no run met a key that an add may have overwritten unseen, so every
``CNT_AGED`` check of the table was exact. Every ``test=aging`` run met the
directed step with ``static entries age in the ways: 1``, the drained
static key at its way-0 slot and the add at that same slot.

No other failure was met, so there was none to trace and nothing new in
``signoff/pending``. The partition's testbench is that of release 1.2.

5. The testbench against release 1.2, by function
=================================================

``git diff 072fc4b 2aab8ef -- tb/`` changes three files of the top's
testbench (159 lines added, 11 removed). The partition's testbench and every
other check, tolerance, test, seed, run length and stimulus of the top's are
unchanged, except for the directed step that the run of ``test=aging`` now
ends with.

================================  ==================================================================
Function                          Change
================================  ==================================================================
``Board`` (fields)                New ``maybe_retired``, the keys that an add may have overwritten
                                  while expired at a slot where no port had shown them, and
                                  ``count_aged_unseen``, the keys of that set found gone later.
``core_reset``,                   Clear the new set and count with the others.
``clear_counters``
``remove_key``                    A removed key leaves the set.
``note_gone`` (new)               A key that the model held is found gone: it counts as aged, or
                                  as unseen if it is in the set.
``may_overwrite`` (new)           Puts a key that is not surely live into the set, when an add wrote
                                  a slot where it may stand.
``place_added``                   An occupant that is surely expired is still retired without a
                                  count. One that may be live or expired, and every floating key
                                  whose slots include the written slot, now goes into the set
                                  before it floats.
``status_seen``                   ADDED, STASHED or REJECTED for a key that the model held, and
                                  NOT_FOUND for one, count it through ``note_gone`` (before: it was
                                  removed without a count). UPDATED takes the key out of the set.
``verdict_seen``                  An EXPIRED verdict now shows a floating key's place as a HIT did,
                                  and either takes the key out of the set. A stash key seen at a
                                  way location is pinned there at once, since a drain writes the
                                  drained key last. A miss counts through ``note_gone`` (before:
                                  ``count_aged`` alone).
``aged_check``                    Prints ``AGED UNSEEN n`` on a line of its own, then requires
                                  ``CNT_AGED`` between the aged count and the aged count plus
                                  ``n``, which is exact when ``n`` is 0 (before: exact, with no
                                  unseen keys).
``test_aging``                    Ends with the directed step.
``static_drained_overwritten``    The directed step: a key is written as a static stash entry
(new)                             with the aging pass off, its way-0 slot freed and the other stash
                                  entries cleared; commands follow until a drain puts it in that
                                  slot; 16 epoch steps against a lease limit of 10 make it expire
                                  there; a new key whose way-0 slot it is gets added. With static
                                  entries aging in the ways (the frozen design) the add must report
                                  that slot and the old key must miss; after the ECO the old key
                                  must stay there. An aged check follows.
``finish_run``                    Prints ``AGED UNSEEN n`` for every run.
================================  ==================================================================

The stimulus code is unchanged, but a lookup picks a floating key half of
the time while one floats (``pick_lookup_key``), and the corrected model
leaves fewer keys floating. From the first such key on, a run's random draws
differ from release 1.2's. At 889 ps with the default seed the static stash
entry of ``test=aging`` is now deleted by the aging pass and counted, and no
add lands on its slot; the directed step meets the case of
``runs/grade_1125_aging.rst`` in every run instead.

6. Faults
=========

Two faults stand in ``signoff/sbl.toml`` and ``signoff/sbl_1125.toml``, each
a patch of ``rtl/sbl_learn.sv`` under ``tests/cases/`` whose first line says
"deliberate test bug", with ``fails = "bench:run/test=aging"``. The
sign-off's ``faults`` check planted each in a copy of the project and ran the
testbench there:

.. code-block:: text

   sbl       add_counted_aged  pass: caught by bench:run/test=aging: BENCH FAIL (4 errors), after: BENCH ERROR cycle 34557: lease limit 0: CNT_AGED 72, 71 expired keys found gone and 0 unseen
   sbl       drain_not_aged    pass: caught by bench:run/test=aging: BENCH FAIL (3 errors), after: BENCH ERROR cycle 45800: drain of expired stash entries: CNT_AGED 71, 78 expired keys found gone and 0 unseen
   sbl_1125  add_counted_aged  pass: caught by bench:run/test=aging: BENCH FAIL (4 errors), after: BENCH ERROR cycle 35015: lease limit 0: CNT_AGED 72, 71 expired keys found gone and 0 unseen
   sbl_1125  drain_not_aged    pass: caught by bench:run/test=aging: BENCH FAIL (3 errors), after: BENCH ERROR cycle 46432: drain of expired stash entries: CNT_AGED 71, 78 expired keys found gone and 0 unseen

- ``drain_not_aged`` leaves a drain's deletion of an expired stash entry out
  of ``CNT_AGED``. ``test=aging`` fails at its drain phase (``CNT_AGED 71,
  78 expired keys found gone``). Single runs of the faulty RTL with the
  release's testbench in Verilator, default seed, failed ``test=stash`` too
  at both grades (``CNT_AGED after eight commands`` reads 0, expected 1).
- ``add_counted_aged`` counts an add that writes an expired way entry
  directly (a path of depth 0) in ``CNT_AGED``. ``test=aging`` fails at its
  first aged check (``CNT_AGED 72, 71 expired keys found gone``), where the
  adds of the move phase overwrite expired entries, and at the directed
  step (``static entry drained, aged and overwritten: CNT_AGED 113, 111
  expired keys found gone and 0 unseen`` at 889 ps), whose add is the one
  more count. ``test=stash`` passes with this fault. The fault counts no
  overwrite at the end of a longer path.

Both faults were caught at both grades.

7. Not checked
==============

The sign-off was not run on the hand-off files. The typical-only SRAM views
make every figure through a memory an estimate.
