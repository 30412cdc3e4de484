r31: release 2.2
================

Release 2.2 is run r31: ``THREADS=8 make signoff`` from an empty build
folder in a fresh clone of commit 1c26460. The one command built release
2.1 again, signed it off with its views, own checks, fill bound and ECO
correlation, then built release 2.2 on release 2.1's final database and
signed it off the same way, and ran the self-tests. It took 2 hours 48
minutes, the first 40 on a machine shared with the end of run r31a:
release 2.1 reached its final GDS after 1 hour 10 minutes and release
2.2 its final GDS 44 minutes later. ``runs/signoff.csv`` holds the
figures that this run recorded for both levels.

Run r31a was the same command at commit 71a027f in another path, on the
same machine, from an empty build folder. It built both releases with
the same stage digests as r31 and ran both sign-offs to the end, and it
found one fault of ``make signoff``: the own checks of release 2.2 ran in
a sub-make with the ECO's build folder as ``BUILD_DIR``, whose guards for
missing stage files removed the ECO's route stamp, so the fill bound that
followed routed and finished release 2.2 a second time while its
sign-off was still reading the database. r31a was stopped by hand in
that second routing, before it reached the final database, so its
release 2.2 sign-off ran to the end on the first build's files; its
release 2.2 fill bound, ECO correlation and self-tests did not run.
Commit 1c26460 gives that sub-make a stamp folder of its own and changes
nothing else; r31 did not route release 2.2 a second time.

Run r30 had stopped the change at its room gate. The change script of
71a027f makes a third OR of the NAND form in the group beside the output
registers, and three faults that development builds on r30's database
found are mended in it (design results, Release 2.2).

Sign-off
--------

::

    OPEN  routing      5 of 6 items passed, 328 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        6 of 6 items passed, 453 s
    PASS  lvs          24 of 24 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 2236 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

::

    OPEN  routing      5 of 6 items passed, 304 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  frozen       19 of 19 items passed, 148 s
    PASS  power        6 of 6 items passed, 818 s
    PASS  lvs          24 of 24 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN kasos_efc_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Both levels are at ``SIGNOFF OPEN`` with their ``top_layer`` 'tool:'
row alone open (signoff 1.6d, tried again in this run), level
``kasos_efc`` with 28 checks passed as in r29 and r30, level
``kasos_efc_eco2`` with 29, its frozen check among them. In r31a both
levels gave the same verdicts with the lock check not applicable. Every own check
passed on both databases: utilization, spare cells (on release 2.2 in its
ECO mode), clocks, routing layers, scan shift through the four chains,
idle power, the clock controllers, the four-state reset check, the
hand-off views and their model check, the fill bound, the ECO
correlation, and on release 2.2 the GDS comparison with release 2.1. The
self-tests that follow passed 26 of 26, and ``make`` exited 0.

Release 2.1 again
-----------------

``scripts/stage_digest.sh build/kasos_efc`` gave r29's 35 rows, digests
and instance counts, and the final GDS has r29's sha256
(``16ff0d8e8a10b4ab...``), in both runs. Sign-off passed the same checks
with the same figures.

Stage digests
-------------

``scripts/stage_digest.sh build/kasos_efc_eco2`` (DEF digest, instance
count, and for the final stage the worst setup at slow and hold at fast
of func, each read in a session of one corner)::

    stage             digest           instances   setup    hold  mode     corners    log
    1_synth           409e95e1ef1adcf3     30945       -       -  -        -          -
    5_eco2_change     3b09f670b65ec69a    160882       -       -  -        -          -
    5_eco2_route      09f83d31af07364a    160882       -       -  -        -          -
    6_final           09f83d31af07364a    160882  0.7120  0.0491  func     slow/fast  reports/6_final_func_*.tsv

The rows are the same in r31a, and the final GDS of release 2.2 has the
same sha256 in both runs (``6f79a8b4a04ebe26...``).

The synthesized netlist is that of the patched RTL, which equivalence
takes as its reference. The change and routing stages keep the
instance count of release 2.1's final database (filler cells included),
and ``6_final`` has the digest of the routed database, since the finish
adds no cell and moves none.

Room table
----------

``scripts/uplink_room.sh`` read r30's table again, since release 2.1 is
the same (ns; room is the least setup of func and capture without fill
and with the change's fill, less 0.258 ns)::

    lane  capture  capture  capture  func     room
          no fill  fill     guarded  guarded
    0     0.9363   0.6949   0.7041   4.1849   0.446
    1     2.0290   1.7669   1.7851   4.2845   1.527
    2     1.5271   1.4004   1.4073   3.5443   1.149
    3     0.9818   0.6139   0.6923   3.6113   0.434
    4     1.1686   0.8536   0.9129   3.8990   0.655
    5     1.3626   0.9975   1.1133   3.7507   0.855
    6     0.8342   0.5457   0.5974   3.5114   0.339
    7     0.8586   0.7326   0.7376   3.2993   0.480

Hold at the fast corner is 0.058 ns or more in every mode, with and
without fill.

The change
----------

``flow/kasos_efc/eco2_change.tcl`` pairs each group's NOR2s (nor2, or
the a21oi with A1 and A2 joined) with inverters (inv, nand2 or o21ai
with every input joined, or the a21oi with A2 and B1 joined and A1 left
on its low tie), and makes ORs of the NAND form from the cells left: an
inverter on the data, then a NAND2 (o21ai with A1 and A2 joined, or
nand2) of the inverted data and the inverted pattern. A pin that has no
Via1 landing clear of the held Metal2, before the change or once its tie
has lost the wires to the cut pins, is left out in every role that wires
it. Each lane was tried through each OR slot of the six groups nearest
its first delay cell (estimated capture slack at the slow corner,
placement parasitics), and the search took the assignment with the
largest least margin, then the largest sum of margins counted up to
0.15 ns, then the least wire (66 steps)::

    lane  room ns  group  slot  form  need ns
       0   +0.446  g48      1  nor    +0.251
       1   +1.527  g47      0  nor    +1.140
       2   +1.149  g47      1  nor    +1.112
       3   +0.434  g49      0  nor    +0.278
       4   +0.655  g49      1  nor    +0.469
       5   +0.855  g43      0  nor    +0.684
       6   +0.339  g48      0  nor    +0.308
       7   +0.480  g48      2  nand   +0.366

The gate then read every lane's estimate after the whole change
(patterns and taps wired) against its room::

    lane  before ns  after ns  need ns  room ns  worst start after
       0     +0.891    +0.626   +0.265   +0.446  u_uplink_serializer.bit_index[2]_reg/Q
       1     +1.952    +0.811   +1.140   +1.527  u_uplink_serializer.bit_index[1]_reg/Q
       2     +1.616    +0.504   +1.112   +1.149  frame_load_reg/Q
       3     +0.707    +0.429   +0.278   +0.434  u_uplink_serializer.bit_index[1]_reg/Q
       4     +0.749    +0.280   +0.469   +0.655  u_uplink_serializer.bit_index[1]_reg/Q
       5     +1.073    +0.389   +0.684   +0.855  u_uplink_serializer.bit_index[1]_reg/Q
       6     +0.655    +0.347   +0.308   +0.339  u_uplink_serializer.bit_index[1]_reg/Q
       7     +0.792    +0.426   +0.366   +0.480  u_uplink_serializer.bit_index[1]_reg/Q

Spare mapping
~~~~~~~~~~~~~

24 spares of groups g43, g46, g47, g48 and g49, each in its place and
with its name (``eco2_spares.txt``); loads are the output net's input
pins:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Cell
     - Role
     - Pins and nets
   * - spare_g47_flop_0 (dfrbp_1)
     - ``held``
     - CLK ``eco2_held_clock``, RESET_B ``net8859`` (frame register reset branch, 8 loads), D ``eco2_frame_hold``, Q ``eco2_held_q`` (1 load)
   * - spare_g47_buf_0 (buf_4)
     - ``held``'s clock
     - A ``clknet_3_2__leaf_frame_clock`` (5 loads: four leaf buffers and this one), X ``eco2_held_clock`` (1 load)
   * - spare_g46_buf_0 (buf_4)
     - ``frame_hold`` buffer
     - A ``frame_hold`` (8 loads), X ``eco2_frame_hold`` (2 loads: ``held`` and ``_45360_/B``)
   * - spare_g47_delay_0 (dlygate4sd3_1)
     - ``held``'s hold delay
     - A ``eco2_held_q``, X ``eco2_held`` (4 loads)
   * - spare_g43_mux2_0, spare_g47_mux2_0, spare_g49_mux2_0
     - patterns
     - S ``eco2_held``, A1 ``bit_index[0]`` branches ``net7934``, ``net7931``, ``net7929``, A0 on its low tie; X ``eco2_pattern_g43`` (3 loads), ``eco2_pattern_g47`` (2), ``eco2_pattern_g49`` (2)
   * - spare_g48_nand2_0
     - inverted pattern of g48
     - A ``eco2_held``, B ``net7933`` (``bit_index[0]`` branch, 8 loads), Y ``eco2_inverted_g48`` (1 load)
   * - spare_g48_nor2_0, spare_g48_inv_0
     - lane 6 OR
     - A ``_20910_``, B ``eco2_pattern_g43``; ``eco2_lane6_nor``; Y ``eco2_lane6_or`` to ``hold15765/A``
   * - spare_g48_nor2_1, spare_g48_inv_1
     - lane 0 OR
     - A ``_22645_``, B ``eco2_pattern_g43``; ``eco2_lane0_nor``; Y ``eco2_lane0_or`` to ``hold15588/A``
   * - spare_g48_a21oi_0, spare_g48_o21ai_0
     - lane 7 OR, NAND form
     - a21oi A2 and B1 ``_22812_``, A1 on its low tie, Y ``eco2_lane7_inverted`` (2 loads); o21ai A1 and A2 ``eco2_lane7_inverted``, B1 ``eco2_inverted_g48``, Y ``eco2_lane7_or`` to ``hold15605/A``
   * - spare_g49_nor2_0, spare_g49_inv_1
     - lane 3 OR
     - A ``_22092_``, B ``eco2_pattern_g49``; ``eco2_lane3_nor``; Y ``eco2_lane3_or`` to ``hold15771/A``
   * - spare_g49_nor2_1, spare_g49_a21oi_0
     - lane 4 OR
     - A ``_22060_``, B ``eco2_pattern_g49``; ``eco2_lane4_nor`` (2 loads, a21oi A2 and B1, A1 on its low tie); Y ``eco2_lane4_or`` to ``up_data[4]_reg/D``
   * - spare_g43_nor2_0, spare_g43_inv_0
     - lane 5 OR
     - A ``_21073_``, B ``eco2_pattern_g43``; ``eco2_lane5_nor``; Y ``eco2_lane5_or`` to ``up_data[5]_reg/D``
   * - spare_g47_nor2_1, spare_g47_inv_1
     - lane 2 OR
     - A ``_22470_``, B ``eco2_pattern_g47``; ``eco2_lane2_nor``; Y ``eco2_lane2_or`` to ``hold15645/A``
   * - spare_g47_nor2_0, spare_g47_inv_0
     - lane 1 OR
     - A ``_22549_``, B ``eco2_pattern_g47``; ``eco2_lane1_nor``; Y ``eco2_lane1_or`` to ``hold15614/A``

Taps: the nearest frame clock leaf with room (``clock_spread_6_14399``,
2 loads) lies 404 um from the ``held`` flop, beyond the 100 um reach, so
g47's buf_4 hangs on ``clknet_3_2__leaf_frame_clock``, the net above the
nearest leaf, beside ``clkbuf_leaf_28_frame_clock``. ``frame_hold`` and
its one branch have 8 loads each, so g46's buf_4 takes the place of
``_45360_/B`` and drives it and ``held``. The reset branch ``net8859``
had 7 loads, 153 um away. Every one of the 54 changed nets has at most 8
loads (the change prints each).

Attempts
~~~~~~~~

The change and routing loop of ``make eco2-route`` took eight attempts,
the same in both runs and in the last development build:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped by
     - Left out for the next
   * - 1
     - the access check after the change
     - ``g42_inv_1/A``, ``g42_nor2_0/A`` and ``B``, ``g43_a21oi_0/A1``, ``g43_nand2_0/A``, ``g48_a21oi_0/A1``, ``g49_a21oi_0/A1``
   * - 2
     - an antenna on lane 2's wire to g38 (Metal3) that jumpers did not mend
     - ``g38_nor2_0/A``
   * - 3
     - the same on the other NOR2 of g38
     - ``g38_nor2_1/A``
   * - 4
     - the access check after the change
     - ``g38_a21oi_0/A1``
   * - 5
     - two markers of the router's checker on ``eco2_frame_hold`` (Metal2 spacing to ``clknet_leaf_29_core_data_clock`` and ``_01436_``)
     - two keep-outs
   * - 6
     - one marker on ``eco2_frame_hold`` (``_23136__copy_3``)
     - one keep-out
   * - 7
     - two markers on ``eco2_frame_hold`` (``_23157__copy_3``, ``net8811``)
     - two keep-outs
   * - 8
     - routed: no DRC, antenna or checker marker on the routed nets
     -

From attempt 5 on, the lanes kept the assignment above. The routing held
39,922 nets as special wiring (571,981 shapes) and routed the 39 nets without wires
(``eco2_routed.txt``); the other 15 changed nets are tie nets that keep
their wires but those to the cut pins. Attempt 8 took 115 s for the
change and its routing.

Timing of release 2.2
---------------------

Each mode and corner in a session of its own, on the ECO database's
extracted wires (``reports/6_final_MODE_CORNER.tsv``, ns)::

    func:slow      setup +0.7120  hold +0.1047
    func:typ       setup +2.9222  hold +0.1007
    func:fast      setup +3.8851  hold +0.0491
    shift:slow     setup +1.2696  hold +0.1047
    shift:typ      setup +4.2267  hold +0.1007
    shift:fast     setup +5.7180  hold +0.0298
    capture:slow   setup +0.5064  hold +0.1047
    capture:typ    setup +2.9222  hold +0.1007
    capture:fast   setup +3.8851  hold +0.0491

No electrical limit is broken on the change's nets. The up_data lanes
(setup at slow in capture, hold at fast in func, ns; worst start)::

    lane  capture setup                            func hold (fast)
    0     +0.6029  bit_index[2]                    +0.2517  frame[10]
    1     +1.1545  bit_index[1]                    +0.3047  frame[47]
    2     +0.7097  frame_load                      +0.3350  held
    3     +0.7229  bit_index[1]                    +0.2861  held
    4     +0.7708  bit_index[1]                    +0.1252  held
    5     +0.6888  bit_index[1]                    +0.1658  held
    6     +0.5471  bit_index[1]                    +0.3547  held
    7     +0.5064  bit_index[1]                    +0.1105  held

``held``'s own input keeps +6.0 ns of setup at slow and +0.44 ns of hold
at fast. The fill bound on release 2.2 (``make eco2-fill-bound``) gives
setup +0.2954 ns at worst, capture at slow on lane 6 (+0.5471 ns
without fill), and hold +0.0298 ns; release 2.1's was +0.546 ns. Lane 6
lost 0.287 ns without fill and 0.302 ns with it, against the 0.308 ns
that the change's estimate gave it.

Frozen and GDS
--------------

Sign-off's frozen check against release 2.1's ``6_final.odb`` passed its
19 items: ports, pins, pin order, outline and base layers kept, and
Metal1 to TopMetal2 with their vias held on every net but the 54 listed
(cells added, removed, moved and resized 0, nets rerouted 54). Its notes
count the changes each layer's except list allowed: Metal1 36, Via1 36,
Metal2 51, Via2 49, Metal3 50, Via3 23, Metal4 23, Via4 4, Metal5 4, and
none above.

``scripts/compare_gds.py`` on the two final GDS files: the same top
cell, 198 cells with layers that may not change and 98 with only allowed
ones equal, 172,645 instances in the same places, and an XOR of the 57
layers that is empty on every layer outside Metal1 to Metal5 and Via1 to
Via4 (drawing, pin and fill)::

    layer     name                 xor polygons        xor um2  result
       8/0    Metal1.drawing                  9          0.101  allowed
       8/2    Metal1.pin                      0          0.000  allowed
       8/22   Metal1.filler                 122        453.394  allowed
      10/0    Metal2.drawing               1596        324.087  allowed
      10/2    Metal2.pin                      0          0.000  allowed
      10/22   Metal2.filler                 758       3495.195  allowed
      19/0    Via1.drawing                  100          1.608  allowed
      29/0    Via2.drawing                  239          8.628  allowed
      30/0    Metal3.drawing                696        401.948  allowed
      30/2    Metal3.pin                      0          0.000  allowed
      30/22   Metal3.filler                1724      10711.376  allowed
      49/0    Via3.drawing                   99          3.574  allowed
      50/0    Metal4.drawing                165       1458.424  allowed
      50/2    Metal4.pin                      0          0.000  allowed
      50/22   Metal4.filler                1435       8693.121  allowed
      66/0    Via4.drawing                   11          0.397  allowed
      67/0    Metal5.drawing                 19         88.602  allowed
      67/2    Metal5.pin                      0          0.000  allowed
      67/22   Metal5.filler                1393      11287.034  allowed
    (the other 38 pairs equal: Activ and GatPoly drawing and filler, Cont, NWell, pSD,
    ThickGateOx, SalBlock, SRAM, Passiv, dfpad, EdgeSeal, Substrate, DigiBnd, Recog.diode,
    EXTBlock, TEXT, prBoundary, the text and res purposes of Metal1 to Metal5, and TopVia1,
    TopMetal1, TopVia2 and TopMetal2 in every purpose)

Against release 2.1
-------------------

.. list-table:: Release 2.2 against release 2.1, run r31
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at slow: func, capture, shift
     - +0.712, +0.834, +1.270 ns
     - +0.712, +0.506, +1.270 ns
   * - Setup with the fill as grounded wires
     - +0.546 ns
     - +0.295 ns (capture, ``up_data[6]``)
   * - Hold at fast, worst mode
     - +0.030 ns (shift)
     - +0.030 ns (shift)
   * - Worst clock pin at typical
     - 111.0 ps
     - 111.0 ps
   * - Standard-cell power at full load, own check and sign-off
     - 18.978 and 18.966 mW
     - 18.987 and 18.976 mW
   * - Idle power
     - 2.326 mW, 12.3%
     - 2.330 mW, 12.3%
   * - Insertion at slow: clk_core, rx_clk
     - 3.052, 3.370 ns
     - 3.051, 3.370 ns
   * - Skew: clk_core, rx_clk, up_clk, clk_bc, sck, lanes
     - 0.629, 0.628, 0.172, 0.204, 0.469, 0.260 ns
     - the same
   * - Static IR drop, VDD and VSS
     - 0.154%, 0.086%
     - 0.154%, 0.086%
   * - Scan shift through four chains of 1,752 flops
     - no mismatch
     - no mismatch
   * - Clock controllers, four-state reset check
     - pass
     - pass
   * - View check, 501 port slacks
     - within 13.0 ps
     - within 13.0 ps; 5.4 ps at most from release 2.1's
   * - DRC, LVS, antenna (sign-off)
     - pass
     - pass
   * - Registers in the netlist
     - 7,018
     - 7,019
   * - Wire length, vias
     - 2,705.9 mm, 299,511
     - 2,712.0 mm, 299,660
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 54

What failed or went unchecked
-----------------------------

* The room gate compares the drop of an estimate from placement
  parasitics with room read on extracted wires. Routed and extracted,
  lane 6 lost 0.287 ns without fill and 0.302 ns with it, against the
  0.308 ns estimated, and with the fill it keeps +0.295 ns, 37 ps over
  the bar. The estimate is no bound: a lane nearer its room could fall
  short after routing.
* ``held``'s delay cell is a fixed step of the change, chosen from the
  hold misses that a development build measured after routing. The
  change itself reads no hold before routing, so a change with other
  paths could need more delay than one cell gives.
* The loop of the change and its routing took eight of its twelve
  attempts. Four left out spare pins (no access among the held wires, or
  an antenna on lane 2's wire to g38 that jumper repair after routing
  did not mend, since it inserted no jumper), and three turned markers
  of the router's checker on ``eco2_frame_hold`` into keep-outs. Why the
  scratch session's router passes a 0.17 um Metal2 gap to a held net,
  which its own checker flags on the spliced database, was not found;
  the markers all sit at a line end of a changed wire near a held via or
  wire, and the keep-outs mend them one at a time.
* ``held`` is a spare ``sg13g2_dfrbp_1`` outside the scan chains, so
  scan shift and capture do not reach it, and no test coverage figure
  for the chip with it was computed. The four chains of 1,752 flops
  flush as in release 2.1.
* The pad table of the integration manual was not measured again on
  release 2.2; its views' port slacks differ from release 2.1's by
  5.4 ps at most.
* The stricter antenna deck that ``signoff help closing`` gives for the
  kit was not run on either GDS; sign-off's antenna check and the
  change's own ``check_antennas`` passed.
* Sign-off's lock check compared the project with its locked reference
  in run r31. Run r31a's clone path has none beside it, and there
  sign-off judged the check not applicable.
* Weaknesses carried from release 2.1: the specification says the lane
  capture registers share one balanced ``rx_ao`` branch, which neither
  release builds (Release 2.1, clock insertion); the flow's own
  constraint check skips spare flops by name in every stage; the power
  check's exemption by tie net has no self-test of its own.
* Mutants on the patched RTL: sign-off drew its own mutants for level
  ``kasos_efc_eco2``. It caught 26 of 30 of all kinds, with the four
  survivors of release 2.1 (registers left without reset), and 17 of 20
  of the control draw against 18 of 20 on release 2.1. The new control
  survivor, ``gen_lane[4].u_lane_receiver.dropped`` left without reset,
  is the same mutant that sign-off proved equivalent on release 2.1's
  RTL; on the patched RTL it found no proof and ran it as a survivor. No
  test was added for it, and it stays listed.
