r19: the last ECO stage's fixes on r16's database
=================================================

Run r16's build folder (stages up to the ECO rounds from commit aa62545)
was taken on through the last ECO stage, hold rounds, finish and a full
``signoff run`` twice, to judge the fixes for r18's open items before the
release run. The ECO stages ran on 6 threads, the release run on 8.

First pass, commit 8691ea2
--------------------------

* One ``sg13g2_dlygate4sd2_1`` (about 0.4 ns at the slow corner) on the
  sck mux's ``scan_clk`` input in place of ``sg13g2_dlygate4sd3_1`` and
  ``sg13g2_dlygate4sd1_1`` (about 1 ns), which had left the ``spi_miso``
  output 0.053 ns short in shift and capture.
* The far-leaf step passed over any tree net with a sink that is not a
  register. The net behind ``clkbuf_4_15_0`` of the ``rx_ao`` tree drives
  six registers of lanes 8 and 9 (at x 1,270 to 1,340 um, y 1,780 to
  2,000 um, beside the wake-up group, not on the west strip as r18's
  record says) from 1 mm away, and carries one of the tree builder's
  dummy loads (``clkload343``, an inverter with no output net) beside
  its driver. Dummy loads now stay on the driver's net and the registers
  get the buffer.

``signoff run --only timing`` then passed slack and clocks, and failed
electrical on one net::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _25669_/A1 2.535 ns (at most 2.507)

The net ``_04634_`` runs 660 um from a ``sg13g2_a21oi_1`` at x 569 um
to three gates at x 1,225 um. The last ECO stage read 155 fF and 1.99 ns
on it from the ECO rounds' extraction, under its 15% margin (2.13 ns).
The final extraction gave 178 fF and 2.28 ns, after the rounds that
follow had rerouted around it, and sign-off's maximum RC (capacitance
times 1.12) 2.535 ns. It was under the limit in r18 by a few
picoseconds.

Second pass, commit 6475c47
---------------------------

The last ECO stage repairs slew and capacitance to 25% under the limits.
On the same input it sized 118 drivers on extracted load (83 at 15%),
and ``repair_design`` inserted 9 buffers and resized 12 cells; 421 nets
were rerouted (295 at 15%). The hold rounds after it found nothing to
mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19, second pass
   * - Setup, slow corner (ns)
     - func +0.250; ``spi_miso`` output in shift and capture -0.053
     - func +0.258; ``spi_miso`` output +0.660 in shift and capture
   * - Hold, worst (ns)
     - +0.029
     - +0.014 (fast, an SRAM write address)
   * - Slew and capacitance misses
     - none
     - none
   * - Clock pins over 150 ps at typical
     - 6, worst 210 ps
     - none, worst 147 ps
   * - Shift port skew of ``scan_clk``, slow (limit 1.2 ns)
     - 0.773 ns
     - 0.915 ns
   * - clk_core insertion, skew (own check, ns)
     - 2.926, 0.532
     - 2.926, 0.530
   * - rx_clk insertion, skew (own check, ns)
     - 3.025, 0.631
     - 3.023, 0.619

The sign-off run passed every check but two: routing, open on its
'tool:' row only, and record, whose figures in ``runs/signoff.csv`` were
r18's (setup slack recorded as -0.053 ns). Only the clock check of the
own checks was run on this database. The worst clock pin at typical is
3 ps under its limit, and the release run's ECO stages run on a
different thread count, so its figures may differ slightly.
