r10: first full sign-off run
============================

The flow of commit ded8247 (RTL of r07, clock tree of r08) ran from
synthesis to GDS on eight threads, and ``signoff run`` judged the whole
chip in all three modes. The ECO stage stopped in its sixth round on
RSZ-0074, a setup repair at the ``spi_miso`` pad whose driver and pad pin
share one global-route cell. The rounds from the sixth on were run again
by hand with the repair caught, which the flow now does (commit bcac276).

Sign-off
--------

Timing is met in every mode at every corner (``runs/excerpts/r10_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.425
     - +0.004
   * - shift
     - +1.478
     - +0.004
   * - capture
     - +0.581
     - +0.004

lock, design, size, bench, coverage, placement, equiv, antenna, grid,
macros, parasitics, corners, slack, constrained, sdc, gatesim, mutants,
rtl, lvs and goals passed. The misses:

* structure: the four lockup latches were not listed under ``[[allow]]``.
* crossings: no ``[[crossing]]`` entry existed, so 548 crossings in func
  and 7,365 in capture were unlisted.
* electrical: 56 pins over the slew limit and 35 over 300 fF, the worst a
  lane 4 register driving a gate 730 um away (471 fF). The ECO design
  round had repaired on placement estimates, which took that wire as
  shorter.
* clocks: 418 ps of clock slew at typical on 15 lane registers, and the
  SPI input registers 1.41 ns before the mean of the port registers in
  shift (limit 1.2 ns).
* exceptions: the ``scan_out`` bound in func matched no path, since the
  new AND with ``test_mode`` holds ``scan_out`` low there.
* routing: ``top_layer`` counts the 40 port nets, whose bond pads are
  TopMetal2 shapes of the pad cells. No routed wire is above Metal5.
* drc: 13 markers, all fill density: global GatPoly density under 15%
  and Metal2 to Metal4 under 25% in some 800 um windows.
* power and ir: ``power.workload`` named the run without ``test=``.
* record: no ``runs/signoff.csv`` yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - start 52.03%, final 58.56% (41,977 cells)
   * - Insertion from the pad
     - clk_core 3.594 ns, rx_clk 4.321 ns, against 3.5
   * - Skew
     - clk_core 0.780, rx_clk 0.907, sck 0.830 ns, against 0.7; lane capture 0.082 ns
   * - Routing layers
     - highest signal wire on Metal5
   * - Scan shift
     - first run failed: the chain tracer did not pass the new AND at
       ``scan_out``. With the tracer fixed (commit 7bb2473) every chain
       flushes at exactly its length (1,732 to 1,733 flops).

The rx_clk tree grew by 0.7 ns from placement to the routed layout. Its
root stood at the west core edge, so its first nets crossed the SRAM
column, and the routed wires were far slower than their estimates.
Idle power was not measured on this layout.
