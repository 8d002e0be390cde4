Slice: clock tree, hold buffers and sign-off
============================================

Runs 11 and 12 take the slice from the placement of run 7 to a routed, filled
layout at 1fd6418, in the working tree on 8 threads. The whole sign-off run
on it (run 13) passed every check but one layout fault, which the final
stage now routes again.

Hold buffers
------------

The routed slice of run 10 held 21,361 hold buffers, and its area grew by
36% after placement. Two causes were found in the clock tree stage.

Scan chains were stitched by place after the first global placement. Half of
the shift hops then joined flops on different branches of the tree, and the
early and late derates of the two clock paths (5% each) left those hops up
to 35 ps short of hold once CRPR had taken out the common part. 4,420 of the
8,499 scan inputs needed padding. The chains are now re-stitched after the
tree, with the same count and lengths, in the order of a walk down the
tree: each leaf buffer's flops in turn, branches under one buffer together,
and siblings from the latest clock to the earliest. Of the scan inputs, 64
were then under 10 ps of hold before repair, against 4,500.

.. code-block:: text

   scan re-stitched along the clock tree: chain 0: 1063 flops, chain 1: 1063 flops, ...
   scan hop length 34386 um, longest 183.0 um      (15460 um, longest 60.6 um, by place)

The memories had been taken off the clock net for the tree and given a
buffer each afterwards, hung from a tree node near the registers' mean
latency. That buffer's input wire ran up to 150 um, so at the fast corner,
where cell delays shrink and wire delays do not, the memories were clocked
70 ps after the registers that feed them, and each write data bit took up to
six hold buffers (170 ps at SS), which global routing then turned into a
setup miss of 59 ps. Left on the net, the tree builder clocks them at 287 to
324 ps (SS) and 144 to 166 ps (FF), inside the registers' range at both
corners.

Clock slew and placement regions
--------------------------------

Sign-off then failed its clocks check: 1,479 clock pins over 60 ps at TT, the
worst at 85 ps. The leaf buffers of the south strip stood up to 60 um north
of their registers:

.. code-block:: text

   clkbuf_leaf_78_clk at 33.534 78.03 in slew 67.3 out slew 46.6
      u_ingress.bytes_q[12] 37.584 13.5 slew 121.5

The strip is a placement region, and the legalizer keeps cells that are not
members out of it. Every cell that a stage adds (tree buffers, hold and
repair buffers, scan-out buffers) now joins the region when its loads and
drivers lie in it or are new cells too, or, for a clock buffer, when its
sinks do; it is moved to their centre if it stands outside. A buffer on a
wire into the region from outside stays out, since moving it lengthened its
input and broke the slew limit (486 ps on ``load_slew4981``) in a first try.
The tree's leaves are BUFx8 with a sink slew aim of 75 ps. Clock pins then
reach at most 36 ps at TT.

Figures
-------

======================  =========  ==========  ========
Figure                  Run 10     Run 12      Limit
======================  =========  ==========  ========
hold buffers            21,361     3,450
setup at sign-off (ps)  +51.3      +71.7       0
hold at sign-off (ps)   +4.0       +9.9        0
clock pin slew, TT      85 ps      36 ps       60 ps
clock skew (ps)         n/a        45.2
placed cells            47,162     30,567
utilization             59.1%      54.75%      54%
IR drop                 n/a        0.235%      0.4%
power (mW)              n/a        72.0
======================  =========  ==========  ========

Run 10's sign-off figures are from its slack check alone; run 12's from the
whole run 13. Utilization is sign-off's, cell, tap and macro area over the
core.

Sign-off
--------

The first whole run (on a layout between runs 11 and 12) failed equivalence
at four points. The re-stitch had moved the scan-out path where placement's
repair had shared a functional inverter with it:

.. code-block:: text

   fail registers: 2 of 8507 registers' next states differ from the synthesised netlist:
     u_readout.east_q[222], u_readout.west_q[251]

The tail of a chain is now cut only where the path serves scan alone, and
the flow's equivalence target passes on the clock tree netlist. Run 13:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 625 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (14.23, 14.44) in tss_slice
   SIGNOFF FAIL tss_slice (not signed off): 26 passed; failed: drc

The router had patched M1 beside a pin of ``u_rotate._3945_``, which left the
cell's via narrower than the metal. The final stage routes that net again
before fill, and the new route has no patch.

Open
----

- The DRC deck runs on a fifth of the die's windows. The other windows were
  not checked on this layout.
- The net to route again is named in the level's settings and follows this
  layout only.
- Chains are now stitched for hold, not for length: scan wiring grew from
  15,460 to 34,386 um.

Run 14
------

The whole run on the layout with the net routed again (1fd6418, whose slice
is unchanged up to 7496efd) passed, and its figures were written to
``runs/signoff.csv`` with ``--record``:

.. code-block:: text

   PASS  drc          4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tss_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Two ``--only drc`` runs on that layout, with the default seed and with
``--seed 2``, passed on 130 of the 325 windows between them.
