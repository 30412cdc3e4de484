r32: groundwork of the 160.32 MHz grade
========================================

Run r32 is the groundwork of release 3.0 on main after release 2.2's
function became the tree's own (commit 422f514): the benches at the grade,
the controller check at both periods, and a timing trial of the grade
through the clock stage with no RTL change. Every figure below was read
on this machine on 2026-12-23 with the commands given.

Function in the tree
--------------------

``eco/uplink_training.patch`` was applied to the tree, which then held
the files that ``make eco2-source`` built at 1c26460, and the registers
run took the three training cases. ``signoff run signoff/kasos_efc.toml
--only lock,design,bench`` then passed with the two limits files locked
(``PASS lock 2 of 2``, ``PASS bench 19 of 19``, ``queue_latency_cycles``
10, ``frame_cycles`` 64). Played at 6.2375 ns with those cases (a copy
of ``tests/cases`` as ``tests/cases_160``, not committed), nine of the
twelve runs passed and three failed as the plan expected::

    fail run/test=latency: latency: no rx edge 15 core cycles (phase 0) before a frame close
    fail run/test=idle,wakeup,wakecycle: wake-up trial at clk_bc edge 1873 (clock stopped): lead 76 core cycles, least 28
    fail run/test=errors,status,clearidle,clearwrite: event 0x03: missing 1, expected 0

Benches at the grade
--------------------

The latency trial and the wake-up sweep now pool their passes (the
specification, Verification, says how), the model takes the core period
of its design file, and ``tests/cases_160`` holds the 24 cases written
for 6.2375 ns and played by ``design_160.json``.

At 8.3167 ns the twelve runs of ``design.json`` were played before the
change (commit 61a188c) and after it (commit c83da0c), and their logs
compared line by line. The ``BENCH``, ``FIGURE`` and ``RESULT`` lines are
the same in all twelve runs (16 lines; ``FIGURE queue_latency_cycles 10``,
``FIGURE frame_cycles 64.000``, ``FIGURE workload_from_ns 43108``,
``FIGURE workload_to_ns 155792`` and twelve ``BENCH PASS``). Compared
whole, eleven logs are equal and the latency log differs only in where
the ten lines ``lane N queue latency`` stand: they now come together
after the last pass, with the same values (10 cycles on every lane but
lane 8, 8 cycles).

Each changed check was seen to fail at each grid, on copies of the RTL
with a deliberate fault, as four new self-tests of ``scripts/selftest.sh``
now repeat. Three more core cycles on the write pointer's way to the
reader raise the latency to 13 cycles (one more gives 11, which the limit
of 12 lets pass), and a ``core_data`` enable that rises one cycle late on
a wake adds one cycle of wake-up cost::

    bench_latency      8.3167 ns  BENCH FAIL 494407000: queue latency 13 core cycles, over 12
    bench_latency_160  6.2375 ns  BENCH FAIL 649850000: queue latency 13 core cycles, over 12
    bench_wake_cost      8.3167 ns  BENCH FAIL 366739000: wake-up cost in core cycles is 2 (least lead 28 stopped, 26 running), expected 1
    bench_wake_cost_160  6.2375 ns  BENCH FAIL 449453000: wake-up cost in core cycles is 2 (least lead 29 stopped, 27 running), expected 1

Two more self-tests play the grade's latency and wake-up cases in one
pass each, on the RTL as it is, and fail because one pass cannot resolve
them::

    bench_latency_one_pass  BENCH FAIL 160850000: latency: lane 0 phase 0 is not resolved, a miss 8 and a make 10 core cycles ahead
    bench_wake_one_pass     BENCH FAIL 110453000: wake-up sweep with the clock stopped has 16 trials, not 64

Level ``kasos_efc_160`` passed lock, design and bench with all twelve
runs at 6.2375 ns, and level ``kasos_efc`` lock, design, bench, coverage
and mutants. ``scripts/gen_cases.sh`` reads both folders equal to the
model's output, and fails on a changed record in either.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 8.3167 ns (``design.json``)
     - 6.2375 ns (``design_160.json``)
   * - Frame period
     - 64.000 core cycles
     - 64.000 core cycles
   * - Queue latency, worst lane
     - 10 core cycles
     - 10 core cycles
   * - Least lead, clock stopped and running
     - 27 and 26 core cycles
     - 28 and 27 core cycles
   * - Wake-up cost
     - 1 core cycle
     - 1 core cycle
   * - Event frames in the workload window
     - 95.4% of the slots
     - 94.5% of the slots
   * - Bench, twelve runs (wall, ``-j 8``)
     - 20 s (14 s before the change)
     - 19 s
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.5%, 98.9%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The counted-error steps of ``wakeup``, 340 core cycles apart at the
grade, first met only every fourth offset of the frame slot (16 by the
late fragment's first ``rx_clk`` edge, 32 by the cycle of its late count;
62 and 58 over all three runs that play the case). The grade's case now
delays the late fragment by one more ``rx_clk`` cycle in every other run
of 16 steps, and the run of ``wakecycle`` plays ``wakeup`` a second time
with ``rx_clk`` starting at 11.8 ns, so that each pass meets 32 offsets
and the two meet all 64 by either count, as a script on the model showed
(not committed; the bench checks each pass event by event and counts no
offsets). ``tests/cases`` stayed byte for byte the same, and both levels'
benches passed again (19 of 19).

The grade's workload fills 94.5% of its frame slots, not the planned
96%, since the strip chips' answer latency and packet length are fixed in
nanoseconds and so take more core cycles at the grade. Its triggers come
29.06 ``clk_bc`` cycles apart on average.

Controller testbench
--------------------

``tb/clock_controller_tb.sv`` takes controller A's period as
``+core_period_ns``, and ``scripts/check_controllers.sh`` runs six seeds
at 8.3167 and at 6.2375 ns. At 8.3167 ns its twelve ``RESULT`` lines and
its 29-line table are those of commit 61a188c. At 6.2375 ns controller A
gives two pulses in every one of 300 captures, none in shift, a
narrowest pulse of 3.118 ns against a half period of 3.119 ns (the edges
lie on the 1 ps grid, and the check allows 2 ps) and all 32 phase bins.
The check's two self-tests fail at each period alone (``core period
6.2375 ns: FAIL`` and ``A shift to capture, high 0.004/20.000
3.119/20.000 FAIL``). Neither had run since commit 39f5403, because the
apostrophe in ``1'b0`` ended the single quotes of its sed script, and the
four-state self-test, whose sed held ``6'd0``, had failed on an empty RTL
folder instead of on its fault. All three are mended and fail on their
faults.

Mutant 93
---------

``signoff run signoff/kasos_efc.toml --only mutants -j 4`` at commit
61a188c caught 26 of 30 and 17 of 20 in control. Of the three control
survivors, one is new since release 2.1, ``93,control,survived,,
rtl/lane_receiver.sv:123: gen_lane[4].u_lane_receiver.dropped is never
reset``. Its proof ended
with "Reached limit on the number of timeframes (8)". The specification
(Verification) gives why it cannot change a port. These runs showed it:

* the lane receiver against its mutant in SymbiYosys, both clocks, the
  reset, ``lane_in``, the offset and the free words left free: "successful
  proof by k-induction" in 11 s; with ``dropped`` stuck at 0 instead it
  fails at step 1;
* the twelve runs of ``design.json`` on a copy of the RTL with the mutant
  in lane 4 alone, from zeros and from all ones: 24 of 24 pass, and on a
  top with both copies side by side the 14 outputs compared every 250 ps
  never differ (with ``dropped`` stuck at 0 they differ in ``overload`` and
  ``fullqueue,clearread``);
* sign-off's own mutant binary with and without ``+signoff_mutant=93``:
  120 pairs of runs (zeros, ones, seeds 1 to 8) give the same output;
* a directed case that fills lane 4's queue, drops a 15-cluster fragment
  and asserts ``rst_n`` among its clusters, then drops another and sets
  ``LANE_RESET`` bit 4 among its clusters: the mutant carries
  ``dropped`` = 1 through both resets and the next header clears it
  (``header bit 8, dropped 1 -> 0``), with the same outputs. The case is
  not committed, since it catches nothing, and the model treats a lane
  reset after a header as ambiguous, so it was written from a copy of the
  model with that scenario allowed.

Timing trial
------------

The trial built the tree with the grade's constraints, ``THREADS=4 make
cts GRADE=160`` into ``build/kasos_efc_160``, and the same commit with
the 120.24 MHz constraints, ``THREADS=4 make cts``, side by side.
Synthesis gives the same netlist at both grades (``1_synth.v`` equal byte
for byte, 30,945 cells and 7,019 flops), since its mapping script does not
read the period, so the grades part at timing-driven placement. The grade's
clock stage ends with 40,228 standard cells and 768,732 um2 against 39,994
and 765,699 um2 at 120.24 MHz. Its tree report (slow corner, wires
estimated from placement)::

    group                 sinks  earliest    latest    skew  latest sink
    clk_core               5490     3.038     3.565   0.527  trigger_count[5]_reg/CLK
    rx_clk                 1441     2.723     3.276   0.553  gen_lane[8].u_lane_receiver.quiet_count[3]_reg/CLK
    rx_clk lane capture      10     2.768     3.132   0.364  gen_lane[8].u_lane_receiver.lane_capture_reg/CLK
    up_clk                   16     5.110     5.317   0.207  u_reset_up.released_reg/CLK

``make timing-classes GRADE=160`` then timed the placement stage with
ideal clocks and the clock stage with propagated clocks, one mode and
corner a session as sign-off times them, and sorted every endpoint into
the classes below by its worst path (``scripts/timing_classes.tcl``). The
stage's own summary lines load both corners in one session and read the
uplink wrongly (func -2.05 ns at ``up_data[7]``): with both loaded, the
divided clock's latency mixes the corners, so those lines are not used
here. With one corner loaded, setup at slow fails on 1 endpoint at
placement and on 2 in func and 6 in capture at the clock stage; hold at
fast fails on 1 in func and 8 in capture, none in shift. Shift setup is
+1.061 ns at the clock stage.

.. list-table:: Failing endpoints and worst slack by class (ns); setup at slow, hold at fast
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - Placement func
     - Placement capture
     - Clock stage func
     - Clock stage capture
     - Hold func
     - Hold capture
   * - ``gate_enable``
     - 0 / +0.872
     - 0 / +0.872
     - 0 / +0.803
     - 0 / +0.803
     - 0 / +0.115
     - 0 / +0.115
   * - ``merge_node``
     - 0 / +0.487
     - 0 / +0.487
     - 0 / +0.821
     - 0 / +0.821
     - 0 / +0.052
     - 0 / +0.052
   * - ``register_read``
     - 0 / +1.045
     - 0 / +1.045
     - 0 / +0.873
     - 0 / +0.873
     - 0 / +0.102
     - 0 / +0.102
   * - ``reset_recovery``
     - 0 / +1.168
     - 0 / +0.751
     - 0 / +1.501
     - 0 / +1.372
     - 0 / +0.178
     - -
   * - ``sram_issue``
     - 0 / +1.262
     - 0 / +1.262
     - 0 / +1.266
     - 0 / +1.266
     - 0 / +0.051
     - 0 / +0.051
   * - ``sram_read_0``
     - 0 / +0.183
     - 0 / +0.183
     - 0 / +0.073
     - 0 / +0.073
     - 0 / +1.686
     - 0 / +1.686
   * - ``sram_read_1``
     - 0 / +0.182
     - 0 / +0.182
     - 0 / +0.045
     - 0 / +0.045
     - 0 / +1.686
     - 0 / +1.686
   * - ``sram_read_2``
     - 0 / +0.183
     - 0 / +0.183
     - 0 / +0.138
     - 0 / +0.138
     - 0 / +1.746
     - 0 / +1.746
   * - ``sram_read_3``
     - 0 / +0.182
     - 0 / +0.182
     - 0 / +0.137
     - 0 / +0.137
     - 0 / +1.746
     - 0 / +1.746
   * - ``sram_read_4``
     - 0 / +0.182
     - 0 / +0.182
     - 0 / +0.088
     - 0 / +0.088
     - 0 / +1.678
     - 0 / +1.678
   * - ``sram_read_5``
     - 0 / +0.183
     - 0 / +0.183
     - 1 / -0.099
     - 1 / -0.099
     - 0 / +1.610
     - 0 / +1.610
   * - ``sram_read_6``
     - 0 / +0.182
     - 0 / +0.182
     - 0 / +0.185
     - 0 / +0.185
     - 0 / +1.601
     - 0 / +1.601
   * - ``sram_read_7``
     - 0 / +0.183
     - 0 / +0.183
     - 0 / +0.211
     - 0 / +0.211
     - 0 / +1.623
     - 0 / +1.623
   * - ``sram_read_8``
     - 0 / +0.181
     - 0 / +0.181
     - 0 / +0.198
     - 0 / +0.198
     - 0 / +1.587
     - 0 / +1.587
   * - ``sram_read_9``
     - 0 / +0.181
     - 0 / +0.181
     - 0 / +0.212
     - 0 / +0.212
     - 0 / +1.583
     - 0 / +1.583
   * - ``tag_compare``
     - 0 / +0.314
     - 0 / +0.314
     - 0 / +0.821
     - 0 / +0.821
     - 0 / +0.051
     - 0 / +0.051
   * - ``uplink_port_0``
     - 0 / +0.127
     - 0 / +1.577
     - 0 / +2.888
     - 0 / +4.337
     - 0 / +0.898
     - 1 / -0.102
   * - ``uplink_port_1``
     - 0 / +0.124
     - 0 / +1.573
     - 0 / +2.883
     - 0 / +4.332
     - 0 / +0.898
     - 1 / -0.102
   * - ``uplink_port_2``
     - 0 / +0.129
     - 0 / +1.579
     - 0 / +2.877
     - 0 / +4.327
     - 0 / +0.887
     - 1 / -0.113
   * - ``uplink_port_3``
     - 0 / +0.124
     - 0 / +1.573
     - 0 / +2.872
     - 0 / +4.322
     - 0 / +0.888
     - 1 / -0.112
   * - ``uplink_port_4``
     - 0 / +0.122
     - 0 / +1.572
     - 0 / +2.891
     - 0 / +4.340
     - 0 / +0.890
     - 1 / -0.110
   * - ``uplink_port_5``
     - 0 / +0.130
     - 0 / +1.579
     - 0 / +2.899
     - 0 / +4.348
     - 0 / +0.889
     - 1 / -0.111
   * - ``uplink_port_6``
     - 0 / +0.126
     - 0 / +1.575
     - 0 / +2.904
     - 0 / +4.354
     - 0 / +0.884
     - 1 / -0.116
   * - ``uplink_port_7``
     - 1 / -0.061
     - 0 / +1.389
     - 0 / +2.718
     - 0 / +4.167
     - 0 / +0.918
     - 1 / -0.082
   * - ``uplink_register_0``
     - 0 / +2.129
     - 0 / +0.511
     - 0 / +2.933
     - 0 / +0.405
     - 0 / +0.041
     - 0 / +0.856
   * - ``uplink_register_1``
     - 0 / +1.796
     - 0 / +0.249
     - 0 / +1.830
     - 1 / -0.707
     - 1 / -0.013
     - 0 / +0.957
   * - ``uplink_register_2``
     - 0 / +1.513
     - 0 / +0.887
     - 0 / +1.724
     - 1 / -0.506
     - 0 / +0.134
     - 0 / +0.959
   * - ``uplink_register_3``
     - 0 / +1.625
     - 0 / +0.891
     - 0 / +3.388
     - 0 / +1.029
     - 0 / +0.107
     - 0 / +1.077
   * - ``uplink_register_4``
     - 0 / +1.280
     - 0 / +0.479
     - 0 / +2.306
     - 1 / -0.774
     - 0 / +0.081
     - 0 / +1.027
   * - ``uplink_register_5``
     - 0 / +1.249
     - 0 / +0.489
     - 0 / +1.665
     - 1 / -0.904
     - 0 / +0.224
     - 0 / +1.053
   * - ``uplink_register_6``
     - 0 / +1.922
     - 0 / +0.796
     - 0 / +1.967
     - 1 / -0.808
     - 0 / +0.146
     - 0 / +1.126
   * - ``uplink_register_7``
     - 0 / +2.789
     - 0 / +1.309
     - 0 / +3.280
     - 0 / +0.767
     - 0 / +0.195
     - 0 / +1.020
   * - ``other``
     - 0 / +0.252
     - 0 / +0.252
     - 1 / -0.100
     - 0 / +0.800
     - 0 / +0.050
     - 0 / +0.051

Shift hold is met in every class (worst +0.050 ns). A class with no
failing endpoint shows ``0 /`` and its worst slack. ``other`` holds every
endpoint outside the named classes; at the clock stage its one failing
endpoint in func is ``spi_miso`` (-0.100 ns), which does not depend on the
grade.

The figures at placement are not the grade's verdict. With ideal clocks
the SRAM reads show +0.18 ns on every lane, where the tree gives lane 5
-0.099 ns, and the capture uplink shows +0.25 to +1.31 ns, where the tree
gives -0.51 to -0.90 ns on five lanes (DR-37).

SRAM reads
~~~~~~~~~~

.. list-table:: SRAM reads at the clock stage, func at slow (ns); capture is within 6 ps
   :header-rows: 1
   :widths: 8 12 14 10 14 12 12

   * - Lane
     - B_CLK
     - B_DOUT, derated
     - Wire
     - Capture clock
     - Setup
     - Slack
   * - 0
     - 3.222
     - 5.563
     - 0.0003
     - 2.882
     - 0.317
     - +0.073
   * - 1
     - 3.222
     - 5.564
     - 0.0003
     - 2.859
     - 0.321
     - +0.045
   * - 2
     - 3.190
     - 5.563
     - 0.0002
     - 2.913
     - 0.315
     - +0.138
   * - 3
     - 3.190
     - 5.563
     - 0.0003
     - 2.913
     - 0.315
     - +0.137
   * - 4
     - 3.238
     - 5.562
     - 0.0003
     - 2.909
     - 0.313
     - +0.088
   * - 5
     - 3.183
     - 5.594
     - 0.0002
     - 2.692
     - 0.307
     - -0.099
   * - 6
     - 3.166
     - 5.593
     - 0.0003
     - 2.966
     - 0.315
     - +0.185
   * - 7
     - 3.139
     - 5.594
     - 0.0003
     - 2.966
     - 0.315
     - +0.211
   * - 8
     - 3.122
     - 5.593
     - 0.0003
     - 2.936
     - 0.316
     - +0.198
   * - 9
     - 3.136
     - 5.564
     - 0.0003
     - 2.936
     - 0.316
     - +0.212

Each lane's worst read is one bit of ``B_DOUT`` straight into its
``read_data`` register in the channel band, with 0.3 ps of wire.
``B_DOUT`` takes 5.56 to 5.59 ns with the 5% late derate, the scan flop's
setup 0.31 to 0.32 ns and the uncertainty 0.187 ns, which leaves 0.15 ns
of the 6.2375 ns period before skew, as DR-36 expected. The tree clocks
every band's capture registers 0.17 to 0.49 ns before their ``B_CLK``
(lane 5: ``B_CLK`` at 3.183 ns, its registers at 2.692 ns), and the
pessimism removed on the common part of the two branches gives back
0.237 ns. The lanes come in the order of that lead: lane 5's
registers lead by 0.491 ns, lanes 1, 0 and 4 by 0.33 to 0.36 ns. The plan's design clocks ``B_CLK`` ahead of
its capture leaves. With ``B_CLK`` 0.2 ns before its registers instead of
0.17 to 0.49 ns after, each lane gains 0.37 to 0.69 ns, lane 5 from
-0.099 to about +0.59 ns. The read issue into ``B_ADDR``, ``B_MEN`` and
``B_REN``, which ``B_CLK`` captures, has +1.27 ns at the clock stage and
would keep about +0.6 ns after such a move; the read's hold at fast has
+1.58 ns and more.

Uplink
~~~~~~

.. list-table:: up_data lanes at the clock stage, setup at slow (ns)
   :header-rows: 1
   :widths: 7 12 11 11 12 11 11 11

   * - Lane
     - up_clk at the register, func
     - From up_clk, func
     - From clk_core, func
     - up_clk at the register, capture
     - From up_clk, capture
     - From clk_core, capture
     - Port, func
   * - 0
     - 4.707
     - +6.455
     - +2.933
     - 2.302
     - +0.405
     - +0.716
     - +2.888
   * - 1
     - 4.707
     - +5.344
     - +1.830
     - 2.302
     - -0.707
     - -0.387
     - +2.883
   * - 2
     - 4.717
     - +5.545
     - +1.724
     - 2.312
     - -0.506
     - -0.493
     - +2.877
   * - 3
     - 4.716
     - +7.185
     - +3.388
     - 2.312
     - +1.134
     - +1.029
     - +2.872
   * - 4
     - 4.698
     - +5.277
     - +2.306
     - 2.294
     - -0.774
     - +0.089
     - +2.891
   * - 5
     - 4.698
     - +5.147
     - +1.665
     - 2.294
     - -0.904
     - -0.552
     - +2.899
   * - 6
     - 4.689
     - +5.242
     - +1.967
     - 2.285
     - -0.808
     - -0.250
     - +2.904
   * - 7
     - 4.689
     - +6.817
     - +3.280
     - 2.285
     - +0.767
     - +1.058
     - +2.718

Every failing endpoint in capture is an output register's input. In func
``up_clk`` reaches the output registers at 4.69 to 4.72 ns and in capture
at 2.28 to 2.31 ns, 2.4 ns earlier, because the test-mode input of the
``up_clk`` mux bypasses the divider (DR-35). The crossing from the frame
register (``clk_core``, 3.36 ns at its registers) therefore needs hold
delay in func, and the clock stage's hold repair put three to five delay
cells, 1.5 to 3.1 ns at slow, on the part of each lane's path that the
frame bits share with the bit counter, just ahead of ``D``. In capture
both kinds of path then fail: from the bit counter (``up_clk`` to
``up_clk``, -0.51 to -0.90 ns on lanes 1, 2, 4, 5 and 6) and from the
frame register (-0.25 to -0.55 ns on lanes 1, 2, 5 and 6).

The plan's design gives ``up_clk`` the same latency in both modes. That
moves the capture edge 2.4 ns later in capture, so the paths from the
frame register gain about 2.4 ns (lane 5 from -0.552 to about +1.85 ns).
The paths from the bit counter gain nothing, because their launch moves
with their capture, and they keep -0.51 to -0.90 ns. They carry the hold
delay only because it sits on the shared part of the path: on lane 5 it
is 3.127 ns of the path, so without it that lane would have about
+2.2 ns. The closure must therefore also take the hold delay off the bit
counter's path, for example by clocking the frame register and the output
registers alike in func, so that the crossing needs no hold delay, or by
placing the delay on the frame side of the multiplexers. Release 2.1's
sign-off shows the same split at 8.3167 ns: six of the eight lanes' worst
capture paths start at the bit counter. The ports are not at risk: func
+2.72 to +2.90 ns against ``up_clk_out``, capture +4.17 ns and more.

Other classes
~~~~~~~~~~~~~

The clock stage's repair lifted every other class of ``clk_core`` to its
capture margin of 0.8 ns: the clock-gate enables from +0.872 ns at
placement to +0.803 ns with their 0.4 to 0.5 ns lead now counted
(``enable_gate_178``, from lane 1's write-pointer synchronizer), the merge
nodes from +0.487 to +0.821 ns (node 5's ``out_valid`` into its buffer
entry), the tag compare from +0.314 to +0.821 ns (lane 8's queue word into
``checked_match``) and the register file's read multiplexer to +0.873 ns
(``held_address`` into ``read_data[14]``). Reset recovery has +1.501 ns in
func (``u_reset_core`` into ``lane_reset[0]``) and +1.372 ns in capture
(``rst_n`` directly). The plan's statement that release 2.1's worst func
path is the recovery of lane 0's ``read_data[2]`` at +0.712 ns mixes two
lines of sign-off's table: that recovery has +3.214 ns, and +0.712 ns is
``spi_miso`` (run r29, ``timing/func/slow_1p08V_125C/sta.tsv``). Judged
by release 2.1 alone, recovery would be no binding class at the grade.
Run r33, the first full build of the tree, found the same nets 1.4 ns
slower (+0.812 ns in capture, +1.802 ns in func at 8.3167 ns), which is
about -1.3 and -0.2 ns at the grade, so the planned reset tree is needed
after all (``runs/r33_main_signoff.rst``).

Hold at fast fails only on the uplink: ``up_data[1]``'s input from
``frame_load`` in func (-0.013 ns) and all eight ports in capture (-0.08 to
-0.12 ns against ``up_clk_out`` with the zero capture budget). The 120.24
MHz build fails the same ports at the same stage (-0.03 to -0.14 ns on
six lanes) and release 2.1 met them after its ECO rounds, so they are not
a class of the grade.

Estimate at sign-off
~~~~~~~~~~~~~~~~~~~~

Release 2.1's databases (the 35 stage digests of r29, rebuilt by r31) were
timed by the same script at their clock stage and compared with r29's
sign-off tables. Adding each class's change from the clock stage to
sign-off in release 2.1 to the trial's clock-stage slack gives an
estimate for the grade at sign-off. It assumes that routing, the ECO
rounds and extraction move each class as they moved it at 8.3167 ns, and
leaves out the metal fill.

.. list-table:: Estimate at sign-off, slow corner (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Release 2.1, clock stage to sign-off, capture
     - Trial, clock stage, capture
     - Estimate, func
     - Estimate, capture
   * - ``gate_enable``
     - -0.076
     - +0.803
     - +0.727
     - +0.727
   * - ``merge_node``
     - +0.283
     - +0.821
     - +1.104
     - +1.104
   * - ``register_read``
     - -0.015
     - +0.873
     - +0.858
     - +0.858
   * - ``reset_recovery``
     - -0.417
     - +1.372
     - +1.580
     - +0.955
   * - ``sram_issue``
     - +0.286
     - +1.266
     - +1.552
     - +1.552
   * - ``sram_read_0``
     - -0.004
     - +0.073
     - +0.070
     - +0.070
   * - ``sram_read_1``
     - +0.018
     - +0.045
     - +0.063
     - +0.063
   * - ``sram_read_2``
     - -0.018
     - +0.138
     - +0.120
     - +0.120
   * - ``sram_read_3``
     - -0.009
     - +0.137
     - +0.129
     - +0.129
   * - ``sram_read_4``
     - -0.045
     - +0.088
     - +0.044
     - +0.044
   * - ``sram_read_5``
     - -0.147
     - -0.099
     - -0.246
     - -0.246
   * - ``sram_read_6``
     - -0.187
     - +0.185
     - -0.002
     - -0.002
   * - ``sram_read_7``
     - -0.201
     - +0.211
     - +0.011
     - +0.011
   * - ``sram_read_8``
     - -0.086
     - +0.198
     - +0.112
     - +0.112
   * - ``sram_read_9``
     - -0.086
     - +0.212
     - +0.127
     - +0.127
   * - ``tag_compare``
     - +0.464
     - +0.821
     - +1.285
     - +1.285
   * - ``uplink_port_0``
     - +0.169
     - +4.337
     - +3.058
     - +4.506
   * - ``uplink_port_1``
     - -0.073
     - +4.332
     - +2.810
     - +4.260
   * - ``uplink_port_2``
     - -0.109
     - +4.327
     - +2.768
     - +4.217
   * - ``uplink_port_3``
     - -0.239
     - +4.322
     - +2.633
     - +4.082
   * - ``uplink_port_4``
     - -0.419
     - +4.340
     - +2.473
     - +3.922
   * - ``uplink_port_5``
     - -0.564
     - +4.348
     - +2.334
     - +3.784
   * - ``uplink_port_6``
     - -0.553
     - +4.354
     - +2.351
     - +3.801
   * - ``uplink_port_7``
     - -0.444
     - +4.167
     - +2.273
     - +3.723
   * - ``uplink_register_0``
     - +0.038
     - +0.405
     - +3.006
     - +0.442
   * - ``uplink_register_1``
     - +0.070
     - -0.707
     - +1.700
     - -0.636
   * - ``uplink_register_2``
     - -0.715
     - -0.506
     - +0.994
     - -1.221
   * - ``uplink_register_3``
     - -1.535
     - +1.029
     - +2.431
     - -0.506
   * - ``uplink_register_4``
     - -0.959
     - -0.774
     - +2.093
     - -1.733
   * - ``uplink_register_5``
     - -0.856
     - -0.904
     - +1.224
     - -1.760
   * - ``uplink_register_6``
     - -1.431
     - -0.808
     - +1.138
     - -2.239
   * - ``uplink_register_7``
     - +0.050
     - +0.767
     - +3.391
     - +0.817
   * - ``other``
     - +0.187
     - +0.800
     - +0.410
     - +0.987

The estimate puts the grade's closure on two classes, and r33 adds the
reset recovery of the ``clk_core`` registers as a third (above). Release 2.1's
capture uplink lost a further 0.7 to 1.5 ns on five lanes after the clock
stage, when its hold rounds added delay on the shared part, which gives
the grade -0.5 to -2.2 ns on six lanes. The SRAM reads keep the clock
stage's figures within 0.2 ns, which gives -0.25 ns on lane 5 and less
than +0.13 ns on every other lane, so the fill bound decides them. Every
other class keeps +0.7 ns or more, but for ``spi_miso`` in ``other``
(+0.41 ns), which does not depend on the grade.

What failed or went unchecked
-----------------------------

* The RTL bench from random register starts (``+verilator+rand+reset+2``)
  fails in 83 of 96 runs with no mutant, in the same way as with mutant 93
  (seed 2: ``ID`` reads 0x5f00 after the chip reset). The cause is taken to
  be that a register whose asynchronous reset is already low at time zero
  and whose clock is gated during the reset sees no reset edge in the
  simulator; it was not confirmed, and making ``rst_n`` fall after time
  zero in a scratch copy of the bench mended the ``ID`` read but not the
  queue fills. Sign-off's gate-level runs from random starts pass (24 items
  in r31), and its RTL mutant runs start from all ones.
* The grade's workload fills 94.5% of its frame slots, not the planned
  96%.
* At 6.2375 ns controller A's narrowest pulse, 3.118 ns, passes its
  half-period limit of 3.119 ns only by the 2 ps that the check allows for
  the 1 ps grid.
* The latency fault of the self-tests adds three core cycles, since one
  more cycle gives 11 cycles, which the limit of 12 passes.
* The offsets that the ``wakeup`` steps meet are counted by a script on
  the model, not by the bench.
* Coverage and mutants at 6.2375 ns were run once by hand (``signoff run
  signoff/kasos_efc_160.toml --only coverage,mutants``, with the same
  seven survivors as at 8.3167 ns, mutant 93 among them); CI runs them at 8.3167 ns only, and lock, design and bench
  at 6.2375 ns.
* The trial ends at the clock stage, as planned: no global or detailed
  routing, no extraction, no ECO round and no fill bound at the grade.
  The estimate above rests on release 2.1's behaviour after the clock
  stage, not on a run of the grade.
* Timing at the clock stage uses wires estimated from placement.
* The flow's own stage reports (``flow/lib/timing.tcl``, the summary
  lines of ``make place`` and ``make cts``) still load both corners in
  one session, so their uplink figures mix the corners (func -2.05 ns at
  ``up_data[7]`` at the clock stage, where one corner gives +2.718 ns).
  They were not changed here; the grade's closure should judge by ``make
  timing-classes`` or split those sessions by corner.
* Power at the grade was not measured.
