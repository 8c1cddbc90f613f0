===================================================
Release 1.4 baseline: scan wire and hold buffers
===================================================

1. Runs
=======

The routed databases of two earlier clean release builds were read, with no
layout run: ``sbl`` and ``sbl_way`` at the finish stage of run
``release_1_3`` (commit ``2aab8ef``) and of run ``release_1_1``. Release
1.0's top figure comes from ``runs/grade_1125_baseline.rst`` (section 4),
since its build is no longer at hand.

- ``scripts/wire_by_class.py`` on the routed DEFs, and with ``--hpwl`` on
  the tree stage's DEF (``4_cts``), where it also splits the scan nets.
- ``scripts/hold_trace.tcl`` on each routed database.
- ``scripts/port_hold_trace.tcl`` (new) on the partition's routed database
  of both releases, with the layout copy of each build's own constraints and
  both corners loaded. It times the worst hold path from every source of a
  hold-buffer chain with the placement's parasitic estimate (which the tree
  stage's hold repair reads), once as laid out and once with the hold
  buffers removed.
- The connectivity of the 96 hold buffers behind the read-data registers,
  read from the routed database in the layout tool's shell.
- The setup slack at the read-data registers' inputs and outputs at the slow
  corner, on the routed database with its own extraction (layout tool).

2. Scan wire
============

Routed wire of the nets that load a scan input (``SI``), in um:

==============  =============  ===========  ===========  ==========
Level           Release 1.0    Release 1.1  Release 1.3  Nets
==============  =============  ===========  ===========  ==========
top             27,276         67,180       67,644       6,740
partition       not measured   13,755       13,304       1,330
==============  =============  ===========  ===========  ==========

The class counts a whole net that loads a scan input, and a scan flop
(``SDFHx1``, output ``QN`` only) drives its logic and the next scan input
from one net. Measured by half perimeter at release 1.3's tree stage, the top's
scan nets hold 67,894 um, of which 37,499 um is the half perimeter of the
same nets without their scan input (the flops' own logic) and 30,395 um is
what the scan inputs add. Release 1.0 counted less because its repair then
split long nets with buffers (96,459 um on nets driven by ``repair_design``
cells in release 1.0, 4,230 in release 1.1), so that much of the logic's wire
lay on other nets. The logic's part alone exceeds the 34,000 um target.

3. Hold buffers by source
=========================

``scripts/hold_trace.tcl`` on the routed databases:

=======================  ===========  ===========  ===========  ===========
Source                   top 1.1      top 1.3      part. 1.1    part. 1.3
=======================  ===========  ===========  ===========  ===========
registers                104          21           8            97
logic                    243          182          1            1
input ports              12           2            480          525
total                    359          205          489          623
=======================  ===========  ===========  ===========  ===========

The partition's 97 register-sourced buffers of release 1.3 are 96 behind
``rd_data`` registers and one behind ``acc_done``.

4. The read-data registers
==========================

Release 1.2's record (section 7) put the 96 buffers on the scan-shift paths
from a read-data register to its neighbour. The routed database shows
otherwise: each of them takes the register's ``QN`` net to the inverter that
drives the ``rd_data`` output, and the next register's scan input stays on
``QN`` ahead of the buffer (``hold2901``: ``rd_data[49]`` to ``_07162_/A``;
``rd_data[41]/SI`` on the register's own net). The buffers pad the output
path against the output's minimum budget (-36 ps, the top's hold on the
read data), at the fast corner, where the path read 3 to 9 ps against the
flow's 8 ps margin once the register was LVT.

The LVT flavour did not come from the layout's setup repair: the synthesized
netlist at 889 ps already has ``DFFHQNx1_ASAP7_75t_L`` for all 128 registers
(release 1.1's, at 941 ps, ``_R``), and the scan swap keeps the flavour. At
the slow corner on the routed database their worst setup slack is +585.2 ps
at the data input (``c6_word[98]`` to ``rd_data[98]``) and +127.4 ps from
the output (``rd_data[59]``); none of them needs LVT.

5. Input-port hold chains of the partition
==========================================

``scripts/port_hold_trace.tcl``, placement parasitics, by port group. The
launch is the input's minimum budget after the reference register's early
clock arrival (the registers' mean, per the constraints); the latency is the
capture register's late clock arrival; before and after are the hold slack
without and with the chain's buffers. Times in ps; the fast corner first,
then the slow corner, which binds.

Fast corner:

===================  ===  ======  ==========  ==========  ===========  ===========  =========
Group                n    budget  launch 1.1  launch 1.3  latency 1.1  latency 1.3  buffers
===================  ===  ======  ==========  ==========  ===========  ===========  =========
``acc_wdata``        128  19      148.6       152.3       147.8        149.4        231 / 250
``srch_key``         98   19      148.6       152.3       147.1        150.4        177 / 193
``acc_row``          8    28      157.6       161.3       148.6        151.4        8 / 16
``cfg_epoch``        8    26      155.6       159.3       147.1        150.3        16 / 16
``cfg_lease_limit``  8    27      156.6       160.3       147.2        150.2        16 / 16
``scan_in``          8    0       129.6       133.3       151.2        154.0        25 / 24
others (6)           6    20-38                                                     7 / 10
===================  ===  ======  ==========  ==========  ===========  ===========  =========

Hold slack before repair (mean, worst), fast and slow corner:

================  ===================  ===================  ===================  ===================
Group             fast 1.1             fast 1.3             slow 1.1             slow 1.3
================  ===================  ===================  ===================  ===================
``acc_wdata``     -5.8, -12.4          -2.4, -12.6          -24.5, -35.2         -24.6, -37.8
``srch_key``      -6.4, -13.3          -6.5, -12.9          -26.1, -35.4         -28.2, -38.5
``acc_row``       +7.3, +7.0           -3.6, -4.6           -10.2, -10.6         -27.4, -29.2
``acc_valid``     -1.3                 -11.4                -18.8                -35.2
``acc_write``     +14.1                +3.9                 -3.1                 -19.5
``cfg_epoch``     -4.9, -5.7           -4.8, -5.8           -27.2, -28.9         -28.5, -29.5
``scan_in``       -32.9, -39.0         -32.2, -34.5         -53.7, -59.0         -54.3, -62.8
================  ===================  ===================  ===================  ===================

What the chains are made of:

- The slow corner binds every chain. There the capture registers' late
  arrival is about 40 ps after the reference's early arrival (283.3 against
  244.4 ps in release 1.1, 292.6 against 252.2 ps in 1.3), at the fast
  corner about 18 ps. The two registers share the clock path up to the root
  buffer, but the timer gives a port's launch through ``-reference_pin`` no
  common-path credit (``clock reconvergence pessimism 0.00`` on these paths,
  against -11.7 ps on a register-to-output path of the same tree), so the
  5% early and late derates over the whole latency count in full. With the
  hold time (about 11 ps), the 8 ps uncertainty and the flow's 8 ps margin,
  a 19 ps budget leaves about 33 ps to pad at the slow corner.
- With the chains in place, a chain of one ``BUFx2`` pads 39 ps on average
  at the slow corner and a chain of two 52 to 54 ps (``acc_wdata`` and
  ``srch_key``, both releases). One buffer would meet the 8 ps margin at both
  corners on most of these bits, yet the repair put two on 182 of their 226
  chains in release 1.1 and on 217 in 1.3. Run again on release 1.3's tree
  database with its hold buffers removed (the layout tool's hold repair,
  the flow's options and margins), it padded ``acc_wdata[5]`` from -23.8 to
  +28.4 ps at the slow corner with two buffers, the first of 34.3 ps.
- The 45 more of release 1.3: ``acc_row`` +8, ``acc_valid`` +1,
  ``acc_write`` +1 and ``srch_valid`` +1, whose registers were placed nearer
  their pins (``acc_row``: 35 um in release 1.1, 7 um in 1.3, from the
  global-route DEFs), so the wire no longer padded them (slow-corner slack
  before repair -10.2 against -27.4 ps); ``acc_wdata`` +19 and ``srch_key``
  +16, whose slack before repair is the same on average (-24.5 and -24.6 ps)
  but where the repair stopped at one buffer on fewer bits (25 and 19 in
  release 1.1, 6 and 3 in 1.3: down to -21.9 ps of slack before repair at
  the slow corner in release 1.1, down to -18.9 ps in 1.3); ``scan_in`` -1.
- What goes beyond the budgets, the uncertainty, the margin and the timer's
  treatment of the reference pin is the second buffer: the worst slack after
  repair is +16 to +20 ps at the slow corner, against 8 ps asked. The
  platform bars its delay cells (``HB1xp67`` to ``HB4xp67``, by the pattern
  ``*xp*``), so the repair pads in whole buffers.

6. Not checked
==============

The trace reads the placement's estimate, not the extraction that the
sign-off uses. Release 1.0's partition was not measured. Whether the
reference pin's missing common-path credit is also in the sign-off's own
timing was not read from its reports; the sign-off runs the same timer on the
same constraints.
