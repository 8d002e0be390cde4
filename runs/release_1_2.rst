Release 1.2
===========

Release 1.2 hands over the layouts of the clean ``make signoff`` of run e
(`clean_signoff`_) at a1f000e: the slice's base layout (GDS sha256
9add63c0b7cf) and the top's base layout (ec416e39654a) with the metal-only
ECO of the queue enables' reset applied (3694777d84bc). The clean run built
the base of both levels from the changed RTL to the files that were first
built and signed off at 2e31a21, then the ECO, whose GDS equals the one
made in the working tree. The spares and the ECO are recorded in
`spares_eco`_.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults

These are the verdicts of the clean run. ``signoff run --release`` then
judged both levels on the same layouts, in a fresh clone of a1f000e holding
copies of the clean run's layout folders, the slice's release run in the
folder where the top's ``levels`` check reads it: SIGNOFF PASS for
``tss_slice`` (29 passed, 8 minutes) and for ``tss_top`` (31 passed,
``frozen``, ``levels`` and ``record`` among them, 34 minutes). The two ran one
after the other, beside the project's own checks of the clean run and no
other sign-off run.

``make handoff`` then gathered 41 views from the whole runs of run e in 15
minutes (manifest at commit faa6b63, whose changes since a1f000e touch only
the delivered constraints' check and documents), the spare lists of both
levels, the ECO's change list, the base's spare list, the base's GDS sha256
and the mask table among them, and passed.

What changed since 1.1
----------------------

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
slice setup, SS                        +67.2 ps            +60.1 ps
slice hold                             +9.3 ps             +10.3 ps
top setup, SS                          +28.6 ps            +45.4 ps
top hold                               +14.4 ps            +13.7 ps
slice drop, sign-off                   0.197% / 0.165%     0.203% / 0.187%
top drop, sign-off, VDD                1.53%               1.54%
top drop, sign-off, VDD_SW             0.26%               0.26%
top drop, sign-off, VSS                1.81%               1.81%
standard cells, slice / top            30,206 / 41,869     31,104 / 44,126
spare cells, slice / top               none                312 / 416
flat timing, hold at FF                +8.9 ps             -15.9 ps (open)
top verdict                            SIGNOFF PASS        SIGNOFF PASS
=====================================  ==================  ==================

The top's GDS masks that the ECO changed against the base are M2 to M7 and
V1 to V6. M1, V0, M8, M9, V7, V8 and every base layer are the base's.

Open
----

No sign-off item is open. The project's flat timing check of the top with
the slices misses hold at FF at the top's outputs (`spares_eco`_), because
the slices' clock comes later than the top's since the spares were placed;
sign-off of each level meets hold. The drc deck checks a sample of windows,
and the SRAM macros have typical timing only and no layout, so figures that
rest on them are estimates.

.. _clean_signoff: clean_signoff.rst
.. _spares_eco: spares_eco.rst
