r11: frozen RTL, new clock tree, full sign-off run
==================================================

The frozen RTL of commit a3a6118 went from synthesis to GDS with the
clock tree of commit bcac276, six threads a stage. The ECO rounds and the
sign-off configuration were those of commit 867ba20, except that this
run had no slew and capacitance stage yet. The ECO stage was stopped by
mistake in its eighth round, after that round had saved its database, and rounds 9 to 11, the finish and
``signoff run`` were run by hand in the same order as ``make signoff``.

Clock tree
----------

Three changes took the insertion delay under 3.5 ns. Synthesis gives
each enable one clock gate, up to 241 registers behind one
``sg13g2_slgcp_1``, and the tree builder buffered those two or three
levels deep behind the gate. The flow now copies every such gate so that
each copy drives one cluster of at most eight nearby registers through a
single buffer (199 gates, 379 copies). A strong buffer after controller
A's switch sharpens the edge into the root gates, and the tree runs on
``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaves in place of ``buf_16``.

.. list-table:: Slow corner, extracted parasitics, from the pad's bond pin
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - clk_core insertion (ns)
     - 3.594
     - 3.207
   * - rx_clk insertion (ns)
     - 4.321
     - 3.379
   * - clk_core skew (ns)
     - 0.780
     - 0.648
   * - rx_clk skew (ns)
     - 0.907
     - 0.660
   * - sck skew (ns)
     - 0.830
     - 0.778
   * - lane capture skew (ns)
     - 0.082
     - 0.071

The sck figure is set by the falling-edge ``spi_miso`` register and its
lockup latch, 0.55 ns after the latest rising-edge sink. The rising-edge
sinks alone span 0.233 ns.

Sign-off
--------

Passed: lock, design, size, structure, bench, coverage, placement,
antenna, equiv, grid, parasitics, macros, corners, constrained, sdc,
exceptions, power, lvs, ir and gatesim. The static IR drop is 0.20% on
VDD and 0.12% on VSS, fed at the supply pads, at 26.4 mW.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func
     - +0.581
     - +0.007
   * - shift
     - +1.558
     - -0.012
   * - capture
     - -0.294
     - -0.010

The misses:

* slack: recovery in capture, where ``rst_n`` passes the reset
  synchronizers and reaches eight uplink registers 0.294 ns late against
  the 8.3 ns ``up_clk``; no ECO round repaired capture setup. Hold in
  shift at one lane offset register (-0.012 ns) and output hold at
  ``up_data[0]`` in capture (-0.010 ns), both within the extraction
  difference between the flow and sign-off.
* crossings: ``rst_n`` reaches the SPI registers and the controllers'
  registers without a synchronizer, which the reset scheme does not take.
* electrical: 75 pins over the slew limit, most of them enable inputs of
  the copied clock gates, whose enable nets grew with the copies, and
  19 register outputs over 300 fF. The design-repair round works on
  placement estimates.
* clocks: 90 clock pins over 150 ps at typical, behind ``buf_4`` leaf
  buffers whose clusters lie along an SRAM channel. The shift port skew
  of r10 is gone.
* routing: ``top_layer`` on the 40 bond pads, as in r10.
* record: no ``runs/signoff.csv``.

Own checks on the final database: utilization 52.08% at the start and
56.38% at the end (41,615 cells); the insertion and skew figures above;
no routed signal wire above Metal5; every scan chain flushes at its
length (1,732 to 1,733 flops, no mismatch).

Fixes for r12
-------------

A last ECO stage repairs slew and capacitance on extracted parasitics
with 15% margins, sizes up clock buffers whose edge is over 180 ps at
the slow corner, and repairs setup and recovery in capture. The ECO
rounds mend hold to 30 ps. Controller B and the ``rx_ao`` gate move into
the middle SRAM channel with their own trunk from the pad, since in r10
the routed root nets from the west core edge added 0.7 ns. The crossing
list gains the two ``rst_n`` entries, and the finish stage adds GatPoly
fill.
