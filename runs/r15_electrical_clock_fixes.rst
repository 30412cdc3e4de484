r15: electrical, scan order, clock and fill fixes
=================================================

``make signoff`` at commit 2a38c47 from an empty build folder, eight
threads a stage, with the fixes of the cause analyses of run r12: scan
chains that no longer hop across the SRAM column, enable gates split by
span, the sck falling-edge inverter on its own buffer, drivers sized on
their extracted load in the last ECO stage, and hold rounds with 0.1 ns of
margin at the slow corner. After the ECO rounds the run was stopped and
started again at commit 4ee9b51, so that the last ECO stage (with
``scan_clk`` released for repair), the hold rounds, the finish with the
own metal fill, and sign-off with the lane busy crossing entry ran with
the files of that commit. The floorplan of 2a38c47 still sized the core
from the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup, slow corner (ns)
     - -0.412
     - +0.455 (func, capture), +1.246 (shift)
   * - Hold, worst (ns)
     - +0.009
     - +0.014
   * - Slew and capacitance misses, slow corner
     - 12 and 18
     - 2 and 0
   * - Clock pins over 150 ps at typical
     - 32, worst 194 ps
     - 13, worst 180 ps
   * - DRC markers
     - 14 (metal density)
     - 0
   * - sck skew (own check, ns)
     - 0.777
     - 0.515
   * - rx_clk skew (own check, ns)
     - 0.668
     - 0.722
   * - Idle power (own check)
     - 10.8%
     - 11.0% (2.69 of 24.37 mW)
   * - Mutants (all, control)
     - 24 of 30, 17 of 20
     - 26 of 30, 18 of 20

Sign-off passed lock, design, size, structure, bench, placement, antenna,
equiv, crossings, grid, coverage, macros, parasitics, corners, slack,
exceptions, constrained, sdc, power, lvs, ir, gatesim, rtl, mutants and
drc (no marker, with the GatPoly grid fix).

What failed
-----------

* ``goals``: die 2,470 um, as in r14; the fixed core of commit aa62545
  came after this run's floorplan.
* ``electrical``: the write-address pins ``A_ADDR[4]`` of lane 7's and
  ``A_ADDR[0]`` of lane 8's SRAM at 0.618 and 0.603 ns against the
  macro's 0.595 ns, behind ``sg13g2_sdfrbpq_1`` registers; the flow's
  extraction had them inside its margin. The last ECO stage now takes the
  drivers of SRAM inputs one size up.
* ``clocks``: 13 clock pins over 150 ps at typical, worst 180 ps at lane
  9's capture register, the tree nets across the SRAM column that the
  leaf buffers of commit aa62545 address; and in shift the SPI registers
  1.31 ns ahead of the mean of the scan port registers (limit 1.2 ns),
  after the ``scan_clk`` repair made the other trees later. The last ECO
  stage now puts two delay cells on the sck mux's scan input, which func
  does not use.
* own check of clocks: rx_clk skew 0.722 ns. The lane registers behind
  the lane gates came 0.1 to 0.2 ns later after routing than at the tree
  stage. The last ECO stage now runs the rx_clk balance again on the
  extracted wires (on r15's ECO database: 2.890 to 3.471 ns).

Scan shift (1,751 to 1,752 flops a chain), utilization (52.07% at the
start, 55.93% at the end), routing layers and idle power passed.
