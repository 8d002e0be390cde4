Interface
=========

The tile staging and release scheduler has two levels. ``tss_top`` connects
to the transport engine, the consumer side and the power controller.
``tss_slice`` is hardened once and placed four times inside ``tss_top``, one
for each 200G port. Every signal below is sampled on the rising edge of the
core clock (port ``clk``), 937.5 MHz in operation, unless a row says
otherwise. Bit 0 is the least significant bit. Byte ``i`` of a 256-bit word
is bits ``8*i+7`` to ``8*i``.

Sizes
-----

====================  =======  ============================================
Name                  Value    Use
====================  =======  ============================================
``SLOTS``             64       scoreboard window, parameter of ``tss_top``,
                               64 to 192
slot field            8 bits   slot number, 0 to ``SLOTS``-1
row                   10 bits  staging row of a slice (1024 rows of 32 bytes)
byte address          15 bits  byte in a slice's 32 KiB of staging
length                14 bits  tile or fragment length in bytes, 1 to 8192
``CMD_CREDITS``       4        read-out commands a slice can hold
====================  =======  ============================================

A length field of 0, or above 8192, is illegal. Row ``r`` lies in bank
``r mod 4`` at bank address ``r div 4``.

Top-level ports
---------------

Ports ``fragN_*`` and ``rdoN_*`` exist for N = 0 to 3, one set for each slice.

=====================  ====  =====  ==============================================
Port                   Dir   Width  Function
=====================  ====  =====  ==============================================
``clk``                in    1      core clock
``rst_n``              in    1      block reset, active low, asynchronous to the
                                    core clock
``sw_rst_n``           in    1      reset of slices 2 and 3, active low,
                                    asynchronous
``pwr_iso_en``         in    1      isolation of slices 2 and 3, synchronous
``fragN_valid``        in    1      fragment beat valid
``fragN_ready``        out   1      fragment beat ready
``fragN_data``         in    256    fragment beat
``fragN_last``         in    1      last beat of a packet
``rdoN_valid``         out   1      read-out beat valid
``rdoN_ready``         in    1      read-out beat ready
``rdoN_data``          out   256    read-out beat
``rdoN_last``          out   1      last beat of a tile
``rdoN_slot``          out   8      slot of the tile
``rdoN_bytes``         out   6      valid bytes in this beat, 1 to 32 (0 on an
                                    aborted beat, whose data is unspecified)
``rdoN_abort``         out   1      the tile was cut off by isolation or reset
``db_valid``           out   1      doorbell valid
``db_ready``           in    1      doorbell ready
``db_data``            out   64     doorbell word
``mbist_en``           in    1      run memory BIST
``mbist_done``         out   1      BIST finished
``mbist_fail``         out   5      BIST result, bits 0 to 3 for the slices, bit 4
                                    for the descriptor memories
``scan_clk``           in    1      scan shift clock, 100 MHz
``test_mode``          in    1      selects ``scan_clk`` and enables scan outputs;
                                    changes only while both clocks are stopped
``scan_en``            in    1      scan shift enable
``scan_in``            in    40     scan chain inputs
``scan_out``           out   40     scan chain outputs
=====================  ====  =====  ==============================================

Scan chain ``8*s+c`` is chain ``c`` of slice ``s`` (s = 0 to 3). Chains 32 to 39
are the top's own.

Slice ports
-----------

=====================  ====  =====  ==============================================
Port                   Dir   Width  Function
=====================  ====  =====  ==============================================
``clk``                in    1      core clock, or scan clock in test mode
``rst_n``              in    1      synchronous reset, active low
``frag_valid``         in    1      fragment beat valid
``frag_ready``         out   1      ready, one cycle of latency (see below)
``frag_data``          in    256    fragment beat
``frag_last``          in    1      last beat of a packet
``upd_valid``          out   1      arrival update
``upd_slot``           out   8      slot of the update
``upd_bytes``          out   14     bytes that arrived for the slot
``cmd_valid``          in    1      read-out command
``cmd_slot``           in    8      slot
``cmd_row``            in    10     first row of the tile
``cmd_bytes``          in    14     tile length in bytes
``cmd_credit``         out   1      one command credit returned
``done_valid``         out   1      read-out completion
``done_slot``          out   8      slot of the completed read-out
``rdo_valid``          out   1      read-out beat valid
``rdo_ready``          in    1      read-out beat ready, from a top register
``rdo_data``           out   256    read-out beat
``rdo_last``           out   1      last beat of a tile
``rdo_slot``           out   8      slot
``rdo_bytes``          out   6      valid bytes, 1 to 32
``scan_en``            in    1      scan shift enable
``scan_in``            in    8      scan chain inputs
``scan_out``           out   8      scan chain outputs
=====================  ====  =====  ==============================================

Every slice output leaves a register. ``upd``, ``done`` and ``cmd_credit``
have no back-pressure: the top takes every update, completion and credit.

Packets
-------

A packet on ``fragN`` is a header beat followed by its payload beats. The
beat that ends a packet has ``fragN_last`` high. Byte 0 of the header holds
the packet type.

=======  ===================  ============================================
Type     Name                 Beats
=======  ===================  ============================================
0x01     data fragment        header, then ceil(length/32) payload beats
0x02     descriptor post      header only (``last`` high), ``frag0`` only
0x03     register write       header only (``last`` high), ``frag0`` only
other    reserved             discarded through ``last``
=======  ===================  ============================================

Data fragment header:

=========  ==============================================================
Bits       Field
=========  ==============================================================
7:0        type, 0x01
15:8       slot
30:16      byte address in the home slice's staging memory
47:32      length in bytes (bits 47:46 are zero)
255:48     zero
=========  ==============================================================

Payload byte ``k`` of the fragment is byte ``k mod 32`` of payload beat
``k div 32``. The slice writes it to staging byte ``address + k``. A fragment
never wraps past byte 32767. Bytes of the last payload beat beyond the length
are ignored.

If ``last`` comes before ``ceil(length/32)`` payload beats, the slice writes the
bytes that came and ends the packet at ``last``. If ``last`` comes later, the
extra beats are discarded. In both cases the update carries the header's
length. Such a packet is a sender error. A data fragment whose length is 0 or
above 8192, or whose last byte would lie beyond byte 32767, is discarded
through ``last`` with no write and no update.

Descriptor post (``frag0`` only):

=========  ==============================================================
Bits       Field
=========  ==============================================================
7:0        type, 0x02
15:8       slot
17:16      consumer queue
19:18      home slice
29:20      base row
47:32      tile length in bytes
127:64     doorbell word (bit 127, doorbell bit 63, must be zero)
255:128    zero
=========  ==============================================================

Register write (``frag0`` only):

=========  ==============================================================
Bits       Field
=========  ==============================================================
7:0        type, 0x03
15:8       register address
63:32      write data
=========  ==============================================================

Packets of type 0x02 and 0x03 on ``frag1`` to ``frag3`` are discarded. Every
slice discards every packet that is not a data fragment, including those that
``top_config`` takes from ``frag0``.

Registers
---------

=======  ==================  =====  =====  ======================================
Address  Name                Bits   Reset  Function
=======  ==================  =====  =====  ======================================
0x00     ``QUEUE_ENABLE``    3:0    0x0    bit q enables release from queue q
=======  ==================  =====  =====  ======================================

No queue releases after ``rst_n`` until a write to ``QUEUE_ENABLE`` sets its
bit. Posts and fragments are accepted as usual before that write, and their
tiles wait in their queues, so the transport engine writes the register once
the consumers of the queues are set up. A write to another address has no
effect. A write takes effect for release decisions two cycles after the header
is accepted at ``frag0``. A disabled queue keeps its slots. Retired slots
(error doorbells) of a disabled queue also wait.

Handshakes
----------

Top ports
^^^^^^^^^

``fragN``, ``rdoN`` and ``db`` are valid/ready streams. A beat transfers in
a cycle in which valid and ready are both high. Valid, once high, stays high
with its data unchanged until the beat transfers. Ready may change in any
cycle. All top outputs leave registers, so ``fragN_ready`` does not depend on
``fragN_valid`` in the same cycle.

Slice ingress
^^^^^^^^^^^^^

At the slice, ``frag_ready`` has a latency of one cycle. A beat transfers in
a cycle in which ``frag_valid`` is high and ``frag_ready`` was high in the
previous cycle. The top registers the slice's ``frag_ready`` onto
``fragN_ready`` and passes valid, data and last through unregistered, so
both sides see the same transfers. The slice holds one beat of skid for the
cycle after it lowers ready.

The slice lowers ``frag_ready`` only to keep a staging bank's write queue
from overflowing. Which rows need a merge read follows from the staging rules
in the specification's section on staging banks, and depends only on each
row's own writes and read-outs. At the port, each payload beat brings the row
of its first byte, and a last beat that ends in the next row brings that row
one cycle later. A stream whose rows need no merge read is taken at one beat
per cycle. So is a stream with merge reads in which no bank gets more than
two rows in any four cycles, two merge reads less than three cycles apart,
or a row that repeats the row it got before.

Beyond that, merges can lower ready, and one-beat fragments that each merge a
row of one bank are taken at that bank's rate of one merge every three
cycles. When such fragments are offered back to back after the port has been
idle for 16 cycles, the last beat of the n-th passes the port at most
3(n - 1) edges after the header of the first, for n of 2 or more.

Read-out commands
^^^^^^^^^^^^^^^^^

The top holds ``CMD_CREDITS`` credits for each slice after reset. It sends a
command (one cycle of ``cmd_valid``) only with a credit in hand, and spends it.
The slice pulses ``cmd_credit`` when it removes a command from its queue to
start it. A slice in reset, or isolated, has no credits at the top, and the
top sets its credit count to ``CMD_CREDITS`` again when the slice's reset
ends.

Slice read-out
^^^^^^^^^^^^^^

``rdo_ready`` comes from a register in ``top_port``. A beat transfers in a
cycle in which ``rdo_valid`` and ``rdo_ready`` are both high. The top's
two-entry buffer raises ``rdo_ready`` only when it can take a beat in the
next cycle whatever its output does.

The slice streams a tile's rows in order, from ``cmd_row`` for
``ceil(cmd_bytes/32)`` beats. Every beat carries 32 bytes except the last,
which carries ``cmd_bytes - 32*(beats-1)``; ``rdo_bytes`` says how many.
Bytes beyond them are unspecified. Read-outs leave in the order of their
commands.

The slice raises ``done_valid`` with the slot when it issues the bank read of
a tile's last row, before the last beat leaves, so that the top frees the
slot before a consumer can see ``rdoN_last``.

Arrival updates
^^^^^^^^^^^^^^^

The slice sends one update for each data fragment, with the header's slot and
length, when the fragment's last row enters its bank's write queue.
``upd_valid`` is high at most four edges after the edge that takes the
fragment's last beat. Updates of one slice leave in
the order of their fragments.

Doorbells
^^^^^^^^^

A doorbell is the posted doorbell word with bit 63 as the error flag. A
normal doorbell has bit 63 low and bits 62:0 as posted. An error doorbell has
bit 63 high, bits 62:0 as posted, and no read-out follows it.

Slots
-----

States
^^^^^^

=============  ==============================================================
State          Meaning
=============  ==============================================================
free           no post since the slot was last freed; the arrived
               count may be above zero, except after an error
               doorbell, when updates are dropped until the next post
posted         descriptor posted, in its queue, count below length
ready          posted and count equal to length, or retired with an error
released       doorbell issued, read-out not yet complete
=============  ==============================================================

The arrived count of a slot adds the bytes of every update that names it. A
post may come before, among or after the fragments of its tile. The slot is
ready in the cycle after the later of its post and its last update is taken
by the scoreboard.

The slot is retired (ready with the error flag) when:

- an update names it from a slice other than the posted home slice;
- its count passes the posted length;
- it is posted after a data fragment header for it transferred at port 2 or
  3 and that slice was isolated or reset since;
- it is unreleased, posted, and homed on slice 2 or 3 while that slice is
  held in reset (see `Isolation and the switched slices`_), including a post
  that reaches the scoreboard in that time.

The count has no upper limit. However far it passes the posted length, the
slot stays retired.

A post to a slot that is not free is dropped. An update naming a released
slot is dropped. A duplicate fragment that passes the port once its tile is
released is a sender error. The read-out of the rows that it writes is then
undefined, and its update can count for the slot's next tile. A post or update naming a slot at or above ``SLOTS`` is
dropped. A post whose length is 0 or above 8192 is
dropped.

A released slot is free again in the cycle after the scoreboard takes its
completion, or at once if the release was an error doorbell. After a normal
doorbell, the transport engine may post the slot again, and send its
fragments, once it has taken the slot's last read-out beat at the top.

After an error doorbell, fragments of the retired tile can still arrive, and
the transport engine may go on sending them. Until the slot's next post is
taken, the slot drops every update that names it, and a data fragment header
that names it at port 2 or 3 does not mark it failed (the slices still write
the fragment's bytes). The slot's next tile is therefore sent in this order:

- the post transfers at ``frag0`` once the error doorbell has been taken, and
  at least 6 edges after the edge that takes the last beat of the retired
  tile's last fragment (the update can leave the slice 4 edges after that
  beat and passes two registers of the top);
- the tile's fragments transfer after the post, so that the header of each
  transfers at a later edge than the post.

The scoreboard takes a post two edges after it transfers, and an update at
least three edges after the last beat of its fragment, so a fragment sent
in this order cannot overtake its post. A fragment of the next tile that
transfers earlier is not counted, and the tile then never becomes ready.
Every other tile keeps the free order of post and fragments.

Queues and release
^^^^^^^^^^^^^^^^^^

Each consumer queue is a list of slots in the order of their posts. Only the
head of a queue can be released. In a cycle the top releases at most one
head: of the queues whose head is ready, whose bit in ``QUEUE_ENABLE`` is set,
and whose release can proceed, it picks by round robin, starting after the
queue picked last (queue 0 first after ``rst_n``). A normal release needs a free entry in the doorbell buffer
and a command credit of the home slice. An error release needs only the
doorbell buffer.

A release issues the doorbell, sends the read-out command (slot, base row,
length) to the home slice, and advances the queue's head in the same cycle.

Requests that meet
^^^^^^^^^^^^^^^^^^

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
two updates to one slot in one cycle            both counted (different slices
                                                also retire the slot)
post and last update of a slot in one cycle     ready in the next cycle
post to an empty queue while its head is        the new slot becomes the next
released                                        head; nothing is lost
post behind a head that has no next slot        loaded as the next slot
final update to a head or next slot             its ready flag is written at
                                                once, in the same cycle
head and next slot of one queue both complete   both released in order on
in one cycle                                    consecutive cycles
merge write and read-out of one row             the read-out returns the merged
                                                row
two fragments writing parts of one row          both parts are kept, in any
                                                order
post to the descriptor memory being read        written to the other memory
==============================================  ===============================

Latency
^^^^^^^

Without contention, the doorbell of a tile whose post came earlier is valid at
``db_valid`` eight cycles after the edge that transfers the tile's last
fragment beat.

Resets
------

``rst_n`` and ``sw_rst_n`` are synchronized in ``top_reset`` and pipelined to
every register that needs a reset.

==============  =========  ======================================================
Reset           Minimum    Effect
==============  =========  ======================================================
``rst_n``       16 cycles  whole block: every slot free, counts zero, queues
                           empty, credits full, BIST idle, ``QUEUE_ENABLE`` 0x0
``sw_rst_n``    16 cycles  slices 2 and 3 and their ``top_port`` logic, except the
                           packet and read-out records below
``pwr_iso_en``  4 cycles   as ``sw_rst_n``, with the clamps closed (see
                           `Isolation and the switched slices`_); once raised,
                           it stays high for at least 4 cycles
==============  =========  ======================================================

Each length counts core clock cycles, and covers the synchronizer (3
cycles), the reset pipeline to the slices (2 cycles) and the slices' own
pipeline. A shorter pulse of ``pwr_iso_en`` opens the clamps before the
reset has reached the slices, and their read-out beats can then carry wrong
data, slot or byte count.

A reset takes effect at the ports at most 6 cycles after the pin falls (3
synchronizer stages, 2 pipeline stages and the port register), and it ends
there at most 6 cycles after the pin rises. After ``rst_n`` the first
transfer is 7 edges after the first edge that follows the rise. Isolation
takes effect at ports 2 and 3 four cycles after the first edge that samples
``pwr_iso_en`` high, and until then ``frag2_ready`` and ``frag3_ready`` can
be high. While a reset
is in effect, and for the first cycle after it, the ports of the logic behind
it transfer nothing: ``fragN_ready`` is low, ``rdoN_valid`` and
``db_valid`` are low, and no command or update is taken. The one exception
is ``rdoN`` of slices 2 and 3 under ``sw_rst_n`` or isolation, whose
read-out buffer lies outside that reset and delivers the aborted last beats
described below. The first transfer
can be in the second cycle after the reset ends at the port. After ``rst_n``
the transport engine starts every stream with a header.

Slices 2 and 3, and their ``top_port`` logic apart from the records and the
read-out buffer below, are held in reset while ``pwr_iso_en`` is high, while
``sw_rst_n`` is low, and for 16 cycles after both have ended. The 16 cycles
are counted after ``pwr_iso_en``'s input register or ``sw_rst_n``'s
synchronizer, and the reset then passes two pipeline stages and the port
register. Each column of the table below counts from its own pin: E is the
first edge that samples ``pwr_iso_en`` low in the first column, and the first
edge after the rise of ``sw_rst_n`` in the second. Where only one pin ends a
hold, its column gives the edges. Where both end it, the 16 cycles start after
the later of the input register and the synchronizer, so each event comes at
the later of the two edges that the columns give:

=======================================================  =================  ===============
Event                                                    ``pwr_iso_en``     ``sw_rst_n``
                                                         falls              rises
=======================================================  =================  ===============
the slices' ``rst_n`` rises                              E+18               E+20
the reset ends at ports 2 and 3                          E+19               E+21
first transfer on ``frag2`` and ``frag3``                E+21               E+23
a post homed on slice 2 or 3 that transfers at           E+16 or earlier    E+18 or earlier
``frag0`` is retired
a post homed on slice 2 or 3 is taken normally           from E+17          from E+19
=======================================================  =================  ===============

Each figure after ``sw_rst_n`` is one cycle later where the synchronizer
resolves the rise late. The transport engine therefore posts a tile homed on
slice 2 or 3 again from the later of edge E+17 of the first column and edge
E+20 of the second: from E+17 after isolation alone, and from E+20 after
``sw_rst_n`` alone.

Isolation and the switched slices
---------------------------------

A switched slice is held in reset while ``pwr_iso_en`` is high or
``sw_rst_n`` is low, and for 16 cycles after both have ended (see
`Resets`_ for the edges). While slice 2 or 3 is held so:

- every output of the slice is clamped low at the top while ``pwr_iso_en`` is
  high, and the top drops the slice's updates and completions held in its
  registers on the way to the scoreboard;
- ``fragN_ready`` is low once the isolation or reset has taken effect at the
  port (see `Resets`_), and the slice's credits are zero;
- every posted, unreleased slot homed on the slice is retired and released
  with an error doorbell in its queue's order, and so is every post homed on
  the slice that reaches the scoreboard in this time;
- a free slot for which a data fragment header transferred at the slice's
  port, since the slot was last freed, is marked failed, so its later post is
  retired and its count cleared (the header is recorded at the top's port, so
  a fragment whose update was still inside the slice is covered);
- every released slot homed on the slice whose completion has not been taken
  is freed;
- every released tile of the slice whose read-out has not ended at the
  top's port gets one last beat on ``rdoN`` with ``rdoN_abort`` high, after
  the beats already held in the top's read-out buffer, in command order. A
  tile whose last beat is already in the read-out buffer ends with that beat
  and gets no aborted beat.

A data fragment header counts as transferred at the port even when it is
taken in the edges before a reset reaches the port, and an illegal data
fragment header marks its slot too. In the first cycle after the slice's
reset pin falls, a head homed on the slice can still be released normally,
and its tile then ends with an aborted read-out.

The transport engine must not post a tile homed on slice 2 or 3, nor send it
fragments, while that slice is held in reset. After a loss it reuses a slot
only after the slot's doorbell and its last or aborted read-out beat, and
after an error doorbell in the order given in `Slots`_. ``pwr_iso_en`` is
raised, and ``sw_rst_n`` lowered, only while no header is offered and not yet
taken on ``frag2`` and ``frag3``, because valid/ready keeps such a header
offered across the hold and it would be taken afterwards as a new fragment.
Payload beats of an open packet may stay offered, and are discarded after the
hold.

The top keeps, for each of ports 2 and 3, a record of whether a fragment
packet is open (a beat without ``last`` has transferred) and the list of
released tiles whose read-out has not ended. Neither is cleared by
``sw_rst_n`` or isolation. After the slice's reset ends, the top accepts and
discards beats of an open packet through its ``last`` before it passes any
beat to the slice.

The power controller raises ``pwr_iso_en`` at least 4 cycles before VDD_SW
falls, and lowers it at least 4 cycles after VDD_SW is stable again. Slices 0
and 1 keep staging and releasing throughout.

Memory BIST
-----------

BIST starts in the first cycle after ``rst_n`` ends in which ``mbist_en`` is
high, and runs once. ``mbist_en`` rises only while ``rst_n`` is low, or while
the block is idle (no beat offered and no packet open at any port, and every
doorbell and read-out beat taken), and must stay high until ``mbist_done``.
The ports are gated by a register of ``mbist_en``, so a beat offered in the
first cycle with ``mbist_en`` high can still transfer. From the second cycle
the top's ports transfer nothing (``fragN_ready``, ``rdoN_valid`` and
``db_valid`` low) and the scoreboard ignores updates and completions.
``top_mbist`` drives each slice's fragments, commands and read-out ready, and
checks the read-out data. It tests the descriptor memories through their own
pins. A slice that is isolated, or held in reset by ``sw_rst_n``, in the cycle
in which BIST starts is skipped and reports a pass. A slice that transfers
nothing for 256 cycles while BIST waits on it is failed and is not driven
again, so an isolation during the run cannot hang the test. ``mbist_done`` rises when all have finished, and ``mbist_done`` and
``mbist_fail`` hold until ``rst_n``. A reset must follow every BIST run before
functional traffic.

Each slice is tested in four elements over its 1024 rows, all through its
fragment and read-out ports. Row ``r`` lies in bank ``r mod 4`` at macro
address ``r / 4``, so each element takes the words of every staging macro in
the same order as the rows.

=======  ==========  ===============  ==================================================
Element  Row order   Operation        Transfers
=======  ==========  ===============  ==================================================
1        ascending   write ``D(r)``   4 fragments of 8192 bytes, from rows 0, 256, 512
                                      and 768
2        ascending   read ``D(r)``    4 commands of 8192 bytes, from the same rows
3        ascending   write ``~D(r)``  as element 1
4        descending  read ``~D(r)``   1024 commands of 32 bytes, from row 1023 down to
                                      row 0
=======  ==========  ===============  ==================================================

The word ``D(r)`` holds 0x55 bytes when ``r`` is even and 0xAA bytes when it
is odd (the background), and in every 64-bit group bits 1 to 9 are inverted
where the same bits of ``r`` are 1 (the row mark). Every row of a slice
therefore holds a word of its own. A read element starts 65 cycles after the
last fragment beat of the write before it. Every beat read is compared in
full with the word of its row, and ``last`` with the end of its command. A
difference, or a stall, sets the slice's bit of ``mbist_fail``.

Outside the row marks, consecutive beats invert every data pin of the
fragment and read-out buses, and adjacent pins always hold opposite values.
A mark pin takes both values in every element and is inverted in 512 (bit
1) to 1022 (bit 9) of the 1023 changes between beats. Every pair of adjacent
data pins holds both 01 and 10 in every element.

The descriptor macros are tested through their own pins with March C-, both
macros at once and one word an operation:

=======  ==========  ===================
Element  Order       Operations per word
=======  ==========  ===================
1        ascending   write 0
2        ascending   read 0, write 1
3        ascending   read 1, write 0
4        descending  read 0, write 1
5        descending  read 1, write 0
6        ascending   read 0
=======  ==========  ===================

Value 0 is 0x55 bytes in an even word and 0xAA bytes in an odd word, and
value 1 is its complement. Each read is compared in full with its expected
word. The slices and the descriptor macros are tested at once, and with
every slice tested BIST takes about 6,300 cycles, which the slices set.

The faults that BIST detects and misses are listed below. A staging row runs
through the slice's write and read paths, so a fault there counts as a
fault of the row.

=========================================  =========================  ===================
Fault                                      Staging macros             Descriptor macros
=========================================  =========================  ===================
stuck-at, every bit                        detected                   detected
transition                                 one direction of every     both directions
                                           bit, from its ``D(r)``
                                           value to the complement
address decoder: an address that reaches   detected                   detected
no word, a word that no address reaches,
an address that reaches several words,
several addresses on one word
coupling between bits of different words   not detected               detected
(inversion, idempotent, state; unlinked)
coupling between bits of one word          not detected               not detected
neighbourhood pattern sensitive faults,    not detected               not detected
data retention, read disturb
=========================================  =========================  ===================

A fault marked as not detected is one that the test is not built to find,
although some of its instances fail it. A coupling fault in a staging macro,
for example, is found when its aggressor lies above its victim and the write
of element 3 drives the victim back to its ``D(r)`` value. A decoder fault
of the bank select, or of the slice's row path, reads a word of another row
and is detected like one inside a macro.

On the buses between the top and each slice, BIST detects the following
faults in the recorded pin order.

=========================================  ===========================================
Bus fault                                  Coverage
=========================================  ===========================================
stuck-at, and opens that settle to a       detected on every pin of ``frag_data``,
value                                      ``rdo_data`` and ``cmd_row``
wired-AND and wired-OR bridges between     detected on the same pins (element 4
adjacent pins                              addresses every row)
path delay with crosstalk (a victim        excited at speed on every pin outside the
switching against both neighbours)         row marks, in every change between beats
glitches on a quiet victim, and opens      excited only where a mark pin stays quiet
with quiet neighbours                      between beats
bridges between pins of one bus that are   detected between pins an odd number of
not adjacent                               places apart, and between pins an even
                                           number apart only where one carries a
                                           mark bit that the other does not
bridges between different buses            not detected
``cmd_bytes``                              carries only 32 and 8192
valid, ready, ``last``, the update and     exercised by the BIST traffic, and
completion fields                          detected only where a fault changes the
                                           data read or stalls a transfer
=========================================  ===========================================
