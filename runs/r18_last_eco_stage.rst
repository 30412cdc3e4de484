r18: r16's ECO database through the reworked last ECO stage
===========================================================

Run r16's build folder was taken on from its ECO rounds (commit
aa62545) with the last ECO stage, hold rounds, finish and sign-off of
commit 37e39ea: SRAM-input drivers of any size sized up where the pin's
slew comes within the margin, a buffer beside register groups whose clock
driver stands over 300 um away, a ``sg13g2_buf_16`` driving the
``scan_clk`` net at the core edge below its pad, and delay cells on shift
paths from the SPI inputs (none were needed once ``scan_clk`` was driven
so). Two earlier starts of this stage, at commits 6f70694 and ad0fd89,
were stopped in it when their logs showed the SPI input step finding no
path; the cause was the weak ``scan_clk`` repair buffers, which the
``sg13g2_buf_16`` replaces.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - Hold, worst (ns)
     - -0.038 (shift and capture, slow)
     - +0.029, met in every mode and corner
   * - Setup, slow corner (ns)
     - func +0.239, shift and capture +0.069
     - func +0.250; ``spi_miso`` output in shift and capture -0.053
   * - Slew and capacitance misses
     - 1 (an SRAM address pin)
     - none
   * - Clock pins over 150 ps at typical
     - 13, worst 202 ps
     - 6, worst 210 ps
   * - rx_clk insertion, skew (own check, ns)
     - 3.072, 0.683
     - 3.025, 0.631
   * - clk_core insertion, skew (own check, ns)
     - 2.936, 0.542
     - 2.926, 0.532
   * - Idle power (own check)
     - 11.3%
     - 11.3% (2.83 of 25.11 mW)

Sign-off passed lock, design, size, structure, bench, antenna, equiv,
crossings, placement, coverage, grid, macros, parasitics, corners,
constrained, exceptions, sdc, power, lvs, ir (0.17%), gatesim, rtl,
mutants (26 of 30, 18 of 20), drc (no marker) and goals (die 2,466 um).
The electrical check failed only on its pending row, which nothing fell
under any more. Every own check passed: utilization (52.29% at the
start, 56.18% at the end), clocks, routing layers, scan shift (1,751 to
1,752 flops a chain) and idle power.

What failed
-----------

* ``slack``: the ``spi_miso`` output in shift and capture at the slow
  corner, -0.053 ns against the tester's 25% budget. The two delay cells
  on the sck mux's scan input (0.9 ns) move the falling-edge ``spi_miso``
  register with the SPI registers. The port-skew window of r15 needed
  about 0.11 ns of them, so one ``sg13g2_dlygate4sd1_1`` should serve
  both; that has not been run.
* ``clocks``: 6 clock pins over 150 ps at typical, worst 210 ps at lane
  9's ``armed_reg``, rx_ao registers of lane 9 at the north end of the
  west strip.
* ``routing``: the ``top_layer`` 'tool:' row.

The run is not a clean-checkout run of one commit, so it is no release
run.
