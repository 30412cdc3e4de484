r12: idle-power listing by clock branch and unit
================================================

Run r12 draws 6.99 mW of standard-cell power in idle against 26.41 mW at
full load, 26.5%, where the limit is 15%. This record breaks both figures
down by clock branch and by RTL unit, to show which parts of the clock
network keep running while no event comes in. It is the baseline for the
RTL change that follows, and the same listing on the changed design is
to be compared with it.

The listing is made by ``scripts/measure_power.tcl`` on r12's final
database (``6_final.odb`` with ``6_final.spef``) at the typical corner,
with the two activity windows that r12's own power check cut from its
gate-level bench runs. The idle window runs from 5,100 to 90,000 ns of
run ``idle``, and the full-load window from 43,108 to 155,792 ns of run
``workload``. Each window was measured with::

    THREADS=2 BUILD_DIR=<folder with 6_final.odb and 6_final.spef> STAGE=6_final \
        LABEL=idle VCD=<folder>/idle.vcd VCD_SCOPE=power_bench/bench/dut \
        openroad -no_init -exit scripts/measure_power.tcl

and again with ``LABEL=workload`` and ``workload.vcd``.

Method
------

A branch is the clock network below one root element: a clock gate of
the RTL (``u_gate_*``), a clock mux (``u_up_clk_mux``, ``u_bc_clk_mux``,
``u_sck_mux``) or a clock controller. The roots are found in the
database, and the clock nets are followed down from each through
buffers, inverters, delay cells, synthesis enable gates and their copies
up to the next root. Every clock cell and every register found on the
way (by its clock pin) is added to the branch with its own total from
``report_power -instances``. Registers clocked straight from a pad are the
controllers' own, and the two trunk buffers behind each of the clk_core
and rx_clk pads form branches of their own. The branch sums equal the
clock and sequential groups of ``report_power``, which the script checks.
A register or clock cell counts as clocked in idle when the activity of
its clock pin, or of the cell's output, is not zero in the idle window.

A unit is the first level of the RTL hierarchy, and ``u_event_builder``,
which holds more than a quarter of the registers, is split one level
further. Lane and node indices are folded. Units are taken from the
flattened register names, in which a register that drives an output port
of its module is named after the net above it. The event builder's status
counts, the framer's ``frame_*`` flags and the command receiver's
``trigger_*`` registers are therefore listed as top level, with the
registers of ``kasos_efc`` itself.

A full ``scripts/check_power.sh`` run on the same database, with new
bench runs, gave the same power and the same listing to the last digit,
and failed on the limit as before. On a copy of the database in which one
serializer register was clocked through an AND gate, the listing stopped
the measurement with ``1 registers outside every clock branch``. In the
check's self-test, where the ``core_data`` and ``rx_lane`` gates are held
open, idle rose by 20.2 mW, and the listing put the rise in exactly those
eleven branches (15.1 mW in ``core_data``, 5.1 mW in the lanes).

Totals
------

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - Idle
     - Full load
   * - Clock tree
     - 4.042
     - 15.265
   * - Registers
     - 2.864
     - 10.119
   * - Other logic
     - 0.081
     - 1.026
   * - Standard cells
     - 6.986
     - 26.410
   * - SRAMs (not counted)
     - 0.002
     - 0.088
   * - Pads (not counted)
     - 4.990
     - 10.605

Clock branches
--------------

.. list-table:: Power by clock branch (mW), the ten lane gates ``gen_lane[*].u_gate_rx_lane`` together
   :header-rows: 1

   * - Branch
     - Registers
     - Clock cells
     - Idle clock
     - Idle registers
     - Clocked in idle (registers, cells)
     - Full-load clock
     - Full-load registers
   * - ``u_gate_core_ao``
     - 994
     - 405
     - 2.346
     - 1.829
     - 367, 223
     - 2.370
     - 1.645
   * - ``u_up_clk_mux``
     - 259
     - 85
     - 0.493
     - 0.685
     - 259, 85
     - 0.493
     - 0.809
   * - ``u_gate_rx_ao``
     - 110
     - 78
     - 0.824
     - 0.244
     - 70, 58
     - 0.824
     - 0.267
   * - ``u_controller_b``
     - 5
     - 9
     - 0.131
     - 0.021
     - 5, 9
     - 0.131
     - 0.021
   * - ``u_bc_clk_mux``
     - 38
     - 26
     - 0.080
     - 0.044
     - 16, 15
     - 0.080
     - 0.045
   * - ``u_controller_a``
     - 5
     - 4
     - 0.051
     - 0.032
     - 5, 4
     - 0.051
     - 0.032
   * - ``u_pad_clk_core`` trunk
     - 0
     - 2
     - 0.061
     - 0
     - 0, 2
     - 0.061
     - 0
   * - ``u_pad_rx_clk`` trunk
     - 0
     - 2
     - 0.039
     - 0
     - 0, 2
     - 0.039
     - 0
   * - ``u_gate_core_data``
     - 3,984
     - 1,730
     - 0.003
     - 0.007
     - 0, 0
     - 9.557
     - 6.163
   * - ``gen_lane[*].u_gate_rx_lane``
     - 1,271
     - 596
     - 0.012
     - 0.001
     - 0, 0
     - 1.657
     - 1.136
   * - ``u_gate_core_regs``
     - 210
     - 86
     - 0.002
     - 0.000
     - 0, 0
     - 0.002
     - 0.001
   * - ``u_sck_mux``
     - 67
     - 27
     - 0.000
     - 0.000
     - 0, 0
     - 0.000
     - 0.000
   * - Total
     - 6,943
     - 3,050
     - 4.042
     - 2.864
     - 722, 398
     - 15.265
     - 10.119

The clock cells are the root, the buffers, inverters and delay cells, and
the enable gates with their copies. The gates ``core_data``, ``core_regs``,
``rx_lane`` and the SPI clock stay shut through the idle window, so their
5,532 registers draw nothing there. Every register that is clocked in idle
hangs on ``core_ao``, ``rx_ao``, ``up_clk``, ``clk_bc`` or a controller.

.. list-table:: ``u_gate_core_ao`` in idle (mW)
   :header-rows: 1

   * - Part
     - Registers (clocked)
     - Clock cells
     - Clock
     - Registers
   * - Tree (root gate, buffers and delay cells)
     - 0
     - 211
     - 2.131
     - 0
   * - Write-pointer synchronizers of the ten queues
     - 180 (180)
     - 0
     - 0
     - 0.929
   * - Status counters and flags at top level (``count_*``, ``events_in_table``, ``frame_*``, ``data_active``, ``regs_active``)
     - 43 (43)
     - 0
     - 0
     - 0.225
   * - ``u_event_builder`` counters (``dropped_low``, ``dropped_high``, ``expired_count``, ``lane_request``)
     - 38 (38)
     - 0
     - 0
     - 0.198
   * - ``u_register_file`` counter steps and request synchronizer
     - 34 (34)
     - 0
     - 0
     - 0.175
   * - Event table ``stamp`` and scan step, ungated
     - 20 (20)
     - 0
     - 0
     - 0.113
   * - Event table behind 58 enable gates (``scan_age``, ``scan_stamp`` clocked)
     - 419 (34)
     - 116
     - 0.146
     - 0.080
   * - Framer slot counter and hand-over
     - 7 (7)
     - 0
     - 0
     - 0.048
   * - Command FIFO write-pointer synchronizer
     - 6 (6)
     - 0
     - 0
     - 0.031
   * - Reset synchronizer, reader ``overflow_valid`` and ``retire``, up_clk divider
     - 5 (5)
     - 0
     - 0
     - 0.031
   * - Queue read side, register file and top level behind 39 enable gates
     - 242 (0)
     - 78
     - 0.070
     - 0.000
   * - Total
     - 994 (367)
     - 405
     - 2.346
     - 1.829

A register clocked at 120.24 MHz draws about 5.2 uW, and the
``core_ao`` tree adds about 4.6 uW for each of the 465 sinks that it
clocks in idle (367 registers and 98 enable gates).

The other branches that run in idle hold few kinds of register. On
``up_clk`` the 256 shift registers of ``u_uplink_serializer`` draw
0.677 mW and the tree 0.493 mW. On ``rx_ao`` the lane receivers'
``armed``, ``lane_capture``, ``lane_previous`` and ``start_pulse``
(40 registers, 0.140 mW), the lane reset synchronizers (20, 0.070 mW)
and the lane gate enables (10, 0.035 mW) are clocked, and the tree of 57
buffers draws 0.812 mW. On ``clk_bc`` the command receiver (9), the
trigger registers (5) and the reset synchronizer (2) run.

Units
-----

.. list-table:: Standard-cell power by unit (mW), clock tree apart
   :header-rows: 1

   * - Unit
     - Registers
     - Idle
     - Clocked in idle
     - Full load
     - Clocked at full load
   * - Clock tree
     -
     - 4.042
     -
     - 15.265
     -
   * - ``u_event_builder.g_lane[*].u_queue``
     - 990
     - 0.929
     - 180
     - 1.882
     - 990
   * - ``u_uplink_serializer``
     - 256
     - 0.677
     - 256
     - 0.801
     - 256
   * - Top level
     - 375
     - 0.241
     - 49
     - 0.275
     - 283
   * - ``u_event_builder``
     - 51
     - 0.198
     - 38
     - 0.189
     - 51
   * - ``u_event_builder.u_table``
     - 409
     - 0.193
     - 54
     - 0.209
     - 379
   * - ``u_register_file``
     - 170
     - 0.176
     - 34
     - 0.176
     - 34
   * - ``gen_lane[*].u_lane_receiver``
     - 1,160
     - 0.140
     - 40
     - 1.080
     - 960
   * - Other logic
     -
     - 0.081
     -
     - 1.026
     -
   * - ``gen_lane[*].u_reset_lane``
     - 20
     - 0.070
     - 20
     - 0.070
     - 20
   * - ``u_event_builder.u_framer``
     - 296
     - 0.048
     - 7
     - 0.275
     - 295
   * - ``u_command_fifo``
     - 32
     - 0.044
     - 6
     - 0.037
     - 32
   * - ``gen_lane[*].u_gate_rx_lane``
     - 10
     - 0.035
     - 10
     - 0.028
     - 10
   * - ``u_controller_a``, ``u_controller_b``
     - 10
     - 0.053
     - 10
     - 0.053
     - 10
   * - ``u_command_receiver``
     - 9
     - 0.016
     - 9
     - 0.016
     - 9
   * - ``u_reset_core``, ``u_reset_up``, ``u_reset_bc``, ``u_up_clk_mux``
     - 7
     - 0.029
     - 7
     - 0.029
     - 7
   * - ``u_event_builder.g_lane[*].u_reader``
     - 1,527
     - 0.014
     - 2
     - 4.356
     - 1,047
   * - ``u_event_builder.g_node[*].u_node``
     - 1,581
     - 0.002
     - 0
     - 0.644
     - 1,581
   * - ``u_spi_port``
     - 40
     - 0.000
     - 0
     - 0.000
     - 0
   * - Total
     - 6,943
     - 6.986
     - 722
     - 26.410
     - 5,964

What must stop in idle
----------------------

At an unchanged full load the limit is 3.96 mW, so idle must lose
3.02 mW. The uplink must keep sending idle frames and the lanes must keep
watching for a start bit, so ``up_clk`` (1.18 mW), ``rx_ao`` (1.07 mW),
the two controllers with their pad trunks (0.33 mW), ``clk_bc``
(0.12 mW) and the other logic (0.08 mW) stay, 2.79 mW together, and the
shut branches add 0.03 mW. That leaves 1.15 mW for ``core_ao``, which
now draws 4.18 mW.

``core_ao`` must therefore shrink to the few registers that idle needs,
such as the framer slot counter, the up_clk divider, the reset
synchronizer and the gate enables. The ten queues' write-pointer
synchronizers (0.93 mW) must not be clocked while their lane is quiet.
The status counters, the event builder's counters, the register file's
counter steps and the event table's stamp and scan must move behind a
gate that is shut in idle (0.71 mW of ungated registers, and 0.23 mW in
the event table's enable gates and scan registers). The tree is the
larger share, 2.13 mW for 465 clocked sinks, and it shrinks with them.
The serializer's shift registers and the ``rx_ao`` tree are the next
largest items, should the margin prove too small.

Not measured
------------

The figures come from one idle window of 84.9 us before the first SPI
access, so an SPI access, the ``core_regs`` gate and the ``sck`` clock
were not seen in idle. The bench runs simulate with zero-delay clock
cells and a 50 ps delay on register outputs, so glitch power is not in
the figures. 1,037 pins (0.7%) had no activity from the VCD. On the
clk_core and rx_clk pad nets, which clock the controllers' own registers,
the activity comes from the clock definitions rather than from the VCD. Only the typical
corner was measured. Pads and SRAMs are left out of the standard-cell
figure, as in the check itself: the pads draw 4.99 mW in idle, 4.29 mW of
it in the ``up_clk_out`` pad.
