r22: release 1.1
================

Release 1.1 is release 1.0 with the counter read that restarts its
counter (``CONTROL`` bit 2, ``CLEAR_ON_READ``), made as an ECO on the
database of release 1.0 (specification, Release 1.1). Run r22 is
``THREADS=8 make signoff`` from an empty build folder in a fresh clone at
commit a18ee2c. It rebuilt release 1.0 from the frozen sources, signed
it off with its views and own checks, built the ECO in
``build/kasos_efc_eco1`` meanwhile, and then signed off release 1.1 the
same way. The machine was shared with other runs, which slowed every
stage (the release's ECO rounds took two to three times as long as in
r21) but changes no result at a fixed thread count.

Release 1.0 in r22
------------------

Every stage key equals r21's, and ``scripts/stage_digest.sh`` gives the
same digest, instance count and stage timing at each of the 36 stage
outputs as on r21's folder (the table is in ``runs/r21_release.rst``).
Its sign-off run ended as r21's did::

    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with the same figures (setup +0.258 ns, hold +0.014 ns, clock edges
147.283 ps at worst, 41,050 cells, 783,912 um2), and every own check
passed with r21's figures (idle power 11.3% of full load, 2.845 of
25.137 mW). The DRC check took 4,008 s of the run, most of it in the
kit's extra rules on one core.

Release 1.1 in r22
------------------

The change stage (``5_eco1_change``, 10 minutes) reported::

    neighbour command_reset_reg on clknet_1_0__leaf_core_regs_clock_regs
    RESET_B from net8477
    SCE from net13345
    scan: command_reset_reg -> u_register_file.clear_on_read_reg -> u_event_builder.data_linger\[1\]_reg/SCD
    scan successor of held_address[2] moved behind its buffer
    counter 0 (address 0x22) is counter_value[111:96]
    ...
    counter 6 (address 0x28) is counter_value[15:0]
    164 cells added, 7 clock-gate enables opened on a restart
    331 nets changed

Each counter's two clock gates (the original and its copy from the clock
tree stage) share one enable net, so seven ``sg13g2_or2_1`` open all
fourteen. The first repair round (func, slow, setup) put an
``sg13g2_buf_4`` behind each of the two weak drivers of the read
multiplexer on the worst path, and the five hold rounds found no path
through the ECO's cells within their margin, so they saved their input
unchanged. The stage digests of the ECO folder:

::

    stage             digest           instances   setup    hold  mode     corners    log
    1_synth           f6f5b6247de296a4     31036       -       -  -        -          -
    5_eco1_change     28e732d65901d388     41465    0.74    0.11  func     slow       5_eco1_1.log
    5_eco1_1          23c5f372d5273bed     41467    3.92    0.03  func     fast       5_eco1_2.log
    5_eco1_2          23c5f372d5273bed     41467    3.92    0.03  func     fast       5_eco1_2.log
    5_eco1_3          23c5f372d5273bed     41467    5.47    0.03  shift    fast       5_eco1_3.log
    5_eco1_4          23c5f372d5273bed     41467    3.92    0.03  capture  fast       5_eco1_4.log
    5_eco1_5          23c5f372d5273bed     41467    0.74    0.11  func     slow       5_eco1_5.log
    5_eco1_6          23c5f372d5273bed     41467    0.82    0.11  shift    slow       5_eco1_6.log
    5_eco_final       23c5f372d5273bed     41467    0.82    0.11  shift    slow       5_eco1_6.log
    6_final           4747a060d73e9f99    160939    0.74   -3.96  func     slow+fast  6_final_func.log

Sign-off of level ``kasos_efc_eco1`` on the ECO database::

    PASS  equiv        6 of 6 items passed, 184 s
    PASS  electrical   28 of 28 items passed, 205 s
    PASS  slack        57 of 57 items passed, 216 s
    PASS  frozen       7 of 7 items passed, 229 s
            note: clock_tree: frozen.except allows 1 changes
    OPEN  routing      5 of 6 items passed, 494 s
            fail top_layer: 40 nets above Metal5: clk_bc on TopMetal2 at 1244.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 2790 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN kasos_efc_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (r21, r22)
     - Release 1.1 (r22)
   * - Setup, slow corner, worst
     - +0.258 ns (func and capture, ``held_address[2]`` to ``read_data[8]``)
     - +0.309 ns (capture, ``bit_index[0]`` to ``up_data[6]``)
   * - Setup, func
     - +0.258 ns
     - +0.691 ns
   * - Setup, shift (``spi_miso``)
     - +0.660 ns
     - +0.659 ns
   * - Hold, worst (fast corner, lane 1's ``write_binary[5]`` into its SRAM)
     - +0.0145 ns
     - +0.0145 ns
   * - Clock edges at typical, worst
     - 147.283 ps
     - 147.283 ps
   * - Cells (final, with filler cells), cell area
     - 41,050, 783,912 um2
     - 41,216, 785,788 um2
   * - Cells added, removed, moved, resized; nets rerouted
     - -
     - 166, 0, 0, 0; 416
   * - Utilization at the end
     - 56.19%
     - 56.25%
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 99.1%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Static IR drop, VDD and VSS
     - 0.17%, 0.11%
     - 0.17%, 0.11%
   * - Idle standard-cell power
     - 11.3% (2.845 of 25.137 mW)
     - 11.3% (2.846 of 25.140 mW)
   * - Scan chains (flops)
     - 1,751, 1,752, 1,752, 1,752
     - 1,751, 1,753, 1,752, 1,752 (the new flop 808th of chain 1, after ``command_reset_reg``)
   * - Clock insertion and skew, clk_core
     - 2.926 ns, 0.530 ns
     - 2.926 ns, 0.529 ns

The func setup gain is the two buffers behind the read multiplexer's
weak drivers. The capture path of the uplink serializer was already
+0.309 ns in release 1.0, behind the read multiplexer. Every own check
passed on the ECO database: views, utilization, clocks, routing layers,
scan, idle power, the controller testbench and the four-state reset check
(on the patched RTL). ``make eco1-pad-table RUN=r22`` then measured the
pads on the ECO database, and ``make eco1-layout-image`` drew
``doc/layout_release_1_1.png`` from its GDS.

Not checked: the ECO's hold repair never had to act, so its delay-cell
path ran in no build. The utilization check's start figure is release
1.0's floorplan, which the ECO keeps.

---------------

Before r22 the ECO stages were developed on a copy of r21's build folder,
so that each try started from the released ``5_eco_final.odb``. Three
sign-off runs of level ``kasos_efc_eco1`` found these faults in the ECO
script, each fixed before the next try:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failure
     - Cause
     - Fix
   * - rtl, structure, crossings, equiv and frozen could not read the netlist: ``Cannot add cell `\eco1_address_0' because a signal with the same name was already created``
     - each new net had its cell's name, and Yosys keeps nets and cells in one namespace
     - new nets are named ``<cell>_out``
   * - equiv: 113 of 7,031 registers' next states differ (every counter bit and ``clear_on_read_reg``)
     - ``regs_active`` resets to 1, so synthesis holds it inverted in a flop that resets to 0, and the decodes took its output as true
     - an inverter after ``regs_active_reg``
   * - gatesim: four runs fail on the final netlist from every start (``read OVERFLOW_COUNT = 0x0006, expected 0x0000``), none on the synthesized one
     - the same inverted enable, which restarted counters on the wrong edges; the new cases caught it at gate level
     - as above
   * - electrical: fanout 17 on each restart net (bar 8), 9 on ``held_address[2]`` and on the reset buffer ``place8470``
     - one restart cell drove 16 bit cells and the gate enable, and the new loads went onto nets already at the bar
     - two ``sg13g2_buf_2`` a restart, one for each byte of the counter; ``held_address[2]`` hands its scan successor to the new address buffer; reset and scan enable come from the nearest net of the same root with room
   * - frozen clock_tree: ``u_register_file.clear_on_read_reg (added)``
     - the new flop is a sink of a ``core_regs`` leaf
     - listed under ``except`` with its reason
   * - equiv: 96 registers differ, every counter bit but those of ``LATE_COUNT`` (0x25)
     - the flattened ``counter_value`` holds counter 0 in bits 111:96 and counter 6 in bits 15:0, not the other way round, and only the middle counter was patched right
     - the slice of each counter is found by query, as the one whose bit 0 has bit 0 of that counter's step in its D cone

On the last development build, ``signoff run --only
equiv,frozen,electrical,slack,rtl`` passed every check, with setup
+0.309 ns and hold +0.014 ns, and 166 cells added. The third try's DRC
(on a build with the reversed slices, which changes no placement rule)
passed in 4,483 s with the machine shared.
