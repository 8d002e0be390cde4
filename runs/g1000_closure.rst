The 1.0 GHz grade: closure
===========================

The grade times the same RTL at a 1000 ps period, with the transport
engine's port budgets at 450 ps in and 502 ps out and every other budget as
at 937.5 MHz (the specification's section on the 1.0 GHz grade). Attempts
are counted only when routed and timed by sign-off's timing; figures from the
flow's own timing guide only, with the offsets measured below.

Where the grade starts
----------------------

Release 1.2's layouts (slice 9add63c0b7cf, ECO'd top 6430c49ede27) were
timed against the grade's constraints by sign-off's ``slack``, ``clocks`` and
``sdc`` checks, and by the project's flat timing and clock tree checks on
those runs' exports.

==============================  ===============  ===============  ==================
Path class                      Slice alone      Top alone        Flat
==============================  ===============  ===============  ==================
wakeup loop (``u_scoreboard``,  not in the       -28.8 ps, 54     -28.8 ps (func),
``u_release``)                  slice            ends             -40.6 ps
                                                                  (func_sw_off),
                                                                  74 and 81 ends
bank read and its mux to the    +7.5 ps, no end  not in the top   no end fails
spine (inside the slice)        fails
port paths                      +7.5 ps          no end fails     no end fails
                                (``scan_in`` to
                                a bank entry)
across the slice boundary       as port paths    no end fails     setup +23.3 ps in,
                                                                  hold +45.8 ps out
hold                            +10.3 ps (FF)    passes           +12.6 ps (FF)
==============================  ===============  ===============  ==================

The top's 54 failing ends split into the scoreboard's own remainders (29),
the scoreboard into ``u_release`` (14) and ``u_release`` into itself (11). The
worst is the post register into a slot's remainder: 14 full adders in a
ripple chain after the post decode, 29 cells in all::

  u_scoreboard.post_low[4]$_SDFF_PP0_/QN -> u_scoreboard.g_slot[20].remaining[13]$_SDFF_PP0_/D
  data arrival 1.4295, data required 1.4008, slack -0.0288 (VIOLATED)

The clock tree check read the slices' registers 9.1 ps (SS) and 33.5 ps (FF)
after the top's, as at 937.5 MHz.

Attempts
--------

Each attempt rebuilt the grade from its synthesis with the flow's settings of
release 1.2 and the changes listed, at 8 threads.

=====  ======================================  ==========================================================
Run    Change                                  Result
=====  ======================================  ==========================================================
1      none: the grade's constraints only      both levels routed; sign-off slack passes (slice setup
                                               +18.9 ps, hold +3.0 ps; top setup +24.3 ps, hold +13.2 ps);
                                               flat passes (setup +13.8 ps, hold +4.4 ps); clock offset
                                               2.1 ps (SS) and 3.6 ps (FF)
2      the top's fast corner times the slices  the tree builder left slices 0 and 1 56.7 and 51.7 ps late
       by their fast view, in every stage      at SS; sign-off hold fails (-43.3 ps in func_sw_off at
       after placement                         FF, 925 ends into the slices; -6.8 ps at SS)
3      the top's tree with a buffer at least   stopped at the tree: the slices' gaps after the builder
       every 60 um                             fell to 23.5/-18.0 ps and rose to 170.0/93.6 ps
4      both trees with a buffer at least       stopped at the tree: the slice's registers spread over
       every 40 um                             155 ps (365 ps mean at SS), and the top's tree stage
                                               missed setup by 97.3 ps
5      run 1, with the fast view from the      top alone passes (setup +22.3 ps, hold +13.2 ps); flat
       routing stage on                        fails: -9.2 ps on ``rdo0_data`` outputs, 62 ends
6      run 5, with the top's outputs repaired  top alone passes (setup +39.6 ps, hold +13.3 ps); flat
       20 ps inside the flow's window          passes (setup +14.0 ps on ``rdo0_data``, hold +4.4 ps);
                                               clock offset 1.6 ps (SS) and 3.1 ps (FF)
=====  ======================================  ==========================================================

Runs 3 and 4 were stopped at the clock tree, so they do not count as
attempts. The slice of runs 1, 5 and 6 is the same layout.

Run 1 met every timing target with no change but the constraints. The
flow's repair of the top at the grade's period did what it had done at
937.5 MHz: after the tree its own slow corner read +13.7 ps (release 1.2:
-8.3 ps), and the wakeup loop came out at +24.3 ps at sign-off. The slice's
worst paths are its fragment inputs, whose hold padding takes from their
setup; the two sum to about 22 ps.

Run 6 is the grade's layout. Its sign-off figures are in the run table and
the README.

Clock balance between the levels
--------------------------------

The clock tree check reads the mean clock arrival over the slices' registers
against the mean over the top's, latency midway between early and late.

==============================  ===============  ===============  ===============  ===============
Layout                          offset SS        offset FF        skew SS / FF     hold buffers,
                                                                                   tree + routes
==============================  ===============  ===============  ===============  ===============
release 1.2 (937.5 MHz)         9.1 ps           33.5 ps          85.1 / 86.7 ps   3,326 + 3,286
run 1                           2.1 ps           3.6 ps           52.3 / 44.1 ps   351 + 2,378
run 5                           not run          not run                           351 + 2,422
run 6                           1.6 ps           3.1 ps           52.2 / 46.2 ps   344 + 2,321
==============================  ===============  ===============  ===============  ===============

The slices' own tree is unchanged in kind: from its clock pin its registers
come at 263.8 ps (SS, late) and 171.3 ps (FF, late), a ratio of 0.649, against
0.645 in release 1.2. What changed is the top's tree. In release 1.2 the top's
registers came at 448.2 and 256.1 ps (0.571), and in runs 1 and 6 at 501.5
and 314.3 ps (0.627). The grade's tree has long trunk stages: in run 6 the
root buffer beside the clock mux drives a wire of about 130 um to the buffer
that feeds the west half, a stage of 90.1 ps (SS, late) and 56.2 ps (FF,
early) that scales as 0.69 once the derates are taken out, where a loaded
buffer scales as 0.52 to 0.60 (the kit's BUFx4 to BUFx12 at 20 fF). With
such stages on every top path, the top's tree scales like the slices', and
the balance step, which delays each slice pin by buffers of about 0.6,
brings both corners within 4 ps: the builder left the slices 44 to 46 ps
early at SS and 21 to 23 ps early at FF, and two buffers on each slice pin
closed both.

Runs 3 and 4 tested the cause the other way. With a buffer at least every
60 um in the top's tree (run 3) the long wires went, and the gaps after the
builder became 23.5/-18.0, 3.9/-12.9, -1.0/-17.0 and 170.0/93.6 ps: the
slices came 13 to 41 ps later at FF than at SS against the top, as the
slices' higher ratio predicts, and no buffer on their pins could close both
corners. Shorter wires in both trees (run 4) gave the slice a ratio of 0.609
but a spread of 155 ps over its registers.

The balance therefore rests on the top's trunk. A layout whose builder
leaves a slice late at both corners has no remedy in the balance step, which
can only add delay: run 2 left slices 0 and 1 56.7 and 51.7 ps late, and
sign-off then failed hold into them. This stays open.

Correlation of the flow's timing with sign-off's
------------------------------------------------

The table gives, for the worst end of each path class in sign-off's func mode
of run 6, sign-off's slack and the flow's on the same end, from the flow's
session at the end of routing (its own extraction and the port window). The
last column is the flow's session on sign-off's own parasitics.

=====================  ======  ========  ======  ======================
Path class             Check   Sign-off  Flow    Flow, sign-off's SPEF
=====================  ======  ========  ======  ======================
wakeup loop            setup   +46.7     +30.5   +45.8
other top paths        setup   +96.1     +71.8   +95.9
input ports            setup   +39.6     +33.2   +33.6
inputs into slices     setup   +86.3     +79.0   +80.6
top into slices        setup   +160.5    +151.1  +160.5
out of slices          setup   +281.1    +283.4  +281.1
output ports           setup   +72.9     +9.7    +15.4
wakeup loop            hold    +13.3     +14.1   +13.3
other top paths        hold    +13.7     +13.8   +13.7
input ports            hold    +16.2     +15.0   +14.9
inputs into slices     hold    +45.3     +44.7   +43.9
top into slices        hold    +87.1     +90.2   +87.2
out of slices          hold    +40.4     +41.5   +40.4
output ports           hold    +53.4     +28.9   +26.3
=====================  ======  ========  ======  ======================

Three causes were found:

* The top's flow timed the slices by their slow view at the fast corner too,
  so hold into a slice counted the slow view's hold arcs (210.7 ps on
  ``frag3_data[85]`` in run 1). On run 1's layout, with that view, the flow
  read hold 38 ps low on inputs into the slices, 63 ps low from top registers
  into them and 57 ps high out of them. The routing stage now reads the fast
  view, and hold on every class is within 3.1 ps of sign-off. The clock tree
  stage keeps the slow view, since the builder takes a block's insertion
  delay from the fast corner's view (run 2).
* The flow's own extraction puts more delay on the data paths than
  sign-off's: on run 5's worst loop path the data path read 10.4 ps slower
  and the clock 1.3 ps. With sign-off's parasitics the flow's session agrees
  within 1.4 ps on every register class, so the difference is the extraction
  alone. Setup in the flow stays 6 to 24 ps below sign-off, on the safe side.
  This is open.
* Port budgets count from a reference register. Sign-off's timer takes that
  register's late arrival with no reconvergence credit, while the router's
  timer, which the flow and the project's flat check use, takes its early
  arrival at setup and credits the common clock path. On ``rdo0_data[41]`` in
  run 5 this gave +43.6 ps at sign-off, +0.4 ps in the flow and -9.2 ps
  flat, with the flat reference in a slice (10.7 ps credit) and the flow's in
  the scoreboard (33.5 ps). The outputs' 20 ps margin (run 6) covers the flat
  analysis; the flow's outputs stay conservative against sign-off.
