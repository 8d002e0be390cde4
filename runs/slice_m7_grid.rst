Slice M7 grid and the top's static drop
=======================================

Release 1.0 left the top open on sign-off's static drop: 2.76% on VDD and
3.57% on VSS against 2.0%, at the node where the ``ir`` check joins each
hardened slice to the grid. That node carries the slice's whole power
(72 mW) and is tied to the middle of each of the slice's M7 straps, so
every milliamp of a slice runs along those straps to the V7 arrays under
the top's M8 straps. The slice's M7 straps were 0.544 um wide at 8.64 um,
14 for each rail, about 6% of the layer for each.

Where the lumped figure sits
----------------------------

``make ir-top-parts`` solved the top's grid of the release 1.0 layout
(2ac34a3) again with each part from M7 to M9 taken as ideal in turn, with
each slice lumped as sign-off draws it. The solver gives sign-off's
voltages back with nothing ideal (``check-ir-top-agreement``). M7 here is
the slices' straps and the spine's own M7, which lies south of the slices
and carries only the spine's current. The slices' grid below M7 is not in
the top's layout.

======================  =======  =======  ==========  ==========
Ideal part (2ac34a3)    VDD      VSS      VDD share   VSS share
======================  =======  =======  ==========  ==========
none (as drawn)         2.76%    3.57%
M7                      0.77%    0.65%    72%         82%
V7                      2.58%    3.38%    7%          5%
M7 and V7               0.74%    0.60%    73%         83%
M8                      2.26%    3.26%    18%         9%
V8                      2.73%    3.50%    1%          2%
M9                      1.07%    1.37%    61%         62%
M8, V8 and M9           0.86%    1.17%    69%         67%
M7 to M9                0.28%    0.29%    90%         92%
======================  =======  =======  ==========  ==========

The shares overlap because the layers carry the current in series. Three
quarters of the VDD figure and four fifths of the VSS figure lie in M7. V7
holds 5 to 7%, and V8 1 to 2%. M9 holds about 60%, because the lumped
current enters the top's grid along one line across each slice, and the top's
M8 and M9 straps are already at the kit's widest (2.0 um at 6.2 um) with
the 50 um bump pitch of the specification. With each slice fed where its
own grid takes its current (``make check-ir-top``), the same layout read
1.50% (VDD), 0.69% (VDD_SW) and 1.39% (VSS).

Change
------

The slice routes no signal above M6, and its abstract obstructs M5 to M7
over the whole outline, so the top routes nothing there either. The M7
straps now take the widest width of the layer's width table (0.544 um) at
the least spacing that stays on the 32 nm grid above the 0.072 um of the
spacing table (0.096 um). M7.W.2 would allow 0.64 um, but M7.W.3 bars
0.576 and 0.64 um, and 0.608 um is not in the width table. The kit's deck
codes no M7 density rule. The pitch is 1.28 um, so 95 straps of each rail
cross every M8 strap over a slice, and they cover 85% of the layer. The
V6 and V7 arrays keep their cut pitch: the table gives V7 too small a share
to change it, and the new straps bring 6.8 times as many arrays. The slice's
M6/M7 vias that feed the own analysis grew from 798 to about 5,400 for each
rail.

The first top sign-off on the new slice failed ``electrical`` on one net:
``u_slice2/scan_out[0]`` reached 320.4 ps against the 320 ps of the slice's
views. The slice's outputs had no slew limit in its flow constraints, so
repair never buffered its ports, and the top loads that pin with 5.3 fF
(a clamp and its wire) against the 5 fF of the slice's budget. The slice's
flow constraints now limit every output to 288 ps, and repair added 269
buffers at placement.

Figures
-------

Both levels were rebuilt at 7e0cdae and judged by sign-off in the working
tree: the slice by a whole run (SIGNOFF PASS), the top by a whole run of a
copy of its configuration that gives the slices their own run's power
(``macro_mw``), whose checks all passed apart from ``levels`` and
``record``, which read the copy's name. The own analyses ran on those runs.
The clean run d at 504ce8d gave the same GDS files and figures
(`clean_signoff`_).

============================================  ===============  ===============
Drop (limit)                                  Release 1.0      M7 at 1.28 um
============================================  ===============  ===============
slice own, sign-off VDD (0.4%)                0.215%           0.197%
slice own, sign-off VSS (0.4%)                0.235%           0.165%
top, sign-off, slices lumped VDD (2.0%)       2.76%            1.53%
top, sign-off, slices lumped VDD_SW (2.0%)    1.10%            0.26%
top, sign-off, slices lumped VSS (2.0%)       3.57%            1.80%
top, own, slices spread VDD (2.0%)            1.50%            1.29%
top, own, slices spread VDD_SW (2.0%)         0.69%            0.47%
top, own, slices spread VSS (2.0%)            1.39%            1.15%
both levels at 1.25 times peak VDD (3%)       2.15%            1.85%
both levels at 1.25 times peak VDD_SW (3%)    1.14%            0.83%
both levels at 1.25 times peak VSS (3%)       2.03%            1.65%
============================================  ===============  ===============

The sum adds the slice's own worst drop to the top's worst spread drop and
scales by 1.25, as ``check-ir-top`` does. VDD_SW takes the slice's VDD drop.

``make ir-top-parts`` on the new layout (7e0cdae) gives the shares below,
with the slices lumped as sign-off draws them and spread as
``check-ir-top`` draws them. The solves read sign-off's run of the new top.

==============  ==============  ==============  ==============  ==============
Ideal part      VDD lumped      VSS lumped      VDD spread      VSS spread
==============  ==============  ==============  ==============  ==============
none            1.53%           1.81%           1.29%           1.15%
M7              0.70% (54%)     0.60% (67%)     0.74% (43%)     0.64% (44%)
V7              1.39% (9%)      1.63% (10%)     1.04% (19%)     0.99% (14%)
M7 and V7       0.66% (57%)     0.56% (69%)     0.69% (47%)     0.59% (49%)
M8              1.18% (23%)     1.47% (19%)     0.54% (58%)     0.57% (50%)
V8              1.35% (12%)     1.61% (11%)     1.05% (19%)     0.99% (14%)
M9              0.44% (71%)     0.39% (78%)     0.47% (64%)     0.42% (63%)
M8, V8 and M9   0.30% (80%)     0.31% (83%)     0.30% (77%)     0.31% (73%)
M7 to M9        0.28% (82%)     0.29% (84%)     0.28% (78%)     0.29% (75%)
==============  ==============  ==============  ==============  ==============

M9 now holds the largest share of both figures, at the kit's widest straps,
and M7 still half of the lumped one.

Timing moved with the new placement of both levels. The slice's setup went
from +57.8 to +67.2 ps and its hold from +9.5 to +9.3 ps. The top's setup
went from +47.5 to +28.6 ps, on a path inside the scoreboard
(``post_low`` to a slot's ``remaining`` count), and its hold from +13.5 to
+14.4 ps. The own flat analysis gave +24.7 ps of setup (SS) and +8.9 ps of
hold (FF). The clock tree check gave the top's registers a mean latency of
501.8 ps at SS and 297.1 ps at FF, against 500.2 to 509.6 ps and 305.2 to
310.8 ps for the slices, so the slices sit 2 ps before to 8 ps after the top
at SS and 8 to 14 ps after it at FF (release 1.0: 7 to 32 ps before at SS,
2 to 14 ps after at FF).

Not run
-------

One attempt met the limits, so no second grid was tried. The drop was not
solved with the V6 and V7 arrays at a denser cut pitch, nor with wider
spine M7. drc passed on its default draw of windows at both levels and on a second
draw (``make drc-seed-LEVEL``, ``--seed 2``), 65 of the slice's 325 windows
and 340 of the top's 1,696 in each draw. The rest of each layout's windows
were not checked.

.. _clean_signoff: clean_signoff.rst
