r16: fixed die, leaf buffers and the last ECO stage reworked
============================================================

``make signoff`` at commit aa62545 from an empty build folder, eight
threads a stage. After the ECO rounds it was stopped and started again at
commit 23fd6a5, so that the last ECO stage took the SRAM-input sizing, the
rx_clk balance on extracted wires and the shift-only delay on the sck mux.
Its scan and power checks then stopped in Verilator on a cell and a wire
of the same name (``scan_sck_delay16649``), and the run was started once
more at commit 7730a36, from the last ECO stage on, with the delay cells
named apart from their nets. The stages up to the ECO rounds are those of
aa62545, and everything after them ran with the files of 7730a36.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Die (sign-off figure)
     - 2,470 um
     - 2,466 um, goal met
   * - Setup, slow corner (ns)
     - +0.455, shift +1.246
     - func +0.239, shift and capture +0.069
   * - Hold, worst (ns)
     - +0.014
     - -0.038 (shift and capture, slow, 2 endpoints); func +0.030
   * - Slew and capacitance misses, slow corner
     - 2 and 0
     - 1 and 0
   * - Clock pins over 150 ps at typical
     - 13, worst 180 ps
     - 13, worst 202 ps
   * - Shift port skew of scan_clk
     - 1.311 ns (limit 1.2)
     - met
   * - clk_core insertion, skew (own check, ns)
     - 3.122, 0.511
     - 2.936, 0.542
   * - rx_clk insertion, skew (own check, ns)
     - 3.144, 0.722
     - 3.072, 0.683
   * - sck skew, lane capture skew (own check, ns)
     - 0.515, 0.078
     - 0.522, 0.121
   * - Idle power (own check)
     - 11.0%
     - 11.3% (2.82 of 25.07 mW)
   * - DRC markers
     - 0
     - 0

Sign-off passed lock, design, size, structure, bench, placement, antenna,
equiv, coverage, crossings, grid, macros, parasitics, corners, sdc,
constrained, exceptions, power, ir (0.17% VDD), lvs, gatesim, rtl,
mutants (26 of 30, 18 of 20), drc and goals. Every own check passed:
utilization (52.29% at the start), clocks, routing layers, scan shift
(1,751 to 1,752 flops a chain) and idle power.

What failed
-----------

* ``slack``: hold -0.038 ns at the slow corner in shift and capture from
  ``spi_mosi`` into ``request_address[0]_reg/D``. The two delay cells on
  the sck mux's scan input make the SPI registers 0.9 ns later in the
  test modes, and the shift hold round, which reads the flow's
  extraction, left the port path inside the margin that sign-off's
  maximum RC takes.
* ``electrical``: ``B_ADDR[0]`` of lane 7's SRAM at 0.602 ns against
  0.595 ns, driven by a ``sg13g2_buf_2`` repair buffer 440 um away. The
  SRAM-input sizing of the last ECO stage takes only drivers of the
  smallest size.
* ``clocks``: 13 clock pins over 150 ps at typical, worst 202 ps at lane
  9's ``lane_previous_reg``. The leaf buffers beside spread sinks took the
  lane capture registers out of the list, but rx_ao registers behind
  tree nets along the west strip remain.
* ``routing``: the ``top_layer`` item on the bond pads, open as a 'tool:'
  row.

Not checked: the fill's capacitance, which is not in the database that
the parasitics are extracted from.
