Clock balance of the 1.0 GHz top, and an input left on gates
==============================================================

At 47465a9 the 1.0 GHz top's clock tree left the slices' registers 13.6 ps
(SS) and 33.9 ps (FF) after the top's, by the project's clock tree check on
sign-off's extraction, where the aim since release 1.3 is 10 ps. This record
covers the change to the tree stage's balance step, the sign-off failure that
the new layout met on an input port, the flow change that followed, and the
runs that judged both.

What the tree stage saw
-----------------------

The stage's own estimate, from placement wires, of each slice's registers
against the top's (positive: the slices early), SS/FF, in the stage's log of
the 47465a9 layout:

======================================  ===========  ===========  ===========  ===========
Step                                    u_slice0     u_slice1     u_slice2     u_slice3
======================================  ===========  ===========  ===========  ===========
after the tree builder                  -74.2/-74.5  -59.6/-62.9  -47.3/-44.9  -49.5/-46.8
one buffer level on the top's branches  -49.8/-61.5  -35.1/-49.9  -23.2/-32.1  -25.4/-34.0
======================================  ===========  ===========  ===========  ===========

Every slice came late at both corners, so the balance step gave the top's
branches one buffer where they leave the slices' clock paths, and then had
nothing left to do: it can only delay a slice pin, and each slice was still
late. The hold repair at the tree stopped at its buffer limit (RSZ-0508, with
241 and 1,347 hold buffers in the log's two rounds).

No delay cell on the top's side closes both corners at once. After the
builder each slice was about as late at FF as at SS (within 3.3 ps), and a
cell delays the SS corner more than FF: in the kit's Liberty, at 20 ps input
slew, the FF/SS delay ratio of the clock buffers and delay cells lies between
0.48 (BUFx4 RVT at 46 fF) and 0.68 (CKINVDCx20 SLVT, light load), with the
stage's BUFx8 LVT at 0.53 to 0.58. Each buffer level on the top's branches
took about 24 ps off the SS gap and 13 ps off the FF gap. What closes one
corner therefore leaves the other open by about half the delay, and the best
that cells on the top's side can do is to share the difference out between
the corners.

Change
------

The balance step now adds buffer levels on the top's branches while some
slice is late at both corners (by more than the stage's 10 ps floor), and
keeps a level only where it lowers the largest of the slices' larger gaps;
the slice pins are then delayed as before, one buffer at a time while the
larger gap falls (81a5824). On the same placement the stage kept three
levels (the largest gap 74.5, 61.5, 48.8 and 36.1 ps) and delayed slices 2
and 3 by one buffer each, leaving -1.9/-36.1, 12.7/-24.5, 1.7/-17.8 and
-0.4/-19.7 ps. Hold repair at the tree then inserted 36 and 1,183 buffers and
did not reach its limit. The 937.5 MHz top, whose slices come early after the
builder, takes no level, and its layout came out the same GDS.

Two variants were judged at the tree stage first, on copies of the 1.0 GHz
build in a folder of their own, from the placement of 47465a9:

=====================================  ==================================  =====================
Variant                                gaps after the stage, SS/FF (ps)    hold buffers at the
                                                                           tree (two rounds)
=====================================  ==================================  =====================
levels while every slice is late       -25.9/-48.8, -11.2/-37.2,           183 + 1,646
(stopped after two)                    0.7/-19.4, -1.5/-21.3
levels while some slice is late        -1.9/-36.1, 12.7/-24.5,             36 + 1,183
(three kept; 81a5824)                  1.7/-17.8, -0.4/-19.7
=====================================  ==================================  =====================

The second lowers the largest gap from 48.8 to 36.1 ps and needs a third
fewer hold buffers, so it was kept. Taken on to routing in the same folder,
it gave setup +23.8 ps at SS and hold +11.9 ps at FF on the flow's own
extraction (the 47465a9 layout: +20.3 and +14.3 ps).

An input left on gates
----------------------

The first whole sign-off run of the new layout, at 81a5824, failed one item::

   FAIL  electrical   18 of 19 items passed, 607 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: frag0_data[2]

The tree stage puts a buffer behind each input that meets a gate, but leaves
inputs that meet only registers or buffers. ``frag0_data[2]`` met a register
through a hold buffer after the tree stage. The routing stage's repair on the
global routes removed 471 buffers and rebuilt 313 cones of logic, and left the
port on an OR4 and an AO32. A script that lists such inputs found this one
port on the 1.0 GHz top's database after the global route's repair, and none
on the three other levels' databases at that point or at the end.

The rule now lives in ``flow/ports.tcl`` and the routing stage runs it again
after its repair on the global routes; the buffers it adds there are kept
from later repair, and the stage fails if an input still meets a gate after
the routed repair rounds (fcaefa4, a8ee8f6). On the 1.0 GHz top it added one
buffer. The three other levels' routing stages ran again and gave the same
databases.

The second whole run, in the working tree, was ended by the kernel's
out-of-memory killer during its rtl check: it ran beside a partial run of the
same level and two slice sign-off runs of a clean clone, on 47 GB. Its
figures were not used. A ``pkill`` meant for that run's make also stopped the
clean clone's ``make signoff-g1000`` after its slice run had passed, and that
make was started again from the start.

Runs
----

From one clone of a8ee8f6 with an empty build folder, ``make signoff`` and
``make signoff-g1000`` ran side by side. The clone took 19c4d39 while they
ran, whose only change is the 1.0 GHz top's row of ``runs/signoff.csv``,
taken from a partial sign-off run of the new layout (slack, power, routing)
and the cell area of its database; the restarted ``make signoff-g1000`` ran
wholly at 19c4d39.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: 30 passed, 0 failed        (make signoff)
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 14 passed, 0 failed        (make signoff-g1000)

GDS sha256: slice 9add63c0b7cf, top 6237385696e4, grade slice 2d793a3a35c5
(all three as at 47465a9) and grade top d10c4ec3f33b (new).

====================================  ===================  ===================
1.0 GHz top, sign-off unless named    47465a9              19c4d39
====================================  ===================  ===================
setup, worst mode (SS)                +59.4 ps             +56.7 ps
hold (FF)                             +13.3 ps             +12.1 ps
flat setup / hold (own check)         +45.3 / +4.4 ps      +47.2 / +4.4 ps
slices against the top, SS            13.6 ps after        22.0 ps before
slices against the top, FF            33.9 ps after        12.8 ps after
skew SS / FF (clock tree check)       86.7 / 93.8 ps       85.2 / 62.5 ps
mean latency, SS                      461.8 ps             474.8 ps
standard cells                        46,016               44,066
cell area                             6,780 um2            6,611 um2
SLVT share, top / block               12.93 / 4.14%        11.02 / 3.55%
power at the workload                 330.5 mW             330.1 mW
drop VDD / VDD_SW / VSS               1.59/0.27/1.87%      1.59/0.27/1.87%
====================================  ===================  ===================

Hold repair inserted 1,219 buffers at the tree and 1,166 on the routes in
the new layout, by the RSZ-0032 lines of the stages' logs, and stopped at no
limit.

The new tree is not within the aim of 10 ps either: it moved the larger
offset from FF (33.9 ps) to SS (22.0 ps), and the corners now differ by
34.8 ps, where they differed by 20.3 ps. The three buffer levels on the
top's side opened about 11 ps each between the corners, as the Liberty
ratios predict, and the stage's own estimate put the slices 19 ps (SS) and
12 ps (FF) later against the top than sign-off's extraction does. A third
level was kept because it lowered the stage's largest gap from 48.8 to
36.1 ps; with two, the same steps give about 2 ps after (SS) and 26 ps
after (FF), an estimate that was not run. What would close both corners is a delay that is
the same at both, such as a length of wire on the top's branches, or a
correction for the estimate's bias; neither was tried. The aim stays open at
1.0 GHz with this layout's figure (22.0 ps).

``signoff run --release`` on both tops, in the same clone, each in a folder
of its own: SIGNOFF PASS for ``tss_top`` (30 passed, 31 minutes) and
``tss_top_g1000`` (31 passed, 31 minutes); see the run record Release 1.4.

Not run
-------

The change was judged on one placement of each grade. The 937.5 MHz top's
layout does not exercise the new levels.
