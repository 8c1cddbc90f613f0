=================================
Partition pins next to the centre
=================================

1. Run
======

The partition's signal pins were first placed anywhere in the east half of
the south edge (88 to 176 um), and the pin placer put them at 88 to 133 um,
next to the logic. The specification asks for the pins to face the die
centre over about 47 um, and the top's first global route showed why: the
nets of the two west copies then met the bar 50 um west of the centre. The
pin region was narrowed to the 50 um next to the partition's east edge (126
to 176 um) in ``flow/sbl_way.cfg.tcl``, and the partition was run again with
``make sbl_way-grt`` on the flow of commit ``0d0da8d`` (stage input hash of
the global route ``fd00390bb88c246d``), on the same netlist, constraints and
8 threads as the first global route of the partition.

2. Results
==========

The figures before and after the change are compared below, at the slow
corner for setup and the fast corner for hold, with ideal clocks.

=====================  ===============  ===============
Figure                 Pins 88-133 um   Pins 126-176 um
=====================  ===============  ===============
Placed WNS             +46.1 ps         +39.2 ps
Global route WNS       +41.6 ps         +15.9 ps
TNS                    0                0
Hold (placed)          -12.3 ps         -13.5 ps
Overflow (gcells)      11               21
Cell area              1,123.2 um2      1,130.4 um2
=====================  ===============  ===============

The placed WNS still meets the target of -47 ps. The logic follows the pins
east, under banks 5 to 7, and the worst path after global route is now the
hash, from the seed register to the bank index (``seed_q[1]`` to
``c3_bank[2]``, +15.9 ps), ahead of the syndrome tree (+38.2 ps). The 21
overflowing gcells are one track over each, at the lower edge of the banks
next to the logic.

The router's usage table after the change is shown below.

::

  M2              353105         29429            8.33%             0 /  0 /  0
  M3              453347         73302           16.17%             0 /  1 / 12
  M4              331661         45910           13.84%             0 /  0 /  0
  M5              593290        104301           17.58%             0 /  1 /  8
  M6              378138         54228           14.34%             1 /  0 /  1
  Total          2109541        307170           14.56%             1 /  2 / 21
  [INFO GRT-9011] Tightest area (109.4, 53.6) (111.7, 55.9) um: 104% of what
  detailed routing can fill; 0.2% of the die is above 100%.

The demand map is ``sbl_way_pins_at_centre.congestion.png``.

3. Open points
==============

Utilization (52.5%) and the hold miss on ``scan_in`` into SI are as in the
first global route of the partition. DRC is not counted before detailed
routing.
