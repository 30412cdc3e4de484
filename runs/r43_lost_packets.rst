r42 and r43: the lost-packet mend laid out
==========================================

The readers of r41's layout used a header's ``lost`` field only for
``DROPPED_COUNT``. Answers to overflowed triggers that found a full queue
stayed in the owed count, so the reader dropped as many of its later
fragments in their place and kept its current event meanwhile; a later
fragment on the same bunch crossing then went into that event by rule 3
with no flag. The mend (commit a1e5703) gives the reader a state between
reading a header and judging it, which takes the lost packets from the
owed count, then from a new 5-bit count of the events closed by the
timeout or a lane reset since the lane last accepted a fragment, and
then as current events, which close missing (specification, Events).
Case ``overflowlost`` (commits 5322029 and a6b4642) fails on r41's RTL
(commit 15e5e93) with 68 errors, 67 at 160.32 MHz and 97 with a table of
20 events, and passes on the mend.

RTL area
--------

The first form of the mend kept the lost count in an 8-bit register of
its own and still counted the ``lost`` field into the reader's 9-bit
dropped count. Its synthesis gave 742,322 um2 of scanned cells, and the
floorplan stage printed 53.03%, above the 52% +- 1 of the requirements::

    cell area 742322 um2, SRAM area 962666 um2, core 1793.16 um, die 2466.00 um, utilization 53.03%

The lost count now counts down in the header register, and each lost
packet is counted in ``DROPPED_COUNT`` as it is taken, so the reader's
dropped count is one bit and the event builder sums ten pulses in place
of ten 9-bit counts: 728,750 um2, and the stage printed 52.60%. The
count of closed events added 5 flops a reader (52.63% printed, 52.69% by
the own utilization check, in r43 below). A form in which the owed
count's adder chose its step from registers alone (a bubble cycle after
each lost packet) synthesized to the same area and was not kept.

r42
---

r42 was built in a fresh clone with ``THREADS=8`` from files equal to
commit a1e5703 (the run started before the commit), through the finish
stage. Placement read -0.600 ns in func at the slow corner with ideal
clocks, the clock stage +0.0504 ns in capture, and global and detailed
routing had no overflow and no violation. The setup repair of ECO rounds
6, 7 and 8 stopped each time on a net whose pins share one global-route
cell::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_30022_/Y' and net '_04423_' at grid (1854000, 982800): found route to 1 pins, expected 7
    setup repair stopped: RSZ-0074

and the rounds ended at -0.10 ns at 160.32 MHz, on lane 5's owed adder
(``overflow_runs`` through the run multiplexer and the 17-bit adder to
``owed[13]``). The fill bound read -0.1005 ns (-0.2531 ns with the fill)
at 160.32 MHz and +0.4260 ns at 120.24 MHz. r41 had met the same path by
+0.041 ns after its round 7 went on past the same stop.

Round 6 was then run again on r42's database by hand in a folder of its
own. Keeping each net of a stop untouched and starting the repair again
stopped on eight nets in turn, and round 7 opened at -0.39 ns on the
extracted wires. Starting the repair again without rebuffering after the
first stop, since rebuffering is the move that builds those trees, took
the round to +0.175 ns on estimated wires and round 7 opened at
+0.08 ns, where r42's had opened at -0.20 ns. The ECO rounds now do that
(commit 371e284).

CI at a6b4642 failed the four-state reset check: Icarus refused the
header state's choice ``queue_data[15:8] != 8'd0 ? STATE_LOST :
STATE_CHECK`` without a cast. The choice is now an if (commit 48655bc),
which changes the netlist, so r42 was stopped in its finish stage and
r43 built from an empty folder.

r43
---

r43 was built in a fresh clone with ``THREADS=8``: synthesis to routing
at commit 48655bc, the ECO rounds and the first electrical stage at
371e284, and the electrical stage again and the finish stage at d8d9ffd.

Synthesis gave 36,126 cells (7,397 flops, 449 clock gates) and
729,695 um2 of scanned cells; the own floorplan check reads 52.69% (the floorplan stage prints 52.63%).
Placement moved 140 always-on lane cells beside their capture registers
and read -0.702 ns in func at the slow corner with ideal clocks, the
clock stage +0.0510 ns in capture. Global routing had no overflow, and
detailed routing ended with no violation (640 s).

Setup repair still stopped on RSZ-0074 in each setup round, and went on
without rebuffering: round 6 ended at +0.064 ns on estimated wires,
round 7 opened at -0.03 ns and round 8 at +0.01 ns on the extracted
ones. The electrical stage gave two ``B_CLK`` pins a buffer (lanes 8 and
9) and changed 725 nets, and its slow-corner hold round found setup at
-0.04 ns: the finish stage's fill guard then stopped, since the path
stays below its bar with every net of it guarded::

    func     slow       -0.0369      -0.0422      +0.1138      +0.0686      -0.0422      +0.0686 setup below +0.0
    fill_guard: FAIL: round 2: paths stay below their bar with every net of theirs guarded, so the fill is not their cause

The one failing path was lane 2's owed adder (``current[4]`` to
``owed[0]``). The slow-corner round of the electrical stage now repairs
setup too (commit d8d9ffd). Run by hand on r43's database it took that
path from -0.04 ns to +0.02 ns, and the stage was run again from the ECO
database. The finish stage's fill guard added 284 nets in its first
round and the bound passed in its second.

Results
-------

From the finish stage's fill bound (``reports/fill_bound_160.rpt`` and
``fill_bound_120.rpt``), on extraction as sign-off extracts:

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup, slow
     - With the fill
     - Hold, fast
   * - 160.32 MHz, func and capture
     - +0.0226 ns
     - +0.0088 ns
     - +0.0560 ns (+0.0509 ns with the fill)
   * - 160.32 MHz, shift
     - +1.5346 ns
     - +1.4118 ns
     - +0.0560 ns
   * - 120.24 MHz, func and capture
     - +0.3438 ns
     - +0.3536 ns
     - +0.0560 ns
   * - 120.24 MHz, shift
     - +1.5346 ns
     - +1.4118 ns
     - +0.0560 ns

Hold at the slow corner is +0.1138 ns, and +0.0688 ns with the fill
(r41: +0.0036 ns).

The electrical stage of r43 left two enable nets of the lane receivers at
fanout 10 (the clock stage had given each of their gates ten copies),
and the first ``make signoff`` at d8d9ffd failed sign-off's electrical
check on them at both levels::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst _50715_/Y 10 (at most 8), _52369_/Y 10 (at most 8)

That run was stopped. The stage before finishing now gives the far half
of such a net's gates a buffer (commits 987cd88 and f3de3f8; the first
also took a net whose other loads were antenna diodes, which the second
leaves), and the finish stage ran again at f3de3f8 in a copy of r43's
build folder (``enable net _01431_: 10 loads, 5 gates behind a buffer``,
and the same for ``_01440_``). The figures above are from that run.

The own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - r41
     - r43
   * - Starting utilization
     - 52.69%
     - 52.69%
   * - clk_core insertion and skew
     - 3.065 ns, 0.645 ns
     - 3.106 ns, 0.620 ns
   * - rx_clk insertion and skew
     - 2.947 ns, 0.510 ns
     - 3.101 ns, 0.539 ns
   * - Lane capture skew
     - 0.133 ns
     - 0.306 ns
   * - Full load, 160.32 MHz and 120.24 MHz
     - 25.807 mW, 19.681 mW
     - 24.821 mW, 18.958 mW
   * - Idle share, 160.32 MHz and 120.24 MHz
     - 10.1%, 11.5%
     - 10.9%, 12.3%
   * - Spares
     - 55 groups, 1.78%, farthest row site 196.4 um
     - 55 groups, 1.76%, farthest row site 196.4 um
   * - Scan, routing layers, controllers, four-state reset
     - pass
     - pass
   * - Hand-off views
     - pass at both grades, worst difference -13.0 ps
     - pass at both grades, worst difference -13.0 ps

Sign-off
--------

``make signoff`` at f3de3f8, with ``--record`` and ``-j 8`` a level, on
the pending file as committed (the two ``top_layer`` 'tool:' rows), from
``reports/signoff_kasos_efc.log`` and ``signoff_kasos_efc_160.log``::

    SIGNOFF FAIL kasos_efc (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kasos_efc_160 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

At level ``kasos_efc`` the rtl check ended after 2,709 s with::

    fail registers: 1277 of 7235 registers' next states differ from the RTL: u_event_builder.g_node[2].u_node.buffer[73], ...
    fail macros: 18 of 3080 macro inputs differ from the RTL: u_event_builder.g_lane[9].u_queue.u_ram.u_macro/B_MEN, ...
    note: 168 registers of the RTL have no partner: gen_lane[8].u_lane_receiver.lost_count[5], ...
    note: 182 registers of the final netlist have no partner: gen_lane[0].u_lane_receiver.lost_count[0], ...

The registers without a partner are the receivers' ``lost_count`` bits
of different lanes, so the check paired the two readings' registers
wrongly before it compared them. Level ``kasos_efc_160``'s check, in the
same run and on the same netlist and RTL, passed 7 of 7 items in
3,015 s, 2 of 25,073 compare points on 20,000 random cycles. The first
``make signoff`` on r43 at d8d9ffd, with the finish stage rerunning in
the other folder beside it, had failed ``kasos_efc``'s rtl check in the
same way after 3,191 s, that time after its second, optimised reading.
The ECO correlation and the stage agreement passed; the self-tests at
the end of ``make signoff`` were stopped to free the machine; run alone
afterwards beside the run below (``SELFTEST_SIMULATIONS=1
scripts/selftest.sh``, at nice 19) they passed 50 of 50.

Level ``kasos_efc`` was then signed off alone, whole, with
``signoff run signoff/kasos_efc.toml -j 8 --record --out
build/signoff/kasos_efc_whole`` on the same folder and pending file, the
DRC, LVS and gate-level jobs reniced by 10 while the rtl check ran::

    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``rtl`` passed there in 2,519 s, 7 of 7 items, with the same two points
on random cycles, and DRC in 3,235 s. Both levels are therefore open only
on the ``top_layer`` item that the pending file's 'tool:' rows hold
(signoff 1.6d failed it again with the same 40 bond-pad ports, and
``scripts/check_routing_layers.tcl`` stands in and passes); every other
check passed at both levels. Why the check paired the registers wrongly
in one run and not in the other, on the same files, was not traced.
