Release 1.0
===========

Release 1.0 hands the block to chip integration from the final layouts of the
clean ``make signoff`` at da5851d (``clean_signoff.rst``). ``signoff run
--release`` judged both levels on those layouts, in the clone of run a
brought forward to da5851d, whose build holds the same GDS files (slice
sha256 931526cb6a45, top aec49898c4a1). The slice's release run was made first, into the folder where the
top's ``levels`` check reads it.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tss_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
           fail drop/VDD: 2.7647 % (at most 2), 19.4 mV at u_slice1 (192.272, 185.76) [open: tool: ...]
           fail drop/VSS: 3.5731 % (at most 2), 25 mV at u_slice2 (322.272, 185.76) [open: tool: ...]

The slice's release run took 14 minutes and the top's 42. A release allows
no open item, so the two ``tool:`` rows of ``signoff/pending`` fail the top's
run where the ordinary run leaves it open. Every other check of the top
passed, ``levels`` among them.

Open Items
----------

===============================  ==============================================================
Item                             Figure and reason
===============================  ==============================================================
``tss_top:ir:drop/VDD``          2.76% against 2.0% at the node where sign-off lumps the whole
                                 power of ``u_slice1``; with each slice drawing its current over
                                 its straps (``make check-ir-top``) 1.50% at the top and 2.15%
                                 for both levels at 1.25 times peak against 3%
``tss_top:ir:drop/VSS``          3.57% against 2.0% at the lumped node of ``u_slice2``; 1.39%
                                 and 2.03% in the own analysis
===============================  ==============================================================

Both rows rest on the sign-off command's model of a hardened block's supply,
which puts its whole current on one node. They stay open with the reason
'tool:', and the own analysis stands in for them. The top is therefore not
signed off. The drc deck checks a sample of windows (340 of the top's 1,696
and 65 of the slice's 325 in each draw, two draws for each level), and the
SRAM macros have typical timing only and no layout, so figures that rest on
them are estimates.
