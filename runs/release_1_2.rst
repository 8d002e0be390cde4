Release 1.2
===========

Release 1.2 hands over the layouts of the clean ``make signoff`` of run f
(`clean_signoff`_) at d8ed451: the slice's base layout (GDS sha256
9add63c0b7cf) and the top's second base layout (fb5a4d340ba3) with the
metal-only ECO of the queue enables' reset applied (6430c49ede27). The clean
run built the base of both levels from the changed RTL, to the files first
built in the working tree at b339693 (the slice's to the file of the first
base, 2e31a21), then the ECO, whose GDS equals the one made in the working
tree. The spares, both bases and the ECO are recorded in `spares_eco`_.

Release 1.2 was first made at a1f000e, from the clean run e on the first
base (top GDS 3694777d84bc, base ec416e39654a), with the project's flat
timing check failing at FF. This release replaces it; the first one still
builds from a1f000e, and its runs are recorded under run e in
`clean_signoff`_.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults

These are the verdicts of the clean run. In the same clone, ``signoff run
--release`` then judged both levels on the same layouts, each in a folder of
its own, the slice's where the top's ``levels`` check reads it:
SIGNOFF PASS for ``tss_slice`` (29 passed, 14 minutes) and for ``tss_top``
(31 passed, ``frozen``, ``levels`` and ``record`` among them, 35 minutes).
The slice's release run ran beside the clean run's top flow and sign-off
run, and the top's beside the clean run's own checks and the base's run.

The second base of the top was judged on its own in the same clone, with
every check but ``rtl`` and ``gatesim`` (its netlist keeps the first reset
value, 0xF, which the changed RTL no longer has), ``frozen`` (whose start it
is) and the bench's ``coverage`` and ``mutants`` (the RTL's, which the ECO'd
top's run judged on the same sources), in 50 minutes:

.. code-block:: text

   SIGNOFF PARTIAL tss_top (not signed off): 26 passed; not applicable: antenna, rebuilt, faults; not run: coverage, mutants, gatesim, rtl, frozen

No check failed on it. A first such run in the working tree left the bench
out and took ``frozen`` in: ``goals`` then found no bench figures, ``frozen``
refused a start that is the judged layout itself, and ``levels`` refused a
copy of the slice's run made before the RTL change, so the checks were
corrected (b020110) and the run repeated in the clean clone, whose slice
run is the clean run's own. The clone was then at d8ed451, so the command
that ``make signoff-tss_top-base`` runs from b020110 on was given by hand;
the configuration that it reads differs between them only in a comment.

``make handoff`` then gathered 41 views from the whole runs of run f in 13
minutes, in the same clone at ef67061 (whose changes since d8ed451 touch only
the base's sign-off target and a comment of the top's configuration), the
spare lists of both levels, the ECO's change list, the base's spare list,
the base's GDS sha256 and the mask table among them, and passed::

   commit ef67061cb84338f8f475b7ccbc08f9a1b28d2310
   tss_slice: build/signoff/tss_slice, SIGNOFF PASS
   tss_top: build/signoff/tss_top, SIGNOFF PASS
   tss_top/tss_top.gds  6430c49ede27...  (stage 7_eco)
   handoff: PASS, 41 views in build/handoff

CI from a fresh clone of ef67061 with an empty HOME ended ``ci: 14 passed,
0 failed`` in 14 minutes.

The drc deck's second draw of windows (``make drc-seed-tss_top``, seed 2)
passed on the ECO'd top's GDS in the same clone (340 of 1,696 windows, 21
minutes). The slice's second draw passed at the first release 1.2 on the
same slice GDS, 9add63c0b7cf, and was not run again.

What changed since 1.1
----------------------

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
slice setup, SS                        +67.2 ps            +60.1 ps
slice hold                             +9.3 ps             +10.3 ps
top setup, SS                          +28.6 ps            +37.9 ps
top hold                               +14.4 ps            +11.9 ps
slice drop, sign-off                   0.197% / 0.165%     0.203% / 0.187%
top drop, sign-off, VDD                1.53%               1.54%
top drop, sign-off, VDD_SW             0.26%               0.26%
top drop, sign-off, VSS                1.81%               1.81%
standard cells, slice / top            30,206 / 41,869     31,104 / 46,692
spare cells, slice / top               none                312 / 416
top SLVT share                         12.14%              11.53%
flat timing, hold at FF                +8.9 ps             +12.6 ps
top verdict                            SIGNOFF PASS        SIGNOFF PASS
=====================================  ==================  ==================

The top's GDS masks that the ECO changed against the base are M2 to M7 and
V1 to V6. M1, V0, M8, M9, V7, V8 and every base layer are the base's.

Open
----

No sign-off item is open, and every own check passed in the clean run.
The top's second base has no whole sign-off run, since its netlist keeps
the first reset value; every check that it can pass passed on it. The
slices' registers come 9 ps (SS) and 34 ps (FF) after the top's on average,
which the top's port paths absorb in hold buffers rather than the clock
tree. The drc deck checks a sample of windows, and the SRAM macros have
typical timing only and no layout, so figures that rest on them are
estimates.

.. _clean_signoff: clean_signoff.rst
.. _spares_eco: spares_eco.rst
