Supply strips at the top's north edge
=====================================

The top of release 1.4 (GDS 6237385696e4) breaks the kit's M8.S.4 at
(11.988, 310.836) um: two M8 edges 40 nm apart, one of them 62 nm long, where
the rule asks 60 nm. Sign-off's ``drc`` check reads 340 of the die's 1,696
windows, and neither draw of the release (the default and seed 2) covered
the place. The draw of seed 17 does, and it fails there:

.. code-block:: text

   signoff run signoff/tss_top.toml --only drc --seed 17   (6237385696e4, 3,541 s beside other runs)
   FAIL  drc          3 of 4 items passed, 3541 s
           fail rule/M8.S.4: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm' at (11.99, 310.84) in tss_top; stock blocks have none
           note: the deck ran on 340 of the die's 1696 windows; --seed draws others

Cause
-----

pdngen leaves M8 strips of 40 to 124 nm across the die along its north edge,
above the last full 2.0 um strap pair: VDD at y = 310.77 to 310.90 um and VSS
at 310.97 to 311.03 um, each cut in places. The ends at the cuts face each
other at 34 to 50 nm, and the M9 pads of two V8 vias on them at 40 nm. The same strips
come out of a rebuild of the grid alone on the floorplan database, with or
without pdngen's trimming. Over slices 2 and 3 the VDD strip was also the only
M8 under 41 short M9 VDD pieces between the switched region and the die's
edge.

Fix
---

The top's grid script (``flow/pdn_top.tcl``) now removes, after pdngen and
the join of the grounds, every horizontal M8 supply shape narrower than a
strap, every via whose centre lies on one, the M9 pieces that no V8 via
holds any more, and the pin shapes on all of these:

.. code-block:: text

   grid: 83 ground straps joined across the switched domain's edge
   grid: removed 4 strips at the north edge, 290 vias, 41 M9 pieces and 45 pin shapes
   bumps: 36 VDD, 30 VDD_SW, 70 VSS
   supplies: every supply pin connected

The bump list is the same as before. Placement, clock tree and routing do
not read M8 and M9, and a build of the 937.5 MHz top from the new grid gave a
final DEF whose components and signal nets are byte-identical to the
release's; only the special nets and pins differ.

Own check
---------

``check-short-edges`` (``checks/metrics/short_edges.py``) measures the
deck's spacing rules that depend on edge length, S.2, S.4 and S.5 on M8 and
M9, over the whole GDS, where sign-off's deck reads windows and missed some
of these gaps. On the release's top it fails on five pairs, all at the
strips:

.. code-block:: text

   short edges: input build/tss_top/final.gds (6237385696e4)
   short edges: FAIL M8.S.2 gap of 40 nm, under 43 nm, between edges of 124 and 62 nm at (11.988, 310.836) um
   short edges: FAIL M8.S.4 gap of 34 nm, under 60 nm, between edges of 62 and 62 nm at (513.094, 310.836) um
   short edges: FAIL M8.S.4 gap of 50 nm, under 60 nm, between edges of 62 and 62 nm at (140.114, 310.996) um
   short edges: FAIL M8.S.4 gap of 40 nm, under 60 nm, between edges of 124 and 62 nm at (11.988, 310.836) um
   short edges: FAIL M9.S.5 gap of 40 nm, under 80 nm, between edges of 80 and 80 nm at (11.988, 310.836) um

Seed 17's draw named only the first place. On the top built from the new
grid (9219076ebd7f) and on the 1.0 GHz top built from it (b48e0026cd9f) the
check passes with no pair at the rules' edge lengths.
``check-short-edges-negative`` writes a small layout with the old strips' 40
nm gap at a 62 nm edge and passes only when the check fails on it with
M8.S.4. It runs among the failing cases of ``make signoff`` and in CI.

Clean run
---------

One clone of 98dd58c with an empty build folder ran ``make signoff`` and
``make signoff-g1000`` side by side. The slices came out as release 1.4's
files (9add63c0b7cf, 2d793a3a35c5) and the tops as the builds above
(9219076ebd7f, b48e0026cd9f). The 937.5 MHz top's sign-off figures equal
release 1.4's within the ``record`` check's bounds (setup +14.9 ps, hold
+14.3 ps, 317.8 mW), and its drop is the same (1.545% on VDD, 0.264% on
VDD_SW, 1.818% on VSS), so the strips carried no current that the ir check
saw. The 1.0 GHz top gives release 1.4's figures too (setup +56.7 ps, hold
+12.1 ps, 6,611.18 um2 of cells, 44,066 placed cells, 330.1 mW) and a drop of
1.596%, 0.272% and 1.879%.

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 32 passed, 0 failed        (make signoff)

``make signoff-g1000`` ended ``signoff: 15 passed, 0 failed``, its
``check-short-edges`` passing on b48e0026cd9f.

``make handoff`` then gathered the 937.5 MHz grade's views and passed::

   tss_slice: build/signoff/tss_slice, SIGNOFF PASS
   tss_top: build/signoff/tss_top, SIGNOFF PASS
   handoff: PASS, 36 views in build/handoff

In the same clone, seed 17's draw on the mended 937.5 MHz top
(``make drc-seed-tss_top DRC_SEED=17``) passed, 80 minutes beside the two
makes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4805 s
           note: the deck ran on 340 of the die's 1696 windows; --seed draws others

Not checked
-----------

The check covers only the six rules above, and the deck's other rules are
still judged on sign-off's windows alone. The 1.0 GHz top of release 1.4
(d10c4ec3f33b) was not measured; its grid comes from the same script. The
mended 1.0 GHz top got no seed-17 draw, and neither mended top a seed-2
draw; the default draw passed in both whole runs. ``signoff run --release``
and the hand-off of the 1.0 GHz grade were not run on the mended layouts.
