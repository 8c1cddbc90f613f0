==============================================
A partition path timed flat and timed alone
==============================================

1. Run
======

The routed databases of both levels, built at commit ``85d1f03`` on the layout
of commit ``73615d3``, were timed at the slow corner in functional mode with
the constraints of commit ``85d1f03``. The path comparison script
(``scripts/flat_path_compare.tcl``) was run once in the router's session, as
the flat timing runs it, with 4 threads, and took 6 s.

The script first loads the chip as the flat timing does: both netlists, the
top's parasitics, the partition's flow parasitics on each instance with
``read_spef -path``, and the top's constraints. It takes the worst setup path
that starts and ends at registers of one instance, which is ``seed_q[0]`` to
``c3_row[2]`` in ``u_way1`` at +36.5 ps. It then links ``sbl_way`` as the top
in the same session, with the partition's functional constraints (port budgets
of 565 ps, a BUFx4_ASAP7_75t_R driver on every input, 4 fF on every output),
and reports the same two registers in the runs listed below.

=====================  ========================================================
Run                    Partition alone with
=====================  ========================================================
``alone``              the flow's parasitics, which flat timing reads
``alone_signoff``      the sign-off's extraction (``SS.spef``)
``alone_top_slews``    the flow's parasitics, and at the first cells behind each
                       input the transition that the top delivers there flat
``alone_ties_u_wayN``  the flow's parasitics, and ``cfg_seed`` held at the
                       values that the top ties on instance N
=====================  ========================================================

As a check on the router's timer, OpenSTA 3.1.0 timed the flat chip (58 s)
and the partition alone with the same netlists, parasitics and constraints.

2. The path both ways
=====================

The key lines of the flat and the alone reports are listed below, in ps. The
path ends on a falling data edge in both, and on a rising one with the
sign-off's extraction. Flat and alone, every pin of the path has the same
load, and the same slew up to ``_08453_``.

==================================  ============  ============  ================
Line                                Flat          Alone (flow)  Alone (sign-off)
==================================  ============  ============  ================
Clock at ``seed_q[0]/CLK``          371.3         256.5         257.0
Clock at ``c3_row[2]/CLK``          320.6         219.2         219.5
Clock reconvergence pessimism       34.1          20.8          20.9
Capture less launch, with CRPR      -16.6         -16.5         -16.6
Slew at ``_08453_/A1``              91.3          91.3          88.0
``_08453_`` A1 to Y (AO32x1)        78.9          66.1          65.0
``_08455_`` CI to SN (FAx1)         103.4         90.2          89.2
Data path                           833.9         807.0         777.2
Library setup time                  26.1          26.1          38.3
Slack                               +36.5         +63.3         +80.9
==================================  ============  ============  ================

These are the two cells' lines in the flat and the alone report.

.. code-block:: text

   flat   2    1.8   38.2   78.9  644.3 ^ u_way1/_08453_/Y (AO32x1_ASAP7_75t_R)
   flat   1    1.5   80.9  103.4  787.0 v u_way1/_08455_/SN (FAx1_ASAP7_75t_R)
   alone  2    1.8   37.3   66.1  516.7 ^ _08453_/Y (AO32x1_ASAP7_75t_R)
   alone  1    1.5   79.2   90.2  645.9 v _08455_/SN (FAx1_ASAP7_75t_R)

The start register's data input is constant flat, where the top ties
``cfg_seed[0]`` with a TIELO cell. Alone it is timed from the port
``cfg_seed[0]`` with +173.3 ps. The path itself starts at the register's
clock in both.

The steps from the sign-off's reading of the partition alone to the flat
reading are listed below.

=====================================================  ========  ========
Timing of ``seed_q[0]`` to ``c3_row[2]``               Slack     Change
=====================================================  ========  ========
Sign-off of the partition (OpenSTA, its extraction)    +81.3
OpenSTA alone, flow parasitics                         +63.7     -17.6
Router's timer alone, flow parasitics                  +63.3     -0.4
Router's timer alone, ``cfg_seed`` as tied on u_way1   +36.5     -26.8
Router's timer flat                                    +36.5     0.0
=====================================================  ========  ========

The remaining runs changed nothing. The top's transitions on the alone
partition left the path at +63.3 ps. In a separate run with its term for
inputs that switch together turned off, the router's timer read +63.7 ps flat
and alone. OpenSTA read the worst register path inside each of the four
instances at +63.7 ps flat, as alone.

The same path in each instance, flat and alone with that instance's ties, is
listed below with the worst register path inside each instance flat.

========  ========  ============  ==========================================
Instance  Flat      Alone, tied   Worst path inside flat
========  ========  ============  ==========================================
u_way0    +48.1     +48.1         +45.6, ``seed_q[57]`` to ``c3_row[4]``
u_way1    +36.5     +36.5         +36.5, this path
u_way2    +48.1     +48.1         +48.1, this path
u_way3    +58.8     +58.8         +58.8, this path
========  ========  ============  ==========================================

3. Cause
========

The whole difference between the flat and the alone timing lies in two cells.
``_08453_`` and ``_08455_`` take the same slew and load both ways, and their
delay tables give the same value, but the router's timer adds a term for
inputs that switch together. On the A1 arc of ``_08453_`` it is 12.5 ps flat
and 0.35 ps alone, before the 1.05 derate. ``_08453_`` forms part of the hash
matrix (Burdock-SBL specification, section "Hash"), and takes ``seed_q[0]``
on A1 and B2 and ``seed_q[63]`` on A2, A3 and B1.

The top ties ``cfg_seed`` on every instance, so the seed registers load a
constant on every edge. The router's timer then times registers that load
constants as switching on the same edge. In separate runs of the partition
alone, holding ``cfg_seed[0]`` and ``cfg_seed[63]`` gave the 12.8 ps at
``_08453_``, holding either one alone gave none, and equal values cost more
than unequal ones (78.9 ps against 69.9 ps). The tie pattern differs between
instances, which is why the loss is 4.5 ps in u_way3 and 26.8 ps in u_way1.

The candidates are settled as follows.

* The transition at the partition's inputs is not the cause. No input of the
  partition lies on the path, and the top's transitions replayed on the
  partition alone changed nothing.
* The clock is not the cause. Flat, the top's tree adds 114.8 ps at launch and
  101.4 ps at capture, and the larger pessimism removal returns the
  difference to within 0.1 ps.
* The parasitics are not the cause of the flat loss, since both runs read the
  same flow parasitics. They do make up 17.6 ps of the 44.8 ps between the
  sign-off (+81.3 ps) and flat timing, because the sign-off extracts the
  layout again, with via resistances of its own.
* The cause is the router's timing of inputs that switch together, as the
  Burdock-SBL release history says (section "Flat against partition-alone
  timing"). It arises from the tied seed, however, and on
  gates fed by two seed registers, not twice by one.

A seed register changes only on the first edge after power-up or a scan shift,
and then all of them change together, so the term describes the one edge on
which these paths carry a transition at all. The sign-off's timer has no such
term and reads the path at +63.7 ps both ways on the flow's parasitics.

4. What follows
===============

No transition budget is needed for this path. The top's transitions at the
first cells behind the partition's data inputs are 26.5 to 111.4 ps flat
(median 78.9 ps), against 15.0 to 49.5 ps with the BUFx4 driver alone, but
the worst register path into a partition keeps +527.3 ps flat.

The known limitation should read as follows. It stands in the Burdock-SBL
release history, section "Flat against partition-alone timing".

   Inside a partition, flat timing reads register paths up to 26.8 ps worse
   than the partition alone on the same parasitics (+36.5 ps against +63.3 ps
   in u_way1). The top ties ``cfg_seed``, and the router's timer then counts
   the inputs of a gate fed by two seed registers as switching on the same
   edge. The sign-off's timer has no such term and reads +63.7 ps both ways
   (run ``flat_vs_partition``).

5. Not checked
==============

Only setup at the slow corner in functional mode was compared. Hold, the fast
corner and the shift mode were not. Whether the size of the router's term
matches the cells' real behaviour was not checked. Which layers make up the
17.6 ps between the flow's and the sign-off's extraction was not traced. The
worst flat path of the chip (``rst_n`` to ``lrn_ready``) reads +14.6 ps in the
router's timer and +42.7 ps in OpenSTA, which this run did not examine.
