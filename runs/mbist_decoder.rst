Top: row marks in the staging BIST
==================================

Every word of a staging macro held the same background, because row ``r``
lies in bank ``r mod 4`` and the background alternates with the parity of
the row. A decoder fault only moves a word to another address, so BIST could
not see one in 32 of the 34 macros. With address 37 of slice 1's bank 2
upper macro reaching word 101 in the memory model, the final netlist of the
frozen RTL (top sha256 36b5876ff8f7) passed BIST:

.. code-block:: text

   cycle 6343: BIST finished in 6328 cycles, mbist_fail 00000
   GATESIM PASS

``top_mbist`` now inverts bits 1 to 9 of every 64-bit group of a staging row
where the same bits of the row number are 1, on the fragment data it sends
and on the word it expects back. Every row of a slice then holds a word of
its own, and the elements, their order and the transfers stay as they were.
Runs 17 to 19 took the top from synthesis to its final layout at 58d107a
with the slice unchanged (sha256 f7da9c508b88), in the working tree on 8
threads, in 4 minutes.

=================================  ================  ================
Figure                             Before (e3a75ad)  After (58d107a)
=================================  ================  ================
synthesized cells                  34,386            35,100
placed standard cells              38,430            38,974
standard-cell area, placed (um2)   5,910.1           5,943.1
SLVT share, placed                 4.29%             7.19%
setup, placed, func and mbist      +36.7 ps          +50.5 ps
sign-off setup, every mode         +37.8 ps (run 14) +29.2 ps
sign-off hold, every mode          +4.2 ps (run 14)  +12.2 ps
BIST cycles, bench (all slices)    6,312             6,312
BIST cycles, final netlist         6,328             6,328
=================================  ================  ================

The sign-off figures after come from ``signoff run --only slack`` on the new
final layout, which passed 54 of 54 items in 5 minutes. Its worst setup path
in mbist mode is the scoreboard's, as in func:

.. code-block:: text

   setup/mbist/SS  0.029202 ns (at least 0), u_scoreboard.post_high[3]$_DFF_P_/QN to
                   u_scoreboard.g_slot[59].remaining[13]$_SDFF_PP0_/D

Placed, the worst path that starts in ``u_mbist`` keeps 102.3 ps (``mbist_busy``
to the command credits of ``u_port3``), and the worst one into a slice's
``frag_data`` pins 134.1 ps.
The route ended with 0 violations and 39 tracks of global overflow. The
placed-netlist equivalence with the RTL passed. On the new final netlist,
BIST passed with VDD_SW on (6,328 cycles) and off (6,312), the stuck-bit
cases still set their bits, and the same decoder fault now sets bit 1:

.. code-block:: text

   cycle 6343: BIST finished in 6328 cycles, mbist_fail 00010
   error: cycle 6343: mbist_fail is 00010, expected 00000

The testbench's mbist run with that fault in every session fails in its first
session the same way, and passes without it. The run itself now has two more
sessions, a decoder fault in slice 0 and one in the descriptor memories,
which must set bits 0 and 4. Before the change the slice 0 session failed
with ``mbist_fail`` 00000 and the descriptor session passed, since March C-
already finds decoder faults.

The scan shift of all 40 chains and the VDD_SW-off run also pass on the new
final netlist, the latter with 105 releases of slices 0 and 1 and 599 and
598 beats taken while VDD_SW is off. Not run on the new layout: the whole
sign-off run of the top, flat timing, and the clamp and IR checks. The
figures of runs 13 and 14 in the README rest on the previous layout.
