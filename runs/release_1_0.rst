==========================================================
One make signoff of the frozen design and the ECO
==========================================================

1. Run
======

``make -k signoff`` ran on commit ``e906240`` in a clean checkout whose build
folder started empty. A first call with the release bars stopped at the
sign-off command, which refuses a release run that also records, after
make had built both levels, frozen and ECO, to GDS. ``make -k signoff`` was
then called again on the same build, and reran no stage, since no input had
changed. ``signoff run --release`` was then run by hand on ``sbl_way`` and
``sbl`` (``--out build/release/NAME``). The release runs of the two ECO
configurations and ``make handoff`` were not run in this session.

2. Verdicts
===========

The verdict lines of the four whole runs with ``--record`` are these.

.. code-block:: text

   SIGNOFF PASS sbl_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sbl_way_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sbl_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The release runs gave these.

.. code-block:: text

   SIGNOFF PASS sbl_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``sbl_eco`` is open on the frozen check, which stops with "frozen.start is the
final layout itself", because the ECO leaves the top's database as it was,
and on the four goals that rest on that check's figures. Both stand in
``signoff/pending`` as tool rows, and ``make eco-top-frozen`` stands in: the
top's DEF is the frozen one and its GDS is unchanged in every cell but
``sbl_way`` (ECO TOP FROZEN PASS).

3. Figures
==========

The main figures of the four runs are listed below.

==========================  ==========  ==========  ============  ============
Figure                      sbl_way     sbl         sbl_way_eco   sbl_eco
==========================  ==========  ==========  ============  ============
Setup, SS                   +81.3 ps    +49.5 ps    +72.8 ps      +49.5 ps
Hold, FF                    +11.1 ps    +13.8 ps    +11.1 ps      +13.8 ps
Cells routed                8,648       28,489      8,648         28,489
Static IR drop              0.33%       2.13%       0.33%         2.13%
Power, workload (estimate)  59.7 mW     264.0 mW    59.7 mW       264.0 mW
Mutants, all and control    93%, 100%   90%, 90%    93%, 100%     93%, 90%
Lines and branches          100%, 100%  99.6, 99.3  100%, 100%    99.6, 99.3
==========================  ==========  ==========  ============  ============

The frozen check of ``sbl_way_eco`` counted 0 cells added, removed, resized
or moved and 4 nets rerouted, within the goals (0, 0, 0 and 6). For the
chip's four instances that is 0 cells and 16 nets. The ECO's routed netlist
was proved equal to the patched RTL (``make eq-sbl_way_eco``, exit 0).

The top has 28,489 routed cells against 27,991 in run ``sbl_clock_sizes``,
because the ``presetn`` budget changed its synthesis and the hold repair on
the routed database added 1,440 buffers (route-stage hold +3.8 ps).

4. Own checks
=============

Every own check of the frozen design passed: the routed floorplans, SLVT
share (6.2% of 63,081 chip cells), summed IR drop (2.46% of 3%), scan shift
through all 72 chains, the four-state reset run, and flat timing. Flat timing
read +15.8 ps setup and +11.3 ps hold, port registers within 11.6 ps. With
the ECO partition in all four instances it read +17.5 ps setup and +11.3 ps
hold, and every own check passed on the ECO layouts but the summed IR drop,
whose script refuses the ECO reports by name (listed in ``signoff/pending``).
