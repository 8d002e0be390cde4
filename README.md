# Herkimer-TSS

Herkimer-TSS is the tile staging and release scheduler of an 800G AI scale-out
NIC. Four slices, one for each 200G port, take out-of-order allgather fragments
on 256-bit streams, write-combine them into staging SRAM, and count the bytes
that arrive for each tile. The top releases every complete tile to one of four
consumer queues in compute order, with a 64-bit doorbell and a read-out of the
staged data. It is built in ASAP7 for 937.5 MHz as two levels: `tss_slice`,
hardened once and placed four times (slices 2 and 3 on the switched supply
VDD_SW), and `tss_top`, with 34 SRAM macros in all.

<img src="runs/tss_top_final.png" width="560" alt="routed tss_top: four slices above the spine">

The routed top (run 14 of [runs/README.rst](runs/README.rst)): the four slices
in a row, the spine along the south edge with the scoreboard, release and
doorbell logic between the two descriptor macros, and each slice's port logic
and pins below it. Slices 2 and 3 (grey) are on VDD_SW. The routed slice is in
[runs/tss_slice_final.png](runs/tss_slice_final.png).

## Status

Both levels have been taken to GDS and through the whole sign-off run in
every mode. The slice is signed off: SIGNOFF PASS on its final layout (run 14
of [runs/slice_closure.rst](runs/slice_closure.rst), layout of 1fd6418,
unchanged since). The top's whole run on the layout of e70f52c passed 27
checks, left the static drop open as a limit of the sign-off command's model
(a `tool:` row in [signoff/pending](signoff/pending)), and failed drc on one
marker (V0.M1.AUX.3). The final stage now routes that net again, and drc,
routing, lvs and slack pass on the new layout (f09c5df), but no whole run was
made on it ([runs/top_closure.rst](runs/top_closure.rst)). The top is
therefore not signed off. The project's own checks (gate-level scan, VDD_SW-off and BIST
runs, clamp structure, layout metrics, the clock tree and flat timing across
the hierarchy, the top's drop at its own cells) run on the final netlists
under `make signoff`. All pass except flat timing, which is open in
`signoff/pending`. The RTL was frozen at 63c6bbc and reopened for two
changes: the slice's admission (0c15ce7) and the memory BIST, whose staging
rows now carry their row number so that address-decoder faults are detected
(58d107a). The specification's section on the freeze gives both reasons and
the new freeze commit. IR maps of each rail, drawn from sign-off's own
analysis, are in [runs/ir](runs/ir). `make handoff` refuses a level
until a whole run is made on its final layout, and the integration notes
([doc/integration.rst](doc/integration.rst)) describe the views.

Figures below come from the final layouts of e70f52c (top) and 1fd6418
(slice) and the whole sign-off runs on them unless a row says otherwise. Timing is at SS 0.63 V 100 C and FF with 5%
OCV, on extracted wires.

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode, SS | met | slice +71.7 ps (func), +4874 ps (shift); top +37.8 ps, worst of its four modes; both sign-off | met |
| hold, SS and FF | met | slice +9.9 ps, top +4.2 ps, sign-off; flat timing of the top with the slices misses by 17.2 ps on port paths (see `signoff/pending`) | met at each level; flat open |
| slice utilization | 54% | 54.75% (cells, taps and macros over the core) | met |
| channels between slices | at most 10 um | 7.78 to 8.21 um | met |
| SLVT share | at most 35% of cells | slice 0.36%, top 12.23%, block 3.42% | met |
| static IR drop | 0.4% slice, 2.0% top at peak, 3% in all at 1.25 times peak | slice 0.235% (sign-off); top with each slice fed over its straps 1.13% VDD, 2.65% VDD_SW, 1.56% VSS, in all at 1.25 times peak 1.68%, 3.58%, 2.25% (own analysis, aa0d47a); sign-off reads 2.47%, 2.84% and 2.67% at the one node where it draws each slice's power | VDD_SW missed; VDD and VSS open (`tool:` rows) |
| switched-slice outputs | all clamped | 628 of 628 outputs of slices 2 and 3 reach only their clamps | met |
| four-state run with VDD_SW off | no top control output unknown | none unknown; slices 0 and 1 take 599 and 598 beats in 600 cycles | met |
| memory BIST on the final netlist | passes, VDD_SW on and off | passes; every word of the 34 macros written and read with VDD_SW on, slices 2 and 3 skipped with it off | met |
| scan chains | shift at both levels | all 40 chains of the top's final netlist (967 to 1,064 flops) | met |
| clock tree over both levels | no bar in the specification | 41,809 registers at 431 to 517 ps (SS), skew 86 ps; no clock pin over its slew limit | reported |
| slowest slice's ingress | at least 1000 beats per 1000 cycles | 1000, worst of 18 seeds (bench run `workload`, RTL of 0c15ce7) | met |
| doorbells | at least 1000 per 1000 cycles | 1000 (bench run `burst`) | met |
| last beat to doorbell | at most 9 cycles | 8 (bench run `latency`) | met |
| placed instances | about 103,000 (plan estimate) | 164,668 standard cells in the block (42,400 top, 4 x 30,567 slice) at `SLOTS` 64 | estimate corrected in the specification |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks at both levels, mutants and coverage of
the benches, the reference model's self-test, the slice's flow through
placement with its stage checks, the equivalence of that netlist with the RTL,
the early sign-off checks of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make flow-tss_slice`, `make flow-tss_top` | synthesis, floorplan, placement, reports, picture, trial global route and floorplan check of a level |
| `make final-tss_slice`, `make final-tss_top` | clock tree, routing, repair, fill and GDS of a level (the top builds the slice and its views first) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks with their failing cases |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with `manifest.txt` naming the commit, the sign-off run and the sha256 of each; it fails unless the last whole sign-off run of each level read the final layouts |
| `make ci` | the checks above |
| `make model` | the reference model's tests and the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make tb-run` | every run of the top-level testbench in Verilator |

`build/` holds every result. Stages restart when the content of their inputs
changes. The steps that `make signoff` chains took, each run on its own here
on 15 cores, about 10 minutes for the slice's flow, 15 for the top's, 12 for
the slice's whole sign-off run and 40 for the top's. `make signoff` has not been
run from a clean checkout in one go.

## Tools

The project needs the installed sign-off command `signoff`, configured in
[signoff/](signoff/); only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
tool of each step. The layout scripts in `flow/` keep to OpenROAD's Tcl
commands. Open tools used are OpenROAD (pictures), Verilator (the bench), and
Debian's `rumur` (the Murphi models).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `tb/` | the top-level testbench, the stand-alone slice bench and the macro models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/`, `upf/` | SDC by level and mode, and the power intent |
| `flow/`, `tools/` | the layout stages and the tool include |
| `checks/` | the project's own checks on the final layouts: gate-level runs, clamp structure against the UPF, layout metrics, flat timing and the clock tree |
| `handoff/` | the script that gathers and checks the hand-off views |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table, run records and layout pictures |
