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

The routed top of 504ce8d: the four slices in a row, the spine along the
south edge with the scoreboard, release and doorbell logic between the two
descriptor macros, and each slice's port logic and pins below it. Slices 2
and 3 (grey) are on VDD_SW. The slices' dense M7 supply straps cover most of
their area. The routed slice is in
[runs/tss_slice_final.png](runs/tss_slice_final.png).

## Targets

Figures come from the clean `make signoff` at 504ce8d described below
([runs/clean_signoff.rst](runs/clean_signoff.rst), run d). Timing is at SS
0.63 V 100 C and FF with 5% OCV, on extracted wires.

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode, SS | met | slice +67.2 ps (func), +4878 ps (shift); top +28.6 ps, worst of its four modes; both sign-off | met |
| hold, SS and FF | met | slice +9.3 ps, top +14.4 ps, sign-off; flat timing of the top with the slices +8.9 ps at FF, +35.4 ps at SS | met |
| slice utilization | 54% | 54.70% (cells, taps and macros over the core) | met |
| outline | slice at most 31,000 um2, top at most 164,000 um2 | 30,583 um2 and 161,915 um2 | met |
| channels between slices | at most 10 um | 8.21 um at most | met |
| SLVT share | at most 35% of cells | slice 0.45%, top 12.14%, block 3.46% | met |
| static IR drop | 0.4% slice, 2.0% top at peak, 3% in all at 1.25 times peak | slice 0.197% VDD, 0.165% VSS; top 1.53% VDD, 0.26% VDD_SW, 1.81% VSS (all sign-off); with each slice fed over its straps 1.29%, 0.47%, 1.15%, in all at 1.25 times peak 1.85%, 0.83%, 1.65% (`make check-ir-top`) | met |
| switched-slice outputs | all clamped | 628 of 628 outputs of slices 2 and 3 reach only their clamps, as the UPF names them | met |
| four-state run with VDD_SW off | no top control output unknown | none unknown; slices 0 and 1 take 599 and 599 beats in 600 cycles | met |
| memory BIST on the final netlist | passes, VDD_SW on and off | passes; every word of the 34 macros written and read with VDD_SW on, slices 2 and 3 skipped with it off; a decoder fault fails it | met |
| scan chains | shift at both levels | all 40 chains of the top's final netlist (967 to 1,064 flops) | met |
| clock tree over both levels | no bar in the specification | 41,809 registers at 477 to 542 ps (SS), mean 504 ps, skew 65 ps; no clock pin over its slew limit | reported |
| DRC | no marker | none in the default and a second draw of windows at both levels | met on the windows drawn |
| slowest slice's ingress | at least 1000 beats per 1000 cycles | 1000, worst of 18 seeds (bench run `workload`) | met |
| doorbells | at least 1000 per 1000 cycles | 1000 (bench run `burst`) | met |
| last beat to doorbell | at most 9 cycles | 8 (bench run `latency`) | met |
| placed instances | about 103,000 (plan estimate) | 162,693 standard cells in the block (41,869 top, 4 x 30,206 slice) at `SLOTS` 64 | estimate corrected in the specification |

## Status

One `make signoff` from a clean checkout of 504ce8d, with an empty build
folder, took both levels to GDS, ran the whole sign-off run of each in every
mode, and ran every check of the project's own with its failing cases
([runs/clean_signoff.rst](runs/clean_signoff.rst), run d). Both levels are
signed off: `tss_slice` and `tss_top` give SIGNOFF PASS, and
`signoff/pending` is gone. The top's static drop, open at release 1.0,
passes sign-off's own check since the slice's M7 straps were sized for the
current that they carry ([runs/slice_m7_grid.rst](runs/slice_m7_grid.rst)).
The run ended `signoff: 25 passed, 2 failed`, both failures in the project's
own checks: the scan trace did not know a CKINV repair inverter, and the
clock tree's failing case did not find a net under its escaped name in the
extraction. They were fixed at 04b1087 and 8e8e3bf, and both checks passed
on the same netlists and extraction. No whole clean run of 8e8e3bf was made.

The RTL was frozen at 63c6bbc and frozen again at a61a724 after two changes,
the slice's admission and the memory BIST's row marks (the specification's
section on the freeze). Signal routes start at M2 on both levels
([runs/route_m2.rst](runs/route_m2.rst)), the top's clock tree balances the
slices' registers against its own
([runs/clock_balance.rst](runs/clock_balance.rst)), and the top's M8 and M9
grid and its bump lattice were reworked for the drop
([runs/top_ir.rst](runs/top_ir.rst)). `make handoff` gathers the views of the
last whole runs, with constraints that load without the sign-off command
([runs/handoff_sdc.rst](runs/handoff_sdc.rst)), and the integration notes
([doc/integration.rst](doc/integration.rst)) describe them.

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
the early sign-off checks of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make flow-tss_slice`, `make flow-tss_top` | synthesis, floorplan, placement, reports, picture, trial global route and floorplan check of a level |
| `make final-tss_slice`, `make final-tss_top` | clock tree, routing, repair, fill and GDS of a level, with its spare cells (the top builds the slice and its views first); the top's is the base layout |
| `make synth-eco`, `make eco-patch`, `make eco-tss_top` | synthesis of the changed RTL, the patch of the changed registers onto the base's spare cells, and the metal-only ECO of the routed top in `build/tss_top_eco` ([doc/integration.rst](doc/integration.rst), section Metal-only ECOs) |
| `make eco-masks` | every GDS layer of the base and the ECO'd top compared, changed or held |
| `make check-eco-gate` | the testbench's enable run on the ECO'd netlists in the four-state simulator; `make check-eco-gate-base-negative` shows it failing on the base's |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks with their failing cases |
| `make drc-seed-LEVEL` | the drc deck on another draw of windows of a level's final layout |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with `manifest.txt` naming the commit, the sign-off run and the sha256 of each; it fails unless the last whole sign-off run of each level read the final layouts |
| `make check-handoff-sdc` | writes the delivered SDC of every level, mode and corner, with the port budgets' reference register named, and reads each in a timing session without the sign-off command ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)) |
| `make ir-top-parts` | the top's static drop with each layer from M7 to M9 taken as ideal in turn, lumped and spread ([runs/slice_m7_grid.rst](runs/slice_m7_grid.rst)) |
| `make ci` | the checks above |
| `make model` | the reference model's tests and the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make tb-run` | every run of the top-level testbench in Verilator |
| `make tb-gate TB_GATE_TOP=... TB_GATE_SLICE=... TB_TEST=NAME` | one run of the top-level testbench on the final netlists of both levels, in the four-state simulator |
| `make tb-enable-base-negative` | the enable run on the RTL with the base layout's `QUEUE_ENABLE` reset of 0xF, which must fail on an early doorbell |

CI from a fresh clone with an empty HOME passed at 7405f4e (`ci: 14 passed,
0 failed`, 13 minutes). `build/` holds every result. Stages restart when the content of their inputs
changes. A clean `make signoff` took 88 minutes on 15 cores, most of it in
the top's whole sign-off run (about 45 minutes, half of that its drc). `make
drc-seed-tss_slice` and `make drc-seed-tss_top` run the drc deck on a second
draw of windows.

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
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `runs/` | the run table, run records and layout pictures |
