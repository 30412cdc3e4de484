r45: the late list mend laid out
================================

The readers of r44's layout left a late list entry for an event that a
lost packet was charged to: the marker with which a lost packet closed
the current event wrote the list, and a lost packet taken from the count
of events closed by the timeout or a lane reset lowered the count but
left the closed event's entry. Rule 1 consults the list before the owed
count, so a later answer to an overflowed trigger on that bunch crossing
was taken as late, the owed count stayed one too high, and the lane's
next real fragment was dropped in its place while its event stayed
current. The mend (commits 9e933a6 and 8d65ab5) gives each late list
entry a counted bit, set when the timeout or a lane reset closes the
event and cleared on every entry a cycle after an accept; a lost packet
taken from the count removes the oldest counted entry, and the closing
marker of a lost packet no longer writes the list (specification,
Events). Cases ``lostclose`` and ``lostcount`` (commit 3a90773) fail on
r44's RTL (commit 71a11f9) with 27 errors each at both grades and 43 each
with a table of 20 events, and pass on the mend.

r45 is ``THREADS=8 make signoff`` in an empty build folder at commit
a948dbf (stage inputs of commit 8d65ab5). It finished every stage, and
it is not signed off: sign-off failed the clocks check at both levels
and the power goal at 120.24 MHz, and the own checks failed on the
starting utilization, the rx_clk insertion delay and the full-load power
at 120.24 MHz. r44 stays the signed-off layout; it lacks this mend.

First placement
---------------

The first form of the mend (commit 9e933a6) cleared the counted bits in
the cycle of the accept. Its placement printed::

    3_place func slow setup WNS -1.2545 ns TNS -56.0696 ns worst u_event_builder.g_lane[8].u_reader.current[3]_reg/Q -> u_event_builder.g_lane[8].u_reader.timed_out[3]_reg/D

against -0.7019 ns in r44, with lane 8's counted bits among the worst
endpoints (``late_counted[6]`` -1.02 ns) behind the accept and insert
decisions. The run was stopped there. Commit 8d65ab5 clears the bits a
cycle after the accept from a register, when the reader is forwarding and
no counted insert or lost packet can come; the bench cases pass on it at
both grades and at 20 events. That placement printed -0.5641 ns.

Area
----

Synthesis gives 36,989 cells with 7,527 flops, 130 more than r44's: 12
counted bits and the clear register in each of the ten readers. The
floorplan stage printed::

    cell area 744289 um2, SRAM area 962666 um2, core 1793.16 um, die 2466.00 um, utilization 53.09%

and the own utilization check::

    2_floorplan     36949       744289      10       962666      3212196    53.14
    start 53.14% against 52% within 1 point: FAIL; the 6_final figure is reported, not judged

r44 read 52.69%. The 130 scan flops are about 8,260 um2 (63.5 um2
each) of the 14,590 um2 that the mend adds; the rest is the counted bits'
shift, clear and removal logic. Meeting 53.0% needs about 4,500 um2 less
cell area, or a core about 2.4 um wider. With the 16.4 um core margin,
1,793.16 um is the largest core whose die stays within the 2,466 um
ceiling, so a wider core would take about 1.2 um a side from the 2.4 um
between the core ring and the pads; neither was tried. The test
command's floorplan check fails on the same figure.

Clock stage
-----------

The clock stage printed +0.0529 ns in capture and -0.0329 ns in func (on
``spi_miso``, which later stages mend). Its report of the built tree,
before balancing::

    rx_clk                 1441     2.312     4.001   1.689  gen_lane[8].u_lane_receiver.quiet_count[0]_reg/CLK

and the balancing then put 90 delay cells on rx_clk, its sinks at 3.423
to 3.969 ns. The latest sinks are lane 8's always-on registers behind
``enable_gate_86`` (``quiet_count``, ``busy_linger``). The gate stands
east of the SRAM column at (1326.2, 1897.6) um, beside those registers,
but its clock comes from ``rx_ao_tree_0_17`` at (362.9, 1595.2) um, a
leaf buffer of the always-on tree west of the column, through the
repeater ``wire21406``: about 1,000 um of wire. On the final database
the own clock check puts lane 8's ``quiet_count[1]`` latest of rx_clk at
3.981 ns, and a path report through the gate shows four balancing
delay cells at the always-on root (``clock_delay_122`` to ``125``, 0.78 ns
on the late path). How the
gate came onto a leaf buffer's net was not traced: the tree script adds
enable gates one level above the leaves.

The cause shows at the clock stage itself. With a probe of the gate's
clock driver after each step of ``clock.tcl``, on r45's placed database:
after the tree builder (``clock_tree_synthesis`` with
``-repair_clock_nets``) the gate already hangs from ``wire21406``, a
repeater of the builder's net repair at (374.1, 1589.3) um that drives
four enable gates. ``remove_tree_buffers`` removed only the builder's
``clkbuf_*`` buffers, so the own always-on tree took the repeater for one
of its sinks and grouped it with the west registers under
``rx_ao_tree_0_17``. Commit 5e1c455 removes the builder's ``wire``
repeaters too; on the same placed database (``clock.tcl`` alone, six
threads) lane 8's gate then hangs from ``rx_ao_tree_1_40`` at
(1269.6, 1932.5) um and the built tree's latest rx_clk sink is
3.287 ns (``gen_lane[9]``'s ``quiet_count[3]``) in place of 4.001 ns. No
layout has been finished with the change in this record.

A trial in a clone with the always-on span of ``place.tcl`` at 100 um in
place of 300 um moved 251 always-on cells beside their lanes' capture
registers, lane 8's quiet counter to (1141.9, 1939.1) um, and its gate
still hung from ``rx_ao_tree_0_17`` through ``wire21406``, with the
latest built rx_clk sink at 3.851 ns. It was stopped after the tree and
is not kept.

Routing, repair and finish
--------------------------

Global routing had no overflow, detailed routing no violation. The final
stage::

    6_final func slow setup WNS 0.0988 ns TNS 0.0000 ns worst u_event_builder.g_lane[8].u_reader.current[2]_reg/Q -> u_event_builder.g_lane[8].u_reader.owed[14]_reg/D
    6_final func fast hold WNS 0.0553 ns TNS 0.0000 ns worst gen_lane[7].u_lane_receiver.write_word[0]_reg/Q -> u_event_builder.g_lane[7].u_queue.u_ram.u_macro/A_DIN[0]

The fill guard took 245 nets in its first round and the bound passed in
its second. Fill bound (``reports/fill_bound_160.rpt`` and
``fill_bound_120.rpt``): setup at the slow corner +0.0988 ns (+0.0142 ns
with the fill) at 160.32 MHz, +0.7482 ns in func and +0.9059 ns in
capture (+0.5024 ns with the fill) at 120.24 MHz, shift +1.6003 ns
(+1.5677 ns); hold at the fast corner +0.0553 ns (+0.0541 ns), at the
slow corner +0.0713 ns (+0.0303 ns).

``doc/layout_r45.png`` is r45's final GDS, drawn by
``flow/lib/gds_image.py`` as ``make layout-image-final`` does: the same
outline, pad ring, SRAM column and core as r44.

Own checks
----------

* utilization: 53.14% at the start, FAIL (above);
* clocks at the slow corner: ``clk_core`` 3.023 ns insertion and 0.649 ns
  skew, ``rx_clk`` 3.683 ns insertion against 3.3 ns, FAIL, and 0.531 ns
  skew, ``clk_bc`` skew 0.195 ns, ``sck`` 0.407 ns, the lane capture
  registers 0.151 ns;
* power at typical on each grade's workload: 26.272 mW at 160.32 MHz
  (at most 26.7 mW) and 20.080 mW at 120.24 MHz against at most 20.0 mW,
  FAIL; idle 10.7% and 12.3%. r44 read 24.821 mW and 18.958 mW. The clock
  group is 9.165 mW of the 120.24 MHz figure; r44's breakdown is not at
  hand, so the rise was not split between the readers' logic and the
  rx_clk delay cells;
* spares, routing layers, scan shift (four chains of 1,878 and 1,879
  flops), controllers and the four-state reset pass; the TopMetal2 check
  on the final GDS::

      TopMetal2 polygons 3256, wide lines 372, TM2.bR edge pairs 0, markers 0
      TOPMETAL2 PASS

Views pass at both grades, the models' worst difference -13.0 ps
(``scan_en``, shift, slow, setup) against 20 ps. The ECO correlation
(360 endpoints) and the stage agreement pass. The self-tests of
``make signoff`` pass, 53 of 53, the two new reader faults among them
(``bench_lost_listed``, ``bench_lost_counted``).

Sign-off
--------

signoff 1.6d, ``--record``, both levels side by side with ``-j 8``, the
pending file as committed. ``runs/r45_signoff.csv`` holds the figures of
both reports (``scripts/signoff_figures.py``).

Level ``kasos_efc_160``: ``SIGNOFF FAIL``, 27 passed, failed clocks,
routing open on its ``top_layer`` 'tool:' row::

    fail slew/func/typ_1p20V_25C: 161.37 ps (at most 150), gen_lane[8].u_lane_receiver.busy_linger[1]_reg/CLK; 1 of 7530 pins over
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2842 ns (at most 1.2), u_spi_port.read_pending_reg/CLK at 2.355, mean 3.639; 4 of 7515 port registers over

and the same slew in shift and capture. Level ``kasos_efc``:
``SIGNOFF FAIL``, 26 passed, failed clocks (the same four items) and
goals::

    fail cell_power_mw: 20.069 (at most 20)

At both levels DRC, LVS, IR drop (2.677 mV, 0.223%, at 160.32 MHz;
2.031 mV at 120.24 MHz), electrical, slack, corners, crossings, equiv,
gatesim, coverage, bench and mutants passed, and the rtl check passed
(7 of 7 items, 2 of 25,463 compare points on 20,000 random cycles). The
mutants check lists r44's five survivors and survivor 108 (control):
``in_packet`` stuck at 1 in lane 3's ``cluster_done``. On r44's RTL
(commit 71a11f9), in a run of ``--only lock,design,bench,mutants`` beside
this run's clock stage, the check proved mutant 108 equivalent, and by
the RTL it is: the receiver enters the field of cluster bits only inside
a packet, where ``receiving`` is set, and leaves it before ``receiving``
falls, so ``in_packet`` is 1 wherever the field is the cluster field.
Here the check counted it a survivor, as it does a mutant whose proof is
still undecided after about a minute.

The slew item is on lane 8's always-on branch. The port skew item names
the earliest port register and the mean; the four registers over the
limit were not read out, so its link to the late rx_clk tree is not
shown. The utilization comes from the mend's flops. The next layout of
the mend needs a smaller mend or cell area found elsewhere, and the
clock stage of commit 5e1c455.
``make signoff`` took 3 h 34 min from the synthesis.
