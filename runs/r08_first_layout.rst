r08: first pass to a finished layout
====================================

The back-end stages (scan stitching, clock tree, global and detailed
route, ECO rounds, finish) were brought up on a copy of the build of
commit 1534f96, whose netlist is older than the RTL fixes of r07. Every
figure below therefore belongs to that netlist, and the layout was not
signed off. Eight threads a stage.

Scan
----

Four chains by location, grouped by clock, with a lockup latch at each
change of clock::

   scan chain 0: rx_clk 1250, clk_core 421
   scan chain 1: clk_core 1672
   scan chain 2: clk_core 1672
   scan chain 3: up_clk 258, clk_bc 37, sck 66, clk_core 1311
   4 lockup latches

Stitching added 10% of wire at global route (6,687 hops).

Clock tree
----------

The first tree (buffer distance 150 um, no trunk) reached 4.77 ns on
clk_core and 4.06 ns on rx_clk. The builder had moved controller A's
switch and the root gates to its own root buffers, 1,358 um and 1,164 um
away from the cluster placed at the sinks' centre. The controller cluster
is now fixed through the tree, the pad drives two buf_16 trunk buffers,
and a balancing step puts delay cells at the early pins:

.. list-table:: Slow corner, latest rising arrival from the port
   :header-rows: 1

   * - Group
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - clk_core
     - 5,095
     - 3.094
     - 3.642
     - 0.548
   * - rx_clk
     - 1,271
     - 2.811
     - 3.391
     - 0.580
   * - rx_clk lane capture
     - 10
     - 3.000
     - 3.098
     - 0.098
   * - up_clk
     - 259
     - 4.534
     - 4.750
     - 0.216

Repair ran one mode and corner a session, because with two corners
loaded the divided up_clk took mixed latencies and showed -4.44 ns of
false hold at ``up_data``. Hold repair added 2,012 buffers in func and
340 in shift.

Routing
-------

Global route with layer adjustments of 0.65, 0.5 and 0.15 overflowed five
gcells by one track at the SRAM column's edges (GRT-0116). With 0.65,
0.45 and 0.10 it finished clean (15.57% usage, 3,757,132 um). Detailed
routing took 1,408 s, converged to 0 violations, and left 0 antenna
violations after one repair round (18 diodes). ECO rounds on the routed
database (hold in capture, func and shift at the fast corner, setup at
the slow one) each rerouted to 0 violations.

Sign-off timing on the finished layout
--------------------------------------

``signoff run --only timing`` on a configuration naming this build's
files passed parasitics, corners, constrained, exceptions and sdc, and
failed:

* slack: setup -0.31 ns on the ``chip_offset`` crossing (removed in r07 by
  the copy of the offset into the lane clock domain); hold -0.15 ns slow
  and -0.01 ns fast; output hold -0.10 ns at ``up_data`` in capture;
* clocks: 365 ps clock-pin slew at 5 pins behind delay cells, and 1.54 ns
  of port skew in shift between the clk_bc registers and the mean;
* electrical: slew on the ``scan_en`` tree, which repair never saw because
  test_mode and scan_en were held constant; the output pads' 5 pF board
  load against their Liberty limits.

The routing check failed only ``top_layer``: the 40 port nets reach their
bond pads, whose pins are on TopMetal2, and the locked limit counts
ports. No signal wire of the router is above Metal5.

Own checks on the finished layout (extracted parasitics):

* insertion from the pad, clk_core 3.604 ns and rx_clk 3.863 ns, against
  3.5 ns;
* skew, clk_core 0.714 ns, rx_clk 0.972 ns, sck 0.823 ns, against 0.7 ns;
  lane capture 0.209 ns against 0.5 ns;
* scan shift: chains 0 to 2 flush at exactly their lengths; chain 3
  loses every bit at the SPI registers, which this older netlist holds in
  reset while spi_cs_n is high (fixed in the RTL of r07);
* idle power 34.0% of full load (9.92 of 29.17 mW, typical corner), from
  a workload run that itself fails on the netlist because ``scan_out``
  follows the last chain flop in functional mode, where the interface
  manual wants it low.

The next run starts from the RTL of r07. The fixes already in the flow:
delay cells at the clock pins, clk_bc aligned to the other trees, repair
with the test controls released, a design-rule ECO round at both corners.
Still open: gating ``scan_out`` with ``test_mode``, the idle power, the
insertion delay and the ``[[timing.macro_pin]]`` entries for the output
pads.
