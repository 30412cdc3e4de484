r44: the core ring under the kit's rule TM2.bR
==============================================

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than
50.0 um. r43's core ring had its TopMetal2 rings, along the north and
south sides of the core, 5.5 um wide and 2.0 um apart, which breaks it
over their whole length. Sign-off's DRC does not report the rule.

The rule as the kit's rule table states it is drawn in
``scripts/check_topmetal2.drc``, run by ``scripts/check_topmetal2.sh``
on the final GDS in ``make own-checks`` and, with ``TM2_STAGE=3_place``,
on the placed database in the test command. On the floorplan of commit
5d0552a (r43's stage inputs), rebuilt in a clone of its own and streamed
by ``scripts/stream_stage.tcl``, it gives two items::

    TM2.bR marker at (1232.88, 328.92), 1814.97 x 2.00 um
    TM2.bR marker at (1232.88, 2135.64), 1814.97 x 2.00 um
    TopMetal2 polygons 3235, wide lines 376, TM2.bR edge pairs 4, markers 2

The kit's own deck (``run_drc.py --table=topmetal2``, recommended rules
on) reported no item on that GDS, nor on the self-test's GDS
(``tests/faults/wide_topmetal2.py``: two 6 um lines 3 um apart over
100 um), on which the own check reports one marker. The kit's deck
checks TopMetal2 against its own wide part with KLayout's default
shielding. A trial of that separation on the test GDS found no pair
with shielding and two without it, so the own script checks the pairs
transparently.

The mend (commit 45f714f) makes the TopMetal2 rings 4.8 um wide and
3.4 um apart. They are no longer wide lines, and both ring layers still
span 14 um from 1 um outside the core, inside the 16.4 um core margin;
the TopMetal1 rings keep 5.5 um and 2.0 um. Only TopMetal2 shapes and
the TopVia2 cuts between the rings change, so no signal layer sees the
change. ``doc/core_ring_r44.png`` shows the south-west corner of r44's
final GDS, TopMetal1 and TopMetal2 only (120 um square from
(300, 300) um): the TopMetal2 rings run east along the south side, the
TopMetal1 rings north along the west side, and the 8 um TopMetal2
straps start 17 um above the inner ring.

r44
---

r44 is ``THREADS=8 make floorplan`` in an empty build folder, on the
files of commit 45f714f, and then ``THREADS=8 make signoff`` in it,
started at commit f76af97. Its stage
inputs are those of commit 59e9949; the commits between change the own
check, the test command and the check's path handling, which the own
checks of this run already had. The stages printed r43's figures where
they were compared: placement -0.7019 ns in func at the slow corner with
ideal clocks, the clock stage +0.0510 ns in capture, no overflow in
global routing and no violation after detailed routing, the fill guard
284 nets in its first round and a passing bound in its second,
and the final stage::

    6_final func slow setup WNS 0.0226 ns TNS 0.0000 ns worst u_event_builder.g_lane[2].u_reader.current[4]_reg/Q -> u_event_builder.g_lane[2].u_reader.owed[0]_reg/D
    6_final func fast hold WNS 0.0560 ns TNS 0.0000 ns worst gen_lane[2].u_lane_receiver.write_word[20]_reg/Q -> u_event_builder.g_lane[2].u_queue.u_ram.u_macro/A_DIN[20]

r43's build folder was not kept, so the stage digests were not
compared.

Results
-------

From the fill bound (``reports/fill_bound_160.rpt`` and
``fill_bound_120.rpt``), on extraction as sign-off extracts: setup at
the slow corner +0.0226 ns (+0.0088 ns with the fill) at 160.32 MHz and
+0.3422 ns (+0.3519 ns) at 120.24 MHz in func and capture, shift
+1.5346 ns (+1.4118 ns); hold at the fast corner +0.0560 ns (+0.0509 ns
with the fill), at the slow corner +0.1138 ns (+0.0688 ns).

Own checks: utilization 52.69% at the start; clocks from the pad at the
slow corner ``clk_core`` 3.106 ns insertion and 0.620 ns skew,
``rx_clk`` 3.101 ns and 0.539 ns, ``clk_bc`` skew 0.202 ns, ``sck``
0.444 ns, the lane capture registers 0.306 ns; full-load standard-cell
power 24.821 mW at 160.32 MHz and 18.958 mW at 120.24 MHz, idle 10.9%
and 12.3%; spares, routing layers, scan shift, controllers and the
four-state reset pass. The TopMetal2 check on the final GDS::

    TopMetal2 polygons 3256, wide lines 372, TM2.bR edge pairs 0, markers 0
    TOPMETAL2 PASS

Views pass at both grades, the models' worst difference -13.0 ps
(``scan_en``, shift, slow, setup) against 20 ps. The ECO correlation
(360 endpoints) and the stage agreement pass.

Sign-off (signoff 1.6d, ``--record``, both levels side by side with
``-j 8``): level ``kasos_efc_160`` and level ``kasos_efc`` both ended
``SIGNOFF OPEN``, 28 checks passed, routing open only on ``top_layer``
on its 'tool:' row. The rtl check passed at both levels (7 of 7 items,
2 of 25,073 compare points on 20,000 random cycles). ``scan_clk``'s port
skew in shift is 1.069 ns against 1.2 ns. The narrower TopMetal2 rings
raise sign-off's worst static IR drop from r43's 2.898 mV to 2.903 mV
(0.242%) at 160.32 MHz and from 2.196 mV to 2.200 mV (0.183%) at
120.24 MHz, against 2% a rail. The mutants check lists the
same five survivors as r43. The self-tests that ``make signoff`` runs
last passed 51 of 51, the TopMetal2 check's among them. ``make signoff``
took 2 h 41 min after the floorplan.
