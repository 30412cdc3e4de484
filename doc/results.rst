Kasos-EFC design results
========================

These are the results measured on the design itself, in simulation with
the kit's cell models: the clock controllers on the RTL, and idle power on
the final netlist of a layout run. They belong to releases 1.0 and 1.1,
and none was measured on the release 2.0 revision now on the tree. The
other results of the layout runs and of sign-off are given in the README
and in the run records.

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
every run. The release run r21 (``make signoff`` at commit 1fa99e2, where
the check is one of the own checks) printed the same figures. The functional highs are whole clock pulses, and the low pulses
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

Idle power
----------

Idle standard-cell power must be at most 15% of the full-load power, and
the design aims at 10%. In run r20 it is 11.3%, 2.845 mW in idle against
25.137 mW at full load. The figures come from ``make check-power`` on the
final database of run r20 (``6_final.odb`` with ``6_final.spef``) at the
typical corner. The activity is that of two gate-level runs of the
top-level testbench on the final netlist, ``idle`` from 5,100 to 90,000 ns
and ``workload`` from 43,108 to 155,792 ns, the windows that the runs
print. In both, 99.3% of the nets are annotated. The netlist is
simulated without cell delays (50 ps on every flop and latch output), so
glitch power is not counted, and the SRAMs and pads are left out of the
ratio.

The ``idle`` run has no trigger in its window, and the uplink sends idle
frames. Early in the window (6.5 us after the start) lane 3 receives a
false packet, a clean header with tag 0 and no cluster while no event is
open. Lane 3's gate and ``core_data`` open for a short time, and these two
branches draw 0.066 mW of the idle figure.

.. list-table:: Power at the typical corner, run r20 (mW)
   :header-rows: 1

   * - Group
     - Idle
     - Full load
   * - Clock tree
     - 1.839
     - 14.451
   * - Registers
     - 0.851
     - 9.636
   * - Other logic
     - 0.154
     - 1.051
   * - Standard cells
     - 2.845
     - 25.137
   * - SRAMs (not counted)
     - 0.002
     - 0.088
   * - Pads (not counted)
     - 4.991
     - 10.606

A branch is the clock network below one root gate, clock mux or clock
controller, with the clock cells and registers that it drives. The two
branches that always run carry 1.95 mW of the idle figure. They are
``rx_ao``, with the lane capture registers, start detectors, reset
synchronizers and busy registers, and ``core_ao``, with the 54 registers
of the wake-up group.

.. list-table:: Power by clock branch, run r20 (mW)
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Branch
     - Registers
     - Idle clock
     - Idle registers
     - Full-load clock
     - Full-load registers
   * - ``u_gate_core_data``
     - 4,908
     - 0.033
     - 0.031
     - 10.951
     - 7.664
   * - ``gen_lane[*].u_gate_rx_lane``, ten together
     - 1,271
     - 0.013
     - 0.001
     - 1.707
     - 1.142
   * - ``u_gate_rx_ao``
     - 150
     - 0.828
     - 0.381
     - 0.828
     - 0.386
   * - ``u_gate_core_ao``
     - 54
     - 0.469
     - 0.268
     - 0.469
     - 0.238
   * - ``u_up_clk_mux``
     - 16
     - 0.126
     - 0.052
     - 0.126
     - 0.063
   * - ``u_controller_b``
     - 5
     - 0.149
     - 0.021
     - 0.149
     - 0.021
   * - Rest: ``core_frame``, ``core_regs``, ``clk_bc`` and ``sck`` muxes, controller A, pad trunks
     - 617
     - 0.221
     - 0.098
     - 0.221
     - 0.121
   * - Total
     - 7,021
     - 1.839
     - 0.851
     - 14.451
     - 9.636

A unit is the first level of the RTL hierarchy, with the event builder
split one level further and the lane and node indices folded. The top
level holds the registers of ``kasos_efc`` itself and those named after an
output port of their module.

.. list-table:: Power by unit, run r20 (mW)
   :header-rows: 1

   * - Unit
     - Idle
     - Full load
   * - Clock tree
     - 1.839
     - 14.451
   * - Fragment readers
     - 0.022
     - 4.363
   * - Queues
     - 0.006
     - 1.876
   * - Lane receivers
     - 0.278
     - 1.206
   * - Other logic
     - 0.154
     - 1.051
   * - Merge nodes
     - 0.004
     - 0.646
   * - Top level
     - 0.095
     - 0.305
   * - Framer
     - 0.045
     - 0.268
   * - Uplink serializer
     - 0.064
     - 0.097
   * - Rest: synchronizers, command FIFO, register file, controllers and others
     - 0.337
     - 0.875
   * - Total
     - 2.845
     - 25.137

Run r12, before the second idle-power design, drew 6.986 of 26.410 mW in
idle (26.5%), with no false packet in its idle run. Most of it was in
``core_ao``, which then clocked 994 registers and drew 4.18 mW in idle,
against 54 registers and 0.74 mW in run r20.

Release 1.1 draws the same power within 0.01 mW. Its idle-power check
ran among the ECO level's own checks in run r22 (``make signoff`` at
commit a18ee2c). It played the same two runs of the release 1.0
testbench on the final netlist of the ECO database and gave 2.846 mW in
idle against 25.140 mW at full load (11.3%). The ECO adds one register
on a ``core_regs`` clock leaf (252 registers below ``u_gate_core_regs``
against 251) and 165 other cells, most of them one in front of each
counter bit, and neither run sets ``CLEAR_ON_READ``.

