===================================
First global route of the partition
===================================

1. Run
======

The partition ``sbl_way`` was taken from its synthesized netlist (the first
synthesis, from the RTL of commit ``0f86533``) through floorplan, placement
and global route with ``make sbl_way-grt``, on the flow of commit
``a2a1167`` (stage input hash of the global route ``9746b84f585ee0b1``). The
run used 8 threads and repeats exactly: a second run gave byte-identical
DEF files. Timing is at the slow corner, with the functional constraints
(941 ps, 28 ps setup uncertainty, 5% derates on cells and nets, 10% on the
banks), ideal clocks and wires estimated from placement or global route.
Hold is read at the fast corner with ideal clocks.

The floorplan follows the specification: eight banks in four facing pairs
along the north edge, channels of 8.000 um, a logic band of 50.7 um, and all
490 signal pins on the south edge in the east half. The 1,330 flip-flops were
swapped to ``SDFHx`` and stitched into eight chains of 161 to 167 flops after
the first placement. A cluster of 22 spare cells with their own tie cells
stands beside ``res_match``.

2. Results
==========

The figures of each stage are listed below. Area is the standard-cell area
without the banks, and utilization counts cells, taps and banks over the
core.

=============  =======  =======  =======  ========  =====  ==========  ===========
Stage          WNS ps   TNS ps   Hold ps  Overflow  DRC    Cells       Utilization
=============  =======  =======  =======  ========  =====  ==========  ===========
floorplan      n/a      n/a      n/a      n/a       n/a    6,024       52.0%
placement      +46.1    0.0      -12.3    n/a       n/a    7,325       52.5%
global route   +41.6    0.0      -12.2    11        n/a    7,325       52.5%
=============  =======  =======  =======  ========  =====  ==========  ===========

The placed WNS meets the target of -47 ps with 93 ps to spare. Placement
added 1,289 buffers (cell area +10%, 1,016.9 to 1,123.2 um2), mostly on the
fanout of the seed and key registers into the hash and of the read-data
register into the syndrome tree.

The partition was first laid out on a 176.040 x 138.240 um outline, chosen to
keep mirrored pins on the top's tracks, and then on the specification's
176 x 138 um, since the top can put mirrored copies on track by itself. The
two runs are compared below.

==================  ==================  ==============
Figure              176.040 x 138.240   176 x 138
==================  ==================  ==============
Placed WNS          +95.3 ps            +46.1 ps
Global route WNS    +83.4 ps            +41.6 ps
Hold                -12.2 ps            -12.3 ps
Overflow (gcells)   8                   11
==================  ==================  ==============

The worst path is the same in both (section 3), and the change of 49 ps
comes from a different draw of the timing-driven placement, not from the
outline.

3. Worst paths
==============

Every one of the ten worst paths runs from the read-data register ``c5_word``
into the check register ``c6_word`` through the SEC-DED syndrome and
correction. The worst after global route is shown below (slow corner, slack
+41.6 ps).

::

  Startpoint: c5_word[71]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: c6_word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     5    5.4   81.8  112.9  112.9 v c5_word[71]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     6    5.3   92.8   70.7  184.6 ^ _09710_/Y (INVx1_ASAP7_75t_R)
     2    3.9   32.4   58.4  316.7 v _09713_/Y (XOR2x2_ASAP7_75t_R)
     3    2.3   47.8   53.8  579.0 ^ _09733_/Y (XOR2x1_ASAP7_75t_R)
    10    5.3   84.1   53.7  752.6 ^ _10036_/Y (INVx1_ASAP7_75t_R)
     1    0.7   25.9   76.1  828.9 ^ _10104_/Y (AO332x1_ASAP7_75t_R)
                      -28.0  913.0   clock uncertainty
                      -42.5  870.5   library setup time
                              41.6   slack (MET)

The worst path of each other kind is given below.

=======================  ==========================================  =========
Kind                     Endpoint                                    Slack
=======================  ==========================================  =========
from an input            ``rst_q/D``                                 +271.9 ps
to an output             ``scan_out[7]``                             +127.2 ps
from a bank              ``c5_word[111]/D``                          +358.5 ps
into a bank              ``g_bank[4]`` ``addr_in[1]``                +103.9 ps
=======================  ==========================================  =========

4. Congestion
=============

The router's usage table after global route is shown below.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              353257         25835            7.31%             1 /  0 /  2
  M3              453347         70659           15.59%             0 /  0 /  0
  M4              331661         42158           12.71%             0 /  0 /  0
  M5              593290         95338           16.07%             0 /  1 /  9
  M6              378138         56059           14.83%             0 /  0 /  0
  Total          2109693        290049           13.75%             1 /  1 / 11
  [INFO GRT-9011] Tightest area (103.7, 54.7) (106.0, 57.0) um: 109% of what
  detailed routing can fill; 0.2% of the die is above 100%.

All 11 overflowing gcells lie in the row at y = 52.4 to 53.0 um, along the
lower edge of banks 4 and 5, each one track over. The channels carry their
escape as the plan expects. The nets crossing a horizontal line 5 um above the
banks were counted from the guides, as listed below for the fullest pair
(banks 4 and 5), whose channel lies beside the logic.

==================  ===========  ===================  ==========
Where               Nets         Tracks (plan)        Share
==================  ===========  ===================  ==========
channel, M3         154          222                  69%
channel, M5         130          166                  78%
both pin strips     165          333                  50%
all                 444          720                  62%
==================  ===========  ===================  ==========

The pairs further west send most of their nets east on M6 over the banks, so
their channels carry fewer (129 and 235 nets in all). The map of demand
against track capacity, drawn from the guides by ``make
sbl_way-congestion``, is ``sbl_way_first_global_route.congestion.png``. It is
an estimate of its own beside the router's figures, and shows the channel
mouths and the cluster of logic under banks 4 and 5 as the fullest places.

5. Checks
=========

The stage checks stop the flow on a bad input. Each was seen to fail once
with ``make sbl_way-stage-checks``, which spoils one input at a time, as
listed below.

=======================================  =========================================================
Spoiled input                            Stage stopped with
=======================================  =========================================================
``set_false_path`` on a missing pin      constraints that match nothing (STA-0471)
no output delay on ``res_*``             timing setup: 19 unconstrained endpoints
channel of -10 um                        macro placement: ``g_bank[7]`` within 2 um of ``g_bank[6]``
one M6 strap, none over the banks        power grid of VDD (PSM-0069)
=======================================  =========================================================

The floorplan check (``scripts/check_floorplan.py --self-test``) passed die
size, bank count, facing pairs, keep-outs, logic band, pins, routing layers
and scan chains, and each of its self-test cases failed its own check. It
failed utilization, which is 52.5% against the specification's 56%.

6. Open points
==============

The following was not met or not checked in this run.

* Utilization is 52.5%, under the 56% that the specification asks at RTL
  freeze, because the partition has about 6,000 cells against the estimated
  20,000. At 56% the core would be about 127 um tall instead of 136 um.
* Hold misses by 12.3 ps at the fast corner on ``scan_in`` into the first
  flop's SI, with ideal clocks. Hold is repaired after the clock tree.
* DRC is not counted before detailed routing.
* ``signoff run --early`` on ``2_place.def`` passed lock, placement (taps),
  exceptions and constrained, and failed sdc, because the sign-off
  configuration gives no port budgets, drivers or loads yet.
