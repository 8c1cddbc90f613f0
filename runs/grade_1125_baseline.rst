=====================================================
Release 1.1 layout at 889 ps: baseline and diagnosis
=====================================================

1. Runs
=======

The release 1.1 build (commit ``cfc5f6d``, run ``release_1_1``) was timed
unchanged under the 889 ps constraints of commit ``f6d662f``, whose values at
941 ps equal release 1.1's. The runs were:

* ``signoff run --only slack`` of ``sbl_way_1125`` and ``sbl_1125``, each with
  its own output folder (52 s and 128 s);
* flat timing of both levels at 889 ps (``make flat-timing-grade
  FLAT_GRADE=_1125``), once with the port budgets read as the router's timer
  reads them and once from each reference pin's midway arrival (section 3);
* ``scripts/path_classes.py`` on the sign-off's endpoint tables, which sorts
  the worst setup (SS) and hold (FF) slack of the top by path class;
* ``scripts/wire_by_class.py`` and ``scripts/cell_breakdown.py`` on the top's
  routed DEF of release 1.0 (run ``release_1_0_r2``) and release 1.1.

2. Baseline by path class
=========================

The sign-off's reading of the release 1.1 layout at 889 ps is listed below in
ps. The partition's row comes from ``sbl_way_1125``, the others from
``sbl_1125``, which times the partitions by their views.

=====================  =======  ======  ==================================================
Class                  Setup    Hold    Worst setup path
=====================  =======  ======  ==================================================
partition internal     +30.6    +9.7    inside ``sbl_way`` (sign-off of the partition)
top internal           +15.2    +9.2    ``u_learn.u_search.pop_ptr[1]`` to ``found_match_q``
into partitions        +469.3   +38.5   ``u_keybuild.g_access[2].wdata[111]`` to ``u_way2``
out of partitions      +158.2   +21.3   ``u_way0/rd_valid`` to a merge clock-gate enable
descriptor             +118.1   +8.8    ``desc_data[108]`` to ``u_keybuild.c0_data[108]``
verdict                +153.0   +58.0   ``u_merge.vrd_data_q[17]`` to ``vrd_data[17]``
learn                  +57.2    +9.8    ``lrn_valid`` to ``u_lrn_queue.level_q[2]``
reset                  +229.5   +65.7   ``rst_n`` to ``u_keybuild.c0_valid``
scan                   +166.7   +16.8   ``scan_in[0]`` to ``u_way0/scan_in[0]``
port to port           -9.1     +80.7   ``rst_n`` to ``lrn_ready``
=====================  =======  ======  ==================================================

Flat timing at 889 ps, with the port budgets read as the router's timer reads
them, failed at the slow corner with two endpoints: ``rst_n`` to
``lrn_ready`` at -45.8 ps and ``u_way3/seed_q[1]`` to ``u_way3/c3_bank[2]`` at
-0.9 ps. Its worst crossing was +260.1 ps setup and +17.7 ps hold, and hold
at the fast corner was +5.9 ps.

3. Sign-off against the router's timer
======================================

The path from ``rst_n`` to ``lrn_ready`` reads -9.1 ps in the sign-off and
-45.8 ps in flat timing on the same layout. Its lines are as follows.

==========================================  ========  ==========  ===========
Line (ps)                                   Sign-off  Flat, as    Flat, from
                                                      the router  midway
==========================================  ========  ==========  ===========
clock at the launch reference pin           357.4     368.7       0
input delay                                 300.0     300.0       642.8
pin wire, buffer, AND gate, buffer, wire    150.1     135.0       135.0
clock at the capture reference pin          357.4     316.9       0
output delay                                420.0     420.0       77.2
slack                                       -9.1      -45.8       +6.0
==========================================  ========  ==========  ===========

The sign-off reads a port delay from its reference pin's clock arrival midway
between early and late, the same time at launch and at capture. The router's
timer takes the pin's clock late at launch (368.7 ps) and early at capture
(316.9 ps) and credits no common path between a port delay and the register
that it counts from, so a path from port to port pays the pin's whole spread
of 51.8 ps at the slow corner; at the fast corner a hold check pays 34.6 ps
the other way. The rest, 15.1 ps, lies in the data path. The sign-off's
extraction gives the pin wires of ``rst_n`` and ``lrn_ready`` 44.9 ps and
35.2 ps against the flow's 38.1 ps and 27.8 ps.

Flat timing is an own check, so it now reads each port delay with a
reference pin from that pin's midway arrival at its corner, as the sign-off
does (``scripts/flat_timing.tcl``). Read so, the path is +6.0 ps flat, and
the two readings differ only by the extraction.

The worst top path, ``pop_ptr[1]`` to ``found_match_q``, reads +15.2 ps in
the sign-off and +5.4 ps flat. Its clock terms agree within 0.8 ps once the
common path is credited (launch 365.1 against 356.0 ps, capture with credit
350.7 against 340.8 ps), and its data path is 809.2 ps flat against 798.3 ps,
so the 9.8 ps are the flow's extraction, 1.4% slower over 26 cells.

Inside the partitions flat timing reads the seed paths up to 31.5 ps worse
than the partition's sign-off (-0.9 against +30.6 ps). The top ties
``cfg_seed``, and the router's timer then counts the inputs of a gate fed by
two seed registers as switching together (run ``flat_vs_partition``); with
the flow's extraction that gives the rest.

The flow repairs to its own timer, whose port budgets read as the router
reads them. Its setup on ``rst_n`` to ``lrn_ready`` is therefore 51.8 ps
pessimistic and its hold 34.6 ps: with the path short enough for setup in
this timer, its hold fails by about 11 ps, and a hold buffer breaks setup
again. The layout stages of the top therefore repair no hold on that one
path (``skip_port_path_hold``), which the sign-off and flat timing judge at
both corners.

4. Wire and setup buffers of release 1.1
========================================

The top's routed wire grew 7.4% from release 1.0 to 1.1 and its setup
buffers by 724. The wire by net class is listed below in um.

==============================  ============  ============  ==========
Class of net                    Release 1.0   Release 1.1   Change
==============================  ============  ============  ==========
scan (loads a scan input)       27,276        67,180        +39,904
clock                           15,534        15,632        +98
ports                           56,967        59,239        +2,272
driven by repair_design cells   96,459        4,230         -92,229
driven by setup buffers         56,051        96,807        +40,756
driven by hold buffers          1,573         179           -1,394
other                           78,423        113,532       +35,109
all                             332,283       356,798       +24,515
==============================  ============  ============  ==========

The scan nets account for the whole growth. Restitching the chains by clock
leaf after the tree (release 1.1) shortened the shift paths' clock skew but
ran each chain across its leaf's cluster in the stitch order, and the scan
wire rose from 4.0 to 10.0 um a net. The nets of the logic and its buffers
together fell by 17,758 um.

The extra setup buffers come from the crosstalk cures, not from the chains.
The chains are restitched at the tree stage, while the 749 extra setup
buffers appear at placement (2,130 against 2,879 by ``cell_breakdown.py``),
where release 1.0's repair_design, with its crosstalk cures on, had already
split the long nets by 225 buffers and split 3,515 more at the route stage.
With the cures off, the setup repair splits those nets itself, so 724 more
setup buffers stand where 3,647 fewer repair_design buffers stood.

5. Not checked
==============

The hold at the fast corner was compared on ``rst_n`` to ``lrn_ready`` only.
Whether the scan wire can be shortened by another stitch order inside each
leaf was not tried.
