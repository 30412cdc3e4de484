r20: the first clean-checkout run at one commit
===============================================

This run was meant as the release run. Because ``make signoff`` at this
commit did not yet run the controller testbench and the four-state reset
check, the release was made by run r21, which repeated this run with
them included and gave the same database and figures.

``make signoff`` with ``THREADS=8``, run once from an empty build folder
in a fresh clone at commit 6475c47, took the design from synthesis to
GDS, the hand-off views, the own checks, the self-tests and
``signoff run --record`` in 2 hours 4 minutes. Every stage key up to the
ECO rounds equalled run r16's, and the last ECO stage gave the same
counts as the second pass of r19 (118 drivers sized, 9 buffers inserted,
12 cells resized, 11 far-leaf buffers, 421 nets rerouted), so r19's
database and this one agree in every figure below.

Verdict lines from the run::

    PASS  electrical   28 of 28 items passed, 136 s
    PASS  slack        57 of 57 items passed, 137 s
    PASS  clocks       30 of 30 items passed, 241 s
    OPEN  routing      5 of 6 items passed, 362 s
            fail top_layer: 40 nets above Metal5: clk_bc on TopMetal2 at 1244.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2130 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's ``top_layer``, which counts the
40 signal bond pads that the kit's pad cells draw on TopMetal2. It stays
in ``signoff/pending`` as a 'tool:' row, and the own check
``scripts/check_routing_layers.tcl`` found no routed wire or via above
Metal5. The own checks and self-tests::

    CLOCKS PASS
    ROUTING LAYERS PASS
    SCAN PASS
    UTILIZATION PASS
    VIEWS PASS
    idle standard-cell power 11.3% of full load, limit 15%: ok
    selftest: 13 passed, 0 failed

The controller testbench, the four-state reset check and the case check
belong to ``make test`` and were not part of ``make signoff`` at this
commit. They ran afterwards in the same clone at the same commit
(``scripts/check_controllers.sh``, ``scripts/check_reset_x.sh``,
``scripts/gen_cases.sh``)::

    A    captures run                 1800               300 a seed             ok
    A    pulses per capture           2..2               2..2                   ok
    A    functional pulses in shift   0                  0                      ok
    CONTROLLERS PASS
    RESET_X PASS
    tests/cases matches the model

``make signoff`` runs the first two among its own checks from commit
1fa99e2 on, and the release run r21 covered them in one go.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
   * - Setup, slow corner (ns)
     - +0.258 in func and capture (``held_address[2]`` to ``read_data[8]``); ``spi_miso`` output +0.692 in func, +0.660 in shift and capture
   * - Hold, worst (ns)
     - +0.014, fast corner, an SRAM write address of lane 1
   * - Slew, capacitance, fanout
     - no miss
   * - Worst clock pin at typical (limit 150 ps)
     - 147 ps, ``gen_lane[4].u_lane_receiver.write_enable_reg``
   * - Shift port skew of ``scan_clk``, slow (limit 1.2 ns)
     - 0.915 ns
   * - clk_core insertion, skew (own check, slow, ns)
     - 2.926, 0.530
   * - rx_clk insertion, skew (own check, slow, ns)
     - 3.023, 0.619
   * - sck skew, lane capture skew (own check, ns)
     - 0.522, 0.111
   * - Static IR drop at full load
     - VDD 0.172%, VSS 0.114%
   * - Idle standard-cell power, typical
     - 11.3%, 2.845 of 25.137 mW
   * - Scan chains
     - 1,751, 1,752, 1,752 and 1,752 flops, flushed with no mismatch
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
   * - Lines and branches covered
     - 99.8%, 98.8%
   * - Die, utilization
     - 2,466 um square; 52.29% at the floorplan, 56.19% at the end
   * - Placed cells, cell area
     - 41,050, 783,912 um2
   * - DRC markers, router violations
     - 0, 0

Margins that are thin: the worst clock pin at typical is 3 ps under its
limit, and hold at the fast corner has 14 ps. Sign-off reads one
extraction corner scaled by 1.12 and 0.88, since the kit's extraction
rules are nominal only. The metal fill's capacitance is not in the SPEF.
The antenna check does not cover the inputs of the output pad cells,
which have no gate area in the kit's LEF.
