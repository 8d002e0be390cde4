Slot count: over-counts and late fragments
==========================================

Two faults of the top's slot count were seen at the ports. Both need a sender
error first, but then a transport engine that keeps the Interface got a
normal doorbell for bytes that never arrived, lost a tile that arrived whole,
or had a consumer queue stop.

Causes
------

The scoreboard keeps a 15-bit two's-complement remainder for each slot (minus
the count while the slot is free, the length less the count once it is
posted), and ``u_release`` keeps copies for the heads and next slots. Bit 14
was the only sign of an over-count. Updates carry up to 8192 bytes, so an
excess of more than 16,384 bytes turned the sign back. Four short packets of
8192 bytes and a 64-byte fragment (32,832 bytes) on a slot posted with length
64 read as an exact count and gave a normal doorbell and a read-out of stale
rows. With three such packets (24,640 bytes) the slot waited for 8192 more
bytes and held its queue.

An error doorbell frees its slot at once and clears its count, and a free
slot counted every update that named it. A fragment of the retired tile that
the scoreboard took after the error release therefore counted for the slot's
next tile.

Fix
---

- The update or post that wraps a slot's remainder sets the slot's error
  bit, and a head or next slot in ``u_release`` with a negative remainder
  sets its error flag in the next cycle, so an over-count stays retired
  whatever arrives after it.
- A slot freed by an error doorbell keeps a retired bit until its next post.
  While it is set, the slot drops the updates that name it, and its headers at
  ports 2 and 3 do not mark it failed.
- The Interface (section Slots) gives the transport engine's order after an
  error doorbell: the next post at least 6 edges after the last beat of the
  retired tile's last fragment, and the next tile's fragments after that
  post. Every other tile keeps the free order of post and fragments.

The slot protocol model was extended first (a misrouted fragment and the
transport engine's order). With the retired bit taken out it gives an error
doorbell for a tile that was not lost; with it, 2,975,999 states pass (the
model's README, cases S-6 to S-10).

Tests
-----

The protocol run gains the over-count cases and the late fragment for every
d from 0 to 12. The bench's transport engine keeps the new order after every
error doorbell, which changed the traffic of the protocol, resets and
isolation runs. On the RTL of e84e7e2 the new bench failed the protocol run
with 23 errors:

======================================  ==========================================================  ======
Case                                    e84e7e2                                                     Now
======================================  ==========================================================  ======
four 8192-byte packets and 64 bytes     ``normal doorbell for tile 415 (slot 0, ...), which         pass
                                        expects an error doorbell``, then a read-out of the tile
three 8192-byte packets and 64 bytes    ``tile 443 (slot 1, queue 1, slice 2, ...) not finished     pass
                                        after 2000 cycles``
late fragment, d = 3 to 11 odd          ``doorbell of tile 424 came 2 cycles after its last beat,   pass
                                        the interface gives 8``
late fragment, d = 4 to 12 even         ``doorbell for tile 426 before its last fragment beat``,    pass
                                        then a read-out of stale data
late fragment, d = 0 to 2               pass: T's late update is taken before T's error release     pass
======================================  ==========================================================  ======

The unchanged bench failed the protocol and isolation runs on the new RTL,
since it reused slots after error doorbells with fragments ahead of the post.
All twelve runs pass with the new bench, with the figures unchanged (1000
beats and 1000 doorbells per 1000 cycles, 8 cycles of latency). The mutants
check of ``tss_top`` passed with the same three survivors as before
(``runs/mutant_survivors.rst``).

Layouts
-------

The change is in ``u_scoreboard`` and ``u_release``, so the slices' layouts
are the same files (slice 9add63c0b7cf, grade slice 2d793a3a35c5). Both tops
were laid out again from the RTL as it stands, with the flows of release 1.3.
The 937.5 MHz top is no longer a base with a metal-only ECO: release 1.2's ECO
rules are kept in ``flow/eco.mk`` and run at e84e7e2.

Sign-off
--------

``make signoff`` and ``make signoff-g1000`` ran side by side at 47465a9, in
one checkout whose build folder started empty, on 8 threads a stage. A
machine-wide lock let one top-level sign-off run go at a time. ``make
signoff`` counts two steps fewer than at release 1.3, whose ECO gate and its
failing case on the base left the list with the ECO. The slices'
flows gave the same GDS as before (9add63c0b7cf and 2d793a3a35c5); the tops
are 6237385696e4 (937.5 MHz) and 2b97acfd02ee (1.0 GHz).

.. code-block:: text

   SIGNOFF PASS tss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tss_slice_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tss_top_g1000: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 30 passed, 0 failed        (make signoff)
   signoff: 14 passed, 0 failed        (make signoff-g1000)

The ``record`` check compares a run's main figures with ``runs/signoff.csv``
within 2%. The new tops' figures were taken into it from partial sign-off
runs of the same layouts (``--only`` slack and timing checks, then size,
placement, routing and power) before the whole runs reached that check. The
937.5 MHz top's power in the partial run (29.1 mW) counted no slice, because
the slice's own run had not yet finished, so its recorded power was left at
318.7 mW; the whole run gave 317.8 mW, which the table now holds.

====================================  ===============  ===============  ===============  ===============
Top, sign-off unless named            937.5 MHz,       937.5 MHz,       1.0 GHz,         1.0 GHz,
                                      release 1.2      now              release 1.3      now
====================================  ===============  ===============  ===============  ===============
setup, worst mode (SS)                +37.9 ps         +14.9 ps         +39.6 ps         +59.4 ps
hold (FF)                             +11.9 ps         +14.3 ps         +13.3 ps         +13.3 ps
flat setup / hold (own check)         +25.0 / +12.6    +18.2 / +4.3     +14.0 / +4.4     +45.3 / +4.4
standard cells                        46,692           43,434           43,895           46,016
SLVT share                            11.53%           7.38%            10.79%           12.93%
slices after the top, SS / FF         9.1 / 33.5 ps    -9.0 / 4.8 ps    1.6 / 3.1 ps     13.6 / 33.9 ps
power at the workload                 318.7 mW         317.8 mW         330.1 mW         330.5 mW
drop VDD / VDD_SW / VSS               1.54/0.26/1.81%  1.54/0.26/1.81%  1.59/0.27/1.87%  1.59/0.27/1.87%
====================================  ===============  ===============  ===============  ===============

By the lines of the stages' logs, hold repair inserted 538 buffers at the
clock tree and 1,839 at routing in the 937.5 MHz top, and 3,621 and 1,625 in
the 1.0 GHz top.

A first try of ``make check-flat-timing check-clock-tree`` on both grades,
started before the whole sign-off runs, failed with 8 faults each
(``missing netlist of tss_top: 'build/signoff/tss_top/layout/final.v'``): the
checks read the layout copies and parasitics of the level's last whole run.
They passed inside the two makes.

The 1.0 GHz top lost the clock balance that release 1.3 had found: its tree
now leaves the slices' registers 13.6 ps (SS) and 33.9 ps (FF) after the
top's (skew 86.7 and 93.8 ps). That release's record names the cause, the
long trunk stages that the tree builder leaves on the top's paths, which make
the top's tree scale like the slices' only when they happen to be there, and
its balance step can only delay a slice. Sign-off hold still passes at +13.3
ps, and flat hold at +4.4 ps. The 937.5 MHz top, built with the same tree
settings, came out balanced within 10 ps at both corners.

``make handoff`` and ``make GRADE=g1000 handoff`` passed afterwards at
384ba41, with 36 views each, from these runs. ``make drc-seed-tss_top`` and
``make GRADE=g1000 drc-seed-tss_top`` drew a second set of windows on each
top (340 of 1,696) and found no marker. ``signoff run --release`` was not run on these layouts.
