Release 1.3
===========

Release 1.3 hands over two grades of the block from one clean checkout of
b080667 with an empty build folder, in which ``make signoff`` and
``make signoff-g1000`` ran side by side (run g of `clean_signoff`_):

==================  ==================  ==================  ==================
Grade               Slice GDS           Top GDS             Sign-off
==================  ==================  ==================  ==================
937.5 MHz           9add63c0b7cf        6430c49ede27 (base  ``tss_slice``,
(release 1.2)                           fb5a4d340ba3)       ``tss_top``
1.0 GHz             2d793a3a35c5           16715daa4b02             ``tss_slice_g1000``,
                                                            ``tss_top_g1000``
==================  ==================  ==================  ==================

The 937.5 MHz grade is release 1.2 rebuilt to the same three files. The
1.0 GHz grade is the sixth attempt of `g1000_closure`_, built from the same
RTL with the grade's constraints and settings; the clean run rebuilt it to
the files first built in the working tree.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults

These are the verdicts of the clean run. The 1.0 GHz levels' ``frozen``
checks passed against the 937.5 MHz layouts of the same folder: outline,
pins and pin order, the slice's M7 and V6 and the top's M8, M9, V7 and V8.
In the same clone, ``signoff run --release`` then judged the grade's two
levels on the same layouts, each in a folder of its own: SIGNOFF PASS for
``tss_slice_g1000`` (30 passed, 10 minutes) and for ``tss_top_g1000`` (31
passed, 32 minutes). Release 1.2's own release runs were not repeated, since
its layouts are the same files.

``make GRADE=g1000 handoff`` then gathered 36 views from the grade's whole
runs in 9 minutes, in the same clone at 6373959 (whose change since b080667
lets the gathering take runs of the grade's configurations), and passed::

   commit 637395947da2e6d0a4938f08997b9e8b8deecf98
   tss_slice: build/g1000/signoff/tss_slice, SIGNOFF PASS
   tss_top: build/g1000/signoff/tss_top, SIGNOFF PASS
   tss_top/tss_top.gds  16715daa4b02...  (stage 6_final)
   handoff: PASS, 36 views in build/g1000/handoff

The grade has no ECO, so the five ECO views of release 1.2's hand-off are
not among them. Release 1.2's hand-off (41 views) was not gathered again.

What the grade costs
--------------------

=========================================  ==================  ==================
Figure                                     937.5 MHz           1.0 GHz
=========================================  ==================  ==================
slice setup, SS                            +60.1 ps            +18.9 ps
slice hold                                 +10.3 ps            +3.0 ps
top setup, SS                              +37.9 ps            +39.6 ps
top hold                                   +11.9 ps            +13.3 ps
flat setup / hold                          +25.0 / +12.6 ps    +14.0 / +4.4 ps
clock offset between levels, SS / FF       9.1 / 33.5 ps       1.6 / 3.1 ps
SLVT, slice / top / block                  0.43 / 11.53 /      0.98 / 10.79 /
                                           3.46%               3.49%
standard cells, slice / top                31,104 / 46,692     31,926 / 43,895
hold buffers of the top, tree + routes     3,326 + 3,285       344 + 2,321
power, slice / top with slices             72.2 / 318.7 mW     74.5 / 330.1 mW
top drop, VDD / VDD_SW / VSS (sign-off)    1.54 / 0.26 /       1.59 / 0.27 /
                                           1.81%               1.87%
=========================================  ==================  ==================

The drc deck's second draw of windows (``make GRADE=g1000 drc-seed-LEVEL``,
seed 2) passed on both of the grade's GDS files in the working tree, which
holds the same files (the slice in 4 minutes, the top in 24).

.. _clean_signoff: clean_signoff.rst
.. _g1000_closure: g1000_closure.rst
