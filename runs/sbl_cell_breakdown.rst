============================================
Cells added by the layout, top and partition
============================================

1. Run
======

The top has 27,991 cells routed against 17,445 synthesized, and the partition
8,648 against 6,024. To see where the difference comes from, the stage
databases of the top (built on commit ``73615d3``, run ``sbl_clock_sizes``)
and of the partition (the layout of run ``sbl_way_own_testbench``, commit
``6dde3b3``) were read as they stand. Nothing was rebuilt and the sign-off was
not run. The breakdown was made with the following commands, about 3 s each.

.. code-block:: text

   python3 scripts/cell_breakdown.py --level sbl --build build
   python3 scripts/cell_breakdown.py --level sbl_way --build build

The script reads the synthesized netlist and the DEF of each stage, compares
instance names and masters between successive stages, and sorts every new
instance by its master and by the name that the command which made it gives
(``hold``, ``rebuffer``, ``load_slew``, ``clkbuf``, ``spare_`` and so on). A
cell whose master changed under the same name counts as resized, so the scan
flop swap adds nothing. A removed cell is taken off the kind it was added as.
A cell that no rule matches is printed under ``other`` with its name. There
were none at either level.

2. Counting
===========

The sign-off counts as placed cells the instances in rows that have signal
pins (sign-off notes on the layout checks, placement). Tap, decap and filler
cells are left out, as are the SRAMs and the partitions, and tie cells are
counted. The 27,991 of the top therefore holds no fill, decap or tap cell and
none of the partitions' cells. The synthesized figure (17,445 and 6,024)
counts the netlist's cells less the macros, and the logic figure (17,411 and
6,015) also leaves out buffers and ties. The breakdown counts by the same rule
and gives the flow's ``cells`` figure at every stage, so each table below adds
up to the sign-off's count.

Global route (``3_grt``) and the hold repair on the routed database
(``5_eco``) changed no cell at either level and are left out of the
tables. The repair stage found hold met before it started.

.. code-block:: text

   eco: routed hold 8.4 ps, setup 15.9 ps, 8.0 ps of hold asked      (top)
   eco: routed hold 11.3 ps, setup 56.8 ps, 8.0 ps of hold asked     (partition)

3. Top
======

The change of each kind at each stage of the top is listed below. Every
column gives what survived to the end of that stage, and the last column is
the sum.

===============================  ========  =========  ======  ======  ======  ======  ========
Kind                             Synth     Floorplan  Place   CTS     Route   Finish  Routed
===============================  ========  =========  ======  ======  ======  ======  ========
Synthesized cells                17,445               -97     -31     -6              17,311
Drivers of tied scan outputs                          -32                             -32
Tie cells, one per load                               386                             386
Port buffers                                                  89                      89
repair_design buffers                                 210     -13     3,638           3,835
Setup buffers (rebuffer)                              2,176   -117                    2,059
Logic rebuilt by setup repair                         136     33      8               177
Hold buffers                                          1       1,585   1,975           3,561
Clock tree buffers                                            588                     588
Flow's own clock cells                                        17                      17
Other                                                                                 0
**Cells (sign-off count)**       17,445    17,445     20,225  22,376  27,991  27,991  27,991
Tap cells (not counted)                    2,058                                      2,058
Decap cells (not counted)                                                     35,945  35,945
Filler cells (not counted)                                                    14,250  14,250
===============================  ========  =========  ======  ======  ======  ======  ========

Of the 10,546 cells added, repair buffers from ``repair_design`` (36%) and hold
buffers (34%) make up most. The ``repair_design`` buffers come almost all at
the route stage, where the repair first works on global-route parasitics
instead of placement estimates. The top's logic lies in the 362 um by 45 um
bar, and its nets are long. The ``load_slew`` buffers stand a median 12.4 um
and a tenth of them over 40 um from their drivers, and 1,462 of them follow
``rebuffer`` cells. The partition's repair at the same step added none.

Of the 3,561 hold buffers, 2,955 lie in chains that end on a flop's scan input,
on the shift path from one flop's QN to the next flop's SI. From the tree on,
the stages time these paths along with the functional ones. Another 453
follow the partitions' outputs (448 of them on ``rd_data``) into top
registers. No hold chain ends on an SRAM pin. The SRAMs' 50 ps of hold is
taken up by the clock lead that the six ``sram_delay`` buffers give them, and
these are among the flow's own clock cells.

The 2,176 ``rebuffer`` cells at placement were kept by the timing-driven
global placement. Setup repair at that stage inserted none (stage log), and
their area of 203.6 um2 is close to the 199.9 um2 (5.71%) that timing-driven
placement added. The 386 tie cells were made by ``repair_design`` at
placement, one per load. Of these, 256 drive the partitions' ``cfg_seed``
pins (64 each), 127 the learn queue's SRAM pins and 3 flops. The 89 port
buffers are the ``input_buffer`` cells of the tree stage. The clock tree
builder made 588 buffers (564 on ``clk``, 24 on ``pclk``). The flow's own 17
are the clock root, four partition branches, five SRAM branches, the six SRAM
delays and one partition delay. The repairs took out 134 synthesized cells,
in rebuilt logic and in buffers they removed, and left 177 cells of rebuilt
logic. Scan stitching removed the 32 buffers that drove the tied scan
outputs.

4. Partition
============

The change of each kind at each stage of the partition is listed below.

===============================  ========  =========  ======  ======  ======  ======  ========
Kind                             Synth     Floorplan  Place   CTS     Route   Finish  Routed
===============================  ========  =========  ======  ======  ======  ======  ========
Synthesized cells                6,024                -410    -94                     5,520
Drivers of tied scan outputs                          -9                              -9
Spare gates and flops                                 22                              22
Tie cells of the spares                               22                              22
Port buffers                                                  9                       9
repair_design buffers                                 3                               3
Setup buffers (rebuffer)                              1,213   -93                     1,120
Logic rebuilt by setup repair                         238     80                      318
Hold buffers                                          23      884     663             1,570
Clock tree buffers                                            61                      61
Flow's own clock cells                                        12                      12
Other                                                                                 0
**Cells (sign-off count)**       6,024     6,024      7,126   7,985   8,648   8,648   8,648
Tap cells (not counted)                    781                                        781
Decap cells (not counted)                                                     21,063  21,063
Filler cells (not counted)                                                    4,693   4,693
===============================  ========  =========  ======  ======  ======  ======  ========

Hold buffers are 60% of the 2,624 cells added. Of the 1,570, 1,001 lie in
chains from the input ports to the input registers (``acc_wdata`` 388,
``srch_key`` 297, ``cfg_seed`` 192, the rest 124). The partition's constraints
set the minimum input delay to 0 ps at the registers' mean clock arrival. A
port that meets a register directly must then be delayed by about the
register's hold time plus 16 ps (8 ps of uncertainty and the 8 ps repair
margin), and buffers give that delay. Another 236 end on scan inputs and 98 on
bank pins.

The setup buffers were again kept by timing-driven placement, apart from the
28 that setup repair inserted at placement (stage log). Their area of 94.2 um2
is close to the 102.3 um2 that timing-driven placement added. The repairs took
out 504 synthesized cells and left 318 cells of rebuilt logic. The spares are
22 gates and flops beside ``res_match``, each with a tie cell of its own. The
flow's own 12 clock cells are the eight bank clock buffers, their root and
three delay buffers on the register tree. Scan stitching removed the eight
buffers and the tie cell behind the tied scan outputs.

5. Chip against the estimate
============================

The requirements estimated about 95,000 placed cells, 20,000 per partition and
15,000 at the top. The specification counts that estimate at the first
synthesis and corrects it to about 6,000 cells per partition and 17,500 at
the top (specification, "Cell estimate and banks per way"). The figures at
RTL freeze (specification, "RTL freeze") and this breakdown are compared
below, with the chip taken as the top and four partitions.

=================================  =========  ========  ========
Figure                             Partition  Top       Chip
=================================  =========  ========  ========
Requirements' estimate             20,000     15,000    95,000
Corrected estimate                 6,000      17,500    41,500
Cells after synthesis              6,024      17,445    41,541
Cells placed                       7,126      20,225    48,729
Cells routed                       8,648      27,991    62,583
Added by the layout                2,624      10,546    21,042
Tap, decap and filler cells        26,537     52,253    158,401
=================================  =========  ========  ========

The chip's 62,583 cells are 1.51 times the 41,541 synthesized and 51% over the
corrected estimate. The top holds 1.60 times its 17,500 and the partition
1.44 times its 6,000. A count at synthesis must therefore be raised by about
half to give the routed count. The requirements speak of placed cells. The
chip holds 48,729 cells after placement and 62,583 after routing, which are
51% and 66% of their 95,000. Physical cells are in none of these figures.
With them the chip's databases hold 220,984 row instances.

The chip's added cells by kind are listed below.

==============================  ======  ==============  ========  =======
Kind                            Top     4 partitions    Chip      Share
==============================  ======  ==============  ========  =======
Hold buffers                    3,561   6,280           9,841     46.8%
Setup buffers (rebuffer)        2,059   4,480           6,539     31.1%
repair_design buffers           3,835   12              3,847     18.3%
Logic rebuilt by setup repair   177     1,272           1,449     6.9%
Clock tree and clock cells      605     292             897       4.3%
Tie and spare cells             386     176             562       2.7%
Port buffers                    89      36              125       0.6%
Synthesized cells removed       -166    -2,052          -2,218    -10.5%
**Added**                       10,546  10,496          21,042    100%
==============================  ======  ==============  ========  =======

Hold buffers come first at the chip level because each partition's 1,570 counts
four times. Of the chip's 9,841 hold buffers, 4,004 follow partition input
ports and 3,899 end on scan inputs.

6. Failure check of the script
==============================

The script stops with a message and exit status 1 when an input is missing or
cannot be read. It was run on copies of the partition's inputs with
``4_cts.def`` cut short inside and after its COMPONENTS section, with one
component's master deleted, with the DEF missing and with the synthesized
netlist cut short. Each run failed, for example as follows.

.. code-block:: text

   cell_breakdown: build/cells/spoiled/sbl_way/4_cts.def: COMPONENTS section not closed (file cut short?)
   cell_breakdown: build/cells/spoiled/sbl_way/4_cts.def: no END DESIGN (file cut short?)

A copy in which one hold buffer was renamed ``unnamed_cell`` from the route
stage on gave one cell under ``other``, printed with its stage and master, and
one hold buffer fewer.

7. Not checked
==============

The kind of a cell is read from its name, which the stage scripts and logs
tie to each command. The logs' counts of inserted and removed buffers can be
higher than the tables' figures, because a cell added and taken out again
within one stage is in no database. At placement the top's ``repair_design``
reports 245 buffers against 210 found by name, and the 35 were not traced.
The ``rebuffer`` cells at placement are put on timing-driven placement from
the stage logs and their area, since both commands use that name.

Why the top's shift paths need 0.44 hold buffers per flop against the
partition's 0.18, and what besides wire length drives the top's
``repair_design`` at the route stage, was not traced. The 192 hold buffers on
``cfg_seed`` in each partition (768 in the chip) sit on a port that the top
ties, as the partition's constraints time it like the other inputs. Nothing
was changed in the layout or the constraints for this record.
