=====================================================
Static-binding ECO of the partition, with its test
=====================================================

1. Change
=========

In the frozen design a static entry in a way reports expiry once its lease
age passes the limit, and the aging pass deletes it. After the ECO the
compare stage masks the expiry term with the entry's static flag
(``eco/01_compare_stage.patch``), so static bindings never expire, in the
ways as in the stash. The frozen RTL, testbenches, model, scripts and
configurations are unchanged. Make applies the patches in ``eco/`` to a copy
of the sources in ``build/eco/src``: the RTL, both testbenches with the
directed test ``static`` (``02``), the reference model (``03``) and the
specification's text (``04``).

In the routed partition the D input of ``res_expired$_DFF_P_`` now passes
through the spare cell ``spare_AND2x2_0``, whose second input is QN of
``c6_word[99]$_DFF_P_``, the inverted static flag. The stage
``flow/eco_static.tcl`` starts from the frozen, routed and signed-off
``build/sbl_way/final.odb``, takes the free spare AND2 with the shortest three
new connections, rewires it, destroys the wires of the four touched nets, and
routes them again incrementally, then extracts, fills and writes the GDS and
the views (``flow/eco.mk``). The two candidates, pin to pin, as the stage's
log gives them in run ``release_1_0_r2``, are listed below.

================  ===================  ======================  ===============  ========
Spare             Y to res_expired/D   B to c6_word[99]/QN     A to old driver  Sum
================  ===================  ======================  ===============  ========
spare_AND2x2_0    23.84 um             28.61 um                23.40 um         75.85 um
spare_AND2x2_1    28.32 um             24.13 um                27.89 um         80.34 um
================  ===================  ======================  ===============  ========

The nets routed again are ``_07292_``, ``_00284_``, ``res_expired_next`` and
``spare_AND2x2_0_low``. The stage's own timing after extraction, at the
register's D input, is listed below.

.. code-block:: text

   eco: slow setup at res_expired$_DFF_P_/D: worst 67.3 ps, from c6_word[99]$_DFF_P_ through spare_AND2x2_0/B 621.6 ps
   eco: fast hold at res_expired$_DFF_P_/D: worst 76.7 ps, from c6_word[99]$_DFF_P_ through spare_AND2x2_0/B 76.7 ps

The ECO views have the frozen outline and pins: the abstract LEF of the ECO
build equals the frozen one, and the Liberty views are written one corner a
session from the constraints without ``set_driving_cell``, as before.

2. Directed test
================

The test ``static`` places static and dynamic bindings side by side in every
way and in the stash (top), or in every bank (partition), runs the epoch past
the lease limit and on past the wrap of the 8-bit age, and looks the keys up
and reads them through the aging pass throughout. At the top it places
static bindings in two banks of every way (all eight banks covered), dynamic
ones in the next row of the same bank and at the same bank and row of the
next way (read by the same aging step), four static and four dynamic
bindings by learn commands, and four of each in the stash. The stamps lie at
epoch 246 to 248 with LEASE_LIMIT 8 and EPOCH_PERIOD 2150. The epoch runs
past the limit with the aging pass off (dynamic ones must give EXPIRED), then
with it on until every dynamic binding is gone, then to the wrap of the age
(256 steps), where a second set of dynamic bindings with the same stamp byte
is written and aged out. CNT_AGED must be exactly 24, then 44. Every verdict
of a static key must hit. In the partition every bank holds a static and two
dynamic entries stamped at 250 and a static one stamped at 122; the epoch
steps from 250 to 518 with limit 8, and at each step every entry is read
through ``acc_*`` and searched, and ``res_expired``, ``res_static``,
``res_free``, ``res_match``, the read data and the location are checked.

``make eco-directed`` (``scripts/eco_directed.sh``) runs the test of the
patched testbenches in the four-state simulator on the frozen RTL (``rtl/``)
and on the patched RTL (``build/eco/src/rtl``), in both testbenches, and
fails unless the frozen runs end in a bench failure and the patched runs
pass. ``make eco-directed-self-test`` gives the patched RTL as the frozen one
and must see the check fail. Both run in CI and in ``make signoff``. The
results on commit ``358b258`` (``build/eco/directed/results.txt``) are these.

.. code-block:: text

   run          expected exit   verdict                      first error
   way.frozen   FAIL     0      BENCH FAIL 5 errors          BENCH ERROR cycle 408: read HELD_OLD_STATIC, bank 0 row 249 stamp 122, epoch 250 (age 128, limit 8): expired 1
   way.eco      PASS     0      BENCH PASS                   -
   top.frozen   FAIL     1      BENCH FAIL (168526 errors)   BENCH ERROR cycle 42519: verdict tag 2f9e action 1 hit 0 location 0020 reason 3 for key 2784837d6d07cef2bc43c0
   top.eco      PASS     0      BENCH PASS                   -
   ECO DIRECTED PASS (fails on the frozen RTL, passes on the patched RTL, in both testbenches)

The partition's bench reports a failure with exit status 0, so the check
reads its verdict line, not the status. On the frozen RTL the top's first
errors are static keys that no longer hit once their age reaches the limit,
and the partition's are static entries read with ``res_expired`` set.

The sign-off's bench check of the two ECO configurations runs every test of
each testbench, ``static`` included, on the patched RTL, and passed in run
``release_1_0_r2``. The frozen configurations run the frozen testbenches,
which have no test ``static``.

3. Sign-off of the ECO
======================

The figures of the ECO's sign-off are in the release run's record (run
``release_1_0_r2``). The frozen check of ``sbl_way_eco`` gives the changed
instance count. At the top the frozen check refuses a start equal to the
final layout, which the top's is, since the ECO leaves the top's database as
signed off; ``make eco-top-frozen`` stands in (``signoff/pending``).
