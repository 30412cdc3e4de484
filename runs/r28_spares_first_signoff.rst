r28: spare cells and sign-off RC through make signoff
=====================================================

Run r28 is the first build with the spare groups, the ECO rounds timed at
sign-off's RC and the new hand-off views. ``THREADS=8 make signoff`` in a
fresh clone of commit 0936187 built synthesis, floorplan and placement,
then stopped in the clock stage; the clone was moved to commit 389c708,
which leaves the placement stage's key unchanged, and ``make signoff``
went on from the clock stage. It was a development run, so its stages
were read as they came and several of the fixes below were tried on
copies of its databases while it ran.

Clock stage
-----------

``check_placement`` after the tree stopped the first attempt::

    [WARNING DPL-0011] Padding check failed (676).
    [ERROR DPL-0033] detailed placement checks failed.

The clock and routing stages pad every cell by one site, and the cells of
a spare group abut. Commit 389c708 gives the spare cells no padding in
those two stages.

ECO rounds
----------

The rounds mended setup to 0.3 ns and hold to 0.055 ns, both on
parasitics extracted as sign-off extracts them. The correlation of the
last ECO database with sign-off at the 20 worst setup and hold endpoints
of every mode and corner (``make eco-correlation``, 360 endpoints) found
no difference above 1e-6 ns.

A first fill bound on a copy of ``5_eco_8`` (the finish stage of commit
04a4960, with its fill guard, then ``scripts/fill_bound.sh``) broke the
setup target::

    mode     corner        setup   setup fill         hold    hold fill  setup bound   hold bound
    func     slow       +0.3106      -0.1015      +0.0755      +0.0883      -0.1015      +0.0755 setup below +0.258

The grounded fill took 0.412 ns off a register-file read path
(``held_address[1]`` to ``read_data[10]``), which two ``sg13g2_buf_1``
stages of about 0.27 pF each made sensitive to wire load. The rounds had
left it at +0.311 ns, just above their margin. One setup round with a
0.7 ns margin on the same copy resized one cell, took the path above
+0.639 ns (``spi_miso`` was then the worst), and the bound gave +0.481 ns
in func and capture at the slow corner. Commit 28e38fd sets the setup
margin to 0.7 ns.

Sign-off
--------

::

    FAIL  clocks       27 of 30 items passed, 974 s
            fail slew/func/typ_1p20V_25C: 320.19 ps (at most 150), gen_lane[0].u_lane_receiver.chip_offset[9]_reg/CLK; 64 of 7022 pins over
    SIGNOFF FAIL kasos_efc (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Global placement put the enable gate of lane 0's ``chip_offset``
registers 1 mm east of its sixteen registers, in the west strip. The gate
was not split, since its registers lie within 150 um of each other, and
its two leaf buffers stand beside the gate, so each drove eight registers
over a 1 mm wire. Commit 7bf8366 moves such a gate to its registers
before the tree (ten gates at the clock stage on a copy of r28's
placement, with clk_core's latest sink 3.444 ns against 3.792 ns).

Every other check passed: LVS, DRC, equivalence, gate-level simulation,
antenna, electrical (fanout 8 on the spare ties), constrained (no entry
for the spare flops), slack and power.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r27
     - r28
   * - Worst setup, slow corner
     - +0.474 ns
     - +0.281 ns (``spi_miso`` in shift and capture), func +0.643 ns
   * - Worst hold, fast corner
     - +0.041 ns
     - +0.046 ns
   * - Standard-cell power, sign-off
     - 18.76 mW
     - 19.05 mW
   * - Full load and idle, own check
     - 18.77 mW, 12.2%
     - 19.06 mW, 12.2%

``spi_miso`` lost its setup in the last ECO stage. ``repair_design``
split the ``scan_clk`` net behind its drive buffer with two
``sg13g2_buf_2`` that drove 341 and 166 fF, 1.4 ns at the slow corner in
the launch of ``spi_miso`` in shift. Commit 89a0f13 sizes every buffer
between the ``scan_clk`` pad and the clock muxes to ``sg13g2_buf_8``; on
a copy of r28's ``5_eco``, the last ECO stage then gave ``spi_miso``
+1.22 ns in shift at the slow corner.

Views and own checks
--------------------

The view check failed on one port:

::

    rst_n          func     slow   setup       6.2058      6.5066     -300.8  FAIL

``rst_n`` reaches the ``up_clk`` reset synchronizer under a bound of two
core periods in func, and its arc to ``clk_core`` carried that path
under the top's bound of one. Commit 7bf8366 shortens such an arc by the
difference of the two bounds, and the check then read 0.0 ps at that
port on r28's database. The other 500 slacks were within 13 ps.

Every own check passed, the spare check among them (52 complete groups,
farthest cell 197.2 um from a group, spare cells 1.89% of the final
standard-cell area), and the self-tests passed 17 of 17. ``make`` exited
with an error for the sign-off verdict and the view check.

Timing read on two corners
--------------------------

The mode timing after the finish stage, which loads the slow and fast
corners together, read capture setup +0.04 ns on the uplink serializer,
where sign-off, one corner at a time, read +0.281 ns (``spi_miso``) and
the rounds, at the slow corner alone, more than +0.3 ns. ``up_clk`` is a
generated clock in capture too, and with both corners loaded its latency
mixes them. Only single-corner figures are quoted in the records.
