==============================================================================
Entry registers across both resets: directed testbench and planted fault
==============================================================================

1. Cause
========

A one-line fault that drops the core reset of ``entry_fail`` in
``rtl/sbl_regs.sv`` (ENTRY_CMD[9], the ecc_fail flag of the last entry
read) passed every test of CI. The top testbench, which is locked, reads
ENTRY_CMD only in the transfer after an entry read, and never after a core
reset that follows a read with an error. The specification gives ENTRY_CMD,
ENTRY_SEL and ENTRY_DATA0 to 3 a reset value of 0x0 after a core reset
(sections "Register map" and "Effect of each reset"), and an APB reset alone
keeps them.

2. Fix
======

No RTL changed. A directed testbench of the top, ``tests/sbl_entry_flags_tb.sv``,
written from the specification, reads the six entry registers after the
power-up reset, after an entry read of a raw word with a single-bit and then
a double-bit error, after an APB reset alone and after a core reset. It runs
in three places:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where
     - What it binds
   * - ``[[extra_bench]]`` of ``sbl`` and ``sbl_1125``
     - the sign-off's coverage and mutant checks in CI and in
       ``make signoff``, at both grades; a failing run fails coverage
   * - ``make entry-flags``
     - both grades in the four-state simulator, in CI
   * - ``[[fault]]`` ``entry_fail_not_reset``
     - the faults check of ``sbl`` and ``sbl_1125`` plants the fault
       and expects ``make entry-flags`` to fail

The sign-off runs the extra bench in coverage and mutants alone; its bench
and gate-level checks run the top testbench's 11 runs only, and its help
says that an extra bench does not count at a release. The planted fault
therefore runs the directed testbench through the project's own target.

3. Before and after
===================

With the fault, ``make entry-flags`` prints these lines at 0.941 and at 0.889 ns:

.. code-block:: text

   BENCH ERROR: ENTRY_CMD after the power-up reset: read 0x00000X00, expected 0x00000000
   BENCH ERROR: ENTRY_CMD after the core reset (double-bit error): read 0x00000200, expected 0x00000000
   BENCH FAIL (2 errors)

The first line comes from the four-state simulator, where the flag starts
unknown. In the sign-off's two-state simulation it starts at a random value,
and the coverage check on a copy with the fault failed on its run
``test=entry_flags`` with the second line alone. Without the fault every
run passes. The table gives the checks before and after the change.

=========================================  ====================  ==================================
Check                                      Before                After
=========================================  ====================  ==================================
Runs reading ENTRY_CMD after a core reset  none                  ``test=entry_flags``, both grades
that follows an entry read
Fault ``entry_fail_not_reset``             passes CI             caught at both grades
Faults check of ``sbl``, ``sbl_1125``      2 of 2                3 of 3
Mutants of the top, all and control        27 of 30, 18 of 20    27 of 30, 18 of 20
Line, branch coverage of the top           99.6, 99.3%           99.6, 99.3%
=========================================  ====================  ==================================

4. Run
======

In a clean checkout of commit ``c8dba55``, whose build folder started
empty, these ran one after the other (run ``entry_flags``):

.. code-block:: text

   make -k sbl_way-gds sbl_way-views sbl-gds      22:50 to 23:02 UTC, exit 0
   make -k eco-sources synth-sbl_way_eco \
        sbl_way_eco-gds sbl_way_eco-views sbl_eco-gds   23:02 UTC, exit 0
   make -k -j2 signoff SIGNOFF_JOBS=7             23:02 to 00:47 UTC, exit 0
   make -k -j3 release SIGNOFF_JOBS=5             00:47 to 02:36 UTC, exit 2 (below)

The runs with ``--record`` gave these verdicts, and rewrote none of the
figures in ``runs/signoff.csv``. Every slack, area and count in it equals
run ``release_1_5``'s. Release 1.5's build is no longer on the machine, so
the layouts were not compared byte for byte.

.. code-block:: text

   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_way_eco_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN sbl_eco_1125 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sbl_1125: 30 passed; not applicable: frozen, antenna, rebuilt, record

The faults check of ``sbl`` and ``sbl_1125`` passed 3 of 3 (95 and 86 s):

.. code-block:: text

   entry_fail_not_reset  the command exited with 2 and printed 'ENTRY_CMD after the core reset'
   add_counted_aged      caught by bench:run/test=aging: BENCH FAIL (4 errors)
   drain_not_aged        caught by bench:run/test=aging: BENCH FAIL (3 errors)

``make -k -j3 release SIGNOFF_JOBS=5`` gave release 1.5's verdicts.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_way_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL sbl_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sbl_way_eco_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl_1125: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL sbl_eco_1125 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The faults check passed 3 of 3 at the release of ``sbl`` and ``sbl_1125``
too, where the directed testbench no longer counts in coverage. ``sbl_eco``
and ``sbl_eco_1125`` fail on the frozen check and its goals alone, which
stopped again with "frozen.start is the final layout itself" (the
sign-off's version 1.6d). Their rows in ``signoff/pending`` stay tool rows,
and ``make eco-top-frozen`` stands in.

Every own check passed in ``make signoff`` at both grades, frozen and with
the ECO partition, and ``make eco-top-frozen`` passed. The hand-off, the
pictures, the self-tests of the own checks and the seed table were not run
again, because no RTL, constraint or layout script changed.

5. Unchecked
============

* The sign-off's ECO configurations (``sbl_eco``, ``sbl_eco_1125``) do not
  run the directed testbench. Their RTL copy holds the same
  ``rtl/sbl_regs.sv``, and the ECO patches do not touch it.
* The first transfer in the first ``pclk`` cycle after an APB reset, and
  ENTRY_SEL bits that no write sets, are not read by the directed
  testbench.
