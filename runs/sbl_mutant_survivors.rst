===================================
Mutant survivors at the top level
===================================

.. sectnum::
   :suffix: .

Result
======

The mutant check of run ``sbl_clock_sizes`` left six survivors at the top,
three in the draw over all modules and three in the control draw. One of them
(96) changes the ports and is now caught by the ``stash`` run. The other five
change no port, and simulation of every affected run gives port traces equal
to the clean design's in every cycle.

The table below gives the counts before and after the new test. The figures
after are from the bench built on the sign-off's own mutated netlist
(``+signoff_mutant=N``), not from a new sign-off mutant run.

========================  ====================  ====================
Draw                      Before                After
========================  ====================  ====================
All modules               27 of 30 (90%)        27 of 30 (90%)
Control logic             17 of 20 (85%)        18 of 20 (90%)
========================  ====================  ====================

Survivors
=========

96, drain expiry condition inverted
-----------------------------------

``drain_expire`` becomes ``state != S_DRAIN && stash_expired[stash_oldest]``.
The engine then deletes an expired dynamic stash entry as soon as it is the
oldest, in any state but a drain attempt, and counts it in CNT_AGED. A drain
attempt on an expired entry does nothing. At the ports an expired stash key
gives MISS where EXPIRED is due, STATUS[11:8] drops and CNT_AGED rises, with
the aging pass off and no command run.

The bench allowed MISS for every expired key, because the interface
specification (section "Where requests meet", lease expiry against the aging pass) leaves either
outcome free. The scoreboard now allows MISS only for a key that was expired
while the aging pass was on, or within 256 cycles of a status, after which a
drain attempt may run (Burdock-SBL specification, sections 4.3 and 4.4). The
``stash`` run gains a phase after its core reset. With CTRL.aging_en clear and
a lease limit of 0, three dynamic stash entries are written and one epoch step
expires them. Their lookups must give EXPIRED, STATUS must show three entries
and CNT_AGED 0. Eight commands must then delete exactly one entry by a drain
attempt, and the aging pass deletes the others once it is on again.

The mutant fails the ``stash`` run in 465 errors. The first verdict error
after the epoch step reads:

.. code-block:: text

   BENCH ERROR cycle 28772: verdict tag 1eb5 action 1 hit 0 location 0000
   reason 2 for key 0b47712dffcaaa404c5780eac class 2 presented 28761;
   allowed hit 0 expired 1 miss 0, e.g. tag 1eb5 action 1 hit 0
   location 2000 reason 3
   BENCH FAIL (465 errors)

With the error limit raised, the register checks fail as well:

.. code-block:: text

   STATUS with three expired stash entries: register 008 reads 00000001,
   expected 00000300 (mask 00000f00)
   CNT_AGED with the aging pass off: register 038 reads 00000003,
   expected 00000000 (mask ffffffff)

23, one row bit of way 2, bank 3
--------------------------------

Bit 3 of the bank address is inverted for searches and accesses of
``u_way2`` bank 3, but not for the clearing pass. Reads and writes both take
the inverted address, so row r is kept in SRAM row r xor 8, a fixed
permutation. The clearing pass writes zero to all 256 rows before any live
search or access, and during the pass the partition forces every result to a
miss and returns no read data. No port can see the permutation. In the
``workload`` run the bank took 267 writes and 6,775 reads outside the clearing
pass with unchanged port traces.

24, stash read takes the way error flag
---------------------------------------

For ENTRY_CMD[8] only, a stash read loads ``read_corr`` instead of 0.
``read_corr`` is an OR over the ways that the engine is waiting for, and every
state that returns to idle waits until that set is empty. An entry operation
starts from idle, so ``read_corr`` is 0 in every stash read. The ``code``,
``stash`` and ``relocation`` runs make 28, 11 and 32 stash reads, none with
``read_corr`` set.

28, index of the key probe
--------------------------

The probe index is formed as if no key probe were pending. While the key
probe is pending no first- or second-level probe is pending, because a search
start clears them and only the key probe's result sets them, so the index is
0 as before. A key probe's result also never reads its index. Across all
eleven traced runs (7,909 key probes in ``workload``) no cycle had a key probe
pending with another.

97, search flag kept through a core reset
-----------------------------------------

``searching`` loses its reset. After a core reset every pending flag and
``issue_valid`` are cleared, so no probe is issued and no result arrives
until the next search start, which sets ``searching`` anyway. The flag only
chooses between two sources of the probe entry, and no write step is loaded
while it is stale. In the ``resets`` run, 14 core resets met a search in
progress and the stale flag lasted 14,429 cycles, with unchanged port traces.

109, command copy enable inverted
---------------------------------

The core's command registers load in every cycle except the copy cycle, so in
the execute cycle they hold the held bus from one cycle before the copy
instead of from the copy itself. The APB side loads that bus with the rise of
``req``, and the copy needs ``req`` seen through two synchronizer stages, so
the bus has not changed over both cycles. Only the execute cycle reads the
registers. In every traced run the registers equalled the held bus in every
execute cycle.

What was run
============

Each mutation was applied by hand to a copy of the RTL. The testbench was built
without the partition port bind, as in the sign-off. The following were run.

* The eleven sign-off runs on the clean RTL, from a zero start and from a
  random start (seed 7), with the partition port bind in the second build.
  All passed.
* Mutant 96 on all eleven runs, which failed ``stash`` alone, and the
  ``stash`` run from five more seeds and random starts, all failing.
* Port traces of eleven runs (every top port at each edge of its clock, on
  change) for the clean RTL and mutants 23, 24, 28, 97 and 109. All 55
  traces equal the clean ones line for line.
* The bench on the sign-off's mutated netlist with mutants 23, 24, 28, 96, 97,
  109 and none. Only 96 failed, in ``stash``.
* ``stash`` and ``aging`` in the four-state simulator, clean (pass) and 96 on
  ``stash`` (fail).
* ``signoff run signoff/sbl.toml --only bench``: 15 of 15 items passed, the
  runs took 11.0 s together.

Not checked
===========

No sign-off mutant run was made, so the counts after are expected, not
recorded. Equivalence of the five remaining survivors rests on the reasoning
above and on simulation. No formal proof was run, and the sign-off's own proof
did not show them equivalent.

The 256-cycle bound for a step under way when CTRL.aging_en is cleared, and
for the drain attempt behind a status, was not stated for this case before.
It is now given in the interface specification (section "Where requests
meet", lease expiry against the aging pass), and the scoreboard follows it.
