r14: the second idle-power design through sign-off
==================================================

``make signoff`` at commit 9fb10fd from an empty build folder, eight
threads a stage: the RTL of the second idle-power design (wake-up group
on ``core_ao``, the rest of the core on ``core_data``, the frame
register on ``core_frame``), the fenced wake-up group beside controller A
and the delayed ``core_ao`` branch. The run went through every stage and
a full ``signoff run`` without a stop, in about three and a half hours.
The bench of that commit is the one before the cases for the review
items DR-12 to DR-15 and ``wakecycle``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Idle standard-cell power, typical, extracted (own check)
     - 26.5% (6.99 of 26.41 mW)
     - 10.8% (2.64 of 24.38 mW)
   * - Setup, slow corner (ns)
     - func +0.562, capture +0.880
     - func and capture -0.412 (7 endpoints), shift +1.480
   * - Hold, worst of all modes and corners (ns)
     - -0.102
     - +0.009 (capture and func, fast)
   * - Slew and capacitance misses, slow corner
     - 6 and 3
     - 12 and 18
   * - Clock pins over 150 ps at typical
     - 7, worst 168 ps
     - 32, worst 194 ps
   * - clk_core insertion and skew from the pad (own check, ns)
     - 3.140, 0.655
     - 3.168, 0.557
   * - rx_clk insertion and skew (own check, ns)
     - 3.735, 1.024 (root in the channel)
     - 3.135, 0.668
   * - sck skew (own check, ns)
     - 0.781
     - 0.777
   * - Die (sign-off figure)
     - 2,466 um
     - 2,470 um

The hold rounds after the last ECO stage did their work: hold passes in
every mode and corner for the first time. Idle power met its limit and
came near the design aim of 10%; in idle the clock tree draws 1.57 mW
and the rest of the standard cells 1.07 mW.

What failed
-----------

* ``goals``: die area 6,100,900 um2 against 6,081,156. The floorplan
  sized the core from the new netlist's cell area at 52%, which gave a
  core of 1,768.32 um. The core is now fixed at the freeze's 1,764.48 um
  (commit aa62545), which starts the new netlist at 52.20%.
* ``crossings``: the ten lane busy registers into ``u_busy_sync`` had no
  entry. They are listed as synchronizer crossings (commit 4ee9b51).
* ``mutants``: 24 of 30 caught, against 26. Two of the survivors kept
  ``core_data`` running, which no bench case of that commit could see;
  the ``wakecycle`` case, merged after the run was started, catches them.
* ``slack``: the enable of the clock gates of the lane offset registers,
  decoded from ``held_address`` on ``core_regs``, reached gate copies on
  the west side through a ``sg13g2_buf_1`` repair buffer driving 335 fF
  with 2.1 ns of slew, 0.41 ns late. The last ECO stage now sizes drivers
  on their extracted load and takes no ``sg13g2_buf_1``.
* ``electrical``: the same repair buffers, and the ``scan_clk`` pad
  output at 1.53 ns against 1.2 ns. The last ECO stage now releases
  ``scan_clk`` for repair.
* ``clocks``: tree buffers for the lane registers west of the SRAM column
  were legalized east of it, each driving eight lane registers up to
  1.5 mm apart. Leaf buffers are now added beside spread sinks.
* ``drc``: Metal1 to Metal5 density in the east windows, with the kit's
  fill; the own metal fill (commit 8edda5e) was merged after the run was
  started.
* own check of clocks: sck skew 0.777 ns, the falling-edge ``spi_miso``
  register three tree buffers behind the mux; its inverter now hangs on
  the mux by a buffer of its own.

Scan shift (four chains of 1,751 to 1,752 flops), routing layers,
utilization (52.07% at the start, 55.95% at the end), IR drop (0.17%),
LVS, gate-level simulation, equivalence and the power check passed.
