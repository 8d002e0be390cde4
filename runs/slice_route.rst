Slice: clock tree, routing and final layout
===========================================

The slice was taken from placement to a routed, filled layout and a merged
GDS with ``make final-tss_slice`` at b8f891e, in a clean checkout on 8
threads. Placement is unchanged from run 7. The stages after it time the
slow (SS) and fast (FF) corner in one session, with the memory's typical view
in both. Sign-off's slack and electrical checks pass on the result.

=========  ==========  ============================================
Stage      Time (s)    Result
=========  ==========  ============================================
cts        14          ``4_cts.odb``, ``4_cts.sdc``
route      77          ``5_route.odb``, ``5_route.def``
final      57          ``final.def``, ``final.v``, ``final.gds``
=========  ==========  ============================================

Clock tree
----------

The memories' clock pins are taken off the net before the tree is built, and
each is given a ``BUFx4`` at its pin afterwards. Most registers sit behind
clock gates, and the ungated leaves end in the south strip, 40 to 150 um from
the memory pins. Hung as a sibling of the nearest ungated leaf buffer, the
memories came 358 ps late against a register mean of 288 ps. The hold
padding at their inputs then cost setup on the combiner's write data, and
that route stopped before detailed routing at the stage's setup floor of
10 ps:

.. code-block:: text

   Startpoint: u_combine.g_bank[2].present_q[0]$_DFFE_PP_
   Endpoint: u_bank2.u_sram_hi.u_macro
     ...  7 hold buffers, 170 ps, before wd_in[74]
                             -73.9   slack (VIOLATED)

Each memory buffer now climbs the tree while its pin comes nearer the
registers' mean latency, which puts the memories at 250 to 329 ps:

.. code-block:: text

   mean register clock latency 288.1 ps
   u_bank0.u_sram_lo.u_macro clock from clknet_leaf_2_clk, 293.3 ps
   u_bank2.u_sram_hi.u_macro clock from clknet_0_clk, 249.9 ps

The tree uses LVT buffers, with its clock wires estimated on M5. Skew is
bounded at 48 ps, but the builder leaves the gated branches later than the
free ones:

.. code-block:: text

   [INFO CTS-0901]  Latency 211.8 - 309.1 ps, skew 97.3 ps, largest slew at a register 123.7 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 167.8 ps before its last register.

The SDC is read again behind the tree with ``::clock_tree_built`` set, so the
port budgets count from the register at the mean arrival. Repair then aims at
10 ps of setup and 10 ps of hold at both corners, with hold buffers allowed up
to 50% of the cells. The default of 20% stopped hold repair at -84.5 ps, and
a hold margin of 15 ps ran past 50%. 13,388 hold buffers were added. Their
last stages feed 4,420 scan inputs, 2,510 data pins, 476 memory pins and 908
gate inputs, so most of them pad the shift paths between flops on different
gate branches.

Placement's repair had rebuilt 31 input cones into gates at the pins, and
sign-off's port check wants a buffer at each switching port. It failed on 16
of them (``cmd_bytes[10]`` among them). The stage now puts a ``BUFx4`` behind
each input that meets a gate and leaves ports into registers alone. A buffer
on every input (``buffer_ports -inputs``) cost 90 ps of setup on the fragment
inputs.

Routing
-------

The trial route at placement had no overflow, but its tightest gcells, at the
mouths of the memory channels, asked for more than detailed routing can fill:

.. code-block:: text

   [INFO GRT-9011] Tightest area (94.6, 76.4) (96.9, 78.7) um: 118% of what detailed routing
   can fill; 5.5% of the die is above 100%.

M3 carried most of that demand (34% of its tracks, against 21% or less on the
other layers). M2 and M3 therefore keep a quarter of their tracks back, and M4
to M6 0.15. The tightest area fell to 110%, and the share of the die above
100% to 0.9%. The edges over the adjusted capacity all have free tracks:

.. code-block:: text

   [INFO GRT-9010] 35 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.

Electrical and timing repair on the global routes follows, with a hold margin
of 15 ps, and the touched nets are routed again. The kit has no antenna rules
or diodes, and the antenna check found nothing. Detailed routing on M1 to M6
took 57 s and ended clean. The database is written before extraction.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9905] check_wiring: 0 faults.

Two faults showed only at sign-off. With the constraints read before any wire
was estimated, the port reference fell on a register 65 ps before the mean,
and the fragment inputs got hold padding that their 740 ps budget could not
carry (setup -44.3 ps at SS on ``frag_data[203]``, where the flow read
-1.3 ps). The constraints are now read after the wires are estimated, and
again after extraction for the routed report. The next run passed setup but
missed hold at FF by 3.9 ps on ``u_bank3.addr_q[4]`` to a memory address pin,
where detailed routing had taken 9 ps from the global routes' estimate, and
left one input over the 320 ps slew limit (``remap2273/A2``, 348 ps). The
repair on the global routes gained ``repair_design`` and the 15 ps hold
margin.

Final layout
------------

Fill cells of all three thresholds are placed in every row. KLayout reads the
final DEF with the technology and cell LEFs and merges the kit's cell GDS.
The kit ships no layout of ``fakeram_256x128``, so the merge leaves it an
empty cell of that name, which the layout checks take as a black box.

Figures
-------

Timing is the flow's own, on estimated wires up to global routing and on
extracted wires after detailed routing. Latency is the range of register clock
arrivals at SS from ``report_clock_latency``.

=====================  ========  =========  ========  ========  =============  =========  =====  ==========
Point                  WNS (ps)  TNS (ps)   Hold SS   Hold FF   Latency (ps)   Overflow   DRC    Area (um2)
=====================  ========  =========  ========  ========  =============  =========  =====  ==========
placement (run 7)      +205.5    0          -7.3      -9.5      ideal          0          n/a    4,823
tree, before repair    +150.3    0          -82.9     -75.9     224 to 357     n/a        n/a    n/a
clock tree stage       +44.0     0          +13.0     +9.4      225 to 359     n/a        n/a    6,022
global route           -14.7     -14.7      -6.1      -27.3     n/a            0          n/a    n/a
global route, repair   +31.4     0          +18.1     +15.0     n/a            0          n/a    n/a
detailed route         +51.9     0          +5.6      +4.9      220 to 345     0          0      6,578
=====================  ========  =========  ========  ========  =============  =========  =====  ==========

The routed slice has 47,162 standard cells (26,512 placed), of which 22,168
are buffers, and a utilization of 59.1%. Repair on the global routes added
7,973 of the hold buffers.

Sign-off
--------

``signoff run signoff/tss_slice.toml --only slack,electrical`` on the final
DEF:

.. code-block:: text

   PASS  electrical   11 of 11 items passed, 106 s
   PASS  slack        30 of 30 items passed, 106 s
   figures: period_ns=1.0667 setup_slack_ns=0.051268 hold_slack_ns=0.003975

Open
----

- The tree leaves the gated branches up to 100 ps after the free ones. The
  21,000 hold buffers, and most of the area growth from placement, follow from
  that skew, and hold at sign-off is 4 ps.
- Sign-off's clocks, routing, drc and lvs checks and the rest of its run were
  not made on this layout.
- ``fakeram_256x128`` has no GDS, and its layout is not checked.
