r05: placement at EVENTS 12
===========================

With ``EVENTS`` = 12, ``make ci-flow`` from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 44 s
     - 30,263 cells, 6,697 flops, 386 enable clock gates
   * - floorplan
     - 17 s
     - 636,152 um2 scanned cell area, core 1,753.92 um, die 2,454 um, channel 64.84 um, band 34.84 um, 51.97% utilization
   * - placement
     - 280 s
     - 35,246 standard cells (4,520 repair buffers, 539 ties), no global-route overflow
   * - timing
     - 22 s
     - three modes side by side

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - Worst path
   * - func
     - +1.19
     - ``chip_offset`` to a lane receiver's ``write_data`` (bounded crossing); worst clk_core path +1.39
   * - capture
     - +0.09
     - ``rst_n`` to an uplink shift register's reset pin
   * - shift
     - -5.08
     - ``scan_clk`` to ``up_clk_out`` through the unbuffered ``core_ao`` net

The shift miss is a clock path that reaches a port: ``up_clk_out`` is
driven by the test-mode branch of the ``up_clk`` mux, which hangs on the
``core_ao`` net with its 545 loads. That net has no buffer tree before
clock-tree synthesis.

Global-route usage after placement: Metal2 27.7%, Metal3 21.8%, Metal4
8.5%, Metal5 5.9%.
