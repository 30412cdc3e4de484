r12: last ECO stage, GatPoly fill and the rx_clk root in the channel
====================================================================

``make signoff`` started at commit 29c2799, eight threads a stage, from
the clock tree on (synthesis, floorplan and placement equal to r11's).
The last ECO stage stopped twice and was fixed (commits ff4a8b9 and
e06f155), and ``make signoff`` was started again each time from the
unchanged ECO rounds, so that the stage, the finish and sign-off ran with
the files of commit e06f155: GatPoly fill, the two ``rst_n`` crossing
entries, the capture setup repair and the clock buffer sizing included.

What the changes did
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Capture setup, slow (ns)
     - -0.294 (recovery of ``rst_n``)
     - +0.880
   * - Slew misses, slow corner
     - 75 pins, worst 3.53 ns
     - 6 pins, worst 3.14 ns
   * - Capacitance misses, slow corner
     - 19 pins, worst 466 fF
     - 3 pins, worst 493 fF
   * - Clock pins over 150 ps at typical
     - 90, worst 264 ps
     - 7, worst 168 ps
   * - Crossings
     - ``rst_n`` into SPI and controllers
     - pass
   * - Worst hold (ns)
     - -0.012 (shift, fast)
     - -0.102 (slow), -0.098 (shift, fast)
   * - rx_clk insertion from the pad (ns)
     - 3.379
     - 3.735
   * - rx_clk skew (ns)
     - 0.660
     - 1.024
   * - clk_core insertion, skew (ns)
     - 3.207, 0.648
     - 3.140, 0.655

The last ECO stage mended most of the electrical and clock-edge misses
and the capture recovery. It ran after the hold rounds, however, and its
31 resized clock buffers and 107 rerouted nets left hold misses of up to
0.10 ns, at the slow corner too, which no later round repaired. The flow
now runs hold rounds at the slow and fast corners after that stage
(commit 3f0ca10). All five, run by hand on this run's database in a
scratch folder, found hold misses before repair of 0.04, 0.01, 0.05, 0.11
and 0 ns (func slow, func fast, shift slow, shift fast, capture fast) and
inserted 5, 6, 1, 3 and 0 hold buffers. That database was not finished
or signed off, so whether hold then passes sign-off is open.

Controller B in the middle SRAM channel made rx_clk worse: its tree
branches out from inside the SRAM column, and the latest sink moved from
3.379 to 3.735 ns. The tree stage is back to r11's (commit 80e09a8).

Sign-off
--------

``runs/excerpts/r12_signoff.txt`` has the verdict lines. Setup is met in
every mode (func +0.562, shift +1.578, capture +0.880 ns at the slow
corner); hold is not. IR drop is 0.17% on VDD and 0.12% on VSS at
26.5 mW.

The DRC found the global GatPoly density met with the new fill, but every
fill bar was 1.399 um tall, 1 nm off the 5 nm grid (67,028 markers): the
script truncated 1.4 / 0.001 to 1399. It now rounds, and a copy of this
run's fill made by the fixed script has every bar and square on the grid.
Metal1 to Metal4 stay under 25% in some 800 um windows of the
standard-cell area (13 markers, as in r11), which the kit's metal fill
does not reach between the routes.

Own checks: utilization 52.08% at the start and 56.35% at the end
(41,550 cells); insertion from the pad clk_core 3.140 ns and rx_clk
3.735 ns; skew clk_core 0.655, rx_clk 1.024, sck 0.781 ns, lane capture
0.163 ns; no routed signal wire above Metal5; every scan chain flushes
at its length; idle power 26.5% of full load (6.99 of 26.41 mW).
``runs/excerpts/r12_own_checks.txt`` has the clock and power tables.
