Runs
====

``runs.csv`` holds one row per run that decided something: the stage
reached, setup slack per mode at the slow corner (ideal clocks before the
clock tree), hold slack, global-route overflow, DRC count, placed
standard cells and scanned standard-cell area. The records below give the
cause and the fix of each. ``signoff.csv`` holds the figures of the last whole sign-off
run of each level, written from their ``report.json`` by
``scripts/signoff_figures.py``.

* ``r01_column_guard.rst``: the SRAM column does not fit a small core.
* ``r02_power_grid.rst``: Metal5 straps in the core grid.
* ``r03_first_placement.rst``: the first placement of the full RTL and the choice of ``EVENTS``.
* ``r04_timing_driven.rst``: timing-driven placement and shared tie cells.
* ``r05_events12.rst``: placement at ``EVENTS`` = 12.
* ``r06_latency.rst``: the queue latency run.
* ``r07_rtl_fixes.rst``: latency and timing fixes in the RTL, and the first clean-checkout CI run.
* ``r08_first_layout.rst``: the first pass through clock tree, routing and finish, with scan chains.
* ``r09_scan_at_placement.rst``: the chains stitched in the placement stage of the committed flow.
* ``r10_first_signoff.rst``: the first full sign-off run, with the older clock tree.
* ``r11_full_signoff.rst``: the frozen RTL with the copied enable gates and smaller clock buffers, through a full sign-off run.
* ``r12_eco_stage.rst``: the last ECO stage, GatPoly fill and the rx_clk root in the SRAM channel, through a full sign-off run.
* ``r12_idle_power.rst``: r12's idle and full-load power by clock branch and unit, the baseline for the change of the idle clocks.
* ``r13_hold_rounds_stopped.rst``: the flow with the post-stage hold rounds on the frozen RTL, stopped in the ECO rounds when the RTL changed.
* ``r14_idle_design.rst``: the second idle-power design through sign-off.
* ``r15_electrical_clock_fixes.rst``: the electrical, scan-order, clock and fill fixes through sign-off.
* ``r16_closure.rst``: the fixed die, leaf buffers beside spread clock sinks and the reworked last ECO stage through sign-off.
* ``r18_last_eco_stage.rst``: r16's ECO database through the reworked last ECO stage.
* ``r19_last_eco_fixes.rst``: one sck delay cell, far-leaf buffers past dummy loads and a 25% electrical margin, on r16's database.
* ``r20_clean_run.rst``: the first ``make signoff`` from an empty build folder at one commit.
* ``r21_release.rst``: release 1.0, the same run with every own check in it.
* ``r22_release_1_1.rst``: release 1.1, ECO 1 on release 1.0's database, with release 1.0 rebuilt, both signed off in one ``make signoff``, and the ECO's development on a copy of r21's folder.
* ``r23_clock_plan.rst``: the breakdown of release 1.1's clock power and the clock-stage builds that chose release 2.0's tree.
* ``r25_tree_first_signoff.rst``: the power tree of r23 through ``make signoff``, with a second build in another environment; rx_clk skew and fast-corner hold missed their targets.
* ``r26_release_2_0.rst``: release 2.0, the power tree with the rx_clk changes, through ``make signoff`` from an empty build folder.
* ``r27_hold_margin.rst``: release 2.0's flow with a 50 ps hold margin by hand, the reference for the correlation of the rounds with sign-off and the first fill bound.
* ``r28_spares_first_signoff.rst``: the spare groups, the ECO rounds at sign-off's RC and the new views through ``make signoff``, and the faults it showed.
* ``r29_release_2_1.rst``: release 2.1, through ``make signoff`` from an empty build folder, with its twin r29b.
* ``r30_release_2_2_attempt.rst``: release 2.1 rebuilt, and the release 2.2 change stopped at its room gate.
* ``r31_release_2_2.rst``: release 2.2, the training pattern in metal alone on release 2.1's database, through ``make signoff`` from an empty build folder.
* ``r32_grade_160_groundwork.rst``: release 2.2's function in the tree, the benches and the controller check at the 160.32 MHz grade, and the grade's timing trial through the clock stage by class.
* ``r33_main_signoff.rst``: ``make signoff`` on main with the training pattern in the tree, the fill bound it missed, the view check fault of the grade setting, and the reset recovery it shows for the grade.
* ``r34_grade_160_clock_stage.rst``: the grade's closure at the clock stage, serializer on ``clk_core``, the SRAM read skew step and the reset trees, with trial H through routing and its fill bound.
* ``r35_grade_160_first_build.rst``: the first full build at the grade from an empty build folder, stopped by an antenna repair on a reset tree net, a hold miss before the fill guard and a name clash of the reset tree, with the power and view checks on r34's helper database.
* ``r36_release_3_0.rst``: release 3.0 through ``make signoff`` from an empty build folder, with its twin r36b.
* ``r38_repair.rst``: the repair of release 3.0 (five defects, ``scan_en`` timed), r37 stopped in routing for a bound, r38 through the finish stage's fill guard, where 160.32 MHz setup missed by 0.077 ns, and sign-off by hand on its final database.
* ``r39_repair_layout.rst``: the repair laid out again, on a 1,785.6 um core in the same die, with the overflow runs and owed counts clock-gated, no balancing cell ahead of ``B_CLK``, a read stage after the electrical repair and an sck drive stage before finishing; every target met but the hand-off views on ``scan_en``, and sign-off failing only on pending rows that the run no longer needs.
* ``r40_repair_layout.rst``: the repair with 16-bit overflow runs and owed counts and the mended rule order, on a 1,793.16 um core, with the ECO rounds' setup repair freed of a tool crash and the scan trace corrected for a lockup latch behind a falling-edge flop; setup, hold, power, views and utilization met, three clock targets missed.
* ``r41_repair_layout.rst``: the repair with 17-bit overflow runs and the out-of-step flag, the always-on lane registers placed beside their capture registers, ``B_CLK`` buffers after routing and the fill kept off every layer over the output pad nets; every target met, and sign-off open only on the ``top_layer`` 'tool:' row at both levels once each level had eight job slots, after the rtl check failed with five.
* ``r43_lost_packets.rst``: the lost-packet mend laid out, with r42, whose ECO setup repair stopped on RSZ-0074 and left 160.32 MHz setup at -0.10 ns; the repair without rebuffering after such a stop, setup in the electrical stage's slow round, the split of enable nets over fanout 8, and the sign-off of r43.
* ``r44_topmetal2_ring.rst``: the core ring's TopMetal2 rings narrowed to 4.8 um for the kit's rule TM2.bR, the own check that draws the rule, and the sign-off of r44.
* ``r45_late_list.rst``: the late list mend laid out, with r45a, its first placement, and r45b, a trial of the always-on span; r45 finished every stage and is not signed off (utilization 53.14%, lane 8's always-on gate fed over about 1,000 um of rx_clk tree, power at 120.24 MHz over its goal). ``r45_signoff.csv`` holds the figures of its two sign-off reports, printed by ``scripts/signoff_figures.py`` as ``signoff.csv`` is.
* ``r46_clock_repeaters.rst``: the late list mend again, with the tree builder's wire repeaters removed at the clock stage; clocks and power met, not signed off (two SRAM input slews at sign-off, utilization 53.14%). ``r46_signoff.csv`` holds the figures of its two sign-off reports.
* ``r47_wider_core.rst``: the late list mend on a core 2.4 um wider inside narrower core rings (52.96% at the start), with an SRAM input stage after the hold rounds; not signed off (rx_clk insertion 3.565 ns, scan_clk port skew 1.3477 ns and one scan-enable load of 317.2 fF at sign-off). ``r47_signoff.csv`` holds the figures of its two sign-off reports.
* ``r48_signoff.rst``: the late list mend with the rx_ao tree split at the SRAM column, the last electrical stage sizing drivers on extracted load and a stronger scan delay on the sck mux; signed off at both levels apart from the two ``top_layer`` 'tool:' rows. ``r48_signoff.csv`` holds the figures of its two sign-off reports, as ``signoff.csv`` does.
