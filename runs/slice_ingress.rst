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
10% more slice cells and 67 ps of placed slack, and was not taken.

The top's figure at a860e72 also includes the header records of ports 2 and
3 (54db21b), which added 164 flops.

Ingress over many seeds
-----------------------

The workload run now takes its steady window from 18 seeds: its own seed over
the whole 4000-cycle window, then 17 further seeds, each on a new bench from
reset over the mixed phase and 200 cycles of bank 0 boundaries. Five of them
are cases in ``tests/cases`` (seeds 13, 20, 22, 30 and 34). A sweep of seeds
1 to 40 at 63c6bbc gave 999 for these five and 1000 for the rest, and each
case gives the same stall inside the longer run as in a run of its own. The
bench check at 73ead51, on the RTL of 63c6bbc, fails the goal:

.. code-block:: text

   cycle 2748: seed 13: 999 beats per 1000 cycles at the slowest slice
   cycle 2748: seed 34: 999 beats per 1000 cycles at the slowest slice
   figures: bench_slice_ingress_min_per_kcycle=999 bench_doorbells_per_kcycle=1000 bench_doorbell_latency_cycles=8

Every stall had the same bank schedule, read from a cycle trace of the bank's
queue count, phase and requests. Seed 13 on slice 0:

.. code-block:: text

   cycle  pin (bank)  rotated (bank)  entering         bank 0 queue  bank 0 access        admit
   t-1    none        704 (0)         692 (0), merge   empty         none                 1
   t      712 (0)     none            704 (0), plain   692 merge     merge read of 692    0
   t+1    none        712 (0)         none             692, 704      gap, writes 704      1
   t+2    none        none            712 (0)          692, 704      writes 692           1

A flush row that merges entered an empty queue, and in the next cycle a plain
row entered behind it while a third row of the bank stood at the pins.
Admission counted three rows against its limit of two, with none leaving,
because an idle bank credits only a plain write of the cycle. The merge read
in that cycle is certain to write two cycles later, and here the gap slot
wrote the plain row as well, so the queue never held more than two rows. The
stall was the admission's, not the queue's.

The fix credits that write. A merge read from a queue of one counts as
leaving unless a merge enters behind it (0c15ce7). The reference model's bank
queue search, which follows one bank over every slot sequence that the
ingress can produce, finds no overflow with this credit at the depth of
three, and finds one when an entering merge is credited too, or when the
credit is given to every merge read at the head. The condition uses the
queue count, the head's merge flag and the entering row's merge flag, which
the bank already forms.

==================================  ===========  ===========
Figure                              73ead51      0c15ce7
==================================  ===========  ===========
slowest slice, worst of 18 seeds    999          1000
workload seeds 1 to 40 at 1000      35           40
slice synthesis cells               24,529       24,030
slice placed standard cells         26,507       25,977
slice standard-cell area (um2)      4,819        4,795
slice func WNS at placement         +191.6 ps    +168.3 ps
==================================  ===========  ===========

The placed figures come from ``make place-tss_slice reports-tss_slice`` on
eight threads (runs 15 and 16 of the run table). At placement the worst path of 0c15ce7 runs from a queue
entry's present pointer to the write data of a bank macro (+168.3 ps), and
the admission path into ``ready_q`` follows at +169.1 ps. A first form of
the credit, given only while a plain row enters, placed at +140.4 ps with
25,854 cells, on the same entry-to-macro path, and was not kept.

The clock tree, routing and sign-off runs of the slice and the top were not
made on 0c15ce7, so the figures of the final layouts in the README still
rest on 63c6bbc.
