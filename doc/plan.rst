Herkimer-TSS Specification
==========================

Herkimer-TSS is the tile staging and release scheduler of an 800G scale-out
NIC, built in ASAP7 for a core clock of 937.5 MHz. It stages the
out-of-order allgather fragments that the transport engine delivers on four
200G ports, counts the bytes that arrive for each tile, and releases each
complete tile to one of four consumer queues in compute order, with a
64-bit doorbell and a read-out of the staged data.

The design has two levels. ``tss_slice`` serves one port. It is hardened
once and placed four times. ``tss_top`` holds the four slices and the spine
logic that joins them to the transport engine, together with the slot
scoreboard, the release arbiter, the descriptor memories and the memory BIST
controller. Slices 2 and 3 are placed on a switched supply (VDD_SW), which
the 400G product turns off at its board regulator.

Ports, packet formats, handshakes, resets and isolation as seen from outside
are specified in the Interface document.

Data flow
---------

Each port carries a 256-bit valid/ready stream of packets. A packet is a
header beat followed by payload beats. A data fragment header names the
slot, the byte address in the home slice's 32 KiB of staging and the byte
length. The addresses are chosen by the transport engine. A tile lies in
one slice, starts on a row boundary, fills consecutive rows and does not
overlap another live tile.

The slice rotates each payload beat to its byte position, merges the partial
first and last rows of a fragment with the stored row, and writes whole
256-bit rows into four staging banks. Row ``r`` is placed in bank ``r mod 4``.
When the last row of a fragment enters its bank write queue, the slice sends
an arrival update (slot, bytes) to the top.

The top adds each update to the slot's arrived count. A slot becomes ready
when its descriptor has been posted and the count equals the posted length.
Posts and fragments may come in either order. Descriptor posts and register
writes arrive in-band on port 0. ``top_config`` takes them from the stream as
it passes ``top_port`` 0, and the slices discard them. Posting keeps up with
one tile per cycle because one post beat carries a whole descriptor (slot,
queue, home slice, base row, length and doorbell word).

Each consumer queue is a list of slots in the order of their posts. The
release arbiter looks only at the four queue heads. In each cycle it picks
one ready head, issues its doorbell, sends a read-out command (slot, base
row, length) to the home slice and advances that queue. The slice streams
the tile's rows on its read-out port and reports completion, and the top
frees the slot.

Slice units
-----------

=================  ======================  ==================================================
Module             Instance                Function
=================  ======================  ==================================================
``slice_ingress``  ``u_ingress``           input register at the pins, one-beat skid for the
                                           registered ready, header decode, discard of
                                           packets other than data fragments
``slice_rotate``   ``u_rotate``            two-stage byte rotator over 256 bits
``slice_combine``  ``u_combine``           realignment carry, partial-row merge with the
                                           register copy and the written bits, per-bank
                                           write queues, arrival update register
``slice_bank``     ``u_bank0`` to          one bank of two ``tss_sram_256x128`` wrappers
                   ``u_bank3``             (``u_sram_lo`` bits 127:0, ``u_sram_hi`` bits
                                           255:128), read capture register
``slice_readout``  ``u_readout``           command queue of ``CMD_CREDITS`` entries, row
                                           sequencer, bank read mux pipeline, read-out
                                           output register, completion and credit return
=================  ======================  ==================================================

A slice holds 1024 rows of 32 bytes. The macros have no byte write mask.
A partial row is therefore read, merged and written back, unless one of the
two rules in `Staging banks`_ removes the read.

Top units
---------

==================  ==========================  ===============================================
Module              Instance                    Function
==================  ==========================  ===============================================
``top_port``        ``u_port0`` to ``u_port3``  spine logic of one slice: BIST muxes on the
                                                fragment input, command and read-out ready,
                                                clamps (``u_port2`` and ``u_port3``), registers
                                                on all slice outputs, two-entry read-out
                                                buffer, credits, packet-open flag, and in
                                                ``u_port2`` and ``u_port3`` a register of the
                                                data fragment headers passed to the slice and
                                                the list of outstanding read-outs, with their
                                                aborted beats and made-up completions
``top_config``      ``u_config``                posts and register writes from port 0, control
                                                registers
``top_scoreboard``  ``u_scoreboard``            per-slot arrived count, length, home slice
                                                (the slice of the first update until the
                                                post), base row, state, a header bit for each
                                                of ports 2 and 3, final-count detection
``top_release``     ``u_release``               four queues as linked lists over the slots,
                                                head and next prefetch, arbiter, head advance
``top_doorbell``    ``u_doorbell``              doorbell words of the prefetched slots,
                                                doorbell format, output buffer
``top_desc``        ``u_desc``                  two ``tss_sram_256x64`` wrappers holding the
                                                doorbell words, BIST access
``top_mbist``       ``u_mbist``                 at-speed memory BIST of all 34 macros
``top_reset``       ``u_reset``                 reset synchronizers and reset pipelines
``tss_clock_mux``   ``u_clock_mux``             selects ``scan_clk`` in test mode
``tss_slice``       ``u_slice0`` to             the four slices
                    ``u_slice3``
==================  ==========================  ===============================================

Macros, clock gates, synchronizers, clamps and the clock mux stand behind the
wrappers in ``rtl/common``. ``tss_clock_gate`` contains the kit's
``ICGx2_ASAP7_75t_R``, ``tss_sync`` has three stages, and ``tss_iso_clamp``
is built from kit AND and NOR cells that synthesis keeps.

Size
----

``SLOTS`` (64 to 192) is the only sizing parameter. It sets the scoreboard
window, and it was to be set after the first synthesis to the value that
brings the placed instance count nearest 103,000. Instances are counted as
placed standard cells after resizing, without tap and filler cells, and the
34 macros are counted apart.

The first estimates were 22,000 cells for a slice and 15,000 for the top,
with about 60 flops of state for each slot. The first synthesis of the top
gave 49,669 cells at 128 slots, and 64, the smallest window, comes nearest
the target. ``SLOTS`` is therefore 64, the default of ``tss_top``.

==========  =====  ==========  ===================  ============  ========
Level       SLOTS  Planned     Synthesized          Placed        Run
                   cells       cells (registers)    cells
==========  =====  ==========  ===================  ============  ========
tss_slice          22,000      24,040 (8,490)       26,308        5
tss_top     128    15,000      49,669 (10,995)      54,005        4
tss_top     64     15,000      33,771 (7,747)       36,574        6
block       128    103,000                          159,237       3 and 4
block       64     103,000                          141,806       5 and 6
==========  =====  ==========  ===================  ============  ========

The block counts four slices and the top. Taps (3,652 in a slice and 3,030
in the top at 64 slots) are not counted. The whole block places at about
141,800 standard cells, 38% above the planned 103,000, and no legal window
brings it nearer. The measured figures therefore replace the planned size,
which was wrong at both levels.

The slice has 8,490 flops where the estimate assumed 6,000. The written
bits (1,024), the three-entry write queue of each bank and the read
pipelines make up the difference. The other 15,550 cells are close to the
16,000 estimated, and placement adds 2,268 more, 1,582 of them buffers.

The top's excess lies in the scoreboard, which took 30,171 cells at 128
slots in run 4, about 235 for each slot. A slot then held 45 flops in the
scoreboard (48 since the two header bits and the retired bit were added)
and an 8-bit queue link in ``top_release``. Around them stand the inverters that follow the
kit's inverting flops, the slot decodes, the 15-bit subtract of the
remaining count behind a four-way operand select, and a share of three
one-hot read ports (61 bits in all) for the post, the next-slot refresh and
the read-out command. At 64 slots the scoreboard alone is about as large as
the whole top was planned to be.

Pipeline and latency
--------------------

The latency target is nine cycles from the edge that transfers a tile's last
fragment beat to a valid doorbell, without contention and with the post
already taken. The registers on that path are:

=====  ===============================================  ==================
Edge   Register                                         Unit
=====  ===============================================  ==================
E0     slice input register (takes the last beat)       ``u_ingress``
E1     rotate, first stage                              ``u_rotate``
E2     rotate, second stage                             ``u_rotate``
E3     combine and write issue (last row queued)        ``u_combine``
E4     update output register (``upd_*`` pins)          ``u_combine``
E5     top port register                                ``u_portN``
E6     scoreboard input register                        ``u_scoreboard``
E7     release register (count, ready, pick, advance)   ``u_release``
E8     doorbell output register (``db_valid``)          ``u_doorbell``
=====  ===============================================  ==================

``db_valid`` is high after E8, eight cycles after E0, which leaves one cycle
of the target. The update carries the header's byte count and leaves when
the last row is queued. Neither the merge read nor the bank write lies on
this path, and no SRAM read lies on it either, because the doorbell is built
from the head's prefetched word.

The update is registered twice before the wakeup loop. E5 sits in
``top_port`` under its slice and takes the update through the clamp for
slices 2 and 3. E6 sits beside the scoreboard, after up to 190 um of spine
wire from ``u_port0`` or ``u_port3``. Neither the clamp nor the long wire lies
inside the loop.

Wakeup loop
-----------

The loop closes in the cycle from E6 to E7. In that cycle the final count of
a slot is detected, its ready bit is set, one ready head is picked among the
four queues and that queue's head advances. Each queue keeps its head and
next slot in registers, with their ready flags, remaining byte counts and
doorbell words, and selects them one-hot. No ``SLOTS``-way mux lies in the
loop. Because the remaining count of each head and next is held, final-count
detection is a 14-bit equality between the update's bytes and the remaining
count, and the arrived count itself is added outside the loop.

Each event that can change a flag or a slot (four updates, a post, a head
advance) is compared in the same cycle with the four heads, the four next
slots and any slot being loaded into them, and writes through. A post to an
empty queue loads its head, and a post behind a head that has no next slot
loads the next. Doorbell and command back-pressure (a full doorbell buffer,
no credit at the home slice) enter the loop only from registers.

The gate budget is read from the kit's RVT Liberty at SS, 0.63 V, 100 C
(NLDM, SEQ, SIMPLE and INVBUF libraries). The registers are scan flops
(``SDFHx1_ASAP7_75t_R``), read at a 40 ps clock transition and 2.88 fF. A
gate level is a ``NAND2xp5_ASAP7_75t_R`` driving 2.88 fF (about three NAND2
inputs of 0.46 to 0.49 fF and 1.4 fF of local wire) from a 60 ps input
transition, which is close to its own output transition at that load. The 5%
OCV derates the data path and the launch clock late, and the capture clock
early on an assumed 100 ps of clock branch that the two flops do not share.

=======================================================  =======
Item                                                     ps
=======================================================  =======
clock period                                             1066.67
setup uncertainty                                        -32
setup of ``SDFHx1`` (D, 40 ps transitions)               -33
OCV on unshared clock branches (5% of 100 ps, twice)     -10
left for the derated data path, after dividing by 1.05   944
clock to QN of ``SDFHx1``                                -106
left for logic and wire                                  838
one NAND2 level (mean of rise and fall, both inputs)     52
gate levels in the loop                                  16
=======================================================  =======

The NAND2 delays at that point are 55 to 56 ps rising and 46 to 50 ps
falling, depending on the input. An INVx1 level at the same load is 41 ps,
about 0.8 of a NAND2 level. The loop was planned at 14 levels, which leaves
two levels (about 100 ps) for the wire inside the scoreboard and release
block, and synthesis measured it at 14.

==================================================================  ======
Step                                                                Levels
==================================================================  ======
slot match (8 bits) in parallel with final-count compare (14 bits)  5
qualify and merge into the ready flags (updates, post, load)        3
round-robin pick with enable, credit and buffer terms               3
one-hot head advance (select buffering and mux)                     3
total                                                               14
==================================================================  ======

At placement the loop is not the worst path. The near-critical paths
(+43.5 ps in run 6) are the per-slot count update in the scoreboard and the
remaining-count update of the heads and next slots, each a 15-bit ripple
subtract after an operand select. They run through 24 to 26 cells, more than
the 16 levels of the budget, and still meet it because more than half of
those cells are carry stages of the subtract (30 to 41 ps each in run 4) and
inverters (11 to 16 ps), which are faster than a NAND2 level.

Slot count
----------

Each slot holds a 15-bit two's-complement remainder. A free slot holds minus
its arrived count, and a post adds the tile's length, so a posted slot holds
the bytes still to come and a negative remainder is a count past the length.
The heads and next slots in ``u_release`` keep copies of the same remainder.
Updates carry up to 8192 bytes each, so a count far past the length can turn
the sign back. The update or post that wraps a remainder therefore sets the
slot's error bit, and a head or next slot with a negative remainder sets its
error flag in the next cycle. An over-count then stays retired whatever
arrives after it.

An error doorbell frees its slot at once, while fragments of the retired
tile can still be inside the slices and the spine registers. The slot keeps a
retired bit, set by the error release and cleared by the slot's next post,
which masks the updates and the port 2 and 3 headers that name the slot. The
transport engine's part, the order of the next tile's post and fragments, is
given in the Interface document (section Slots).

Staging banks
-------------

Each bank serves one access per cycle, read or write, to both of its macros
together. A fragment at line rate writes one row per cycle over the four
banks, and a read-out at full rate reads one row per cycle. Aligned traffic
therefore costs each bank 0.25 writes and 0.25 reads per cycle. Partial rows
add merge reads, and fragments whose boundaries all fall in one bank put
them all on that bank. Three rules keep each bank within one access per
cycle.

Register copy of the last partial row
   The combiner keeps the row number and merged data of the last partial row
   that it wrote, with a flag that says whether the copy holds every live
   byte of the row. A partial write to that row merges with the copy and
   needs no bank read when the flag is set. Each partial-row write replaces
   the copy, and the copy is dropped when its row is read out or the slice is
   reset.

Written bit per row
   One bit per row (256 per bank) is set when a write to the row is queued and
   cleared when the read-out issues the row's bank read. Only writes and
   read-outs of its own row change a bit, and a write queued in the cycle
   before counts only for that row. A partial write to a row whose bit is
   clear skips the merge read and writes its bytes with the rest of the row
   undefined. This is safe because a tile starts on a row boundary and no two
   live tiles overlap. A row then holds bytes of one tile at most, and the
   bytes of a tile that has been read out are dead. A reset clears all bits. A
   retired tile is not read out, and its rows keep their bits and cost merge
   reads when they are reused, which is only slower.

Half-row writes
   Each 16-byte half of a row lies in its own macro (``u_sram_lo`` and
   ``u_sram_hi``), and a write enables only the halves that it touches. A
   merge is needed only for a half that the write covers in part while the
   row may hold live bytes outside the write.

A partial write to a row whose bit is set, and which misses the register
copy, reads the bank row and merges it. A merge sees all earlier writes to
its row, including writes still in the queue. A read-out read of a row waits
while a write or merge to that row is queued or pending. Writes and merges
are always served ahead of read-out reads, and the read-out takes the bank
cycles that are left, so ingress never waits for the read-out. A bank
retires a row at least every three cycles under this priority. Ingress
admits a beat while every bank counts at most two rows (one less than the
queue depth of three) queued, entering, or in the two stages before the
queue, less those leaving. A row leaves when it is written in the cycle, when
it is a merge in its gap slot, which writes in the next cycle, and when it is
a merge read from a queue of one with no merge entering behind it, which
writes two cycles later.

The reference model's bank queue search follows one bank cycle by cycle over
every slot sequence that the ingress can produce, with any first or last row
of a fragment, and any flush row, free to merge. Legal traffic puts at most
n/2 + 1 rows (rounded down) into one bank in any n cycles, and two rows in
consecutive cycles only as a flush row followed by the first row of the next
fragment. Rows that need no merge read are written one a cycle, so two entries
per bank would hold them with ready always high. A merge holds its bank for
three cycles, and the third entry, with the admission limit of two, holds a
merge with the rows that arrive around it. The search finds no overflow at
this depth and limit, and finds one with a limit equal to the depth or with a
merge read credited while a merge enters behind it. On streams that give the
bank at most two rows in any four cycles, merge reads at least three cycles
apart and no row that repeats the row before, it finds ready high in every
state, and loosening any one of the three lets ready fall. The Interface gives
this as the rate of such streams (Slice ingress). No depth holds every legal
stream at line rate. One-beat fragments that each merge a row of one bank
bring a merge every two cycles, and the bank retires one every three.

The first counted case is the pattern of DR-4 in the design review. A tile
is sent as a 144-byte fragment and then 128-byte fragments from a base row in
bank 0. Its boundary rows (4, 8, 12 and onwards) then all lie in bank 0. Each
128-byte fragment takes five cycles at the port (a header and four payload
beats). It writes the rest of one boundary row (bytes 16 to 31) and the
start of the next (bytes 0 to 15) into bank 0, and three full rows into
banks 1 to 3. A read-out drain at one row per cycle adds 1.25 reads to each
bank in those five cycles.

===========================  ==========  ==================  ==========
Bank 0, per five cycles      no rule     register copy only  both rules
===========================  ==========  ==================  ==========
merge reads                  2           1                   0
writes                       2           2                   2
read-out reads               1.25        1.25                1.25
total                        5.25        4.25                3.25
accesses per cycle           1.05        0.85                0.65
===========================  ==========  ==================  ==========

The first row of each fragment is the last partial row of the one before,
and it hits the register copy. The last row has not been written since its
read-out, and its written bit is clear. Banks 1 to 3 see one write and 1.25
reads in five cycles (0.45 per cycle).

The second counted case is a stream of 144-byte tiles, each sent as one
fragment of bytes 0 to 15 (two beats) and one of bytes 16 to 143 (five
beats), with fragments of other tiles between the two. A tile takes seven
cycles at the port. Its base row ``b`` and its last row ``b + 4`` lie in the
same bank, and the worst case puts all bases in bank 0. Because other
fragments come between the two parts, the register copy holds another
tile's row when the second part starts. A read-out drain of such tiles at one
row per cycle reads rows ``b`` and ``b + 4``, two rows in five, from bank 0,
which is 0.4 reads per cycle or 2.8 per tile.

===========================  ==========  ==================  ==========
Bank 0, per tile (7 cycles)  no rule     register copy only  both rules
===========================  ==========  ==================  ==========
first part, row b            R + W       R + W               W
second part, row b           R + W       R + W               R + W
second part, row b + 4       R + W       R + W               W
ingress accesses             6           6                   4
read-out reads               2.8         2.8                 2.8
total                        8.8         8.8                 6.8
accesses per cycle           1.26        1.26                0.97
===========================  ==========  ==================  ==========

Banks 1 to 3 see one write and 1.4 reads per tile (0.34 per cycle). The
first case fits with the register copy alone, and the second needs both
rules. With half-row writes as well, every boundary of both cases falls at
byte 16, between the two macros of a row, so neither case needs a merge
read. Bank 0 then carries 0.65 accesses per cycle in the first case and 0.83
(three writes and 2.8 reads per tile) in the second. The write queues are sized by these two cases, and the sustained
workload must include both.

Descriptor memories
-------------------

The read-out fields of a descriptor (home slice, base row, length) are kept
in the scoreboard's flops. Only the 64-bit doorbell word is kept in SRAM, in
two single-port ``tss_sram_256x64`` macros addressed by slot. A word is read
when its slot is loaded into a queue's next register after a head advance,
and there is at most one head advance per cycle. A slot loaded straight from
a post takes its word from the post beat. A post writes its word into
whichever macro is not being read in that cycle, and a bit per slot records
which macro holds it. The two macros therefore give one release and one post
in each cycle.

Memories
--------

=====================  =====  ==================================  ============
Macro                  Count  Place                               LEF (um)
=====================  =====  ==================================  ============
``fakeram_256x128``    32     8 per slice, two per bank           16.72 x 84.0
``fakeram_256x64``     2      top, doorbell words                 16.72 x 42.0
=====================  =====  ==================================  ============

All pins of both macros lie on their west edge on M4. Their Liberty is a
single typical view with a clock to output of 218 ps, which sign-off derates
by 10% (240 ps). Timing and power figures that rest on the macros are
therefore estimates. The kit's behavioural model ORs writes into the array,
and simulation uses the project's models behind the wrappers instead. The
macros are placed in R0 or MY only, with their pins facing a logic channel.

Clocks
------

============  ===================================  ==========  ============================
Clock         Source                               Period      Modes
============  ===================================  ==========  ============================
``core_clk``  port ``clk``                         1066.67 ps  func, func_sw_off, mbist
``scan_clk``  port ``scan_clk`` at the top, port   10 ns       shift
              ``clk`` at the slice
============  ===================================  ==========  ============================

The core clock is six times the 156.25 MHz Ethernet reference.
``u_clock_mux`` selects ``scan_clk`` when ``test_mode`` is high, and its
output drives the registers at both levels, including the slices' ``clk``
pins. Clock gates are ``tss_clock_gate`` instances with their test enable on
``scan_en``. Uncertainty is 32 ps for setup and 8 ps for hold, with 5% OCV.
Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF.

Modes
-----

===============  ======  ==================================================
Mode             Level   Case analysis
===============  ======  ==================================================
func             both    ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0,
                         ``pwr_iso_en`` timed
func_sw_off      top     as func, with the clamp enable held at 1
mbist            top     ``mbist_en`` 1, ``test_mode`` 0, ``scan_en`` 0
shift            both    ``test_mode`` 1, ``scan_en`` 1
===============  ======  ==================================================

The slice has no mbist mode, because BIST traffic is ordinary functional
traffic at the slice. A slice with VDD_SW off is not timed.

Resets
------

All resets are synchronous, because the kit's scan flops have no
asynchronous reset. ``rst_n`` and ``sw_rst_n`` are synchronized in
``u_reset`` (``tss_sync``, three stages) and pipelined through two stages to
each slice's ``rst_n`` pin. The design has one functional clock domain, and
each reset acts within ``core_clk``. In shift mode ``scan_en`` selects the
scan input ahead of the reset logic, and a reset has no effect on shifting.

============================  =========  ==============================================
Reset                         Minimum    Clears
============================  =========  ==============================================
``rst_n``                     16 cycles  the whole block: slots free, counts zero,
                                         queues empty, credits full, BIST idle,
                                         ``QUEUE_ENABLE`` 0x0
``sw_rst_n``                  16 cycles  slices 2 and 3 and ``u_port2``, ``u_port3``,
                                         except their packet-open flags, read-out
                                         buffers and lists of outstanding read-outs
isolation hold                while      slices 2 and 3 and their ports as for
                              asserted   ``sw_rst_n``, while ``pwr_iso_en`` is high or
                              + 16       ``sw_rst_n`` is low and for 16 cycles after
============================  =========  ==============================================

Each minimum counts core clock cycles. It covers the synchronizer (3), the
pipeline to the slices (2) and the slice's reset stage, with room for the
registers of the slice pipelines to take their reset values. While a reset
is in effect, and in the first cycle after it, the ports behind it transfer
nothing: ``fragN_ready``, ``rdoN_valid`` and ``db_valid`` are low, and no
command or update is taken. The read-out buffers of ports 2 and 3 stay
outside ``sw_rst_n`` and isolation. ``rdo2`` and ``rdo3`` can still deliver
beats already buffered and the aborted last beats described below.

Power intent
------------

========  ==================================================================
Supply    Feeds
========  ==================================================================
VDD       ``tss_top``, ``u_slice0``, ``u_slice1``
VDD_SW    ``u_slice2``, ``u_slice3``, switched off at the board regulator in
          the 400G product
VSS       all
========  ==================================================================

===========  =========  =============================================
Domain       Supply     Contains
===========  =========  =============================================
``PD_TOP``   VDD        ``tss_top`` logic and macros, ``u_slice0``,
                        ``u_slice1``
``PD_SW``    VDD_SW     ``u_slice2``, ``u_slice3``
===========  =========  =============================================

Both supplies are at the same voltage, and no level shifter is needed. The
isolation is the RTL clamps. Each output of slices 2 and 3, including the
scan outputs, passes a ``tss_iso_clamp`` in ``u_port2`` or ``u_port3`` (AND
with the inverted isolation enable) before it reaches any top register or
port. The clamps are driven straight from ``pwr_iso_en``, unregistered, and
each clamped signal lands in an always-on top register. No path therefore
runs from ``pwr_iso_en`` to a top output port in functional modes. Scan outputs
are gated by ``test_mode`` for the same reason.

A top register samples a clamped signal one cycle after ``pwr_iso_en``
changes. ``pwr_iso_en`` also puts slices 2 and 3 and their ports into reset.
It passes one input register and the two-stage reset pipeline, and the
register that it holds takes its reset value at the next edge, four cycles
in all. The power controller must allow these four cycles on each side.

=====================================  ============================================
Step                                   Rule
=====================================  ============================================
power down: raise ``pwr_iso_en``       at least 4 cycles before VDD_SW falls
power up: VDD_SW stable                ``pwr_iso_en`` still high, slices held in
                                       reset
power up: lower ``pwr_iso_en``         at least 4 cycles after VDD_SW is stable
slices 2 and 3 leave reset             at the edges that the Interface document
                                       gives (section Resets)
first transfer on ``frag2``,           as the Interface document gives
``frag3``
=====================================  ============================================

At power up the slice's ``rst_n`` pin is already low when VDD_SW returns,
because it comes from the always-on top. The slice's registers must reach
their reset values within the four cycles before the clamps open, which
allows at most three reset stages inside the slice.

Switched slices in mid-traffic
------------------------------

Isolation or ``sw_rst_n`` in mid-traffic must not stop slices 0 and 1. While
either is asserted for slice 2 or 3 the top does the following:

- ``u_port2`` or ``u_port3`` is held in reset, with ``fragN_ready`` low and no
  credits.
- Each posted, unreleased slot homed on the slice is retired and released
  with an error doorbell in its queue's order, and the queues keep moving.
  A post that reaches the scoreboard while its home slice is held sets the
  slot's error bit as it is taken, so it is retired wherever it lands in its
  queue.
- A free slot for which a data fragment header has passed the slice's port
  since the slot was last freed is marked failed, so its later post gives an
  error doorbell and clears its count. ``u_port2`` and ``u_port3`` register
  each data fragment header that they pass toward the slice, and the
  scoreboard keeps a bit for each switched port and slot. The bit is set
  when that register names the slot and cleared when the slot is freed, and
  the clear wins over a set in the same cycle.
- Each released tile of the slice whose read-out has not ended gets a last
  beat with ``rdoN_abort`` high, after any beat already held in the read-out
  buffer. A tile whose last beat is already in the buffer ends with that
  beat and gets no aborted beat. For each listed tile whose completion never came, the port makes
  up a completion, which frees the slot. The buffer and the list of
  outstanding tiles are kept outside the reset for this.
- The port keeps a packet-open flag (a beat without ``last`` has
  transferred), which neither ``sw_rst_n`` nor isolation clears. After the
  slice's reset ends, the port accepts and discards the beats of an open
  packet through its ``last`` before it passes any beat to the slice.

The failed marking is taken from headers at the port, not from updates,
because the update of a fragment can still be inside the slice when the
slice goes down, and it is lost with the slice's state. The slice of a
slot's first update is still recorded, but only for the rule that an update
from a slice other than the posted home retires the slot. A completion can
likewise be lost in a top register after the tile's last beat has reached
the read-out buffer, and the made-up completion covers that case.

Slices 2 and 3 are held in reset while isolated and for 16 cycles after, to
avoid a slice coming back with stale state. After ``rst_n`` the transport
engine starts each stream with a header.

Memory BIST
-----------

``u_mbist`` runs March tests at speed after a reset with ``mbist_en`` high,
following the memory-based interconnect test of "Memory-Based Interconnect
Test for Approximate 3D Stacked ICs" (section V.B). The slice macros are
reached through the functional buses, with fragments and read-out commands to
the slice and read-out data back. The top's BIST muxes drive each slice's fragment input,
commands and read-out ready, and the test depends on no outside handshake.
From the second cycle with ``mbist_en`` high, ``fragN_ready``, ``rdoN_valid``
and ``db_valid`` are forced low and the scoreboard ignores updates and
completions. ``mbist_en`` therefore rises only in reset or with the block
idle, as the Interface document states (section Memory BIST).

The background of a slice row alternates with the parity of the row, and
bits 1 to 9 of every 64-bit group carry the row number over it, so every row
of a slice holds a word of its own.

=======  ==========  ===================  ====================
Element  Order       Operation            Carried by
=======  ==========  ===================  ====================
M0       ascending   write background     data fragments
M1       ascending   read background      read-out commands
M2       ascending   write complement     data fragments
M3       descending  read complement      read-out commands
=======  ==========  ===================  ====================

Each read element starts once the write queues have drained after the
element before it. The backgrounds, the command sizes of each read element,
and the start, skip and stall rules are given in the Interface document,
section Memory BIST. The descriptor macros are tested through their own pins
with March C-. ``rst_n`` must follow each BIST run, and BIST on the final
netlist is run with VDD_SW on and off.

Row ``r`` lies in bank ``r mod 4``, so without the row number every word of
one staging macro would hold the same background, and a decoder fault, which
only moves a word to another address, would pass. With it, the staging test
covers stuck-at faults of each bit, one transition direction of each bit and
the four classes of address-decoder fault, but not coupling faults. The
Interface document, section Memory BIST, lists the covered and missed faults
of both kinds of macro.

Consecutive beats on ``frag_data`` and ``rdo_data`` carry complementary
backgrounds. Outside the row numbers, each pin toggles in each beat against
both neighbours, which take the opposite value. In the fault models of the
same document (section III.C) this covers, for adjacent bits of one bus in
the recorded pin order, stuck-at faults, stuck-open faults that settle to a
value, wired-AND and wired-OR bridges, and path delay faults with crosstalk
(a victim switching against both aggressors at speed). Every adjacent pair,
the row-number bits included, holds both 01 and 10 in each element. Glitch
faults and a stuck-open victim with quiet neighbours are excited only where a
row-number bit stays quiet, because elsewhere the neighbours of a pin always
switch with it. Bridges between pins an even number of places apart, which
carry the same value outside the row numbers, are covered only where one pin
carries a row-number bit that the other does not, and bridges between pins
of different buses are not covered. The narrow pins (valid, ready, last,
command, update and completion fields) are exercised by the BIST traffic.
``cmd_row`` takes every value in the descending element, and a fault in its
pins reads another row's word. Faults in the other narrow pins show only
where they change the data read or reach the stall limit.

Test
----

Scan flops replace all registers at both levels except the synchronizer
stages. Shift runs at 100 MHz on ``scan_clk`` through ``u_clock_mux``.

=========  ======  ===============  ====================  ======================
Level      Chains  Planned length   Length as built       Top ports
=========  ======  ===============  ====================  ======================
tss_slice  8       about 750        1,061 to 1,062        ``scan_in[8*s+c]``,
                                    (8,490 flops, run 5)  ``scan_out[8*s+c]``
tss_top    8       balanced         967 to 968 at         ``scan_in[39:32]``,
                                    ``SLOTS`` 64 (run 6)  ``scan_out[39:32]``
=========  ======  ===============  ====================  ======================

Each slice's chains are brought to separate top ports, and a slice is
tested with the same patterns in all four places. The longest chain
(1,062 flops) shifts in 10.6 us.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late change of
function can be made in the metal layers alone. The spares stand in groups
of 13 cells on a regular grid over the standard-cell rows. Each group holds
the gates that small logic changes need, in the threshold flavour that most
logic within 10 um of the group uses, and a scan flop of the design's own
type. As built, every group of the slice and 26 of the top's are RVT, and six
groups in the lower row of the top's spine, where SLVT logic prevails, are
SLVT.

==============  ==================  ===========================================
Function        Cells               Use
==============  ==================  ===========================================
inverter        INVx1, INVx2        polarity, a second drive
buffer          BUFx2, BUFx4        a repeater or a delay
NAND, NOR       NAND2x1, NOR2x1     small decodes
AND, OR         AND2x2, OR2x2       a qualifier on an existing signal
AOI             AOI21x1             a gated select
AO22            AO22x1              a two-way select
XOR             XOR2x1              a compare or a parity bit
flop            SDFHx1 (LVT)        a register or a pipeline stage
tie             TIELOx1             every input of the group
==============  ==================  ===========================================

A group takes about 3.5 x 0.54 um. Its inputs are tied low through its own
tie cell and its outputs are left open. Every spare and its tie net are
``dont_touch``, so placement, repair and the clock tree leave them as
placed. The flow inserts them after timing-driven placement and before
repair, which keeps them out of the scan chains. The flop's clock pin is tied
as well, so that the tree builder does not take it as a sink, since the tree
builder cannot buffer a ``dont_touch`` sink.

The grid is regular over each level's core. In each square of the grid that
holds free rows, the group stands at the free spot nearest the square's
centre, clear of macros by 2 um. The pitch is the one whose count of groups
comes nearest the plan of 1% of the level's standard cells. In the slice the
grid covers the standard-cell field below the banks and the two channels
between the bank columns, where the read path lies. In the top it covers the
whole spine in two rows of 16 groups, including the scoreboard and the
release logic. The upper row stands 3 to 5 um below the clamps of slices 2
and 3. The top's spares stand in the top's rows, which are on VDD.

=========  ======  ======  ======  ==================  =====================
Level      Groups  Cells   Pitch   Standard cells      Farthest cell from
                                   (share of spares)   a group
=========  ======  ======  ======  ==================  =====================
tss_slice  24      312     35.8    30,791 (1.01%)      26.0 um
tss_top    32      416     34.2    43,708 (0.95%)      26.4 um
=========  ======  ======  ======  ==================  =====================

Pitch is in um. The counts come from the base layouts of release 1.2. The
spares raise the slice's utilization from 54.70% to 54.98%, against the 54%
of the plan. Each level's final stage writes the list of its spares
(instance, cell, location and whether a change has used it), which the
hand-off delivers.

RTL freeze
----------

The RTL was first frozen at 63c6bbc. It was reopened once, for the two
changes below, and is frozen again at a61a724, the commit that merges both.
Neither changes a port. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, and is recorded in its commit message.

The slice's admission changed for a failing bench figure. The workload, run
over 18 seeds, gave 999 beats per 1000 cycles at the RTL of 63c6bbc, with one
stall cycle in each of five seeds. In each, a merge read from a bank queue of
one met two more rows of that bank, and admission counted no row leaving
although the merge writes two cycles later. Admission now counts that merge
as leaving unless a merge enters behind it (0c15ce7), which gives 1000 on
every seed with the same queue depth, 499 fewer synthesized cells and a
placed slack of +168.3 ps against +191.6 ps. The run record Slice ingress at
line rate gives the schedule and the figures.

The memory BIST changed because every word of a staging macro held the same
background, so BIST could not detect an address-decoder fault in 32 of the 34
macros, which production test must find. Each staging row now carries bits 1
to 9 of its row number over the background, and the elements, their order
and the transfers on the functional buses stay as they were (58d107a). The
change adds 714 synthesized cells (544 placed) at the top and no BIST cycles.
A decoder fault in a staging macro's model now fails both the testbench's
mbist run and BIST on the final netlist.

The pin order of every bus on the slice and top edges, in the transport
engine's byte order, stands in ``flow/pin_order/tss_slice.csv`` and
``flow/pin_order/tss_top.csv``. The pin script places the pins from these
files, and ``make check-pin-order`` fails when they differ from what
``flow/pin_order.py`` derives from the interface's port tables.

At the freeze the slice die is 123.12 x 248.40 um (30,583 um2), against the
outline goal of 31,000 um2 that 54% utilization gives, and the top die is
520.56 x 311.04 um (161,915 um2), against 164,000 um2.

Change history
--------------

=========  ===========  ==========================================  ====================
Release    Level        Change                                      Applied as
=========  ===========  ==========================================  ====================
1.2        ``tss_top``  ``QUEUE_ENABLE`` resets to 0x0 instead of   metal-only ECO on
                        0xF                                         spare cells
1.3        both         a 1.0 GHz grade beside the 937.5 MHz one,   new layouts of the
                        with no change of function                  grade, built from
                                                                    the RTL of 1.2
1.4        ``tss_top``  over-counts of any size stay retired, and   new layouts of the
                        a slot freed by an error doorbell drops     top at both grades,
                        the retired tile's late fragments until     from the RTL
                        its next post (section Slot count)
=========  ===========  ==========================================  ====================

With a reset value of 0xF, a tile that was posted and complete before the
first configuration packet was released at once, to a consumer queue whose
consumer might not yet be set up. After the change no queue releases until
the configuration write that sets its bit, and posts and fragments that come
earlier wait in their queues. The reset value is the parameter
``QUEUE_ENABLE_RESET`` of ``tss_top``. Releases 1.2 and 1.3 built the top's
base with 15 (0xF) and brought it to the new value by a metal-only ECO. Since
then the top is laid out with the new value. The Interface
document, sections Registers and Resets, gives the behaviour.

Floorplan
---------

Slice outline
^^^^^^^^^^^^^

The slice is sized for 54% utilization, counting standard cells, taps and
macros over the core. The eight staging macros take 8 x 16.72 x 84.0 =
11,236 um2. The flow derives the outline from the synthesized cell area.

The first estimate took the 22,000 cells as 6,000 scan flops (8 chains of
750) at the area of ``SDFHx1`` (0.3645 um2) and 16,000 other cells at
0.10 um2. That mean lies between ``NAND2xp5`` (0.058 um2) and ``AO22x1``
(0.131 um2) and above the INVx1 and BUFx2 cells (0.044 and 0.073 um2),
because the rotator and the read path are mostly AO22 and AO222 mux cells.
The standard cells then take 2,187 + 1,600 = 3,787 um2. The core needs
(11,236 + 3,787) / 0.54 = 27,820 um2, which at 1:2 gave a planned slice of
118 x 236 um.

As built (run 5), the synthesized cells take 3,925 um2. The swap to scan
flops adds 619 um2 for the 8,490 flops, and a 6% margin for repair and
buffering brings the standard cells to 4,816 um2. Taps grow with the core
(64.8 um2 for each 10,000 um2), so the core is

   (4,816 + 11,236) / (0.54 - 0.00648) = 30,087 um2.

At 1:2 the width is 122.65 um, which becomes 122.69 um on the 0.432 um macro
grid, and the height of 245.2 um becomes 246.24 um on the 2.16 um grid. A
2.16 um strip below the rows carries the pins, so the die is 122.69 x
248.40 um. Placed, the standard cells take 4,803 um2 and the taps 107 um2,
which with the macros is 53.44% of the core.

============================  ================  ========================
Figure                        First estimate    As built (run 5)
============================  ================  ========================
cells                         22,000            24,040 synthesized,
                                                26,308 placed
flops                         6,000             8,490
standard-cell area (um2)      3,787             4,816 with margin,
                                                4,803 placed
core (um)                     118 x 236         122.69 x 246.24
die (um)                      118 x 236         122.69 x 248.40
utilization                   53.9%             53.44%
macro channels (um)           25.6              25.7
south logic strip (um)        60                75.76
============================  ================  ========================

Slice pins
^^^^^^^^^^

All signal pins lie on the south edge, facing the spine, with the wide
buses in the transport engine's byte order as recorded in the pin order.

===============================================  =====
Group                                            Pins
===============================================  =====
``frag`` (valid, ready, data, last)              259
``rdo`` (valid, ready, data, last, slot, bytes)  273
``cmd`` and ``cmd_credit``                       34
``upd``                                          23
``done``                                         9
scan (``scan_en``, ``scan_in``, ``scan_out``)    17
``clk``, ``rst_n``                               2
total                                            617
===============================================  =====

The technology LEF gives vertical pitches of 0.036 um on M3 and 0.048 um on
M5. The 122.69 um edge has 3,408 M3 tracks and 2,556 M5 tracks. The 617 pins
average 0.199 um apart. Split between M3 and M5, each layer carries about
309 pins, 0.40 um apart, which is one pin in about 11 M3 tracks or 8 M5
tracks. The pins fit, but the edge is full. The logic that meets them
(ingress, rotator, combiner and read-out, apart from the read-out's channel
registers) is placed in a region over the south 75.76 um of the core, which
pushes the macros north.

Macro arrangement
^^^^^^^^^^^^^^^^^

The eight macros stand in two rows of four columns over the north 168.24 um
(y from 79.92 to 248.16 um). Each bank takes one column, with ``u_sram_lo``
in the south row and ``u_sram_hi`` in the north row. The slice is split into
a west half (banks 0 and 1) and an east half (banks 2 and 3). In each half
the west column is mirrored (MY) to turn its pins east, and the east column
is in R0 with its pins facing west, so both columns face a shared channel.
With the outer columns at the side edges and the two middle columns
4.32 um apart back to back, each channel is
(122.69 - 4 x 16.72 - 4.32) / 2 = 25.7 um.

=============  ========  ===========  ======================================
Bank           Column    Orientation  Macros
=============  ========  ===========  ======================================
``u_bank0``    1 (west)  MY           ``u_sram_lo`` south, ``u_sram_hi`` north
``u_bank1``    2         R0           ``u_sram_lo`` south, ``u_sram_hi`` north
``u_bank2``    3         MY           ``u_sram_lo`` south, ``u_sram_hi`` north
``u_bank3``    4 (east)  R0           ``u_sram_lo`` south, ``u_sram_hi`` north
=============  ========  ===========  ======================================

The low halves of the two banks of a channel face each other at the same
height, and so do the high halves, so the first read mux stage in the
channel sees both banks' bits side by side.

Each channel holds its two banks' write registers, read capture registers and
the first read mux stage. The read path from the north row to the south edge
is about 180 um. It has a register in the channel and another at the south
edge before the read-out output register.

Top outline
^^^^^^^^^^^

The first estimate put the four 118 um slices in a row with three channels
of at most 10 um (4 x 118 + 3 x 10 = 502 um) in a top 505 um wide. The spine
below them held the 42 um descriptor macros with 5 um above and below, 52 um
in all, which made the top 236 + 52 + 2 = 290 um tall (505 x 290 um, 1.74).

As built (run 6), the width follows from the slices, with 8 um channels and
2 um at each edge. The sum of 4 x 122.69 + 3 x 8 + 2 x 2 = 518.75 um is
518.83 um on the macro grid. The slices stand at x = 1.73, 132.62, 263.09
and 393.98 um, and the grid leaves gaps of 7.8 to 8.2 um between them. The
spine's height is set by what it holds rather than by its area. The port
strips (8.64 um) along the south edge, a descriptor macro (42 um) above them
and three halos of 2 um make 56.64 um, which is 58.32 um of core on the
2.16 um grid. The 2.16 um pin strip below and a margin above the slices,
rounded to the grid, make the die 518.83 x 311.04 um (1.67). The die is
311.04 - 248.40 = 62.64 um taller than a slice. Of this, 60.48 um lie below
the slices (the spine and the pin strip) and 2.16 um above them. With the
slices counted as macros, the top is at 80.6% utilization.

Each slice's ``frag`` and ``rdo`` pins at the top lie directly below it, and
the buses run straight north through the strip that holds its ``top_port``.
The scoreboard, release and doorbell logic sit in a region in the middle of
the spine above the strips, under slices 1 and 2, with a descriptor macro on
each side (the west one in MY, the east one in R0, pins toward the logic),
and the doorbell pins lie in the middle of the south edge. The top has
2,292 signal pins, of which 533 bus pins lie under each slice (0.23 um apart
on average).

Routing and power grid
^^^^^^^^^^^^^^^^^^^^^^

=====  ==========  ========================================================
Level  Signals     Power
=====  ==========  ========================================================
slice  M2 to M6    M1 and M2 rails, M5 and M6 straps, M7 straps of 0.544 um
                   at 1.28 um as supply pins
top    M2 to M7    M1 to M7 grid in the spine, M8 and M9 straps of 2.0 um at
                   6.2 um over the whole die, bumps at 50 um pitch for each
                   rail
=====  ==========  ========================================================

Every milliamp of a slice passes through its M7 straps, and no signal of
either level uses M7 over a slice, so the straps take the widest width in the
layer's width table at the least spacing on the 32 nm grid. They cover 85% of
the layer, and the kit's deck has no M7 density rule. The slice's abstract
obstructs M5 to M7 over its whole outline, so the top's router stays off
those layers there.

Signal routes reach the cells' M1 pins through V1 only, since a router shape
on M1 at a pin widens the metal around the cell's V0, which the kit's
V0.M1.AUX.3 forbids. Over slices 2 and 3 the M8 and M9 straps carry VDD_SW
and VSS, with their own bumps. The bump lattice is centred on the switched
domain, so that no point of it lies more than 25 um from a VDD_SW bump in
either direction. Of the die's 66 supply bumps, the 30 over slices 2 and 3
carry VDD_SW and the other 36 carry VDD, and 70 bumps carry VSS.

Static IR drop must stay under 3% for each rail at 1.25 times peak power.
The drop scales with current, which makes this 3 / 1.25 = 2.4% at peak.
Because the drops of the two levels add, the budget is shared as 0.4% inside
the slice (from its M7 supply pins to its cells) and 2.0% at the top (from
the bumps to the slice pins and the top's cells). Peak power is all four slices at line rate
with full read-out, from the activity of the sustained workload, plus 5 mW
for each staging macro and 3 mW for each descriptor macro. The macros add
86 mW on VDD (16 staging and 2 descriptor macros) and 80 mW on VDD_SW, and
both macro figures are estimates.

Port and boundary budgets
-------------------------

The top's port budgets are those of the locked limits. An input figure is the
arrival after the core clock edge, and an output figure is the external delay
before the next edge. Both count from the edge as it arrives at the block's
registers, at the mean arrival over every register of the block, the slices'
included, since chip integration sees one clock pin and balances its tree
against that insertion delay. The flat analysis takes that mean directly. The
top's own analysis sees the slices only through their timing models and takes
the mean over the top's registers. The top's clock tree stage balances the
slices' registers against the top's, and the two references differ by what is
left of that balance; since the slices' tree is slower at FF against SS than
the top's, no delay closes it at both corners. The top's flow therefore holds
every port path to both references: an output's hold and an input's setup
count from the later mean, an output's setup and an input's hold from the
earlier one.

==================================================  ========  ========
Ports                                               Input     Output
==================================================  ========  ========
``fragN_valid``, ``fragN_data``, ``fragN_last``     480 ps
``fragN_ready``                                               535 ps
``rdoN_ready``                                      480 ps
``rdoN_valid``, ``rdoN_data``, ``rdoN_last``, and             535 ps
the other ``rdoN`` outputs
``db_ready``                                        585 ps
``db_valid``, ``db_data``                                     585 ps
other inputs (``pwr_iso_en`` among them)            430 ps
other outputs                                                 535 ps
all ports in shift mode                             40%       40%
==================================================  ========  ========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF (10 fF on the
doorbell).

The slice's budgets follow from the structure of ``top_port`` and are given
in the slice constraints. Fragment inputs pass the top's input buffer, the
BIST mux and the spine wiring. ``cmd``, ``rdo_ready`` and ``rst_n`` come from
top registers. Each slice output is a register that feeds a top register,
through a clamp for slices 2 and 3. The route from a slice pin to
``top_port`` is about 60 um, which at the platform's signal wire figures
(0.173 fF and 32 ohm per um) is 10 fF, driven by a ``BUFx4`` in about 80 ps
with the wire delay. Cell delays are the kit's SS figures at a 60 ps input
transition, and the 5% OCV is added on the top's share. Register-to-register
paths across the boundary also allow 65 ps for the difference in clock
arrival between the two levels. These allowances are estimates.

=========================  ========  ==============================================
Slice ports                Budget    Derivation
=========================  ========  ==============================================
``frag_valid``,            740 ps    480 at the top port, input buffer 40, BIST
``frag_data``,                       mux (``AO22x1``) 63, route 80, derated 672,
``frag_last`` (in)                   clock arrival 65
``cmd_*``, ``rdo_ready``,  260 ps    clock to QN 106, route 80, derated 195,
``rst_n`` (in)                       clock arrival 65
``scan_in`` (in)           640 ps    430 at the top port, 140 for the longer
                                     route from the top's scan pins, clock
                                     arrival 65
all outputs                250 ps    route 80, clamp (``AND2x2``) 52, setup 33,
                                     derated 172, clock arrival 65, rounded up
all ports in shift mode    45%       40% at the top, 5% for the spine
=========================  ========  ==============================================

Targets
-------

=========================================  ==============================================
Target                                     Limit
=========================================  ==============================================
setup                                      met at SS, 0.63 V, 100 C with 5% OCV, in
                                           all modes
hold                                       met at SS and FF, in all modes
slice utilization                          54%
channels between slices                    at most 10 um
SLVT cells                                 at most 35% of cells
static IR drop                             under 3% per rail at 1.25 times peak (0.4%
                                           slice, 2.0% top at peak)
switched-slice outputs                     none reaches always-on logic unclamped
VDD_SW off                                 four-state simulation of the final netlist
                                           leaves no top control output unknown while
                                           slices 0 and 1 keep releasing tiles
memory BIST                                passes in simulation of the final netlist,
                                           VDD_SW on and off
``bench_slice_ingress_min_per_kcycle``     at least 1000 (slowest slice)
``bench_doorbells_per_kcycle``             at least 1000
``bench_doorbell_latency_cycles``          at most 9
=========================================  ==============================================

The 1.0 GHz grade
-----------------

A second speed grade of the same block, for a product whose core clock runs
at 1.0 GHz. It is a drop-in for the 937.5 MHz layouts: the same RTL, the
same outlines, pin order,
pin places, bump lattice, M8 and M9 grid, the slice's M7 straps, power intent
and spare cells. Only the implementation below the top supply layers and the
constraints differ.

Clocks and modes
^^^^^^^^^^^^^^^^

``core_clk`` has a period of 1000 ps, 6.4 times the 156.25 MHz reference,
from the chip's fractional PLL. Uncertainty stays at 32 ps for setup and 8 ps
for hold, with 5% OCV; ``scan_clk`` stays at 10 ns. The top has the four modes
``func``, ``func_sw_off``, ``mbist`` and ``shift``, the slice ``func`` and
``shift``, with the case analysis of the modes table.

Port budgets
^^^^^^^^^^^^

The transport engine runs on the core clock in this product and is retimed
with it, so its ports keep their share of the period: 0.9375 times the
937.5 MHz grade's figures. The doorbells travel the same wires in the same
chip floorplan, and the isolation enable, BIST and scan ports come from
controllers that do not change, so these keep their absolute budgets.

==================================================  ========  ========
Ports                                               Input     Output
==================================================  ========  ========
``fragN_valid``, ``fragN_data``, ``fragN_last``,    450 ps
``rdoN_ready``
``fragN_ready``, ``rdoN_valid``, ``rdoN_data``,               502 ps
``rdoN_last`` and the other ``rdoN`` outputs
``db_ready``                                        585 ps
``db_valid``, ``db_data``                                     585 ps
other inputs (``pwr_iso_en`` among them)            430 ps
other outputs                                                 535 ps
all ports in shift mode                             40%       40%
==================================================  ========  ========

The slice's budgets follow from the same derivation as at 937.5 MHz. Only the
fragment inputs change: 450 ps at the top port, 183 ps through the top's input
buffer, the BIST mux and the spine, 5% on that share and 65 ps for the clock
arrival give 707 ps, rounded to 710 ps. The command, read-out ready, reset,
scan and output budgets stay as they are (260, 260, 260, 640 and 250 ps).

The constraint files hold the period and the transport budgets as variables
(``constraints/speed_grade.sdc``), and the grade's own files set them before
they source a level's file.

Targets
^^^^^^^

Every target of the targets table holds at the grade unchanged, at each level
and flat: setup at SS with 5% OCV and hold at SS and FF in every mode; slice
utilization 54% and channels of at most 10 um (the outlines are the 937.5 MHz
grade's); SLVT at most 35% of cells at each level and over the block; static
drop under 3% per rail at 1.25 times the grade's peak power (0.4% slice and
2.0% top at peak), with the memories' powers as before; no switched-slice
output unclamped; the four-state run with VDD_SW off; memory BIST on the final
netlist; scan; and the bench goals per 1000 cycles. The grade's power is
higher by its clock and by what closure adds, and it eats into the top's drop
on VSS, which was 1.81% against 2.0% at 937.5 MHz.

The grade's register-to-register paths lose 66.7 ps against the 937.5 MHz
grade. It is closed by physical means only: floorplan inside the same
outline, placement, sizing and threshold mix, and the clock trees. Useful skew
is used only where this specification states it and flat timing proves it;
it states none. The grade's sign-off configurations are ``tss_slice_g1000``
and ``tss_top_g1000``; their frozen check holds each level's outline, pins,
pin order and the supply layers above its signal routing to the 937.5 MHz
grade's layouts.
