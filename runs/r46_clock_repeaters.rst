r46: the late list mend with the builder's repeaters removed
=============================================================

r46 is ``THREADS=8 make signoff`` in an empty build folder at commit
5e1c455: r45's stage inputs (commit 8d65ab5's RTL, the late list mend)
with the clock stage also removing the wire repeaters that the tree
builder's net repair leaves on the nets it rebuilds
(``runs/r45_late_list.rst``). Synthesis, floorplan and placement give
r45's figures (53.14% at the start, -0.5641 ns at placement). It
finished every stage, the clock, power and sign-off clock misses of r45
are gone, and it is not signed off: sign-off fails the electrical check
at both levels on two SRAM input slews, and the own utilization check
fails as in r45.

Clock stage
-----------

The built tree's latest rx_clk sink is 3.287 ns (``gen_lane[9]``'s
``quiet_count[3]``), against 4.001 ns in r45, and the balancing put 28
delay cells on rx_clk (90 in r45), its sinks at 2.718 to 3.276 ns.
Lane 8's ``enable_gate_86`` hangs from ``rx_ao_tree_1_40`` beside it.
The stage printed +0.0529 ns in capture and -0.0329 ns in func on
``spi_miso``, as r45. Global routing had no overflow and detailed routing
no violation.

Final timing
------------

::

    6_final func slow setup WNS 0.0829 ns TNS 0.0000 ns worst u_event_builder.g_lane[1].u_reader.current[1]_reg/Q -> u_event_builder.g_lane[1].u_reader.owed[6]_reg/D
    6_final func fast hold WNS 0.0558 ns TNS 0.0000 ns worst gen_lane[9].u_lane_receiver.write_word[0]_reg/Q -> u_event_builder.g_lane[9].u_queue.u_ram.u_macro/A_DIN[0]

The fill guard took 246 nets in its first round and the bound passed in
its second. Fill bound: setup at the slow corner +0.0829 ns (+0.0065 ns
with the fill) at 160.32 MHz and +0.6969 ns (+0.7149 ns) at
120.24 MHz in func and capture, shift +1.6348 ns (+1.5036 ns); hold at
the fast corner +0.0558 ns (+0.0583 ns with the fill), at the slow corner
+0.0871 ns (+0.0486 ns).

Own checks
----------

* utilization: 53.14% at the start, FAIL, as r45;
* clocks at the slow corner: ``clk_core`` 3.083 ns insertion and 0.686 ns
  skew, ``rx_clk`` 2.961 ns and 0.565 ns, ``clk_bc`` skew 0.193 ns,
  ``sck`` 0.422 ns, the lane capture registers 0.205 ns; pass;
* power at typical on each grade's workload: 26.041 mW at 160.32 MHz and
  19.857 mW at 120.24 MHz, idle 10.1% and 11.5%; pass. The clock group
  at 120.24 MHz reads 8.952 mW against r45's 9.165 mW;
* spares, routing layers, scan shift, controllers, the four-state reset
  and the TopMetal2 check (3,256 polygons, 372 wider than 5 um, no item)
  pass.

Views pass at both grades, the models' worst difference -13.0 ps
(``spi_cs_n``, func, slow, hold) against 20 ps. The ECO correlation and
the stage agreement pass, and the self-tests of ``make signoff`` pass 53
of 53. ``make signoff`` took 3 h 5 min from the synthesis.
``runs/excerpts/r46_checks.txt`` holds the utilization, clock and power
tables and sign-off's failed items.

Sign-off
--------

signoff 1.6d, ``--record``, both levels side by side with ``-j 8``, the
pending file as committed; ``runs/r46_signoff.csv`` holds the figures of
both reports (``scripts/signoff_figures.py``). Both levels ended
``SIGNOFF FAIL`` with 27 checks passed, routing open on its ``top_layer``
'tool:' row and electrical failed, the same three items at each level::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_event_builder.g_lane[5].u_queue.u_ram.u_macro/A_ADDR[3] 0.6125 ns (at most 0.5952), u_event_builder.g_lane[6].u_queue.u_ram.u_macro/B_ADDR[0] 0.598 ns (at most 0.5952)

and the same in shift and capture. On the final database lane 5's
``A_ADDR[3]`` is driven by ``place17869``, a ``sg13g2_buf_2`` at (1200.0,
1341.9) um with four loads, and lane 6's ``B_ADDR[0]`` by ``hold24425``,
a hold delay cell (``sg13g2_dlygate4sd3_1``) at (1016.6, 1576.3) um. The
electrical stage sizes the drivers of SRAM inputs; which later stage left
these two drivers weak was not traced. Clocks, power, goals,
DRC, LVS, IR drop (2.612 mV, 0.218%, at 160.32 MHz; 1.980 mV at
120.24 MHz), slack, corners, crossings, equiv, gatesim, coverage, bench
and mutants passed at both levels, and the rtl check passed (7 of 7
items, 2 of 25,463 compare points on 20,000 random cycles). ``scan_clk``'s
port skew in shift is 1.194 ns against 1.2 ns. The mutants check lists
r45's six survivors, 108 among them.

The next layout of the mend needs the two SRAM input slews mended, by
an ECO on r46's routed database or by sizing SRAM-input drivers after
the hold rounds, and the utilization (``runs/r45_late_list.rst``).
