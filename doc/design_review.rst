Design Review
=============

The plan and the requirements were reviewed before design work, in two
rounds, by reviewers who took no part in the plan. Each row gives a case that
fails on the plan as it stood, its severity, the fix now in the specification
or the reason for none, and the run that covers it. DR-1 to DR-9 come from
the first round and DR-10 to DR-15 from the second. S-1 and S-4 were not
raised by the reviewers. They are faults in the plan as first written that
model checking of the slot protocol found afterwards, and they keep the
names of the model's counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both descriptor macros are single-port and see a read at release and a
       write at post, which caps the doorbell rate at 564 per 1000 cycles with
       128 slots (596 with 192).
     - serious
     - Home slice, base row and length move to scoreboard flops. Only the
       doorbell word stays in SRAM. A post writes the macro that is not being
       read, with a bit per slot, and one beat carries a whole post.
     - burst run, with slots reused while posts continue
   * - DR-2
     - With the slice's ready registered at the top, a beat is dropped when
       ready falls and taken twice when it rises. Commands are lost the same
       way.
     - serious
     - One cycle of ready latency with a one-beat skid at the slice ingress,
       credits on ``cmd``, and a two-entry read-out buffer with a registered
       ready toward the slice.
     - backpressure run, and the slice run stand-alone under the same rules
   * - DR-3
     - Prefetched head state goes stale. Head and next complete on one edge
       and the queue stops, a post to an empty or one-entry queue is lost in
       a release cycle, and a post after or with the final update never sets
       ready.
     - serious
     - Each update, post and head advance is compared with the heads, the
       next slots and any slot being loaded, and writes through. Posts load
       the head or the next. Post and fragment order is free.
     - ``model/murphi/wakeup.m``, collisions run, workload run with random
       post order
   * - DR-4
     - A 144-byte fragment followed by 128-byte fragments puts every boundary
       row in bank 0, which needs 1.05 accesses per cycle during a read-out
       drain.
     - serious
     - The last partial row is kept in a register and merged there. The
       budget is stated for each bank (0.65 per cycle for this case).
     - workload run with this pattern
   * - DR-5
     - Isolation or ``sw_rst_n`` in mid-traffic stops slices 0 and 1. A head
       homed on slice 2 never completes, released slots of slice 3 are never
       freed, a read-out ends without ``last``, and a held command is taken
       in the first cycle after the reset.
     - serious
     - Ports 2 and 3 are held in reset with no ready and no credits. Their
       unreleased slots are retired with error doorbells, and a cut read-out
       ends with an aborted last beat that frees its slot.
     - isolation and resets runs, and the four-state run of the final
       netlist with VDD_SW off
   * - DR-6
     - BIST hangs in the 400G product. A fragment to slice 2 waits for a
       clamped ready, the read-out waits for an outside ready, and BIST
       updates and completions free slots that were never released.
     - serious
     - BIST muxes drive the fragments, commands and read-out ready of each
       slice. Isolated slices are skipped and results are given per slice.
       The scoreboard ignores updates and completions, and ``rst_n`` follows
       BIST.
     - mbist run with an injected bit error, and BIST on the final netlist
       with VDD_SW on and off
   * - DR-7
     - An update sent after the bank write of a partial last row (read,
       merge, write) puts the doorbell at E10 or E11 against nine cycles.
     - minor
     - The update leaves when the last row enters its write queue (E4), and a
       read-out waits for queued and pending merges to its rows.
     - latency run with partial last rows, and a collisions case that
       releases a tile right after a merge to the same row
   * - DR-8
     - An ingress figure summed over the slices passes with 250 beats per
       slice in 1000 cycles.
     - minor
     - The goal is the slowest slice's rate.
     - workload run
   * - DR-9
     - The locked cell ceilings are twice the estimates, so a slice of 66,000
       cells passes the size bar at 1.5 times the ceiling.
     - serious as raised
     - Not adopted. The ceiling guards against a runaway netlist, and
       synthesis settings alone move the count by half. The placed count is
       measured against the estimate, ``SLOTS`` is set at the first synthesis
       to come nearest 103,000, and a remaining difference corrects the
       specification with its cause.
     - size report in CI from the first synthesis
   * - DR-10
     - Legal traffic oversubscribes a bank. 144-byte tiles sent as bytes 0 to
       15 and 16 to 143, with other tiles between the two parts, miss the
       register copy and need 1.26 accesses per cycle in bank 0.
     - serious
     - A written bit per row lets the first partial write to a row since its
       last read-out skip the merge read (0.97 per cycle).
     - workload run with this pattern
   * - DR-11
     - Byte counts of unposted slots survive a slice reset. Fragments staged
       in slice 3 before ``sw_rst_n`` stay counted after their data is lost,
       and the later post finds the slot ready.
     - serious
     - Ports 2 and 3 record each data fragment header that they pass to the
       slice, and the scoreboard keeps a bit per switched port and slot until
       the slot is freed. Unposted slots with a header recorded at an
       isolated or reset slice are marked failed, and their post gives an
       error doorbell and clears the count.
     - resets and isolation runs, ``model/murphi/slot_protocol.m``
   * - DR-12
     - After ``sw_rst_n`` in mid-packet the slice decodes the next payload
       beat as a header.
     - serious
     - A packet-open flag for each port, in top logic that neither
       ``sw_rst_n`` nor isolation clears, discards beats through ``last``.
       Senders start with a header after ``rst_n``.
     - resets run, with ``sw_rst_n`` in mid-packet
   * - DR-13
     - Isolation alone leaves the slice running with its old state, which it
       resumes with when the clamps open.
     - serious
     - Slices 2 and 3 are held in reset while isolated and for 16 cycles
       after.
     - isolation run
   * - DR-14
     - Released tiles of a switched slice never complete when that slice is
       reset, because their read-out state is cleared with it.
     - serious
     - The read-out buffer and the list of outstanding tiles stay outside
       that reset. Each listed tile gets an aborted last beat and its slot is
       freed.
     - resets and isolation runs, ``model/murphi/slot_protocol.m``
   * - DR-15
     - During BIST the top's ports still transfer, and outside traffic meets
       BIST traffic.
     - serious
     - ``fragN_ready``, ``rdoN_valid`` and ``db_valid`` are forced low while
       ``mbist_en`` is high.
     - mbist run
   * - S-1
     - A fragment for a free slot transfers at port 2, and its update is
       still inside the slice when the slice is isolated or reset. The update
       is lost with the slice, the slot is not marked failed, and its later
       post waits for bytes that never come and stops its queue.
     - serious
     - Data fragment headers recorded at the port mark the slot failed, so
       its post gives an error doorbell.
     - slot protocol model (a deadlock without the fix); isolation run
       (isolation 0 to 4 edges after the last beat) and resets run
       (``sw_rst_n`` with 1 to 7 beats still to come)
   * - S-4
     - A released tile's last beats reach the top's read-out buffer while its
       completion is still in a top register, and the slice goes down. The
       completion is dropped, the read-out has ended, and the slot stays
       released for good, so its next post is dropped.
     - serious
     - The port makes up a completion for each listed tile whose completion
       never came, which frees the slot.
     - isolation run, slot protocol model

The plan of the 1.0 GHz grade had one review reading of its own, with five
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan let the RTL change after three failed attempts, while
       ``make signoff`` must still rebuild release 1.2 to the same GDS. Both
       grades build from one RTL, so any edit moves the slice, the top's base
       and its ECO.
     - serious
     - The grade takes release 1.2's RTL as it stands. A path class that
       three routed attempts miss stays listed with the RTL change that
       would close it.
     - the clean run's sha256 of the three release 1.2 layouts beside the
       grade's sign-off
   * - SG-2
     - Attempts judged before routing read tens of picoseconds off (release
       1.2's top: -8.3 ps at the tree, +37.9 ps at sign-off), so every
       attempt at 1000 ps could look failed at placement.
     - serious
     - An attempt counts when routed and timed by sign-off's timing; earlier
       figures guide only with the offset measured per path class.
     - the correlation table of the grade's closure record, per path class
       on run 6
   * - SG-3
     - The plan scaled every port budget by 0.9375, although the doorbells
       keep their wires and the isolation, BIST and scan ports come from
       controllers that do not get faster.
     - serious
     - Only ``frag*`` and ``rdo*`` scale (450 ps in, 502 ps out). The
       doorbells keep 585 ps, other inputs 430 ps and other outputs 535 ps.
     - sign-off's ``sdc`` and ``slack`` checks of ``tss_top_g1000`` with the
       locked budgets; the integration notes
   * - SG-4
     - The slices' registers land 9 ps (SS) and 34 ps (FF) after the top's,
       and delay moved in the top's tree shrinks to about 0.6 of itself at
       FF, so no moved delay brings both corners within 10 ps.
     - serious
     - The two levels' trees are made to scale alike, then balanced.
     - the clock tree check's offset at SS and FF and the hold-buffer count
       in the grade's closure record
   * - SG-5
     - The plan named four modes at both levels; the slice has only
       ``func`` and ``shift``.
     - moderate
     - Four modes at the top, ``func`` and ``shift`` at the slice.
     - sign-off's ``sdc`` and ``slack`` checks of both grade levels
