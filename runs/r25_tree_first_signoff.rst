r25: the power tree through sign-off
====================================

Run r25 is ``THREADS=8 make signoff`` from an empty build folder in a
fresh clone of commit 7005464, the first full run with the clock tree of
run record r23. A second build of the same commit (r25b, ``make
finish``) ran beside it in another clone path, with its own ``HOME`` and
``TMPDIR`` and one added environment variable (``KASOS_PROBE=1``). Both
took about 1 hour 20 minutes from synthesis to ``6_final`` on the shared
machine.

Result
------

Sign-off ended::

    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with only the ``top_layer`` 'tool:' row open, as in r21 and r22 (signoff
1.6d). The power goal passed: 19.29 mW of standard-cell power
(``power_mw`` less pad and macro power) against at most 20.0 mW. Every own
check passed but the clock check::

    rx_clk           1441    2.983    3.745    0.762        3.447        3.5        0.7  FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r22)
     - r25
   * - Standard-cell power at full load (own check, typical)
     - 25.14 mW
     - 19.30 mW
   * - Clock group at full load
     - 14.45 mW
     - 8.67 mW
   * - Idle, share of full load
     - 2.846 mW, 11.3%
     - 2.220 mW, 11.5%
   * - Worst setup, slow corner
     - +0.309 ns (capture)
     - +0.450 ns (shift and capture), func +0.699 ns
   * - Worst hold, fast corner
     - +0.0145 ns
     - +0.0033 ns (lane 1 ``write_binary[3]`` to SRAM ``A_ADDR[3]``)
   * - Worst clock pin at typical
     - 147.3 ps
     - 106.8 ps
   * - Insertion from the pad, clk_core and rx_clk
     - 2.926, 3.023 ns
     - 3.018, 3.447 ns
   * - Skew, clk_core and rx_clk
     - 0.529, 0.619 ns
     - 0.633, 0.762 ns (limit 0.7)
   * - Cells, area, utilization
     - 41,216, 785,788 um2, 56.25%
     - 40,710 placed, 770,425 um2, 55.76%
   * - Static IR drop
     - VDD 0.17%, VSS 0.11%
     - 0.13%

By branch, the clock group fell from 10.92 to 6.01 mW in ``core_data``,
from 0.80 to 0.44 mW in ``rx_ao`` and from 0.43 to 0.18 mW in
``core_ao``. The tree holds 259 tree buffers and 356 leaf buffers where
release 1.1 had 375 and 521, no dummy loads where it had 449, and 598 gate cells
(388 gates, 210 copies) where it had 816.

Misses
------

``rx_clk`` skew. The last ECO stage balanced ``rx_clk`` to 3.131 to
3.702 ns on its input's parasitics, but after its own changes were
routed and extracted the domain spread from 2.983 to 3.746 ns. Its latest
registers sit behind the lane gates, under the builder's trees of
``sg13g2_buf_8`` and five delay cells (lane 7's ``field[1]`` at 3.745 ns),
and its earliest behind lane 5's gate. A round that balanced ``rx_clk``
again on the extracted wires of that stage took the skew to 0.595 ns on
a copy of r25's database, but pushed the insertion to 3.511 ns, over
its 3.5 ns limit.

Hold at the fast corner. Sign-off found +0.0033 ns on a lane's write
address into its SRAM, the same kind of path as release 1.1's +0.0145 ns,
below the +0.014 ns that release 2.0 must keep.

Both led to the change of commit e3438a5, built by run r26: the lane
branches get the flow's own trees and each lane gate a drive buffer,
which took ``rx_clk``'s insertion at the clock stage from 3.40 to 3.05 ns,
and a round after the last ECO stage balances ``rx_clk`` on that stage's
extracted wires.

Repeatability
-------------

``scripts/stage_digest.sh`` gives the same digest and instance count at
all 34 stage outputs of r25 and r25b, from ``1_synth`` through
``6_final``, among them every ECO round. Release 2.0's flow takes the
hold endpoints in name order, and no stage of this commit depended on the
path, ``HOME``, ``TMPDIR`` or the added variable.

.. list-table:: Stage digests of r25 (r25b the same at every row)
   :header-rows: 1
   :widths: 20 22 14

   * - Stage
     - Digest
     - Instances
   * - 1_synth
     - f6f5b6247de296a4
     - 31,036
   * - 3_place
     - f2581bd44507d317
     - 36,410
   * - 4_cts
     - 414ca57539a992b5
     - 39,680
   * - 5_route
     - 5acc6f9d36c684c0
     - 40,530
   * - 5_eco
     - 152b1c83d96e016b
     - 40,800
   * - 5_eco_final
     - 0212bdde6bcd92f9
     - 40,961
   * - 6_final
     - 542eafc8e2f65493
     - 161,057

The full table (every stage, with the timing its logs printed) is
printed by ``scripts/stage_digest.sh`` on the build folder.
