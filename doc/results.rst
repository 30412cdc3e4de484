Kasos-EFC design results
========================

These are the results of releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 and of the repair of 3.0, from
their layout and sign-off runs and from simulation with the kit's cell
models (the clock controllers on the RTL, and idle power on the final
netlist of a layout run). The run records give the remaining figures of
each run.

Repair of release 3.0
---------------------

Each defect of release 3.0 that the repair mends has a case or check that
fails on release 3.0's RTL (commit 5b5410a) and passes on the repair, at
both grades (``scripts/run_bench.sh`` with the case folder of each grade,
and ``scripts/check_controllers.sh``):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case or check
     - Release 3.0's RTL
     - Repair
   * - ``overflowlate``
     - 87 errors in its first part: ``LATE_COUNT`` 0x0000 where 0x0096, the later events with the mismatch flag and stale clusters
     - passes
   * - ``resethold``
     - 8 errors: events 0x01 to 0x05 never sent, ``MISSING_COUNT`` 0
     - passes; the five events leave in consecutive slots
   * - ``resetmarks``
     - 22 errors (event 0x00's 9 frames spread over 145 slots)
     - passes
   * - ``testmode``
     - the uplink assertion fails in the second session (120.24 MHz) and the first (160.32 MHz)
     - passes
   * - controller window order
     - 1,621 of 1,800 captures out of order at 8.3167 ns, 195 at 6.2375 ns
     - passes; controller B's first pulse at least 20.9 ns (8.3167 ns) and 31.7 ns (6.2375 ns) after A's second
   * - ``scan_en`` timing
     - not timed in any mode
     - timed in shift and capture (run r39: the sign-off slack check, see the README)

Two more cases of the owed-answer defect, and the 8-bit limit of the
overflow runs and owed counts, were mended after run r39. Their cases
fail on r39's RTL (commit e4fd14a) and pass on the repair at both grades:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - r39's RTL
     - Repair
   * - ``overflowmatch``
     - 285 errors: the event after the sixteen overflows carries the ten clusters of the first owed answer with no flag, and the owed answers after it go into the events that follow
     - passes; ``LATE_COUNT`` rises by 161 in the second round (160 owed answers and lane 5's late fragment)
   * - ``overflowrun``
     - 83 errors: ``LATE_COUNT`` 0x09f6 (2,550) where 0x0a28 (2,600), and the four later events flagged mismatch with owed clusters
     - passes
   * - ``overflowlate``
     - 13 errors in its last part, where lane 3's next fragment and lane 7's two answers are now dropped as owed
     - passes

The 16-bit limit of the runs and counts was mended after run r40. Runs
and counts are 17 bits, and a lane whose count reaches its largest value
flags every fragment that it gives an event from then until ``rst_n``
(specification, Events). Both cases run in the ``long_cases`` step of
the test command, and both fail on r40's RTL (commit 44f5b01) and pass on
the mend at both grades:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - r40's RTL
     - Mend
   * - ``overflowlong``
     - 2 errors: the event after the 65,540 overflows carries cluster 0x0fff, the answer to the 65,536th overflowed trigger, where lane 0's own cluster was expected, with no mismatch flag
     - passes
   * - ``overflowstep``
     - 58 errors: lane 0 drops 65,535 answers and the next one waits with no current event while those behind it fill the queue past ``TRUNC_HIGH``, so every later event opens truncated with no cluster and no flag
     - passes; with the out-of-step bit taken out of the reader's markers it fails with 13 errors, one for each event that lane 0 must flag

Packets that the receiver counts as lost were mended after run r41: the
reader now takes them, before it judges the header that carries their
count, from the owed answers, then from the events that it closed by the
timeout or a lane reset since it last accepted a fragment, and then as its
current events, which close missing (specification, Events). The case
``overflowlost`` plays in sign-off's bench runs at both grades, and with a
table of 20 events in the ``lost_cases`` step of the test command. It
fails on r41's RTL (commit 15e5e93) and passes on the mend at both grades
and with a table of 20 events:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - r41's RTL
     - Mend
   * - ``overflowlost``, 12 events, both grades
     - 68 errors (67 at 160.32 MHz): in the first round events 0x18 to 0x20 carry lane 0's cluster of the trigger three later with no flag, and the rounds after it fail too
     - passes
   * - ``overflowlost``, 20 events (``tests/cases_events20``)
     - 97 errors: events from 0x28 on carry lane 0's cluster of a later trigger with no flag, and the rounds after it fail too
     - passes

The case's events do not depend on how many answers are lost, so the
model's settings agree on them. Sign-off's mutants check first read 80%
on the mend (24 of 30, at least 85% needed), with three survivors in the
count of closed events: the count not lowered when lost packets take from
it (two mutants, in lanes 3 and 8) and its decrement's test against 0
inverted (lane 2). The case's second and third rounds were added for
them; the third, where a lane's count takes some lost packets and the
rest close its current event, fails with 24 errors on the RTL with the
count never lowered in the lost-packet state. With them the check read
26 of 30 (``signoff run --only lock,design,bench,coverage,mutants``);
the inverted test still survives (below). ``fullqueue`` loses packets whose events the timeout has closed;
its events are unchanged, and the missing flag of the events whose
fragment follows lost packets is now compared too, where the model left
it free before. The self-test plants a reader that goes from the header
straight to the rules and expects ``overflowlost`` to fail.

Lost packets charged to an event were mended after run r44: no late list
entry stands for an event that a lost packet is charged to, whether the
lost packet closes it as the current event or takes it from the count of
events closed by the timeout or a lane reset (specification, Events). Each
late list entry carries a counted bit for that. The cases ``lostclose``
and ``lostcount`` play in sign-off's bench runs at both grades, and with a
table of 20 events in the ``lost_cases`` step of the test command. Both
fail on r44's RTL (commit 71a11f9) and pass on the mend, and each still
fails on a reader that mends only the other half (27 errors each at 12
events); the self-test plants each half of the old reader
(``lost_listed``, ``lost_counted``) and expects its case to fail:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - r44's RTL
     - Mend
   * - ``lostclose`` and ``lostcount``, 12 events, both grades
     - 27 errors each: lane 0's answer to the overflowed trigger on bunch crossing 3 is taken as late against a stale entry, and from the row's first event, 0x22, lane 0's cluster in each event is not its own (the bench shows events 0x22 to 0x2b before it stops listing)
     - passes
   * - ``lostclose`` and ``lostcount``, 20 events (``tests/cases_events20``)
     - 43 errors each, from the row's first event, 0x2a, on
     - passes

The model settings agree on both cases: the last four answers find no
room, or room for a header alone where the waiting reader holds words, and
either way their events close missing with no cluster from lane 0. Every
case file that existed before is unchanged by the mended model.

``align`` and ``errors`` changed with the rule too, since each has a lane
that loses an answer to an overflowed trigger: that lane's next fragment
is now dropped as owed and its event closes missing.

``clearread`` changed with the mended rule: its first burst now answers
all 36 triggers, as its text says, and the 24 answers to the overflowed
ones are dropped as late. On the merged RTL every run of both design
files passes and ``scripts/gen_cases.sh`` finds both case folders equal
to the model. ``signoff run --only lock,design,bench,coverage,mutants``
passed on each repair branch before the merge (on the controller branch
coverage was 99.8% of lines and 99.2% of branches; 26 of 30 mutants were
caught on every branch, 17 or 18 of 20 in control). The merged tree is
judged by sign-off's own function checks in r39, the tree with the
16-bit counts in r40, the tree with the 17-bit counts in r41, the
tree with the lost-packet mend in r43 and r44, and the tree with the late
list mend in r45 to r48, where rtl, gatesim, mutants, coverage and
bench passed at both levels; r48 is its layout signed off apart from
the two ``top_layer`` 'tool:' rows (README, Repair of release 3.0). Layout
results are in the README (Repair of release 3.0),
``runs/r48_signoff.rst`` (the late list mend, signed off apart from the
'tool:' rows),
``runs/r45_late_list.rst``, ``runs/r46_clock_repeaters.rst`` and
``runs/r47_wider_core.rst`` (its earlier layouts, not signed off),
``runs/r44_topmetal2_ring.rst`` (the core ring under the kit's rule
TM2.bR) and ``runs/r43_lost_packets.rst``, and those of the earlier layouts of the
repair in ``runs/r38_repair.rst``, ``runs/r39_repair_layout.rst``,
``runs/r40_repair_layout.rst`` and ``runs/r41_repair_layout.rst``.

Weaknesses found during the repair and left as they are:

* Mutant 108 (``in_packet`` stuck at 1 in lane 3's ``cluster_done``)
  survived in the sign-off of r45 to r48, where r44's RTL had it proved
  equivalent;
  no test can catch it, since the receiver is always receiving in the
  field of cluster bits.
* Mutant 114 (in merge node 1, ``last_grant`` written when the node
  grants nothing in place of when it grants an input) survived in the
  sign-off of r45 to r48. It changes which input wins when both hold data and
  are equally full, so how the two inputs' clusters of one event
  interleave, which the interface manual (Merge order) leaves free, and
  with it when each input's buffer has room. The bench compares each
  event lane by lane, no case showed a difference, and no assertion on
  the node's tie-break has been written.

* A reader whose timeout marker waits for room in a full merge tree can
  still take a header that arrives meanwhile for the expired event,
  where the interface manual says the lane was marked missing at the
  timeout. It shows with the uplink held once every lane times out, and
  the model closes the event at once. No case covers it.
* Two hand-made mutants of the overflow count (counting an overflow while
  the reader has no current event, and the same-cycle correction when a
  reader closes an event as an overflow comes) survive the bench, because
  the case that reached them also met the fault above and was taken out.
* A packet that a strip chip loses without the chip seeing it is counted
  nowhere. An owed answer lost so costs the lane's next fragment, and
  where the events after it carry the same bunch crossing, each of them
  takes the fragment of the event after it with no flag until a tag
  differs or the timeout closes the last; the 4-bit tag cannot tell them
  apart. A lane that was dead through overflows loses as many of its next
  fragments as it owes, and a lane soft reset, which the chip does see,
  is not used to lower the count.
* The count of events closed by the timeout or a lane reset takes lost
  packets before the current event does. Where a strip chip never sent
  the answers of those events, a later lost answer of the current event
  is charged to them, and the event stays current. A late fragment of an
  event closed by rule 5 or 6 also takes one from the count. No case
  covers either. Where a late fragment has taken its count from an older
  entry than the closed events', a lost packet taken from the count still
  removes the oldest counted entry, so one counted entry may stay when the
  count reaches 0.
* No case charges lost packets to events closed by a lane reset. The
  reader marks those entries counted as it does for the timeout, but a
  case needs the reader to wait in its reset state, for room in the merge
  tree for its markers, while its queue fills, and the model marks the
  events of a reset in the cycle of the reset. ``lostcount`` reaches the
  counted entries through the timeout alone.
* A ``lost`` field of 255 puts the lane out of step until ``rst_n``, like
  a count of 131,071. An uplink hold that keeps a lane's queue full while
  255 or more of its packets find no room does that, and then the lane flags
  every fragment that it gives an event. No case reaches it.
* The mutant that inverts bit 3 in the count's test against 0 in its
  decrement survives. It shows only where a late fragment meets the count
  at 0 and lost packets then come before the lane accepts a fragment; no
  case builds that order, since the fragments stored after a late one are
  accepted first. Three more survivors leave a register without reset
  (``start_pulse`` of lane 8's receiver, ``stage_2`` of controller B's
  scan-enable synchronizer, the table's ``entry_truncated``); they were
  not traced.
* The model's timing settings take 10 to 15 of lane 0's words out of its
  queue behind an uplink hold, more than the RTL does, so in
  ``overflowlost`` with 12 events the model loses none of lane 0's
  answers while the RTL loses three (the failure on r41's RTL shifts
  events by three). The case reads ``LATE_COUNT`` and
  ``DROPPED_COUNT`` as ranges.
* Runs and counts stop at 131,071, which an uplink hold of more than
  3.27 ms with a trigger in every ``clk_bc`` cycle reaches. Every lane
  passes the run, so every lane then flags each fragment that it gives an
  event until ``rst_n``, a lane soft reset included, and a lane that owed
  exactly 131,071 answers is flagged although it is still in step.
* The path on which a rule 5 skip adds runs that reach 131,071 is not
  reached by any case. An idle reader's current event times out long
  before such a run can form, so it needs a reader held behind the
  uplink hold, where the model leaves a header that waits at a timeout
  unsettled.
* ``overflowlong`` and ``overflowstep`` are not among sign-off's bench
  runs, so sign-off's coverage and mutants do not see the out-of-step
  bit, and gate-level simulation does not play them.
* The reset count's part for an event that opens in the last cycle of a
  lane reset cannot be reached by a case, since the manual leaves that
  timing free. In ``resethold`` and ``resetmarks`` the reset lane's cut
  fragments are checked only where the model's timing settings agree.
* The overflow runs and owed counts, written only on a change since
  commit f28510d to gate their clocks, were judged by the bench alone. A
  bounded equivalence check against the earlier text ran out of time
  and proved nothing.
* The hand-off views' setup rows of ``scan_en`` read up to 13.0 ps below
  the block's at the slow corner (6.9 ps typical, 4.4 ps fast, run r40),
  the offset that nearly every port's setup row has. It is inside the
  check's 20 ps and was not traced.
* The own scan check's trace counted a lockup latch behind a
  falling-edge flop as nothing until run r40, where placement first put
  the falling-edge ``spi_miso_c2p_reg`` at the end of a segment. Chains
  of earlier layouts had no such pair.
* ``testmode`` fails on release 3.0's RTL only for some gaps between its
  sessions (120 ns is used; 60, 80, 100 and 160 ns passed there at
  120.24 MHz), because the old assertion fired only when the serializer
  changed on the last test-mode edge.

Release 3.0
-----------

Release 3.0 keeps release 2.2's function, now the tree's own, and is
signed off on one layout at 120.24 MHz (level ``kasos_efc``) and with
``clk_core`` at 160.32 MHz (level ``kasos_efc_160``). Run r32 built the
tree with the grade's constraints through the clock stage (``make cts
GRADE=160``, no RTL change) and sorted every endpoint into classes with
``make timing-classes``, one mode and corner a session
(``runs/r32_grade_160_groundwork.rst`` has every class and lane). Setup
is at the slow corner, with ideal clocks at placement and propagated
clocks after the tree, and hold at the fast corner after the tree. Each
cell gives the failing endpoints and the worst slack in ns. The last
column estimates sign-off at the grade: the trial's clock-stage slack
plus the change that release 2.1's class saw from its clock stage to its
sign-off at 8.3167 ns (r29's databases), the worse of func and capture,
without the metal fill.

.. list-table:: Timing trial at 160.32 MHz, run r32
   :header-rows: 1
   :widths: 28 14 14 14 16 14

   * - Class
     - Placement, func
     - Clock stage, func
     - Clock stage, capture
     - Hold, func and capture
     - Estimate at sign-off
   * - SRAM reads, lanes 0 to 9
     - 0 / +0.181
     - 1 / -0.099
     - 1 / -0.099
     - 0 / +1.583
     - -0.246
   * - SRAM read issue
     - 0 / +1.262
     - 0 / +1.266
     - 0 / +1.266
     - 0 / +0.051
     - +1.552
   * - up_data output registers
     - 0 / +1.249
     - 0 / +1.665
     - 5 / -0.904
     - 1 / -0.013
     - -2.239
   * - up_data ports
     - 1 / -0.061
     - 0 / +2.718
     - 0 / +4.167
     - 8 / -0.116
     - +2.273
   * - Reset recovery
     - 0 / +1.168
     - 0 / +1.501
     - 0 / +1.372
     - 0 / +0.178
     - +0.955
   * - Clock-gate enables
     - 0 / +0.872
     - 0 / +0.803
     - 0 / +0.803
     - 0 / +0.115
     - +0.727
   * - Merge nodes
     - 0 / +0.487
     - 0 / +0.821
     - 0 / +0.821
     - 0 / +0.052
     - +1.104
   * - Tag compare
     - 0 / +0.314
     - 0 / +0.821
     - 0 / +0.821
     - 0 / +0.051
     - +1.285
   * - Register file read
     - 0 / +1.045
     - 0 / +0.873
     - 0 / +0.873
     - 0 / +0.102
     - +0.858
   * - Other
     - 0 / +0.252
     - 1 / -0.100
     - 0 / +0.800
     - 0 / +0.050
     - +0.410

The trial puts the grade's closure on two classes, and run r33 on a
third. The capture uplink fails
because ``up_clk`` reaches the output registers 2.4 ns earlier in capture
than in func (DR-35), while the crossing's hold delay, 1.5 to 3.1 ns at
slow, sits on the part of each lane's path that the frame bits share
with the bit counter. Equal latencies in both modes mend the paths from
the frame register but not those from the bit counter, which stay at
-0.51 to -0.90 ns, so the closure must also take the hold delay off them.
The SRAM reads have 0.15 ns before skew (DR-36), and the tree clocks each
band's capture registers 0.17 to 0.49 ns before its ``B_CLK``. With
``B_CLK`` 0.2 ns ahead of its registers each lane would gain 0.37 to
0.69 ns. The clock stage's repair lifted the other classes of
``clk_core`` to about +0.8 ns. The hold misses are the crossing into
``up_data[1]`` in func (-0.013 ns) and the eight ports in capture (-0.08
to -0.12 ns), which the 120.24 MHz build misses alike at this stage and
which release 2.1 met after its ECO rounds. Reset recovery, which the
plan took for release 2.1's worst func path at +0.712 ns, had +3.214 ns
there (the +0.712 ns path was ``spi_miso``), and the estimate from
release 2.1 gives it +0.955 ns at the grade. But ``make signoff`` on the
tree at 120.24 MHz (run r33, commit db963d5, ``SIGNOFF OPEN`` with the
``top_layer`` row alone) read the recovery of the ``clk_core`` registers
at +0.812 ns in capture, from ``rst_n`` through seven weak fanout
buffers, and +1.802 ns in func, 1.4 ns below release 2.1, which is about
-1.3 and -0.2 ns at the grade. The same capture path also loses 0.604 ns
to the metal fill, which breaks r33's fill bound at 120.24 MHz (+0.120 ns
against +0.258 ns). The reset tree of the plan's closure designs is
therefore needed.

Closure by class
~~~~~~~~~~~~~~~~

The closure (run r34, then the builds of r35 and r36) mended the three
classes that bound the grade at their causes:

* up_data (DR-35, DR-39): the bit counter and the eight output registers
  take a gated ``clk_core`` whose enable is the inverted divider, so
  their input paths are one core period inside the core tree and the
  crossing's hold delay is gone; ``func.sdc`` gives ``up_data`` a
  launch-counted multicycle of 2 and 1, which ``make uplink-proof``
  proves and the RTL asserts.
* SRAM reads (DR-36, DR-42): the clock stage's skew step moves each
  band's ``read_data`` leaves later than its ``B_CLK``, and makes a
  ``B_CLK`` buffer stronger where ``B_CLK`` was among the latest sinks.
* Reset recovery (DR-43): the ``clk_core`` reset net after the test-mode
  mux is a buffer tree of 844 buffers in six levels, built from the
  floorplan's load groups and kept from later repair; the lane,
  ``clk_bc`` and serializer resets have small trees of their own.

The table gives the worst slack in ns of each class: at the clock stage
of r32 (release 2.2's structure at the grade) and of r34's trial G
(placement estimates, propagated clocks), and on release 3.0's finished
database (``make timing-classes-final`` on the final database of run
r35b, whose sign-off timing, fill bound and stage reports equal run
r36's to the digit; extracted corner
files, one mode and corner a session, as sign-off times them). Setup is
at slow, the worse of func and capture; hold at fast, the worst mode.

.. list-table:: Classes before and after, worst slack (ns)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - r32 clock stage, 160.32 MHz
     - r34 G clock stage, 160.32 MHz
     - r36 final, 160.32 MHz
     - r36 final, 120.24 MHz
     - r36 final hold, fast
   * - up_data output registers
     - -0.904
     - +1.180
     - +1.330
     - +3.346
     - +0.320
   * - up_data ports (func; capture)
     - +2.718; +4.167
     - +4.435 (func)
     - +3.890; +2.830
     - +7.923; +4.847
     - +0.443
   * - SRAM reads, worst lane
     - -0.099
     - +0.340
     - +0.289 (lane 8)
     - +2.306
     - +1.598
   * - SRAM read issue
     - +1.266
     - -
     - +1.753
     - +3.770
     - +0.056
   * - Reset recovery (func; capture)
     - +1.501; +1.372
     - +2.109; +0.806
     - +2.454; +2.416
     - +4.471; +4.495
     - +0.191 (removal, func)
   * - Clock-gate enables
     - +0.803
     - +0.811
     - +0.366
     - +2.383
     - +0.108
   * - Merge nodes
     - +0.821
     - +0.812
     - +0.385
     - +2.402
     - +0.056
   * - Tag compare
     - +0.821
     - +0.809
     - +0.303
     - +2.320
     - +0.063
   * - Register file read
     - +0.873
     - +1.018
     - +0.421
     - +2.438
     - +0.342
   * - Other
     - -0.100
     - -
     - +0.509
     - +0.668
     - +0.055

Every class meets its bar at both grades: setup at least 0 at
160.32 MHz and at least +0.258 ns at 120.24 MHz, hold at least
+0.014 ns. The classes that were not closure targets lost 0.4 to 0.5 ns
at the grade from the clock stage to the final database, the routed
wires and the fill guard's keep-outs against placement estimates; they
keep +0.303 ns or more. The SRAM reads are the worst class at the
grade, lane 8 at +0.289 ns: its ``B_CLK`` arrives 2.865 ns and its
capture register 2.810 ns after the source, so the read leaves are
0.054 ns earlier than ``B_CLK`` there and the step's lead of 0.1 ns
was not kept after the ECO rounds. Shift mode has +1.405 ns at the
grade (``spi_miso``, against ``sck``).

Fill guard
~~~~~~~~~~

``scripts/fill_guard.sh`` (finish stage) timed the grounded-fill copy at
both grades, added the nets of every path below its bar to the guard,
filled again and timed again. In r36 round 1 found func and capture
setup at -0.1333 ns with the fill at 160.32 MHz (+0.2888 ns without)
and added 58 nets; round 2 passed at both grades. The bound of ``make
signoff`` then read:

::

    grade 160  func, capture slow  setup +0.2888 / +0.0263   hold +0.0622 / +0.0253 (slow)
    grade 120  func, capture slow  setup +0.6684 / +0.6510
    both       fast                hold  +0.0552 / +0.0508

The fill still takes 0.262 ns from the worst path at the grade, on
the leaf nets of ``core_data_clock_regs`` that clock it; the loop stops at
the first round that passes, so the bound at 160.32 MHz keeps only
+0.026 ns. DRC's density items pass with the guard (level
``kasos_efc_160``, drc).

Power at both grades
~~~~~~~~~~~~~~~~~~~~

Own power check of run r36, typical corner, standard cells at full load
on each grade's workload: 24.802 mW at 160.32 MHz with idle at 10.7%
(goal 26.7 mW), 18.949 mW at 120.24 MHz with idle at 12.2% (goal
20.0 mW); sign-off's power and ir checks passed at both levels.


Clock tree
~~~~~~~~~~

Own clock check of run r36 (slow corner, extracted, from the pad):
clk_core 5,505 sinks, insertion 3.126 ns, skew 0.626 ns; rx_clk 1,441
sinks, insertion 3.310 ns, skew 0.635 ns, above the plan's 3.3 ns
(lane 1's gated branch behind six balancing cells, three of them from
the first hold round's skew repair); clk_bc skew 0.197 ns, sck 0.549 ns,
lane capture registers 0.269 ns.

Sign-off
~~~~~~~~

Run r36: both levels ``SIGNOFF OPEN``, 28 checks passed, routing open on
its ``top_layer`` 'tool:' row alone. The own scan check failed on chain 3
(125 mismatches, flush delay 1,752 for 1,753 flops); its cause is not
found yet and it stands in ``signoff/pending``.

Release 2.2
-----------

Release 2.2 adds the training pattern (interface manual, Training
pattern) to release 2.1's final database in Metal1 to Metal5 and Via1 to
Via4 alone, from its spare cells. Run r31 built both releases with one
``THREADS=8 make signoff`` from an empty build folder in a fresh clone of
commit 1c26460: release 2.1 again, with r29's 35 stage digests and GDS
digest, then the change, its routing, finish, views and sign-off. Both
levels, ``kasos_efc`` and ``kasos_efc_eco2``, are at ``SIGNOFF OPEN``
with their ``top_layer`` 'tool:' row alone open, and every own check
passes on both databases. The first build, run r30, had stopped the
change at its room gate. ``runs/r31_release_2_2.rst`` gives the tables
that this section leaves out.

Room
~~~~

The room of a lane is its least setup slack at the output register in
func and capture at the slow corner, less the 0.258 ns bar. It is read
on release 2.1's wires without fill and with the fill as the change
draws it, clear of the nets that the change splits
(``scripts/uplink_room.sh``); release 2.1's own fill is shown beside it.
Hold at the fast corner is 0.058 ns or more in every mode with and
without fill (func, lane 1 with fill). Runs r30 and r31 read the same
table.

.. list-table:: Room of the uplink lanes, runs r30 and r31 (ns)
   :header-rows: 1

   * - Lane
     - Capture, no fill
     - Capture, change's fill
     - Capture, release 2.1's fill
     - Func, least
     - Room
   * - 0
     - 0.936
     - 0.704
     - 0.695
     - 4.128
     - 0.446
   * - 1
     - 2.029
     - 1.785
     - 1.767
     - 4.285
     - 1.527
   * - 2
     - 1.527
     - 1.407
     - 1.400
     - 3.544
     - 1.149
   * - 3
     - 0.982
     - 0.692
     - 0.614
     - 3.611
     - 0.434
   * - 4
     - 1.169
     - 0.913
     - 0.854
     - 3.899
     - 0.655
   * - 5
     - 1.363
     - 1.113
     - 0.998
     - 3.751
     - 0.855
   * - 6
     - 0.834
     - 0.597
     - 0.546
     - 3.509
     - 0.339
   * - 7
     - 0.859
     - 0.738
     - 0.733
     - 3.269
     - 0.480

How the change found room
~~~~~~~~~~~~~~~~~~~~~~~~~

The need of a lane is the drop of its estimated capture slack at the
slow corner when its input passes through an OR of spare cells
(placement parasitics, the same estimate before and after). Lanes 0, 6
and 7 keep room only through g48, the group beside the output registers,
and the routers of release 2.1 ran wires across the pins of its unused
spares: its mux2 output and one nand2 output have no Via1 landing clear
of the held Metal2, nor has the a21oi's A1 once its tie loses the wires
to the cut pins. With ORs of a NOR2 and an inverter alone, g48 could make
two, and run r30 stopped there (lane 6 needing 0.347 ns in g43 against
0.339 ns).

The change now also makes ORs of the NAND form, an inverter on the data
and then a NAND2 of the inverted data and the inverted pattern, from the
cells a group has left once its NOR2s are paired. g48's third OR is the
a21oi as the inverter (A2 and B1 joined, A1 left on its low tie) and the
o21ai with A1 and A2 joined as the NAND2, and the group's nand2 makes the
inverted pattern (``held`` NAND ``bit_index[0]``) beside them. A pin left
without access is now left out in the roles that wire it, not the whole
cell. The lanes go to OR slots by trial and search: the largest least
margin, then the largest sum of margins counted up to 0.15 ns, then the
least wire, since a long changed wire costs power and antenna area while
margin beyond the estimate's error buys nothing.

.. list-table:: The change of run r31 at the room gate (ns)
   :header-rows: 1

   * - Lane
     - OR
     - Need (estimate)
     - Room
     - Capture setup at slow, routed
   * - 0
     - g48, nor2 and inverter
     - 0.265
     - 0.446
     - +0.603
   * - 1
     - g47, nor2 and inverter
     - 1.140
     - 1.527
     - +1.155
   * - 2
     - g47, nor2 and inverter
     - 1.112
     - 1.149
     - +0.710
   * - 3
     - g49, nor2 and inverter
     - 0.278
     - 0.434
     - +0.723
   * - 4
     - g49, nor2 and the a21oi as inverter
     - 0.469
     - 0.655
     - +0.771
   * - 5
     - g43, nor2 and inverter
     - 0.684
     - 0.855
     - +0.689
   * - 6
     - g48, nor2 and inverter
     - 0.308
     - 0.339
     - +0.547
   * - 7
     - g48, NAND form
     - 0.366
     - 0.480
     - +0.506

The routed figure is the lane's least capture setup on the extracted
ECO database without fill; every lane keeps at least the 0.258 ns bar,
and with the fill as grounded wires lane 6 keeps +0.295 ns, the least
of the block. Lane 6 lost 0.287 ns without fill and 0.302 ns with it,
where the estimate gave 0.308 ns.

Three faults that the first routed development builds showed are
mended in the change:

* Hold of the held term. ``held``'s frame clock leaf arrives about
  2.3 ns before the output registers' ``up_clk`` at the slow corner.
  Release 2.1 covers that on the frame data with the crossing's hold
  delay cells, which the OR stands ahead of, but the held term reaches
  them over a short path: func hold missed by 0.229 ns at slow, 0.192 ns
  at typical and 0.148 ns at fast (lane 7). ``held`` now drives the
  patterns through its group's spare ``dlygate4sd3_1``; lane 7's func
  hold at fast is +0.111 ns, and ``held``'s paths keep 4.5 ns or more of
  setup.
* ``held``'s clock. A tap on the nearest frame clock net with room, of
  any level, clocked ``held`` 0.113 ns before every other ``clk_core``
  sink and lifted ``clk_core``'s skew from 0.629 to 0.742 ns against
  0.7. ``held`` now takes a frame clock leaf with room within 100 um, or
  else a spare buf_4 hung one level up, beside the nearest leaf's buffer,
  to drive it alone. No leaf with room lies within 404 um, so g47's buf_4
  hangs on the net above ``clkbuf_leaf_28_frame_clock``, and
  ``clk_core``'s skew is release 2.1's 0.629 ns.
* Spacing to held wires. The scratch session's router sees the held
  wires as special wiring and spaces to them by rules of its own:
  sign-off's router checker found ``eco2_frame_hold`` 0.17 um from a held
  via stack on Metal2, which the router had passed. The router's checker
  now runs, as sign-off runs it, on the spliced wiring over the pins of
  the routed nets and 20 um around, and a marker on a routed net becomes
  a keep-out for the next attempt. In r31 three attempts went to
  markers on ``eco2_frame_hold``, the one changed net that runs from g46
  to g47 through the crowded band, and the eighth attempt was clean.

24 spare cells of five groups are wired in, each in its place and with
its name: ``held`` with its clock buffer and delay cell, the
``frame_hold`` buffer, three mux2 patterns and one inverted pattern, and
eight ORs. 54 nets are changed: 39 routed again with every other wire
held, and 15 tie nets that keep their wires but those to the cut pins.
Every changed net has at most 8 loads. The run record lists the mapping,
the taps and the attempts.

Timing of release 2.2
~~~~~~~~~~~~~~~~~~~~~

Each mode and corner was timed in a session of its own on the ECO
database's extracted wires (``flow/kasos_efc/eco2_timing.tcl``), so no
report of the ECO mixes corners, and sign-off's figures are the same to
the picosecond. Only capture at slow changed against release 2.1, where
lane 7 now limits setup.

.. list-table:: Worst slack by mode and corner, run r31 (ns)
   :header-rows: 1

   * - Mode and corner
     - Release 2.1 setup
     - Release 2.2 setup
     - Release 2.1 hold
     - Release 2.2 hold
   * - func, slow
     - +0.712
     - +0.712
     - +0.105
     - +0.105
   * - func, typical
     - +2.922
     - +2.922
     - +0.101
     - +0.101
   * - func, fast
     - +3.885
     - +3.885
     - +0.049
     - +0.049
   * - shift, slow
     - +1.270
     - +1.270
     - +0.105
     - +0.105
   * - shift, typical
     - +4.227
     - +4.227
     - +0.101
     - +0.101
   * - shift, fast
     - +5.718
     - +5.718
     - +0.030
     - +0.030
   * - capture, slow
     - +0.834
     - +0.506
     - +0.105
     - +0.105
   * - capture, typical
     - +2.922
     - +2.922
     - +0.101
     - +0.101
   * - capture, fast
     - +3.885
     - +3.885
     - +0.049
     - +0.049

Release 2.2 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.2 against release 2.1, run r31
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at slow: func, capture, shift
     - +0.712, +0.834, +1.270 ns
     - +0.712, +0.506, +1.270 ns
   * - Setup with the fill as grounded wires
     - +0.546 ns
     - +0.295 ns (capture, ``up_data[6]``)
   * - Hold at fast, worst mode
     - +0.030 ns (shift)
     - +0.030 ns (shift)
   * - Worst clock pin at typical
     - 111.0 ps
     - 111.0 ps
   * - Standard-cell power at full load, own check and sign-off
     - 18.978 and 18.966 mW
     - 18.987 and 18.976 mW
   * - Idle power
     - 2.326 mW, 12.3%
     - 2.330 mW, 12.3%
   * - Insertion at slow: clk_core, rx_clk
     - 3.052, 3.370 ns
     - 3.051, 3.370 ns
   * - Skew: clk_core, rx_clk, up_clk, clk_bc, sck, lanes
     - 0.629, 0.628, 0.172, 0.204, 0.469, 0.260 ns
     - the same
   * - Static IR drop, VDD and VSS
     - 0.154%, 0.086%
     - 0.154%, 0.086%
   * - Scan shift through four chains of 1,752 flops
     - no mismatch
     - no mismatch
   * - Clock controllers, four-state reset check
     - pass
     - pass
   * - View check, 501 port slacks
     - within 13.0 ps
     - within 13.0 ps; 5.4 ps at most from release 2.1's
   * - DRC, LVS, antenna (sign-off)
     - pass
     - pass
   * - Registers in the netlist
     - 7,018
     - 7,019
   * - Wire length, vias
     - 2,705.9 mm, 299,511
     - 2,712.0 mm, 299,660
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 54

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The room gate compares the drop of an estimate from placement
  parasitics with room read on extracted wires. Routed and extracted,
  lane 6 lost 0.287 ns without fill and 0.302 ns with it, against the
  0.308 ns estimated, and with the fill it keeps +0.295 ns, 37 ps over
  the bar. The estimate is no bound: a lane nearer its room could fall
  short after routing.
* ``held``'s delay cell is a fixed step of the change, chosen from the
  hold misses that a development build measured after routing. The
  change itself reads no hold before routing, so a change with other
  paths could need more delay than one cell gives.
* The loop of the change and its routing took eight of its twelve
  attempts. Four left out spare pins (no access among the held wires, or
  an antenna on lane 2's wire to g38 that jumper repair after routing
  did not mend, since it inserted no jumper), and three turned markers
  of the router's checker on ``eco2_frame_hold`` into keep-outs. Why the
  scratch session's router passes a 0.17 um Metal2 gap to a held net,
  which its own checker flags on the spliced database, was not found;
  the markers all sit at a line end of a changed wire near a held via or
  wire, and the keep-outs mend them one at a time.
* ``held`` is a spare ``sg13g2_dfrbp_1`` outside the scan chains, so
  scan shift and capture do not reach it, and no test coverage figure
  for the chip with it was computed. The four chains of 1,752 flops
  flush as in release 2.1.
* The pad table of the integration manual was not measured again on
  release 2.2; its views' port slacks differ from release 2.1's by
  5.4 ps at most.
* The stricter antenna deck that ``signoff help closing`` gives for the
  kit was not run on either GDS; sign-off's antenna check and the
  change's own ``check_antennas`` passed.
* Sign-off's lock check compared the project with its locked reference
  in run r31. Run r31a's clone path has none beside it, and there
  sign-off judged the check not applicable.
* Weaknesses carried from release 2.1: the specification says the lane
  capture registers share one balanced ``rx_ao`` branch, which neither
  release builds (Release 2.1, clock insertion); the flow's own
  constraint check skips spare flops by name in every stage; the power
  check's exemption by tie net has no self-test of its own.
* Mutants on the patched RTL: sign-off drew its own mutants for level
  ``kasos_efc_eco2``. It caught 26 of 30 of all kinds, with the four
  survivors of release 2.1 (registers left without reset), and 17 of 20
  of the control draw against 18 of 20 on release 2.1. The new control
  survivor, ``gen_lane[4].u_lane_receiver.dropped`` left without reset,
  is the same mutant that sign-off proved equivalent on release 2.1's
  RTL; on the patched RTL it found no proof and ran it as a survivor. No
  test was added for it, and it stays listed.

Release 2.1
-----------

Release 2.1 (run r29, commit 89a0f13) has release 2.0's function and
adds spare cells for metal-only fixes (specification, Spare cells). Its
ECO rounds time every corner on parasitics extracted as sign-off
extracts them, the metal fill keeps clear of the clock and output pad
nets, and its hand-off views carry every timed port (integration manual,
Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1 (r29)
   * - Standard-cell power at full load, own check (sign-off)
     - 18.77 mW (18.76)
     - 18.98 mW (18.97)
   * - Clock group at full load
     - 8.15 mW
     - 8.32 mW
   * - Idle, share of full load
     - 2.29 mW, 12.2%
     - 2.33 mW, 12.3%
   * - Worst setup, slow corner
     - +0.518 ns (shift and capture), func +0.654 ns
     - +0.712 ns (func), capture +0.834 ns, shift +1.270 ns
   * - Worst hold, fast corner
     - +0.0140 ns
     - +0.0298 ns (shift), func and capture +0.0491 ns
   * - Worst clock pin at typical
     - 105.9 ps
     - 111.0 ps
   * - Insertion from the pad, clk_core and rx_clk
     - 3.016, 3.113 ns
     - 3.052, 3.370 ns
   * - Skew, clk_core, rx_clk, sck; lane capture registers
     - 0.621, 0.528, 0.487; 0.083 ns
     - 0.629, 0.628, 0.469; 0.260 ns
   * - Placed cells, cell area, final utilization
     - 40,274, 762,565 um2, 55.51%
     - 41,420, 778,946 um2, 56.03%
   * - Static IR drop
     - VDD 0.13%, VSS 0.09%
     - VDD 0.15%, VSS 0.09%

Release 2.1 draws 0.21 mW more at full load, of which the spare cells
draw only leakage. The clock group accounts for 0.17 mW: the tree is
built the same way on a placement that the spare groups changed, and ten
enable gates that global placement left far from their registers now
stand beside them. Hold gained from the rounds' margin of 55 ps at every
corner, on parasitics that now equal sign-off's. Every bar of release
2.0 is kept.

Spare cells
~~~~~~~~~~~

.. image:: layout_place.png
   :width: 500

The placement of release 2.1 (``make layout-image``, run r29) shows the
52 spare groups in green: seven in a column of the west strip, three in
the middle rows of each channel band and thirty on the staggered lattice
of the east region. The spare check on the final database of r29 gave:

::

    PASS  groups               52 complete groups
    PASS  reach                159591 standard cells within 200 um of a complete group, farthest 197.2 um from g35 at FILLER_0_2510
    PASS  ties                 260 ties on their own nets, at most 8 loads each (limit 8)
    PASS  inputs               1560 inputs on their group's tie nets, RESET_B high and the rest low
    PASS  outputs              no spare output on a net
    PASS  flops                104 sg13g2_dfrbp_1, CLK on a tie net, off every chain
    PASS  area                 14718 um2 of 778946 um2 of standard cells, 1.89% (limit 2.5%)

The spare flops passed sign-off's unclocked-register and
unconstrained-endpoint checks without an entry, and the project's
endpoint, floorplan, clock and power checks pass them by name alone. The
self-test of the spare check removes the group whose loss leaves a cell
farthest from the rest (408 um in r29) and fails as it should.

ECO timing at sign-off's RC
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds and the last ECO stage extract each stage as sign-off
extracts the final database and read the slow and fast copies at 1.12
and 0.88 of its capacitance (specification, Timing targets). On run
r29, ``make eco-correlation`` timed the last ECO database with the
rounds' method at the 20 worst setup and 20 worst hold endpoints of
every mode and corner by sign-off's slack, 360 endpoints, and found no
difference above 1 ps (the largest 1e-6 ns). The same comparison with
the nominal SPEF that the rounds read before, on run r27's database,
read slow setup up to 0.348 ns and fast hold up to 0.017 ns optimistic.

The correlation compares two timings of one database, so it cannot see
what a round loses when its own changes are routed. The rounds' hold
margin of 55 ps allows for that: in r29 the last shift hold round at the
fast corner started at -0.09 ns, mended to the margin on its input's
wires, and sign-off read +0.0298 ns on the final database, 25 ps less,
against 41 ps in the one round measured on r27's database. The setup
margin of 0.7 ns leaves room for the metal fill (below), which sign-off
does not see.

Metal fill
~~~~~~~~~~

Sign-off's extraction counts metal fill only as wiring of a ground net.
Fill held as fill shapes in the database was left out of its SPEF (the
same 428.70 pF in total on run r27's database), and fill added as
wiring of the VSS net failed sign-off's grid check. A net of its own of
ground type was counted (488.51 pF) and passed the grid check, but it
would give sign-off and the SPEF a grounded fill, which overstates the
load of a floating one, and its effect on sign-off's GDS, LVS and DRC
checks was not tried. The fill therefore stays in the GDS alone, and
``make fill-bound`` bounds its effect with the Metal1 to Metal5 fill of
the GDS as grounded wires on a copy of the final database, timed at the
slow and fast corners, hold also without fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fill and margin
     - Worst setup with fill (slow)
     - Hold at slow, fast
   * - r27's database, fill at 0.42 um from all metal
     - +0.059 ns (``spi_miso`` launch, shift and capture)
     - -0.0105 ns, +0.0410 ns
   * - r27's database, fill 1.0 um from every clock net
     - +0.275 ns
     - +0.0769 ns, +0.0410 ns
   * - r27's database, and 1.0 um from the output pad nets
     - +0.376 ns
     - +0.0769 ns, +0.0410 ns
   * - r28's ``5_eco_8``, the same fill, ECO setup margin 0.3 ns
     - -0.101 ns (register-file read, func)
     - +0.0755 ns, -0.046 ns before the later hold rounds
   * - release 2.1 (r29), ECO setup margin 0.7 ns
     - +0.546 ns (capture), func +0.612 ns
     - +0.1047 ns, +0.0298 ns

The grounded fill added 11.8% to the total net capacitance of release
2.1 and took at most 0.289 ns off setup (capture, slow corner). Hold got
better with it at every corner. The integration manual (Hand-off views)
has the table of every mode and corner. The bound leaves out the
TopMetal and Activ fill and any coupling between nets through a floating
fill shape, and the guard covers the clock network that the timer
reports, not the divider wires of ``up_clk`` in func.

Clock insertion and lane skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own clock check of r29 puts the latest ``rx_clk`` register 3.370 ns
after the pad and the ten lane capture registers 0.260 ns apart, where
r26 read 3.113 and 0.083 ns. To find the cause, commit e3438a5 was built
again from an empty build folder up to ``6_final`` with ``THREADS=4``,
and commit 89a0f13 once more from an empty folder. Both builds gave all
35 stage digests of the run records of r26 and r29, so the databases
below are those of the two release runs, and the clock check of e3438a5
gave r26's released figures again. Every row was read with
``scripts/check_clocks.tcl`` of 89a0f13 at the slow corner, with the
parasitics the row names.

.. list-table:: rx_clk insertion from the pad and lane capture skew (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Stage and parasitics
     - Release 2.0 (r26)
     - Release 2.1 (r29)
   * - ``4_cts``, wires estimated from placement
     - 3.054, 0.237
     - 3.050, 0.376
   * - ``5_route``, capacitance as extracted
     - 3.208, 0.080
     - 3.207, 0.231
   * - ``5_route``, sign-off's slow capacitance
     - 3.344, 0.095
     - 3.327, 0.250
   * - ``5_eco_electrical``, sign-off's slow capacitance
     - 3.185, 0.092
     - 3.295, 0.259
   * - ``5_hold_1``, sign-off's slow capacitance
     - 3.237, 0.092
     - 3.369, 0.259
   * - ``6_final``, capacitance as extracted (release 2.0's reading)
     - 3.113, 0.083
     - 3.263, 0.240
   * - ``6_final``, sign-off's slow capacitance (release 2.1's reading)
     - 3.250, 0.092
     - 3.370, 0.260

Part of the rise is the reading. At e3438a5 the check took the flow's
extraction as it was for the slow corner. Since commit 0936187 it reads
the slow copy, whose capacitance unit is sign-off's 1.12 pF, and the cut
resistances and process corner of that commit gave the same SPEF as
before on r29's ``5_route``, so the unit is the whole difference. On one
final database the new reading adds 0.137 ns to r26 and 0.107 ns to r29.
Read alike, release 2.1 is later by 0.150 ns (as extracted) or 0.120 ns
(sign-off's capacitance), and its lane capture registers are 0.157 or
0.168 ns further apart. Of the 0.257 ns between the release figures,
0.107 ns is therefore the reading and 0.150 ns the tree.

The tree part starts at the clock stage, in the lane skew alone. Both
releases build the ``rx_ao`` branch alike, 48 buffers in three levels.
The low lanes hang on one level-2 buffer in the west strip (lanes 0 to 4
in r29, 0 to 5 in r26), and the others on two level-2 buffers in
channel bands of the SRAM column, each driving about 1 mm of wire back
to the strip. The flow does not balance the lane capture registers as a
group. Its skew step delays a branch whose first register arrives more
than 0.55 ns before the latest ``rx_clk`` register, and in both releases
the low lanes' branch stood at that edge. The clock stage was run again
on each placement and stopped just before the step:

.. list-table:: rx_clk skew step of the clock stage, slow corner, wires estimated from placement
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1 (r29)
   * - Latest ``rx_clk`` register from the source (ns)
     - 3.358, lane 9's ``quiet_count[3]``
     - 3.317, lane 8's ``quiet_count[2]``
   * - Lower edge of the 0.55 ns window (ns)
     - 2.808
     - 2.767
   * - First register of the low lanes' branch (ns)
     - 2.801
     - 2.793
   * - Delay cell on that branch
     - one ``sg13g2_buf_2``, 0.25 ns
     - none
   * - Lane capture skew at ``4_cts`` (ns)
     - 0.237
     - 0.376

In r26 the branch began 7 ps below the edge and took one buffer. In r29
it began 26 ps inside and took none, so its lanes stayed about 0.2 ns
ahead of the others from then on. The 41 ps between the two latest
registers come from the placement, which the spare groups changed, since
they are placed before global placement and nothing else of the
placement stage differs between the commits. The enable-gate move of
commit 7bf8366 plays no part, because the clock script of e3438a5 on
r29's placement gave the same window and branch.

The insertion parts later, in the two ``rx_clk`` balancing steps after
the ECO rounds. With the low lanes early, ``rx_clk`` spread over 0.70 ns
on r29's routed database against 0.56 ns on r26's (``5_route``, as
extracted), with the latest register 3.21 ns after the pad in both. The
step in the last ECO stage then added 10 delay cells against 4, and the
skew round ``5_hold_1`` 13 against 2. In r26 the round put its two cells
ahead of the ``rx_ao`` gate. In r29 most went ahead of lane gates, whose
branches hold an early SRAM write clock and also the lane's
``write_word`` registers, the latest of ``rx_clk``, so each cell there
lifts the latest register too. A step times its cells on the wires of
its input, and once routed they came out slower. In ``5_hold_1`` three
``sg13g2_buf_2`` ahead of lane 7's gate took its ``write_word[14]`` from
3.058 to 3.370 ns after the pad, while the round had reckoned no register
later than 3.292 ns. That register is release 2.1's latest at sign-off.
The same round, run again on r29's ``5_eco_electrical`` with the
capacitance as extracted, also added 13 cells and gave the same figures,
so the new reading does not drive the steps.

The spare groups did not push the tree aside. On ``5_route`` both
``rx_clk`` networks hold 699 cells, on 63.3 and 62.6 mm of routed wire,
and every ``rx_ao`` buffer of r29 stands within 33 um of the centre of
its loads (106 um at most in r26). The path from the pad is the same in
both, through controller B and two buffers of the tree builder at x 660
and 1,000 um in the SRAM column back to the ``rx_ao`` gate at the west
edge, 0.73 ns from the switch's output to the gate. The lane gates and
their delay cells stand in the channel bands where r26 has them, in r29
within 100 um of the middle spare group of their band. At ``6_final``
r29's network has 17 cells more than r26's, 16 of them delay cells (55
against 39).

Release 2.2 changes metal layers only, so it keeps this tree, with
0.130 ns of room to the insertion limit and 0.240 ns to the lane limit
at sign-off's reading. Its own clock check in run r31 read the same
figures as release 2.1's: ``rx_clk`` insertion 3.370 ns and lane capture
skew 0.260 ns. ``clk_core``'s insertion is 3.051 ns against 3.052 ns and
its skew 0.629 ns as before: the spare buf_4 that clocks ``held`` hangs
beside a frame clock leaf buffer, one level above the leaves. A later base-layer revision would give the ten
lane capture registers an ``rx_ao`` branch of their own in the west
strip, balanced among themselves, as the specification states for them
under Clock placement and neither release builds, so that their skew no
longer turns on where the domain's window edge falls. It would also keep
the balancing steps after routing from lifting the latest register, for
instance by timing each cell placed ahead of a gate on extracted wires
before the next goes in, and taking back one that overshoots. Neither
change was tried. Clock figures from before and after commit 0936187
compare only when read with one extraction, as in the first table.

Setup and hold on the rebuilt databases were not looked at, nor any
mode but func or any corner but slow. The sign-off command's clock
figures were not read.

Release 2.0
-----------

Release 2.0 (run r26, commit e3438a5) has release 1.1's function and a
clock tree planned for power (specification, Clock placement and Clock
power; run record r23). The power check measures both runs on the final
database with its SPEF, at typical, over the bench's workload and idle
windows.

.. list-table:: Power by clock branch at full load (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Release 1.1 (r22)
     - Release 2.0 (r26)
   * - ``core_data`` clock
     - 10.92
     - 6.00
   * - ``rx_lane`` clock, ten lanes
     - 1.68
     - 0.71
   * - ``rx_ao`` clock
     - 0.80
     - 0.44
   * - ``core_ao`` clock
     - 0.43
     - 0.18
   * - Controllers, root gates, trunk, ``up_clk``, ``clk_bc``
     - 0.62
     - 0.82
   * - Clock group
     - 14.45
     - 8.15
   * - Registers
     - 9.64
     - 9.65
   * - Other logic
     - 1.05
     - 0.97
   * - Standard cells
     - 25.14
     - 18.77
   * - Idle, and its share of full load
     - 2.85, 11.3%
     - 2.29, 12.2%

The drivers' row grew because each lane gate now has a drive buffer,
counted with the root gates, where the builder's root buffer of each lane
tree counted under ``rx_lane``. The sign-off command's power check gave
18.76 mW for the standard cells of release 2.0 (``power_mw`` less pad
and macro power), against its goal of 20.0 mW.

Releases 1.0 and 1.1
--------------------

Release 1.0 was built by run r21 and rebuilt by r22 with the same
figures, and release 1.1 is the ECO database of r22. The limits are
those of the README (Results).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.0 (r21, r22)
     - Release 1.1 (r22)
   * - Frame period (core cycles)
     - 64.000
     - 64.000
   * - Queue latency, worst lane (core cycles)
     - 10
     - 10
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 99.1%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Die, utilization
     - 2,466 um, 52.29% at the start, 56.19% at the end
     - 2,466 um, 56.25% at the end
   * - Cells added by the ECO, besides filler cells
     - \-
     - 166, no start cell moved or removed
   * - Setup, slow corner
     - +0.258 ns in func and capture; ``spi_miso`` output +0.660 ns in shift and capture
     - +0.309 ns in capture (``bit_index[0]`` to ``up_data[6]`` of the uplink serializer), +0.691 ns in func; ``spi_miso`` output +0.659 ns in shift
   * - Hold
     - met, worst +0.014 ns at the fast corner
     - met, worst +0.014 ns at the fast corner, on the same path
   * - Clock edges at typical
     - 147.3 ps at worst (lane 4's ``write_enable_reg``)
     - 147.3 ps at worst, at the same pin
   * - Clock insertion from the pad, slow corner (ns)
     - clk_core 2.926, rx_clk 3.023
     - clk_core 2.926, rx_clk 3.023
   * - Clock skew (ns)
     - clk_core 0.530, rx_clk 0.619, sck 0.522; lanes 0.111
     - clk_core 0.529, rx_clk 0.619, sck 0.522; lanes 0.111
   * - Static IR drop
     - VDD 0.17%, VSS 0.11%
     - VDD 0.17%, VSS 0.11%
   * - Idle standard-cell power
     - 11.3% (2.85 of 25.14 mW)
     - 11.3% (2.85 of 25.14 mW)
   * - Scan shift through every chain
     - four chains of 1,751 to 1,752 flops, no mismatch
     - four chains of 1,751 to 1,753 flops, no mismatch, the new flop 808th of chain 1, after ``command_reset_reg``
   * - Clock controllers
     - met in 1,800 captures each, narrowest high 4.158 ns (A) and 6.237 ns (B)
     - the same RTL and check, passed in r22

Two margins are thin in both releases, and integration should know
them. The worst clock pin at typical is within 3 ps of its 150 ps limit,
at lane 4's ``write_enable_reg``, which the ECO does not touch. Hold at
the fast corner has about 15 ps, on a lane's write address into its SRAM
(lane 1's ``write_binary[5]`` in r21 and r22, lane 4's in the rebuild on
another machine described under Repeatability).

The ECO made neither margin worse. Its repair rounds found no path
through its cells within 30 ps of a hold miss at the fast corner
(100 ps at the slow corner). It also improved setup. The SPI read
multiplexer, which the ECO extends, had the worst path of release 1.0
(``held_address[2]`` to ``read_data[8]``), with an ``sg13g2_a22oi_1``
driving 119 fF and an ``sg13g2_o21ai_1`` driving 87 fF, neither made in
a larger size. Each of those two drivers now has a buffer beside it that
takes its load.

Clock controllers
-----------------

Controller A passes clk_core (8.3167 ns, and 6.2375 ns at the grade of
release 3.0) and controller B passes rx_clk (12.475 ns), and both switch to scan_clk (40 ns) in shift. The controller
testbench drives both from one tester that keeps to the tester protocol of
the specification (Clock controllers). Each seed applies 300 captures,
each after a shift of 1 to 24 scan_clk pulses, and two thirds of the
captures carry one or two scan_clk pulses for the slow domains. Every
guard time around a scan_en edge is drawn on the 1 ps grid between one and
two scan_clk periods (a quarter of them at exactly one), so scan_en moves
at random phase against both functional clocks and against scan_clk. The
seed also sets the starting phase of each functional clock. Each edge is
binned in eighths of the period of each clock, and every bin must be hit
at both switches.

At each switch the testbench takes three pulses at the controller output:
the last one completed before the scan_en edge, the one in progress at the
edge and the next one. A high pulse must last at least half the period of
the clock that drove it. A low pulse lies between pulses of both clocks,
so it must last at least half the scan_clk period (20 ns). The simulation
runs on a 1 ps grid, and a width within 2 ps of its limit passes. Any
functional pulse in shift counts, whether it leaves the pulse gate or
reaches the output while scan_clk is low.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure, all seeds
     - Controller A
     - Controller B
     - Limit
   * - Captures run
     - 1,800
     - 1,800
     - 300 a seed
   * - Pulses per capture, least and most
     - 2, 2
     - 2, 2
     - exactly 2
   * - Functional pulses in shift
     - 0
     - 0
     - 0
   * - Shift to capture, narrowest scan_clk high (ns)
     - 20.000
     - 20.000
     - 20.000
   * - Shift to capture, narrowest low (ns)
     - 64.983
     - 77.436
     - 20.000
   * - Shift to capture, narrowest functional high (ns)
     - 4.158
     - 6.237
     - 4.158 (A), 6.237 (B)
   * - Capture to shift, narrowest functional high (ns)
     - 4.158
     - 6.237
     - 4.158 (A), 6.237 (B)
   * - Capture to shift, narrowest low (ns)
     - 74.544
     - 51.677
     - 20.000
   * - Capture to shift, narrowest scan_clk high (ns)
     - 20.000
     - 20.000
     - 20.000

The table is the output of ``scripts/check_controllers.sh`` at commit
c1fcee5 with its default seeds, 1 to 6, which gives the same figures on
every run. The release run r21 (``make signoff`` at commit 1fa99e2, where
the check is one of the own checks) printed the same figures. The functional highs are whole clock pulses, and the low pulses
are long because the tester holds scan_clk low for a scan_clk period on
each side of a scan_en edge, and the first capture pulse comes three to
four functional cycles after scan_en falls.

Two further runs with six random seeds each (``CONTROLLER_SEEDS=random``)
passed with the same counts and high pulses. Only the narrowest low pulses
moved, by less than 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Seeds
     - Run
     - A, shift to capture low (ns)
     - A, capture to shift low (ns)
     - B, shift to capture low (ns)
     - B, capture to shift low (ns)
   * - 1 to 6
     - default
     - 64.983
     - 74.544
     - 77.436
     - 51.677
   * - 839952, 163360, 690038, 929625, 252475, 105661
     - random
     - 64.967
     - 74.299
     - 77.442
     - 52.077
   * - 609972, 603138, 926537, 521235, 274269, 381529
     - random
     - 64.974
     - 74.305
     - 77.493
     - 51.652

Since run r32 the testbench takes controller A's period as
``+core_period_ns`` and the check runs every seed at 8.3167 ns, as above,
and at 6.2375 ns, the grade of release 3.0, each with its own table and
verdict. At 8.3167 ns its lines are those of the table above. At
6.2375 ns controller A passes with the same counts (1,800 captures,
exactly 2 pulses each, none in shift, all 32 phase bins):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Controller A at 6.2375 ns, seeds 1 to 6
     - Measured (ns)
     - Limit (ns)
   * - Shift to capture, narrowest functional high
     - 3.118
     - 3.119, less the 2 ps of the grid
   * - Shift to capture, narrowest low
     - 58.729
     - 20.000
   * - Capture to shift, narrowest functional high
     - 3.118
     - 3.119, less the 2 ps of the grid
   * - Capture to shift, narrowest low
     - 85.748
     - 20.000

The high pulses lie 1 ps under half the period only because the edges of
a 6.2375 ns clock fall on the 1 ps grid. Controller B's figures are the
same at both grades.

The check fails on three planted faults in ``scripts/selftest.sh``, at each
period on its own. With a pulse window that never closes, controller A passes 9 to 37 pulses a
capture. With a pulse gate held open in shift, the pulse counts stay at 2
but runt pulses of down to 0.001 ns appear at the shift to capture switch,
and 130,267 functional pulses leave the pulse gate of A in shift. With
controller B's delay stages bypassed, B pulses as early as A and the
window order fails.

Since commit fe9db75 controller B takes its pulses two rx_clk cycles later
than A, the tester gives the capture's scan_clk pulses no earlier than
120 ns after scan_en falls, and the testbench measures the order of the
windows in every capture. With seeds 1 to 6 the check gives:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Gap, narrowest over 1,800 captures
     - 8.3167 ns
     - Limit
     - 6.2375 ns
     - Limit
   * - A's last pulse to B's first (ns)
     - 20.867
     - 11.817
     - 31.735
     - 9.738
   * - B's last pulse to a scan_clk pulse (ns)
     - 32.689
     - 11.617
     - 32.689
     - 9.537

Each limit is one core period plus the largest insertion of the clock
that pulses first (3.5 ns for clk_core, 3.3 ns for rx_clk).
On the RTL before that commit, with both controllers alike, B pulsed
before A's second pulse in some captures at 8.3167 ns and 6.785 ns after
it at 6.2375 ns, and the check failed at both periods (1,621 and 195 of
1,800 captures out of order).

Idle power
----------

Idle standard-cell power must be at most 15% of the full-load power, and
the design aims at 10%. In run r20 it is 11.3%, 2.845 mW in idle against
25.137 mW at full load. The figures come from ``make check-power`` on the
final database of run r20 (``6_final.odb`` with ``6_final.spef``) at the
typical corner. The activity is that of two gate-level runs of the
top-level testbench on the final netlist, ``idle`` from 5,100 to 90,000 ns
and ``workload`` from 43,108 to 155,792 ns, the windows that the runs
print. In both, 99.3% of the nets are annotated. The netlist is
simulated without cell delays (50 ps on every flop and latch output), so
glitch power is not counted, and the SRAMs and pads are left out of the
ratio.

The ``idle`` run has no trigger in its window, and the uplink sends idle
frames. Early in the window (6.5 us after the start) lane 3 receives a
false packet, a clean header with tag 0 and no cluster while no event is
open. Lane 3's gate and ``core_data`` open for a short time, and these two
branches draw 0.066 mW of the idle figure.

.. list-table:: Power at the typical corner, run r20 (mW)
   :header-rows: 1

   * - Group
     - Idle
     - Full load
   * - Clock tree
     - 1.839
     - 14.451
   * - Registers
     - 0.851
     - 9.636
   * - Other logic
     - 0.154
     - 1.051
   * - Standard cells
     - 2.845
     - 25.137
   * - SRAMs (not counted)
     - 0.002
     - 0.088
   * - Pads (not counted)
     - 4.991
     - 10.606

A branch is the clock network below one root gate, clock mux or clock
controller, with the clock cells and registers that it drives. The two
branches that always run carry 1.95 mW of the idle figure. They are
``rx_ao``, with the lane capture registers, start detectors, reset
synchronizers and busy registers, and ``core_ao``, with the 54 registers
of the wake-up group.

.. list-table:: Power by clock branch, run r20 (mW)
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Branch
     - Registers
     - Idle clock
     - Idle registers
     - Full-load clock
     - Full-load registers
   * - ``u_gate_core_data``
     - 4,908
     - 0.033
     - 0.031
     - 10.951
     - 7.664
   * - ``gen_lane[*].u_gate_rx_lane``, ten together
     - 1,271
     - 0.013
     - 0.001
     - 1.707
     - 1.142
   * - ``u_gate_rx_ao``
     - 150
     - 0.828
     - 0.381
     - 0.828
     - 0.386
   * - ``u_gate_core_ao``
     - 54
     - 0.469
     - 0.268
     - 0.469
     - 0.238
   * - ``u_up_clk_mux``
     - 16
     - 0.126
     - 0.052
     - 0.126
     - 0.063
   * - ``u_controller_b``
     - 5
     - 0.149
     - 0.021
     - 0.149
     - 0.021
   * - Rest: ``core_frame``, ``core_regs``, ``clk_bc`` and ``sck`` muxes, controller A, pad trunks
     - 617
     - 0.221
     - 0.098
     - 0.221
     - 0.121
   * - Total
     - 7,021
     - 1.839
     - 0.851
     - 14.451
     - 9.636

A unit is the first level of the RTL hierarchy, with the event builder
split one level further and the lane and node indices folded. The top
level holds the registers of ``kasos_efc`` itself and those named after an
output port of their module.

.. list-table:: Power by unit, run r20 (mW)
   :header-rows: 1

   * - Unit
     - Idle
     - Full load
   * - Clock tree
     - 1.839
     - 14.451
   * - Fragment readers
     - 0.022
     - 4.363
   * - Queues
     - 0.006
     - 1.876
   * - Lane receivers
     - 0.278
     - 1.206
   * - Other logic
     - 0.154
     - 1.051
   * - Merge nodes
     - 0.004
     - 0.646
   * - Top level
     - 0.095
     - 0.305
   * - Framer
     - 0.045
     - 0.268
   * - Uplink serializer
     - 0.064
     - 0.097
   * - Rest: synchronizers, command FIFO, register file, controllers and others
     - 0.337
     - 0.875
   * - Total
     - 2.845
     - 25.137

Run r12, before the second idle-power design, drew 6.986 of 26.410 mW in
idle (26.5%), with no false packet in its idle run. Most of it was in
``core_ao``, which then clocked 994 registers and drew 4.18 mW in idle,
against 54 registers and 0.74 mW in run r20.

Release 1.1 draws the same power within 0.01 mW. Its idle-power check
ran among the ECO level's own checks in run r22 (``make signoff`` at
commit a18ee2c). It played the same two runs of the release 1.0
testbench on the final netlist of the ECO database and gave 2.846 mW in
idle against 25.140 mW at full load (11.3%). The ECO adds one register
on a ``core_regs`` clock leaf (252 registers below ``u_gate_core_regs``
against 251) and 165 other cells, most of them one in front of each
counter bit, and neither run sets ``CLEAR_ON_READ``.

Repeatability
-------------

Release 2.1 was built twice from an empty build folder at commit
89a0f13, by run r29 and by run r29b in another clone path with its own
``HOME`` and ``TMPDIR`` and the added variable ``KASOS_TWIN=1``, both
with ``THREADS=8`` on the same machine. The 35 stage digests of
``scripts/stage_digest.sh`` are the same, and so are the two final GDS
files byte for byte, since the final GDS is written without header
dates. The table is in the record of run r29. A metal-only change on
release 2.1 can therefore be held against a database, filler cells and
GDS that this commit rebuilds exactly on this machine. Other values of
``THREADS`` and other machines were not tried.

Commit a18ee2c rebuilds releases 1.0 and 1.1 with the same verdict and
figures. It gives the same database only on the machine where r21 and
r22 ran, because its ECO rounds order the hold endpoints by pin handle,
which is a heap address. The views of release 1.1 are therefore r22's,
and release 2.0 is compared with r22's reports.

On that machine, runs r20, r21 and r22, each from an empty build folder
with ``THREADS=8``, gave the same stage keys and the same digest at every
one of the 36 stage outputs of release 1.0. The digest is the one
``scripts/stage_digest.sh`` prints, a sha256 of the DEF written from each
database, with its instance count and the timing its stage logs printed.
The table is in the record of run r21.

Probe rebuilds at commit 1fa99e2 changed one property of the machine at
a time, and each matched r21's digests as far as it ran:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Property changed
     - Matched through
   * - Another clone path, ``HOME`` and ``TMPDIR``
     - ``6_final``
   * - glibc's AVX-512, AVX2 and FMA code paths masked with ``GLIBC_TUNABLES`` (the masks do change the last bits of libm results)
     - ``6_final``
   * - The process held to 8 CPUs with ``taskset``
     - ``5_route``

Other values of ``THREADS`` were not tried. ``THREADS`` is in no stage
key, so a build with another count must start from an empty folder.

A rebuild of 1fa99e2 on another machine of 15 cores gave the same
verdict but not the same layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r21, r22)
     - Rebuild on another machine
   * - Cell area (um2)
     - 783,912
     - 783,928
   * - Cells
     - 41,050
     - 41,051
   * - Hold, worst (ns)
     - +0.014
     - +0.021

The first stage found to depend on anything outside its inputs is the
second ECO round, ``5_eco_2``. At 1fa99e2 and a18ee2c,
``flow/kasos_efc/eco.tcl`` sorts the hold endpoints by their pin
handles, strings that spell heap addresses, so the order in which the
delay cells go in follows the memory layout of the process. With one
environment variable of 0, 100 or 3,000 bytes added to that round's
openroad process, the round gave three different ``5_eco_2`` databases,
one of them with 13 delay cells instead of 14. The same loop is in round
``5_eco_11``, and ``eco_electrical.tcl`` of those commits sorts its
endpoints the same way. A change of that size fits the other machine's
figures, but it was not proved there. ``scripts/stage_digest.sh`` on
that machine's build folder would show whether its rows first differ at
``5_eco_2``.

Taking the endpoints in name order removes the dependence, and three
environments then gave one ``5_eco_2`` database. That order gives a
database other than r21's from that round on, so it was left to release
2.0, whose ECO rounds take their endpoints in name order. The comparison
of two release 2.0 builds in different environments will be recorded in
the run record of release 2.0.

Release 1.1 depends on its environment in the same way. Its change stage
took the same inputs and keys in a development build (on a copy of r21's
folder, from a make command with another environment) and in r22, and
the two ``5_eco1_change`` databases have the same placement but differ
in the routes of some nets. The ECO script of a18ee2c
(``flow/kasos_efc/eco1.tcl``) moves the enable pins of each counter's
clock gates in the order of their handles. That is the one such sort in
the script and the likely cause. Its repair rounds take their endpoints
and drivers by name.
