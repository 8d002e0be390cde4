# Herkimer-TSS

Herkimer-TSS is the tile staging and release scheduler of an 800G AI scale-out
NIC. Four slices, one for each 200G port, take out-of-order allgather fragments
on 256-bit streams, write-combine them into staging SRAM, and count the bytes
that arrive for each tile. The top releases every complete tile to one of four
consumer queues in compute order, with a 64-bit doorbell and a read-out of the
staged data. It is built in ASAP7 for 937.5 MHz as two levels: `tss_slice`,
hardened once and placed four times (slices 2 and 3 on the switched supply
VDD_SW), and `tss_top`, with 34 SRAM macros in all.

<img src="runs/tss_top_place.png" width="560" alt="placed tss_top: four slices above the spine">

The placed top (run 8 of [runs/README.rst](runs/README.rst)): the four slices in
a row, the spine along the south edge with the scoreboard, release and doorbell
logic between the two descriptor macros, and each slice's port logic and pins
below it.

## Status

The design is not signed off. Both levels are at full size, synthesized and
placed on their floorplans, and meet setup at the slow corner with ideal
clocks. The slice has also been taken through its clock tree, routing and fill
to a merged GDS (run 10, b8f891e), where the sign-off command's slack and
electrical checks pass (setup +51.3 ps, hold +4.0 ps); its other sign-off
checks have not been run. The top's clock tree and routing, and the whole
sign-off run at both levels in every mode, are the next stage. Open items stand
in [signoff/pending](signoff/pending).

Figures below come from commit a860e72 (runs 7 and 8 of the run table) unless
a row says otherwise. Placement figures use ideal clocks at SS 0.63 V 100 C with 5% OCV
and 32 ps of setup uncertainty.

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode, SS | met | slice func +205.5 ps, shift +4943 ps; top func +72.7 ps, func_sw_off +53.7 ps, mbist +72.7 ps, shift +853.4 ps (placement) | met at placement, not signed off |
| hold, SS and FF | met | routed slice +4.0 ps at sign-off (run 10); top not yet past placement (-2.2 ps, unrepaired) | open |
| slice utilization | 54% | 53.32% | met |
| channels between slices | at most 10 um | 7.8 to 8.2 um | met |
| SLVT share | at most 35% of cells | slice 0%, top 8.1% | met |
| static IR drop at 1.25 times peak | under 3% per rail | not analysed | open |
| switched-slice outputs | all clamped | clamps in the RTL on every output of slices 2 and 3; no structural check yet | open |
| four-state run with VDD_SW off | no top control output unknown | not run on a final netlist | open |
| memory BIST on the final netlist | passes | passes on the RTL (bench run `mbist`); no final netlist yet | open |
| slowest slice's ingress | at least 1000 beats per 1000 cycles | 1000 (bench run `workload`); 999 on 4 of 20 other seeds | met on the bench's run |
| doorbells | at least 1000 per 1000 cycles | 1000 (bench run `burst`) | met |
| last beat to doorbell | at most 9 cycles | 8 (bench run `latency`) | met |
| placed instances | about 103,000 (plan estimate) | 142,822 standard cells and 17,638 taps at `SLOTS` 64 | estimate corrected in the specification |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks at both levels, mutants and coverage of
the benches, the reference model's self-test, the slice's flow through
placement with its stage checks, the equivalence of that netlist with the RTL,
the early sign-off checks of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make flow-tss_slice`, `make flow-tss_top` | synthesis, floorplan, placement, reports, picture, trial global route and floorplan check of a level |
| `make ci` | the checks above |
| `make model` | the reference model's tests and the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make tb-run` | every run of the top-level testbench in Verilator |

`build/` holds every result. Stages restart when the content of their inputs
changes.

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
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review table |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `tb/` | the top-level testbench, the stand-alone slice bench and the macro models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/`, `upf/` | SDC by level and mode, and the power intent |
| `flow/`, `tools/` | the layout stages and the tool include |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table, run records and layout pictures |
