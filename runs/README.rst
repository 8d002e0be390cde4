Runs
====

Each row is one run of the flow to the stage named, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 32 ps of setup uncertainty, ideal clocks before
the clock tree. WNS and TNS are the functional mode's; the other modes of the
level are in the run's record. Hold is the worst hold slack before any hold
repair. Overflow is the trial global route's. Area is the standard-cell area,
without taps and macros. DRC is not counted before detailed routing.

=====  =========  =========  ========  ========  ======  ========  ========  =====  ==========  ======================
Run    Commit     Level      Stage     WNS (ps)  TNS     Hold      Overflow  DRC    Area (um2)  Record
=====  =========  =========  ========  ========  ======  ========  ========  =====  ==========  ======================
1      (tree)     tss_slice  place     n/a       n/a     n/a       768%      n/a    n/a         `slice_channels`_
2      (tree)     tss_top    place     -1881     n/a     n/a       3769 tr.  n/a    n/a         `top_wakeup_loop`_
3      65ad2bb    tss_slice  place     +173.3    0       -6.9      0         n/a    4803        `slice_channels`_
4      65ad2bb    tss_top    place     +41.8     0       +4.0      0         n/a    8548        `top_wakeup_loop`_
5      2e2b1b9    tss_slice  place     +173.3    0       -6.9      0         n/a    4803        `slots_64`_
6      2e2b1b9    tss_top    place     +43.5     0       -2.2      0         n/a    5799        `slots_64`_
7      a860e72    tss_slice  place     +205.5    0       -7.3      0         n/a    4823        `slice_ingress`_
8      a860e72    tss_top    place     +72.7     0       -2.2      0         n/a    5845        `slice_ingress`_
9      b8f891e    tss_slice  cts       +44.0     0       +9.4      n/a       n/a    6022        `slice_route`_
10     b8f891e    tss_slice  route     +51.9     0       +4.9      0         0      6578        `slice_route`_
11     1fd6418    tss_slice  cts       +14.8     0       +10.1     n/a       n/a    n/a         `slice_closure`_
12     1fd6418    tss_slice  route     +66.8     0       +11.8     0         0      5255        `slice_closure`_
13     e70f52c    tss_top    cts       +33.9     0       +10.0     n/a       n/a    n/a         `top_closure`_
14     e70f52c    tss_top    route     +24.3     0       +2.0      0         0      n/a         `top_closure`_
15     73ead51    tss_slice  place     +191.6    0       -7.3      n/a       n/a    4819        `slice_ingress`_
16     0c15ce7    tss_slice  place     +168.3    0       -6.4      n/a       n/a    4795        `slice_ingress`_
17     58d107a    tss_top    place     +50.5     0       -2.3      n/a       n/a    5943        `mbist_decoder`_
18     58d107a    tss_top    cts       +27.9     0       +10.2     n/a       n/a    n/a         `mbist_decoder`_
19     58d107a    tss_top    route     +17.3     0       +9.8      39 tr.    0      n/a         `mbist_decoder`_
20     2572bd3    tss_slice  cts       +49.1     0       +10.0     n/a       n/a    n/a         `clean_signoff`_
21     2572bd3    tss_slice  route     +57.8     0       +9.5      64 tr.    0      5205        `clean_signoff`_
22     2572bd3    tss_top    cts       +25.6     0       +10.7     n/a       n/a    n/a         `clean_signoff`_
23     2572bd3    tss_top    route     +47.5     0       +13.5     46 tr.    0      6569        `clean_signoff`_
24     504ce8d    tss_slice  cts       +75.4     0       +10.1     n/a       n/a    n/a         `slice_m7_grid`_
25     504ce8d    tss_slice  route     +67.2     0       +9.3      49 tr.    0      5241        `slice_m7_grid`_
26     504ce8d    tss_top    cts       +32.3     0       +10.1     n/a       n/a    n/a         `slice_m7_grid`_
27     504ce8d    tss_top    route     +28.6     0       +14.4     33 tr.    0      6391        `slice_m7_grid`_
28     a1f000e    tss_slice  cts       +71.4     0       +10.4     n/a       n/a    n/a         `spares_eco`_
29     a1f000e    tss_slice  route     +60.1     0       +10.3     46 tr.    0      5325        `spares_eco`_
30     a1f000e    tss_top    cts       -6.7      -8.3    +10.0     n/a       n/a    n/a         `spares_eco`_
31     a1f000e    tss_top    route     +45.4     0       +13.7     26 tr.    0      6625        `spares_eco`_
32     a1f000e    tss_top    eco       +45.4     0       +13.7     n/a       0      6625        `spares_eco`_
33     d8ed451    tss_slice  cts       +71.4     0       +10.4     n/a       n/a    n/a         `spares_eco`_
34     d8ed451    tss_slice  route     +60.1     0       +10.3     46 tr.    0      5325        `spares_eco`_
35     d8ed451    tss_top    cts       -8.3      -42.6   +9.6      n/a       n/a    n/a         `spares_eco`_
36     d8ed451    tss_top    route     +37.9     0       +11.9     16 tr.    0      6792        `spares_eco`_
37     d8ed451    tss_top    eco       +37.9     0       +11.9     n/a       0      6792        `spares_eco`_
38     d31662b    tss_slice  route     +7.5      0       +10.3     n/a       n/a    5325        `g1000_closure`_
39     d31662b    tss_top    route     -28.8     -509    +11.9     n/a       n/a    6792        `g1000_closure`_
40     (tree)     tss_slice  route     +18.9     0       +3.0      n/a       n/a    5386        `g1000_closure`_
41     (tree)     tss_top    route     +24.3     0       +13.2     n/a       n/a    n/a         `g1000_closure`_
42     (tree)     tss_top    route     +20.8     0       -43.3     n/a       n/a    n/a         `g1000_closure`_
43     (tree)     tss_top    route     +22.3     0       +13.2     n/a       n/a    n/a         `g1000_closure`_
44     0740eb5    tss_top    route     +39.6     0       +13.3     n/a       0      6571        `g1000_closure`_
45     47465a9    tss_top    route     +14.9     0       +14.3     n/a       0      6532        `slot_count`_
46     47465a9    tss_top    route     +59.4     0       +13.3     n/a       0      6780        `slot_count`_
47     81a5824    tss_top    route     n/a       n/a     n/a       n/a       n/a    n/a         `g1000_balance`_
48     19c4d39    tss_top    route     +56.7     0       +12.1     n/a       0      6611        `g1000_balance`_
49     98dd58c    tss_top    route     +14.9     0       +14.3     n/a       0      6532        `north_edge`_
50     98dd58c    tss_top    route     +56.7     0       +12.1     n/a       0      6611        `north_edge`_
=====  =========  =========  ========  ========  ======  ========  ========  =====  ==========  ======================

Runs 1 and 2 were made from working trees between commits, before f807bd4
and ed90868, and only the figures that their logs kept are given. Runs 3 to
8 were repeated from their commits with the same result. Overflow in run 1 is the worst gcell's demand over what detailed routing can
fill, and in run 2 the tracks missing under the west descriptor macro.

From run 9 on, both corners are timed together, and hold is the worst of SS
and FF after the stage's own repair. WNS and TNS of run 10 are on extracted
wires. Its overflow counts tracks over what the layers have, not over the
capacity that the route's adjustments leave. Runs 12 and 14 are on extracted
wires too, and their area is sign-off's standard-cell area. Runs 11 to 14
were made in the working tree on 8 threads, with every file that the flow
reads equal to the commit named, and so were runs 15 to 19. Run 19's WNS is
the route stage's own, before extraction.

Runs 20 to 23 are the flow stages of the clean ``make signoff`` at 2572bd3,
made from an empty build folder on 8 threads. Their route rows give sign-off's
slack and area on extracted wires, and the overflow of the final global
route. The same commit's flow and those of bc693fe and da5851d, whose
changes touch no file that the flow reads, gave GDS files with the same
sha256.

The top's grid change at aa0d47a is recorded in `top_ir`_. It was judged by
sign-off's ir, grid, routing and drc checks and by the own drop analysis, and
is not a row of the table, and neither are the bump lattice that followed it
(the same record), the route from M2 on both levels (`route_m2`_) and the
clock balance between the levels (`clock_balance`_), which were judged by
sign-off's drc and the own clock tree and flat timing checks on layouts of
the working tree. The cases that answer the slice's last survivors of the
mutants check are recorded in `mutant_survivors`_, which was judged by the
testbench and sign-off's mutants check alone.

The delivered constraints, which load without the sign-off command, are
recorded in `handoff_sdc`_ with their slack beside sign-off's.

Runs 24 to 27 are the flow stages of the clean ``make signoff`` at 504ce8d,
made from an empty build folder on 8 threads, as runs 20 to 23. Their route
rows give sign-off's slack and area, and the overflow of the last pass of the
first global route, before repair. The working tree at 7e0cdae gave the same
GDS files. The slice's new M7 grid and the analysis that led to it are in
`slice_m7_grid`_, and the release runs in `release_1_1`_.

Runs 28 to 32 are the flow stages of the clean ``make signoff`` at a1f000e,
as runs 24 to 27, with the spare cells in both levels. Run 32 is the
metal-only ECO of the top's routed base, signed off on extracted wires. The
base layouts of runs 29 and 31 are those of 2e31a21, where they were first
built and signed off, and the ECO gave the same GDS in the working tree. The
spares, the ECO and the release runs are in `spares_eco`_ and `release_1_2`_.

Runs 33 to 37 are the flow stages of the clean ``make signoff`` at d8ed451
(run f of the clean runs), after the top's flow came to hold its port paths
to both clock references. The slice's rows and GDS are those of runs 28 and
29. The top's base of runs 35 and 36 is the second base of release 1.2,
first built in the working tree at b339693 to the same GDS, and run 37 is
its metal-only ECO. Run 35's hold is the tree stage's own, against the
port budgets of both references.

Runs 38 to 44 are the 1.0 GHz grade, timed by sign-off's ``slack`` check
against the grade's constraints (period 1000 ps). Runs 38 and 39 are release
1.2's layouts as they stand, the grade's starting point; the top's TNS is in
ps. Runs 40 and 41 are the grade's first routed attempt, 42 and 43 its second
and fifth (the third and fourth were stopped at the clock tree), and run 44
its sixth, the grade's layout, with run 40's slice. Hold is sign-off's,
after repair.

Runs 45 and 46 are the tops of both grades laid out again for the slot count
mends (run 45 at 937.5 MHz, run 46 at 1.0 GHz), with the slices of runs 34
and 40 unchanged. Their WNS, hold, DRC and area are sign-off's, from the
whole runs of ``make signoff`` and ``make signoff-g1000`` at 47465a9, made
in a checkout whose build folder started empty.

Runs 47 and 48 are the 1.0 GHz top laid out again with more buffer levels on
the top's clock branches. Run 47's whole sign-off run failed ``electrical``
on one input left on gates (``frag0_data[2]``), and its figures were not
kept. Run 48 carries the flow's answer to it; its figures are sign-off's,
from ``make signoff-g1000`` in a clone whose build folder started empty.
Two variants of the tree stage before run 47, judged at the tree and one of
them at routing in a folder of their own, are in that record and not in the
table: their stage logs were not kept.

Runs 49 and 50 are the tops of both grades on the grid that no longer draws
M8 strips at the die's north edge (run 49 at 937.5 MHz, run 50 at 1.0 GHz).
Run 49's components and signal nets are those of run 45 byte for byte, and
run 50's sign-off figures are those of run 48. Their figures are sign-off's, from the whole runs of ``make signoff`` and ``make
signoff-g1000`` at 98dd58c, made in a clone whose build folder started empty.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures that sign-off's ``record`` check
judges: 15 of the slice and 16 of the top (the bench's three figures,
synthesized cells, die, core and cell area, wire length, workload power,
period, worst setup and hold slack, timed and excepted endpoints, exceptions
and, at the top, the longest maximum delay). A run fails ``record`` when one
of them moves by more than 2% (slack and period by more than 2% of the
period, 21.3 ps), when one of them is not measured, or when a main figure of
the run is missing from the file. The rows were renewed with ``--record`` at
7e0cdae from runs of the working tree, and the clean run and the release
runs gave the same values on the same GDS files (run d of the clean runs and the
release 1.1 runs). The top's rows were renewed again from the base layout of
release 1.2 at 2e31a21, whose cell area had moved by 3.7%, and once more
from the ECO'd top of the second base at a912d7d (cell area up by 2.5%).
The 1.0 GHz top's setup, hold, power and wire length were renewed at 19c4d39
from a partial run of its new layout (slack, power and routing), and its cell
area (down by 2.5%) from the layout's database, then set to the whole run's
6611.18 um2. Every other
figure of a run, such as the slack of each mode and corner, the static drop,
utilization and the clock tree, is kept only in the run's ``report.json`` and
in the run records here, and is not compared between runs.

.. _slice_channels: slice_channels.rst
.. _top_wakeup_loop: top_wakeup_loop.rst
.. _slots_64: slots_64.rst
.. _slice_ingress: slice_ingress.rst
.. _slice_route: slice_route.rst
.. _slice_closure: slice_closure.rst
.. _top_closure: top_closure.rst
.. _mbist_decoder: mbist_decoder.rst
.. _top_ir: top_ir.rst
.. _clean_signoff: clean_signoff.rst
.. _route_m2: route_m2.rst
.. _clock_balance: clock_balance.rst
.. _mutant_survivors: mutant_survivors.rst
.. _handoff_sdc: handoff_sdc.rst
.. _slice_m7_grid: slice_m7_grid.rst
.. _release_1_1: release_1_1.rst
.. _spares_eco: spares_eco.rst
.. _release_1_2: release_1_2.rst
.. _g1000_closure: g1000_closure.rst
.. _slot_count: slot_count.rst
.. _g1000_balance: g1000_balance.rst
.. _north_edge: north_edge.rst
