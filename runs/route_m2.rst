Signal routes from M2
=====================

Both levels broke the drc deck's V0.M1.AUX.3 on one net each (the slice at
1fd6418, the top at e70f52c), and the top broke it on two more nets after the
grid change of aa0d47a. The final stage routed a list of nets named by hand
again, so a new layout brought new markers and ``make signoff`` from a clean
checkout was not repeatable::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
   direction perpendicular to the M1 length' at (243.87, 32.80) in tss_top

Cause
-----

The cells' pins are on M1, with a V0 under each, and the rule wants the M1
around a V0 exactly as wide as the V0. The detailed router may draw M1 wires
and patches at a pin, and where one crosses the pin over a V0 it widens the
metal there. The router's own rules don't describe the V0, so its checker
passes the wire. On the final DEF of 1fd6418 the slice had 14,725 router M1
wire segments and 176 M1 patches, and the top of f09c5df 9,790 and 2,867; the
markers come from the few of these that land on a V0, and the deck samples a
fifth of the windows, so the count on a new layout can't be predicted.

Fix
---

Detailed routing starts at M2 on both levels (f06ff4a). Signal nets reach the
M1 pins through V1 only, the router draws no M1 shape, and the final stage's
list of nets is gone. On the slice of f06ff4a the final DEF holds no M1
wire or patch, only the 101,656 V1 vias at pins.

=============================  ==================  ==================
Slice figure                   M1 allowed          from M2 (f06ff4a)
=============================  ==================  ==================
router M1 segments / patches   14,725 / 176        0 / 0
router violations              0                   0
setup SS, route stage          +66.8 ps            +69.2 ps
hold FF, route stage           +11.8 ps            +11.3 ps
drc, default draw              1 marker            PASS (65 windows)
drc, ``--seed 2``              PASS                PASS (65 windows)
=============================  ==================  ==================

Each draw took 13 minutes on the slice. The top's drc on layouts routed from
M2 comes with the clean ``make signoff`` run, with a second draw from
``make drc-seed-tss_top``.
