Release 1.4
===========

Release 1.4 hands over both grades with the slot count mends, from one clone
of a8ee8f6 with an empty build folder, in which ``make signoff`` and
``make signoff-g1000`` ran side by side (run record `g1000_balance`_; the
clone took 19c4d39, which changes only the run record's figures, while they
ran):

==================  ==================  ==================  ========================
Grade               Slice GDS           Top GDS             Sign-off
==================  ==================  ==================  ========================
937.5 MHz           9add63c0b7cf        6237385696e4        ``tss_slice``,
                    (releases 1.2,                          ``tss_top``
                    1.3)
1.0 GHz             2d793a3a35c5        d10c4ec3f33b        ``tss_slice_g1000``,
                    (release 1.3)                           ``tss_top_g1000``
==================  ==================  ==================  ========================

Both tops are laid out from the RTL of 7eb1f5e, with no ECO. The slices'
RTL did not change, and their layouts are the same files as before.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: 30 passed, 0 failed        (make signoff)
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 14 passed, 0 failed        (make signoff-g1000)

In the same clone at 19c4d39, ``signoff run --release`` then judged both
tops on the same layouts, each in a folder of its own and one at a time:
SIGNOFF PASS for ``tss_top`` (30 passed, 31 minutes) and for
``tss_top_g1000`` (31 passed, 31 minutes). The slices' release runs of
releases 1.2 and 1.3 were not repeated, since their layouts are the same
files.

``make handoff`` gathered 36 views from the 937.5 MHz grade's whole runs
and passed::

   commit 19c4d39745c2ed5043110cf9eff6d27342047830
   tss_slice: build/signoff/tss_slice, SIGNOFF PASS
   tss_top: build/signoff/tss_top, SIGNOFF PASS
   handoff: PASS, 36 views in build/handoff

``make GRADE=g1000 handoff`` gathered 36 views from the 1.0 GHz grade's
whole runs and passed::

   commit 19c4d39745c2ed5043110cf9eff6d27342047830
   tss_slice: build/g1000/signoff/tss_slice, SIGNOFF PASS
   tss_top: build/g1000/signoff/tss_top, SIGNOFF PASS
   tss_top/tss_top.gds  d10c4ec3f33b...  (stage 6_final)
   handoff: PASS, 36 views in build/g1000/handoff

The drc deck's second draw of windows on the grade's new top (``make
GRADE=g1000 drc-seed-tss_top``, seed 2, 340 of 1,696 windows) passed in the
same clone in 22 minutes. The other three GDS files are those of the run
record Slot count, whose second draws passed.

Changes since release 1.3
-------------------------

- The top's slot count: an over-count of any size stays retired, and a slot
  freed by an error doorbell drops the retired tile's late fragments until
  its next post (run record `slot_count`_). The Interface gives the
  transport engine's order after an error doorbell.
- The Interface and the integration notes give the edges of leaving a hold
  of slices 2 and 3, for each pin and for both, and the rules on
  ``mbist_en``, ``pwr_iso_en`` pulses and headers offered across a hold.
- Both tops are new layouts of that RTL. The 937.5 MHz top is no longer
  release 1.2's base with a metal-only ECO; the ECO's make rules are kept
  in ``flow/eco.mk`` and run at e84e7e2.
- The clock tree stage adds buffer levels on the top's branches while a
  slice is late at both corners, and the routing stage puts a buffer behind
  any input that its repair left on a gate (run record `g1000_balance`_).
- CI runs its checks in three lanes.

Figures
-------

=========================================  ==================  ==================
Figure                                     937.5 MHz           1.0 GHz
=========================================  ==================  ==================
slice setup, SS                            +60.1 ps            +18.9 ps
slice hold                                 +10.3 ps            +3.0 ps
top setup, SS, worst mode                  +14.9 ps            +56.7 ps
top hold                                   +14.3 ps            +12.1 ps
flat setup / hold                          +18.2 / +4.3 ps     +47.2 / +4.4 ps
slices against the top, SS / FF            9.0 before /        22.0 before /
                                           4.8 after           12.8 after
SLVT, slice / top / block                  0.43 / 7.38 /       0.98 / 11.02 /
                                           2.23%               3.55%
standard cells, slice / top                31,104 / 43,434     31,926 / 44,066
power, slice / top with slices             72.2 / 317.8 mW     74.5 / 330.1 mW
top drop, VDD / VDD_SW / VSS (sign-off)    1.54 / 0.26 /       1.59 / 0.27 /
                                           1.81%               1.87%
=========================================  ==================  ==================

Open at release 1.4
-------------------

- The clock offset between the levels misses its aim of 10 ps at 1.0 GHz
  (22.0 ps at SS); see `g1000_balance`_.
- The 937.5 MHz top's setup margin is +14.9 ps at sign-off.
- drc checks a sample of windows, two draws a level.
- A tile with a fragment sent by mistake to slice 2 or 3, whose update is
  lost to isolation while the tile is posted, waits with no outcome in the
  Interface.
- The SRAM macros have typical timing only and no layout; the flow's
  extraction reads setup below sign-off's; the grade's budgets hold only
  beside a faster transport engine; three control mutants of the top
  survive.

.. _g1000_balance: g1000_balance.rst
.. _slot_count: slot_count.rst
