Clock balance between the levels
================================

Flat timing of the top with its four slices missed hold on port paths into
top registers at e70f52c (-17.2 ps at SS, -2.6 ps at FF). The port budgets
count from the mean clock arrival over every register of the block, and in
the flat session that mean is set by the slices' 34,060 registers, which came
about 30 ps before the top's 7,749 at SS. The top's own sign-off takes the
mean over its own registers, so the two analyses counted the budgets from
different edges.

Cause
-----

The tree builder places a hardened block's clock pin by the latest register
of its timing model (``max_clock_tree_path``), not by the mean. The gap that
remains depends on the rest of the tree, and the next layout (M2 routing,
f06ff4a) had the sign reversed, with the slices up to 15 ps after the top at
SS. The slices' tree is also slower at FF against SS than the top's. On the
layout of 8394f1e the slice's registers arrive 262 ps (SS) and 165 ps (FF)
after its clock pin, a ratio of 0.63, while the top's registers arrive at
471 ps and 267 ps, a ratio of 0.57. No fixed delay therefore balances both
corners.

Fix
---

The slice's views now give its registers' mean clock arrival at each corner,
late and early (``tss_slice_CORNER.clock.txt``). After the tree is built, the
top's clock tree stage compares each slice's registers (its pin's arrival
plus that mean) with the top registers' mean, late at the slow corner and
early at the fast one. Where the slices come late at both corners, the top's
branches get a buffer where they leave the slices' paths. Each slice pin then
gets buffers one at a time, and a buffer is kept only where it lowers the
larger of the two gaps.

The figures below are from the project's own clock tree and flat timing
checks, run on the flow's final netlists with the flow's own extraction of
each level (not sign-off's). The latency is midway between the early and late
arrival, and flat hold is the worst over all four modes.

=========================================  ==============  ==============  ==============  ==============
Variant (layout)                           SS top / slices FF top / slices Flat hold SS    Flat hold FF
=========================================  ==============  ==============  ==============  ==============
builder alone (f06ff4a)                    445 / 448-460   256 / 271-281   not run         not run
SS balanced, RTL of a61a724                472 / 458-470   267 / 278-285   +36.3 ps        +0.2 ps
FF balanced                                494 / 438-449   279 / 266-272   -12.5 ps        +5.5 ps
both corners (8394f1e)                     467 / 437-461   263 / 265-276   +13.0 ps        +9.5 ps
=========================================  ==============  ==============  ==============  ==============

Balancing the slow corner alone left the fast corner's output paths from top
registers 0.2 ps from failing, and balancing the fast corner alone put the
top 50 ps after the slices at SS, where input paths into top registers failed
hold. The rule that judges both corners keeps at least 9.5 ps at each. At
8394f1e it added one buffer, before ``u_slice2``'s clock pin. Setup in the flat
analysis was +38.3 ps at SS.

The stage's own estimate of the gaps, from placement wires, differs from the
extracted one by 10 to 15 ps, with the top's registers later once extracted.
The stage does not correct for that, and the last table row already includes
it.

Not run
-------

The figures of the clean ``make signoff`` run, with sign-off's own
extraction, are in the run table and the README. The variants were not
repeated at other seeds or on other layouts.
