Slice: clock tree, routing and final layout
===========================================

The slice was taken from placement to a routed, filled layout and a merged
GDS with ``make final-tss_slice`` at f0b794a, in a clean checkout on 8
threads. Placement is unchanged from run 7. The stages after it time the
slow (SS) and fast (FF) corner in one session, with the memory's typical view
in both.

=========  ==========  ============================================
Stage      Time (s)    Result
=========  ==========  ============================================
cts        15          ``4_cts.odb``, ``4_cts.sdc``
route      111         ``5_route.odb``, ``5_route.def``
final      57          ``final.def``, ``final.v``, ``final.gds``
=========  ==========  ============================================

Clock tree
----------

The memories' clock pins are taken off the net before the tree is built and
each is given a ``BUFx4`` at its pin afterwards. Most registers sit behind
clock gates, and the ungated leaves end in the south strip, 40 to 150 um from
the memory pins. Hung as a sibling of the nearest ungated leaf buffer, the
memories came 358 ps late against a register mean of 288 ps, and the hold
padding at their inputs then cost setup on the combiner's write data:

.. code-block:: text

   Startpoint: u_combine.g_bank[2].present_q[0]$_DFFE_PP_
   Endpoint: u_bank2.u_sram_hi.u_macro
     ...  7 hold buffers, 170 ps, before wd_in[74]
                             -73.9   slack (VIOLATED)

That route stopped before detailed routing, at the stage's setup floor of
10 ps. Each memory buffer now climbs the tree while its pin comes nearer the
registers' mean latency, which puts the memories at 250 to 329 ps:

.. code-block:: text

   mean register clock latency 288.1 ps
   u_bank0.u_sram_lo.u_macro clock from clknet_leaf_2_clk, 293.3 ps
   u_bank2.u_sram_hi.u_macro clock from clknet_0_clk, 249.9 ps

The tree uses LVT buffers with its clock wires estimated on M5. It spans
211.8 to 309.1 ps at the registers. Skew is bounded at 48 ps, but the builder
leaves the gated branches later than the free ones:

.. code-block:: text

   [INFO CTS-0901]  Latency 211.8 - 309.1 ps, skew 97.3 ps, largest slew at a register 123.7 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 167.8 ps before its last register.

The SDC is read again behind the tree with ``::clock_tree_built`` set, so the
port budgets count from the mean register arrival. Repair then aims at 10 ps
of setup and 10 ps of hold at both corners, with hold buffers allowed up to
50% of the cells. The default of 20% stopped hold repair at -84.5 ps. 13,388
hold buffers were added. Their last stages feed 4,420 scan inputs, 2,510 data
pins, 476 memory pins and 908 gate inputs, so most of them pad the shift
paths between flops on different gate branches.

Placement's repair had rebuilt 31 input cones into gates at the pins, and
sign-off's port check wants a buffer at each switching port. The stage puts a
``BUFx4`` behind each of those inputs and leaves ports into registers alone.
A buffer on every input (``buffer_ports -inputs``) cost 90 ps of setup on the
fragment inputs, whose budget leaves little room once they are padded for hold.

Routing
-------

The trial route at placement had no overflow, but its tightest gcells, at the
mouths of the memory channels, asked for more than detailed routing can fill:

.. code-block:: text

   [INFO GRT-9011] Tightest area (94.6, 76.4) (96.9, 78.7) um: 118% of what detailed routing
   can fill; 5.5% of the die is above 100%.

M3 carried most of that demand (34% of its tracks, against 21% or less on the
other layers). M2 and M3 therefore keep a quarter of their tracks back and M4
to M6 0.15. The tightest area fell to 112% and the share of the die above 100%
to 0.9%. The edges over the adjusted capacity all have free tracks:

.. code-block:: text

   [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

Repair on the global routes added 3,358 hold buffers. The kit has no antenna
rules or diodes, and the antenna check found nothing. Detailed routing on M1
to M6 took 91 s and ended clean. The database was written before extraction.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9905] check_wiring: 0 faults.

Final layout
------------

Fill cells of all three thresholds are placed in every row. KLayout reads the
final DEF with the technology and cell LEFs and merges the kit's cell GDS.
The kit ships no layout of ``fakeram_256x128``, so the merge leaves it an
empty cell of that name, which the layout checks take as a black box.

Figures
-------

Timing is the flow's own, on estimated wires up to global routing and on
extracted wires after detailed routing. Skew and latency are those of
``report_clock_skew`` and ``report_clock_latency`` at SS, clock gate pins
included.

=====================  ========  =========  ========  ========  =============  =========  =====  ==========
Point                  WNS (ps)  TNS (ps)   Hold SS   Hold FF   Latency (ps)   Overflow   DRC    Area (um2)
=====================  ========  =========  ========  ========  =============  =========  =====  ==========
placement (run 7)      +205.5    0          -7.3      -9.5      ideal          0          n/a    4,823
tree, before repair    +150.3    0          -82.9     -75.9     224 to 357     n/a        n/a    n/a
clock tree stage       +44.0     0          +13.0     +9.4      225 to 359     n/a        n/a    6,022
global route           -6.0      -6.0       -3.9      -32.5     n/a            0          n/a    n/a
global route, repair   +8.6      0          +10.6     +10.0     n/a            0          n/a    6,343
detailed route         -1.3      -1.3       +9.0      +6.1      220 to 360     0          0      6,343
=====================  ========  =========  ========  ========  =============  =========  =====  ==========

The routed slice has 43,902 standard cells (26,512 placed), of which 18,907
are buffers, and a utilization of 58.3%.

Sign-off
--------

``signoff run signoff/tss_slice.toml --only slack,electrical`` on the final
DEF failed on setup:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.044267 ns (at least 0), frag_data[203] to u_ingress.pin_data_q[203]$_DFF_P_/D;
        235 of 18204 endpoints miss, by 5.767 ns in all
   figures: period_ns=1.0667 setup_slack_ns=-0.044267 hold_slack_ns=0.006151

Electrical passed once the input buffers were in. Before them it failed
``port_buffers`` on 16 inputs, among them ``cmd_bytes[10]``.

Open
----

- Setup from the fragment inputs to ``u_ingress.pin_data_q`` misses by 44 ps
  at sign-off, where the flow read -1.3 ps. These registers hang behind
  ``u_ingress.u_pin_gate`` about 80 ps after the mean arrival, so the inputs'
  hold at 0 ps needs padding that the 740 ps setup budget cannot carry. The
  gated branch must come earlier, or the registers' clock nearer the mean.
- The tree leaves the gated branches up to 100 ps after the free ones. The
  18,000 hold buffers, and half of the area growth from placement, follow from
  that skew.
- Sign-off's clocks, routing, drc and lvs checks were not run on this layout.
- ``fakeram_256x128`` has no GDS, and its layout is not checked.
