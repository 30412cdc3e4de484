r47: the late list mend on a wider core, with a last SRAM input stage
=====================================================================

r47 is ``THREADS=8 make signoff`` in an empty build folder at commit
9f063d1: r46's stage inputs (the late list mend, commit 8d65ab5's RTL)
with two changes for r46's misses (``runs/r46_clock_repeaters.rst``):

* the core rings span 10.8 um in place of 13 um (TopMetal1 4.4 um wide
  and 2.0 um apart, TopMetal2 4.3 um wide and 2.2 um apart), so the core
  margin is 15.2 um and the core 1,795.56 um inside the same 2,466 um
  die. The core's corner is snapped up to the rows and tracks, so the
  margins are 16.42 um south, 14.02 um north, 15.52 um west and 14.92 um
  east, and the rings end 2.28 um from the pad cells in the north (measured
  on r48's final database, whose floorplan is the same);
* a stage after the hold rounds (``flow/kasos_efc/sram_inputs.tcl`` at
  that commit) extracts the last round's database and buffers each SRAM
  input whose slew reaches 0.45 ns.

It finished every stage and is not signed off: the own clock check
fails on rx_clk's insertion, and sign-off fails clocks (``scan_clk``'s
port skew) and electrical (one capacitance) at both levels. The self-tests
were stopped once those figures were read, to start r48.

Why r46's SRAM slews rose
-------------------------

On r46's databases, with each stage's slow-corner extraction, lane 5's
``A_ADDR[3]`` net read 81.5 fF and 0.358 ns at ``5_eco`` and 140.1 fF
and 0.6125 ns from ``5_eco_electrical`` on, with the same four loads
behind the same ``sg13g2_buf_2`` 372 um from the pin: the electrical
stage's reroute lengthened it after the stage had judged it. Lane 6's
``B_ADDR[0]`` read 0.076 ns behind a ``sg13g2_buf_4`` up to ``5_hold_2``;
the third hold round (func at the fast corner) put ``hold24425``, a
``sg13g2_dlygate4sd3_1``, between them 225 um from the pin (69.2 fF,
0.598 ns). The new stage, run on r46's ``5_hold_6``, buffered both pins
and lane 1's ``A_ADDR[1]`` (0.4543 ns) and left them at 0.078 and
0.080 ns after its reroute; the highest SRAM input slew left was
0.4453 ns.

Floorplan and placement
-----------------------

::

    cell area 744289 um2, SRAM area 962666 um2, core 1795.56 um, die 2466.00 um, utilization 52.94%
    PASS  utilization at start     52.96% (cells 744289 + SRAMs 962666 over core 3223282 um2, specified 52 +- 1)

Every other item of the floorplan check passed; the channels are 73.17 um
high with 43.17 um bands. CI (``.ci/run`` in a fresh clone with an empty
``HOME``) passed all 15 steps at this commit in 25 minutes.

Clock stage and rx_clk
----------------------

The built tree's latest rx_clk sink was 3.511 ns (``gen_lane[7]``'s
``quiet_count[3]``), against 3.287 ns in r46, and balancing put 50 delay
cells on rx_clk (28 in r46), its sinks at 2.930 to 3.503 ns. After
routing the own clock check read rx_clk at 2.946 to 3.682 ns
(3.384 ns of insertion), the electrical stage's balancing and the first
hold round's skew repair (33 delay cells) moved it to 3.267 to 3.863 ns,
and the final database reads 3.565 ns of insertion against 3.3 ns.

The latest sink's clock path at the tree stage runs from the rx_ao gate's
drive buffer at (346.6, 1247.4) um through 0.473 ns of wire (0.901 ns of
slew) to ``rx_ao_tree_2_46`` at (957.1, 1927.8) um. Each of the rx_ao
tree's three top buffers drives level-1 buffers on both sides of the SRAM
column: the lane receivers' always-on registers west of it (x about 350
to 430 um) and the queues' write sides east of it (x about 1,170 to
1,380 um), so each top buffer sits over the column and is legalized into
a channel, and the west lanes' registers, the lane capture registers
among them, hang about 2,000 um of wire from the gate. In r46 one of the
three top buffers stood at (391.7, 1043.3) um, west of the column. The
build of these trees splits a group over the count along its longer side,
which here was the column's height. Commit c174958 splits the rx_ao tree
at the column's centre line.

Final timing
------------

::

    6_final func slow setup WNS 0.1066 ns TNS 0.0000 ns worst u_event_builder.g_lane[8].u_reader.current[2]_reg/Q -> u_event_builder.g_lane[8].u_reader.owed[12]_reg/D
    6_final func fast hold WNS 0.0525 ns TNS 0.0000 ns worst u_event_builder.g_lane[2].u_queue.write_binary[0]_reg/Q -> u_event_builder.g_lane[2].u_queue.u_ram.u_macro/A_ADDR[0]

The new stage buffered four SRAM inputs (lanes 2, 6, 7 and 8, 0.468 to
0.537 ns). The fill guard took 92 nets in its first round and the bound
passed in its second. Fill bound at 160.32 MHz: setup +0.1066 ns
(+0.0022 ns with the fill) in func and capture, shift +1.5579 ns
(+1.2765 ns); hold +0.0525 ns at the fast corner (+0.0529 ns with the
fill), +0.0756 ns at the slow corner (+0.0036 ns). At 120.24 MHz setup
is +0.8487 ns (+0.7982 ns).

Own checks
----------

* utilization: 52.96% at the start, pass;
* clocks at the slow corner: ``clk_core`` 3.060 ns insertion and
  0.647 ns skew, ``rx_clk`` 3.565 ns and 0.596 ns (FAIL, limit 3.3 ns),
  ``clk_bc`` skew 0.210 ns, ``sck`` 0.495 ns, the lane capture registers
  0.239 ns;
* power at typical on each grade's workload: 25.942 mW at 160.32 MHz and
  19.803 mW at 120.24 MHz, idle 10.5% and 11.9%; pass;
* views and models, spares, routing layers, scan shift, controllers, the
  four-state reset and the TopMetal2 check pass; the ECO correlation and
  the stage agreement pass.

``runs/excerpts/r47_checks.txt`` holds the utilization, clock and power
tables and sign-off's failed items.

Sign-off
--------

signoff 1.6d, ``--record``, both levels with the pending file as
committed; ``runs/r47_signoff.csv`` holds the figures of both reports.
Both levels ended ``SIGNOFF FAIL`` with 26 checks passed, routing open
on its ``top_layer`` 'tool:' row (the same 40 bond-pad ports), and two
failed:

* electrical, in shift and capture: ``fanout22812/X`` drives 317.2 fF
  against 300 fF. It is a ``sg13g2_buf_1`` on a scan-enable net, added by
  the first ECO round, whose nine pins stayed the same from then on; its
  net read 216.4 fF at ``5_eco``, 221.1 fF after the electrical stage and
  218.9 fF after the fourth hold round, and the fifth (shift at the fast
  corner) rerouted it to 317.1 fF. No SRAM input slew failed;
* clocks: ``scan_clk``'s port skew in shift is 1.3477 ns against 1.2 ns
  (``u_spi_port.read_pending_reg`` at 2.293 ns, mean 3.64 ns). r46 read
  1.1943 ns with the mean at 3.511 ns.

DRC, LVS, IR drop (2.505 mV, 0.209%, at 160.32 MHz; 1.902 mV at
120.24 MHz), slack, corners, crossings, equiv, rtl (7 of 7 items, 2 of
25,463 compare points on 20,000 random cycles), gatesim, coverage, bench,
mutants (the same six survivors as r45 and r46), power and goals passed
at both levels.

What followed
-------------

Commit c174958 splits the rx_ao tree at the SRAM column's centre line,
makes the stage after the hold rounds (``final_electrical.tcl``) size
each driver whose extracted load is within 10% of its limit as well (on
r47's last hold round it sized ``fanout22812`` and a ``busy_linger``
register and buffered the same four SRAM inputs), and makes the delay
cell on the sck mux's scan input a ``sg13g2_dlygate4sd3_1``, about
0.25 ns more than the ``sg13g2_dlygate4sd2_1``, out of the 1.65 ns that
``spi_miso``'s output kept in shift; that is run r48.
