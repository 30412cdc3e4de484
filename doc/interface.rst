Kasos-EFC interface
===================

Kasos-EFC receives cluster packets from ten strip chips, sorts them by
trigger into events and sends one 256-bit frame every 64 core cycles on
eight uplink lanes. This manual gives what is seen at the ports and in the
registers. Everything here can be checked at the pins, and a testbench
needs nothing else.

Ports
-----

Every signal port passes through a pad cell of the pad ring. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Side
     - Function
   * - ``lane_in[9:0]``
     - in
     - west
     - Strip-chip lanes, 80.16 Mb/s, sampled on the rising edge of ``rx_clk``.
   * - ``rx_clk``
     - in
     - west
     - Lane clock returned from the hybrid, 80.16 MHz.
   * - ``up_data[7:0]``
     - out
     - east
     - Uplink lanes, one frame bit per ``up_clk`` cycle on each lane.
   * - ``up_clk_out``
     - out
     - east
     - Forwarded uplink clock, 60.12 MHz. ``up_data`` changes after its rising edge.
   * - ``clk_core``
     - in
     - south
     - Core clock, 120.24 MHz.
   * - ``clk_bc``
     - in
     - south
     - Bunch-crossing clock, 40.08 MHz.
   * - ``cmd[1:0]``
     - in
     - south
     - Command bus, sampled on the rising edge of ``clk_bc``.
   * - ``rst_n``
     - in
     - south
     - Chip reset, active low, asynchronous.
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI slave, mode 0, up to 10 MHz.
   * - ``spi_miso``
     - out
     - north
     - SPI data out. Low while ``spi_cs_n`` is high in functional mode.
   * - ``scan_clk``
     - in
     - north
     - Tester clock for shift and for capture of the slow domains.
   * - ``scan_en``, ``test_mode``
     - in
     - north
     - Test controls. ``test_mode`` must be low in operation.
   * - ``scan_in[3:0]``
     - in
     - north
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - north
     - Scan chain outputs. Low in functional mode.

Lane packets
------------

A lane idles low. A strip chip sends exactly one packet for every trigger,
in trigger order, also when it has no cluster. Bits are sent most
significant first, one per ``rx_clk`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - start
     - 1
     - Always 1.
   * - tag
     - 4
     - The strip chip's bunch-crossing number of the trigger.
   * - count
     - 4
     - Number of clusters N, 0 to 15.
   * - header parity
     - 1
     - Even parity over tag and count (the XOR of those eight bits).
   * - clusters
     - 12 N
     - N cluster positions of 12 bits each.
   * - cluster parity
     - 1
     - Even parity over all cluster bits. Sent also for N = 0, as 0.

A packet is therefore 11 + 12 N bits long. At least one low bit must follow
it before the next start bit. The strip address of a cluster is the cluster
position plus the lane's ``CHIP_OFFSET`` register, modulo 2^16, as in the
address expansion of the LHCb Upstream Tracker TELL40 data processing paper
(section III.A, Input Blocks).

After ``rst_n`` or a lane's soft reset ends, the receiver ignores the lane
until it has seen 16 consecutive low bits. A packet in flight at the release
that still holds 16 low bits in a row is then taken from its middle, so a
lane is released only while no such packet is in flight.

Queue words
-----------

Each lane has a queue of 256 words of 32 bits. The receiver writes one
header word per packet and one word per cluster. The fragment's last word
is written one bit time after the cluster parity bit and carries the
cluster parity result. For N = 0 the header word is that last word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 31
     - 1 (header)
   * - 30
     - dropped: the clusters were not stored, because the queue had no room for N + 1 words
   * - 29
     - header parity error
   * - 28
     - cluster parity error (valid where the header is the last word)
   * - 27:16
     - 0
   * - 15:8
     - lost: number of packets before this one that found the queue without room for a single word, up to 255, which stands for that many or more
   * - 7:4
     - tag
   * - 3:0
     - count N as received

.. list-table:: Cluster word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 31
     - 0 (cluster)
   * - 30
     - last cluster of the fragment
   * - 29
     - 0
   * - 28
     - cluster parity error (valid on the last cluster)
   * - 27:16
     - cluster position as received
   * - 15:0
     - strip address

Each word is written on the ``rx_clk`` edge after its last bit, and the
fragment's last word on the edge that samples the bit after the cluster
parity bit.

A queue never overflows. The receiver stores a fragment's clusters only
when the queue has room for all N + 1 words, and otherwise writes the
header alone with the dropped flag. When there is not even room for the
header, the packet is counted in the receiver, and the count is written
into the ``lost`` field of the next header that is written. The room is
judged on ``rx_clk`` from a delayed copy of the read pointer, so it is never
overstated. The lane's reader takes the lost packets as answers to the
triggers that come next in its order, before it judges the header
(Events, Fragments).

Commands
--------

``cmd[0]`` carries triggers. Every ``clk_bc`` cycle in which ``cmd[0]`` is
sampled high is one trigger, for the bunch crossing of that cycle.
Triggers in consecutive cycles are separate triggers.

``cmd[1]`` carries serial commands, most significant bit first. A command
is a start bit (1), a 3-bit code and an even parity bit over the code. The
receiver looks for the next start bit in the cycle after the parity bit. A
command whose parity is wrong is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Name
     - Action
   * - 001
     - BCR
     - Bunch-crossing counter reset. The cycle after the one in which the parity bit is sampled has bunch-crossing number 0.
   * - others
     - none
     - Ignored.

The bunch-crossing counter counts ``clk_bc`` cycles modulo 16. ``rst_n``
sets it to 0, so that the first cycle sampled after the reset has ended has
number 0, and BCR sets it as above.

Events
------

The event table holds up to ``EVENTS`` events in flight, in trigger order.
Each trigger that finds a free entry opens an event with:

* the extended tag, the 8-bit count of triggers since ``rst_n`` (the first
  trigger has extended tag 0);
* the bunch crossing, the trigger's bunch-crossing number plus
  ``BC_OFFSET``, modulo 16, which the headers of the strip chips must carry;
* the truncated flag, set when truncation is active as the event opens.

A trigger that finds the table full is an overflow. Its extended tag is
used up all the same, so later tags stay correct, ``OVERFLOW_COUNT``
counts it, and every lane owes an answer to it, which never goes into an event
without a flag (below).

An event leaves the table when its last frame is handed to the uplink.

Fragments
~~~~~~~~~

Lane *i* takes its fragments in queue order. Its current event *k* is the
oldest event in the table that lane *i* has not closed. Each lane keeps a
late list of up to ``EVENTS`` bunch crossings: those of events that it
closed as missing by rule 5, by the timeout or by a lane reset, and those
of events that it closed with a mismatch by rule 6, except the events that
lost packets are charged to (below). When the list is full the oldest
entry is overwritten.

Each lane also counts the answers that it owes to overflowed triggers
ahead of *k*. When the lane closes an event, the overflows between that
event and the next one in the table are added, or with no next event all
overflows since it, and while the lane has no current event each further
overflow is added as it happens. A fragment accepted for a later event by
rule 5 sets the count to 0, because the answers owed ahead of it were lost
with the fragments of the events that it marks. The lane also counts, up
to 31, the events that it closed by the timeout or by a lane reset since
it last accepted a fragment, whose answers may still come; a late
fragment or a lost packet (below) takes one from this count, and every
accepted fragment sets it to 0. The count of owed answers, like the runs
of overflows that the table keeps between its events, is 17 bits wide and
stops at 131,071, which stands for that many or more. A lane whose count
reaches 131,071 can no longer tell owed answers from its fragments, so from
then until ``rst_n`` every fragment that it gives an event sets the
mismatch flag. However many triggers overflow in a row, no answer to an
overflowed trigger goes into an event without a flag.

A header whose ``lost`` field is not 0 follows that many packets that the
receiver could not store. Strip chips answer in trigger order, so the lost
packets answered the triggers that come next in the lane's order. Before
the rules below, the lane takes them one by one: from the count of owed
answers while it is not 0, then from the count of events closed by the
timeout or a lane reset, and then each lost packet marks the lane missing
for its current event *k*, and the overflows after *k* join the count of
owed answers as for any close. Lost packets left when the lane has no
current event and owes nothing are passed over. An event that a lost
packet is charged to has no late fragment to come, so no late list entry
stands for it: a lost packet taken from the count of closed events removes
the entry of the oldest of those events that is still in the list, and an
event *k* that a lost packet closes never enters it. A later answer to an
overflowed trigger on its bunch crossing is then one of the owed answers
of rule 1. So an
event whose fragment was lost closes missing, and the fragments after the
lost ones go to their own events. A ``lost`` field of
255 may stand for more packets than it counts, so from then until
``rst_n`` the lane sets the mismatch flag on every fragment that it gives
an event, as with a count of 131,071.

A header with tag *t* is handled by the first rule that applies:

#. The lane owes answers to overflowed triggers. Strip chips answer in
   trigger order, so the fragment is one of them whatever its tag, or a
   late fragment among them. It is read, dropped and counted in
   ``LATE_COUNT``. Where the header has no parity error and *t* is in the
   late list, the entry leaves the list (the oldest one where the tag is
   there twice), and otherwise the count falls by one.
#. A header with a parity error is accepted for *k*, with the mismatch
   flag. Its tag is not used for any other rule, and with no current
   event it waits.
#. *t* equals the bunch crossing of *k*. The fragment is accepted for *k*.
#. *t* is in the late list. The fragment is a late fragment. It is read,
   dropped and counted in ``LATE_COUNT``, and the entry leaves the list
   (the oldest one where the tag is there twice).
#. *t* equals the bunch crossing of a later event *k* + *j* in the table,
   the nearest such event first. Lane *i* is marked missing for events *k*
   to *k* + *j* - 1, which go into its late list, and the fragment is
   accepted for *k* + *j*.
#. Otherwise, if the lane has a current event, the fragment is accepted
   for *k* with the mismatch flag, and the bunch crossing of *k* goes into
   the late list, so that the real fragment of *k* is dropped as late
   when it comes.
#. With no current event, the header waits until an event opens or an
   overflow makes rule 1 apply.

A packet that a strip chip never sends, or that the lane loses without the
receiver seeing it, is not counted anywhere, so the lane stays one packet
behind. An answer to an overflowed trigger that is never sent stays owed,
and the lane's next fragment is dropped in its place by rule 1, while its
event *k* stays the current event. *k* closes missing by the timeout or by
rule 5 when the next fragment carries another bunch crossing. Where the
events after *k* carry the same bunch crossing as *k*, no tag tells their
fragments apart: each of them takes the fragment of the event after it by
rule 3, with no flag, until a fragment with another tag comes (rules 5 and
6) or the timeout closes the last of them.

A lane with no fragment for its current event *k* when ``TIMEOUT`` core
cycles have passed since *k* opened is marked missing for *k*, and *k* goes
into its late list. The timeout acts only while the lane's queue is
empty, so a header already queued is always judged by the rules first.
A word that is not a header where a header is expected is skipped. A fragment whose header has the dropped flag is
accepted as above, but its clusters are lost, so the lane is also marked
missing for that event. Each lost packet is added to ``DROPPED_COUNT`` as
the lane takes it.

Truncation
~~~~~~~~~~

Truncation follows the hysteresis of the LHCb Upstream Tracker TELL40 data
processing paper (section III.E, Back-pressure mechanism). It is raised in
the cycle after the fill of some queue exceeds ``TRUNC_HIGH``, and cleared
in the cycle after the fills of all queues are below ``TRUNC_LOW``. While
some fill exceeds ``TRUNC_HIGH``, truncation stays raised, also where
``TRUNC_LOW`` is above ``TRUNC_HIGH``. The fragments of an event that opened while it was raised are read and
dropped, and the event is sent as one frame with no clusters and the
truncated flag. That frame also carries the lanes' final mismatch and
missing flags. ``PARITY_COUNT`` and ``DROPPED_COUNT`` count the
fragments of truncated events and late fragments too.

Lane soft reset
~~~~~~~~~~~~~~~

While bit *i* of ``LANE_RESET`` is 1, lane *i*'s receiver ignores
``lane_in[i]``, its queue is emptied and its reader marks lane *i* missing
for every open event, without waiting for ``TIMEOUT``. The markers wait
for room in the merge tree, so when the tree is full (for example behind
an uplink hold) the reader marks the events that were open during the
reset after the release, and reads its queue again only once it has.
Events marked so go into the late list and join the count of events closed
by the timeout or a lane reset. The late list and both counts are kept
across the reset, so the first packets after the release that answer
triggers from before it are dropped as late. Lost packets of a header that
the reset empties from the queue, or that the lane has not yet taken when
the reset comes, are not added to ``DROPPED_COUNT``. Clusters
of a fragment that the reset cut and that had already left the queue stay
in their event, which is marked missing for the lane.

Merge order
~~~~~~~~~~~

The merge tree sends events in trigger order, one event at a time. Within
an event, the clusters of one lane keep their queue order. How the
clusters of different lanes interleave depends on queue fill and is free.

Frames
------

A frame is sent every 64 core cycles, whether an event is ready or not.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Frame bits
     - Content
   * - 255:248
     - extended tag of the event (0 in an idle frame)
   * - 247
     - continued: more frames of this event follow
   * - 246
     - truncated
   * - 245
     - mismatch: some lane's fragment had a tag mismatch or a parity error
   * - 244
     - missing: some lane's fragment is missing, dropped or lost to overflow
   * - 243:240
     - count: clusters in this frame, 0 to 14, or 15 in an idle frame
   * - 239:16
     - cluster slots 0 to 13, slot *s* in bits 239 - 16 *s* down to 224 - 16 *s*; unused slots are 0
   * - 15:0
     - CRC-16, polynomial 0x1021, preset 0xFFFF, not reflected and with no final XOR, over bits 255 down to 16, most significant first

An event with more than 14 clusters takes several frames. Every frame but
the last has continued = 1, 14 clusters, and mismatch = missing = 0. The
last frame has continued = 0 and the final mismatch and missing flags.
An event with no cluster is sent as one frame with count 0. An idle frame
has header 0x000F, all slots 0 and its CRC. An event of exactly 14
clusters whose last marker reaches the framer after the close is sent as
a continued frame of 14 clusters and a last frame with count 0.

The framer collects the clusters of the event at the head of the table.
It closes a frame every 64 core cycles. At the close it sends an event
frame when it holds 14 clusters or the whole rest of the event, and an
idle frame otherwise. A word taken by the framer at the close edge is in
that frame.

Uplink timing
~~~~~~~~~~~~~

``up_clk`` is ``clk_core`` divided by 2. Lane *j* carries frame bits
32 *j* + 31 down to 32 *j*, most significant first, so a frame takes
exactly 32 ``up_clk`` cycles, and the first bit of a frame closed at core
edge *E* is launched on the core edge 32 core cycles after *E*, on which
``up_clk`` rises. ``up_data`` changes only on core edges on which
``up_clk`` rises. The far end receives on the rising edge of
``up_clk_out`` and aligns on the CRC.

Training pattern
~~~~~~~~~~~~~~~~

While ``CONTROL`` bit 1 holds the uplink, every lane sends
the lane word 0x55555555 in each 32-bit slot, most significant bit first,
so each lane toggles on every ``up_clk_out`` cycle and starts every slot
with a 0. The far end sets the sampling delay of each lane against
``up_clk_out`` on this pattern before it releases the hold. A held slot
reads 0x5555...5555 as a 256-bit word. Its CRC over bits 255 down to 16 is
0x06ED against 0x5555 in bits 15:0, so a far end that aligns on the CRC
never takes a held slot as a frame.

Release 2.1 held every lane low instead. The pattern changes
nothing else about the hold. The first held slot is the one that starts at
the frame boundary where the hold takes effect, and the first slot after
the release is a frame or an idle frame in step. After ``rst_n`` the lanes
are low until the first slot, which starts 32 core cycles after the core
domain leaves reset, and ``rst_n`` also clears the hold.

Queue latency
~~~~~~~~~~~~~

With no contention, a cluster written to lane *i*'s queue is taken by the
framer within 12 core cycles of the ``rx_clk`` edge that wrote it. That
edge is the one that samples the bit after the cluster parity bit, for the
last cluster of a fragment.

SPI
---

The port is an SPI slave in mode 0: ``spi_sck`` idles low, ``spi_mosi`` is
sampled on its rising edge and ``spi_miso`` changes after its falling edge.
A transfer is 32 bits with ``spi_cs_n`` low, most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data; ignored in a read, in which ``spi_miso`` carries the register value, bit 15 first

A read is requested on the 8th rising edge of ``spi_sck``, and the value
read is taken after that edge and before the 14th rising edge, the latest
access that the port can acknowledge in time to shift the value out after
the 16th. A write takes
effect within 8 core cycles after the 32nd rising edge. A write cut short
by ``spi_cs_n`` rising writes nothing, a read cut short before the 8th
rising edge requests nothing, and bits after the 32nd are ignored. A
counter read that reaches the 8th rising edge while ``CLEAR_ON_READ`` is
set restarts its counter even if the host then cuts the transfer short,
and the count is lost. A host that needs every count must therefore not
cut a counter read short after its 8th rising edge. ``spi_cs_n`` must
stay high for at least one ``spi_sck`` period between transfers.
``clk_core`` must run during a transfer.

Registers
---------

All registers are 16 bits wide. Reading an unused address returns 0, and
writing it has no effect. Bits outside a register's fields read 0, and
writing them has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x4B45
     - Chip identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - Bit 0 holds the command receiver in soft reset, bit 1 holds the uplink (with the training pattern on every lane), bit 2 (``CLEAR_ON_READ``) makes every counter read restart its counter.
   * - 0x02
     - ``LANE_RESET``
     - RW
     - 0x0000
     - Bit *i* holds lane *i* in soft reset.
   * - 0x03
     - ``TIMEOUT``
     - RW
     - 0x0800
     - Missing-fragment timeout in core cycles.
   * - 0x04
     - ``TRUNC_HIGH``
     - RW
     - 0x00C0
     - Bits 8:0, high queue threshold in words.
   * - 0x05
     - ``TRUNC_LOW``
     - RW
     - 0x0080
     - Bits 8:0, low queue threshold in words.
   * - 0x06
     - ``BC_OFFSET``
     - RW
     - 0x0000
     - Bits 3:0, added to each trigger's bunch crossing.
   * - 0x07
     - ``EVENTS``
     - R
     - EVENTS
     - Size of the event table.
   * - 0x10 to 0x19
     - ``CHIP_OFFSET0`` to ``9``
     - RW
     - 0x0000
     - Strip offset of lane 0 to 9.
   * - 0x20
     - ``STATUS``
     - R
     -
     - Bit 0 truncation active, bits 12:8 events in the table.
   * - 0x21
     - ``TRIGGER_COUNT``
     - R
     - 0x0000
     - Bits 7:0, extended tag that the next trigger will get.
   * - 0x22
     - ``OVERFLOW_COUNT``
     - R/C
     - 0x0000
     - Triggers that found the table full.
   * - 0x23
     - ``MISMATCH_COUNT``
     - R/C
     - 0x0000
     - Fragments accepted with a tag mismatch (rule 6).
   * - 0x24
     - ``MISSING_COUNT``
     - R/C
     - 0x0000
     - Lanes marked missing, one per lane and event.
   * - 0x25
     - ``LATE_COUNT``
     - R/C
     - 0x0000
     - Late fragments and answers to overflowed triggers, dropped by rules 1 and 4.
   * - 0x26
     - ``PARITY_COUNT``
     - R/C
     - 0x0000
     - Header and cluster parity errors, one each.
   * - 0x27
     - ``DROPPED_COUNT``
     - R/C
     - 0x0000
     - Fragments with the dropped flag, plus the packets of the ``lost`` fields as the lanes take them.
   * - 0x28
     - ``TRUNCATED_COUNT``
     - R/C
     - 0x0000
     - Events opened while truncation was active.
   * - 0x30 to 0x39
     - ``FILL0`` to ``9``
     - R
     - 0x0000
     - Bits 8:0, words in queue 0 to 9, without those its reader has taken, such as a header that waits for an event.

The counters (R/C) count every occurrence, also several in one cycle, and
stop at 0xFFFF. Any write to a counter clears it. An occurrence in the
cycle of that write is not counted.

While ``CLEAR_ON_READ`` is 1, a read of a counter also restarts it. The
value read is the count as it stands at the core cycle in which the read
is taken, before that cycle's occurrences, and the counter restarts with
those occurrences. The values read therefore add up to every occurrence,
until a counter saturates. A counter read at 0xFFFF restarts in the same
way. While ``CLEAR_ON_READ`` is 0, a read leaves the counter as it is.
Reads of other addresses change nothing.

The configuration registers take effect in the cycle after the write,
except ``CHIP_OFFSET``, which may only be written while the lane is held
in soft reset. ``CONTROL`` is written as a whole, so a write that sets or
releases a soft reset or the uplink hold also writes ``CLEAR_ON_READ``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``rst_n``
     - Everything, registers included. Each clock domain leaves reset
       on its own clock, two cycles after ``rst_n`` rises.
   * - lane *i* (``LANE_RESET``)
     - Receiver *i* and both sides of queue *i*. Reader *i* marks the lane
       missing for every open event. Other lanes go on.
   * - command receiver (``CONTROL`` bit 0)
     - The serial command deframer only. Triggers, the trigger count and
       the bunch-crossing counter are not affected, so no trigger is lost.
   * - uplink hold (``CONTROL`` bit 1)
     - ``up_data`` sends the training pattern (release 2.1 held it
       low), and no frame is handed over, so events wait
       in the table. ``up_clk_out`` runs on. The hold acts only at frame
       boundaries: a frame that has started is always sent whole, and the
       hold and its release take effect at the first frame boundary at
       least two core cycles after the write.
   * - SPI (``spi_cs_n`` high)
     - Ends the transfer and clears the bit counter.

No port takes a transfer while the logic behind it is in reset: a lane in
soft reset ignores its input, the deframer ignores ``cmd[1]``, and the SPI
port ignores ``spi_sck`` while ``rst_n`` is low. The SPI registers are
clocked by ``spi_sck`` alone and take ``rst_n`` without a synchronizer, so
the host must hold ``spi_cs_n`` high until ``rst_n`` has risen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Counter write in a cycle in which the counter counts
     - The counter is cleared, and that cycle's occurrences are lost.
   * - Counter read with ``CLEAR_ON_READ`` set in a cycle in which the counter counts
     - The value read leaves out that cycle's occurrences, and the counter restarts with them, so none is lost.
   * - Counter read with ``CLEAR_ON_READ`` set, cut short after the 8th rising edge of ``spi_sck``
     - The counter restarts, and the count is lost.
   * - Counter read restart against a counter write
     - A read restart keeps the occurrences of its cycle and a write drops them. One transfer is either a read or a write, so the two never fall in one cycle.
   * - Several lanes count one counter in one cycle
     - Every occurrence is counted.
   * - Trigger while the table is full
     - Overflow, as above.
   * - Trigger in the cycle in which the framer frees an entry
     - The trigger sees the table before the entry is freed.
   * - Two lanes with data for one event
     - The interleaving is free; each lane's order is kept.
   * - ``LANE_RESET`` set while a packet is arriving
     - The packet is lost, and the lane is marked missing for its event.
   * - ``TRUNC_HIGH`` or ``TRUNC_LOW`` written while truncation is active
     - The new values apply from the next cycle.
   * - BCR and trigger in the same cycle
     - The trigger gets the bunch crossing of that cycle, counted before the reset.

Releases
--------

Release 1.0 (commit 1fa99e2) has no ``CLEAR_ON_READ``. Its ``CONTROL``
register ignores bit 2 on a write and reads it as 0, and a counter read
leaves the counter as it is. Release 1.1 (run r22 at commit a18ee2c)
added the bit as an ECO on the database of release 1.0 and changed
nothing else that this manual describes. The RTL on the tree carries the
bit as described here.

Release 2.2 differs from release 2.1 only in the training pattern on the
held uplink. It is a change in the metal layers of release 2.1's chip, made
from spare cells, and keeps the register map, the ``CONTROL`` layout and
reset value, the pads and the timing of every port. Release 2.2 is the ECO
database of run r31 (commit 1c26460); its first build, run r30, had
stopped before routing for want of timing room on one lane (design
results, Release 2.2). The RTL on the tree carries the training pattern
as described here.

Release 3.0, in progress, keeps release 2.2's function and adds a speed
grade with ``clk_core`` at 160.32 MHz (6.2375 ns). At that grade every
rule of this manual holds with its core cycles counted at 6.2375 ns:
frames still leave every 64 core cycles, now every 399.2 ns, on
``up_data`` lanes of 80.16 Mb/s with ``up_clk_out`` at 80.16 MHz, and the
queue latency is at most 12 core cycles. ``rx_clk``, ``clk_bc``,
``spi_sck``, the port budgets and the register map are the same at both
grades. The uplink carries at most 14 clusters a frame, 35.1 million
clusters a second at the grade. Inside, release 3.0 clocks the serializer
from ``clk_core`` in place of ``up_clk``, and the ports see the same bits
on the same ``up_clk_out`` edges.
