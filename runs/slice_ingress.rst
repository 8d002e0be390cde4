Slice ingress at line rate
==========================

With the bench's workload (all four slices offered a beat every cycle, full
read-out, the boundary patterns of the specification's staging-bank section),
the slowest slice accepted 976 beats per 1000 cycles at 2e2b1b9, against the
goal of at least 1000:

.. code-block:: text

   frag1 accepted 3910 beats in the 4000-cycle window, ready low for 90
   FIGURE slice_ingress_min_per_kcycle 976

Every ready-low cycle of slices 1 to 3 came from bank 0. In the phase of
144-byte tiles sent in two parts, most of them showed one row queued, a merge
in its gap slot, no row retiring and two more rows on the way, so the
admission count reached three against a limit of two although the queue
never held more than two rows. Read-out reads went ahead of writes whenever
the bank was below the limit, so the queue drained at a rate that admission
could not count on.

Putting writes first alone reached 971, because the in-order read-out then
fell behind and live tiles used up the slots. The fix (63c6bbc) combines
three changes: writes and merges always ahead of read-out reads; admission
that counts rows queued, entering or in the two stages before the queue,
less those retiring, against a limit of one less than the depth; and
half-row writes, so a boundary at byte 16 needs no merge read.

==================================  ===========  ===========
Figure                              2e2b1b9      a860e72
==================================  ===========  ===========
slowest slice, beats per kcycle     976          1000
slice synthesis cells               24,040       24,529
slice placed standard cells         26,308       26,512
slice func WNS at placement         +173.3 ps    +205.5 ps
top func WNS at placement           +43.5 ps     +72.7 ps
==================================  ===========  ===========

The queue depth stays at three. Over 20 further seeds of the workload's random
traffic, run outside the bench, 16 gave 1000 and 4 gave 999, each one stall
cycle in the mixed phase where a real merge meets a burst of rows in bank 0.
A fourth entry per bank removed those stalls in the 10 seeds tried, at about
10% more slice cells and 67 ps of placed slack, and was not taken. The
bench's own run meets the goal.

The top's figure at a860e72 also includes the header records of ports 2 and
3 (54db21b), which added 164 flops.
