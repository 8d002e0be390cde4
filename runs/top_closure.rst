Top: clock tree, routing and sign-off
=====================================

Runs 13 and 14 take the top from placement to a routed, filled layout with
the four slices placed from the views of the signed-off slice (run 14 of
``slice_closure``). The flow is the slice's, with routing on M1 to M7 and the
M8 and M9 grid over the whole die. The faults that the first passes showed,
and their fixes, are below in the order they were met.

Clock mux
---------

With ``test_mode`` free in the flow's constraints, the timer took the clock
mux's select for a clock gate, and hold repair aimed at a gating check that
missed by 4.5 ns:

.. code-block:: text

   Endpoint: u_clock_mux.u_mux (rising clock gating-check end-point clocked by scan_clk)
   -4478.6   slack (VIOLATED)

Sign-off's modes hold ``test_mode`` by case analysis, so no such check
exists there. The flow's constraints now disable the inferred gating check
on the mux cell. Synthesis lacks the command and skips it.

Clamps
------

The structural clamp check of ``checks/metrics`` found 170 of the 628
outputs of slices 2 and 3 reaching a buffer on VDD before their clamp
(placement's ``load_slew`` and ``rebuffer`` cells on the 55 um from the
slice pins down to the port strips). Powered down, such a buffer has a
floating input. The clamps now stand in a strip 2.16 um high just below each
switched slice, each clamp below its own pin and fixed there, and repair
leaves their input nets alone. The routed top also gained from it, since the
port strips no longer carried the slices' long output wires:

=================  =============  ============
Point              Before         After
=================  =============  ============
global route, SS   -94.5 ps       -68.5 ps
route, setup SS    -55.1 ps       +6.4 ps
route, hold FF     -35.8 ps       +7.3 ps
=================  =============  ============

The first placement of the clamps left them to the placer within the strip,
up to 22 um from their pins, and two weak slice outputs then broke the slew
limit at sign-off by 3 ps (``u_slice2/scan_out[6]``, 322.9 ps against 320).
Each clamp is now placed below its pin before it is fixed, and the farthest
stands 14.2 um away.

Scan chains
-----------

The gate-level scan check found four of the top's eight chains cut. The
chains' scan-out gates take ``test_mode``, which placement had buffered, and
the re-stitch after the clock tree took the buffered ``test_mode`` input for
the chain's and moved it. The gate's control input is now found through the
buffers on its net, and all 40 chains shift.

Grid
----

The M9 ground straps of the switched domain are joined to the spine's across
the domain's edge. At the top edge the joint passed the die by 0.44 um, and
detailed routing reported 23 faults outside the die. The joint now stays
within both pieces.

Repair on extracted wires
-------------------------

The routed top missed setup by 2.0 ps. The route stage now repairs timing on
extracted wires after detailed routing, three rounds with 5 ps margins at the
top (the slice does not need it). With the clamps placed below their pins,
the route came to +32.3 ps of setup and +9.2 ps of hold, with no router
fault.

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 32.220, total 0.000, hold slack 5.552, pins at or over limits 0.

Output and input buffers
------------------------

The second whole run, on the layout with the clamps below their pins,
passed slack in all four modes, but its port check failed 453 outputs that
leave gates, flops or clamps with no buffer (``db_valid``, ``frag0_ready``,
``rdo0_bytes[1]`` and others). Every output of the top now gets a BUFx4
after the first placement. The third run then failed only ``rst_n``, whose
one load was the first stage of its synchronizer, which the input buffers
of the clock tree stage had left alone as a register. A synchronizer's input
has no port budget, so such inputs now get a buffer too.

Static drop
-----------

The ir check of the second and third runs failed on all three rails:

.. code-block:: text

   fail drop/VDD: 5.8226 % (at most 2), 40.8 mV at u_slice0 (60.944, 185.76)
   fail drop/VDD_SW: 6.2501 % (at most 2), 43.8 mV at u_slice2 (323.168, 185.76)
   fail drop/VSS: 3.5706 % (at most 2), 25 mV at u_slice0 (60.048, 185.76)

Each worst node is a slice's centre. The check's script gives every slice
its whole power (72 mW) as one instance, and the voltage file holds one node
for it, so the slice's 100 mA enters the top's M8 and M9 straps at a single
point. A slice takes its current through its M7 straps over its whole area.
In the same analysis the top's own cells read at most 1.88% on VDD (a
descriptor macro) and 1.00% on VSS, and the slice alone reads 0.235%. The
item is open in ``signoff/pending`` with a reason that starts with
``tool:``, and ``make check-ir-cells`` judges the top's own cells from the
same voltage files in its place. VDD_SW feeds only slices 2 and 3, so it
has no such figure.

Sign-off
--------

Four whole runs were made on the top. The first two were stopped or
superseded as above. The third (157c4af) failed only the port check on
``rst_n``, drc and ir. The fourth, on the layout of e70f52c (run 14), gave:

.. code-block:: text

   OPEN  ir           0 of 3 items passed, 1470 s
   FAIL  drc          3 of 4 items passed, 2334 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (243.87, 32.80) in tss_top
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.037763 hold_slack_ns=0.004178 ...
   SIGNOFF FAIL tss_top (not signed off): 27 passed; failed: drc; open: ir

Slack passed in all four modes at SS and FF (54 items), and so did
electrical, clocks, routing, lvs, equiv, rtl, gatesim, mutants and
coverage. The drc marker lies on ``u_release._3528_``, where the router
reaches a pin with a short M1 wire. A new route of the net with M1 allowed
made the same wire, so the final stage now routes it again from M2 up
(f09c5df). Only ``--only drc,routing,lvs,slack`` was run on that layout,
and all four passed, drc on the same 340 windows:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 404 s
   PASS  routing      6 of 6 items passed, 690 s
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  drc          3 of 3 items passed, 1750 s
   figures: ... setup_slack_ns=0.037763 hold_slack_ns=0.004178
   SIGNOFF PARTIAL tss_top (not signed off): 4 passed

No whole run was made on that layout, so the top has no run in which every
check passed or is open.

IR maps drawn from the fourth run's voltage files are in ``runs/ir``. On
``tss_top_VDD.png`` each slice shows as one node at its centre.

Figures
-------

==========================  ==============  ============================
Figure                      Run 14          Limit
==========================  ==============  ============================
setup, SS (sign-off)        +37.8 ps        0
hold (sign-off)             +4.2 ps         0
standard cells              42,400
SLVT share                  12.23%          35%
channels between slices     7.78 to 8.21    10 um
==========================  ==============  ============================

Hand-off
--------

``make handoff`` gathers the views only from a whole sign-off run that read
the final layout. On this layout (at 269c70b, with an empty stand-in for the
``check-ir-top`` target, which that commit lacks) it refused the top:

.. code-block:: text

   handoff: FAIL tss_top: the sign-off run read another build/tss_top/final.def (run 904a96e3876c, now 055410506433)
   handoff: FAIL tss_top: the sign-off run read another build/tss_top/final.gds (run 032aaa003528, now 8f9ee66e01a6)
   handoff: FAIL tss_top/ir/tss_top_VDD.png: build/checks_metrics/ir_slices/tss_top_VDD.png is missing (make check-ir-top draws it)
   handoff: FAIL, 5 faults, nothing gathered into build/handoff

The fourth run read the layout of e70f52c, before the final stage routed one
net again (f09c5df), so its parasitics are one net behind the final route.
The slice's run matches the slice's final layout, and a gather of the slice
alone wrote its 16 views with the manifest. The target took a minute with its
prerequisites up to date. ``make handoff-negative`` shows the same refusal on
a copy of the slice's run record.

Open
----

- The clock tree check over both levels (41,809 registers, e70f52c) reads
  431 to 517 ps at SS with 86 ps of skew (top registers 460 to 517 ps,
  slices 431 to 485 ps) and 262 to 319 ps at FF. Hold closes with
  hold buffers and is +4.2 ps at sign-off.
- Flat timing of the top with the four slices misses hold on port paths
  into top registers (-17.2 ps at SS), because the flat session's port
  reference falls on a register inside a slice; see ``signoff/pending``.
- The first whole sign-off run, on the layout before the clamp placement,
  stopped by hand after 21 of its checks. It failed ``structure``
  (``rdo0_abort`` and ``rdo1_abort`` constant, since slices 0 and 1 never
  abort a tile, now listed with that reason) and ``electrical`` (the two
  slew misses above), and passed slack in all four modes.
- The drc deck ran on 340 of the top's 1,696 windows, with the default seed
  only.
