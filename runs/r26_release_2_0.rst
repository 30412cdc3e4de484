r26: release 2.0
================

Release 2.0 is run r26: ``THREADS=8 make signoff`` from an empty build
folder in a fresh clone of commit e3438a5, on a machine shared with
other runs (another ``make signoff`` and a test run beside it). It has
release 1.1's function, which the tree carries in its own RTL since
commit cf50fda, and the clock tree planned in run record r23 with the
``rx_clk`` changes that run r25 called for. It took 1 hour 28 minutes from
synthesis to ``6_final`` and 2 hours 12 minutes to the end of sign-off.

Sign-off
--------

::

    OPEN  routing      5 of 6 items passed, 446 s
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Only the ``top_layer`` 'tool:' row is open, as in releases 1.0 and 1.1
(signoff 1.6d, tried again in this run). The goal of at most 20.0 mW of
standard-cell power passed with 18.76 mW (``power_mw`` less pad
and macro power). Every own check passed: utilization, clocks, routing
layers, scan shift through the four chains, idle power, the clock
controllers and the four-state reset check, and the hand-off views.
The self-tests of the project's checks followed, with simulations, and
passed 14 of 14, and ``make`` exited 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r22)
     - Release 2.0 (r26)
   * - Standard-cell power at full load (own check, typical)
     - 25.14 mW
     - 18.77 mW
   * - The same from sign-off (``power_mw`` less pads and SRAMs)
     - 25.13 mW
     - 18.76 mW
   * - Clock group at full load
     - 14.45 mW
     - 8.15 mW
   * - Idle, share of full load
     - 2.846 mW, 11.3%
     - 2.287 mW, 12.2%
   * - Worst setup, slow corner
     - +0.309 ns (capture), func +0.691 ns
     - +0.518 ns (shift and capture), func +0.654 ns
   * - Worst hold, fast corner
     - +0.0145 ns
     - +0.0140 ns (``frame_header[15]`` to ``up_data[7]``, func)
   * - Worst clock pin at typical
     - 147.3 ps
     - 105.9 ps
   * - Insertion from the pad, clk_core and rx_clk
     - 2.926, 3.023 ns
     - 3.016, 3.113 ns
   * - Skew, clk_core, rx_clk, sck; lane capture registers
     - 0.529, 0.619, 0.522; 0.111 ns
     - 0.621, 0.528, 0.487; 0.083 ns
   * - Cells, area, utilization
     - 41,216, 785,788 um2, 56.25%
     - 40,274 placed, 762,565 um2, 55.51%
   * - Static IR drop
     - VDD 0.17%, VSS 0.11%
     - VDD 0.13%, VSS 0.09%
   * - Scan chains
     - 1,751 to 1,753 flops
     - four of 1,752 flops, no mismatch

The rx_clk round after the last ECO stage found 0.587 ns of skew on the
extracted wires and added two delay cells. The capture setup round of
the ECO stage had nothing to mend, since capture read above its 0.6 ns
margin after the clock stage's own capture round.

Worst hold is now on the uplink serializer's ``clk_core`` to ``up_clk``
crossing, 0.04 ps above the +0.014 ns that release 2.0 had to keep; the
lanes' SRAM write addresses, release 1.1's worst, are no longer the
worst. This margin is as thin as release 1.1's and integration should
know it. Commit aafebba, after this run, mends hold to 50 ps instead of
30 ps at the fast and typical corners; it is not part of release 2.0.

Stage times: the ECO rounds took 31 minutes, the last ECO stage 10 and
the six rounds after it 21.

Stage digests
-------------

.. list-table:: Stage digests of r26 (``scripts/stage_digest.sh``)
   :header-rows: 1
   :widths: 20 22 14 10 10

   * - Stage
     - Digest
     - Instances
     - Setup
     - Hold
   * - 1_synth
     - f6f5b6247de296a4
     - 31,036
     - -
     - -
   * - 2_floorplan
     - d7c7bc593324920b
     - 31,213
     - -
     - -
   * - 3_place
     - f2581bd44507d317
     - 36,410
     - 1.64
     - -0.60
   * - 4_1_tree
     - c79e7632cb048974
     - 38,412
     - -0.25
     - -1.41
   * - 4_2_setup
     - b51d99a55612b522
     - 38,412
     - 0.22
     - -1.41
   * - 4_3_capture
     - b51d99a55612b522
     - 38,412
     - 0.99
     - -3.52
   * - 4_4_hold
     - 3417ef22c634b9b7
     - 38,994
     - 4.04
     - 0.05
   * - 4_5_shift
     - 3887bb81119b0cc4
     - 39,288
     - 5.08
     - 0.05
   * - 4_6_capture
     - 3887bb81119b0cc4
     - 39,288
     - 3.99
     - -0.19
   * - 4_7_capture
     - c2b6350a02a92e52
     - 39,288
     - 0.87
     - 0.00
   * - 4_cts
     - 33d4e245f62ee2c3
     - 39,291
     - 0.22
     - 0.06
   * - 5_1_grt
     - b11ba6b908f1eed1
     - 40,115
     - 0.28
     - -4.14
   * - 5_route
     - 6e181b098390c74b
     - 40,167
     - 0.72
     - -4.00
   * - 5_eco_1
     - 3d83c541c181e3a1
     - 40,183
     - 3.95
     - -0.21
   * - 5_eco_2
     - c2cb317c5e20a37c
     - 40,241
     - 3.95
     - 0.03
   * - 5_eco_3
     - c2cb317c5e20a37c
     - 40,241
     - 3.95
     - 0.03
   * - 5_eco_4
     - 65898e9992f0ae33
     - 40,424
     - 2.94
     - 0.05
   * - 5_eco_5
     - 65898e9992f0ae33
     - 40,424
     - 2.94
     - 0.05
   * - 5_eco_6
     - 96bb45e86dcd3164
     - 40,461
     - 0.72
     - 0.09
   * - 5_eco_7
     - 96bb45e86dcd3164
     - 40,461
     - 0.72
     - 0.09
   * - 5_eco_8
     - 96bb45e86dcd3164
     - 40,461
     - 0.88
     - 0.09
   * - 5_eco_9
     - 7d7aa84eca01a17f
     - 40,462
     - 4.52
     - 0.06
   * - 5_eco_10
     - 7d7aa84eca01a17f
     - 40,462
     - 4.52
     - 0.06
   * - 5_eco_11
     - 7d7aa84eca01a17f
     - 40,462
     - 3.96
     - 0.03
   * - 5_eco_12
     - 52cc4b8d72e2e6dd
     - 40,468
     - 0.72
     - -3.74
   * - 5_eco
     - 52cc4b8d72e2e6dd
     - 40,468
     - 0.72
     - -3.74
   * - 5_eco_electrical
     - a7144a890dcd9f89
     - 40,490
     - 0.72
     - -0.04
   * - 5_hold_1
     - 9aba4d145519425c
     - 40,492
     - 0.72
     - -0.04
   * - 5_hold_2
     - 4f49c7cd63aec2f8
     - 40,501
     - 3.98
     - -0.04
   * - 5_hold_3
     - df260e73f498a694
     - 40,515
     - 0.70
     - -0.20
   * - 5_hold_4
     - 8be43c6483fceb1c
     - 40,524
     - 5.45
     - 0.02
   * - 5_hold_5
     - 7053dc9a5189d7f1
     - 40,525
     - 3.98
     - 0.03
   * - 5_hold_6
     - 7053dc9a5189d7f1
     - 40,525
     - 3.98
     - 0.03
   * - 5_eco_final
     - 7053dc9a5189d7f1
     - 40,525
     - 3.98
     - 0.03
   * - 6_final
     - f29b271d7e482b6e
     - 160,996
     - 0.72
     - -3.76

Setup and hold are the worst that a stage log measured on that database, in the mode and at the corners
that ``scripts/stage_digest.sh`` names, not sign-off's figures.

Not checked here
----------------

Release 2.0's commit was not built a second time in another environment.
Run r25 and its twin r25b showed the same 34 stage digests at commit
7005464, whose flow differs from e3438a5 in the lane trees, the lane
gates' drive buffers, the rx_clk round and the own trees' sizing in the
last ECO stage, all of which walk the database in its own order or take
names; that the digests repeat at e3438a5 rests on that reasoning, not on
a second build.
