Release 1.1
===========

Release 1.1 hands the block to chip integration from the final layouts of the
clean ``make signoff`` of run d (`clean_signoff`_): slice GDS sha256
6d4c902a9adc, top d4ae34d8fe45. ``signoff run --release`` judged both levels
on those layouts in the same clone, brought forward to 04b1087, whose
changes touch only the project's scan shift check. The slice's release run
was written into the folder where the top's ``levels`` check reads it.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first release runs did not finish cleanly, and both were made again
alone. The slice's first run failed ``routing`` on a time-out (``openroad had
not finished after 30 minutes`` in one tile), and the top's first run was
killed by the kernel when memory ran out. Both ran beside a second clean
``make signoff`` on the same machine, which was then stopped. The slice's
routing check passed on the same GDS in its whole run of run d and in the
runs of the working tree. Made again alone, the slice's run took 14 minutes
and the top's 36, and the top's ``levels`` and ``record`` checks passed on
the slice's release run and on ``runs/signoff.csv``.

``make handoff`` then gathered 34 views from the whole runs of run d in 10
minutes (manifest at commit 04b1087), the 12 delivered SDC files among them,
and passed.

What changed since 1.0
----------------------

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
slice setup, SS                        +57.8 ps            +67.2 ps
slice hold                             +9.5 ps             +9.3 ps
top setup, SS                          +47.5 ps            +28.6 ps
top hold                               +13.5 ps            +14.4 ps
slice drop, sign-off                   0.215% / 0.235%     0.197% / 0.165%
top drop, sign-off, VDD                2.76% (open)        1.53%
top drop, sign-off, VDD_SW             1.10%               0.26%
top drop, sign-off, VSS                3.57% (open)        1.81%
standard cells, slice / top            29,792 / 43,410     30,206 / 41,869
top verdict                            SIGNOFF OPEN        SIGNOFF PASS
=====================================  ==================  ==================

The slice's M7 supply straps went from 8.64 um to 1.28 um pitch
(`slice_m7_grid`_), and its flow constraints give every output a slew limit
of 288 ps. The hand-off delivers constraints that load without the sign-off
command (`handoff_sdc`_), and three staging cases catch the last mutant
survivors (`mutant_survivors`_). ``signoff/pending`` is gone.

Open
----

No sign-off item is open. The drc deck checks a sample of windows (two draws
a level, 65 of the slice's 325 and 340 of the top's 1,696 in each), and the
SRAM macros have typical timing only and no layout, so figures that rest on
them are estimates. The top's setup margin fell to +28.6 ps with the new
placement. A whole clean ``make signoff`` of 8e8e3bf, whose two fixes make
the project's own checks pass on these layouts, was not made.

.. _clean_signoff: clean_signoff.rst
.. _slice_m7_grid: slice_m7_grid.rst
.. _handoff_sdc: handoff_sdc.rst
.. _mutant_survivors: mutant_survivors.rst
