Kasos-EFC design results
========================

These are the results measured on the design itself, in simulation of the
RTL with the kit's cell models. The results of the layout runs and of
sign-off are given in the README and in the run records.

Clock controllers
-----------------

Controller A passes clk_core (8.3167 ns) and controller B passes rx_clk
(12.475 ns), and both switch to scan_clk (40 ns) in shift. The controller
testbench drives both from one tester that keeps to the tester protocol of
the specification (Clock controllers). Each seed applies 300 captures,
each after a shift of 1 to 24 scan_clk pulses, and two thirds of the
captures carry one or two scan_clk pulses for the slow domains. Every
guard time around a scan_en edge is drawn on the 1 ps grid between one and
two scan_clk periods (a quarter of them at exactly one), so scan_en moves
at random phase against both functional clocks and against scan_clk. The
seed also sets the starting phase of each functional clock. Each edge is
binned in eighths of the period of each clock, and every bin must be hit
at both switches.

At each switch the testbench takes three pulses at the controller output:
the last one completed before the scan_en edge, the one in progress at the
edge and the next one. A high pulse must last at least half the period of
the clock that drove it. A low pulse lies between pulses of both clocks,
so it must last at least half the scan_clk period (20 ns). The simulation
runs on a 1 ps grid, and a width within 2 ps of its limit passes. Any
functional pulse in shift counts, whether it leaves the pulse gate or
reaches the output while scan_clk is low.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure, all seeds
     - Controller A
     - Controller B
     - Limit
   * - Captures run
     - 1,800
     - 1,800
     - 300 a seed
   * - Pulses per capture, least and most
     - 2, 2
     - 2, 2
     - exactly 2
   * - Functional pulses in shift
     - 0
     - 0
     - 0
   * - Shift to capture, narrowest scan_clk high (ns)
     - 20.000
     - 20.000
     - 20.000
   * - Shift to capture, narrowest low (ns)
     - 64.983
     - 77.436
     - 20.000
   * - Shift to capture, narrowest functional high (ns)
     - 4.158
     - 6.237
     - 4.158 (A), 6.237 (B)
   * - Capture to shift, narrowest functional high (ns)
     - 4.158
     - 6.237
     - 4.158 (A), 6.237 (B)
   * - Capture to shift, narrowest low (ns)
     - 74.544
     - 51.677
     - 20.000
   * - Capture to shift, narrowest scan_clk high (ns)
     - 20.000
     - 20.000
     - 20.000

The table is the output of ``scripts/check_controllers.sh`` at commit
c1fcee5 with its default seeds, 1 to 6, which gives the same figures on
every run. The functional highs are whole clock pulses, and the low pulses
are long because the tester holds scan_clk low for a scan_clk period on
each side of a scan_en edge, and the first capture pulse comes three to
four functional cycles after scan_en falls.

Two further runs with six random seeds each (``CONTROLLER_SEEDS=random``)
passed with the same counts and high pulses. Only the narrowest low pulses
moved, by less than 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Seeds
     - Run
     - A, shift to capture low (ns)
     - A, capture to shift low (ns)
     - B, shift to capture low (ns)
     - B, capture to shift low (ns)
   * - 1 to 6
     - default
     - 64.983
     - 74.544
     - 77.436
     - 51.677
   * - 839952, 163360, 690038, 929625, 252475, 105661
     - random
     - 64.967
     - 74.299
     - 77.442
     - 52.077
   * - 609972, 603138, 926537, 521235, 274269, 381529
     - random
     - 64.974
     - 74.305
     - 77.493
     - 51.652

The check fails on two planted faults in ``scripts/selftest.sh``. With a
pulse window that never closes, controller A passes 9 to 37 pulses a
capture. With a pulse gate held open in shift, the pulse counts stay at 2
but runt pulses of down to 0.001 ns appear at the shift to capture switch,
and 130,267 functional pulses leave the pulse gate of A in shift.
