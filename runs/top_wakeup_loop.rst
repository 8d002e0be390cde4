Top: the wakeup loop and the spine
==================================

The first placement of the top missed the clock by 1881 ps on a path of 60
cells from the scoreboard's post slot to one slot's error flag
(``post_slot`` to ``g_slot[9].error``). The post was decoded against every
slot inside the one-cycle loop, with the count compare and the retire terms
behind it. The trial global route also lacked 3769 tracks where port 1's
pins passed under the west descriptor macro.

The scoreboard was rebuilt (ed90868): registered slot halves for updates and
posts, one-hot priority masks for the round robin, a registered refresh slot,
and the sign of the per-slot remainder standing for a count past its length.
The loop came to about 14 gates. The floorplan put each slice's port logic in
a strip along the south edge below it, with the central logic and the
descriptor macros above the strips (51affd4, a14dbe0).

=================  ==============  ==============
Figure             Run 2           Run 4
=================  ==============  ==============
func WNS           -1881 ps        +41.8 ps
worst path cells   60              29
overflow           3769 tracks     0
=================  ==============  ==============

The worst path of run 4 is still the loop, 29 cells from the scoreboard's
post register to a slot's remainder, with about 40 ps to carry through the
clock tree and routing.
