r41: 17-bit overflow runs with the out-of-step flag, and the clock targets met again
====================================================================================

Run r40 (``runs/r40_repair_layout.rst``) left one case of the owed-answer
defect and missed three clock figures that r39 had met. Past 65,535
overflows in a row the runs and counts stopped, and the answers beyond
them were judged by the other rules, so one went into a later event with
no flag. Runs and counts are now 17 bits, and a reader whose count
reaches all ones, which stands for that many or more, flags every
fragment that it gives an event until ``rst_n`` (commit fb0a571). The
case ``overflowlong`` (65,540 overflows, then an event on the bunch
crossing of the 65,536th) fails on r40's RTL with the answer to the
65,536th overflowed trigger in that event, and ``overflowstep`` (131,080
overflows) shows the flag. Both pass on the mend at both grades
(commit 1cb215b). They run in the test command's ``long_cases`` step,
since each simulates over 20 ms.

Cause of the clock misses
-------------------------

The strip west of the SRAM column fills up, and the placer put the
always-on registers of the outer lanes (the quiet counters of lanes 0,
1, 8 and 9 among them) round the column's ends, about 950 um east of
their lanes' capture registers. On r40's tree database the ``rx_ao``
branch reached lane 9's counters through a level-0 leaf in the west
strip, a repeater and 1 mm of wire::

    rx_ao_tree_0_19_19584  sg13g2_buf_4    358.6 1606.5
    wire19563              sg13g2_buf_16   363.4 1606.5
    enable_gate_77         sg13g2_slgcp_1 1352.2 1984.5

and the gate's stage alone took 0.545 ns at the slow corner. r41's first
placement, made before the change below, gave a tree whose latest
``rx_clk`` sink was lane 1's ``quiet_count[1]`` at 3.788 ns. After
global placement, every ``rx_ao`` register of a lane that lies more than 300 um from the lane's
capture register now moves beside it with the logic that feeds only it
(commit 3eee90b, 173 cells). The built tree's latest ``rx_clk`` sink
then came at 3.240 ns (r39: 3.261 ns).

``clk_core``'s skew in r40 ran from lane 8's ``B_CLK`` at 2.611 ns to a
``read_data`` register at 3.321 ns. The clock stage had estimated that
``B_CLK`` at 2.991 ns, and routing brought it 0.38 ns earlier. Balancing
never delays a ``B_CLK``, so the electrical stage after routing now gives
a ``B_CLK`` more than 0.62 ns before the latest ``clk_core`` register
``sg13g2_buf_2`` cells on its pin, as long as its reads keep 0.2 ns of
slack. Run on r40's routed database it lifted lanes 4, 8 and 9 to
2.705 ns or later against a latest register at 3.321 ns.

Stages
------

r41 was built in a fresh clone with ``THREADS=8``. Synthesis and the
floorplan ran at commit fb0a571, and placement again with the placement
change of commit 3eee90b, whose files are those of every stage from
placement to the electrical stage. The finish stage first ran at
3eee90b and then at 1b77e1f (below).

Synthesis gave 35,803 cells (7,455 flops, 429 clock gates) and
729,986 um2 of scanned cells (r40: 725,974 um2). The floorplan check
reads 52.69% at the start. Placement read -0.831 ns in func at the slow
corner with ideal clocks (r40: -0.482 ns), on
``lane_reset[4]_reg`` to lane 4's late list, and the clock stage
+0.0502 ns in capture. Global routing had no overflow, and detailed
routing ended with no violation (1,344 s).

The ECO rounds started from -1.31 ns (TNS -15.44 ns) at the slow corner
on the extracted wires, on ``u_register_file.held_address[2]_reg`` to
the gate input of ``enable_gate_115``, much as r40's rounds had opened
on ``held_address[1]_reg`` to ``enable_gate_113``. In round 6 setup repair stopped on a global-route tree it could not
rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_28297_/Y' and net '_02976_' ...
    setup repair stopped: RSZ-0074

at -0.303 ns, and round 7 went on from there to +0.069 ns in the
repair's own report. Round 8
started at +0.10 ns in capture, and the hold rounds after it ended at
+0.05 ns or better.

The electrical stage balanced ``rx_clk`` with no delay cell (sinks 2.736
to 3.274 ns) and gave one ``B_CLK`` a buffer::

    u_event_builder.g_lane\[4\].u_queue.u_ram.u_macro: B_CLK 2.703 to 2.854 ns, read slack +0.286 ns
    u_event_builder.g_lane\[8\].u_queue.u_ram.u_macro: B_CLK 2.714 to 2.714 ns, read slack +0.294 ns
    1 buffers on B_CLK pins, latest clk_core register 3.358 ns

Lane 8's read slack was 6 ps short of the 0.3 ns that a buffer needs, so
its ``B_CLK`` stayed, 0.644 ns before the latest register. The read stage
then gave 19 ``read_data`` registers below +0.1 ns a ``sg13g2_buf_2``
each on their leaves.

The finish stage's fill guard stopped in its first round::

    func     slow       +0.0410      -0.0929      +0.0623      -0.0030      -0.0929      -0.0030 setup below +0.0 hold violated
    fill_guard: FAIL: round 1: hold falls below its bar with the fill, which the guard does not mend

The hold miss was ``up_data[0]`` against ``up_clk_out`` at the slow
corner. The fill added 0.067 ns to the up_clk divider's output net
(``u_gate_core_serial.enable``, which also runs to the serializer's
clock gate), although the fill already kept clear of it on its own
layer and the next. The nets traced back from the output pads now keep
the fill off every layer (commit 1b77e1f), and the finish stage ran
again: the guard added 120 nets in its first round and the bound passed
in the second. The change gave back only 6.6 ps of that hold, which is
+0.0036 ns with the fill, so the fill still loads the forwarded clock's
path elsewhere, and that path has the least room of the bound.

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
     - +0.0410 ns
     - +0.0182 ns
     - +0.0555 ns (+0.0478 ns with the fill)
   * - 160.32 MHz, shift
     - +1.5315 ns
     - +1.3377 ns
     - +0.0555 ns
   * - 120.24 MHz, func
     - +0.6064 ns
     - +0.5681 ns
     - +0.0555 ns
   * - 120.24 MHz, capture
     - +0.6340 ns
     - +0.6566 ns
     - +0.0555 ns
   * - 120.24 MHz, shift
     - +1.5315 ns
     - +1.3377 ns
     - +0.0555 ns

Hold at the slow corner is +0.0623 ns, and +0.0036 ns with the fill.
160.32 MHz setup fell from r40's +0.1488 ns to +0.0410 ns. Its worst
paths are lane 1's SRAM read and the 17-bit owed adder of the readers
(``current`` to ``owed[11]``, -0.0929 ns with the fill before the guard
took its nets).

The own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - r40
     - r41
   * - Starting utilization
     - 52.57%
     - 52.69%
   * - clk_core insertion and skew
     - 3.023 ns, 0.710 ns (MISSED, limit 0.7)
     - 3.065 ns, 0.645 ns
   * - rx_clk insertion and skew
     - 3.489 ns (MISSED, limit 3.3), 0.552 ns
     - 2.947 ns, 0.510 ns
   * - Lane capture skew
     - 0.230 ns
     - 0.133 ns
   * - Full load, 160.32 MHz and 120.24 MHz
     - 25.907 mW, 19.797 mW
     - 25.807 mW, 19.681 mW
   * - Idle share, 160.32 MHz and 120.24 MHz
     - 10.5%, 12.0%
     - 10.1%, 11.5%
   * - Spares
     - 55 groups, 1.78%, farthest row site 196.4 um
     - 55 groups, 1.78%, farthest row site 196.4 um
   * - Scan
     - passes with the corrected trace
     - pass
   * - Routing layers, controllers, four-state reset
     - pass
     - pass
   * - Hand-off views
     - pass at both grades, worst difference -13.0 ps
     - pass at both grades, worst difference -13.0 ps

The clock check (``reports/check_clocks.rpt``)::

    domain          sinks   min_ns   max_ns  skew_ns insertion_ns  max_limit skew_limit  result
    clk_core         5939    2.718    3.363    0.645        3.065        3.5        0.7  ok
    rx_clk           1441    2.734    3.244    0.510        2.947        3.3        0.7  ok

``clk_core``'s skew still runs from lane 8's ``B_CLK``, which kept its
place (above), to a ``read_data`` register of lane 2 that the read stage
had moved later.

Sign-off
--------

``make signoff`` at 1b77e1f, with ``--record`` and ``-j 5`` a level, on
the pending file as committed (the two ``top_layer`` 'tool:' rows), from
``reports/signoff_kasos_efc.log`` and ``signoff_kasos_efc_160.log``::

    FAIL  rtl          4 of 6 items passed, 5280 s
            fail registers: 1324 of 7267 registers' next states differ from the RTL: u_event_builder.g_node[0].u_node.buffer[73], ...
            fail macros: 18 of 3080 macro inputs differ from the RTL: u_event_builder.g_lane[9].u_queue.u_ram.u_macro/B_MEN, ...
    SIGNOFF FAIL kasos_efc (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Level ``kasos_efc_160`` failed ``rtl`` the same way after 5,506 s, with
every other check reported passing when its run was stopped in
``mutants``, since the level had failed. The views at both grades
(worst difference -13.0 ps), the own checks, the ECO correlation and the
stage agreement passed. The self-tests were stopped before they ended,
to free the machine for the next run.

At level ``kasos_efc`` the check's folder shows the RTL read at 15:46,
the first proof of that reading at 16:31, and a second reading with
Yosys's optimisation at 16:46 to 16:48, an hour after the first. The
failing items come from that second reading, in which 207 registers of
the RTL found no partner. Run alone afterwards on the same files with
one job slot (``signoff run --only rtl -j 1``, own ``--out``), the check
reached the same first proof 4 minutes in and passed in 13 minutes::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 10 of 25277 compare points rest on 20000 random cycles

So the check's own slot count is not the cause, but its place in the
whole run is. In the run below, at one point every one of a level's
eight slots was held by a DRC deck, the LVS extraction or a gate-level
run while the check's threads stood idle, which points to the check
waiting for a slot for its steps. r40's failure, with four slots a level,
fits the same account.

Both levels were then run again side by side at 1b77e1f with eight
slots each (``signoff run signoff/LEVEL.toml -j 8 --record``, own
``--out``), on the same database and pending file, with nothing else
running but the CI run of commit 0be2f13 in its last half hour. While the
``rtl`` checks ran, the DRC, LVS and simulation processes were reniced
to 10, which changes no result::

    PASS  rtl          7 of 7 items passed, 3030 s
    PASS  drc          3 of 3 items passed, 5340 s
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 3207 s
    PASS  drc          3 of 3 items passed, 5229 s
    SIGNOFF OPEN kasos_efc_160 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Both levels end open on routing's ``top_layer`` item alone, under its
'tool:' row, and every other check passes. ``runs/signoff.csv`` holds
this run's figures.

The ``top_layer`` item fails on the 40 bond pads again, as its row says.
The port skew of ``scan_clk`` in shift is 1.197 ns against 1.2 ns at
the slow corner (``u_spi_port.acknowledge_synced_reg`` at 2.384 ns, mean
3.581 ns). ``make signoff`` now gives each level eight slots.

The pad table of ``doc/integration.rst`` was not measured on r41, and no
twin of r41 was built. CI (``.ci/run``) passed all 13 steps at commit
0be2f13 in 57 minutes.
