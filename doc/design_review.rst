Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, given only the requirements and the plan. Each finding below comes
with the case that shows it. A second reading of the plan and the
requirements gave findings R2-1 to R2-5. The state column gives the
result on the design of commit 3aa5f56 and later: the testbench runs
through ``signoff run --only bench``, the controller testbench through
``scripts/check_controllers.sh``, the floorplan and chains through runs
r07 and r09, and the scan simulation and sign-off through run r10.

Findings DR-17 to DR-21 come from the review of the release 1.1 change
(Kasos-EFC plan review, Review of ECO 1, counters read and restarted in
one access). They were covered on level ``kasos_efc_eco1`` of commit
a18ee2c in run r22, the bench cases by its testbench on the patched copy
and the physical findings by its sign-off checks on the ECO database.
That level left the tree when ``CLEAR_ON_READ`` became part of the RTL,
and its bench cases now run in the tree's own testbench.

Findings DR-22 to DR-26 come from the review of release 2.0 (Kasos-EFC
plan review, Review of release 2.0, clock-tree power recovery). Run r26,
release 2.0, covers them.

Findings DR-27 to DR-29 come from the review of release 2.1 (Kasos-EFC
plan review, Review of release 2.1, spare cells and hand-off gaps).
Run r29, release 2.1, covers them.

Findings DR-30 to DR-33 come from the review of release 2.2 (Kasos-EFC
plan review, Review of release 2.2, a training pattern on the held
uplink in metal alone). Run r31, release 2.2, covers them.

Findings DR-34 to DR-38 come from the review of release 3.0 (Kasos-EFC
plan review, Review of release 3.0, the 160.32 MHz speed grade). Run r32,
the grade's groundwork, covers the benches and the trial. DR-35 and DR-36
are closed only by the grade's closure. DR-35's fix of equal ``up_clk``
latencies was not taken. The serializer moved to ``clk_core`` instead
(commit 90384a2), which DR-39 follows up.

Findings DR-39 to DR-43 come from the review of the release 3.0 closure
plan (Kasos-EFC plan review, Review of the release 3.0 closure plan,
after the groundwork's trial, runs r32 and r33). Run r36, release 3.0,
closes DR-35, DR-36, DR-39, DR-40, DR-42 and DR-43; DR-41 stays open on the scan shift simulation of chain 3.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A 17th trigger with the table full and no SPI access: the overflow lasts one core cycle while the core_regs gate is closed, so the counter misses it and reads 0 later.
     - serious
     - A status increment not yet added is a term of the ``core_data`` enable, so the counters, now on ``core_data``, take every step; ``core_regs`` clocks the request hold, read data and configuration registers, from the SPI request until the handshake ends.
     - bench run ``status``
     - passes on the RTL
   * - DR-2
     - A lone word pays the pointer synchronizer, the reader, two registers a node level and the framer: 13 to 14 core cycles against 12.
     - serious
     - Latency counted from the write; an empty node input buffer passes the child's register straight to the grant mux; not-empty from the synchronized pointer compare. Budget 9 to 10 cycles.
     - bench run ``latency`` (``queue_latency_cycles``, goal at most 12)
     - passes on the RTL, 10 cycles
   * - DR-3
     - Lane 5's packet for event 40 arrives after the timeout and is taken as a mismatched event 41, and every later fragment of the lane lands one event late. A flipped tag bit or a lane reset starts the same slip.
     - serious
     - Late list of the bunch crossings of closed events in each reader; a header parity bit; a header with a parity error is never used to look ahead.
     - bench run ``errors``, ``resets``
     - passes on the RTL
   * - DR-4
     - A synchronizing clock switch after the pulse gate lets the pulse window close before the switch moves, so no functional pulse passes; in shift the switch swallows scan_clk pulses that the plain muxes pass, and chain 3 slips by two bits.
     - serious
     - Pulse gate ahead of a plain switch that moves only while both inputs are low, by design and by the tester protocol; the pulse window opens after the switch has moved.
     - controller testbench; scan shift simulation
     - controller testbench passes; scan shift simulation flushes all four chains at exactly their lengths on the routed netlist (run r10)
   * - DR-5
     - All lanes at N = 15 above 420 kHz of triggers: truncated fragments are still written and the fill would reach about 565 of 256 words.
     - serious
     - Clusters are stored only when all N + 1 words fit, else the header alone with the dropped flag.
     - bench run ``overload``
     - passes on the RTL
   * - DR-6
     - Triggers during a command receiver soft reset are answered by every strip chip, so all lanes fall two events behind.
     - serious
     - The trigger path, trigger count and bunch-crossing counter are reset by ``rst_n`` only, and the soft reset clears the serial command deframer alone (see R2-4).
     - bench run ``resets``
     - passes on the RTL
   * - DR-7
     - Ten SRAMs with 80 um channels and 10 um gaps make a 1,809.7 um column in a core of about 1,800 um.
     - serious
     - The channel height is what the core leaves, at least 60 um, and the floorplan script stops when the column does not fit.
     - floorplan stage; CI floorplan check
     - met: 66.57 um channels (run r07)
   * - DR-8
     - A ``B_DOUT`` pin drives at most 0.064 pF; with the channel all halo the nearest register is about 700 um away, twice the limit.
     - serious
     - 15 um halos and a placement band of at least 30 um in each channel for the pair's ``B_DOUT`` and ``A_DIN`` registers.
     - electrical check after placement and at sign-off
     - met: worst B_DOUT load 0.0074 pF against 0.064 pF at placement (run r07), and no SRAM pin among the sign-off capacitance and slew misses of the routed layout (run r10)
   * - DR-9
     - With N = 3 the parity bit arrives 36 rx_clk cycles after the header word was written.
     - minor
     - A header parity bit after tag and count, and a cluster parity bit at the end whose result goes in the fragment's last word.
     - bench run ``errors``
     - passes on the RTL
   * - DR-10
     - An event with 30 clusters on lane 0 and a mismatch on lane 5: frames 1 and 2 leave before lane 5's marker.
     - minor
     - Mismatch and missing are final only in the frame with continued = 0, and 0 in continued frames.
     - bench run ``flags``
     - passes on the RTL
   * - DR-11
     - One chain a clock domain gives chains of about 1,000, 5,000 and 360 flops.
     - minor
     - Chains grouped by clock and topped up with clk_core segments behind lockup latches, each within 10% of a quarter.
     - CI floorplan and scan check; scan shift simulation
     - met: 1,732 to 1,733 flops a chain, and every chain flushes at its length on the routed netlist (run r10)
   * - DR-12
     - The uplink hold is released at cycle 10 of a 32-cycle ``up_clk`` slot and a free-running bit counter restarts there, so each lane sends bits 9 to 0 and then 31 to 10 of every later frame and no CRC matches until rst_n.
     - serious
     - The bit index is set to 1 at every frame-register write, which happens in every slot, held or not, so it is in step with the slot after rst_n, after the hold and after every frame.
     - bench case ``uplink`` (release in each of the 32 ``up_clk`` cycles of the slot in traffic, every later frame's CRC and content checked); ``resets`` and ``idleresets`` also apply the hold
     - passes on the RTL of commit 2a0ea6f; on the serializer of commit 49f1cab, a scratch copy whose counter restarts at the release failed ``uplink``, ``resets``, ``idleresets`` and ``align``
   * - DR-13
     - A lane soft reset written in idle resets the write side on ``rx_ao``, but the reader, read pointer and write-pointer synchronizer get no clock, so the next packet sees a fill of 313 stale words.
     - serious
     - A set lane soft reset is a term of the ``core_data`` enable, held four cycles after it clears, so the core side of the queue and the reader are reset on those edges.
     - bench cases ``idleresets`` (each lane's reset in long idle, a packet in the first allowed cycle after release) and ``wakeup`` (also with rx_clk 300 ppm off both ways)
     - passes on the RTL of commit 2a0ea6f; a scratch copy of commit 49f1cab without the lane-reset term failed ``wakeup``, ``idleresets`` and ``overload``
   * - DR-14
     - An event of 150 clusters needs 11 frames; were its table entry freed when the readers close it, about 80 words would still be in the tree when ``core_data`` stops, and the last frames would wait for the next trigger.
     - serious
     - An event leaves the table only with its last frame (continued = 0), and an event in the table and a pending frame are both enable terms.
     - bench case ``flags`` (150-cluster event, then 20 us without a trigger; its frames must leave in consecutive slots)
     - passes on the RTL of commit 2a0ea6f; a scratch copy of commit 49f1cab enabled only by the readers, a pending frame and the CRC spread the 11 frames over 51 slots and failed
   * - DR-15
     - A glitch on an idle lane queues a clean header with no event open; if a non-empty queue alone enabled ``core_data``, its tree and the SRAM read clocks would run until the next trigger.
     - serious
     - A queue whose reader waits for an event does not enable ``core_data``; the lane's busy level starts the clock for the packet, and the next trigger wakes it through the command FIFO.
     - bench cases ``idle`` (false packet on lane 3 early in the idle window of the idle-power run) and ``wakeup``; the idle-power check
     - passes on the RTL of commit 2a0ea6f; a scratch copy of commit 49f1cab that counted a waiting reader as a request passed every bench case but kept ``core_data`` running for 10,019 of the window's 10,209 cycles, which only the idle-power check shows
   * - DR-16
     - The wake-up group beside controller A sees its clock after about 0.35 ns of tree, ``core_data`` sinks after about 1.5 ns, so ``clk_core`` has about 1.15 ns of skew with real paths between the two.
     - minor
     - Delay cells ahead of the ``core_ao`` gate bring its 54 registers, the ``up_clk`` divider among them, into the skew window of the ``core_data`` registers.
     - ``scripts/check_clocks.tcl`` (clk_core skew over all sinks at most 0.7 ns) and hold at sign-off
     - met in run r16: clk_core skew 0.542 ns over all 5,488 sinks from the extracted database, and hold met in func at every corner (+0.030 ns); met again in the release run r20 (0.530 ns, hold +0.014 ns at the fast corner); at placement 3 delay cells put the group at 3.19 to 3.28 ns against the latest sink at 3.68 ns
   * - DR-17
     - ``CLEAR_ON_READ`` = 1, ``MISSING_COUNT`` = 3, no traffic. Synthesis put each counter behind clock gates enabled by a write clear or a non-zero step, so a read of 0x24 loads ``read_data`` with 3 while the counter's gates stay closed, and the next read returns 3 again. Equivalence with the patched netlist fails on every counter bit.
     - serious
     - The ECO drives the enable of each counter's clock gates and their copies from write clear, read restart or a non-zero step. The gate cells stay where they are.
     - bench case ``clearidle`` (each counter read twice in long idle, its count and then 0), at gate level on the ECO netlist by the gatesim check of ``kasos_efc_eco1``; its equiv check (ECO netlist against the patched RTL's netlist)
     - passes: ``clearidle`` on the patched RTL and, in run r22, at gate level on the ECO netlist (gatesim, 24 of 24 items); equiv proves every counter bit of the ECO netlist against the patched RTL's netlist (r22)
   * - DR-18
     - The finish stage fills every free site with filler cells before it saves the final database. An ECO that starts there cannot place its flop or a hold buffer without removing filler cells, and each one removed is a start cell removed, which fails the frozen placement.
     - serious
     - The ECO and its ``[frozen]`` start are the release's last database before filler cells (``5_eco_final.odb``). Filler cells are placed again after the change, and the cell target counts cells added besides filler cells.
     - frozen check of ``kasos_efc_eco1`` (placement, clock_tree) and its ``cells_added`` figure
     - passes in run r22: frozen 7 of 7 items, 166 cells added besides filler cells, none removed or moved
   * - DR-19
     - After resynthesis the gate names differ, so copying the fan-in cones of the changed registers brings in the seven saturating adders and a slice of the read multiplexer, about 270 cells before the flop and hold buffers, against 300 allowed.
     - serious
     - The change is patched in at the register inputs. The release's D cones stay, one cell per counter bit selects the step on a read restart, and the restart decodes, gate enables, read-back bit and flop are added.
     - ``cells_added`` figure of ``kasos_efc_eco1`` against its target of 300; its equiv check
     - passes in run r22: 166 cells added, equiv 6 of 6 items
   * - DR-20
     - The SPI port toggles its request on the 8th rising edge of ``spi_sck``. The host reads 0x25 and raises ``spi_cs_n`` just after that edge: the core takes the request and restarts ``LATE_COUNT``, the value is never shifted out, and the manual's sentence that a transfer cut short writes nothing is false.
     - minor
     - The interface manual states that a counter read that reaches the 8th rising edge restarts its counter even if cut short (SPI, Where requests meet), and its sentence on cut transfers covers writes. The model restarts the counter for every read of 8 bits or more.
     - bench case ``clearidle`` (counter reads cut after the 7th, 8th and 9th rising edge, each followed by a full read)
     - passes on the patched RTL and, in run r22, on the ECO netlist (gatesim)
   * - DR-21
     - The pending row of the routing ``top_layer`` item is keyed to level ``kasos_efc``. The ECO level keeps the same 40 bond pads on TopMetal2, so its item fails with no row, and its verdict is FAIL, not the release's OPEN.
     - minor
     - A ``kasos_efc_eco1`` row in ``signoff/pending`` with the same 'tool:' reason and the same stand-in check.
     - the verdict of ``kasos_efc_eco1``
     - passes in run r22: ``SIGNOFF OPEN`` with the ``top_layer`` item alone open, on the ``kasos_efc_eco1`` 'tool:' row
   * - DR-22
     - Each gate copy drives its eight registers through a leaf buffer that switches only while the gate is open. Every synthesized gate keeps one cell, so at most 180 of the about 580 gate cells can go, each saving its latch (14.6 fJ a cycle), its 4.98 fF pin and about 20 fF of feed wire, about 6 uW. That is 1.1 to 1.4 mW in all, against the 5.14 mW that a full load of 20.0 mW needs.
     - serious
     - The work rests on register power instead. About 70% of the ``core_data`` registers are gated off in an average cycle, so most of the branch's 10.95 mW of clock is spent ahead of the gates, where a first-order estimate (wire, endpoint pins, about 100 buffers, gate latches) needs about 4 mW. It starts from a breakdown of release 1.1's clock power by branch and cell kind, ahead of and behind the gates, and the changes follow from it. Each gate copy keeps a leaf buffer, because ``sg13g2_slgcp_1`` alone reaches 150 ps at typical at about 35 fF, and the insertion budget is derived again with that stage. The target stays at 20.0 mW.
     - the breakdown table of the specification; the power check of the release 2.0 run against release 1.1's 25.14 mW
     - closed by run r26: clock power 14.45 to 8.15 mW, full load 25.14 to 18.77 mW at typical, with the breakdown in the specification (Clock power) and the choice of each change in run record r23
   * - DR-23
     - Per nanosecond of delay at typical, a ``dlygate4sd3_1`` costs about 0.11 pJ a cycle, a ``buf_4`` stage 0.53 pJ and a ``buf_8`` stage 1.4 pJ. Delaying ``core_ao`` by buffer levels instead of delay cells (DR-16) adds about 0.1 mW, all of it in idle. Savings behind the root gates do not lower idle, so with idle at 2.845 mW any full load under 18.97 mW breaks the 15% limit (18.5 mW gives 15.4%).
     - serious
     - Balancing latency comes from levels that already switch or from delay cells, never from added buffer levels. The always-on branches (``rx_ao``, ``core_ao``) get a power budget each, and idle is aimed at 2.5 mW at most, which keeps the limit met down to 16.7 mW of full load.
     - the idle-power check of the release 2.0 run, with its table by branch against release 1.1's
     - closed by run r26: balancing by delay cells only, 59 delay cells in the tree (74 in release 1.1); idle 2.29 mW, 12.2% of full load, with the branch table of the power check
   * - DR-24
     - A merge node's output register is enabled by the grant, a one-cycle path budgeted at 8.3167 ns less 0.25 ns with nothing for the gate. With 0.9 ns (slow corner) of balancing latency moved behind its gate, the gate's latch samples the grant 0.9 ns before the registers are clocked, and a path at release 1.1's func worst of +0.691 ns ends at -0.21 ns. Capture mode cannot show it, because the gates are forced open there.
     - serious
     - Balancing latency stays ahead of the gate copy wherever the enable is a one-cycle path, and the enable budget counts any lead that remains. Worst setup in every mode must be at least +0.258 ns, release 1.0's worst and the lowest the block has been signed off with, and not just zero or more.
     - setup in func at the slow corner on the gate enable pins (clock-gating checks) in the sign-off run of release 2.0, against +0.258 ns
     - closed by run r26: worst setup +0.518 ns at the slow corner (``spi_miso`` output in shift and capture), func +0.654 ns, with the gate enable pins among the clock-gating endpoints; the leaf buffer behind each gate copy is the only latency below a gate
   * - DR-25
     - At a18ee2c the tree keeps release 1.0's testbench and cases, and release 1.1's exist only as the patch applied to a copy. A lock taken from the tree's files fails once the patch is folded in, and one taken after the fold could lock in a hunk that the fold lost.
     - medium
     - The locked ``tb/*.sv`` and ``tests/cases/*.hex`` are those of the patch applied to a copy at a18ee2c, as that commit's ECO build applied it, the copy on which release 1.1's twelve bench runs passed in run r22. The fold must match it byte for byte.
     - ``signoff lock``, and the lock check of CI on every landing
     - passes on the tree at commit cf50fda: ``signoff lock`` finds none of the 23 locked files missing or changed, and ``rtl/``, ``tb/`` and ``tests/`` there equal the patch applied to a copy of a18ee2c
   * - DR-26
     - a18ee2c still orders the hold endpoints of its ECO rounds by pin handle, so a rebuild on another machine gives the same verdict but possibly another database, and views other than those delivered as release 1.1.
     - medium
     - The README states that a18ee2c reproduces the verdict and figures of releases 1.0 and 1.1, the same database only on the machine of r21 and r22, and that the views of release 1.1 are r22's. Release 2.0 is compared with r22's reports and takes its ordered sets in name order. The stage digest is a sha256 of the DEF written from each stage's database, not an instance count alone.
     - the stage digest tables of the release runs; two builds of release 2.0 in different environments with the same digests
     - closed by runs r25 and r26: r25 and its twin in another path, HOME and TMPDIR with an added variable gave the same 34 stage digests; release 2.0's own commit was not built twice (run record r26)
   * - DR-27
     - A group's 30 spare inputs (the two-input gates, the mux, the delay cells, and ``D``, ``CLK`` and ``RESET_B`` of each flop) on one ``tielo`` and one ``tiehi`` put at least 15 loads on a tie net. Sign-off holds fanout to 8, so about 60 items fail and the verdict is FAIL. Left free, the ties are split by ``repair_tie_fanout`` into one tie an input, about 1,700 extra cells.
     - serious
     - Four ``tielo`` and one ``tiehi`` a group, at most 8 loads each, with the ties and tie nets ``dont_touch`` like the spare gates.
     - sign-off's electrical check of the release run; ``check_spares`` (ties and loads)
     - closed by run r29: sign-off's electrical check passed 28 of 28 items; ``check_spares`` found 260 ties, each on its own net with at most 8 loads, and ``repair_tie_fanout`` left them (679 and 1,880 ties inserted, as without spares)
   * - DR-28
     - On a square 200 um grid the centre of a square is 200 um from all four groups, over a 150 um rule. The channel bands across the SRAM column put their middles about 366 um from the west strip and the east region, so groups placed only where there is room leave them uncovered. A square grid meeting 150 um needs about 104 groups, 3.6% of the cell area, over the 2.5% bar.
     - serious
     - The rule is 200 um. A column of groups in the west strip, three groups in every band and a staggered lattice over the east region, derived from the rows and placed ``FIRM`` before global placement (specification, Spare cells): 52 groups, 2.05% of the cell area at placement.
     - ``check_spares`` in CI on the placed database and in ``make signoff`` on the final one, and its self-test, which removes the group whose loss leaves a cell 369 um away
     - closed by run r29: every one of 159,591 standard cells of the final database within 200 um of a complete group (farthest 197.2 um), spare cells 1.89% of the standard-cell area; the self-test failed as it should with a group removed
   * - DR-29
     - ``up_clk`` is a divide-by-2 generated clock on an internal mux pin that no Liberty model has. An arc from ``clk_core`` launches ``up_data`` on every core edge, so a top with port constraints alone times it in an 8.3167 ns window against the block's 16.6334 ns, and the slack differs by a whole core period.
     - serious
     - The views come with the constraints a chip top needs, a generated clock at the model's ``up_clk_out`` (``clk_core`` divided by 2 in func) and a multicycle from ``clk_core`` to ``up_clk_out`` for ``up_data``, with their reason in the integration manual (Hand-off views).
     - the view check in ``make views``, which times every model in a small top with those constraints and fails on a port without an arc or more than 20 ps from the block
     - closed by run r29: 501 port slacks of the nine models within 13.0 ps of the block's, ``up_data`` within 0.1 ps; the self-test failed as it should with the ``up_data[3]`` arc removed
   * - DR-30
     - A ``[frozen]`` layers list of Metal1 to Metal5 and Via1 to Via4 with nothing under except fails on every changed net, so level ``kasos_efc_eco2`` can never reach ``SIGNOFF OPEN`` with its tool row alone.
     - serious
     - The layers list freezes every routing and cut layer, and exactly the change's own nets (``eco2_nets.txt`` of the change) stand under except with one reason.
     - the frozen check of level ``kasos_efc_eco2`` in the release run
     - closed by run r31: the ``[frozen]`` table lists the change's 54 nets under except (``eco2_nets.txt`` of the change), and the frozen check passed its 19 items with cells added, removed, moved and resized all 0 and 54 nets rerouted
   * - DR-31
     - A tap on a full leaf or buffer branch breaks the fanout limit of 8, clock nets included.
     - serious
     - Each tap takes the nearest branch with at most 7 loads and the change prints each changed net's load count; with no branch of room near ``frame_hold``, the group's spare buf_4 drives the nearest ``frame_hold`` load and ``held``.
     - the change's load report, and sign-off's electrical check of level ``kasos_efc_eco2``
     - closed by run r31: every changed net has at most 8 loads (``frame_hold``, the reset branch and two ``bit_index[0]`` branches 8, the frame clock net one level above a leaf 5, with g47's buf_4 driving ``held`` alone, since no leaf with room lies within 100 um), and sign-off's electrical check of level ``kasos_efc_eco2`` passed its 28 items
   * - DR-32
     - A reset case that checks only the low lanes after ``rst_n`` passes on release 2.1's RTL and shows nothing of the change.
     - medium
     - Case ``trainingreset`` applies ``rst_n`` in the middle of a held slot and checks that slot bit by bit, then low lanes until the first slot; ``trainingfirst`` writes the hold in the first transfer allowed after ``rst_n``.
     - the patched bench, which must fail on release 2.1's RTL
     - closed: on release 2.1's RTL ``trainingreset`` fails (held slot bit 13: up_data is 00, expected ff), as do ``training`` and ``trainingfirst``; on the patched RTL the bench passes 19 of 19 runs, and on release 2.2's netlist sign-off's gate simulation passed its 24 items (run r31)
   * - DR-33
     - No timing room was read for the OR on the ``up_data`` inputs, whose paths carry the crossing's hold delay cells and near the capture repair margin.
     - medium
     - The room of the eight paths is read first, the OR goes ahead of the delay cells, spares are chosen by measured room, and the change stops before routing where a lane lacks it.
     - the room table of the run record, the change's gate, and sign-off's timing and fill bound of level ``kasos_efc_eco2``
     - closed by run r31: the room table was read (lane 6 least, 0.339 ns; run r30 stopped at this gate with g48 able to make two ORs), the change made a third OR in g48 of the NAND form and passed the gate (lane 6 needing 0.308 ns by the estimate), and on the routed and extracted database the least setup slack at slow is +0.506 ns (capture, lane 7), and +0.295 ns in the fill bound (capture), against the 0.258 ns bar (design results, Release 2.2)
   * - DR-34
     - At 6.2375 ns ``rx_clk`` is exactly 2 core periods and ``clk_bc`` exactly 4. The latency trial finds an rx edge of each phase for only 16 of its 64 (cycles, phase) pairs ("no rx edge 15 core cycles (phase 0) before a frame close"), and the wake-up sweep, stepping triggers by 428 core cycles, meets 16 of the 64 slot offsets. No case mends either, so level ``kasos_efc_160`` would read no latency figure.
     - serious
     - Both measurements pool the passes of their case in a run: the latency trial bisects over the whole numbers each pass offers and needs, per lane and phase, a make exactly one above the largest miss; the sweep checks its 64 leads over all passes. ``design_160.json`` plays four rx and four ``clk_bc`` start phases. Release 2.2's twelve runs are unchanged at 8.3167 ns.
     - level ``kasos_efc_160``'s bench and the comparison of release 2.2's runs at 8.3167 ns (run r32), and the bench self-tests ``bench_latency``, ``bench_wake_cost`` and their one-pass and 6.2375 ns forms
     - closed by run r32: all twelve runs pass at 6.2375 ns with ``queue_latency_cycles`` 10 and a wake-up cost of 1; at 8.3167 ns the ``BENCH``, ``FIGURE`` and ``RESULT`` lines are unchanged; each changed check fails at both grids on a faulted copy of the RTL
   * - DR-35
     - ``u_up_clk_mux`` passes the divider in func and the undivided clock in test mode, so ``up_clk`` reaches the output registers 2.4 ns later in func than in capture at slow, and the crossing's hold delay, needed in func, shortens capture. Capture slack of lanes 6, 7, 0 and 3 (0.834 to 0.982 ns at 8.3167 ns) becomes about -1.0 to -1.2 ns at 6.2375 ns.
     - serious
     - ``up_clk`` gets the same latency in both modes, so that the capture edge follows the func edge; no exception on these paths. The trial adds that the binding capture paths start at the bit counter (``up_clk`` to ``up_clk``), which equal latencies do not move, and carry 1.5 to 3.1 ns of hold delay on the part they share with the frame bits, which must also come off them.
     - the trial's ``up_data`` classes with ``up_clk``'s latency in both modes (run r32), then level ``kasos_efc_160``'s capture timing and fill bound
     - closed by run r36 (commit 5d2445f): with the serializer on a gated ``clk_core`` (DR-39) the up_data output registers have +1.330 ns in capture at 160.32 MHz and +3.346 ns at 120.24 MHz on the final database, the ports +2.830 ns in capture; level ``kasos_efc_160``'s slack check and both fill bounds pass . Balancing ``up_clk``'s latency between the modes was not taken (r32)
   * - DR-36
     - ``B_DOUT`` is valid 5.33 ns after ``B_CLK`` at slow, 5.60 ns derated, and ``read_data`` is a scan flop with about 0.31 ns of setup, so 6.2375 ns less 0.1872 ns leaves about 0.15 ns for skew and wire. ``B_CLK`` and 32 capture registers are 33 clock pins against the fanout limit of 8, and a two-cycle read halves each reader's drain rate.
     - medium
     - Budget with the scan flop's setup and at least five leaf buffers on one net; clock ``B_CLK`` ahead of its capture leaves, since the read issue has room; no two-cycle read.
     - the trial's SRAM read classes (run r32), then level ``kasos_efc_160``'s setup at slow and the fill bound
     - closed by run r36: every SRAM read has +0.289 ns or more at 160.32 MHz on the final database (lane 8 worst, ``B_DOUT`` 5.61 ns derated), +2.306 ns at 120.24 MHz; with the fill +0.026 ns at the grade on the worst path of the bound. The read stays one cycle
   * - DR-37
     - The placement stage times with ideal clocks, so the uplink shows no mode difference in ``up_clk``'s latency, the SRAM read no ``B_CLK`` skew and the clock-gate enables none of their lead; a trial judged there misses the binding classes.
     - medium
     - The trial is judged after the clock stage with propagated clocks, one mode and corner a session, with the placement figure beside it, and the ``up_data`` lanes and SRAM reads are classes of their own.
     - the trial's run record
     - closed by run r32: at placement the SRAM reads show +0.18 ns on every lane and the capture uplink +0.25 ns or more, where the clock stage gives -0.099 ns on lane 5 and -0.51 to -0.90 ns on five lanes
   * - DR-38
     - The controller testbench fixes controller A's period at 8.3167 ns as a localparam, so at 6.2375 ns neither the half-period pulse check (3.119 ns) nor the two-pulse spacing is run.
     - medium
     - A plusarg for controller A's period, default 8.3167 ns, with release 2.2's ``RESULT`` lines unchanged at the default, and a run at 6.2375 ns.
     - the controller check at both periods (``scripts/check_controllers.sh``) and its self-tests at each period
     - closed by run r32: both periods pass, the twelve ``RESULT`` lines at 8.3167 ns are unchanged, and each self-test fails at each period alone
   * - DR-39
     - With the bit index and output registers on a gated ``clk_core``, ``up_data`` is launched by ``clk_core``, while in func ``up_clk_out`` rises only on every second core edge. The timer takes a launch on every core edge, and from an edge between two rises of ``up_clk_out`` a bit has one core period, so without an exception every ``up_data`` port fails by about 2.0 ns at 160.32 MHz and 0.04 ns at 120.24 MHz. An exception that gives the bit two periods holds only if the registers change on no other edge.
     - serious
     - ``func.sdc`` sets a multicycle from ``clk_core`` to ``up_data``, 2 for setup and 1 for hold, counted at the launch clock, with its written reason. An assertion in the RTL checks in simulation that ``up_data`` changes only on core edges on which ``up_clk`` rises, and ``make uplink-proof``, run by make and CI, proves the same property. Capture needs no exception, since ``up_clk`` follows ``clk_core`` there.
     - the RTL assertion in both levels' benches; ``make uplink-proof``; the exceptions and slack checks of both levels at sign-off
     - closed by run r36: ``make uplink-proof`` passes in make and CI; both levels' exceptions and slack checks pass on the final database , up_data ports at func setup +3.890 ns and hold +0.443 ns at fast at 160.32 MHz; the own clock check drops ``up_clk``, which has no register sinks, and says so in its report
   * - DR-40
     - A guard that keeps the fill off the nets of paths within a fixed slack window of their bar misses every path with more slack than the window, and the fill has taken more than such a window from single paths: 0.604 ns from the capture recovery of ``read_data[7]`` through the ``rst_n`` fanout buffers (run r33) and 0.412 ns from a register-file read (run r28). A path of rx_clk, sck or scan_clk, which gains nothing from the grade, at +0.60 ns before fill is guarded at neither grade and would end at -0.004 ns with r33's loss, below the +0.258 ns bar of 120.24 MHz.
     - medium
     - The guard is found in a loop: the grounded-fill copy is timed at both grades, the fill keeps off the nets of every path that falls below its bar there, and the fill and its timing are made again until no path does. The density deck must still pass.
     - the fill bound of both grades (``make fill-bound``) and the DRC density check
     - closed by run r36: the finish stage's loop added 58 nets in round 1 (160.32 MHz capture and func setup -0.133 ns with the fill) and passed at both grades in round 2 (+0.026 ns at 160.32 MHz, +0.651 ns at 120.24 MHz); both levels' DRC, density items included, pass . The loop stops at the first round that passes, so the 160.32 MHz bound keeps 26 ps
   * - DR-41
     - In test mode ``rst_n`` bypasses the reset synchronizers and reaches every flop. A lane soft reset joined to the asynchronous ``clk_core`` reset net, for example at the planned reset tree, would let the ``LANE_RESET`` bits that pass through the chains in shift reset core-side scan flops in the middle of the shift.
     - medium
     - On the rx side the lane's reset request is ``rst_n`` AND (``test_mode`` OR NOT ``LANE_RESET``), so in test mode only ``rst_n`` resets a lane. On the core side ``lane_queue`` and ``fragment_reader`` take ``LANE_RESET`` as a synchronous clear, so no lane soft reset joins the asynchronous core reset net. The reset tree, a buffer tree on the net after the test-mode mux of the core reset synchronizer, joins no logic to that net, and its script checks that.
     - the RTL's reset structure (specification, Resets); the reset tree's script; the scan shift simulation at sign-off
     - closed by run r38: the structure holds (no lane soft reset joins the core reset net), and the scan shift simulation on r38's final database passes every chain. Chain 3's failure in r36 came from the check, which counted ``spi_miso_c2p_reg``, a falling-edge flop between rising ones, as a shift of its own; the check now derives each chain's shift count from its flops' clock edges
   * - DR-42
     - A lead of 0.1 to 0.3 ns as the timer counts it, with derates, needs about 0.38 to 0.58 ns between ``B_CLK`` and its registers in the late arrivals. ``clk_core``'s skew was already 0.63 of its 0.7 ns (run r31), and a tap for ``B_CLK`` higher in the tree shortens the path it shares with its registers, so less of the 0.237 ns of pessimism removed on lane 5 (run r32) comes back.
     - medium
     - The read_data leaves are moved later, not ``B_CLK`` earlier, and the move stays inside the skew window.
     - the own clock check (skew) and the SRAM read classes of ``make timing-classes`` after the clock stage, then level ``kasos_efc_160``'s setup at slow and the fill bound
     - closed by run r36: the read leaves are moved later inside the window; ``clk_core`` skew 0.626 ns and insertion 3.126 ns from the pad on the final database (own clock check and sign-off's clocks check pass ); reads as in DR-36
   * - DR-43
     - About 5,000 ``clk_core`` reset pins at the library's fanout limit of 8 need about five levels and several hundred buffers, so "strong buffers at the centres of the load groups" cannot be built as written.
     - low
     - A script builds the tree level by level from the load groups that the floorplan gives, each buffer at the centre of its loads.
     - the electrical checks (fanout, slew, capacitance) and the recovery figures at the clock stage
     - closed by run r36: the tree's nets and buffers pass both levels' electrical checks (fanout, slew, capacitance) ; on the final database recovery is +2.416 ns (capture) and +2.454 ns (func) at 160.32 MHz and removal +0.191 ns at fast. A fresh build first found the tree's nets named as their buffers (run r35, mended in 0ca6a2e) and an antenna repair on a tree net (mended in 18b9ad2)
   * - R2-1
     - A false empty packet on an idle lane (tag 0, correct parities) is taken as a mismatched fragment of the next event, and the real fragments then land one event late for good. Two lost packets leave a lane two events ahead.
     - serious
     - A header is compared with every open event, nearest first, and the skipped events are marked missing; an event closed by a mismatched fragment enters the late list, so its real fragment is dropped.
     - bench run ``align``
     - passes on the RTL
   * - R2-2
     - Overflow drops by count: a lost packet for an overflowed trigger makes the reader drop a later good fragment, and a dead lane never delivers the fragment to drop, so the reader waits for ever and all output stops.
     - serious
     - Answers to overflowed triggers are counted in trigger order, in 17-bit runs and counts, and every header met while answers are owed is dropped as one of them unless the late list takes it. Packets that the receiver counts as lost are taken before their header is judged, from the owed answers, then from the events closed by the timeout or a lane reset since the lane last accepted a fragment, and then as current events, which close missing; no event that a lost packet is charged to stays in the late list, since its answer will not come, so no lost packet lets a later answer into an earlier event unflagged. An answer that a strip chip never sends costs the next fragment, and where the events after it share its bunch crossing they take each other's fragments unflagged, which the 4-bit tag cannot prevent; nothing waits for an owed answer, and the timeout closes events of a dead lane.
     - bench runs ``align``, ``overflowlate``, ``overflowmatch``, ``overflowrun``, ``overflowlost``, ``lostclose`` and ``lostcount``, the last three also with a table of 20 events in the test command's ``lost_cases`` step
     - passes on the RTL
   * - R2-3
     - Nothing aligns the bunch-crossing counter with the strip chips' counters. With an offset of 3, events 3 crossings apart take each other's fragments without a mismatch flag.
     - serious
     - ``BC_OFFSET`` register added to each trigger's bunch crossing, and the BCR command.
     - bench run ``bcoffset`` (every offset)
     - passes on the RTL
   * - R2-4
     - A command receiver soft reset clears ``command_fifo`` with a decoded trigger still inside, which then has neither an entry nor an overflow, and all lanes fall one event behind.
     - serious
     - The soft reset clears the serial command deframer only; the trigger path and ``command_fifo`` keep running.
     - bench run ``resets``
     - passes on the RTL
   * - R2-5
     - A full queue has no room for the header of a dropped fragment, and the plan gives no rule for it.
     - serious
     - The packet is counted in the receiver and the count is written into the ``lost`` field of the next header; ``DROPPED_COUNT`` adds it.
     - bench run ``fullqueue``
     - passes on the RTL
