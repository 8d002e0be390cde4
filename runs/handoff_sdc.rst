Hand-off constraints without the sign-off command
=================================================

The port constraints of both levels take the reference of the port budgets
from ``at_mean_arrival``, a procedure that they source from the sign-off
command's installation. A chip team's STA session has neither the file nor
the procedure, and the integration notes asked the team to edit that line by
hand. ``make handoff`` now delivers constraints that ``handoff/sdc.py`` writes
from the project's own, and ``make check-handoff-sdc`` reads them in a plain
session of the open router's timer.

The project's SDC in a plain session
------------------------------------

``make check-handoff-sdc-negative`` reads the project's constraints of every
mode at SS in the check's session, with the project's root as the delivery.
Every mode fails, first on the sign-off SDC file and then on the procedure, after which
the port file stops and leaves the ports without delays:

.. code-block:: text

   tss_slice func SS: FAIL setup +135.195 ps, hold +40.233 ps
     source outside the delivery: /opt/signoff/sdc.tcl
     unknown command at_mean_arrival
     clock core_clk is ideal
     and 1803 more
   tss_top shift SS: FAIL setup +881.129 ps, hold +40.272 ps
     source outside the delivery: /opt/signoff/sdc.tcl
     unknown command at_mean_arrival
     constraint message: Error: tss_top.shift.sdc, 23 can't read "scan_reference": no such variable
     ...
   handoff sdc: FAIL, 6 of 6 sessions
   handoff sdc negative: PASS, every mode of the project's SDC fails on the sign-off SDC file and at_mean_arrival

The other faults are ports without delays (301 inputs and 314 outputs of the
slice, 1,078 and 1,165 of the top in ``func``) and the matching
``check_setup`` findings. The target passes only when every mode names both
expected reasons and no session ended early.

Choice of reference
-------------------

Sign-off times each corner in a session of its own, so ``at_mean_arrival``
names the register nearest the mean of that corner, and the register differs
between SS and FF on both levels. A register's early and late arrivals are
not spread alike either. A single slice register for both corners, the one
nearest both means at once (0.17 ps from the SS mean and 0.37 ps from the FF
mean), arrived late 296.0 ps after the edge at SS where sign-off's register
arrived at 289.3 ps, so the ``func`` SS slack came out at +51.0 ps setup and
+26.1 ps hold against sign-off's +57.8 and +32.5 ps. The register whose four
arrivals come nearest those of sign-off's two registers was still 3.1 ps off.
That trial was run at SS only.

Each delivered file therefore serves one mode at one corner and names the
register nearest the mean at that corner, measured on the final netlist and
parasitics with the mode's case analysis, as sign-off does. Clock latency
figures were not used. A latency holds one number for both the early and the
late arrival, and SDC gives no figure per corner, while a reference pin takes
the early arrival for hold and the late one for setup from the tree at every
corner.

The measured references are the registers that sign-off's timing runs
recorded, at every mode and corner of both levels (slice
``u_combine.g_bank[3].g_entry[2].data_q[235]$_DFF_P_`` at SS and
``u_combine.g_written[0].word_q[31]$_SDFF_PP0_`` at FF, top
``u_scoreboard.g_slot[30].row[8]$_DFF_P_`` and
``u_scoreboard.g_slot[31].length[5]$_DFF_P_``), each within 0.003 ps of its
mean.

Register libraries
------------------

Sign-off times with its own copies of the kit's register libraries, which
drop the condition ``(ENA) + (!ENA * SE)`` from the clock gates' falling
``CLK`` to ``GCLK`` arc. With the kit's copies and ``scan_en`` held at 1, the
timer lost the rising clock behind every clock gate: in the slice's shift
mode at SS only 715 of the 8,507 registers kept a rising ``scan_clk``, and
the reference came out on another register (``u_readout.queue_beats_q[0][2]``,
1.9 ps from a mean over those 715). The sessions of both targets therefore
read the run's copies where the run holds them. A chip team that times shift
mode in OpenSTA with the kit's libraries meets the same loss, which no SDC
can mend. The top's shift mode was not measured with the kit's copies.

Results
-------

``make check-handoff-sdc`` at ddb5bdb, with ``HANDOFF_LAYOUTS`` and
``HANDOFF_RUNS`` pointing at copies of the hand-off gathered at da5851d
(netlists ``38750c1929c1`` and ``be668e9cd41c``, parasitics ``cc20d330bf3f``
and ``14de3abd5550``, slice views of the same layout) and of the whole
sign-off runs whose ``report.json`` it names (``1827b874928d`` and
``09b80d362a5e``). The layouts are those of 2ac34a3. Every delivered file
loaded without a message, left no port or endpoint unconstrained and gave
sign-off's worst slack to the femtosecond.

=========  ===========  ======  ==============  ==============  =============  =============
Level      Mode         Corner  Setup (ps)      Sign-off setup  Hold (ps)      Sign-off hold
=========  ===========  ======  ==============  ==============  =============  =============
tss_slice  func         SS      +57.750         +57.750         +32.515        +32.515
tss_slice  func         FF      +169.120        +169.120        +9.540         +9.540
tss_slice  shift        SS      +4838.481       +4838.481       +32.515        +32.515
tss_slice  shift        FF      +5123.114       +5123.114       +9.540         +9.540
tss_top    func         SS      +47.454         +47.454         +34.808        +34.808
tss_top    func         FF      +237.344        +237.344        +13.456        +13.456
tss_top    func_sw_off  SS      +47.454         +47.454         +34.808        +34.808
tss_top    func_sw_off  FF      +237.344        +237.344        +13.456        +13.456
tss_top    mbist        SS      +47.454         +47.454         +34.808        +34.808
tss_top    mbist        FF      +237.344        +237.344        +13.456        +13.456
tss_top    shift        SS      +887.175        +887.175        +34.887        +34.887
tss_top    shift        FF      +946.002        +946.002        +13.456        +13.456
=========  ===========  ======  ==============  ==============  =============  =============

.. code-block:: text

   tss_slice func SS: PASS setup +57.750 ps, hold +32.515 ps (sign-off 57.750, 32.515)
   tss_top shift FF: PASS setup +946.002 ps, hold +13.456 ps (sign-off 946.002, 13.456)
   handoff sdc: PASS, 12 sessions

Both targets were repeated from empty results folders at 97aedb3, which only
renames a constant of the generator and words of the messages, with the same
figures and the same faults in the failing case. Writing the files took 89 s for the slice and 266 s for the
top, and the check's 12 sessions took 6 minutes, on 4 threads a session.

Not run
-------

The whole ``make handoff`` was not run, because the build folder of this
worktree held no final layouts of 2ac34a3. The gathering of the delivered
files was run alone, with their stage stamps, and refused a file edited after
its stage. TT has no delivered file, since the hand-off carries parasitics of
SS and FF only. The delivered files were read in OpenSTA alone, not in a
commercial timer, and the single-register trial was not repeated at FF.

Release 1.1 layouts
-------------------

In the clean ``make signoff`` at 504ce8d (the run record Clean sign-off runs,
run d) ``make check-handoff-sdc`` passed again on the new layouts, with
every delivered file equal to sign-off in setup and hold:

=========  =========================  ======  ==========  =========
Level      Modes                      Corner  Setup (ps)  Hold (ps)
=========  =========================  ======  ==========  =========
tss_slice  func                       SS      +67.185     +37.678
tss_slice  func                       FF      +183.771    +9.278
tss_slice  shift                      SS      +4877.552   +37.678
tss_slice  shift                      FF      +5154.408   +9.278
tss_top    func, mbist                SS      +28.586     +33.052
tss_top    func_sw_off                SS      +28.586     +38.604
tss_top    func, func_sw_off, mbist   FF      +249.570    +14.362
tss_top    shift                      SS      +880.242    +33.158
tss_top    shift                      FF      +942.884    +14.362
=========  =========================  ======  ==========  =========
