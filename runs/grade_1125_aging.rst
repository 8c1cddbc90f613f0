===============================================
The top's test "aging" at 889 ps: one aged miss
===============================================

1. Run
======

The top's testbench, built by the sign-off for ``sbl_1125`` in a CI run of
commit ``b833a84``, was run alone with ``+test=aging`` at
``+period_ns=0.889`` and its default seed, then at 0.941, 0.900, 0.920 and
0.960 ns, and at 0.889 and 0.941 ns with ``+seed=2`` to ``+seed=12``. Only
the first run fails:

.. code-block:: text

   PHASE cycle 51684: entries stamped just before the epoch wrap stay live across it
   BENCH ERROR cycle 112045: lease limit 10: CNT_AGED 110, 111 expired keys found gone

The same miss stops the sign-off's ``bench``, ``gatesim``, ``coverage`` and
``mutants`` checks of ``sbl_1125``. The ECO's testbench passes every run at
889 ps.

2. Cause
========

A debug copy of the testbench, outside the repository, traced the design's
every way and stash write against the testbench's count. The design made
110 deletions by the aging pass and by drains, and they match 110 of the
testbench's 111 keys found gone one for one. The 111th key is the test's
static stash entry, and its history is listed below.

==========  ===============================================================
Cycle       Event
==========  ===============================================================
5173        APB entry write: stash entry 2, static, stamp 0
42464       drain attempt on stash entry 2, which is not expired (the stash
            ages dynamic entries only)
42477       written at way 0, bank 1, row 189 (location 0x01bd), still
            static with stamp 0; the stash copy is cleared at 42484
45682       lookups return EXPIRED at 0x01bd, since the frozen design ages
            static entries in the ways
62939       an add at epoch 249 finds 0x01bd expired, the first candidate in
            way order, and overwrites it (ADDED at 0x01bd); no aged count
92835       a lookup of the old key misses, and the testbench counts it as
            aged
==========  ===============================================================

The specification overwrites an expired entry on an add (section
"Commands") and counts in CNT_AGED only the entries that the aging pass or a
drain deletes (section "Register map"), so the design is right. The
testbench never learns where the drain put the key, since the key returned
EXPIRED and never HIT, and it does not take the add's overwrite of an
expired slot as a way for a key to go. At 941 ps the same key is drained
too, but no add lands on its slot, and the aging pass deletes and counts it.
The APB timing at 889 ps changes how the stimulus draws its random keys,
which puts one of the last phase's 30 adds on that slot.

3. What follows
===============

The RTL is unchanged. The testbench is the specification's and is not
changed here. The five failing items of ``sbl_1125`` are listed in
``signoff/pending`` with this reason, and the 889 ps grade of the top stays
open on them. A testbench change was sketched in the debug copy (a key whose
slot an add reports is marked as possibly overwritten, and the check accepts
CNT_AGED between the sure and the possible counts). With it, ``aging``
passed at 0.889 ns with seeds 1 to 5 and at the four other periods, and
``stash`` passed at 0.889 and 0.941 ns. Other tests and seeds were not run
with the sketch.

4. Release 1.3
==============

Release 1.3 corrected the top's testbench as sketched above, but without
the range between sure and possible counts: the scoreboard learns a key's
place from EXPIRED verdicts as from HIT, an ADDED over a key last seen
expired at that slot retires it without an aged count, and only a key that
an add may have overwritten where no port showed it may be missing from
``CNT_AGED``, a number that every run prints (``AGED UNSEEN``). A directed
step at the end of ``test=aging`` builds this record's case in every run.
``runs/release_1_3.rst`` gives the runs. The five rows of ``sbl_1125`` were
taken out of ``signoff/pending``.
