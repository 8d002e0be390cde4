Slice: the admission and written-bit survivors
==============================================

Three mutants of the slice survived sign-off's mutants check at the two
levels, and the testbench reference kept them as performance readings. In
``tss_slice``, the ``ingress_valid`` input of ``u_combine`` was inverted
(slice draw) or stuck at 1 through ``beat_flush`` in ``u_slice3`` (top
draw). In ``slice_combine``, bit 8 of ``in_row`` was inverted in the word
compare of ``lookup_forward`` (slice draw), so the written bit set in the
cycle before is forwarded to the row 256 rows away instead of the same row.
The specification bounded neither the merge rate nor the stalls that merges
may cause, so none of them could fail a case.

The reference model's bank queue search was run on the admission with the
pin stage left out while it holds a row, which is what the inverted mutant
counts. It found a queue of three plus a row entering: three merges of bank 0
in a row, then plain rows. Restricted to streams with at most two rows of a
bank in any four cycles, merge reads at least three cycles apart and no row
that repeats the one before, the search of the design's admission reaches
6,208 states and none with ready low. Merge reads two cycles apart (197 such
states of 14,197), three rows in four cycles (67 of 9,795) or repeated rows
(24 of 22,781) each let ready fall. The interface now gives that class of
streams at one beat per cycle (Slice ingress), and states the rate of one-beat
merges of one bank as three edges a merge after the first, from a port idle
for 16 cycles.

Three collisions cases answer the mutants. The merge overload's second tile
now starts after 16 idle cycles, and its 14 fragments must pass within 39
edges. The case rows 256 apart sends a flush that merges in one tile and a
one-beat fragment of a tile 256 rows away in the next slot, every four
cycles. Its 14 fragments must pass at one beat per cycle. The case merges
then plain rows sends three merges of bank 0 back to back with plain rows
behind them, and its read-out data shows an overflowed queue.

The figures are from the collisions run of the bench at 8086cba
(``make -f tb/tb.mk tb-run`` for the design, ``make -f tb/tb.mk
tb-mutants`` for the mutants, each mutant in every slice). Edges run from
the first fragment's header to the last fragment's last beat, the same on
every slice.

=====================================  ======  ========  =============  ==============
Figure                                 Design  Inverted  Stuck at 1     Row bit 8
=====================================  ======  ========  =============  ==============
first overload tile, 16 merges of a    43, 44  45        44             43, 44
bank (banks 0 and 2, banks 1 and 3)
14 merges of bank 0 (bound 39)         39      36        41 (fails)     39
rows 256 apart (bound 27)              27      27        27             35 (fails)
merges then plain rows                 pass    byte 388  pass           pass
                                               wrong on
                                               every slice
                                               (fails)
=====================================  ======  ========  =============  ==============

.. code-block:: text

   bench collisions run with the mutant ingress_valid_inverted: PASS (failed as expected: error: cycle 4902:
     rdo1: tile 161 (slot 32, queue 1, slice 1, row 252, 1024 bytes) byte 388 is 12, expected 05)
   bench collisions run with the mutant ingress_valid_stuck: PASS (failed as expected: error: cycle 4593:
     frag0: 14 merges of bank 0 passed in 41 edges, more than 39)
   bench collisions run with the mutant lookup_forward_row8: PASS (failed as expected: error: cycle 4792:
     frag0: 7 flushes and 7 rows 256 rows away passed in 35 edges, more than 27)

Byte 388 is byte 4 of row 12, the third merge. The inverted mutant passes the
14 merges in fewer edges because it admits more rows ahead of the queue,
which the queue can hold there but not in merges then plain rows. On the
design all eleven runs passed in 15.4 processor seconds, and the collisions
run grew from 5,003 to 5,370 cycles.

``signoff run signoff/tss_slice.toml --only mutants -j 4 --out
build/so_mutants_slice`` at 8086cba then passed in 122 s, with every mutant of
the default draw caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 122 s
           note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Mutant 7 (``ingress_valid`` inverted) and mutant 24 (``in_row[8]`` in
``lookup_forward``) are caught by the collisions run. Of the 20 control
mutants, 18 fail a run and 2 hang one.

The same check on the top (``signoff run signoff/tss_top.toml --only mutants
-j 4 --out build/so_mutants_top``, 451 s) passed as well. Mutant 18, the
stuck-at in ``u_slice3``, is now caught by the collisions run, which leaves
every mutant of the first draw caught (29 failing runs, one hang, one
equivalent) and 17 of 20 control mutants. The three control survivors are
``post_bank`` in ``top_desc`` and ``free_now`` in two slots of
``top_scoreboard``, which the testbench reference explains as changing no
port.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 451 s
           note: survivor 91 (control): rtl/top/top_desc.sv:28: u_desc.word_read_valid stuck at 1 in 'word_read_valid & ~word_read_bank', in the logic of u_desc.post_bank
           note: survivor 94 (control): rtl/top/top_scoreboard.sv:241: '|done_hit' stuck at 0, in the logic of u_scoreboard.g_slot[44].free_now
           note: survivor 109 (control): rtl/top/top_scoreboard.sv:241: '|done_hit' stuck at 0, in the logic of u_scoreboard.g_slot[22].free_now

The bars were met before as well, so neither verdict changed. The lock,
design and bench checks also passed at 8086cba (``--only lock,design,bench``,
bench 14 of 14 items in 45 s for the slice and 15 of 15 in 40 s for the top),
and the collisions run passed in the four-state simulator (``make tb-sim
TB_TEST=collisions``) with the same 39 and 27 edges. Coverage and the netlist
simulations were not run again.
