Kasos-EFC specification
=======================

Kasos-EFC is the event-fragment concentrator of a strip-tracker endcap
module. One chip sits on each hybrid. It reads ten binary strip chips over
1-bit lanes at 80.16 Mb/s, stores their cluster packets in ten queues,
sorts the fragments into events by trigger, merges them through a tree of
two-input nodes, and sends one 256-bit frame every 64 cycles of its
120.24 MHz core clock on eight uplink lanes. It is one flat chip on IHP
SG13G2 with its pad ring and seal ring, about 32,000 placed standard cells
and ten two-port 256x32 SRAMs. What is seen at the ports and registers is
given in the interface manual (``interface.rst``). This document gives the
design behind it.

Data flow
---------

.. code-block:: text

   lane_in[9:0]  -> lane_receiver (rx_clk) -> queue SRAM port A
   queue SRAM port B (clk_core) -> fragment_reader x10 -> merge_node x9 -> framer
   framer -> uplink_serializer (clk_core) -> up_data[7:0]
   cmd[1:0] (clk_bc) -> command_receiver -> command_fifo -> event_table (clk_core)
   spi_* (sck) -> spi_port -> register_file (clk_core)

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 58

   * - Unit
     - Clock
     - Count
     - Function
   * - ``lane_receiver``
     - rx_clk
     - 10
     - Captures the lane, frames packets, checks parity, adds the chip offset, checks room, writes the queue.
   * - ``lane_queue``, ``queue_ram``
     - rx_clk, clk_core
     - 10
     - SRAM queue, write pointer on rx_clk, read pointer on clk_core, Gray pointers across, fill level.
   * - ``fragment_reader``
     - clk_core
     - 10
     - Reads the queue head, matches tags to events, keeps the late list and the count of owed overflow answers, drops truncated and late fragments, emits markers.
   * - ``merge_node``
     - clk_core
     - 9
     - Two inputs with 4-word buffers, one output register, event-ordered, grants the fuller input.
   * - ``event_table``
     - clk_core
     - 1
     - ``EVENTS`` entries in trigger order, tag extension, timeouts, overflow runs, truncation hysteresis.
   * - ``framer``
     - clk_core
     - 1
     - 64-cycle frame slots, 14 clusters a frame, CRC-16, idle frames.
   * - ``event_builder``
     - clk_core, rx_clk
     - 1
     - Holds the queues, readers, tree, event table and framer.
   * - ``uplink_serializer``
     - clk_core
     - 1
     - Eight 32-bit shift registers, one bit a lane each ``up_clk`` cycle.
   * - ``command_receiver``, ``command_fifo``
     - clk_bc, clk_core
     - 1
     - Trigger detector, bunch-crossing counter, command deframer, 4-entry Gray FIFO into clk_core.
   * - ``spi_port``, ``register_file``
     - sck, clk_core
     - 1
     - SPI mode 0 slave, toggle handshake into clk_core, registers and status counters.
   * - ``clock_controller``
     - per clock
     - 2
     - Controller A on clk_core, B on rx_clk.
   * - ``clock_gate``, ``clock_mux``, ``synchronizer``, ``reset_synchronizer``
     -
     -
     - Wrappers around ``sg13g2_slgcp_1``, ``sg13g2_mux2_2``, the two-stage synchronizer and reset release.

Lanes and queues
----------------

A lane packet carries at most 15 clusters, 11 + 12 N bits, and the receiver
writes N + 1 words. The longest packet, 191 bits, therefore writes one word
every 12 ``rx_clk`` cycles at most, so the write port is idle most of the
time and one port suffices for each queue.

The receiver decides at the header whether the clusters fit. It compares
N + 1 with the free words, computed on rx_clk from the read pointer after
its synchronizer. That copy of the read pointer is older than the real
one, so the free count is low by a few words at most, and the queue
cannot overflow. A fragment that does not fit leaves its header with the
dropped flag, so the reader still sees one header for every packet. Only
when not even the header fits is the packet counted instead, and the
count goes into the next header written (the ``lost`` field). The queue
therefore never holds part of a fragment, whatever the trigger rate.

The chip offset is added in the receiver. ``CHIP_OFFSET`` is written in
the core domain and read in the rx domain without a synchronizer, so it
may only change while the lane is held in soft reset.

The capture register and the start detector run on ``rx_ao``, the
receiver's framing and write logic on ``rx_lane[i]``. The start detector
keeps a few bits of lane history, so the gated part of the receiver sees
the whole packet after its gate opens.

Events
------

The event table holds ``EVENTS`` entries in trigger order. An entry holds
the extended tag (the 8-bit trigger count, as the tag extension in the
LHCb Upstream Tracker TELL40 data processing paper, section III.A), the
bunch crossing plus ``BC_OFFSET``, the time at which it opened for the
missing-fragment timeout, the truncated flag, and the run of overflowed
triggers between the event before and this one. The table gives every
reader the bunch crossings of all entries, and its own timeout flag for
each entry, so that the timeout needs one comparator an entry rather than
one a reader.

Each reader is at its own current event, the oldest entry that it has not
closed. The rules by which it matches a header to an event are those of
the interface manual (Events, Fragments). The reader compares the tag with
every open entry at once and takes the nearest match, so packets that a
strip chip loses unseen cost only missing marks wherever the events
between carry other bunch crossings. Packets that the receiver counts as
lost are taken by count (below), whatever the tags. The late list
keeps, for each lane, the bunch crossings of the events it closed as
missing or with a mismatch, except those that lost packets are charged
to. A packet that comes after its event was
closed and a false packet on an idle lane are dropped by it. Its depth is
``EVENTS``, so it covers every event that can be in flight.

A lane soft reset sets a count in the lane's reader to the number of
events in the table, one that opens in the same cycle included, for as
long as the bit is 1. After the release the count drops with every event
that leaves, and the reader stays in its reset state until its current
event is past the count, so every event of the reset is marked even when
no marker could leave while the bit was 1.

The answers to overflowed triggers are dropped by count, because the
strip chips answer in trigger order and any number of triggers can
overflow in a row. The table keeps the run of overflows ahead of each
entry, and the run after the newest event in the next free entry, so an
event that opens finds its run in place. The runs shift with the entries.
Each reader keeps the number of answers it owes ahead of its current
event. It adds the next event's run as it closes an event, counts each
overflow itself while it has no current event, and clears the count when
it skips to a later event, whose fragment comes after the owed answers.
Every header met while answers are owed is one of them, whatever its tag,
so the count is consulted before the header parity and the current
event's match, and only a late fragment goes ahead of it. Such a header
is dropped, and it takes its entry from the late list, or else one from
the count. Nothing waits for an owed answer, so a dead lane stops nothing
and its events close by the timeout.

A header's ``lost`` field counts the packets that the receiver could not
store ahead of it, and they answered the lane's next triggers in order.
A state between reading the header and judging it takes them, at most one a cycle:
first from the owed count, then from a 5-bit count of the events that the
reader closed by the timeout or a lane reset since it last accepted a
fragment, whose answers were still to come, and then each one closes the
current event missing with a marker, which adds the next run to the owed
count as any close does. Lost packets beyond all of these are passed over.
An event that a lost packet is charged to has no answer to come, so no
late list entry may stand for it. Each entry carries a counted bit, set
when the timeout or a lane reset closes its event (the closes that raise
the count) and cleared on every entry in the cycle after the reader
accepts a fragment, which clears the count (the reader is then
forwarding, so no lost packet or counted entry can come in that cycle).
A lost packet taken from the count removes the oldest entry whose bit is
set, and the marker with which a lost packet closes the current event
does not write the list. The header is judged a cycle after the last marker, so that the
registered tag search sees the new current event. Each lost packet is
counted in ``DROPPED_COUNT`` as it is taken, so the reader's dropped count
is one bit. A ``lost`` field of 255 stands for that many or more and sets
the out-of-step bit (below). An answer that a strip chip loses without the
chip seeing it is counted nowhere: it costs the lane's next fragment, and
where the events after it share its bunch crossing, each of them takes the
fragment of the event after it by rule 3 with no flag, since the 4-bit
tag cannot tell them apart.

Runs and counts are 17 bits wide and stop at 131,071, which stands for
that many or more. A run grows only while the table is full, and the head
event leaves about a ``TIMEOUT`` after it opened (at most 65,535 core
cycles, 545 us at 120.24 MHz). Even with a trigger in every ``clk_bc``
cycle a run then stays near 22,000, and it reaches the limit only when an
uplink hold keeps the table full for more than 3.27 ms. Nothing bounds the
hold, so a reader whose count reaches 131,071, or that meets a ``lost``
field of 255, sets a bit that only ``rst_n`` clears. From then on the
reader closes every fragment that it accepts with the mismatch flag, since
a fragment may be an answer past the count. Timeout and skip markers are unchanged, and ``MISMATCH_COUNT``
still counts rule 6 alone. An overflow always
finds the table full, so the table counts it in the run after its last
entry with one incrementer, and each reader updates its count through one
adder, which keeps the starting utilization within its target.

The bunch-crossing tags are 4 bits wide, so events 16 crossings apart
carry the same tag. The nearest match is taken, and a lane that is behind
by more than the nearest repeat of a tag is realigned through the late
list after one more event.

Truncation
~~~~~~~~~~

The table raises truncation when the fill of some queue exceeds
``TRUNC_HIGH`` and clears it when every fill is below ``TRUNC_LOW``. The
fill levels are computed on clk_core from the synchronized write pointers,
so they lag the queues by two to three core cycles. Truncated events are
still read at one word a cycle, so the queues drain at the full read rate
while truncation is raised.

Merge tree
----------

Every fragment ends with a marker word that carries the lane's flags for
the event. A merge node grants the fuller of its inputs whose head is a
data word. When both heads are markers, it sends one marker with the
flags combined and takes both. An event is therefore complete at the root
when its marker leaves, and the framer closes the event on it.

The tree has five leaf nodes (lanes 0-1, 2-3, 4-5, 6-7, 8-9), one node
over leaves 0 and 1, one over leaves 2 and 3, one over those two, and a
root over that node and leaf 4. Lanes 0 to 7 pass four nodes and lanes 8
and 9 two.

An input buffer that is empty passes the child's output register straight
to the grant mux, so an uncontended word costs one register a level. The
fill compare, the grant and the 32-bit output mux close in one core cycle,
with the output register the only register on that path.

Queue latency
~~~~~~~~~~~~~

The latency is counted from the rx_clk edge that writes a word to the core
edge at which the framer takes it, with nothing contending. The receiver
registers each word on the edge that takes its last bit, so the SRAM
writes it on the next edge. Only the cluster parity error bit of the last
word is a short combinational function of the capture register into the
SRAM's data input.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Core cycles
   * - Write pointer through its synchronizer
     - 2 to 3
   * - SRAM read, issued from the synchronized pointer compare
     - 1
   * - ``B_DOUT`` capture register, from which cluster words leave the reader
     - 1
   * - Four merge node levels (two for lanes 8 and 9)
     - 4
   * - Framer
     - 1
   * - Total, against a limit of 12
     - 9 to 10

The fragment's marker follows its last word by one cycle. The testbench's
latency run, which can only see a frame once its marker has been taken,
measures 10 core cycles on lanes 0 to 7 and 8 on lanes 8 and 9 in a
simulation without delays, so a synchronizer that takes its third cycle
gives 11.

The header check takes three cycles: the late-list compare and the
compare of the tag with every table entry are registered before the
rules are applied. Headers are rare next to clusters, so this costs no
throughput.

Frames
------

The framer collects the clusters of the event at the head of the table
into 14 slots and closes a frame every 64 core cycles. It stops taking
words once it holds 14 clusters or the event's last marker, until the
close. An idle frame is a constant, so the frame assembly and its CRC run
only while there is an event, and idle frames cost the slot counter
alone.

The CRC is computed over the 240 bits of header and slots after the
close, 16 bits a cycle. In the merge tree a word keeps only the 19 bits
that reach the frame (marker, mismatch, missing and the 16-bit strip
address); the other bits of the 32-bit queue word are dropped at the
reader. The frame is handed to the serializer 32 core
cycles after the close, on a core edge on which ``up_clk`` rises, so the
CRC and the hand-over fit well within the slot. The serializer writes the
frame (all low in a held slot, the constant idle frame when nothing is
pending) into a 256-bit frame register once a slot, behind the
``core_frame`` gate, on the core edge that is also the slot's first bit
edge. A 5-bit bit index, set to 1 at every frame write, selects through
eight 32-to-1 multiplexers the bit that each output register sends, and
on the write edge itself the output register takes bit 31 straight from
the frame being written. Lane *j* sends its 32 bits most significant
first, one bit each ``up_clk`` cycle, so one frame takes exactly 32
``up_clk`` cycles and the uplink carries 8 x 60.12 = 481 Mb/s. Because the
bit index restarts at every frame write, it is in step with the slot after
``rst_n``, after the uplink hold and after every frame.

The bit index and the eight output registers are clocked by
``core_serial``, a branch of ``clk_core`` behind a clock gate whose enable
is the inverted ``up_clk`` divider (Root gates). The gate passes exactly
the core edges on which ``up_clk`` rises, so the registers change where
they would on ``up_clk`` and the ports see the same bits on the same
``up_clk_out`` edges. In test mode it passes every pulse, as the
``up_clk`` bypass does. Every path into the output registers is a
``clk_core`` path of one core period within the core tree, and no data
crosses into ``up_clk``, which only forwards the clock to ``up_clk_out``.
An assertion in the RTL checks in simulation that ``up_data`` changes only
on core edges on which ``up_clk`` rises, and ``make uplink-proof`` proves
the same property formally.

A frame holds at most 14 clusters, so the uplink carries at most 14
clusters every 64 core cycles, 26.3 million clusters a second. An event
with more clusters takes several frames. A lane's marker can arrive after
the first frames of its event have left, so mismatch and missing are
final only in the frame with continued = 0.

Registers and status counters
-----------------------------

The SPI port runs on ``spi_sck`` alone. It toggles a request on the 8th
rising edge of a read and on the 32nd of a write, with the direction,
address and data held beside the toggle. The register file takes the
toggle through a two-stage synchronizer on ``core_ao``. The next core edge
opens ``core_regs`` and holds the request, and the edge after it is the
access edge: a write updates its register, a read loads ``read_data`` from
the read multiplexer, and an acknowledge toggle returns to the SPI port,
which shifts the value out in the data bits. The access edge is the
fourth core edge after the request edge, or the fifth when the
synchronizer takes its third cycle.

The seven status counters sit on ``core_data``. The occurrences of each
cycle are registered first as a step (up to 12 bits, for
``DROPPED_COUNT``), and a saturating adder adds the step on the next data
edge. A step not yet added and the SPI access are both terms of the
``core_data`` enable (Root gates), so the data clock passes the access
edge.

``CONTROL`` holds three bits on ``core_regs``: the command receiver's soft
reset (bit 0), the uplink hold (bit 1) and ``CLEAR_ON_READ`` (bit 2). All
three reset to 0 and read back. On the access edge of a counter read
with ``CLEAR_ON_READ`` set, ``read_data`` takes the counter as it stands
and the counter loads its step of that cycle in place of the sum. A
counter write loads 0 and drops that cycle's step. The next value of a
counter is therefore, in this order: 0 on a write, the step on a read
restart, the saturated sum when the step is not 0. The read and the
restart use the same edge, so an occurrence is neither counted twice nor
lost, and a counter read at 0xFFFF restarts like any other. With
``CLEAR_ON_READ`` at 0 a read leaves the counter alone. What the host
sees is given in the interface manual (Registers, SPI).

Synthesis puts each counter behind clock gates whose enable is a write
clear, a read restart or a non-zero step. Without the restart term, a
counter read in idle with no step would never see the access edge and
would return the same count twice (DR-17).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - Clock
     - Source
     - Period (ns)
     - Domain
   * - ``clk_core``
     - pad ``clk_core``, controller A
     - 8.3167
     - readers, merge tree, event table, framer, register file, uplink serializer
   * - ``rx_clk``
     - pad ``rx_clk``, controller B
     - 12.475
     - lane receivers, SRAM write ports
   * - ``up_clk``
     - divide-by-2 register after controller A
     - 16.6334
     - none, forwarded to ``up_clk_out``
   * - ``up_clk_out``
     - output port ``up_clk_out``
     - 16.6334
     - forwarded clock
   * - ``clk_bc``
     - pad ``clk_bc``
     - 24.95
     - command receiver
   * - ``sck``
     - pad ``spi_sck``
     - 100
     - SPI port
   * - ``scan_clk``
     - pad ``scan_clk``
     - 40
     - every register in shift, clk_bc and sck registers in capture

Every crossing between these clocks is asynchronous. ``up_clk`` has no
register sinks. The divider, on ``core_ao``, drives only ``up_clk_out``
through the clock mux ``u_up_clk_mux``, whose test-mode input bypasses
it, and the serializer takes ``clk_core`` through the ``core_serial``
gate. The divider resets to 1 with the frame slot counter, so ``up_clk``
rises at the core edges after which the slot counter is even, and
``core_serial`` passes exactly those edges.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Mode
     - Case analysis
     - Clocking
   * - ``func``
     - test_mode = 0
     - Every clock at its functional period.
   * - ``shift``
     - test_mode = 1, scan_en = 1
     - Both controllers pass scan_clk. up_clk bypasses the divider. The clk_bc and sck registers are muxed to scan_clk. Every chain shifts at 25 MHz.
   * - ``capture``
     - test_mode = 1, scan_en = 0
     - Each controller passes exactly two pulses of its functional clock. up_clk follows clk_core through the bypass. The clk_bc and sck registers capture on scan_clk.

Clock controllers
~~~~~~~~~~~~~~~~~

A controller is a pulse gate on the functional clock followed by a plain
switch between scan_clk and the gated functional clock. In functional mode
the pulse gate is open and the switch passes the functional clock.

In test mode the switch follows scan_en. It may only change while both of
its inputs are low, which the design and the tester ensure together:

* the pulse gate is closed whenever scan_en moves;
* the tester holds scan_clk low for one scan_clk period before and one
  after each edge of scan_en, two periods around the edge in all;
* scan_en stays low for at least 180 ns in each capture, so that both
  pulse windows have closed before it rises;
* the scan_clk pulse of a capture rises at least 120 ns after scan_en
  falls;
* test_mode changes only while scan_en is low, and the functional clocks
  run throughout test mode;
* rst_n is set high before test_mode rises and stays high through shift
  and capture.

This tester protocol is part of the specification. When scan_en falls, a
synchronizer on the functional clock opens the pulse gate for exactly two
functional cycles, after the switch has moved. In shift, scan_clk passes
pulse for pulse, as it does through the plain test muxes of the clk_bc and
sck registers, so every chain shifts on the same edges. The controllers'
own registers are not scanned.

In capture the domains pulse in turn, so that every register that
captures from another domain sees that domain either still holding its
shifted state or already stopped. Controller A (clk_core) passes its
pulses on the 4th and 5th clk_core edges after scan_en falls. Controller
B (rx_clk) has two more stages behind its synchronizer (``CAPTURE_DELAY``
= 2) and passes its pulses on the 6th and 7th rx_clk edges. The scan_clk
pulse comes last. Times are from the fall of scan_en, in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pulses
     - 120.24 MHz
     - 160.32 MHz
   * - clk_core, controller A
     - 24.95 to 41.58
     - 18.71 to 31.19
   * - rx_clk, controller B
     - 62.38 to 87.33
     - 62.38 to 87.33
   * - scan_clk, earliest rising edge
     - 120
     - 120

Between two domains the gap must exceed the capture crossing bound of one
core period plus the spread of clock insertion. B's first pulse comes at
least 20.79 ns after A's last at 120.24 MHz and 31.19 ns after it at
160.32 MHz, against 11.82 and 9.74 ns (the bound plus 3.5 ns of clk_core
insertion). The order therefore holds for clk_core periods up to 9.8 ns.
The scan_clk pulse must follow B's last pulse by 3.3 ns of rx_clk insertion
plus the bound, which is 98.9 ns after the fall of scan_en at 120.24 MHz.
The tester waits 120 ns, and the remaining 21 ns cover the route of
scan_en to B's synchronizer. The pulse and the quiet scan_clk period after
it make the capture at least 180 ns long, and B's window has closed 93.6
ns after the fall. The controller testbench measures both gaps in every
capture at both grades.

Root gates
~~~~~~~~~~

Idle standard-cell power must be at most 15% of the full-load power, so
clock gates sit right after each controller, and in idle only a small
wake-up group, the lane start detectors and the uplink output run.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Gate
     - Feeds
     - Enabled when
   * - ``core_ao``
     - the wake-up group (below)
     - always
   * - ``core_data``
     - event table (intake, stamps, timeouts, truncation), queue fills and
       write-pointer synchronizers, fragment readers, SRAM read clocks,
       merge tree, framer assembly, status counters
     - ``data_active``, below
   * - ``core_regs``
     - SPI request hold, acknowledge, read data and the configuration
       registers
     - from the SPI request until its handshake has finished
   * - ``rx_ao``
     - lane capture registers, start detectors, lane reset synchronizers,
       lane busy registers
     - always
   * - ``rx_lane[i]``
     - the rest of lane *i*'s receiver, its read-pointer synchronizer and
       SRAM *i* write clock
     - lane *i* is in a packet or has a write pending
   * - ``core_frame``
     - the uplink serializer's 256-bit frame register and ``held``
     - the edge of each slot on which the frame is handed over, and reset
   * - ``core_serial``
     - the serializer's bit index, its eight output registers and its
       reset synchronizer
     - the core cycle before each rising edge of ``up_clk`` (the divider
       low)

The wake-up group holds 54 registers: the core reset synchronizer (2),
the ``up_clk`` divider (1), the command FIFO's read pointer and its
write-pointer synchronizer (11), one two-stage synchronizer per lane for
the lane's busy level (20), the SPI request synchronizer with its edge
and access registers (4), the framer's slot counter and its idle, hold,
load, frame-write and handover decisions (12), and ``data_active`` with
its hold counter (4). The flow fences them in one cluster in the middle of the
standard-cell area, with controller A beside it, and delays the short
``core_ao`` branch with delay cells to the latency of the ``core_data``
registers, within the 0.7 ns skew of ``clk_core``.

``data_active`` is a register on ``core_ao``. It is set while any of
these requests stands and held for four cycles after the last one falls:

* a trigger waits in the command FIFO;
* a lane is busy, as seen through its synchronizer;
* a lane soft reset is set;
* an SPI access is in progress;
* an event is in the table;
* a queue is not empty while its reader is not waiting for an event, or a
  reader is busy (registered next to the readers);
* a status increment has not yet been added to its counter;
* a frame is pending hand-over.

It resets to 1, so the data registers are clocked through reset.

These rules make the gating safe:

* A lane's busy level rises with the start bit and falls six ``rx_clk``
  cycles after the packet's last queue write. The busy level and the
  write pointer cross on two-stage synchronizers, so the core side holds
  the final write pointer, and sees the queue not empty, before busy
  falls there.
* A Gray pointer synchronizer whose clock stops and restarts stays
  correct, because at any sampling edge at most one pointer bit is
  changing.
* A stale read pointer on the write side only understates the free
  space, and the receiver decides on room from the header, ten ``rx_clk``
  cycles after the start bit, when the read-pointer synchronizer has
  caught up.
* The command FIFO is read only on an edge that the data clock passes, so
  the FIFO read and the table intake share one strobe. A trigger after a
  long idle is taken one core cycle later than with the clock running.
* An event leaves the table only when its last frame (continued = 0) is
  handed to the serializer, so an event in the table covers every word
  in the readers, the merge nodes and the framer.
* A reader that holds a header matching no open event waits for the next
  trigger without holding ``core_data``, and that trigger wakes the clock
  through the command FIFO.
* A lane soft reset holds ``core_data`` running while it is set and for
  four cycles after, so the core side of the queue (read pointer, fill,
  write-pointer synchronizer) and the reader are reset on those edges.
* An SPI access runs the data clock on its access edge, where a status
  counter may be cleared or restarted, and the read multiplexer reads the
  data registers as they stand.

Each gate is a ``clock_gate`` (``sg13g2_slgcp_1``) whose test enable is
``test_mode``, so every gate is open in test mode. The enables come
straight from registers, except that of ``core_regs``, which also takes
the request edge, and that of ``core_serial``, which is the divider
through an inverter.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released in each domain by a
``reset_synchronizer``. In test mode the synchronizers are bypassed, so
that the tester controls every reset directly. The soft resets of the
lanes and the command deframer and the uplink hold are bits of the
register file. The uplink hold acts at frame boundaries through the
framer, which then hands over an all-low slot, so the serializer is reset
by ``rst_n`` alone and is never cut inside a frame. Its bit index and
output registers are released by their own synchronizer
(``u_reset_serial``) on ``core_serial``, and its frame register and
``held`` by the core reset. What each reset alone does is given in the
interface manual.

The lane soft reset enters the rx domain through the lane's own reset
synchronizer, together with ``rst_n``, so a lane is released on its own
clock. The synchronizer's request is ``rst_n`` AND (``test_mode`` OR NOT
``LANE_RESET``), so in test mode only ``rst_n`` resets a lane. On the core
side ``LANE_RESET`` is a synchronous clear of the queue's read side
(``lane_queue``) and of the reader (``fragment_reader``). No lane soft
reset therefore joins the asynchronous ``clk_core`` reset net, and bits of
``LANE_RESET`` shifted through the chains cannot reset core-side scan
flops (DR-41).

Each reset net after its synchronizer's test-mode mux is a buffer tree
built at placement by ``flow/kasos_efc/reset_tree.tcl`` and kept from later
repair. The core tree starts from the floorplan's load groups (each SRAM
band, the receivers, the merge tree, the event table, the framer and
serializer, the register file), clusters each level into groups of at most
eight with each buffer at the centre of its loads, and sizes the buffer by
its load. It has 844 buffers in six levels over 5,469 reset pins. The
script stops the place stage if any load other than a register's reset pin
or the frame gate's enable sits on the net, so that no logic joins it. The
lane, ``clk_bc`` and serializer trees each start behind one delay cell,
which keeps their removal above 0.5 ns at the fast corner.

Scan
----

There are four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched by
location and grouped by clock. Chain 0 starts with the rx_clk registers,
chain 3 with the clk_bc and sck registers, and clk_core segments
fill every chain to within 10% of a quarter of the scan flops. A lockup
latch sits at each change of clock. No chain ends on a synchronizer's
first stage. The scan ports stand in the RTL, with the outputs tied low,
and the flow replaces every flop but the controllers' with a scan flop.

``up_clk`` has no segment, because no register is on it. The serializer's
registers are ``clk_core`` flops and join the ``clk_core`` segments, and
the scan stage stops if a flop is found on ``up_clk``. At placement the
tree's 7,009 scan flops are 1,420 on rx_clk, 5,486 on clk_core, 37 on
clk_bc and 66 on sck, in these chains:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Chain
     - Segments in order (flops)
     - Flops
   * - 0
     - rx_clk 1,420, clk_core 332
     - 1,752
   * - 1
     - clk_core 1,752
     - 1,752
   * - 2
     - clk_core 1,752
     - 1,752
   * - 3
     - clk_bc 37, sck 66, clk_core 1,650
     - 1,753

Size
----

``EVENTS`` sets the size of the event table and of every lane's late
list, and nothing else. It was set from the first synthesis of the full
RTL, to the value whose placed design comes nearest to 32,000 standard
cells (runs r03 and r05).

.. list-table::
   :header-rows: 1

   * - ``EVENTS``
     - Synthesized cells
     - Placed standard cells
     - Scanned cell area (um2)
   * - 16
     - 31,300
     - 37,538
     - 665,431
   * - 12
     - 30,263
     - 35,246
     - 636,152

Even the smallest size the specification accepts places about 3,200
cells more than planned, so ``EVENTS`` is 12. The frame rate does not
depend on it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a3a6118. Its netlist has 30,571 synthesized
cells (6,939 flops and 403 clock gates) and 656,111 um2 of scanned cell
area. At the starting utilization of 52% this gives a core of 1,764.48 um
and a die of 2,466 um square, with SRAM channels of 66.95 um and a
36.95 um placement band. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit gives
that reason.

One change followed the freeze. The idle-power check of run r12 read 26.5%
of full load against 15%, and its listing by branch and unit
(``runs/r12_idle_power.rst``) put most of the idle figure on the
always-on ``core_ao`` tree and the event-builder registers behind it.
The second idle design of Root gates replaced it: the wake-up group on
``core_ao``, the rest of the core on ``core_data``, lane busy levels on
``rx_ao`` and the serializer's frame register behind its own gate. Its
netlist has 30,772 synthesized cells (7,017 flops and 405 clock gates),
and on the core of the freeze it read 52.29% at the start (runs r16 and
r18).

The repair of release 3.0, with its 17-bit overflow runs and owed
counts and the lost-packet state of the readers, gives 36,126 synthesized
cells (7,397 flops and 449 clock gates) and 729,695 um2 of scanned cell
area, 54.5% of the freeze's core (run r43). The late list mend of the
readers (Events) adds 130 flops, for 36,989 synthesized cells (7,527
flops) and 744,289 um2 (run r45). The die stays 2,466 um square, the
ceiling of the sign-off limits, so the core margin is 15.2 um in place of
30 um and the core ring narrower (Power grid). The core is then
1,795.56 um and the utilization check reads 52.96% at the start
(Floorplan, run r47).

Releases
--------

Release 1.0 is commit 1fa99e2, built by run r21. It has no
``CLEAR_ON_READ``: bit 2 of ``CONTROL`` reads 0, and a counter is cleared
only by a write. A host that reads a counter and then clears it loses
every occurrence between the core cycle of the read and that of the
write, a second transfer at least 6.5 us later at 10 MHz, and those of
the write's own cycle, so it undercounts the error counters when errors
are frequent.

Release 1.1 added ``CLEAR_ON_READ`` as an ECO on the database of release
1.0, whose RTL, flow and database stayed as they were. The change was
patched in at the register inputs of the last database before filler
cells (DR-18, DR-19), with 166 cells added and none moved or removed.
Run r22 built both releases and ran sign-off on each in one ``make
signoff`` at commit a18ee2c, which holds the RTL patch, the ECO stage
scripts and the ECO's own sign-off level, ``kasos_efc_eco1``. Release 1.1
is the ECO database of r22, and its views come from it.

Since commit cf50fda the tree carries ``CLEAR_ON_READ`` in its own RTL,
model, testbench and cases. The RTL, testbench and cases are those that
the patch gave at a18ee2c, byte for byte. The model differs in where it
finds the design file, in dropping a counter write's own-cycle
occurrences as the interface manual states (it kept them, which no
existing case could see), and in one more setting that takes each
counter read at the latest core edge that the manual allows. ``make signoff`` builds and signs off the
one level ``kasos_efc``. This is the second RTL change after the freeze,
and its reason is the undercount above. The revision on the tree is
release 2.0, which keeps the function of release 1.1 and rebuilds the
clock tree for full-load power. Release 2.0 is commit e3438a5, built by
run r26, at ``SIGNOFF OPEN`` with the routing ``top_layer`` 'tool:' row
alone open, like releases 1.0 and 1.1.

Release 2.1 is a new revision with release 2.0's function. It adds the
spare cells below, so that a later fix can be made in the metal layers
alone, and closes timing on parasitics extracted as sign-off extracts
them, with the metal fill kept clear of the clock and output pad nets
(Timing targets). RTL, model, testbench and cases are unchanged. Release
2.1 is commit 89a0f13, built by run r29 and again by run r29b in another
environment with the same stage digests, at ``SIGNOFF OPEN`` with the
same single row open.

Release 2.2 adds the training pattern on the held uplink (interface
manual, Training pattern) to release 2.1's chip in Metal1 to Metal5 and
Via1 to Via4 alone, from its spare cells. Each output register of the
serializer takes its present input OR (``held`` AND ``bit_index[0]``).
``held`` is one new register, written from ``frame_hold`` on the frame
register's clock and reset with it, so it changes exactly when the frame
does. The bit counter is 0 at a slot's load edge and 1 to 31 over the
slot, so the pattern starts with 0 and never touches the first bit of a
data slot. In release 2.2 ``held`` is a spare ``sg13g2_dfrbp_1``, which
has no scan input, so it is a functional register outside the scan
chains. At commit 1c26460 the tree kept release 2.1's RTL, model,
testbench and cases with the change as a patch, and ``make signoff``
built release 2.1, then the ECO on its final database, and signed off
both levels (``kasos_efc`` and ``kasos_efc_eco2``). Its first build, run
r30, stopped before routing, because lane 6 keeps room only in a group
that the wires held from release 2.1 leave with two usable ORs for three
lanes. Run r31 built it at commit 1c26460, with a third OR of the NAND
form in that group, from 24 spare cells and no other cell added,
removed, moved or resized; 54 nets were routed again, every other wire
and via held (design results, Release 2.2). ``held`` is clocked by a
spare buf_4 hung on the frame clock one level above a leaf, beside that
leaf's buffer, and drives the ORs through a spare delay cell for hold.
Release 2.2 is the released block.

Since commit 422f514 the tree carries the training pattern in its own
RTL, model, testbench and cases, the files that the patch gave at
1c26460. This is the third RTL change after the freeze, and its reason is
release 2.2's function. ``held`` is now an ordinary register, which the
flow scan-replaces and stitches like any other: the netlist has 30,945
synthesized cells (7,019 flops and 405 clock gates), and the placed
design 7,009 scan flops in four chains of 1,752, 1,752, 1,752 and 1,753.

Release 3.0, in progress, is one layout to be signed off at two grades:
the specification's 120.24 MHz (level ``kasos_efc``) and ``clk_core`` at
160.32 MHz, four times the bunch crossing, with ``up_clk`` at 80.16 MHz
(level ``kasos_efc_160``), for modules whose fragments need a third more
uplink bandwidth. Its function is release 2.2's. The grade changes only
``clk_core`` and the clocks derived from it. The constraints take it as
one setting, ``GRADE`` (120 or 160), which gives the periods of
``clk_core`` and ``up_clk`` and their setup uncertainties of 3%. The flow
builds one database with the 160.32 MHz constraints, by default into
``build/kasos_efc``, and both levels sign off that database, level
``kasos_efc`` timing it with the 120.24 MHz constraints. ``make
GRADE=120`` builds a database for 120.24 MHz alone into
``build/kasos_efc_120`` for trials, and no release is built from it.
Timing at the grade is in Timing targets and in the design results
(Release 3.0 in progress).

Release 3.0 also moves the serializer's bit index and output registers
from ``up_clk`` to ``core_serial``, a gated branch of ``clk_core``
(commit 90384a2, Frames). They change on the same core edges as before,
and the testbenches of both levels pass unchanged. The frame register no
longer crosses into ``up_clk``, so the crossing's hold delay, which run
r32 found on the path that the frame bits share with the bit counter, and
the mode difference of ``up_clk``'s latency (DR-35) no longer reach the
output registers. This is the fourth RTL change after the freeze, and its
reason is DR-35 with the uplink classes of run r32. The 2:1 relation moves
to the ``up_data`` ports, which carry a multicycle in func (Timing
exceptions, DR-39).

Floorplan
---------

The die is 2,466 um square. At the RTL freeze the core side was

.. math::

   \sqrt{(A_{cells} + 10 \times 96\,267\ \mu m^2) / 0.52}

where *A*\ :sub:`cells` is the standard-cell area of the first synthesis
with scan flops, and 96,267 um\ :sup:`2` is the area of one SRAM
(702.83 x 136.97 um), and the die added on each side the pad ring
(180 um), the bond pad and seal ring offset (140 um) and a 30 um core
margin. That die is the ceiling of the sign-off limits. The repair of
release 3.0 grew the logic, so the core margin is now 15.2 um and the
core 1,795.56 um square. Its south-west corner is snapped up to a whole
number of rows (89) and tracks from the die edge, so the margins are
16.42 um south, 14.02 um north, 15.52 um west and 14.92 um east, and the
core ring (Power grid) leaves at least 2.2 um to the pads. The starting
utilization must be 52% +- 1, and the netlist of the repair with the
late list mend reads 52.96% on the core rows (run r47). The channels
are 73.17 um high, with 43.17 um placement bands.

.. code-block:: text

    +------------------------------------------------------------+
    | north pads: SPI, test                                      |
    |  +----+--------------------------+-----------------+----+  |
    |  |    | SRAM 9 (R0, pins down)   |                 |    |  |
    |  | rx | channel 4: lanes 8, 9    |  merge tree     | up |  |
    | W|    | SRAM 8 (MX, pins up)     |  event table    | ser|E |
    |  |lane| ...                      |  framer         |    |  |
    |  | rx | SRAM 1 (R0)              |  register file  |    |  |
    |  |    | channel 0: lanes 0, 1    |                 |    |  |
    |  |    | SRAM 0 (MX)              |                 |    |  |
    |  +----+--------------------------+-----------------+----+  |
    | south pads: clocks, command, reset                         |
    +------------------------------------------------------------+

The SRAMs form one column about 120 um in from the west core edge, in five
facing pairs. Pair *j* holds lanes 2\ *j* and 2\ *j* + 1, the upper SRAM in
R0 with its pins down and the lower in MX with its pins up, across a
channel. The backs of neighbouring pairs are 10 um apart under a placement
blockage. The channel height is what the core height leaves:

.. math::

   h_{channel} = (H_{core} - 10 \times 136.97 - 40 - 20) / 5

where 40 um are the four 10 um gaps between pairs and 20 um the margins at
the top and bottom of the column. The channel must be at least 60 um, and
the floorplan script stops if it is not. Each channel has a 15 um halo on
each SRAM and a placement band of at least 30 um between them. The band
holds the pair's ``B_DOUT`` capture registers and ``A_DIN`` registers,
because a ``B_DOUT`` pin drives at most 0.064 pF, about 300 um of wire.
Outside the band, soft placement blockages keep other logic out of the
channel, since logic there overflows global routing at the channel
mouths.

The strip west of the column holds the lane receivers, each lane's capture
register within 100 um of its pad. The strip fills up, and the placer put
the quiet counters of the outer lanes round the column's ends, up to 1 mm
east of their capture registers, where their ``rx_ao`` branch set
``rx_clk``'s insertion (run r40). After global placement every ``rx_ao``
register of a lane that lies more than 300 um from the lane's capture
register is therefore moved beside it, with the logic that feeds only it
(140 cells in run r43). Write data enters each channel from the
west and read data leaves it to the east, where the fragment readers and
the leaf node of the pair sit at the channel's mouth. The tree converges
towards the framer in the east half, and the serializer lines the east
edge. The SRAMs block Metal1 to Metal4, so signals cross them on Metal5
only.

Pads
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Side
     - Ports
     - Pad cells
   * - West
     - ``lane_in[9:0]`` in pairs level with their channel, ``rx_clk`` in the middle
     - ``sg13g2_IOPadIn``
   * - East
     - ``up_data[7:0]``, ``up_clk_out`` in the middle
     - ``sg13g2_IOPadOut16mA``
   * - South
     - ``clk_core`` below controller A, ``clk_bc``, ``cmd[1:0]``, ``rst_n``
     - ``sg13g2_IOPadIn``
   * - North
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``

Every side also has two core supply pairs (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) and one I/O supply pair, with I/O fillers between
abutting supply pads.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic fix of some twenty gates and two flops be
made in the metal layers alone. They are placed in groups of one mix:

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - ``flop``
     - ``sg13g2_dfrbp_1``
     - 2
     - ``D`` and ``CLK`` low, ``RESET_B`` high
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - low
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - low
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - low
   * - ``a21oi``, ``o21ai``, ``xor2``, ``mux2``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - low
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - low
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - none

The 30 inputs of a group's 15 spare cells are tied to the group's own
ties, the two ``RESET_B`` pins to the ``tiehi`` and the other 28 to the
four ``tielo`` cells, at most 8 loads a tie, which is the library's
fanout limit. Outputs are left open. A cell is named
``spare_gNN_KIND_I`` and a tie net ``spare_gNN_low_I`` or
``spare_gNN_high_0``, so that an ECO script finds a spare by group, kind
and index. A group is two rows of 33.6 and 41.3 um, 20 cells and 283 um\ :sup:`2`.

The groups are placed before global placement and stay ``FIRM`` to the
end, so that no later legalization moves a spare away from the site that
a metal-only change relies on. Gates, ties and tie nets are
``dont_touch``, so that tie repair, buffering and buffer removal leave
them alone. The flops are not, because a ``dont_touch`` flop stops the
tree builder. Their clock is tied low and their reset inactive, so no
clock tree or scan chain reaches them. The flow's endpoint check passes
them by the name pattern ``spare_g*_flop_*``. The own clock, floorplan
and power checks pass a spare flop only while its ``CLK`` is on a spare
tie net, so that a flop that a metal-only change wires in is timed,
counted as a plain flop and listed by clock branch like any register.

Every standard cell must have its origin within 200 um (Manhattan) of
the centre of a complete group, the area-weighted centroid of its
cells. The grid is derived from the rows of the floorplan: the west strip
(104.6 um wide), the east region (947.5 um wide), the row height of
1,784.2 um, and five channel bands of ten rows (37.8 um) that cross the
733.4 um of the SRAM column. The groups are spread for a reach of
199 um, since the reach is proved on row sites sampled every 1.92 um.

- West strip: one column at the strip's centre, 52.3 um from its edges,
  which leaves 146.7 um along the column, so 1,784.2 / (2 x 146.7) gives
  7 groups.
- Channel bands: three groups in the middle rows of each band, at a
  sixth, a half and five sixths of its length, at most 122 um along and
  19 um across from any site of the band: 15 groups. Two, at a quarter
  and three quarters, would leave the middle of a band about 201 um from
  both.
- East region: a staggered lattice of 196 um (groups 392 um apart in a
  row, rows 196 um apart, alternate rows offset by 196 um), offset
  192.6 um from the region's west edge and 98 um from the core's south
  edge. A lattice point up to one pitch outside the region is pulled
  inside it, by half a group's width at the sides, because the cells of a
  region's edge are otherwise out of reach: 33 groups.

The 52 groups hold 1,040 cells and 14,718 um\ :sup:`2`. After placement
the farthest row site lies 198.2 um from a group, and the spares are
2.05% of the standard-cell area (718,114 um\ :sup:`2` at placement,
commit ad29f4b), within the 2.5% limit. ``scripts/check_spares.tcl``
counts each group by kind, measures the reach from every standard cell,
and checks the ties, loads, open outputs, flops, area, ``FIRM`` status
and ``dont_touch``. It runs in CI on the placed database and in ``make
signoff`` on the final one. The spares draw leakage only, and the power
figures include it.

After a metal-only change the check reads the list of used spares
(``make check-spares-eco2``). A listed spare must have every input off
the tie nets, except the inputs that its line names as kept tied, which
stay on a tie net of its own group, and an output that drives a load.
Every other spare must still be tied with its outputs open. A group with
a used cell no longer counts as complete, and the reach over the
complete groups that are left is reported but not held to 200 um, since
no metal-only change can restore it.

Clock placement
~~~~~~~~~~~~~~~

Controller A and its root gates sit beside the fence of the wake-up
group in the middle of the standard-cell area, with the clk_core pad on
the south side and one buffered trunk between. Controller B and the
``rx_ao`` gate sit at the west core edge next to the rx_clk pad. The lane
capture registers are not a branch of their own. They hang on the
``rx_ao`` tree with its other loads, on its buffers west of the SRAM
column. The flow does not balance them as a group. The 0.5 ns lane
capture skew limit is met by the clock stage's skew step on the whole of
``rx_clk`` and read by the own clock check, which gave 0.260 ns in
release 2.1 (design results, Release 2.1, Clock insertion and lane skew,
gives the cause of the rise from release 2.0's 0.083 ns).

Synthesis gives each register enable one clock gate, some with over 200
registers. Each such gate is copied so that every copy drives up to three
clusters of at most eight nearby registers, no wider than 150 um in all,
each through a leaf buffer (``sg13g2_buf_4``) placed beside the copy, so
that the weak gate drives only short wires. The tree builder clusters the
gates apart from the registers, eight to a leaf buffer within 300 um, and
the registers eight to a leaf buffer within 150 um. The tree uses
``sg13g2_buf_8`` with ``sg13g2_buf_4`` at the leaves, repeaters 500 um
apart and no dummy loads. A tree net whose sinks spread wider than 150 um
gets a leaf buffer beside each group of its sinks. The always-on branches
``rx_ao`` and ``core_ao`` and the ten ``rx_lane`` branches are built by
the flow itself, level by level, once the tree builder's buffers and the
wire repeaters of its net repair are taken off them (a repeater left on
``rx_ao`` fed lane 8's enable gate over about 1,000 um in run r45): each
level groups up to eight loads
whose pins and estimated wire stay within 80 fF at the leaves, 200 fF at
the next level and 500 fF above, with ``sg13g2_buf_4``, ``sg13g2_buf_8``
and ``sg13g2_buf_16`` for the three, and enable gates join one level
above the leaves. The ``rx_ao`` tree's groups keep to one side of the
SRAM column's centre line, since its loads lie on both sides, the lane
receivers west of the column and the queues' write sides east of it:
where its top groups mixed the two (run r47), their buffers were
legalized into channels, the west lanes' always-on registers hung about
2,000 um of wire from the gate and rx_clk read 3.565 ns of insertion;
with the split it reads 2.836 ns (run r48).
Each lane gate drives its tree through an
``sg13g2_buf_8``. Delay cells
ahead of the ``core_ao`` gate bring the wake-up group into the ``clk_core``
window, delay cells at the early branches then bring each domain within
0.55 ns, and the ``clk_bc`` tree is delayed to 3.2 ns to stay near the
other port registers in shift. No delay cell goes ahead of an SRAM's
``B_CLK`` at the clock stage, since a later ``B_CLK`` comes straight off the read's slack. After routing, the last ECO stage
balances ``rx_clk`` again on the extracted wires (and a round after it
once more on that stage's own extracted wires), gives a ``B_CLK`` that
lies more than 0.62 ns before the latest ``clk_core`` register up to four
``sg13g2_buf_2`` on its pin while its reads keep 0.2 ns of slack (routing
brought lane 8's ``B_CLK`` 0.38 ns earlier than the clock stage had
estimated, and ``clk_core``'s skew to 0.710 ns, in run r40), gives a tree net whose
driver stands more than 300 um from its registers a buffer beside them,
and one delay cell (``sg13g2_dlygate4sd3_1``, about 0.65 ns at the slow
corner) on the sck mux's ``scan_clk`` input brings the SPI registers near
the other port registers in shift without touching ``spi_sck`` (with a
``sg13g2_dlygate4sd2_1``, about 0.4 ns, ``scan_clk``'s port skew read
1.194 ns in run r46 and 1.348 ns in run r47 against 1.2 ns, and with the
``sg13g2_dlygate4sd3_1`` 0.899 ns in run r48). The
falling-edge ``spi_miso`` register and its lockup latch hang on the sck
mux through an inverter with a buffer of its own. Before the finish stage,
a second ``sg13g2_buf_16`` beside the mux takes its other loads
(``flow/kasos_efc/sck_drive.tcl``), so that the mux drives only two
buffers beside it wherever the placer has put it. In run r39 the mux
stood 600 um from the rising tree's root, and the falling branch's slow
edge left ``spi_miso`` +0.167 ns against the 0.258 ns bar at
120.24 MHz. The same stage gives an enable net that drives more than
eight gates a buffer for the half of its gates farthest from the driver,
at their centre: the clock stage gives an enable gate one copy for each
group of its registers, and all copies share the enable net, which took
ten copies of two lane-receiver gates past the library's fanout limit of
8 in run r43.

Each band's ``read_data`` registers are clocked after its ``B_CLK``,
because ``B_DOUT`` settles late in the core cycle (5.56 to 5.59 ns at the
slow corner with derates, against 6.2375 ns at 160.32 MHz). A session of
its own after the tree (``flow/kasos_efc/read_skew.tcl``), timed at the
slow corner alone, moves the registers' leaves later with delay cells until
the band's reads have +0.4 ns, never past the latest ``clk_core`` sink plus
0.1 ns, so that the domain's skew stays inside its limit. ``B_CLK`` keeps
its place in the tree, since a higher tap would shorten the path it shares
with its registers and give back less pessimism (DR-42). Where ``B_CLK``
itself came late, behind a weak buffer at the end of a long wire, each
buffer on its path whose stage takes more than 0.15 ns is made stronger,
which leaves the tree's shape as it is. The electrical stage after
routing sizes clock buffers up for slew, which took 0.12 ns from the reads
of lanes 3 and 4 in run r38, so a session of its own after it
(``flow/kasos_efc/read_eco.tcl``) times the reads on the extracted wires
at the slow corner, and the registers of a leaf whose read is below
+0.1 ns get one or two ``sg13g2_buf_2`` ahead of their clock pins.

Balancing latency comes from delay cells and never from added buffer
levels, since per nanosecond a ``dlygate4sd3_1`` costs about a fifth of a
``buf_4`` stage. The latency that balances a gated register's clock
stays ahead of its gate, apart from the gate and the one leaf buffer
behind it, whose delay every gated register has and which the enable
path's timing includes.

The ``clk_core`` insertion budget below is taken from the latest register
of the clock stage's database at the slow corner, with wires estimated
from placement (development run m6 of run record r23). Routed and
extracted, the release's figures came out about 0.4 ns lower.

.. list-table:: clk_core insertion budget at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Budget (ns)
     - m6 (ns)
   * - Pad
     - 0.15
     - 0.14
   * - Trunk, two ``sg13g2_buf_16``
     - 0.35
     - 0.34
   * - Controller: pulse gate, switch and drive buffer
     - 0.65
     - 0.65
   * - Root gate and its drive buffer
     - 0.40
     - 0.39
   * - Tree, three ``sg13g2_buf_8`` levels and the leaf buffer
     - 1.30
     - 1.28
   * - Enable gate copy and the leaf buffer behind it
     - 0.55
     - 0.51
   * - Margin
     - 0.10
     - 0.20
   * - Total from the pad, against 3.5
     - 3.5
     - 3.30

Clock power
~~~~~~~~~~~

At full load most of the standard-cell power is clock, and nearly all of
it is spent ahead of the enable gates. Release 1.1 (run r22, workload run
at typical, final database with its SPEF) draws 25.14 mW of standard-cell
power: 14.45 mW in the clock group, 9.64 mW in the registers and 1.05 mW
in other logic. ``scripts/clock_power_table.py``, which every power check
runs, splits the clock group by branch and cell kind.

.. list-table:: Clock power at full load by cell kind (mW), release 1.1 (run r22) and release 2.0 (run r26)
   :header-rows: 1
   :widths: 28 9 12 12 9 12 12

   * - Kind
     - Cells, 1.1
     - Every cycle, 1.1
     - Behind gates, 1.1
     - Cells, 2.0
     - Every cycle, 2.0
     - Behind gates, 2.0
   * - Tree buffers
     - 375
     - 6.49
     - 0
     - 176
     - 2.61
     - 0
   * - Leaf buffers
     - 521
     - 4.84
     - 0
     - 410
     - 3.67
     - 0
   * - Dummy loads
     - 449
     - 0.86
     - 0.00
     - 0
     - 0
     - 0
   * - Gate copies
     - 428
     - 0.71
     - 0.01
     - 210
     - 0.26
     - 0.01
   * - Gates
     - 388
     - 0.61
     - 0.01
     - 388
     - 0.60
     - 0.02
   * - Far-leaf buffers
     - 65
     - 0.29
     - 0
     - 9
     - 0.10
     - 0
   * - Drivers (trunk, controllers, root gates, muxes)
     - 32
     - 0.27
     - 0
     - 42
     - 0.48
     - 0
   * - Buffers behind gates
     - 816
     - 0
     - 0.25
     - 1,031
     - 0
     - 0.28
   * - Delay cells
     - 74
     - 0.10
     - 0
     - 59
     - 0.14
     - 0
   * - Total
     - 3,152
     - 14.18
     - 0.27
     - 2,330
     - 7.85
     - 0.30

The gate cells count as every cycle, since their clock pins toggle
whether the gate is open or not. By branch, ``core_data`` draws 10.92 mW,
the ten ``rx_lane`` branches 1.68 mW, ``rx_ao`` 0.80 mW and ``core_ao``
0.43 mW. The largest items are the ``core_data`` leaf buffers (435 cells,
4.60 mW) and tree buffers (143 cells, 4.12 mW). The tree builder
characterized its tree with ``sg13g2_buf_16`` and used 243 of them, and
22 more as dummy loads. The 1,076 nets ahead of the gates switch 21.4 pF
of pins and 34.6 pF of wire, 6.3 mW, and the cells on them take 6.5 mW
of internal power. The gates do save register power (4,722 gated
registers draw 1.45 mW, 2,300 ungated ones 8.19 mW), but with each gate
copied down to eight registers they stand at the leaves of the tree, so
the tree above them runs every cycle in full.

Release 2.0 draws 18.77 mW at full load (run r26): 8.15 mW of clock,
9.65 mW in the registers and 0.97 mW in other logic. Its ``core_data``
branch takes 6.00 mW of clock, the lanes 0.71 mW, ``rx_ao`` 0.44 mW and
``core_ao`` 0.18 mW. Run record r23 shows which change saved what.

In idle release 1.1's clock group is 1.84 mW: ``rx_ao`` 0.80 mW (27 tree and 29
far-leaf buffers for 150 registers along the SRAM column), ``core_ao``
0.43 mW (16 tree buffers for the 54 registers of the wake-up group),
controllers 0.21 mW, ``up_clk`` 0.13 mW, root gates 0.09 mW, ``clk_bc``
0.08 mW and the trunk 0.06 mW. Savings behind the root gates do not
lower idle power, so release 2.0 aims at 2.5 mW in idle, which holds the
15% limit for any full load above 16.7 mW. Release 2.0 idles at 2.29 mW,
12.2% of its full load (run r26), with 1.29 mW of clock: ``rx_ao``
0.44 mW, controllers 0.30 mW, ``core_ao`` 0.18 mW and the root gates
0.17 mW.

These figures belong to the serializer on ``up_clk``. In release 3.0 the
``up_clk`` tree drives only the ``up_clk_out`` pad, and the bit index and
output registers, which run in idle as before, hang on the ``clk_core``
tree behind ``core_serial``. The idle power of that structure has not been
measured yet.

Power grid
----------

Metal1 rails feed the rows and reach upright TopMetal1 straps (4 um wide,
75.6 um pitch) through via stacks. TopMetal2 straps (8 um) at the same
pitch cross them, and a core ring on TopMetal1 and TopMetal2 joins the
grid to the core supply pads. From 1 um outside the core, its two rings
span 10.8 um on both layers, so that they end at least 2.2 um from the
pads in the narrowest (north) margin of 14.02 um: on TopMetal1 they are
4.4 um wide and 2 um apart, and on TopMetal2 4.3 um wide and 2.2 um
apart, since a TopMetal2 line wider than 5 um needs 5 um of space beside
it over a parallel run of more than 50 um (the kit's recommended rule
TM2.bR), which the margin has no room for. The
TopMetal2 rings run east and west along the north and south sides, and
the TopMetal1 rings north and south along the others. Metal5 straps (2.2 um, 25.2 um pitch) are
kept to the SRAMs, where they cross the SRAMs' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, because across the rows they would cut
the rails' via stacks. ``VDDARRAY!`` is on VDD. The static IR drop must be at most 2% on each rail at full-load
power, fed from the supply pads only.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Interface
     - Clock at its pin
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``lane_in``
     - ``rx_clk``
     - 1.2, 6.2
     -
   * - ``up_data``
     - ``up_clk_out``
     -
     - 1.0, 7.5
   * - ``cmd``
     - ``clk_bc``
     - 2.0, 12.0
     -
   * - ``spi_mosi``, ``spi_cs_n``
     - ``sck``
     - 0, 40% of the period
     -
   * - ``spi_miso``
     - ``sck``
     -
     - 0, 40% of the period
   * - ``scan_in``, ``scan_en``
     - ``scan_clk`` (shift)
     - 0, 25% of the period
     -
   * - ``scan_out``
     - ``scan_clk`` (shift)
     -
     - 0, 25% of the period

Inputs are driven by ``sg13g2_buf_4`` and outputs see a 5 pF board load.
The lane interface is source-synchronous. With the capture registers 1.5
to 3.5 ns behind the ``rx_clk`` pin, hold repair puts 2.0 to 2.6 ns of
delay cells on each lane input at the slow corner, and setup keeps over
4 ns. ``up_clk_out`` is ``up_clk`` forwarded from the clock mux, and
``up_data`` leaves from output registers on ``clk_core`` leaves. These
are earlier against the forwarded clock than the ``up_clk`` leaves that
launched ``up_data`` up to release 2.2, so the 1.0 ns output hold at the
fast corner is a target of its own (Timing targets), to be met with delay
on the ``up_data`` paths.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - Setup, all modes, slow corner (1.08 V, 125 C)
     - met, with 3% of each period as uncertainty and 5% derates
   * - Hold, all modes, slow and fast corners
     - met, with 50 ps uncertainty
   * - Hold at the ``up_data`` ports, fast corner
     - met against ``up_clk_out`` at its pin, with the output delays of Interfaces
   * - Insertion delay from the pad, clk_core and rx_clk
     - at most 3.5 ns, SRAM clock pins included; from release 3.0 on, rx_clk at most 3.3 ns, which keeps 0.2 ns in hand for later metal changes
   * - Skew
     - at most 0.7 ns a domain, 0.5 ns at the lane capture registers
   * - SRAM read
     - 5.32 ns clock to output, captured directly into a register, about 1.5 ns slack
   * - Merge node grant
     - fill compare, grant and mux in one cycle
   * - Idle standard-cell power
     - at most 15% of full load (bench run ``workload`` against run ``idle``)
   * - Static IR drop
     - at most 2% on each rail
   * - Starting utilization
     - 52%

Release 3.0 is judged at two grades on one layout, each by its own
locked limits. Every other clock, the port budgets and the targets above
are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade and level
     - ``clk_core``, setup uncertainty
     - ``up_clk`` in func
     - ``up_clk`` in capture
   * - 120.24 MHz, ``kasos_efc``
     - 8.3167 ns, 0.2495 ns
     - 16.6334 ns, 0.499 ns
     - 8.3167 ns, 0.2495 ns
   * - 160.32 MHz, ``kasos_efc_160``
     - 6.2375 ns, 0.1872 ns
     - 12.475 ns, 0.3743 ns
     - 6.2375 ns, 0.1872 ns

At 6.2375 ns the SRAM read of the table above leaves little. ``B_DOUT``
is valid 5.56 to 5.59 ns after ``B_CLK`` at the slow corner with the 5%
late derate, and the scan flop that captures it needs 0.31 ns of setup,
so with the uncertainty about 0.15 ns remain for the skew between
``B_CLK`` and its capture registers and for the wire (DR-36). A read of
two core cycles would halve each reader's drain rate, which Truncation
fixes at one word a cycle, so it is no fallback.

The ECO rounds after routing time one mode at one corner on parasitics
extracted as sign-off extracts them: the same cut resistances, rules and
process corner, with the typical extraction's capacitance scaled by 1.12
for the slow corner and 0.88 for the fast one, as in sign-off's own SPEF
headers. Their slack then equals sign-off's on the last ECO database, so
the rounds' margins carry only what comes after them:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Margin
     - Value
     - Derivation
   * - Setup, every corner
     - 0.3 ns
     - the 0.258 ns bar of 120.24 MHz, which binds the clocks that do not change with the grade, and what a reroute moves; the fill's cost is left to the fill guard
   * - Hold, every corner
     - 0.055 ns
     - the 0.014 ns release bar and the 41 ps that one hold round lost once its delay cells were routed (run r27's database)

The metal fill is drawn into the GDS after the database is final, so
neither sign-off's timing nor the SPEF sees it. The fill keeps 1.0 um
from every clock net of the three modes, on the net's layer and the
layers above and below, since fill beside a clock wire moves one branch
of a tree against the next. From the nets between each output pad and
the cell that launches it, the up_clk divider's output among them, it
keeps 1.0 um on every metal layer: fill two layers off added 0.067 ns to
that output, which also runs to the serializer's clock gate, and took
``up_data``'s hold at the slow corner to -0.003 ns (run r41). ``make fill-bound`` adds the fill to a copy
of the final database as grounded wires, which gives more capacitance
than floating fill, and times every mode at the slow and fast corners,
once with each grade's constraints. It must meet each grade's setup bar
(+0.258 ns at 120.24 MHz, 0 at 160.32 MHz) and the hold bar, and hold at
least zero at the slow corner, taking each figure with or without the
fill, whichever is worse. The finish stage finds the guard in a loop
(``scripts/fill_guard.sh``): it runs the bound at both grades, adds the
nets of every path that falls below its bar with the fill to the guard,
fills again and repeats. A hold miss, or a path below its bar whose nets
are all guarded already, stops the loop, since a guard cannot mend
either.

Timing exceptions
-----------------

Each mode has its own constraint file (``constraints/func.sdc``,
``shift.sdc`` and ``capture.sdc``), which reads the pad clocks from
``clocks.tcl`` and the board and derates from ``environment.tcl``.
``clocks.tcl`` takes the speed grade (``GRADE``, 160 by default), which sets
the period of ``clk_core`` and the setup uncertainties of ``clk_core`` and
``up_clk``, so every bound of one core period below follows the grade. The
exceptions are of five kinds: case analysis on the test controls, arcs
disabled at the clock muxes in test mode, bounds on the asynchronous and
static ports (``rst_n``, ``scan_in``, ``scan_out``), bounds on the
crossings between unrelated clocks, and in func one multicycle path on
``up_data``. A bound is a ``set_max_delay -ignore_clock_latency`` of one
period, for setup, and a ``set_false_path -hold`` between the same points.
No mode has another multicycle path, a ``set_min_delay``, a setup false
path or a clock group. Each exception starts or ends at a port, or runs
between two lists of clocks with no clock in common, so none can reach a
path from a register to a register of the same clock. The sign-off configuration gives the scheme of each crossing
(``[[crossing]]``: synchronizer, reset, qualified or static) and the
test-mode port budgets (``[[timing.port]]``, ``[[timing.clock]]``).

The counts below were measured with ``scripts/list_exceptions.tcl`` on the
final database of the release run r20 (``6_final.odb``, commit 6475c47),
in one OpenROAD run for each mode at the slow corner. The tree's netlist
has two scan flops more than that of r20, release 1.1's ``CLEAR_ON_READ``
register and ``u_uplink_serializer.held`` (7,009 against 7,007), which add
two SCD and two SCE pins and two ``clk_core`` endpoints and no exception.
In r20 the serializer's bit index, output registers and reset
synchronizer were on ``up_clk``, which had a bound of its own from
``rst_n`` and stood in the clock lists of the crossing bounds. On the tree
those registers are on ``clk_core``, so their endpoints fall under the
``clk_core`` bounds, and the multicycle on ``up_data`` is new. The counts
were not measured again. Parasitics are not
read, since delays do not change which paths exist. The script reads
``6_final.odb`` from the build folder, for example:

.. code-block:: text

   MODE=capture openroad -no_init -exit scripts/list_exceptions.tcl

An endpoint counts for a command when a setup path between the command's
points ends there. A false hold path is counted on the setup paths between
the same points, because the timer reports no path that it cuts, and the
script confirms that no hold path is left between them. An endpoint that
two commands reach counts under both. Summed this way over the three
modes, the commands cover 41,116 endpoints (1,224, 14,036 and 25,856) of
67,195 timed (22,398, 22,395 and 22,402). The script counts setup
endpoints at the slow corner without parasitics, and both totals agree
with r20's sign-off, which gives 67,195 timed and 41,116 excepted
endpoints over the three modes and no split by mode. The distinct
endpoints under some path exception are 518 in func, 7,018 in shift and
7,437 in capture. No endpoint is unconstrained in any mode.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Group
     - Command
     - Endpoints
     - Written reason
   * - Case analysis
     - test_mode = 0
     - 4 held
     - Selects every functional clock and puts the reset synchronizers in circuit. It holds ``scan_out`` low through its AND gate.
   * - Case analysis
     - scan_en = 0
     - 7,009 held
     - Deselects the scan inputs. It holds the SCE pin of every scan flop and the first stage of both controllers' scan-enable synchronizers.
   * - Case analysis
     - scan_clk = 0
     - 0
     - scan_clk reaches only clock mux inputs that test_mode deselects.
   * - Max delay 40 ns, false hold
     - from ``scan_in``
     - 12 each
     - scan_in is ignored while scan_en is low. The endpoints are the SCD pins of the four chain heads and the bond pad and antenna diode pins on the scan_in nets.
   * - Max delay, one period of the clock released
     - from ``rst_n`` to clk_core, rx_clk, clk_bc, sck
     - 7, 25, 2, 66
     - rst_n is asynchronous and each domain releases it through its reset synchronizer. The SPI port takes rst_n directly and ignores spi_sck while it is low.
   * - False hold
     - from ``rst_n``
     - 102
     - The same reset paths.
   * - Max delay 8.3167 ns, false hold
     - from rx_clk, clk_bc, sck to clk_core
     - 134 each
     - Write pointers and the SPI request toggle through synchronizers, and the FIFO entries and request words that they qualify.
   * - Max delay 8.3167 ns, false hold
     - from clk_core to rx_clk
     - 276 each
     - Read pointers through synchronizers, lane soft resets through reset synchronizers, and the static chip offsets.
   * - Max delay 8.3167 ns, false hold
     - from clk_core, sck to clk_bc
     - 4 each
     - Deframer reset through a synchronizer.
   * - Max delay 8.3167 ns, false hold
     - from clk_core, clk_bc to sck
     - 84 each
     - Acknowledge toggle through a synchronizer, and the read data that it qualifies.
   * - Multicycle, setup 2 and hold 1, counted at the launch clock
     - from clk_core to ``up_data``
     - not measured
     - The output registers take a gated clk_core that passes only the core edges on which up_clk rises (asserted in the RTL and proved by ``make uplink-proof``), so each bit has two core periods to the far end's capture edge, and its hold is checked against the forwarded edge that launched it.

In r20 the bound from ``rst_n`` into up_clk, two core periods, took 2
more endpoints, the up_clk reset synchronizer. Without the multicycle
the timer would take a launch of ``up_data`` on every core edge, and from
an edge between two rises of ``up_clk_out`` only one core period remains
to the next. Each port would then fail by about 2.0 ns at 160.32 MHz and
0.04 ns at 120.24 MHz. ``capture.sdc`` needs no such exception, because there
up_clk follows clk_core and every core edge launches.

The first crossing also covers the first stages of the ten lane busy
synchronizers (``u_busy_sync``), which the written reason does not name.
Because ``rst_n`` and ``scan_in`` take their input delay from clk_core,
the clock crossings also reach their paths, which fall under the port's
own bound. Of the 276 rx_clk endpoints, 250 are data pins reached from
registers and one is the head of chain 0, reached from ``scan_in[0]``.
The other 25 are reset pins. The 20 of the lane reset synchronizers have
their worst path from the lane soft reset registers, and the 5 of
controller B from ``rst_n``. The reset pins among the clk_bc (2) and sck
(66) endpoints are reached from ``rst_n`` alone.

The written reason for scan_en = 0 is that shift times the scan paths.
The library's setup and hold checks on SCD do not depend on SCE, though,
so in func the scan paths are also timed, at the period of each chain
segment's clock. Of the 7,007 SCD pins, 6,999 have an ordinary check as
their worst path, 4 are chain heads under the scan_in bound and 4 are
under the crossing bounds.

Shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Group
     - Command
     - Endpoints
     - Written reason
   * - Case analysis
     - test_mode = 1
     - 0 held
     - Both controllers, the up_clk bypass and the clk_bc and spi_sck muxes pass scan_clk to every chain.
   * - Max delay 40 ns, false hold
     - from ``scan_en`` to the first stages of the controllers' scan-enable synchronizers
     - 2 each
     - scan_en is asynchronous to the controllers' clocks, and its rise must only arrive within the quiet scan_clk period after its edge. Its fall is bounded in capture.
   * - Disabled arcs
     - A0 to X of both controllers' switches
     - 6,916 registers
     - The timer's clock network ignores constants and would clock these registers by clk_core or rx_clk as well as scan_clk.
   * - Disabled arcs
     - A0 to X of the clk_bc and spi_sck test muxes
     - 105 registers
     - As above, for clk_bc and sck.
   * - Max delay, one period
     - from ``rst_n`` to scan_clk, clk_core, rx_clk
     - 7,008, 5, 5
     - rst_n bypasses the reset synchronizers in test mode. Controller A stays on clk_core and controller B on rx_clk.
   * - False hold
     - from ``rst_n``
     - 7,018
     - Asynchronous reset from the tester.

Capture
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Group
     - Command
     - Endpoints
     - Written reason
   * - Case analysis
     - test_mode = 1
     - 0 held
     - Each controller passes two pulses of its functional clock, and the clk_bc and sck registers capture on scan_clk.
   * - Max delay, three clk_core periods
     - from ``scan_en``
     - 7,860
     - Each controller's first pulse comes at least three periods of its clock after the fall of scan_en reaches its synchronizer, so scan_en must settle at every SCE pin (7,856 of flops and enable gates) before it.
   * - Max delay, one period
     - from ``scan_en`` to the first stage of controller A's and of controller B's scan-enable synchronizer
     - 1 each
     - Asynchronous to the controller's clock. The bound keeps the pulse window within one period of where the tester rule puts it.
   * - False hold
     - from ``scan_en`` to clk_core and rx_clk
     - 7,744
     - scan_clk, on which scan_en is driven, is unrelated to the pulsed clocks. Into the scan_clk registers hold is timed.
   * - Disabled arcs
     - A1 to X of both controllers' switches
     - 6,916 registers
     - Keeps scan_clk off the controllers' outputs, for the reason given in shift.
   * - Disabled arcs
     - A0 to X of the clk_bc and spi_sck test muxes
     - 105 registers
     - As in shift.
   * - Max delay 40 ns, false hold
     - from ``scan_in``
     - 12 each
     - Static in capture.
   * - Max delay 40 ns
     - to ``scan_out``
     - 4
     - scan_out is strobed only in shift, and here shows the last flop of its chain through a pad into the board load.
   * - Max delay, one period
     - from ``rst_n`` to clk_core, rx_clk, scan_clk
     - 5,475, 1,425, 103
     - rst_n bypasses the reset synchronizers and reaches every flop directly.
   * - False hold
     - from ``rst_n``
     - 7,018
     - Asynchronous reset from the tester.
   * - Max delay 8.3167 ns, false hold
     - from rx_clk, scan_clk to clk_core
     - 5,627 each
     - Pointers and request toggle through synchronizers, and the words that they qualify.
   * - Max delay 8.3167 ns, false hold
     - from clk_core to rx_clk
     - 250 each
     - Read pointers through synchronizers, and static chip offsets.
   * - Max delay 8.3167 ns, false hold
     - from clk_core to scan_clk
     - 19 each
     - Deframer reset, SPI acknowledge toggle and read data.

In r20 ``rst_n`` reached 15 more reset pins on up_clk (bit index,
output registers and the up_clk reset synchronizer), under a bound of
their own. On the tree these are ``clk_core`` pins behind ``core_serial``.
The clk_core endpoints include the enable of the ``core_frame`` clock
gate, which is also opened in reset. Here ``rst_n`` and ``scan_in`` take
their input delay from scan_clk, so of the 5,627 endpoints of the first
crossing only 134 (132 data pins and 2 scan inputs) are reached from
registers. The other 5,493 are the reset pins (those of clk_core and, in
r20, of up_clk), the ``core_frame`` gate enable and three chain heads,
under the bounds of ``rst_n`` and ``scan_in``. The sign-off configuration takes the capture crossings
out of its crossing check, because the domains pulse in turn, each after the last pulse of the one
before it by more than the crossing bound and the insertion spread (Clock controllers).

In capture, up_clk follows clk_core through the divider bypass, so
``up_clk_out`` runs at 8.3167 ns, the period that the sign-off
configuration declares for it in this mode. The functional budget of 1.0
and 7.5 ns belongs to a 16.6334 ns period and would leave less than 1 ns.
``capture.sdc`` sets both output delays of ``up_data`` to 0 ns against
up_clk_out at its pin, and the sign-off configuration holds the same
values (``output_ns = [0.0, 0.0]``), with the written reason that up_data
is not sampled at speed in capture. The zeros ask only that each bit
changes after the forwarded edge that launched it and settles before the
next edge reaches the pins, one up_clk_out period less its 0.2495 ns
uncertainty. They are not a tester strobe. The tester protocol (Clock
controllers) fixes the quiet scan_clk periods around each scan_en edge,
the length of a capture and when test_mode may change, and says nothing
about observing up_data in capture. The captured state leaves through the
chains in the next shift. The sign-off remark that the tester drives and
strobes on scan_clk belongs to the shift entries, where up_data,
up_clk_out and spi_miso have 25% of the scan_clk period. A tester that
strobes up_data during capture needs a budget that this specification
does not give.

Paths inside one clock
~~~~~~~~~~~~~~~~~~~~~~

For each clock, the script lists the endpoints whose paths start at a
register of that clock and checks that none of them is under a max delay
or unconstrained. Every one is an ordinary setup and hold check.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16

   * - Clock
     - func
     - shift
     - capture
   * - clk_core
     - 17,021
     - 5
     - 11,554
   * - rx_clk
     - 4,567
     - 5
     - 3,167
   * - up_clk (r20)
     - 42
     -
     - 29
   * - clk_bc
     - 110
     - 0
     - 0
   * - sck
     - 137
     - 0
     - 0
   * - scan_clk
     -
     - 15,348
     - 213

In shift, clk_core and rx_clk reach only the controllers' own registers.
In capture, the reset pins are reached from ``rst_n`` instead of the
reset synchronizers, which accounts for the lower counts. The counts are
r20's. There up_clk clocked the serializer's bit index, output registers
and reset synchronizer, and the 13 endpoints from clk_core to up_clk (bit
index and output registers) were synchronous and ordinary checks in func
and capture. On the tree these registers are on ``clk_core`` behind
``core_serial``. up_clk then launches and captures nothing, and every path
into the output registers is a ``clk_core`` path of one core period.

Every data and reset pin of the registers (flops, lockup latches and SRAM
ports) is timed in every mode or held by a constant. The constants are the
SCE pins in func, where ``scan_en`` is held low, the tied-off SRAM pins
(BIST, bit mask, the unused read enable of port A, and the write enable
and data of port B), the lockup latches' resets and the first stages of
the reset synchronizers, whose D is tied high. ``scan_en`` is timed as data
in shift, against its port budget, and in capture, under the bounds above
(run r38's clock-stage database: 7,235 scan flops, every SCE pin timed in
both modes). The first stages of the controllers' scan-enable
synchronizers are held in func and bounded in shift and capture, and the
controller testbench moves scan_en at random phase against them.

The false hold paths whose port takes its input delay from the clock that
captures them are the only false paths inside one clock, and none is from
a register. In func these are ``scan_in[1]`` and ``scan_in[2]`` into the
heads of chains 1 and 2, which SCE = 0 keeps out of the flops, and
``rst_n`` into the clk_core reset synchronizer and controller A, whose
registers the sign-off crossing entries give as synchronized or as already
holding their reset value. In shift, ``rst_n`` reaches the 7,007 scan
flops and the ``core_frame`` gate enable, and in capture the 103 clk_bc
and sck registers, all on scan_clk. For these
the reason is the tester protocol (Clock controllers), which holds rst_n
high through shift and capture, and the scan testbench
(``tests/scan/scan_tb.sv``) stops with a failure if rst_n changes while
test_mode is high.

Verification
------------

The reference model (``model/``) is written from the interface manual.
It replays a test case on the testbench's clock grids and gives the
expected events and register values. Where the manual leaves timing free
(latencies, buffer depths, frame phase, handshake delays), it runs five
settings, and it repeats them at every clock setting with which a bench
run plays the case. A case is written only when all of them agree. The
testbench (``tb/kasos_efc_tb.sv``) drives the ports from the case files
in ``tests/cases``, locks onto the uplink by an exact idle frame, checks
the CRC and structure of every frame and compares each event lane by
lane, in order, with the model.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - What it covers
   * - ``workload``
     - Full load. Every lane answers each trigger (1.3 clusters on average, 2.2 on lanes 4 and 5), and triggers come 38.75 ``clk_bc`` cycles apart on average, just below the 38 at which the uplink would fall behind, so event frames fill 96% of the frame slots. Gives the frame period (``frame_cycles``) and the full-load activity for power.
   * - ``latency``
     - A lone one-cluster fragment per lane, swept against the frame close in both phases of ``rx_clk`` against the core grid (an rx edge in the first or second half of a core cycle); ``queue_latency_cycles``.
   * - ``idle``
     - The idle power window, from 5 us after the chip reset to the first SPI access at 90 us. It is quiet but for a false packet on lane 3 at 6.5 us (start bit, tag 0, count 0, both parities right), a clean header that waits with no event open (DR-15). Three triggers after the window meet that header by the alignment rules.
   * - ``overload``
     - All lanes at 15 clusters above the frame rate, truncation entry and exit (DR-5).
   * - ``errors``
     - Parity errors (DR-9), a late fragment and a flipped tag (DR-3), mismatches, missing fragments and overflow, on every lane.
   * - ``resets``
     - Each reset alone in mid-traffic, each followed by an access in the first allowed cycle (DR-6, R2-4).
   * - ``status``
     - Counters changed with no SPI access, then read (DR-1).
   * - ``flags``
     - Flags per frame for events of 0 to 150 clusters (DR-10). No trigger follows the 150-cluster event for 20 us, and its eleven frames must leave in consecutive frame slots (DR-14).
   * - ``align``
     - False packets, lost packets, a lost answer to an overflowed trigger, a dead lane, long skips (R2-1, R2-2).
   * - ``overflowlate``
     - Twelve events on one bunch crossing wait for their answers while fifteen triggers in a row overflow, on the next fifteen bunch crossings. Every lane then answers all 27 in trigger order with one cluster each, and the 150 answers to the overflowed triggers must be dropped as late. Four events on the first bunch crossing follow, each with its own clusters and no flag. Then the table is held full again with five overflows, whose answers lane 7 never sends and lane 3 sends but one short. Lane 3's fragment of the next event is dropped as its last owed answer and that event closes missing by the timeout. Lane 7, dead for four events, leaves them to the timeout, and its answers to the last two are dropped as owed.
   * - ``overflowmatch``
     - Twelve events on one bunch crossing wait while sixteen triggers in a row overflow, on the sixteen crossings after it, so that one owed answer carries the crossing of the next event. The first event is answered and leaves, the next trigger opens an event on the crossing after it, and every lane answers the other events, the sixteen overflowed triggers and the new event in trigger order. All 160 owed answers must be dropped and the new event sent with its own clusters and no flag. A second round adds a header parity error on lane 2 to the first owed answer, which is dropped and counted in ``PARITY_COUNT`` too, and a late fragment on lane 5 ahead of the owed answers, which takes its late list entry and leaves the count.
   * - ``overflowrun``
     - Twelve events on one bunch crossing wait while 260 triggers on the other fifteen crossings overflow, more than 255 in a row. Every lane answers all 272 in trigger order, and all 2,600 owed answers must be dropped (``LATE_COUNT`` 2,600). Four events on the first crossing follow, each with its own clusters and no flag.
   * - ``overflowlong``
     - Twelve events on one bunch crossing, each answered at once by every lane with an empty fragment, wait behind an uplink hold while a train of 65,540 triggers overflows, more than 65,535 in a row (``OVERFLOW_COUNT`` reads 0xFFFF). After the release lane 0 answers all 65,540 in trigger order with one cluster each, and every answer must be dropped (``LATE_COUNT`` reads 0xFFFF). One event on the bunch crossing of the 65,536th overflowed trigger follows, answered by lane 0 alone. It must carry lane 0's own cluster and no mismatch flag, and it is missing on the nine silent lanes. On the RTL with 16-bit counts it carries the answer to the 65,536th overflowed trigger instead.
   * - ``overflowstep``
     - The same hold with 131,080 overflows in a row. Lane 0 answers them all, the first 131,071 with empty fragments and the last nine with one cluster each. It drops 131,071 answers, as many as its count holds, and is then out of step. The nine answers must go into the next nine events, opened on their bunch crossings, with the mismatch flag. So must lane 0's own fragments of the events after them, whether accepted by their tag, by a skip to a later event or with a tag mismatch. The event that lane 0 leaves to the timeout and the one that its skip passes over are missing without the mismatch flag, and ``MISMATCH_COUNT`` reads 1, for the tag mismatch alone. The other lanes owe every answer and send none, so each event after the hold is missing on them.
   * - ``overflowlost``
     - Behind an uplink hold, with ``TIMEOUT`` 0xFFFF and a distinct ``CHIP_OFFSET`` on each lane, ``EVENTS`` events on bunch crossing 10, 16 ``clk_bc`` cycles apart, each answered at once by every lane (lane 0 with 10 clusters, or 6 with a table of 20 events, the others with one), fill the table. ``EVENTS`` triggers in consecutive ``clk_bc`` cycles then overflow, and lane 0 answers each with 15 clusters, the other lanes with empty packets, so lane 0's queue fills and its last answers are lost. After the release and once the held events have left, ``EVENTS`` events on bunch crossing 1, 16 cycles apart, are answered at once by every lane with one cluster. Every lost packet was an owed answer, so every event must carry lane 0's own cluster and no flag. ``LATE_COUNT`` and ``DROPPED_COUNT`` are read as ranges, since the number lost depends on the words that lane 0's reader takes out of its queue behind the hold. In a second round every lane loses the last of 32 owed answers and then its answer to an event that opened in a short release of the hold: that event must close missing on every lane, and the next row on its bunch crossing must take its own fragments. In a third round, packets sent ahead of their triggers fill every queue and the last four are lost or stored as a header alone. The first three of those events close missing by the timeout; the fourth opens just before the next event, on its bunch crossing, and is still open when the next event's answer brings the lost count. The fourth must close missing and the next event take its own fragment on every lane.
   * - ``lostclose``
     - With a distinct ``CHIP_OFFSET`` on each lane, ``TRUNC_HIGH`` 0x1FF and ``TIMEOUT`` 0xFFFF, lane 0 sends its answers to the next twenty triggers ahead of them, 15 clusters each: sixteen fill its queue and the last four, on bunch crossing 3, find no room (or room for a header alone where the waiting reader holds words). The twenty events open 240 ``clk_bc`` cycles apart, the other lanes answering each at once, and the answer to the next trigger brings the lost count, which closes the four events, still open, missing. Behind an uplink hold ``EVENTS`` events on bunch crossing 9 then fill the table and one trigger on bunch crossing 3 overflows, which lane 0 answers with one cluster and the other lanes with empty packets. After the release, with ``TIMEOUT`` 3000, ``EVENTS`` events on bunch crossing 12, 16 cycles apart and answered at once with one cluster, must each carry lane 0's own cluster and no flag: no late list entry of crossing 3 may take the overflow's answer.
   * - ``lostcount``
     - The same with ``TIMEOUT`` 0x200 while the twenty events open, so that the four events on bunch crossing 3 close by the timeout with lane 0's queue empty, and the lost packets are taken from the count of events closed by the timeout.
   * - ``bcoffset``
     - Strip-chip counters at every offset, BCR (R2-3).
   * - ``fullqueue``
     - Full queues on every lane, the dropped flag and the ``lost`` field (R2-5).
   * - ``registers``
     - The register map, thresholds of 256 and more, and a test-mode session that counts the pulses on ``up_clk_out`` per the tester protocol.
   * - ``uplink``
     - The uplink hold set and released 32 times in traffic. Release *i* lands in ``up_clk`` cycle *i* of the frame slot, on alternate core edges, and so does the hold before it. A trigger comes in the first cycle allowed after each release, and every frame after the release is checked (DR-12). Events have at most 14 clusters, so that a hold never splits one.
   * - ``idleresets``
     - Each soft reset alone, set and released during long idle and followed by an access in the first cycle allowed: for a lane a packet and a trigger, then a 15-cluster packet on that lane (DR-13), for the command receiver a BCR with triggers around it, for the uplink a trigger.
   * - ``wakeup``
     - Idle and wake-up. A false packet early in a long idle gap, then triggers (DR-15). Triggers alone after 5 us of idle, at eight phases of the frame slot. SPI writes and reads while nothing else runs. Each lane's soft reset pulsed during long idle, then traffic on that lane (DR-13). Then 64 steps in which one lane answers with a wrong tag (mismatch) and sends the right fragment later (late), with the late fragment one core cycle earlier against the frame slot at each step, so that a counted error meets the end of activity at every offset. The offset is that of the late fragment's first ``rx_clk`` edge. The late counter steps once the header is complete, which for an empty fragment is one ``rx_clk`` cycle later (at its parity bit), so by the model the cycle of that step meets 42 offsets in the nominal run at 8.3167 ns and all 64 over the three runs that play the case.
   * - ``wakecycle``
     - The cycle that a trigger loses when it wakes ``core_data``. Every lane answers before its trigger, so each reader holds the header when the event opens. The trigger steps one core cycle against the frame slot 64 times with the core idle, and 64 times with lane 0 receiving its answer to the next trigger, which keeps the data clock running. For each sweep the testbench finds the least lead before a frame close with which the event still leaves at that close (27 core cycles stopped and 26 running at 8.3167 ns, 28 and 27 at 6.2375 ns, counted from the first ``clk_core`` edge after the trigger's ``clk_bc`` edge) and requires the two to differ by exactly one.
   * - ``clearread``
     - Counter reads with ``CLEAR_ON_READ`` set in traffic, whose values must add up to the model's count of every occurrence. Six rounds of bursts: 36 triggers with no answer (24 overflows, then every lane's timeout of each event, then the answers to all 36, dropped as late), 12 triggers answered on every lane with a tag of no open event (mismatch) and then with the right one (late), and 12 answered with header parity errors. Lanes answer in pairs three core cycles apart, so a counter steps in every third cycle of a burst, by two lanes in four of six. Three more rounds hold truncation raised while lanes 0 to 3 fill their queues and send 13 fragments each that are dropped, with the events of those fragments two ``clk_bc`` cycles apart. Each read's access edge lands in a burst of its counter, at six phases one core cycle apart (three for ``TRUNCATED_COUNT``), so that for every counter some read restarts it with a step of that cycle, of several lanes where the counter counts lanes.
   * - ``clearidle``
     - The counters moved as in ``status``, then each read twice in long idle with ``CLEAR_ON_READ`` set: its count, then 0, with ``core_data`` stopped between the reads (DR-17). The bit cleared and set between reads, reads of other addresses (the counters' neighbours and their aliases on other pages), a write clear, and counter reads cut after the 7th, 8th and 9th rising edge of ``spi_sck`` (DR-20).
   * - ``clearresets``
     - A lane soft reset (lanes 0, 4, 9) that marks its lane missing, with ``MISSING_COUNT`` read and restarted by the first access after the release. The command receiver and the uplink held and released with ``CLEAR_ON_READ`` kept. ``rst_n`` in idle, then the bit set by the first access and a restart by the second, with a trigger in the first cycle allowed. ``rst_n`` during a counter read after its 8th rising edge, after which the bit reads 0 and reads leave the counter until it is set again.
   * - ``saturation``
     - ``OVERFLOW_COUNT`` driven to 0xFFFF by a train of triggers in every ``clk_bc`` cycle while the uplink hold keeps the table full, with 100 more after it saturates. It reads 0xFFFF, then with ``CLEAR_ON_READ`` set 0xFFFF, 0 and the count of five more triggers. The held events then leave, each missing on every lane. At 1.64 ms of traffic it is the longest case of sign-off's runs.
   * - ``training``
     - The uplink hold set in traffic and held for some slots while events wait, then released with a trigger in the first cycle allowed. Every bit of every lane in the held slots is checked against the training pattern, and every frame around the hold in step (DR-32).
   * - ``trainingfirst``
     - The hold written by the first transfer allowed after ``rst_n``, once after the power-on reset and once after a reset in traffic, so that the first slot after the reset is already held, with triggers waiting until the release.
   * - ``trainingreset``
     - ``rst_n`` in the middle of held slots, with events waiting that the reset drops. The held slot is checked bit by bit up to the reset, ``up_data`` low at once after it and low until the first slot, with the hold cleared by the reset.
   * - ``resethold``
     - A lane soft reset (lane 2) while four events of 150 clusters fill the merge tree behind an uplink hold, with ``TIMEOUT`` at 0xFFFF and one more event opened in the reset without lane 2. The five events must leave in consecutive frame slots after the release of the hold, with the missing flag, and a trigger after the release has the bunch crossing of the oldest of them. The model's settings disagree on how far lane 2 had got, so the lane may give any of its clusters in the events it had started, and the missing flag and ``MISSING_COUNT`` are checked only as far as the settings agree.
   * - ``resetmarks``
     - The same fill twice, with six events opened in the reset, first with the odd lanes in soft reset and then the even ones, so that the partner of each reset lane in its leaf node goes on. The partner's data of each event waits for the event before it to leave, so the reset lane still has markers to send when the first events leave. The ten events of each round must leave in consecutive frame slots, and the reset lanes get no packet until they have.

A run plays one case or several in turn (``+test=idle,wakeup``), each
from its own chip reset. ``+rx_ppm`` sets the frequency offset of
``rx_clk``, and ``+rx_phase_ns`` and ``+bc_phase_ns`` set the first rising
edges of ``rx_clk`` and ``clk_bc`` after the start of the case, against
``clk_core`` at 4.0 ns. Each takes one value for every case of the run or
one for each. ``design.json`` holds the twelve runs. Ten play the cases
above, all but ``overflowlong`` and ``overflowstep``, at the nominal grids
(``rx_clk`` at 6.1 ns, ``clk_bc`` at 7.3 ns), and two repeat ``workload``
and ``wakeup`` with ``rx_clk`` 300 ppm fast and 300 ppm slow, each case at
its own pair of start phases. The training cases share the run of
``registers``, and ``resethold`` and ``resetmarks`` that of ``resets``.

``overflowlong`` and ``overflowstep`` are not among sign-off's runs,
because each simulates more than 20 ms of traffic and gate-level
simulation repeats every run eight times. The ``long_cases`` step of the
test command (``scripts/ci_test.sh``) plays both at the nominal grids of
each grade instead, the two grades side by side. Its ``lost_cases`` step
plays ``overflowlost``, ``lostclose`` and ``lostcount`` from
``tests/cases_events20`` on the RTL built with a table of 20 events
(``BENCH_EVENTS=20 scripts/run_bench.sh``).

At the 160.32 MHz grade ``design_160.json`` plays the same twelve runs
with ``clk_core`` at 6.2375 ns, from the grade's own case folder
``tests/cases_160``, which the model writes for that period
(``tests/cases/README.rst`` says which cases differ and why). The grade's
``workload`` keeps the core cycles of the triggers of the 120.24 MHz one,
so its triggers come 29.06 ``clk_bc`` cycles apart on average, just
slower than the 28.5 at which the uplink at the grade falls behind; it
gives the grade's frame period and full-load activity. There ``rx_clk``
is exactly 2 and ``clk_bc`` exactly 4 core periods, so one pass of the
latency trial offers one phase of ``rx_clk`` and every other whole number
of core cycles, and one pass of the wake-up sweep meets every fourth cycle
of the frame slot. The testbench therefore pools both over the passes of
their case in a run. The latency trial bisects, in each pass and phase,
over the whole numbers that the pass offers, and for each lane and phase
the least number of core cycles that made its frame must be exactly one
above the most that missed, whichever pass found them; both phases must
be tried on every lane, and the limit of 12 applies to the pooled
result. The wake-up sweep checks its 64 leads and the cost of one cycle
over the trials of all passes. ``design_160.json`` plays the latency case
in four passes with ``rx_clk`` starting at 2.44, 5.56, 8.68 and 11.8 ns,
which put its edges in both halves of the core cycle, and the wake-up
sweep in four passes with ``clk_bc`` starting one core cycle apart (1.06,
7.3, 13.54 and 19.78 ns). At 8.3167 ns one pass covers both, and the
twelve runs of ``design.json`` give the same ``BENCH``, ``FIGURE`` and
``RESULT`` lines as before the pooling (run r32).

The counted-error steps of ``wakeup`` need no pooling, because every
pass is checked event by event, but 340 core cycles apart they would meet
only every fourth offset of the frame slot. At the grade the late
fragment waits one more ``rx_clk`` cycle in steps 16 to 31 and 48 to 63,
so that one pass meets every other offset, and the run of ``wakecycle``
plays ``wakeup`` twice, with ``rx_clk`` starting at 6.1 and at 11.8 ns.
The second pass takes each ``rx_clk`` edge one core edge later. By the
model each pass meets 32 offsets and the two meet all 64, both by the
late fragment's first edge and by the cycle of its late count. The runs
with ``rx_clk`` 300 ppm off meet further offsets as its edges drift.

The four ``CLEAR_ON_READ`` cases share runs at the nominal grids:
``errors,status,clearidle``, ``resets,idleresets,uplink,clearresets``,
``flags,saturation`` and ``fullqueue,clearread``. A trigger train (one
trigger in each ``clk_bc`` cycle) is one record, and the testbench adds up
the values of reads that are checked by their sum
(``tests/cases/README.rst``). The other cases leave ``CLEAR_ON_READ`` at 0
and are those of release 1.0, except that reads of ``CONTROL`` compare
bit 2 as well.

The clock controllers have a testbench of their own
(``tb/clock_controller_tb.sv``, ``scripts/check_controllers.sh``), which
changes scan_en at random phase against each functional clock and against
scan_clk. It takes controller A's period as ``+core_period_ns`` (8.3167 ns
by default), and the check runs it at both grades. Its figures are given in the results document (``results.rst``).

On the RTL of release 1.0, six of the mutants that sign-off draws
survive (commit 2a57a33). Each was examined, and none changes what the
ports show:

* the lane receiver's ``start_pulse`` and the reader's ``issued``
  without their reset, because their inputs hold them at the reset value
  from the first clock edge inside the reset;
* controller B's scan-enable synchronizer without its reset, which is
  cleared at the first rx_clk edge in reset, and rx_clk reaches no port
  in test mode;
* the event table's truncated flags without their reset, since every
  entry is written when its event opens;
* the tie-breaks of merge nodes 1 and 3 between two equally full inputs,
  because the interleaving of lanes is free.

On the RTL with ``CLEAR_ON_READ``, the sign-off run of release 1.1 (r22)
caught 26 of 30 mutants and 18 of 20 in control logic. Its six survivors
are the four resets above, the tie-break of merge node 1, and lane
receiver 3's ``in_packet`` stuck at 1 where it enables ``cluster_done``.
That term changes nothing, because ``field`` is ``FIELD_CLUSTER`` only
while ``receiving`` is 1. The release 1.0 cases alone leave the same six
on that RTL.

On the tree's RTL with the training pattern, sign-off's mutant check
catches 26 of 30 mutants and 17 of 20 in control logic (run r32; release
2.2's run r31 gave the same on the patched copy). The control draw has
one survivor that sign-off had proved harmless on release 2.1's RTL and
cannot decide on this one: mutant 93, lane receiver 4's ``dropped``
without its reset (its proof stops at its limit of eight time frames).
It cannot change a port. ``dropped`` has one reader, the dropped header
write, which needs ``cluster_done``, and that is true only while
``field`` is ``FIELD_CLUSTER``. ``field`` sits in the same block with the
same clock and the same lane reset, which carries both ``rst_n`` and
``LANE_RESET``, so every reset returns it to ``FIELD_HEADER``, and the
only way back into ``FIELD_CLUSTER`` is the header edge that writes
``dropped`` afresh. A stale value kept through a reset is therefore
overwritten before it is read, and a fragment cut by a reset writes
nothing, since its dropped header is written only after its last
cluster. This was run as well as reasoned (run r32): a proof by
k-induction of the lane receiver against its mutant, with both clocks,
the reset, the lane input, the offset and the free words left free,
passes, and fails at its first step with ``dropped`` stuck at 0 instead;
the twelve runs with the mutant in lane 4 alone pass from zeros and from
all ones, with the fourteen outputs equal to the unchanged RTL's at every
250 ps; and a directed case that resets lane 4 by ``rst_n`` and by
``LANE_RESET`` in the middle of dropped fragments shows the stale 1
carried through both resets and cleared by the next header, with equal
outputs. That case catches nothing, so it is not among the cases.

The mutants that keep ``core_data`` running (its request stuck at 1, or a
lane's busy level that never falls) change only the one core cycle that
a trigger loses when it wakes the clock, which the ``wakecycle`` case
measures at the ports.

At the nominal periods ``rx_clk`` and ``clk_bc`` stay within 4 ppm of
1.5 and 3 core periods, so the edges of ``rx_clk`` take two phases
against ``clk_core`` and drift by at most 4 ns over a case. In the runs
with ``rx_clk`` 300 ppm off, its edges slide against ``clk_core`` by
3.7 ps a cycle and pass every phase relation within about 14 us, so the
rx_clk crossings of ``workload`` and ``wakeup`` meet them all. Every
other case runs at the nominal grids only. ``clk_bc`` always runs at its
nominal period, so its crossing sees one phase relation a case, five in
all. RTL simulation shows no metastability, and the extra cycle that a
synchronizer can take is covered only by the model's latency settings.
The overload case is held to invariants, not to exact events, because
its outcome depends on timing that the manual leaves free.

Random register starts
~~~~~~~~~~~~~~~~~~~~~~

Every flip-flop of the RTL has an asynchronous reset, and every reset net
is low while ``rst_n`` is low, so silicon holds each register at its reset
value until ``rst_n`` is released. Verilator acts on an asynchronous reset
only at its falling edge. The testbench drives ``rst_n`` low from time
zero, so a reset net that starts low never falls, and a register whose
clock is stopped in the reset keeps its random start. The ``clk_core``
registers are clocked through the reset (``regs_active`` and
``data_active`` reset to 1), but those of the table below are not. From
random starts (``+verilator+rand+reset+2``, seeds 1 to 8) the twelve runs
fail in 87 of 96 runs, in these groups:

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - Registers
     - Reset net, low from time zero
     - Runs failed alone
     - First failure (seed, run)
   * - ``spi_port`` ``bit_count`` (``spi_port.sv``, line 46)
     - ``transfer_reset_n``, low while ``rst_n`` is low or ``spi_cs_n`` high
     - 28
     - ``read ID = 0x012d, expected 0x4b45`` at 3.55 us (1, 10), the first transfer framed from the random count
   * - ``spi_port`` ``miso`` (line 92)
     - ``transfer_reset_n``
     - 24
     - ``spi_miso is 1 while spi_cs_n is high`` at 0.3 us (3 and 5, every run)
   * - ``lane_queue`` ``write_binary``, ``write_gray`` (``lane_queue.sv``, line 35)
     - ``lane_reset_n[i]``, when the lane's reset synchronizer starts at 0
     - 72
     - ``event 0x00: truncated 1, expected 0`` (1, 5) and ``read STATUS = 0x0001`` (2, 10), a false fill that raises truncation, and the latency trial's ``event went out at 0.0 ns`` (1, 2)
   * - ``lane_receiver`` framing (``lane_receiver.sv``, line 123)
     - ``lane_reset_n[i]``
     - 65
     - ``event 0x00: mismatch 1, expected 0`` (1, 2), the first packet framed from the random state
   * - ``lane_receiver`` ``write_enable``, ``write_word``, ``lost_count`` (line 199)
     - ``lane_reset_n[i]``
     - 40
     - ``read DROPPED_COUNT = 0x016a, expected 0x0000`` (1, 5), the random lost count in the first header

A group fails alone when every other register of the table is set to its
reset value at 0.3 ns in a copy of the testbench. The SPI request
registers and the lane's read pointer synchronizer also keep their random
starts, but change no result in these runs. With every asynchronous reset
net of the chip held high for 0.4 ns at time zero and then released, so
that the simulator sees the falling edge, all 96 runs pass. Letting
``rst_n`` alone fall after time zero is not enough, because
``transfer_reset_n`` is also held low by ``spi_cs_n`` and a lane reset
whose synchronizer starts at 0 does not fall with it. The failures are
therefore a simulator effect, and the RTL is unchanged. SRAM words and
clock-gate latches keep their random starts in all of these runs.

``scripts/check_random_start.sh`` runs the twelve runs from random starts
for the seeds of ``RANDOM_START_SEEDS`` (1 to 8 by default) on a copy of
the testbench with those reset edges, and lists every failing run. It
takes about a minute and is a step of the test command. A register that
no reset clears, such as ``miso`` without its reset, fails it.
