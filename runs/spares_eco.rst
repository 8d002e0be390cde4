Spare cells and the QUEUE_ENABLE ECO
====================================

Release 1.2 is built in two steps. The base layout of both levels carries
spare cells (the Specification, section Spare cells) and is signed off as it
stands. The top then takes one change of function, the reset value of
``QUEUE_ENABLE`` from 0xF to 0x0 (the Specification, section Change history),
as a metal-only ECO on its spares, and the ECO'd top is signed off against the
changed RTL. The slice is not touched by the ECO. The first base of the top
missed the project's flat timing at FF; a change to the top's flow rebuilt
it as a second base (`Second base`_), which is the base of the release, and
the ECO was made again on it. The slice's base is the same file in both.

First base
----------

The flow inserts the spare groups after timing-driven placement, ties their
inputs to the group's TIELOx1, and holds the cells and their tie nets with
``dont_touch``. Three of the flow's own steps had to learn about them: the
scan restitch skips spare flops, the sweep of dead buffers leaves
``dont_touch`` cells, and the slice's clock file and the top's balance of the
slices' tree take only clock pins that a clock reaches. A spare flop's clock
pin is tied, so it has no arrival, and the first build of the slice's timing
views wrote an infinite mean arrival until that was fixed.

The base of both levels was built at 2e31a21 and signed off there, the top
with the queue enables' first reset value (``QUEUE_ENABLE_RESET`` 15, which
the flow sets). GDS sha256: slice 9add63c0b7cf, top ec416e39654a. The clean
run of release 1.2 rebuilt both from the changed RTL to the same files
(`release_1_2`_).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's first whole run failed only ``record``, on its cell area (6,624.9
against the 6,391 um2 recorded for release 1.1); ``runs/signoff.csv`` took the
base's figures and the second whole run passed.

=====================================  ==================  ==================
Figure (sign-off, SS unless named)     Release 1.1         1.2 first base
=====================================  ==================  ==================
slice standard cells                   30,206              31,104 (312 spare)
block SLVT share                       3.46%               3.78%
slice utilization                      54.70%              54.98%
slice SLVT share                       0.45%               0.43%
slice setup / hold (FF)                +67.2 / +9.3 ps     +60.1 / +10.3 ps
slice drop VDD / VSS                   0.197% / 0.165%     0.203% / 0.187%
top standard cells                     41,869              44,126 (416 spare)
top SLVT share                         12.14%              13.23%
top setup / hold (FF)                  +28.6 / +14.4 ps    +45.4 / +13.7 ps
top drop VDD / VDD_SW / VSS            1.53/0.26/1.81%     1.54/0.26/1.81%
=====================================  ==================  ==================

The slice's groups stand at a pitch of 35.8 um and the top's at 34.2 um. The
farthest standard cell lies 26.0 um from a group in the slice and 26.4 um in
the top. The own checks of the base are listed in `release_1_2`_.

The top's base holds 2,257 more standard cells than release 1.1: 416 spares,
1,511 more BUF cells and 321 more inverters. With the spares in place, the
top's own clock tree came out about 50 ps faster (mean 450.5 ps at SS against
501.8 ps), so its balance step met the slices 22 to 74 ps late, against 12 to
53 ps early in release 1.1. The step delays the top's branches once where
every block comes late and otherwise adds buffers only at block pins, so the
slices' registers stay after the top's: 10.3 ps at SS and 34.6 ps at FF on
average, 48.9 ps at FF for ``u_slice0`` (``make check-clock-tree``). Hold
repair after routing then inserted 2,291 buffers, against 688.

Sign-off of each level meets hold, but the flat timing of the top with the
slices' netlists does not. The port budgets there count from the mean over
every register, the slices' included, which the late slices move later, and
the top's outputs miss hold at FF:

.. code-block:: text

   miss: func FF hold -11.6 ps, TNS -739.5 ps, 272 failing ends
   miss: func_sw_off FF hold -15.9 ps, TNS -2897.0 ps, 443 failing ends
   miss: mbist FF hold -11.6 ps, TNS -739.5 ps, 272 failing ends
   miss: shift FF hold -11.3 ps, TNS -668.9 ps, 258 failing ends

The worst end is ``rdo2_bytes[0]`` from ``u_port2.g_entry[0].beat_bytes[0]``.
Two changes to the balance step were tried on the base and dropped:

========================================  ==================================================
Change                                    Result
========================================  ==================================================
delay the top's branches in rounds        one round only, since slices 2 and 3 were no
while every block comes late              longer late; the same layout as before
delay them in rounds while the blocks     two rounds; the slices from 22.4 ps after to 18.9
come late on average                      ps before the top's at SS, 14 to 48 ps after at
                                          FF, and the top's setup on the global routes
                                          missed by 129.4 ps, so the flow stopped
========================================  ==================================================

A third change, in the top's flow rather than its tree, was kept; it made
the second base below:

========================================  ==================================================
Change                                    Result
========================================  ==================================================
hold every port path of the top to both   the top's base rebuilt (b339693): flat timing
clock references (``flow/port_window.tcl``)  passes in every mode, hold +12.6 ps at FF; the
                                          level's own sign-off passes, setup +37.9 ps
                                          and hold +11.9 ps
========================================  ==================================================

Second base
-----------

The clock balance between the levels is left as the first base had it: no
delay balances both corners, since the slices' tree is slower at FF against
SS than the top's, and of the two changes to the balance step above one left
the layout as it was and the other missed setup. What the flow
lacked was the reference itself. Repair after the tree and on the routes
counted the port budgets from the mean over the top's registers alone, as the
level's sign-off does, while the specification's budgets (section Port and
boundary budgets) and the flat timing count from the mean over every register,
the slices' included. The flow now holds each port path to both: when the
constraints are read after the tree is built, every port delay that counts from
a reference register is moved so that an output's hold and an input's setup
count from the later of the two means and an output's setup and an input's
hold from the earlier one. A slice's registers count at its clock pin's
arrival plus the mean of its timing view's clock file, 8,515 registers each.
The constraint files are unchanged; sign-off reads them as written.

A first run of the change, in the working tree, read the reference
register's arrival at each port delay. Once ``test_mode``, which selects the
clock, had its own input delay from that register, the arrival took in the
data path through the clock mux, and the scan outputs' budgets moved by
about 4.5 ns: the global routes missed setup by 3,338 ps and the run was
stopped there. The arrivals are now taken once, ahead of the first port
delay, and a clock arrival over the shortest period stops the flow.

On the rebuilt top, as the route stage read its constraints on the
placement's wire estimate, the two means stood 17.1 ps apart at SS (492.2 ps
over the top's 7,747 registers, 509.3 ps over all 41,807) and 32.5 ps at FF
(245.5 and 278.0 ps); on the extracted routes 5.9 ps and 25.6 ps. Hold repair
padded the port paths: the tree stage inserted 3,326 hold buffers (2,442 in
the first base) and the global-route stage 3,285 (1,302). The top's standard cells rose from
44,126 to 46,692 and its cell area from 6,624.9 to 6,792.2 um2
(``runs/signoff.csv`` was renewed with ``--record``). The slice was not
touched: its GDS is the first base's (9add63c0b7cf). The top's base GDS is
fb5a4d340ba3.

=====================================  ==================  ==================
Figure (sign-off, SS unless named)     1.2 first base      1.2 second base
=====================================  ==================  ==================
top standard cells                     44,126 (416 spare)  46,692 (416 spare)
top spare share, farthest cell         0.95%, 26.4 um      0.90%, 26.2 um
top SLVT share                         13.23%              11.53%
block SLVT share                       3.78%               3.46%
top setup / hold (FF)                  +45.4 / +13.7 ps    +37.9 / +11.9 ps
top drop VDD / VDD_SW / VSS            1.54/0.26/1.81%     1.54/0.26/1.81%
flat timing hold, FF                   -15.9 ps            +12.6 ps
=====================================  ==================  ==================

The second base's figures are those of its own sign-off run and of the
clean run's own checks on its ECO'd top (run f in `clean_signoff`_); the
ECO changes none of them but the flat setup at SS (+27.2 ps on the base,
+25.0 ps on the ECO'd top). Its own sign-off run, in the clean run's clone,
passed every check that it was given:

.. code-block:: text

   SIGNOFF PARTIAL tss_top (not signed off): 26 passed; not applicable: antenna, rebuilt, faults; not run: coverage, mutants, gatesim, rtl, frozen

``rtl`` and ``gatesim`` are left out because the base's netlist keeps the
first reset value, which the changed RTL no longer has; ``frozen`` because
the base is its start; ``coverage`` and ``mutants`` because they judge the
RTL and the bench alone, which the ECO'd top's run judged on the same
sources (``make signoff-tss_top-base``).

Flat timing of the second base, on sign-off's extraction of it (``make
check-flat-timing`` on a run of the slack check alone):

.. code-block:: text

   mode        corner   setup   hold    over the boundary: setup  hold
   func        SS       +27.2   +35.5                      +77.6    +54.9
   func        FF      +236.2   +12.6                     +299.3    +45.8
   func_sw_off FF      +236.2   +12.6                     +299.3    +51.7
   flat timing: PASS (8 sessions, 0 misses, 0 faults)

Flat setup at SS fell from +45.2 to +27.2 ps, since the inputs' setup now
counts from the later mean. The clock tree itself is the first base's in
shape (``make check-clock-tree``); the port budgets, not the balance, took
the gap. The flow's own slack on the routed top, before sign-off's margins
and with its own extraction, ends at -1.2 ps of hold at FF on an input into
``u_slice0``; sign-off's extraction gives that level +11.9 ps.

The patch
---------

``flow/eco_patch.py`` read the new synthesis of the changed RTL and the routed
base netlist, took the next state of the four ``u_config.queue_enable``
registers as functions of the 18 registers and ports that they read, and
enumerated all 262,144 combinations. Each register's new input is its old
input ANDed with ``net3685``, a buffered copy of ``u_reset.block_rst_n``,
which no other patch of one net and at most two gates beats. The patch needs
one AND2 a register and no inverter.

On the second base the nearest free AND2s are:

========================  =================  ==========================
Register                  Spare              From the flop
========================  =================  ==========================
``queue_enable[0]``       spare_g08_and2x2   14.3 um
``queue_enable[1]``       spare_g06_and2x2   22.7 um
``queue_enable[2]``       spare_g10_and2x2   38.4 um
``queue_enable[3]``       spare_g09_and2x2   41.0 um
========================  =================  ==========================

On the first base they were spare_g08, g06, g09 and g07, 14.8 to 44.8 um
away. The patch itself is the same on both, since it reads the netlist, and
``net3685`` keeps its name.

The change list cuts both inputs of each AND2 from its group's tie net, wires
A to the old input and B to ``net3685``, and moves the flop's D pin to the
AND2's output. It touches 13 nets: the four old inputs, the four new ones,
``net3685`` and the four tie nets.

The ECO
-------

``flow/eco.tcl`` applied the list to the routed base database, destroyed the
wires of the 13 nets, routed them globally and in detail on M2 to M7 (the
router's checker ended with no violation), and compared every cell's master,
place and orientation with the base: 756,752 instances on the second base,
none added, removed, moved or resized (759,854 on the first). The stage took
122 s (115 s on the first base).

Three trial runs of the stage on the first base decided its settings. Layer
adjustments on M6 and M7 for the ECO's global route, and signal layers set
to M2 to M5 before it, gave the same 19 rerouted nets, still with wires on M6
and M7, so neither was kept. Detailed routing with its top layer lowered to
M5 took 15 minutes and still counted 90,527 violations in its ninth pass
(151,711 in the first), since every existing wire above M5 then broke the
rules, and was dropped. The stage keeps the
level's own layers, M2 to M7.

Sign-off's ``frozen`` check, with the base's DEF as the start, passed
``base_layers``, ``pins``, ``pin_order``, ``outline`` and the layers M8, M9, V7
and V8, with cells added, removed, resized and moved all 0. On the second
base 23 nets were rerouted, the 13 touched nets and ten neighbours that the
router moved; on the first base 16, the 13 touched nets and
three neighbours that the router moved.

A first ``frozen`` run that also held M1 failed on ten new VIA12 vias
(``layer/M1: 10 changes``), which stand on the cells' M1 pins, so M1 left the
held list although its GDS mask does not change.

``make eco-masks`` compared each GDS layer of the second base and its ECO'd
top, flattened:

=====================  ==================================================
Masks                  State
=====================  ==================================================
M2 to M7, V1 to V6     changed (M6 and M7 most, 83.4 and 64.5 um2 of XOR,
                       where ``net3685`` was routed again; 108 and 104 on
                       the first base)
M1, V0                 held (the new vias stand on the cells' M1 pins)
M8, M9, V7, V8         held
every base layer       held
=====================  ==================================================

The worst path into each patched register, on the ECO's own extraction of
the second base's ECO (``reports/7_eco_paths.rpt``):

=====================  ==========  ==========
Endpoint               Setup, SS   Hold, FF
=====================  ==========  ==========
``queue_enable[0]``    +169.8 ps   +87.6 ps
``queue_enable[1]``    +180.7 ps   +80.2 ps
``queue_enable[2]``    +99.3 ps    +112.5 ps
``queue_enable[3]``    +124.8 ps   +101.5 ps
=====================  ==========  ==========

The setup paths start at ``u_reset.block_rst_n``, through the new AND2; the
hold paths start at the register itself, through its enable's feedback and
the AND2's other input. The level's worst paths are elsewhere. The flow's own
slack after the ECO, before sign-off's margins and on the flow's extraction,
is setup +12.7 ps at SS and hold -1.9 ps at FF on an input into ``u_slice0``
(+11.7 and -1.2 ps on the base it was applied to); sign-off's timing of the
ECO'd top is in `release_1_2`_.

The ECO'd top
-------------

Sign-off of the top reads the ECO'd layout, with ``files.synth`` the changed
RTL's synthesis. ``equiv`` proved the ECO'd netlist equal to it, ``rtl``
matched it to the changed RTL, and ``gatesim`` ran every bench run on the
ECO'd netlist, the new ``enable`` run among them. The testbench's enable run
passes on the ECO'd netlists in gate-level simulation (``make
check-eco-gate``, 1,119 cycles, 32 doorbells) and fails on the base's at its
first doorbell (``make check-eco-gate-base-negative``)::

   error: cycle 66: doorbell 627ee7cbb5905006 of queue 1 before any queue was enabled

On the base RTL the run fails the same way (``make tb-enable-base-negative``,
cycle 61). The whole sign-off runs of the ECO'd top and the own checks on
it are in `release_1_2`_.

.. _release_1_2: release_1_2.rst
.. _clean_signoff: clean_signoff.rst
