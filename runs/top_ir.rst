Top Static Drop
===============

The top feeds four hardened slices and its own cells from bumps at 50 um
for each rail, through M8 and M9 straps over the whole die. Each slice
takes 72 mW (102.8 mA on each rail) through its fourteen VDD and fourteen
VSS straps on M7, which the top's M8 straps cross. The limit at the top is
2.0% at peak, and the two levels together must stay under 3% at 1.25 times
peak.

Cause
-----

Sign-off's ``ir`` check draws each slice's whole current from one node,
which a zero-ohm link ties to the middle of each of the slice's M7 straps.
On the whole run at e70f52c it read::

   fail drop/VDD: 5.8226 % (at most 2), 40.8 mV at u_slice0 (60.944, 185.76)
   fail drop/VDD_SW: 6.2501 % (at most 2), 43.8 mV at u_slice2 (323.168, 185.76)
   fail drop/VSS: 3.5706 % (at most 2), 25 mV at u_slice0 (60.048, 185.76)

``make check-ir-top`` feeds each slice at the 798 points where its own
straps pass the current down to M6, as much at each point as the slice's
own run passed there, and solves the same grid with sign-off's resistances
and bumps (Layout Checks, section Drop at the top with the slices'
currents). With the slices lumped as sign-off lumps them, it gives
sign-off's voltage back at every node. Fed over their straps, the slices
read 3.45% (VDD), 4.42% (VDD_SW) and 3.48% (VSS) at the top, so the grid
itself misses its limit. The worst points lie
at the north ends of the slices' straps (y = 306 um), 44 um above the last
row of supply bumps (y = 262.5 um), where the staging macros draw most.

The straps' metal set the drop, not the vias. In the solver on VDD_SW, a
layer made ideal gave:

=============  ================
Made ideal     VDD_SW at top
=============  ================
nothing        4.42%
M9             1.83%
M8             1.96%
M7             2.18%
V8             4.06%
V7             4.24%
=============  ================

Fix
---

M8 and M9 carry no signals at the top, so ``flow/pdn_top.tcl`` now draws
their straps at the kit's largest width, 2.0 um (M8.W.5 and M9.W.5), with
the 1.0 um spacing that edges of 1 um and more need (M8.S.8 and M9.S.8),
at a pitch of 6.2 um for each pair of straps in place of 10.8 um. A pitch of
6.0 um, the least that these rules allow, stopped the grid's channel repair
in the floorplan. Each rail gets 2.0 um of metal in every 6.2 um (1.6 in
10.8 before), and the two layers are 65% covered. The kit's design rule
manual and its KLayout deck set no density rule on M8 or M9. The via arrays
stay as they were: each M8 and M9 crossing holds 17 by 18 cuts of V8, and
each M8 strap over an M7 strap 26 by 7 cuts of V7. The bump points move to
the new straps (``signoff/tss_top.toml``, ``[power]``), with the same 41
VDD, 25 VDD_SW and 60 VSS bumps.

Only the top was built again (``make final-tss_top``, 4 minutes on 8
threads), in the working tree with every file that the flow reads equal to
aa0d47a, and its sign-off runs below were made on that build. Placement, clock tree and routing ran again on the same netlist.
``signoff run --only slack,electrical`` on the new layout passed (54 and 19
items, 11 minutes on 2 cores), with +24.0 ps of setup and +4.3 ps of hold
slack (+37.8 and +4.2 ps at e70f52c).

Results
-------

=====================================  =========  ==========  ========
Figure                                 e70f52c    aa0d47a     Limit
=====================================  =========  ==========  ========
sign-off ``ir``, VDD                   5.82%      2.47%       2.0%
sign-off ``ir``, VDD_SW                6.25%      2.84%       2.0%
sign-off ``ir``, VSS                   3.57%      2.67%       2.0%
own, top's cells, VDD                  1.89%      0.81%       2.0%
own, top's cells, VSS                  1.10%      0.65%       2.0%
own, top with slice pins, VDD          3.45%      1.13%       2.0%
own, top with slice pins, VDD_SW       4.42%      2.65%       2.0%
own, top with slice pins, VSS          3.48%      1.56%       2.0%
own, both levels at 1.25 peak, VDD     4.59%      1.68%       3%
own, both levels at 1.25 peak, VDD_SW  5.80%      3.58%       3%
own, both levels at 1.25 peak, VSS     4.65%      2.25%       3%
=====================================  =========  ==========  ========

Peak is the workload's power, 316.1 mW, and the slice's own drop (0.215% on
VDD, 0.235% on VSS) is added before the factor of 1.25. The figures at
e70f52c are from its whole sign-off run, and those at aa0d47a from
``signoff run signoff/tss_top.toml --only ir`` (13 minutes on 4 cores,
layout export and power included) and ``make check-ir-top`` on it.

VDD and VSS now meet both limits in the own analysis, and VDD_SW misses
both. Its worst point is the north-west corner of slice 2 (267.0, 306.0),
42 um west and 44 um north of the nearest VDD_SW bump, since the bump
column at x = 262.5 um falls 1.45 um west of the switched domain and
carries VDD, and the domain's first VDD_SW strap on M9 lies at 272.3 um.
Straps and vias are at what the kit allows there. With the five bumps of
that column (y = 62.5 to 262.5 um) fed to VDD_SW on that strap instead, the
solver read 1.78% on VDD_SW (3.58% would become 2.49% at 1.25 times peak).
VDD was not solved for that case, and the grid was not changed, since the
plan gives VDD_SW only the bumps over slices 2 and 3. Sign-off's own figure
still misses on every rail, so the ``tss_top:ir`` rows stay open.

Other Checks
------------

On aa0d47a, ``signoff run --only grid,routing,drc`` on 3 cores passed grid
and routing (9 and 6 items) and was stopped in drc, which was too slow
there. ``--only drc`` again (46 minutes on 6 cores, on 340 of the die's 1,696 windows) found no marker
on M7 to M9 or their vias, and failed on two markers of V0.M1.AUX.3, where
the new route meets cell pins on M1::

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (282.75, 38.74) in tss_top, (243.30, 14.71) in tss_top

The M1 wires there belong to ``u_scoreboard._03918_``, ``_03920_`` or
``_15868_``, and to ``u_scoreboard._04675_``, ``_04734_``, ``_04735_`` or
``_07214_``. The route at e70f52c had one such marker, which the final
stage cleared by routing its net again without M1 (f09c5df), and these
nets need the same.

LVS and the rest of sign-off were not run on the new layout, and the
solver was not run on the slice alone.

Bump Lattice
------------

The bump lattice now sets its origin so that the supply columns and rows are
centred on the switched domain (0bb889e). Each rail keeps its 50 um pitch,
and the grounds stay half a pitch off the supplies. Over slices 2 and 3 the
VDD_SW columns lie 2.2 um inside both side edges of the domain and its rows
24.2 um inside its south and north edges, which gives 30 VDD_SW bumps (25
before), 36 VDD (41) and 70 VSS (60). The V0.M1.AUX.3 markers above are
left to the route from M2 (``runs/route_m2.rst``), which draws no M1.

The layout of 0bb889e also carries the slice of the new freeze and the
clock balance. ``signoff run --only ir`` on it read each slice's power as
0 mW, since the slice's last run in the build was of an older GDS, so the
figures below come from a copy of the configuration that sets the slices'
power to that run's 71.96 mW (``macro_mw``), and ``make check-ir-top`` on
that run.

=====================================  ==========  ==========  ========
Figure                                 aa0d47a     0bb889e     Limit
=====================================  ==========  ==========  ========
sign-off ``ir``, VDD                   2.47%       2.76%       2.0%
sign-off ``ir``, VDD_SW                2.84%       1.10%       2.0%
sign-off ``ir``, VSS                   2.67%       3.57%       2.0%
own, top with slice pins, VDD          1.13%       1.50%       2.0%
own, top with slice pins, VDD_SW       2.65%       0.69%       2.0%
own, top with slice pins, VSS          1.56%       1.39%       2.0%
own, both levels at 1.25 peak, VDD     1.68%       2.15%       3%
own, both levels at 1.25 peak, VDD_SW  3.58%       1.14%       3%
own, both levels at 1.25 peak, VSS     2.25%       2.03%       3%
=====================================  ==========  ==========  ========

Every rail now meets both limits in the own analysis. VDD lost some of its
margin because five of its bumps went to VDD_SW and the lattice moved, and
its worst point is on slice 1's straps near the spine (248.4, 258.5). Sign-off's
own figure now passes VDD_SW. On VDD and VSS it still reads the drop at the
one node where it lumps each slice, so those two rows stay open with the
tool reason. The whole run of the clean ``make signoff`` gives the final
figures.
