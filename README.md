# Herkimer-TSS

Herkimer-TSS is the tile staging and release scheduler of an 800G AI scale-out
NIC. Four slices, one for each 200G port, take out-of-order allgather fragments
on 256-bit streams, write-combine them into staging SRAM, and count the bytes
that arrive for each tile. The top releases every complete tile to one of four
consumer queues in compute order, with a 64-bit doorbell and a read-out of the
staged data. It is built in ASAP7 for 937.5 MHz as two levels: `tss_slice`,
hardened once and placed four times (slices 2 and 3 on the switched supply
VDD_SW), and `tss_top`, with 34 SRAM macros in all. A 1.0 GHz grade of the
same RTL drops into the same place: same outlines, pins, bump lattice, upper
supply grid and power intent, with layouts of its own below them.

<img src="runs/tss_top_final.png" width="560" alt="routed tss_top: four slices above the spine">

The routed top at 937.5 MHz, laid out from the RTL of 7eb1f5e and drawn
from its mended grid (GDS 9219076ebd7f, the same picture as release 1.4's,
since the removed strips do not show at this scale): the four
slices in a row, the spine along the south edge with the scoreboard, release
and doorbell logic between the two descriptor macros, and each slice's port
logic and pins below it. Slices 2 and 3 (grey) are on VDD_SW. The slices'
dense M7 supply straps cover most of their area. The spare cells do not show
at this scale. The routed slice is in
[runs/tss_slice_final.png](runs/tss_slice_final.png).

<img src="runs/tss_top_g1000_final.png" width="560" alt="routed tss_top of the 1.0 GHz grade">

The routed top of the 1.0 GHz grade, from the same RTL: the same outline,
slices, macros and pins, with its own placement and routing of the spine
logic. Its
slice is in [runs/tss_slice_g1000_final.png](runs/tss_slice_g1000_final.png).

## Targets

Both grades' figures are from `make signoff` and `make signoff-g1000`, run
side by side in one clone of 98dd58c whose build folder started empty
([runs/north_edge.rst](runs/north_edge.rst)). The slices are the same files
as in releases 1.2 to 1.4 (GDS sha256 slice 9add63c0b7cf, grade slice
2d793a3a35c5); both tops are layouts of the RTL of 7eb1f5e on the mended
supply grid (top 9219076ebd7f, grade top b48e0026cd9f). Timing is at SS 0.63 V 100 C and FF with
5% OCV, on extracted wires.

| Target | Limit | 937.5 MHz | 1.0 GHz | State |
|---|---|---|---|---|
| setup, every mode, SS | met | slice +60.1 ps (func), top +14.9 ps (worst of four modes), both sign-off; flat +18.2 ps | slice +18.9 ps, top +56.7 ps, sign-off; flat +47.2 ps | met in both |
| hold, SS and FF | met | slice +10.3 ps, top +14.3 ps; flat +4.3 ps at FF | slice +3.0 ps, top +12.1 ps; flat +4.4 ps at FF | met in both |
| slice utilization | 54% | 54.98% | 55.18% | met in both |
| outline | slice at most 31,000 um2, top at most 164,000 um2 | 30,583 and 161,915 um2 | the same outlines (sign-off `frozen`) | met in both |
| channels between slices | at most 10 um | 8.21 um | 8.21 um | met in both |
| SLVT share | at most 35% of cells | slice 0.43%, top 7.38%, block 2.23% | slice 0.98%, top 11.02%, block 3.55% | met in both |
| static IR drop | 0.4% slice, 2.0% top at peak, 3% in all at 1.25 times peak | slice 0.203% VDD, 0.187% VSS; top 1.54% VDD, 0.26% VDD_SW, 1.81% VSS; own, slices fed over their straps, at 1.25 times peak 1.86%, 0.84%, 1.67% | slice 0.180%, 0.167%; top 1.59%, 0.27%, 1.87%; own, slices fed over their straps, at 1.25 times peak 1.87%, 0.82%, 1.69% | met in both |
| switched-slice outputs | all clamped | 628 of 628 reach only their clamps | 628 of 628 | met in both |
| four-state run with VDD_SW off | no top control output unknown | none unknown; slices 0 and 1 take 599 and 599 beats in 600 cycles | the same | met in both |
| memory BIST on the final netlist | passes, VDD_SW on and off | passes; a decoder fault fails it | passes | met in both |
| scan chains | shift at both levels | all 40 chains of the top's final netlist | all 40 chains | met in both |
| spare cells | about 1% of each level's cells | slice 312 in 24 groups, top 416 in 32 groups | the same groups, placed anew | met in both |
| clock tree over both levels | within 10 ps between the levels (aim of release 1.3) | mean 521.9 ps (SS), skew 62.6 ps; slices 9.0 ps before the top (SS) and 4.8 ps after it (FF) | mean 474.8 ps (SS), skew 85.2 ps; slices 22.0 ps before the top (SS) and 12.8 ps after it (FF) | met at 937.5 MHz only |
| DRC | no marker | none in two draws of windows a level and a third (seed 17) on the top; no gap at short M8 and M9 edges over the whole top (own check) | none in two draws of windows a level; no gap at short M8 and M9 edges over the whole top (own check) | met on the windows drawn and on the short-edge rules |
| bench goals | 1000 beats and 1000 doorbells per 1000 cycles, at most 9 cycles | 1000, 1000, 8 | 1000, 1000, 8 | met in both |
| placed instances | about 103,000 (plan estimate) | 167,850 standard cells (43,434 top, 4 x 31,104 slice) | 171,770 (44,066 top, 4 x 31,926 slice) | estimate corrected in the specification |

## Status

A slot whose tile's fragments over-count its size, by any amount, is
retired with an error doorbell and stays retired until its next post. A slot
freed by an error doorbell drops the retired tile's late fragments until its
next post. The Interface (section Slots) gives the order that the transport
engine keeps after an error doorbell: the next post at least 6 edges after
the retired tile's last fragment beat, and the next tile's fragments after
that post. The testbench, the reference model and the slot protocol model
cover both cases ([runs/slot_count.rst](runs/slot_count.rst)). The Interface
(section Resets) and the integration notes give the edges at which slices 2
and 3 leave a hold of either pin or of both, the rules on `mbist_en`,
`pwr_iso_en` pulses and headers offered across a hold.

Release 1.4 is the current release: both grades with the slot count mends,
both tops laid out from the RTL as it stands, with no ECO (the kept ECO
rules, `flow/eco.mk`, are described below)
([runs/release_1_4.rst](runs/release_1_4.rst)). Its 937.5 MHz top carries M8
supply strips along the die's north edge that break the kit's short-edge
spacing (M8.S.4 at (11.988, 310.836) um and four more pairs), which neither
of its drc draws covered; its 1.0 GHz top comes from the same grid script
and was not measured. The grid now removes them
([runs/north_edge.rst](runs/north_edge.rst)): the tops built from it at
98dd58c keep release 1.4's layouts below the grid (the 937.5 MHz top's
components and signal nets are the same bytes, and the 1.0 GHz top gives the
same sign-off figures). In one clone of 98dd58c with an empty build folder, `make
signoff` ended `signoff: 32 passed, 0 failed`, with SIGNOFF PASS for
`tss_slice` (29 passed) and `tss_top` (30). `make signoff-g1000` ended
`signoff: 15 passed, 0 failed`, with SIGNOFF PASS for `tss_slice_g1000` (30)
and `tss_top_g1000` (31).
`make handoff` then passed in the same clone (36 views).
`signoff run --release` and the 1.0 GHz grade's hand-off were not run on
these layouts.

Open or weak now:

- The clock offset between the levels misses its aim of 10 ps at 1.0 GHz:
  the slices' registers come 22.0 ps before the top's at SS and 12.8 ps
  after them at FF. The tree stage adds buffer levels on the top's
  branches while a slice is late at both corners, which took the offset
  from 13.6 ps after (SS) and 33.9 ps after (FF) to these figures and the
  hold buffers from 1,588 at the tree (at the repair's limit) to 1,219. A
  buffer delays SS about twice as much as FF, so cells on the top's side can
  only share the difference out between the corners; a delay that is the
  same at both, such as a length of wire, was not tried
  ([runs/g1000_balance.rst](runs/g1000_balance.rst)). Sign-off hold passes
  at +12.1 ps and flat hold at +4.4 ps.
- The 937.5 MHz top's setup margin is +14.9 ps at sign-off (flat +18.2 ps).
- tool: sign-off's drc reads a sample of windows (two draws a level), and
  its deck missed gaps at short M8 and M9 edges: on seed 17's draw, which
  covers (11.988, 310.836) um, it named M8.S.4 there but not M8.S.2 and
  M9.S.5 at the same place. `check-short-edges` stands in for the six
  short-edge rules (S.2, S.4, S.5 on M8 and M9) over the whole top. Every
  other rule is judged on the windows drawn alone. On the mended top seed
  17's draw passed.
- The testbench's cut-off read-out case reads the Slice read-out section's
  "raises `rdo_ready` only when it can take a beat" as "whenever it can", so
  that the buffer is full 32 cycles after the consumer stops. The ports do
  not show which buffer entry holds the head; the sweep over the beats taken
  first reaches both today, and a change to the case's timing could leave
  one entry untried.
- A tile with a fragment sent by mistake to slice 2 or 3, whose update is lost
  to isolation while the tile is posted, waits in its queue with no outcome
  in the Interface (only a free slot is marked failed by a header). The slot
  protocol model leaves the case out.
- As at release 1.3: the flow's extraction reads setup below sign-off's, the
  grade's budgets hold only beside a faster transport engine, the SRAM macros
  have typical timing only and no layout, and the same three control mutants
  of the top survive ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
  `signoff/pending` and `tb/pending` do not exist, since no sign-off or bench
  item fails.

Release 1.3 adds a 1.0 GHz grade of both levels beside release 1.2's
937.5 MHz layouts, which stay as they were: the same RTL, rebuilt by the same
`make signoff` to the same three GDS files. The grade has its own constraint
files (`constraints/g1000/`), settings (`flow/config/g1000.mk`), design
descriptions and sign-off configurations (`tss_slice_g1000`,
`tss_top_g1000`), and builds in `build/g1000` with `make GRADE=g1000 ...`.
Both grades give SIGNOFF PASS at both levels from one clean run, and the
grade's `frozen` check holds its outlines, pins and upper supply layers to
the 937.5 MHz layouts.

Release 1.2 adds spare cells to the base layouts of both levels and makes one
change of function, the reset value of `QUEUE_ENABLE` from 0xF to 0x0, as a
metal-only ECO of the routed top ([runs/spares_eco.rst](runs/spares_eco.rst)).
The top's first base missed the project's flat timing at FF; the top's flow
now repairs its port paths against both clock references, and the rebuilt
top is the release's second base, with the ECO made again on it. One
`make signoff` from a clean checkout of d8ed451, with an empty build folder,
built both base layouts from the changed RTL to the same GDS as in the
working tree, made the ECO, ran the whole sign-off run of the slice and of
the ECO'd top in every mode, and ran every check of the project's own with
its failing cases ([runs/clean_signoff.rst](runs/clean_signoff.rst), run f).
Both levels give SIGNOFF PASS, the top's `frozen` check passing on the
second base's layout, and the run ended `signoff: 32 passed, 0 failed`. The second base was
judged on its own in the same clone (`make signoff-tss_top-base`): 26
checks passed and none failed, with the function checks that compare its
netlist with the changed RTL left out.

The RTL was frozen at 63c6bbc and frozen again at a61a724 after two changes,
the slice's admission and the memory BIST's row marks, and changed twice
since, for the queue enables' reset and for the slot count (the
specification's sections on the freeze and the change history). Signal routes start at M2 on both levels
([runs/route_m2.rst](runs/route_m2.rst)), the top's clock tree balances the
slices' registers against its own
([runs/clock_balance.rst](runs/clock_balance.rst)), and the top's M8 and M9
grid and its bump lattice were reworked for the drop
([runs/top_ir.rst](runs/top_ir.rst)). `make handoff` gathers the views of the
last whole runs, with constraints that load without the sign-off command
([runs/handoff_sdc.rst](runs/handoff_sdc.rst)) and the spare lists, and the integration notes
([doc/integration.rst](doc/integration.rst)) describe them.

## Release 1.4

Release 1.4 is both grades from the clean run of a8ee8f6 (19c4d39): the
slices of releases 1.2 and 1.3, unchanged, and new layouts of both tops
(937.5 MHz 6237385696e4, 1.0 GHz d10c4ec3f33b), with the hand-off of each
grade ([runs/release_1_4.rst](runs/release_1_4.rst)). `signoff run
--release` gave SIGNOFF PASS for `tss_top` and `tss_top_g1000`. Changes
since release 1.3:

- The top's slot count keeps an over-count of any size retired, and a slot
  freed by an error doorbell drops the retired tile's late fragments until
  its next post ([runs/slot_count.rst](runs/slot_count.rst)).
- The Interface and the integration notes give the edges of leaving a hold
  of slices 2 and 3 for each pin and for both, and the rules on `mbist_en`,
  `pwr_iso_en` pulses and headers offered across a hold.
- Both tops are laid out from that RTL; the 937.5 MHz top is no longer a
  base with a metal-only ECO.
- The top's clock tree stage adds buffer levels on its branches while a
  slice is late at both corners, and the routing stage puts a buffer behind
  an input that its repair left on a gate
  ([runs/g1000_balance.rst](runs/g1000_balance.rst)).
- CI runs its checks in three lanes, in about 10 minutes.

## Release 1.3

Release 1.3 is both grades from the clean run at b080667: release 1.2's
937.5 MHz layouts, unchanged, and the 1.0 GHz grade's (slice 2d793a3a35c5, top
16715daa4b02), with the grade's hand-off from `make GRADE=g1000 handoff`
([runs/g1000_closure.rst](runs/g1000_closure.rst),
[runs/release_1_3.rst](runs/release_1_3.rst)). `signoff run --release` gave
SIGNOFF PASS for `tss_slice_g1000` and `tss_top_g1000`. Changes since release
1.2:

- The core clock's period and the transport engine's budgets are variables of
  the constraints (`constraints/speed_grade.sdc`), and the grade's files set
  them to 1000 ps, 450 ps in and 502 ps out; every other port keeps its
  absolute budget (the specification's section on the 1.0 GHz grade).
- The grade closed with release 1.2's RTL and flow, the grade's constraints,
  and two flow settings of its own. The top's routing stage times the slices
  by their fast view at the fast corner, where release 1.2's flow used the
  slow view at both, so that its hold repair now reads within 3.1 ps of
  sign-off on every register class. The top's outputs are repaired 20 ps
  inside the port window, which the flat timing needs. Four other attempts
  are recorded, two of them stopped at the clock tree.
- The clock trees of the two levels now scale alike from SS to FF, and the
  slices' registers come 1.6 ps (SS) and 3.1 ps (FF) after the top's, where
  they came 9.1 and 33.5 ps after. Hold repair of the top inserted 344
  buffers at the tree and 2,321 on the routes (release 1.2: 3,326 and
  3,285).

What the grade costs against 937.5 MHz, from the same clean run:

| Figure | 937.5 MHz | 1.0 GHz |
|---|---|---|
| SLVT share, slice / top / block | 0.43% / 11.53% / 3.46% | 0.98% / 10.79% / 3.49% |
| standard cells, slice / top / block | 31,104 / 46,692 / 171,108 | 31,926 / 43,895 / 171,599 |
| cell area, slice / top | 5,325 / 6,792 um2 | 5,386 / 6,571 um2 |
| hold buffers of the top, tree + routes | 3,326 + 3,285 | 344 + 2,321 |
| power at the workload, slice / top with its slices | 72.2 / 318.7 mW | 74.5 / 330.1 mW |
| sign-off drop at the top, VDD / VDD_SW / VSS | 1.54% / 0.26% / 1.81% | 1.59% / 0.27% / 1.87% |

Still open or weak at release 1.3:

- The clock balance of the grade rests on its top's trunk: the long wire
  stages that the tree builder left on every top path (about 130 um from the
  root to the west branch) make the top's tree scale like the slices'. The balance step can only
  delay a slice; a layout whose builder leaves a slice late at both corners
  (attempt 2) has no remedy.
- The flow's own extraction reads setup 6 to 24 ps below sign-off's on the
  same routed layout, on the safe side, and its outputs, timed from a
  reference register with the router's timer, 43 to 63 ps below sign-off's
  (the flat check, in the same timer, agrees with the flow).
- The grade's 1.0 GHz budgets hold only beside a transport engine retimed to
  the faster clock (the integration notes).
- As at release 1.2: the drc deck checks a sample of windows, and the SRAM
  macros have typical timing only and no layout. `signoff/pending` and
  `tb/pending` do not exist, since no sign-off or bench item fails.

## Release 1.2

Release 1.2 is the layouts of the clean `make signoff` at d8ed451 (slice
GDS sha256 9add63c0b7cf, the slice's base; top 6430c49ede27, the top's
second base fb5a4d340ba3 with its metal-only ECO), with the views that
`make handoff` gathers from its whole runs
([runs/release_1_2.rst](runs/release_1_2.rst)). `signoff run --release`
gave SIGNOFF PASS for both `tss_slice` and `tss_top`, the top's
`frozen` check passing on the base's layout. A first release 1.2 at
a1f000e, on the first base (top 3694777d84bc), left the flat timing open and
is replaced by this one; it still builds from its commit. Changes since
release 1.1:

- Both levels carry spare cells: 24 groups of 13 in the slice and 32 in the
  top, about 1% of each level's cells, tied off, `dont_touch`, out of the
  scan chains and the clock tree (the specification's section Spare cells).
  The base layouts are slice 9add63c0b7cf and top fb5a4d340ba3 (GDS
  sha256). The slice's was signed off whole; the top's second base passed
  the 26 sign-off checks that it was given, all but `rtl` and `gatesim`
  (its first reset value), `frozen` (its own start) and the bench's
  coverage and mutants (judged on the same sources in the ECO'd top's run).
- The top's flow repairs each port path against both clock references that
  the port budgets can count from: the mean over the top's registers, which
  the level's sign-off takes, and the mean over every register with the
  slices', which the specification and the flat timing take. The slices'
  registers come 9 ps (SS) and 34 ps (FF) after the top's on average, and the
  first base missed the flat timing's hold at the top's outputs by 15.9 ps;
  the second base meets it by 12.6 ps, for 2,566 more standard cells in the
  top, most of them hold buffers.
- `QUEUE_ENABLE` resets to 0x0, so that no queue releases before the
  configuration write that enables it. The RTL, the reference model and the
  testbench follow; every bench run enables its queues, and the new `enable`
  run fails on the base RTL and the base netlist and passes on the ECO'd
  netlist in gate-level simulation.
- The change is a metal-only ECO of the routed top: a script derives the patch
  from the new synthesis (one AND2 on each of the four registers' inputs,
  proved over all 262,144 input combinations) and maps it onto the nearest
  spares, and an ECO stage rewires them on the routed base. No cell is
  added, removed, moved or resized. The masks of M2 to M7 and V1 to V6
  change; M1, M8, M9, V7, V8 and every base layer are held. The slice is not
  touched.

Still open or weak at release 1.2: the second base of the top has no whole
sign-off run of its own, since its netlist keeps the first reset value
(0xF) and so cannot pass `rtl` and `gatesim` against the changed RTL; every
other sign-off check passed on it. The clock balance between the levels
stays loose (above), and the port paths pay for it in hold buffers. The drc
deck checks a sample of windows (two draws a level); the SRAM macros have
typical timing only and no layout. `signoff/pending` and `tb/pending` do
not exist, since no sign-off or bench item fails.

## Release 1.1

Release 1.1 is the layouts of the clean `make signoff` at 504ce8d (slice
GDS sha256 6d4c902a9adc, top d4ae34d8fe45), with the views that
`make handoff` gathers from its whole runs
([runs/release_1_1.rst](runs/release_1_1.rst)). `signoff run --release`
gave SIGNOFF PASS for both `tss_slice` and `tss_top`, and `make handoff`
gathered 34 views. Changes since release 1.0:

- The slice's M7 supply straps are 0.544 um at 1.28 um pitch in place of
  8.64 um, so sign-off's own drop at the top passes on every rail (VDD 2.76%
  to 1.53%, VSS 3.57% to 1.81%, VDD_SW 1.10% to 0.26%) and the two `tool:`
  rows are gone.
- The slice's flow constraints limit every output to 288 ps of slew, which
  the top's load on a switched slice's scan output had pushed past the views'
  320 ps.
- The hand-off delivers SDC files for every level, mode and corner that load
  in a plain timing session, with the port budgets' reference register named
  (`make check-handoff-sdc`).
- Three new staging cases in the testbench catch the slice's last mutant
  survivors, and the specification states the bounds that they check
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).

Still open or weak at release 1.1: the drc deck checks a sample of windows
(two draws a level); the SRAM macros have typical timing only and no layout;
the top's setup margin fell from +47.5 to +28.6 ps with the new placement;
the clock balance between the levels leaves the slices up to 14 ps after the
top at FF. `tb/pending` does not exist; no bench item is open.

## Release 1.0

Release 1.0 is the layouts of the clean `make signoff` at da5851d, with the
views that `make handoff` gathers from its whole runs
([runs/release_1_0.rst](runs/release_1_0.rst)). `signoff run --release` gave
SIGNOFF PASS for `tss_slice` and SIGNOFF FAIL for `tss_top`, whose only
failing check is the static drop, since a release allows no open item. Open
at the release:

| Item | Figure |
|---|---|
| `tss_top:ir:drop/VDD` (`tool:`) | sign-off 2.76% against 2.0% at the node where it lumps `u_slice1`; own analysis 1.50% at the top, 2.15% for both levels at 1.25 times peak against 3% |
| `tss_top:ir:drop/VSS` (`tool:`) | sign-off 3.57% at the lumped node of `u_slice2`; own analysis 1.39% and 2.03% |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks at both levels, mutants and coverage of
the benches, the reference model's self-test, the slice's flow through
placement with its stage checks, the equivalence of that netlist with the RTL,
the early sign-off checks of both levels and the floorplan check, the
short-edge check's failing case, the testbench on a mutant of `top_port`
that it must catch, and for the 1.0 GHz grade the early checks of both
levels on its placed slice and synthesized top, and its floorplan check.

| Command | What it does |
|---|---|
| `make flow-tss_slice`, `make flow-tss_top` | synthesis, floorplan, placement, reports, picture, trial global route and floorplan check of a level |
| `make final-tss_slice`, `make final-tss_top` | clock tree, routing, repair, fill and GDS of a level, with its spare cells (the top builds the slice and its views first) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks with their failing cases, among them the spacing at short M8 and M9 edges over the whole top (`check-short-edges`) |
| `make signoff-g1000` | the 1.0 GHz grade: both levels to GDS in `build/g1000`, the whole sign-off run of `tss_slice_g1000` and `tss_top_g1000`, and the project's own checks on its layouts (their failing cases run in `make signoff`) |
| `make GRADE=g1000 TARGET` | any stage or check above for the 1.0 GHz grade, such as `make GRADE=g1000 final-tss_top` or `make GRADE=g1000 handoff` (in `build/g1000/handoff`) |
| `make drc-seed-LEVEL` | the drc deck on another draw of windows of a level's final layout |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with `manifest.txt` naming the commit, the sign-off run and the sha256 of each; it fails unless the last whole sign-off run of each level read the final layouts |
| `make check-handoff-sdc` | writes the delivered SDC of every level, mode and corner, with the port budgets' reference register named, and reads each in a timing session without the sign-off command ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)) |
| `make ir-top-parts` | the top's static drop with each layer from M7 to M9 taken as ideal in turn, lumped and spread ([runs/slice_m7_grid.rst](runs/slice_m7_grid.rst)) |
| `make ci` | the checks above |
| `make model` | the reference model's tests and the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make tb-run` | every run of the top-level testbench in Verilator |
| `make tb-gate TB_GATE_TOP=... TB_GATE_SLICE=... TB_TEST=NAME` | one run of the top-level testbench on the final netlists of both levels, in the four-state simulator |
| `make tb-enable-base-negative` | the enable run on the RTL with the `QUEUE_ENABLE` reset of 0xF of releases 1.1 and earlier, which must fail on an early doorbell |

Release 1.2's metal-only ECO of the top (the make rules in `flow/eco.mk`, with
`flow/eco_patch.py`, `flow/eco.tcl` and `flow/compare_masks.py`) is kept
outside the build and CI. It runs at commit e84e7e2, whose Makefile holds the
same rules and builds the base that it patches.

`make ci` runs its checks in four lanes side by side (the sign-off command's
bench, mutant and coverage checks with the model's test; the testbench's
build with the 1.0 GHz grade's flow checks; the 937.5 MHz flow checks and the
short-edge check's failing case; the testbench on the `kept[1]` mutant of
`top_port`, which must fail), each lane in order, and prints each check's
output and time in the list's order once all have ended; a check that left
no result counts as failed. From a fresh clone of 02728f9 with an empty HOME, alone on the machine, it
passed in 15.3 minutes (`ci: 19 passed, 0 failed in 917 s`), within its aim
of 20. Its longest lane was the second (519 s for the decoder fault run's
testbench build, 398 s for the 1.0 GHz checks), and the mutant lane took
505 s. Beside both whole `make signoff` runs and a drc draw of the top, a
clone of 98dd58c took 24 minutes (1438 s).From a fresh clone of bfb35fa, with
three lanes and 17 checks, alone on the machine, it passed in 8.6 minutes
(`ci: 17 passed, 0 failed in 514 s`), within its aim of 20 (10.2 minutes at
044f355 beside one `make signoff-g1000`). The same checks one after another took 21.9 minutes at abf0184,
most of it in the mutants and coverage (317 s), the testbench's build for
the decoder fault run (296 s) and the two tops' synthesis for their early
checks (190 and 169 s). `build/` holds every result. Stages restart when the content of their inputs
changes. A clean `make signoff` took 103 minutes on 15 cores alone (run e)
and 126 minutes beside two other sign-off runs (run f), most of it in the
top's whole sign-off run (about 50 minutes, a third of that its drc); `make
signoff-g1000` took 115 minutes beside it (run g). The two can run side by
side on one build folder, since each stage is taken by one make at a time,
and each top-level sign-off run takes a machine-wide lock, so that the two
never run at once: both together beside a third heavy check ran the
machine's 47 GB out (run g). `make
drc-seed-tss_slice` and `make drc-seed-tss_top` run the drc deck on a second
draw of windows.

## Tools

The project needs the installed sign-off command `signoff`, configured in
[signoff/](signoff/); only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
tool of each step. The layout scripts in `flow/` keep to OpenROAD's Tcl
commands. Open tools used are OpenROAD (pictures), Verilator (the bench),
KLayout (the GDS merge and the short-edge check) and Debian's `rumur` (the
Murphi models).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `tb/` | the top-level testbench, the stand-alone slice bench and the macro models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/`, `upf/` | SDC by level and mode, the 1.0 GHz grade's in `constraints/g1000/`, and the power intent |
| `flow/`, `tools/` | the layout stages and the tool include |
| `checks/` | the project's own checks on the final layouts: gate-level runs, clamp structure against the UPF, layout metrics, flat timing and the clock tree |
| `handoff/` | the script that gathers and checks the hand-off views |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `runs/` | the run table, run records and layout pictures |
