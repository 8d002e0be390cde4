Clean Sign-off Runs
===================

Each run below is one ``make signoff`` in a fresh clone of the commit named,
with an empty build folder, on the shared 15-core machine. It takes both
levels from RTL to GDS, runs the whole sign-off run of the slice and then of
the top, and then every check of the project's own with its failing cases.
Runs a to c give the same GDS files (slice sha256 931526cb6a45, top
aec49898c4a1), since none of their differences touches a file that the flow
reads. Run d, on the slice's new M7 grid, gives slice 6d4c902a9adc and top
d4ae34d8fe45, the files of the working tree at 7e0cdae.

Run a, 2572bd3
--------------

75 minutes. ``signoff: 22 passed, 3 failed``.

.. code-block:: text

   SIGNOFF FAIL tss_slice (not signed off): 28 passed; failed: record
           fail synth_cells: 24022, recorded as 24521 (within 490)
   SIGNOFF FAIL tss_top (not signed off): 27 passed; failed: levels, record; open: ir
           fail tss_slice: build/signoff/tss_slice/report.json says FAIL
           fail cell_area_um2: 6569.5, recorded as 6416.2 (within 128)
           fail wire_length_um: 5.3407e+05, recorded as 5.2059e+05 (within 1.04e+04)
           fail drop/VDD: 2.7647 % (at most 2), 19.4 mV at u_slice1 (192.272, 185.76) [open: tool: ...]
           fail drop/VSS: 3.5731 % (at most 2), 25 mV at u_slice2 (322.272, 185.76) [open: tool: ...]
   clock tree negative: the check passed with clknet_leaf_8_clk scaled

The recorded figures were those of the layouts before the RTL changes of the
new freeze, the route from M2 and the clock balance, which moved the slice's
synthesized cells by 2.0% and the top's cell area and wire length by 2.4% and
2.6%. They were renewed from this run's layouts (``--record`` with the checks
that give them, bc693fe). The top's ``levels`` check failed only because the
slice's run had failed. The clock tree check's failing case scaled a fixed net
of the slice, which had 177 ps of slew left on the new layout, so the case
passed. It now scales the net with the highest slew in the passing run
(da5851d). Every other check passed, at both levels and among the project's
own, and drc passed on both levels with the default draw of windows.

``make drc-seed-tss_slice`` and ``make drc-seed-tss_top`` (the drc deck with
``--seed 2``) passed on the same layouts, on 65 of the slice's 325 windows
and on 340 of the top's 1,696.

Run c, da5851d
--------------

Run b (bc693fe) was stopped in the top's whole sign-off run, after its flow had
given the same GDS files and the slice's run had
passed, because the fix of the clock tree's failing case followed.

79 minutes. ``signoff: 25 passed, 0 failed``.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tss_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
           fail drop/VDD: 2.7647 % (at most 2), 19.4 mV at u_slice1 (192.272, 185.76) [open: tool: ...]
           fail drop/VSS: 3.5731 % (at most 2), 25 mV at u_slice2 (322.272, 185.76) [open: tool: ...]
   clock tree negative: the check fails on the clock slew of clknet_leaf_13_clk, as it must
   signoff: 25 passed, 0 failed

The slice is signed off. The top passes every check but the static drop on VDD
and VSS, which is open with the tool reason of ``signoff/pending``: sign-off
lumps each slice's 72 mW at one node, and the project's analysis with the
current spread over the slices' straps meets both limits on every rail. The
top is therefore not signed off. ``make handoff`` then gathered its 33 views
from these runs in 70 seconds.

Figures
-------

======================================  ==================  ==================
Figure                                  tss_slice           tss_top
======================================  ==================  ==================
setup, SS, worst mode                   +57.8 ps            +47.5 ps
hold, worst corner and mode             +9.5 ps             +13.5 ps
standard cells placed                   29,792              43,410
utilization                             54.58%              n/a
drc (default and second draw)           0 and 0             0 and 0
static drop at peak (sign-off)          0.235%              2.76% VDD, 1.10%
                                                            VDD_SW, 3.57% VSS
power, workload                         71.95 mW            317.31 mW
======================================  ==================  ==================

The project's checks on the same layouts:

=========================  ================================================================
Check                      Result
=========================  ================================================================
scan shift                 40 chains of 967 to 1,064 flops, 41,769 flops, both levels
VDD_SW off                 no unknown control output, 599 and 599 beats on ``frag0`` and
                           ``frag1``, 106 releases while off
memory BIST                passes with VDD_SW on (6,328 cycles) and off (6,312)
clamps                     628 of 628 outputs through the clamps the UPF names
metrics                    utilization 54.58%, channels 7.78 to 8.21 um, SLVT 4.07%
flat timing                setup +46.7 ps, hold +20.1 ps (SS) and +8.2 ps (FF)
clock tree                 SS 413 to 506 ps, skew 93 ps; FF 250 to 308 ps, skew 57 ps
drop at the top's cells    0.75% VDD, 0.68% VSS
drop with the slices       1.50% VDD, 0.69% VDD_SW, 1.39% VSS; at 1.25 times peak with
spread                     the slice's own 2.15%, 1.14%, 2.03%
failing cases              each fails as it must
=========================  ================================================================

Run d, 504ce8d
--------------

88 minutes. ``signoff: 25 passed, 2 failed``. A first start at acb4b3b was
stopped in the top's sign-off run, because CI had failed on the floorplan
check's trace of the scan chains (fixed at 504ce8d).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   failed: check-scan-shift check-clock-tree-negative
     error: the trace of tss_slice failed: chain 2: chain runs through rebuffer2473 (CKINVDCx20_ASAP7_75t_R)
     build/signoff/tss_slice/parasitics/SS.spef: net u_readout._1339_ has no resistors

Both levels are signed off. The two failures were in the project's own
checks, not in the layouts. The slice's new output slew limit had put a
CKINVDCx20 repair inverter on scan chain 2, which the scan trace did not know
(fixed at 04b1087). The clock tree's failing case scales the clock net with
the highest slew, here ``u_readout._1339_``, and the extraction writes it as
``u_readout\._1339_``, which the scaling script did not match (fixed at
8e8e3bf). Both checks then passed on the same netlists and extraction, in the working
tree, whose GDS files are those of run d: the scan check traced 40 chains
of 967 to 1,064 flops, 41,769 in all, and the clock tree's failing case
failed on the slew of ``u_readout._1339_`` (3,278 ps against 320 ps), as it
must. The whole sign-off runs of both levels and all other own checks and
failing cases passed.

A second clean run, at 04b1087, passed the slice's whole sign-off run and
was stopped in the top's, so that the release runs could use the machine
(`release_1_1`_).

Run e, a1f000e
--------------

103 minutes. ``signoff: 29 passed, 2 failed``. The run built the base of both
levels from the changed RTL, with the top's ``QUEUE_ENABLE_RESET`` at 15, to
the GDS files first built at 2e31a21 (slice 9add63c0b7cf, top
ec416e39654a), then the top's metal-only ECO (3694777d84bc, the same file as
in the working tree). A first start at 7bc750e was stopped in the top's
sign-off run, when the own clock-tree check was found to read the slices'
spare flops as registers with an infinite arrival (fixed at 1c77116).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults
   failed: check-flat-timing check-handoff-sdc
     miss: func FF hold -11.6 ps, TNS -739.5 ps, 272 failing ends
     miss: func_sw_off FF hold -15.9 ps, TNS -2897.0 ps, 443 failing ends
     check_setup: Warning: There are 32 unclocked register/latch pins.

Both levels are signed off, the top with ``frozen`` passing on the base's
layout. The flat timing check misses hold at FF at the top's outputs, since
the slices' clock comes 10 to 35 ps after the top's on average on this base
(`spares_eco`_); it stays a listed miss. The check of the delivered
constraints refused the spare flops' tied-off clock pins, which a plain
timing session counts as unclocked; it now lets that warning through only
when it names exactly those pins, with a failing case for any other
(faa6b63), and passed on the same layouts (`release_1_2`_). Every other
own check and failing case passed, the new ones among them: the enable run
passes on the ECO'd netlists in gate-level simulation and fails on the
base's and on the base RTL, and a spare flop on a clock fails the scan
trace and the clock-tree check.

Run f, d8ed451
--------------

126 minutes. ``signoff: 32 passed, 0 failed``. The run built the slice's base to the
GDS of run e (9add63c0b7cf), the top's second base, whose flow repairs its
port paths against both clock references (b339693), to the file first built
in the working tree (fb5a4d340ba3), and the top's metal-only ECO on it
(6430c49ede27, the same file as in the working tree).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: PASS (8 sessions, 0 misses, 0 faults)

Both levels are signed off, the top with ``frozen`` passing on the second
base's layout (23 nets rerouted, no cell added, removed, moved or resized).
The flat timing check passes in every mode: setup +25.0 ps at SS, hold
+12.6 ps at FF. Every other own check and failing case passed, the
delivered constraints' check among them. The run shared the machine with the
release runs of both levels and the second base's own sign-off run, one or
two of them at a time, which made it slower than run e (103 minutes alone).

.. _release_1_1: release_1_1.rst
.. _spares_eco: spares_eco.rst
.. _release_1_2: release_1_2.rst

Run g, b080667
--------------

One clean checkout of b080667, with an empty build folder, ran ``make
signoff`` and ``make signoff-g1000`` side by side. The 937.5 MHz grade was
built to release 1.2's three files (slice 9add63c0b7cf, top base
fb5a4d340ba3, ECO'd top 6430c49ede27), and the 1.0 GHz grade to the files
first built in the working tree (slice 2d793a3a35c5, top 16715daa4b02).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 32 passed, 0 failed
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 14 passed, 0 failed

``make signoff-g1000`` took 115 minutes: both grade levels to GDS, their
whole sign-off runs and its twelve own checks, every one passing (flat timing
setup +14.0 ps at SS and hold +4.4 ps at FF; clock offset 1.6 ps at SS and
3.1 ps at FF; the top's own drop at 1.25 times peak 1.87%, 0.82% and 1.69%).
The grade's ``frozen`` checks passed against the 937.5 MHz layouts that the
other make built in the same folder.

The first ``make signoff`` of the run lost its top's sign-off run to the
machine's memory limit: both grades' top runs and the working tree's check
of the delivered constraints ran at once, and the kernel stopped the
937.5 MHz top's run after its ``mutants`` check. That make was stopped and ``make signoff``
started again in the same clone, with every stage up to date; the verdicts
above are that second make's. It took 88 minutes, the slice's and the top's
whole sign-off runs and every own check and failing case, every stage being
up to date. In the 937.5 MHz grade's hand-off the delivered constraints
inline ``constraints/speed_grade.sdc`` now, so their text differs from
release 1.2's while every figure they set is the same; ``make handoff`` of
that grade was not run again.
