r48: the late list mend, signed off apart from the 'tool:' rows
===============================================================

r48 is ``THREADS=8 make signoff`` in an empty build folder at commit
c174958: r47's stage inputs (``runs/r47_wider_core.rst``) with three
changes for r47's misses:

* the rx_ao tree's groups keep to one side of the SRAM column's centre
  line (``build_cluster_tree`` takes a split line, and the clock stage
  gives the rx_ao tree the column's);
* the stage after the hold rounds (``flow/kasos_efc/final_electrical.tcl``)
  also sizes each driver whose extracted load is within 10% of its
  Liberty limit;
* the delay cell on the sck mux's ``scan_clk`` input is a
  ``sg13g2_dlygate4sd3_1`` in place of a ``sg13g2_dlygate4sd2_1``.

Synthesis, floorplan and placement give r47's figures (52.96% at the
start). It finished every stage, every own check passed, and both levels
ended ``SIGNOFF OPEN`` with 28 checks passed and only routing's
``top_layer`` open on its 'tool:' row, the pending file as committed:
the state in which r44 was signed off, which is not ``SIGNOFF PASS``. It
is the signed-off layout of the late list mend.

On the final database the north TopMetal2 ring ends at y = 2,143.72 um
and the north pad cells begin at y = 2,146.00 um, 2.28 um apart, in the
narrowest of the four core margins.

Clock stage
-----------

The rx_ao tree's top level is two groups, one each side of the column:
``rx_ao_tree_2_38`` at (371.0, 1270.1) um beside the gate's drive buffer
at (346.6, 1247.4) um, and ``rx_ao_tree_2_39`` at (1290.7, 1300.3) um
(r47: three, at x 721 to 957 um). The built tree's latest rx_clk sink is
3.161 ns (``gen_lane[0]``'s ``quiet_count[0]``), against 3.511 ns in r47
and 3.287 ns in r46, and balancing put 31 delay cells on rx_clk (50 in
r47), its sinks at 2.570 to 3.148 ns. The lane capture registers were at
2.564 to 3.036 ns in the built tree. The stage printed -0.0668 ns in func
(``spi_miso``, which later stages mend) and +0.0504 ns in capture, as
r47. After routing the own clock check read rx_clk at 2.750 to 3.287 ns
(2.989 ns of insertion; r47 3.384 ns); the electrical stage's balancing
put 3 delay cells on it and the first hold round's skew repair 1 (r47:
11 and 33).

Final timing
------------

::

    6_final func slow setup WNS 0.1328 ns TNS 0.0000 ns worst u_event_builder.g_lane[0].u_reader.current[0]_reg/Q -> u_event_builder.g_lane[0].u_reader.owed[15]_reg/D
    6_final func fast hold WNS 0.0540 ns TNS 0.0000 ns worst gen_lane[6].u_lane_receiver.lane_previous_reg/Q -> gen_lane[7].u_lane_receiver.lost_count[6]_reg/SCD
    6_final shift slow setup WNS 1.3291 ns TNS 0.0000 ns worst spi_miso_c2p_reg/Q -> spi_miso

The last electrical stage buffered three SRAM inputs (lanes 6, 7 and 8,
0.482 to 0.540 ns) and found no driver within 10% of its load limit.
The fill guard took 91 nets in its first round and the bound passed in
its second. Fill bound at 160.32 MHz: setup +0.1328 ns in func and
+0.1326 ns in capture (+0.0117 ns with the fill in both), shift +1.3291 ns (+1.2922 ns); hold
+0.0540 ns at the fast corner (+0.0494 ns with the fill), +0.0677 ns at
the slow corner (+0.0410 ns). At 120.24 MHz setup is +0.6931 ns
(+0.5596 ns).

Own checks
----------

* utilization: 52.96% at the start (57.45% on the final database,
  reported), pass;
* clocks at the slow corner: ``clk_core`` 3.073 ns insertion and
  0.646 ns skew, ``rx_clk`` 2.836 ns and 0.573 ns, ``clk_bc`` skew
  0.213 ns, ``sck`` 0.483 ns, the lane capture registers 0.123 ns; pass;
* power at typical on each grade's workload: 25.767 mW at 160.32 MHz and
  19.630 mW at 120.24 MHz, idle 9.9% and 11.2%; pass;
* views and models pass at both grades, the models' worst difference
  -13.0 ps (``scan_en``, shift, slow, setup) against 20 ps;
* spares, routing layers, scan shift, controllers, the four-state reset
  and the TopMetal2 check (3,264 polygons, 372 wider than 5 um, no item)
  pass.

``runs/excerpts/r48_checks.txt`` holds the utilization, clock and power
tables and sign-off's verdicts.

Sign-off
--------

signoff 1.6d, ``--record``, both levels side by side with ``-j 8``, the
pending file as committed, which holds only the two ``top_layer``
'tool:' rows; ``runs/r48_signoff.csv`` holds the figures of both reports
(``scripts/signoff_figures.py``). Both levels ended ``SIGNOFF OPEN``:
28 checks passed, and routing is open only on ``top_layer``, which
failed again on the same 40 bond-pad ports, so its 'tool:' rows stand
(``scripts/check_routing_layers.tcl`` stands in and passes). Electrical
passed 28 of 28 items, with no SRAM input slew or load over its limit,
and clocks 30 of 30: ``scan_clk``'s port skew in shift is 0.899 ns
against 1.2 ns (``u_spi_port.read_pending_reg`` at 2.612 ns, mean
3.511 ns). DRC, LVS, IR drop (2.500 mV, 0.208%, at 160.32 MHz; 1.896 mV
at 120.24 MHz), slack, corners, crossings, equiv, rtl (7 of 7 items, 2
of 25,463 compare points on 20,000 random cycles: ``count_parity[1]``
and ``count_parity[2]``), gatesim, coverage, bench (the cases
``lostclose`` and ``lostcount`` among them), mutants (the six survivors
of r45 to r47: 2, 17, 20, 30, 108 and 114), power and goals passed at
both levels. The ECO correlation and the stage agreement passed, the
self-tests of ``make signoff`` passed 53 of 53, and ``make signoff``
took 3 h 18 min from the synthesis.
