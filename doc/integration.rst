Integration Notes
=================

``tss_top`` is a hard block of 520.56 x 311.04 um in ASAP7 with a core clock
of 937.5 MHz, or of 1.0 GHz in its second grade (`Speed grades`_). It holds four placements of the hardened ``tss_slice``
(123.12 x 248.40 um) in a row above a spine along its south edge, where the
transport engine abuts. Slices 0 and 1 and the spine are on VDD. Slices 2
and 3 are on VDD_SW, which the 400G product turns off at the board regulator.
Ports, packets, resets and isolation are specified in the Interface document,
and the floorplan, clocks and budgets are derived in the Specification.

Unless a figure names another run, it comes from ``make signoff`` of
release 1.4, in a clone of a8ee8f6 whose build folder started empty, and the
whole sign-off runs and project checks in it (the run record Release 1.4),
on the slice of release 1.2 and the top laid out from the RTL of 7eb1f5e.
That top is the same GDS as the one of ``make signoff`` at 47465a9 (run
record Slot count), whose figures are the same.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff``, one folder for each
level, with ``manifest.txt`` beside them. The manifest names the commit, the
sign-off run of each level with its verdict, and the sha256, source and
origin of every view. The target fails, and leaves no folder, when a view is
missing, when a level's last whole sign-off run read another GDS, DEF,
constraint or RTL file than the build holds now, when an IR map is older
than its run, or when a delivered SDC fails its check. The top's GDS and DEF
therefore always come with the SPEF that was extracted from them.

==============================  =========  ===================================================
File                            Level      Contents
==============================  =========  ===================================================
``tss_slice.lef``               slice      abstract for placing the slice
``tss_slice_SS.lib``,           slice      timing models at SS (0.63 V, 100 C), TT and FF
``_TT.lib``, ``_FF.lib``
``LEVEL.gds``                   both       final layout, the top's with the slice's in it
``LEVEL.def``                   both       final layout, routed and filled
``LEVEL.v``                     both       final netlist with scan, including tap, fill and
                                           decap cells
``LEVEL_SS.spef``,              both       parasitics that sign-off extracted from the final
``LEVEL_FF.spef``                          layout, for the slow and the fast corner
``constraints/LEVEL.MODE.``     both       SDC of every mode for the slow and the fast corner,
``CORNER.sdc``                             each in one file (see `Delivered constraints`_)
``tss_top.upf``                 top        power intent
``LEVEL_pin_order.csv``         both       pin order of every edge, in the transport
                                           engine's byte order
``ir/LEVEL_RAIL.png``           both       static drop of each supply net
``LEVEL_spares.csv``            both       spare cells: instance, cell, place, orientation,
                                           and whether a change has used it
==============================  =========  ===================================================

ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
same extraction.

Delivered constraints
---------------------

The project's port constraints find the reference of the port budgets with a
procedure of the sign-off command, which a chip flow does not have (see
`Clocks and port budgets`_). ``make handoff`` therefore delivers constraints
that ``handoff/sdc.py`` writes from the project's own. There is one file for
each mode at SS and at FF, with every file that the mode sources put in
place of its ``source`` line and with a comment at the top that names the
project's file and the netlist and parasitics that it was written from. The
reference is a ``-reference_pin`` on the clock pin of the register whose
clock arrives nearest the mean over the level's registers at that corner,
measured on the final netlist and parasitics. That is the register that
sign-off chose at that corner, so the delivered files give sign-off's slack.
The files also set ``set_propagated_clock [all_clocks]``, because the
reference needs the built tree. Load the file of the corner that a view
times, since the register differs between SS and FF.

=========  ========================  ======  ========================================================  =========
Level      Modes                     Corner  Reference register (clock pin ``CLK``)                    Arrival
=========  ========================  ======  ========================================================  =========
tss_slice  func, shift               SS      ``u_bank0.capture_q[33]$_DFF_P_``                         274.4 ps
tss_slice  func, shift               FF      ``u_combine.g_bank[2].g_entry[1].data_q[15]$_DFF_P_``     166.3 ps
tss_top    func, func_sw_off, mbist  SS      ``u_port3.g_entry[0].beat_data[167]$_DFF_P_``             502.0 ps
tss_top    shift                     SS      ``u_port3.g_entry[0].beat_data[167]$_DFF_P_``             500.5 ps
tss_top    func, func_sw_off, mbist  FF      ``u_scoreboard.g_slot[62].row[9]$_DFF_P_``                297.1 ps
tss_top    shift                     FF      ``u_scoreboard.g_slot[62].row[9]$_DFF_P_``                295.6 ps
=========  ========================  ======  ========================================================  =========

The arrival is midway between the early and the late arrival after the edge
at ``clk`` (``scan_clk`` in shift), and it lies within 0.1 ps of the mean over
the level's 8,507 (slice) or 7,747 (top) registers, macros and clock gates
left out. The top's mean counts its own registers, not the slices'.

A clock latency in place of the reference pin would not time the same. The
latency differs between the corners, and one figure cannot stand for both
the early and the late arrival that the derates give the registers, while a
reference pin takes both from the tree at every corner.

``make check-handoff-sdc`` reads every delivered file with the final netlist,
the parasitics and the libraries of its corner (the slice's timing views for
the top) in an ``openroad`` session, which holds none of the
sign-off command's procedures and refuses any file outside the delivery. It
fails on an unknown command, on any error or warning while the constraints
are read, on an ideal clock, on an input or output without a maximum and a
minimum delay (clocks and ports held by case analysis aside) and on any
finding of ``check_setup``, unconstrained endpoints included. Its failing
case, ``make check-handoff-sdc-negative``, reads the project's own files in
the same way and must fail on the sign-off command's SDC file and on
``at_mean_arrival`` in every mode. The figures are in the run record Hand-off constraints without
the sign-off command.

Note that in OpenSTA the kit's register libraries lose the rising clock
behind every clock gate while ``scan_en`` is held at 1, because of the
condition ``(ENA) + (!ENA * SE)`` on the gates' falling ``CLK`` to ``GCLK``
arc. Sign-off, and the check with it, time with copies of those libraries
that drop the condition. With the kit's copies only 715 of the slice's 8,507
registers kept a rising ``scan_clk`` in shift mode at SS.

Outline and pins
----------------

=========  ===================  ============  ===========  ==============================
Level      Die (um)             Signal pins   Pin edge     Layers
=========  ===================  ============  ===========  ==============================
tss_slice  123.12 x 248.40      617           south        M5 and M3, alternating
tss_top    520.56 x 311.04      2,292         south        M5 and M3, alternating
=========  ===================  ============  ===========  ==============================

Signal routes of the top run on M2 to M7 under its M8 and M9 grid, and
those of the slice on M2 to M6. Both reach the cells' M1 pins through V1
only, because a router shape on M1 at a pin breaks the kit's V0.M1.AUX.3. The
slice's supply pins are on M7. The slices are placed unrotated (N) with their lower left corners at
y = 60.48 um and x = 1.728, 133.056, 263.952 and 395.280 um for ``u_slice0``
to ``u_slice3``. The top's pins lie in groups along the south edge, from west
to east:

=================================  ==========================================
Group                              Place on the south edge
=================================  ==========================================
``frag0``, ``rdo0``                under ``u_slice0``
``frag1``, ``rdo1``                under ``u_slice1``, up to the middle group
``db_*``, then control and test    the middle of the edge, from 244.3 to
(``clk``, resets, ``pwr_iso_en``,  276.3 um
``mbist_*``, scan)
``frag2``, ``rdo2``                under ``u_slice2``, from the middle group
``frag3``, ``rdo3``                under ``u_slice3``
=================================  ==========================================

Pin order
---------

The pin order is recorded at RTL freeze in ``flow/pin_order/tss_slice.csv``
and ``flow/pin_order/tss_top.csv``, and the hand-off carries a copy of each.
A row gives the pin's place in the order along the edge (``order``, 0 at the
west end), its name, its group and its direction. Neighbouring rows are
neighbouring pins, which alternate between M5 and M3. The placement script reads these files, and ``make check-pin-order``
fails when they no longer follow the port tables of the Interface document.
The exact pin shapes are in the DEF and the LEF.

Every wide bus runs from bit 0 in the west to its top bit in the east. Byte
``i`` of a 256-bit word (bits ``8*i`` to ``8*i+7``) therefore takes eight
neighbouring places, with byte 0 westmost, which is the transport engine's
byte order. In a ``fragN`` group the data bus comes first and is followed by
``valid``, ``ready`` and ``last``. In an ``rdoN`` group ``valid``, ``ready``,
``last``, ``slot``, ``bytes`` and ``abort`` come first and are followed by the
data bus, so the handshake pins of the two streams of a slice stand next to
each other. The slice's edge has the same order with its ``frag`` group in the
west, its ``cmd``, ``upd``, ``done``, scan, ``clk`` and ``rst_n`` pins in the
middle and its ``rdo`` group in the east.

Clocks and port budgets
-----------------------

``clk`` is the core clock pin, on M5 at x = 258.156 um of the south edge, and
``scan_clk`` the 100 MHz scan shift clock, on M3 at x = 260.289 um. The clock
tree spans both levels. A chip clock tree must balance the block's clock pin
against the insertion delays below, which the flat clock tree check measured
over both levels (``make check-clock-tree``, latency midway between the early
and late arrival).

=======  ==============================  ===============================  ==========
Corner   All 41,873 registers (ps)       Top registers (ps)               Skew (ps)
=======  ==============================  ===============================  ==========
SS       493.5 to 556.1, mean 521.9      494.9 to 556.1, mean 529.3       62.6
FF       290.1 to 339.9, mean 317.9      290.1 to 333.4, mean 314.0       49.9
=======  ==============================  ===============================  ==========

These are the 937.5 MHz grade's figures (top GDS 6237385696e4); the 1.0 GHz
grade's are in `Speed grades`_.

The port budgets count from the core clock edge as it arrives at the block's
registers, at the mean over every register, the slices' included (522 ps at
SS and 318 ps at FF after the edge at ``clk``), and not from the edge at the
pin. The top's clock tree stage balances the slices' registers against the
top's, and the top's own sign-off takes the mean over the top's registers
alone. The slices' means stand 5.1 to 11.5 ps before the top's at SS and 1.6
to 8.3 ps after it at FF. The top's flow repairs every port path against both
means (the later one for outputs' hold and inputs' setup, the earlier one for
outputs' setup and inputs' hold), and the flat timing of the block passes
with 4.3 ps of hold at FF (see `What the views leave out`_).
An input figure is the
arrival after that edge, and an output figure the external delay before the
next one. The minimum delay is 0 on every port. Inputs are driven by
``BUFx4_ASAP7_75t_R``, and outputs see 5 fF (10 fF on the doorbell).

================================================  ============================  ========  ========
Ports                                             Modes                         Input     Output
================================================  ============================  ========  ========
``fragN_valid``, ``fragN_data``, ``fragN_last``   func, func_sw_off, mbist      480 ps
``fragN_ready``                                   func, func_sw_off, mbist                535 ps
``rdoN_ready``                                    func, func_sw_off, mbist      480 ps
other ``rdoN`` ports                              func, func_sw_off, mbist                535 ps
``db_ready``                                      func, func_sw_off, mbist      585 ps
``db_valid``, ``db_data``                         func, func_sw_off, mbist                585 ps
``pwr_iso_en``, ``mbist_en``, ``scan_in``         func, func_sw_off, mbist      430 ps
``mbist_done``, ``mbist_fail``                    func, func_sw_off, mbist                535 ps
every port but the clocks and resets              shift (on ``scan_clk``)       4000 ps   4000 ps
================================================  ============================  ========  ========

``rst_n`` and ``sw_rst_n`` are asynchronous and enter three-stage
synchronizers. Their path to the first stage is bounded to 1000 ps, and hold
is not checked. ``pwr_iso_en`` is synchronous to ``clk`` and must come from a
register of the core clock domain. In ``func_sw_off`` it is held at 1, in
``mbist`` ``mbist_en`` is held at 1, and in ``shift`` ``test_mode`` and
``scan_en`` are held at 1. ``test_mode`` must change only while both clocks
are stopped.

Speed grades
------------

The block comes in two grades with the same RTL, outline, pins, pin order,
bump lattice, M8 and M9 grid, the slice's M7 straps and power intent, so that
either drops into the same place in the chip's floorplan. Sign-off's
``frozen`` check of each 1.0 GHz level holds its outline, pins, pin order and
supply layers above the signal routing to the 937.5 MHz grade's layouts. The
layouts below those layers, the netlists and the timing views differ. The
1.0 GHz figures come from ``make signoff-g1000`` at 19c4d39 (run record Clock
balance of the 1.0 GHz top), whose slice GDS is 2d793a3a35c5 and top GDS
d10c4ec3f33b. Its slices' registers come 22.0 ps before the top's at SS
(means 459.5 to 478.2 ps against 492.7 ps) and 12.8 ps after them at FF
(291.0 to 299.0 ps against 282.6 ps), and its flat timing passes with
4.4 ps of hold at FF.

==================================  ========================  ========================
                                    937.5 MHz                 1.0 GHz
==================================  ========================  ========================
``core_clk`` period                 1066.67 ps                1000 ps
``fragN_*`` and ``rdoN_ready`` in   480 ps                    450 ps
``fragN_ready`` and ``rdoN_*`` out  535 ps                    502 ps
doorbells                           585 ps                    585 ps
other inputs and outputs            430 ps and 535 ps         430 ps and 535 ps
register clock arrival, SS / FF     521.9 / 317.9 ps          474.8 / 293.0 ps
top power at the workload           317.8 mW                  330.1 mW
hand-off                            ``make handoff``          ``make GRADE=g1000
                                                              handoff``
==================================  ========================  ========================

Only the transport engine's budgets assume a faster neighbour: at 1.0 GHz
the transport engine runs on the core clock and is retimed with it, so its
ports keep 0.9375 of the 937.5 MHz figures. The doorbells travel the same
wires, and the isolation enable, BIST and scan ports come from controllers
that do not change, so their budgets stay absolute. The 1.0 GHz figures
therefore hold only beside a transport engine that is retimed to the faster
clock, and leave it 30 ps less on each fragment input and 33 ps less on each
read-out output than the 937.5 MHz grade does. The scan budgets are 40% of the 10 ns shift period in both
grades.

Supplies
--------

=========  ===========================================  ==============================
Supply     Feeds                                        Bumps on M9 (50 um per rail)
=========  ===========================================  ==============================
VDD        spine, ``u_slice0``, ``u_slice1``, the       36
           descriptor macros
VDD_SW     ``u_slice2``, ``u_slice3``                   30
VSS        everything                                   70
=========  ===========================================  ==============================

Both supplies are at 0.70 V, and no level shifter is needed. The VDD_SW
region is the box over slices 2 and 3, from (263.952, 60.48) to
(518.400, 308.88) um, and the spine below them stays on VDD. M8 and M9 carry
straps of 2.0 um, the kit's widest, at a pitch of 6.2 um for each pair over
the whole die, VDD and VSS outside the region and VDD_SW and VSS inside it.
The two grounds are joined on M9 across the region's edge. Each slice takes
its supply from its M7 supply pins through the M8 straps over it. The grid
draws no M8 above its last full strap, in the 1.38 um below the die's north
edge, and over the region that band holds only the ground joints on M9.

The bumps stand on a lattice centred on the VDD_SW region. The supplies lie
in rows at y = 34.68 + 50k um and columns at x = 16.2 + 50k um, and the
grounds half a pitch off in both directions, at y = 9.68 + 50k um and
x = 41.2 + 50k um. Each bump feeds the nearest M9 strap of its net, where
sign-off's analysis places it. The supply bumps inside the VDD_SW region
carry VDD_SW (six columns, on the straps at x = 272.3 to 514.1 um, and five
rows, y = 84.68 to 284.68 um). The row at y = 34.68 um lies over the spine and
carries VDD along the whole edge. The bump list stands under ``[power]`` in
the top's sign-off configuration.

The static drop is judged at 1.25 times peak power, against 3% for each rail,
which the Specification shares as 0.4% inside the slice and 2.0% at the top
at peak. Peak power is the sign-off workload with all four slices at line
rate and full read-out, 318.5 mW in all, with 5 mW for each staging macro and
3 mW for each descriptor macro. Both macro figures are estimates.

==================================================  ===============================  ===================
Analysis                                            Static drop at peak              Check
==================================================  ===============================  ===================
slice, from its M7 pins to its cells                0.203% VDD, 0.187% VSS           sign-off ``ir``
top, each slice's power on one node tied to its     1.54% VDD, 0.26% VDD_SW,         sign-off ``ir``
M7 straps, and the top's own cells                  1.81% VSS
top, each slice drawing its current over its M7     1.29% VDD, 0.47% VDD_SW,         ``make check-ir-top``
straps, and the top's own cells                     1.15% VSS
both levels at 1.25 times peak                      1.86% VDD, 0.84% VDD_SW,         ``make check-ir-top``
                                                    1.68% VSS (limit 3%)
==================================================  ===============================  ===================

Every milliamp of a slice passes through its M7 straps, which are 0.544 um
wide at a pitch of 1.28 um and cover 85% of the layer over the slice. The
slice's abstract obstructs M5 to M7 over its whole outline, so nothing of the
top may be routed there. Sign-off's ir check puts each hardened slice's whole
current on one node tied to the middle of its straps, and
``make check-ir-top`` feeds each slice where its own grid takes the current.
Both meet the top's limit of 2.0% on every rail. The hand-off's top maps
(``ir/tss_top_*.png``) come from the second analysis, and the slice maps from
the slice's own sign-off run.

Switching slices 2 and 3
------------------------

Slices 2 and 3 are held in reset while ``pwr_iso_en`` is high or ``sw_rst_n``
is low, and for 16 core clock cycles after both have ended, counted as the
Interface document gives it (section Resets). Their outputs are
clamped low at the top while ``pwr_iso_en`` is high. Slices 0 and 1 keep
staging and releasing throughout. ``rst_n`` resets the whole block and must
stay high while slices 2 and 3 are switched.

=====  ==========================================  =================================================
Step   Action                                      Rule
=====  ==========================================  =================================================
1      transport engine stops posting tiles        from step 2 until step 7 (Interface document,
       homed on slices 2 and 3 and sending them    section Isolation and the switched slices)
       fragments
2      raise ``pwr_iso_en``                        synchronous to ``clk``, for at least 4 cycles,
                                                   while no header is offered and not yet
                                                   taken on ``frag2`` and ``frag3``
3      board regulator turns VDD_SW off            at least 4 cycles after step 2
4      board regulator turns VDD_SW on             any time later, ``pwr_iso_en`` still high
5      lower ``pwr_iso_en``                        at least 4 cycles after VDD_SW is stable
6      slices 2 and 3 leave reset                  at the edge that the Interface document gives
                                                   (section Resets): E+18, where E is the first
                                                   edge that samples ``pwr_iso_en`` low; where
                                                   ``sw_rst_n`` also ends the hold, the later of
                                                   that edge and the one its rise gives
7      first transfer on ``frag2`` and ``frag3``   from edge E+21, and tiles homed on slices 2 and
                                                   3 are posted again from edge E+17, each the
                                                   later of that edge and the one the rise of
                                                   ``sw_rst_n`` gives where that pin is used too
=====  ==========================================  =================================================

``sw_rst_n`` is not needed for a power cycle. Where it is used, its low time
is at least 16 cycles, it falls only while no header is offered and not yet
taken on ``frag2`` and ``frag3``, and the edges after its rise are those of
the Interface document's section Resets (posts homed on slices 2 and 3 again
from E+20, transfers on ``frag2`` and ``frag3`` from E+23 or one cycle later,
E counted from the first edge after its rise). Where ``pwr_iso_en`` also ends
the hold, each of these comes at the later of the two pins' edges, as that
section gives. ``rst_n`` is at least 16 cycles long
with ``clk`` running. A product that never powers VDD_SW holds ``pwr_iso_en``
high from power up. Cycles are core clock cycles (1.067 ns). The gate-level
VDD_SW-off run (``make check-sw-off``) keeps exactly these 4-cycle margins
and found no unknown top output, with 599 and 599 beats taken at ``frag0``
and ``frag1`` in the 600 cycles with VDD_SW off (final netlists,
top sha256 83f8e4fc12f5).

Memory BIST and scan
--------------------

The memory BIST is started with ``mbist_en`` after a reset and reports on
``mbist_done`` and ``mbist_fail``. Its start, skip and stall rules, the
backgrounds and the result bits are given in the Interface document, section
Memory BIST. A slice that is isolated when BIST starts is skipped and reports
a pass, and a reset must follow every BIST run.

Scan shift runs on ``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en``
high. ``u_clock_mux`` then drives every register of both levels from
``scan_clk``, and ``clk`` must be stopped.

=========  ======  ============================  =====================================
Chains     Count   Ports                         Length (flops)
=========  ======  ============================  =====================================
slice s    8       ``scan_in[8*s+c]``,           1,063 to 1,064
                   ``scan_out[8*s+c]``
top        8       ``scan_in[39:32]``,           975 to 976
                   ``scan_out[39:32]``
=========  ======  ============================  =====================================

Chain ``8*s+c`` is chain ``c`` of slice ``s``, and the same patterns serve
all four slices. The longest chain shifts in 10.64 us. Lengths are those that
the gate-level scan check traced and shifted on the final netlists
(``make check-scan-shift``, 41,833 flops on 40 chains). The
spare flops are on no chain, with every input tied off. The scan outputs of slices 2 and 3
pass their clamps, so chains 16 to 31 need VDD_SW on and ``pwr_iso_en`` low.

Metal-only ECOs
---------------

Both levels carry spare cells in groups of 13 on a grid of about 35 um (the
Specification, section Spare cells), and the spare list of each level says
which spares are free. Every spare of the current layouts is free, since
both levels are laid out from the RTL as it stands.

Releases 1.2 and 1.3 delivered a top that was a routed base with one
metal-only ECO (the reset value of ``QUEUE_ENABLE``). Its make rules are kept
in ``flow/eco.mk`` with the scripts ``flow/eco_patch.py``, ``flow/eco.tcl``
and ``flow/compare_masks.py``, outside the build. They run at commit
e84e7e2, whose Makefile holds the same rules:

1. ``make synth-eco`` synthesizes the changed RTL, and ``make eco-patch``
   takes the next-state logic of the registers in ``ECO_REGISTERS`` from it
   and from the routed top. It proves each patched input equal to the new
   logic over every input combination, maps the gates onto the nearest free
   spares and writes the change list.
2. ``make eco-tss_top`` reads the routed database, cuts the used spares' tie
   connections, wires them as the list says, routes the touched nets again
   and streams the GDS. It fails when a cell was added, removed, moved or
   resized. ``make eco-masks`` lists the GDS layers that changed.
3. Sign-off of the top reads the ECO'd layout, with ``files.synth`` the new
   synthesis and a ``[frozen]`` section whose start is the routed base.

A later ECO on the current layouts takes the same steps, with the base's
RTL kept as it was laid out. The router also reroutes a few neighbouring
nets beside the touched ones, on M2 to M7, so any mask from M2 to M7 and V1
to V6 can change. M8, M9, V7 and V8 hold only the supply grid and stay
unchanged.

What the views leave out
------------------------

- The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a typical
  Liberty view only, with a clock to output of 218 ps that sign-off derates by
  10%. Timing and power that rest on them, in the slice's Liberty views too,
  are estimates.
- The macros have no layout. Their cells in the GDS are empty, and DRC and LVS
  see them as black boxes with their LEF pins.
- The kit's DRC deck ran on a sample of windows, all clean: on each level the
  default draw and a second one (``make drc-seed-LEVEL``), 2 x 65 of the
  slice's 325 windows and 2 x 340 of the top's 1,696. The other windows were
  not checked.
- The IR drop rests on estimated macro power, and sign-off's own figure for
  the top models each slice as one node (see `Supplies`_).
- Sign-off of the top reads each slice through its Liberty view. Flat timing
  of the top with the slices' netlists and parasitics (``make
  check-flat-timing``) meets setup and hold in every mode, with the port
  budgets counted from the mean over every register: setup +18.2 ps at SS,
  hold +4.3 ps at FF, against +14.9 and +14.3 ps at the top's sign-off.
