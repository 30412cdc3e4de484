r29: release 2.1
================

Release 2.1 is run r29: ``THREADS=8 make signoff`` from an empty build
folder in a fresh clone of commit 89a0f13, on a machine shared with its
twin r29b and with the self-tests of run r28. It has release 2.0's
function and adds the spare groups, the ECO rounds at sign-off's RC, the
fill guard and bound, and the new hand-off views. It took 1 hour 3
minutes from synthesis to ``6_final`` and 1 hour 33 minutes to the end
of sign-off. Run r29b built the same commit in another path, with its
own ``HOME`` and ``TMPDIR`` and the added variable ``KASOS_TWIN=1``.

Four earlier starts of the build, side by side with run r28, were
stopped by hand, each in the ECO rounds or sooner, when r28 or a copy of
its databases showed a fault: at 04a4960 the dates in the GDS header, at
398ab17 the 0.3 ns setup margin (fill bound), at 28e38fd the far enable
gate and the ``rst_n`` arc (clock slew, view check), and at 7bf8366 the
``scan_clk`` buffers (``spi_miso`` setup). Run record r28 gives each
cause.

Sign-off
--------

::

    PASS  clocks       30 of 30 items passed, 210 s
    OPEN  routing      5 of 6 items passed, 323 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Only the ``top_layer`` 'tool:' row is open, as in every release (signoff
1.6d, tried again in this run). The power goal passed with 18.97 mW of
standard-cell power. Every own check passed: utilization, spare cells,
clocks, routing layers, scan shift through the four chains, idle power,
the clock controllers, the four-state reset check, the hand-off views
and their model check, the fill bound and the ECO correlation. The
self-tests that follow passed 17 of 17, and ``make`` exited 0.

r29b ended the same way, with every own check and self-test passing,
except that sign-off judged its lock check not applicable (27 passed):
its clone path has no locked reference beside it to compare with.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1 (r29)
   * - Standard-cell power at full load (own check, typical)
     - 18.77 mW
     - 18.98 mW
   * - The same from sign-off (``power_mw`` less pads and SRAMs)
     - 18.76 mW
     - 18.97 mW
   * - Idle, share of full load
     - 2.287 mW, 12.2%
     - 2.326 mW, 12.3%
   * - Worst setup, slow corner
     - +0.518 ns (shift and capture), func +0.654 ns
     - +0.712 ns (func, recovery of lane 0's ``read_data[2]`` from ``u_reset_core``), capture +0.834 ns, shift +1.270 ns
   * - Worst hold, fast corner
     - +0.0140 ns
     - +0.0298 ns (shift, controller A's scan-enable synchronizer)
   * - Worst clock pin at typical
     - 105.9 ps
     - 111.0 ps (lane 3's ``read_data[29]_reg``)
   * - Insertion from the pad, clk_core and rx_clk
     - 3.016, 3.113 ns
     - 3.052, 3.370 ns
   * - Skew, clk_core, rx_clk, sck; lane capture registers
     - 0.621, 0.528, 0.487; 0.083 ns
     - 0.629, 0.628, 0.469; 0.260 ns
   * - Placed cells, cell area, utilization
     - 40,274, 762,565 um2, 55.51%
     - 41,420, 778,946 um2, 56.03%
   * - Static IR drop
     - VDD 0.13%, VSS 0.09%
     - VDD 0.15%, VSS 0.09%
   * - Scan chains
     - four of 1,752 flops, no mismatch
     - four of 1,752 flops, no mismatch

Spare cells
-----------

The placement stage put 52 groups, 1,040 cells and 14,718 um2, with the
farthest row site 198.2 um from a group. On the final database::

    PASS  reach                159591 standard cells within 200 um of a complete group, farthest 197.2 um from g35 at FILLER_0_2510
    PASS  ties                 260 ties on their own nets, at most 8 loads each (limit 8)
    PASS  area                 14718 um2 of 778946 um2 of standard cells, 1.89% (limit 2.5%)
    check_spares: PASS

Tie repair inserted 679 and 1,880 ties as before the spares, so it left
the spare ties alone. The self-test removed group g00, which left a
filler cell 408.2 um from the other groups, and the check failed on it.

ECO rounds and correlation
--------------------------

The rounds mended setup to 0.7 ns and hold to 0.055 ns. Hold at entry of
each round with repairs (worst slack of the round's mode and corner, on
the extracted wires of its input):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Round
     - Mode, corner
     - Hold at entry (ns)
   * - ``5_eco_2``
     - capture, fast
     - -0.19
   * - ``5_eco_3``
     - func, fast
     - -0.15
   * - ``5_eco_4``
     - shift, fast
     - -0.08
   * - ``5_eco_12``
     - capture, fast
     - -0.05
   * - ``5_hold_3``
     - func, fast
     - -0.02
   * - ``5_hold_5``
     - shift, fast
     - -0.09
   * - ``5_hold_6``
     - capture, fast
     - +0.01

``5_hold_5`` mended shift hold at the fast corner to 55 ps on its
input's wires, and sign-off read +0.0298 ns on the final database, the
release's worst hold. Its delay cells, once routed, cost 25 ps of the
margin, within the 41 ps allowed for.

``make eco-correlation`` compared the rounds' timing of ``5_eco_final``
with sign-off's at the 20 worst setup and 20 worst hold endpoints of each
mode and corner (``reports/eco_correlation.tsv``, 360 endpoints):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup, sign-off less rounds (ns)
     - Hold, sign-off less rounds (ns)
   * - func
     - slow, typ, fast
     - -0.000001 to +0.000001
     - 0
   * - shift
     - slow, typ, fast
     - -0.000001 to 0
     - 0
   * - capture
     - slow, typ, fast
     - -0.000001 to +0.000001
     - 0

The two timings agree because the rounds now extract as sign-off does.
The table cannot show what a round loses in its own routing, which the
hold rows above do.

Hand-off views
--------------

The views stage wrote models of every mode at every corner and the top
constraints of func and capture, and the model check compared 501 port
slacks::

    worst difference -13.0 ps at spi_cs_n func slow hold, 501 slacks compared against a limit of 20 ps
    MODELS PASS

``rst_n`` in func, 301 ps off in r28, read -0.1 ps. The pad table of the
integration manual was measured again on this database (``make
pad-table RUN=r29``).

Fill bound
----------

::

    total net capacitance at C_UNIT 1 PF: 430252.1 fF without fill, 480812.8 fF with fill (+11.8%)

    mode     corner        setup   setup fill         hold    hold fill  setup bound   hold bound
    func     slow       +0.7120      +0.6118      +0.1047      +0.1219      +0.6118      +0.1047
    func     fast       +3.8851      +3.8942      +0.0491      +0.0556      +3.8851      +0.0491
    shift    slow       +1.2696      +1.1767      +0.1047      +0.1219      +1.1767      +0.1047
    shift    fast       +5.7180      +5.6868      +0.0298      +0.0524      +5.6868      +0.0298
    capture  slow       +0.8342      +0.5457      +0.1047      +0.1219      +0.5457      +0.1047
    capture  fast       +3.8851      +3.8942      +0.0491      +0.0556      +3.8851      +0.0491

    worst change with fill: setup -0.2886 ns (capture slow), hold +0.0065 ns (func fast)

The finish stage kept the fill 1.0 um from 2,388 routed nets, the clock
network of the three modes and the nets from each output pad back to its
launching cell. The nets whose stage delay grew most are data nets,
``_01549_`` (+0.496 ns at the slow corner, 112 to 159 fF) first.

Stage digests
-------------

``scripts/stage_digest.sh`` gave the same 35 rows for r29 and r29b, and
the two final GDS files have the same sha256
(``16ff0d8e8a10b4ab...``), since the GDS is now written without header
dates:

::

    stage             digest           instances   setup    hold  mode     corners    log
    1_synth           f6f5b6247de296a4     31036       -       -  -        -          -
    2_floorplan       d7c7bc593324920b     31213       -       -  -        -          -
    3_place           79444812f438a0fb     37430    1.05   -0.60  func     slow+fast  3_place_func.log
    4_1_tree          1e3332f4298548b2     39428   -0.30   -1.39  func     slow       4_2_setup.log
    4_2_setup         83d056700bc52d09     39428    0.20   -1.39  func     slow       4_2_setup.log
    4_3_capture       83d056700bc52d09     39428    0.91   -3.44  capture  slow       4_3_capture.log
    4_4_hold          e2880f2d79a08d4a     39966    4.03    0.05  func     fast       4_4_hold.log
    4_5_shift         a28061e93cc21722     40250    5.09    0.05  shift    fast       4_5_shift.log
    4_6_capture       a28061e93cc21722     40250    4.00   -0.15  capture  fast       4_6_capture.log
    4_7_capture       70f4dff180b52848     40250    0.81    0.04  capture  slow       4_7_capture.log
    4_cts             7af925d5ac5421ff     40251    0.20    0.06  func     slow       4_cts.log
    5_1_grt           674c60ba32b713e3     41069    0.21   -4.04  func     slow+fast  5_1_grt.log
    5_route           81a4771c34149d25     41120    0.71   -4.02  func     slow+fast  5_eco_1.log
    5_eco_1           8f14598b762f331c     41135    3.81   -0.19  capture  fast       5_eco_2.log
    5_eco_2           566ad94888dc1628     41258    3.81   -0.15  func     fast       5_eco_3.log
    5_eco_3           9c61de70a9a9c0f9     41292    5.83   -0.08  shift    fast       5_eco_4.log
    5_eco_4           844c2f0b2d43f287     41527    2.82    0.02  func     typ        5_eco_5.log
    5_eco_5           62517fac73f63563     41528    0.71    0.05  func     slow       5_eco_6.log
    5_eco_6           1d15b1e3c389da27     41529    0.71    0.09  func     slow       5_eco_7.log
    5_eco_7           1d15b1e3c389da27     41529    0.71    0.09  func     slow       5_eco_7.log
    5_eco_8           1d15b1e3c389da27     41529    0.83    0.09  capture  slow       5_eco_8.log
    5_eco_9           e55a96c5549d7108     41531    4.44    0.03  shift    typ        5_eco_10.log
    5_eco_10          e887fbd44b485546     41531    3.81    0.05  func     fast       5_eco_11.log
    5_eco_11          e887fbd44b485546     41531    3.81   -0.05  capture  fast       5_eco_12.log
    5_eco_12          1b687d34c733a3c2     41538    0.71   -3.76  func     slow+fast  5_eco_electrical.log
    5_eco             1b687d34c733a3c2     41538    0.71   -3.76  func     slow+fast  5_eco_electrical.log
    5_eco_electrical  c254eb8a73f7bb4e     41611    0.71   -0.01  func     slow       5_hold_1.log
    5_hold_1          76702e0fd73f1782     41624    0.71    0.10  func     slow       5_hold_2.log
    5_hold_2          76702e0fd73f1782     41624    0.71    0.10  func     slow       5_hold_2.log
    5_hold_3          9cd654b57e8f0c2d     41656    1.27   -0.01  shift    slow       5_hold_4.log
    5_hold_4          359b85a9f2c41939     41657    5.72   -0.09  shift    fast       5_hold_5.log
    5_hold_5          448e17ed8b5a7b9a     41670    3.89    0.01  capture  fast       5_hold_6.log
    5_hold_6          3768d11550c4a083     41671       -       -  -        -          -
    5_eco_final       3768d11550c4a083     41671    3.89    0.01  capture  fast       5_hold_6.log
    6_final           9aabfea982e136d9    160882    0.71   -3.75  func     slow+fast  6_final_func.log

The setup and hold columns are what each stage's next log printed, with
the slow and fast corners loaded together where it says so; the hold of
-3.75 ns there is the divided clock's latency mixing the two corners, not
a miss (sign-off, one corner at a time, read +0.0298 ns).

Not done or not checked
-----------------------

- The correlation covers the 20 worst endpoints by sign-off's slack in
  each set; endpoints where the rounds read worse than sign-off were not
  looked for.
- The fill bound leaves out TopMetal and Activ fill, and coupling
  between nets through floating fill. The fill guard covers the clock
  network that the timer reports, which leaves out the divider wires of
  ``up_clk`` in func.
- The models' clock-tree arcs are the model writer's, at nominal delay,
  and the check does not compare them.
- The kit's extraction rules hold one corner, so the slow and fast SPEF
  differ from the typical one in the capacitance unit alone, as
  sign-off's do.
