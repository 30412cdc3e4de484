Kasos-EFC integration
=====================

Kasos-EFC is delivered as one die, 2,466 um square, with its seal ring and
fill, framed by a ring of IHP SG13G2 I/O cells. Every port ends on a 70 um
square bond pad on TopMetal2 outside the pad ring. In run r20 the pad
centres are 105 um in from the die edge and at least 80 um apart. This manual is for
placing the chip on the hybrid, bonding it, bringing it up and testing it.
Coordinates are in um from the lower left corner of the die seen from
above, as in the GDS. Every figure names the run that made it. The
hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC) are listed
under Hand-off views. The pad table and Status give release 1.1,
measured on the final database and views of run r22. The other figures are those of
release 1.0, from the final database and views of run r20 at commit
6475c47. The release run r21 (commit 1fa99e2, which adds the controller
and reset checks to ``make signoff`` and changes no flow input) rebuilt
the same database, with the same DEF and the same sign-off and own-check
figures, and so did r22. Release 1.1 keeps release 1.0's pads, outline,
placement and clock tree, and where its own figures differ, Status and the
design results (Releases 1.0 and 1.1) give both.

Pads
----

The west side carries the strip-chip lanes and their clock, the east side
the uplink, the south side the core and bunch-crossing clocks, the
commands and the reset, and the north side the SPI port and the test
pads. Signal pads are ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA``.

The budget is the input or output delay that the constraints set at the
bond pad, against the given edge of the clock at its own pad. The slack
is what the final database keeps against that budget, the worst of the
slow and fast corners, with extracted parasitics and propagated clocks.
The scan pads are timed in shift mode and all others in func mode. The
constraints drive every input from an ``sg13g2_buf_4`` and load every
output with the board's 5 pF.

.. pad table begin

Written by ``make pad-table RUN=r29`` (``scripts/pad_table.tcl`` and ``scripts/pad_table.py``) from the final database of run r29.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 12 6 12 16 5 12 14 14 9

   * - Pad
     - Side
     - Centre x, y (um)
     - Cell
     - Dir
     - Clock
     - Budget (ns)
     - Slack setup, hold (ns)
     - Load or driver
   * - ``lane_in[0]``
     - west
     - 105.0, 495.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.599, +2.243
     - sg13g2_buf_4
   * - ``lane_in[1]``
     - west
     - 105.0, 575.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.560, +2.253
     - sg13g2_buf_4
   * - ``lane_in[2]``
     - west
     - 105.0, 842.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.482, +2.276
     - sg13g2_buf_4
   * - ``lane_in[3]``
     - west
     - 105.0, 922.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.578, +2.246
     - sg13g2_buf_4
   * - ``lane_in[4]``
     - west
     - 105.0, 1153.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.520, +2.266
     - sg13g2_buf_4
   * - ``rx_clk``
     - west
     - 105.0, 1233.0
     - sg13g2_IOPadIn
     - in
     -
     - clock, period 12.475
     - -
     - sg13g2_buf_4
   * - ``lane_in[5]``
     - west
     - 105.0, 1313.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.097, +2.398
     - sg13g2_buf_4
   * - ``lane_in[6]``
     - west
     - 105.0, 1544.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.133, +2.387
     - sg13g2_buf_4
   * - ``lane_in[7]``
     - west
     - 105.0, 1624.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.222, +2.353
     - sg13g2_buf_4
   * - ``lane_in[8]``
     - west
     - 105.0, 1895.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.161, +2.356
     - sg13g2_buf_4
   * - ``lane_in[9]``
     - west
     - 105.0, 1975.0
     - sg13g2_IOPadIn
     - in
     - rx_clk rise
     - in 1.2 to 6.2
     - +1.137, +2.363
     - sg13g2_buf_4
   * - ``scan_in[0]``
     - north
     - 380.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - scan_clk rise
     - in 0 to 10
     - +24.618, +0.779
     - sg13g2_buf_4
   * - ``scan_in[1]``
     - north
     - 562.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - scan_clk rise
     - in 0 to 10
     - +24.542, +0.826
     - sg13g2_buf_4
   * - ``scan_in[2]``
     - north
     - 642.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - scan_clk rise
     - in 0 to 10
     - +24.575, +0.825
     - sg13g2_buf_4
   * - ``scan_in[3]``
     - north
     - 726.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - scan_clk rise
     - in 0 to 10
     - +25.604, +0.494
     - sg13g2_buf_4
   * - ``scan_clk``
     - north
     - 906.0, 2361.0
     - sg13g2_IOPadIn
     - in
     -
     - clock, period 40
     - -
     - sg13g2_buf_4
   * - ``scan_en``
     - north
     - 986.0, 2361.0
     - sg13g2_IOPadIn
     - in
     -
     - static at 1 in shift
     - -
     - sg13g2_buf_4
   * - ``test_mode``
     - north
     - 1166.0, 2361.0
     - sg13g2_IOPadIn
     - in
     -
     - static at 0 in func
     - -
     - sg13g2_buf_4
   * - ``scan_out[0]``
     - north
     - 1246.0, 2361.0
     - sg13g2_IOPadOut16mA
     - out
     - scan_clk rise
     - out 0 to 10
     - +19.377, +2.834
     - 5 pF
   * - ``scan_out[1]``
     - north
     - 1326.0, 2361.0
     - sg13g2_IOPadOut16mA
     - out
     - scan_clk rise
     - out 0 to 10
     - +19.980, +2.758
     - 5 pF
   * - ``scan_out[2]``
     - north
     - 1506.0, 2361.0
     - sg13g2_IOPadOut16mA
     - out
     - scan_clk rise
     - out 0 to 10
     - +19.471, +2.781
     - 5 pF
   * - ``scan_out[3]``
     - north
     - 1586.0, 2361.0
     - sg13g2_IOPadOut16mA
     - out
     - scan_clk rise
     - out 0 to 10
     - +20.236, +2.639
     - 5 pF
   * - ``spi_sck``
     - north
     - 1766.0, 2361.0
     - sg13g2_IOPadIn
     - in
     -
     - clock, period 100
     - -
     - sg13g2_buf_4
   * - ``spi_cs_n``
     - north
     - 1846.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - sck fall
     - in 0 to 40
     - +5.354, +0.078
     - sg13g2_buf_4
   * - ``spi_mosi``
     - north
     - 1926.0, 2361.0
     - sg13g2_IOPadIn
     - in
     - sck fall
     - in 0 to 40
     - +3.458, +50.743
     - sg13g2_buf_4
   * - ``spi_miso``
     - north
     - 2106.0, 2361.0
     - sg13g2_IOPadOut16mA
     - out
     - sck rise
     - out 0 to 40
     - +0.712, +51.947
     - 5 pF
   * - ``up_clk_out``
     - east
     - 2361.0, 1606.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk
     - forwarded clock
     - -
     - 5 pF
   * - ``up_data[7]``
     - east
     - 2361.0, 1426.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.431, +1.143
     - 5 pF
   * - ``up_data[6]``
     - east
     - 2361.0, 1346.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.527, +1.116
     - 5 pF
   * - ``up_data[5]``
     - east
     - 2361.0, 1266.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.491, +1.114
     - 5 pF
   * - ``up_data[4]``
     - east
     - 2361.0, 1186.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.543, +1.101
     - 5 pF
   * - ``up_data[3]``
     - east
     - 2361.0, 1106.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.429, +1.116
     - 5 pF
   * - ``up_data[2]``
     - east
     - 2361.0, 1026.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.568, +1.064
     - 5 pF
   * - ``up_data[1]``
     - east
     - 2361.0, 946.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.448, +1.128
     - 5 pF
   * - ``up_data[0]``
     - east
     - 2361.0, 866.0
     - sg13g2_IOPadOut16mA
     - out
     - up_clk_out rise
     - out 1 to 7.5
     - +6.368, +1.133
     - 5 pF
   * - ``rst_n``
     - south
     - 1844.0, 105.0
     - sg13g2_IOPadIn
     - in
     -
     - asynchronous
     - +5.488, -
     - sg13g2_buf_4
   * - ``clk_core``
     - south
     - 1644.0, 105.0
     - sg13g2_IOPadIn
     - in
     -
     - clock, period 8.3167
     - -
     - sg13g2_buf_4
   * - ``cmd[0]``
     - south
     - 1504.0, 105.0
     - sg13g2_IOPadIn
     - in
     - clk_bc rise
     - in 2 to 12
     - +7.497, +3.072
     - sg13g2_buf_4
   * - ``cmd[1]``
     - south
     - 1324.0, 105.0
     - sg13g2_IOPadIn
     - in
     - clk_bc rise
     - in 2 to 12
     - +7.688, +3.019
     - sg13g2_buf_4
   * - ``clk_bc``
     - south
     - 1244.0, 105.0
     - sg13g2_IOPadIn
     - in
     -
     - clock, period 24.95
     - -
     - sg13g2_buf_4

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 24 10 20 26 20

   * - Pad cell
     - Side
     - Centre x, y (um)
     - Cell
     - Net
   * - u_pad_vdd_west_0
     - west
     - 105.0, 405.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_vss_west_0
     - west
     - 105.0, 707.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_iovdd_west
     - west
     - 105.0, 1058.0
     - sg13g2_IOPadIOVdd
     - ``IOVDD``
   * - u_pad_iovss_west
     - west
     - 105.0, 1409.0
     - sg13g2_IOPadIOVss
     - ``IOVSS``
   * - u_pad_vdd_west_1
     - west
     - 105.0, 1760.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_vss_west_1
     - west
     - 105.0, 2065.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vdd_north_0
     - north
     - 472.0, 2361.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_vss_north_0
     - north
     - 816.0, 2361.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_iovdd_north
     - north
     - 1076.0, 2361.0
     - sg13g2_IOPadIOVdd
     - ``IOVDD``
   * - u_pad_iovss_north
     - north
     - 1416.0, 2361.0
     - sg13g2_IOPadIOVss
     - ``IOVSS``
   * - u_pad_vdd_north_1
     - north
     - 1676.0, 2361.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_vss_north_1
     - north
     - 2016.0, 2361.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vss_east_1
     - east
     - 2361.0, 1993.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vdd_east_1
     - east
     - 2361.0, 1786.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_iovss_east
     - east
     - 2361.0, 1696.0
     - sg13g2_IOPadIOVss
     - ``IOVSS``
   * - u_pad_iovdd_east
     - east
     - 2361.0, 1516.0
     - sg13g2_IOPadIOVdd
     - ``IOVDD``
   * - u_pad_vss_east_0
     - east
     - 2361.0, 776.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vdd_east_0
     - east
     - 2361.0, 472.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_vss_south_1
     - south
     - 1993.0, 105.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vdd_south_1
     - south
     - 1734.0, 105.0
     - sg13g2_IOPadVdd
     - ``VDD``
   * - u_pad_iovss_south
     - south
     - 1414.0, 105.0
     - sg13g2_IOPadIOVss
     - ``IOVSS``
   * - u_pad_iovdd_south
     - south
     - 1080.0, 105.0
     - sg13g2_IOPadIOVdd
     - ``IOVDD``
   * - u_pad_vss_south_0
     - south
     - 776.0, 105.0
     - sg13g2_IOPadVss
     - ``VSS``
   * - u_pad_vdd_south_0
     - south
     - 472.0, 105.0
     - sg13g2_IOPadVdd
     - ``VDD``

.. pad table end

Supplies
--------

Each side has two core supply pairs and one I/O supply pair, with I/O
fillers between abutting supply pads.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 30 28

   * - Net
     - Pads
     - Pad cell
     - Voltage (V), typical and corners
     - Feeds
   * - ``VDD``
     - 8
     - ``sg13g2_IOPadVdd``
     - 1.2, from 1.08 to 1.32
     - standard cells and SRAMs
   * - ``VSS``
     - 8
     - ``sg13g2_IOPadVss``
     - 0
     - standard cells and SRAMs
   * - ``IOVDD``
     - 4
     - ``sg13g2_IOPadIOVdd``
     - 3.3, from 3.0 to 3.6
     - pad drivers and receivers
   * - ``IOVSS``
     - 4
     - ``sg13g2_IOPadIOVss``
     - 0
     - pad drivers and receivers

The static IR drop of run r20 (0.17% on VDD and 0.11% on VSS at full
load, from its sign-off run) was computed with the core grid fed at its
supply pads, so it holds only with every VDD and VSS pad bonded. The
current of the pad cells themselves is left out, and IOVDD and IOVSS were
not analysed. The order in which VDD and IOVDD come up has not been
specified or analysed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 46

   * - Clock
     - Pad
     - Frequency (MHz)
     - Period (ns)
     - Use
   * - ``clk_core``
     - ``clk_core``
     - 120.24
     - 8.3167
     - Core logic, SRAM read ports and register file.
   * - ``rx_clk``
     - ``rx_clk``
     - 80.16
     - 12.475
     - Lane clock returned from the hybrid. ``lane_in`` is sampled on its rising edge.
   * - ``clk_bc``
     - ``clk_bc``
     - 40.08
     - 24.95
     - Bunch-crossing clock. ``cmd`` is sampled on its rising edge.
   * - ``sck``
     - ``spi_sck``
     - up to 10
     - 100
     - SPI port, mode 0.
   * - ``up_clk``
     - ``up_clk_out``
     - 60.12
     - 16.6334
     - ``clk_core`` divided by 2, forwarded as ``up_clk_out``. No register inside runs on it from release 3.0 on.
   * - ``scan_clk``
     - ``scan_clk``
     - 25
     - 40
     - Test mode only. Held low in operation.

The chip treats ``clk_core``, ``rx_clk``, ``clk_bc`` and ``spi_sck`` as
unrelated. Every crossing between them passes a synchronizer, a toggle
handshake or a Gray-coded FIFO (``CHIP_OFFSET`` aside, see Programming),
so their phases may drift. Only ``up_clk`` is derived, synchronous 2:1
with ``clk_core``. ``up_data`` changes after the rising edge of
``up_clk_out``, and the far end samples it on the next rising edge and
aligns on the frame CRC. ``clk_core`` must run whenever the SPI port is
used.

Up to release 2.2 the serializer's output registers ran on ``up_clk``. In
release 3.0 they take ``clk_core`` through a clock gate that passes only
the core edges on which ``up_clk`` rises, so ``up_data`` shows the same
bits on the same ``up_clk_out`` edges, but it is launched from
``clk_core`` leaves. These lie earlier against the forwarded clock than
the ``up_clk`` leaves did, so the port hold at the fast corner is a target
of its own. Because ``up_clk_out`` rises only on every second core edge
in func, the block's own func constraints carry a multicycle from
``clk_core`` to ``up_data``, 2 for setup and 1 for hold, counted at the
launch clock (specification, Timing exceptions). The views' top
constraints already relate ``up_data`` to ``clk_core`` with the same
multicycle in func (Hand-off views). Capture needs none, since there
``up_clk`` follows ``clk_core``.

Inside the chip, ``clk_core`` and ``rx_clk`` are gated at their roots. While
no trigger, lane packet or event is in flight and no SPI access is made,
only a small wake-up group, the lane start detectors and the uplink output
are clocked, and the
idle frames go on leaving every 64 core cycles. The gating is not seen at
the pads except in two cases:

* A trigger that arrives while the data clock (event table, readers, merge
  tree and framer) is stopped is taken into the event table one core cycle
  later than with the clock running. It keeps the bunch crossing of the
  ``clk_bc`` cycle in which it was sampled, so the tags that the strip
  chips must send do not change.
* An SPI access runs the data clock on the edge of the access, so a read
  returns the counters and fills as they stand, and a counter write clears
  the counter as it does with the clock running.

Every root gate is open in test mode.

The insertion delays below were measured by the own check ``make
check-clocks`` on the final database of run r20, at the slow corner in
func mode with extracted parasitics. The latest sink of a clock is counted from the clock's source
at the board, and the insertion from the pad cell's bond pin, which the
board driver of the constraints reaches 0.297 ns after the source. The
check gives the pad figure for ``clk_core`` and ``rx_clk`` only.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 20 14 20

   * - Clock
     - Sinks
     - From the source, earliest and latest (ns)
     - Insertion from the pad (ns)
     - Skew (ns)
     - Target
   * - ``clk_core``
     - 5,488
     - 2.694, 3.224
     - 2.926
     - 0.530
     - 3.5 ns insertion, 0.7 ns skew
   * - ``rx_clk``
     - 1,441
     - 2.702, 3.321
     - 3.023
     - 0.619
     - 3.5 ns insertion, 0.7 ns skew
   * - ``up_clk``
     - 16
     - 4.858, 5.018
     - not measured
     - 0.160
     - 0.7 ns skew
   * - ``clk_bc``
     - 38
     - 2.815, 3.023
     - not measured
     - 0.208
     - 0.7 ns skew
   * - ``sck``
     - 67
     - 1.600, 2.122
     - not measured
     - 0.522
     - 0.7 ns skew

Every clock meets its targets in run r20. The ten lane capture registers
lie within 0.111 ns of each other, against 0.5 ns. The ``sck`` skew is set
by the two falling-edge registers, ``spi_miso`` among them, at 2.122 ns,
while the rising-edge sinks span 1.600 to 1.884 ns. The registers of the
clock controllers and the ``up_clk`` divider (six on ``clk_core`` and five
on ``rx_clk``) are listed by the check but not judged. The table is run
r20's, when the serializer ran on ``up_clk``. From release 3.0 on the
check judges no ``up_clk`` domain, since ``up_clk`` has no register
sinks, and it fails if any register is found on a clock outside its list.
Sign-off judges the
edge rate of the clock pins at the typical corner (see Status).

Reset and power-up
------------------

#. Bring up the supplies with ``rst_n`` low and ``spi_cs_n`` high.
   ``test_mode``, ``scan_en`` and ``scan_clk`` are held low in operation,
   because the functional timing is signed off with all three low.
   ``scan_in`` is ignored and ``scan_out`` stays low.
#. Start ``clk_core``, ``rx_clk`` and ``clk_bc``. Keep ``spi_sck`` low.
#. Release ``rst_n``. It is asynchronous, and each clock domain leaves
   reset on its own clock two cycles after ``rst_n`` rises, so the clocks
   must run by then. The SPI registers are clocked by ``spi_sck`` alone
   and take ``rst_n`` without a synchronizer, so ``spi_cs_n`` must stay high
   until ``rst_n`` has risen.
#. Drive the lanes low. After ``rst_n`` or a lane's soft reset, a receiver
   ignores its lane until it has seen 16 consecutive low bits.

The first ``clk_bc`` cycle sampled after the release has bunch-crossing
number 0, the first trigger gets extended tag 0, and the uplink sends a
frame every 64 core cycles, idle frames (header 0x000F) while the event
table is empty.

Programming
-----------

Registers are written and read over SPI in 32-bit transfers, most
significant bit first: bit 31 set for a write, the address in bits 30:24
and the data in bits 15:0. The register map is in the interface manual
(Registers). These rules apply:

* A write takes effect within 8 core cycles after the 32nd rising edge of
  ``spi_sck``. A write cut short by ``spi_cs_n`` writes nothing, and
  ``spi_cs_n`` stays high for at least one ``spi_sck`` period between
  transfers.
* ``CHIP_OFFSET0`` to ``9`` (0x10 to 0x19) may only be written while the
  lane is held in soft reset. The lane reads its offset without a
  synchronizer, and timing sign-off takes that path as static on this
  rule. ``LANE_RESET`` is 0 after ``rst_n``, so a lane is set in soft reset
  first: write ``LANE_RESET`` with bit *i* set, write ``CHIP_OFFSET``\ *i*,
  then clear the bit.
* ``BC_OFFSET`` (0x06, bits 3:0) is added to the bunch-crossing number of
  each trigger, modulo 16, and the result is the tag that the strip chips
  must send for that trigger. It is added as the trigger is taken into the
  event table, and applies to every trigger taken from the core cycle
  after the write. Events already in the table keep the bunch crossing
  they opened with.
* ``TIMEOUT``, ``TRUNC_HIGH`` and ``TRUNC_LOW`` apply from the cycle after
  the write, also while truncation is active.
* Any write to a counter (0x22 to 0x28) clears it, and occurrences in the
  cycle of the write are lost.
* ``CONTROL`` bit 2 (``CLEAR_ON_READ``, 0 after ``rst_n``) makes every
  counter read restart its counter in the same access, so the values
  read add up to every occurrence until a counter saturates. A host that
  polls the counters sets the bit once after reset and then only reads.
  A counter read that reaches the 8th rising edge of ``spi_sck`` restarts
  the counter even if ``spi_cs_n`` cuts it short, and that count is lost,
  so a host must not cut a counter read short while the bit is set. Any
  write to ``CONTROL`` also writes bit 2. Release 1.0 has no such bit
  (Releases).
* ``CONTROL`` bit 1 holds the uplink at frame boundaries, from the first
  boundary at least two core cycles after the write. ``up_clk_out`` runs on
  and every lane sends the training pattern (interface manual, Training
  pattern); in release 2.1 ``up_data`` stays low instead. Bit 0
  holds the command deframer in soft reset without losing triggers.
* To train the far end (release 2.2 and later, Releases), the host sets
  ``CONTROL`` bit 1
  after ``rst_n``, lets the far end set each lane's sampling delay on the
  pattern, and then clears the bit. The first held slot comes at the first
  frame boundary after the write takes effect, and a hold written in the
  first transfer after ``rst_n`` takes effect about six slots after the
  reset, since the first slot starts before any write can complete. The
  far end keeps rejecting held slots by their CRC, so a hold set during
  traffic needs no notice to it.
* ``ID`` (0x00) reads 0x4B45.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - Every clock at its functional period.
   * - shift
     - 1
     - 1
     - Every chain shifts on ``scan_clk`` at up to 25 MHz.
   * - capture
     - 1
     - 0
     - Each clock controller passes exactly two pulses of its functional clock (``clk_core`` and ``rx_clk``), and ``up_clk`` follows ``clk_core``. The ``clk_bc`` and ``sck`` registers capture on ``scan_clk``.

The clock controllers switch between ``scan_clk`` and the functional
clocks only while both are low, which the tester ensures with these
rules:

* ``test_mode`` changes only while ``scan_en`` is low, and ``clk_core`` and
  ``rx_clk`` run throughout test mode.
* ``scan_clk`` is held low for one ``scan_clk`` period before and one after
  each edge of ``scan_en``.
* ``scan_en`` stays low for at least 180 ns in each capture, so that both
  pulse windows have closed before it rises.
* The ``scan_clk`` pulse of a capture rises at least 120 ns after
  ``scan_en`` falls.

In capture the clock domains take their pulses in turn, so that no two
domains capture in the same window. The ``clk_core`` controller pulses
first, the ``rx_clk`` controller follows at least 20 ns later, and the
``clk_bc`` and ``sck`` registers capture on the ``scan_clk`` pulse after
both. The specification (Clock controllers) derives the two figures above.
The testbench lowers ``scan_en``, gives one ``scan_clk`` pulse rising
120 ns later and holds ``scan_clk`` low for one more period before
``scan_en`` rises. Shift and capture can be counted on ``up_clk_out``,
which shows one pulse per ``scan_clk`` pulse in shift and two per capture.
A functional start after test mode begins with a chip reset.

In shift, ``scan_in`` and ``scan_en`` change within 10 ns after the rising
edge of ``scan_clk``, and ``scan_out`` is valid 10 ns before the next
rising edge (the budgets of the pad table). ``scan_out`` passes an AND
with ``test_mode``, so it is low in functional mode.

There are four chains, ``scan_in[i]`` to ``scan_out[i]``. A bit takes as
many ``scan_clk`` cycles to pass a chain as the chain has flops, since the
lockup latches at each change of clock add none. The registers of the two
clock controllers are not scanned. The lengths are those of ``make
check-scan`` on the final database of run r20, which flushed every chain
at its length with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 14 38

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup latches
     - Order
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,751
     - 1
     - ``rx_clk`` registers, then ``clk_core``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,752
     - 0
     - ``clk_core``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,752
     - 0
     - ``clk_core``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,752
     - 3
     - ``up_clk``, ``clk_bc`` and ``sck`` registers, then ``clk_core``

In release 1.1, chain 1 has 1,753 flops. The ``CLEAR_ON_READ`` flop is
its 808th, after ``command_reset_reg``, and ``make check-scan`` in run r22
flushed every chain at its length.

In release 3.0 no register is on ``up_clk``. Chain 3 opens with the
``clk_bc`` and ``sck`` registers, and the serializer's registers are in
the ``clk_core`` segments. At placement the chains hold 1,752, 1,752,
1,752 and 1,753 flops (specification, Scan).

Power
-----

Power was measured by ``make check-power`` on the final database of run
r20 at the typical corner, with extracted parasitics and the gate-level
activity of the testbench runs ``idle`` (no trigger, idle frames) and
``workload`` (full load, event frames in 96% of the frame slots). The
``idle`` run now carries a false packet on lane 3 early in its window, a
clean header with no event open, which briefly wakes that lane and the
data clock.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Run
     - Standard cells (mW)
     - Of which clock (mW)
     - SRAMs (mW)
     - Pads (mW)
     - Total (mW)
   * - ``idle``
     - 2.845
     - 1.839
     - 0.002
     - 4.991
     - 7.84
   * - ``workload``
     - 25.137
     - 14.451
     - 0.088
     - 10.606
     - 35.83

Idle standard-cell power is 11.3% of full load, within the 15% limit but
above the design aim of 10%. The two branches that always run draw
1.95 mW of it, with their registers: ``rx_ao`` (lane capture registers and
start detectors) 1.21 mW and ``core_ao`` (the wake-up group) 0.74 mW. The
breakdown by branch and unit is in the design results (Idle power). The
testbench runs on the netlist without cell delays, so glitch power is not
counted.

Hand-off views
--------------

``make views`` writes the views below from the final database for each
speed grade, the 160.32 MHz set into ``build/kasos_efc/views_160/`` and
the 120.24 MHz set into ``build/kasos_efc/views_120/``, and checks them.
Each folder is complete. The layout, netlists and parasitics do not
depend on the grade and are the same files in both. Every constraint
file and timing model is written with its grade's constraints and names
the grade and the ``clk_core`` period in its first line, so that the two
sets cannot be mixed up. The released set is release
2.1's, written by run r29 at commit 89a0f13. Release 2.0's set was
written by run r26 at commit e3438a5. Release 1.1's set is the one
that run r22 wrote at commit a18ee2c from the ECO database, and release
1.0's the one that run r21 made at commit 1fa99e2. Those three sets hold
func models only, named by corner (``kasos_efc_slow.lib``), one SPEF
copied to the three corners and no top constraints. After 89a0f13,
``make views`` on main writes the views of a revision that is not a
release.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - View
     - File
     - Target
   * - Layout with seal ring and fill, copied from the finish stage
     - ``kasos_efc.gds``
     - ``make views``
   * - Abstract: outline, one pin per port on its bond pads, obstructions on every metal
     - ``kasos_efc.lef``
     - ``make views``
   * - Timing models of each mode (func, shift, capture) at the slow, typical and fast corners, latest arcs
     - ``kasos_efc_func_slow.lib`` to ``kasos_efc_capture_fast.lib``
     - ``make views``
   * - The same models with the earliest arcs
     - ``kasos_efc_func_slow_min.lib`` to ``kasos_efc_capture_fast_min.lib``
     - ``make views``
   * - Netlist without supply connections and without fill, bond pads and antenna diodes, for simulation
     - ``kasos_efc.v``
     - ``make views``
   * - Netlist of every instance with its supply connections
     - ``kasos_efc_power.v``
     - ``make views``
   * - Parasitics at the slow, typical and fast corners
     - ``kasos_efc_slow.spef``, ``kasos_efc_typ.spef``, ``kasos_efc_fast.spef``
     - ``make views``
   * - Constraints of each mode as the timer reads them on the final database
     - ``kasos_efc_func.sdc``, ``kasos_efc_shift.sdc``, ``kasos_efc_capture.sdc``
     - ``make views``
   * - Uplink constraints for the chip top in func and capture mode
     - ``kasos_efc_func_top.sdc``, ``kasos_efc_capture_top.sdc``
     - ``make views``
   * - Pad table
     - this manual, Pads
     - ``make pad-table``

Each timing model is written by an openroad run with one mode at one
corner alone, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold. A model comes as two libraries
of the same cell and arcs. The first holds the latest arcs and the
``_min`` one the earliest, and a top reads them with ``read_liberty
-max`` and ``read_liberty -min``. The early library also gives each
input the smaller input capacitance that the pads have for the earliest
timing (0.195 pF against 0.244 pF at the slow corner).

The models leave the board's driver out, because the integrator's timing
adds its own. The model writer counts an input's driving cell into every
arc from that port (0.1 to 0.17 ns on the clock-tree arcs at the fast
corner, measured on run r18's database), so it runs on constraints
without ``set_driving_cell``. The arcs themselves are measured with the
board driver of the constraints (``sg13g2_buf_4``), so that the pads see
its edge, and the driver's delay from the port to the pad is taken off
each arc.

The model writer gives the cell, its pins and the setup and hold arcs of
the inputs. It gives an output one table, the latest arrival, and only
for clocks defined on ports, and it computes the setup and hold arcs
without the on-chip variation derates. The model run
(``flow/kasos_efc/timing_model.tcl``) therefore measures the arcs in the
block's own timing of the mode and corner:

* An output arc is the arrival at the port, earliest and latest, at each
  load of the table (1 to 15 pF), less the time of the launching clock
  edge and the board driver's delay at that clock's port.
* A setup or hold arc of the model writer is moved by the difference
  between the worst slack of its paths at nominal delay without the
  driver and with the derates and the driver, and by the driver's delay
  at the data and clock ports.
* Paths under ``set_max_delay -ignore_clock_latency`` (``rst_n``,
  ``scan_in`` and, in capture mode, ``scan_out``) leave the clock's
  insertion out, as the bound does. Such an input arc is the delay from
  the pad to the register plus the register's setup or recovery time,
  and such an output arc starts at the register's clock pin.
* A bound that names pins inside the block (``scan_en`` into the
  controllers' synchronizers) cannot reach a top, so such an arc is timed
  again without it, as a top times it. In capture mode it then takes the
  port's own bound of three ``clk_core`` periods. In shift mode no bound
  is left, so the arc is left out of the model and its slack goes to the
  ``scan_clk`` arc of the same edge, which checks the arrival against the
  next ``scan_clk`` edge as the block's bound of one period does.

In the views up to release 2.2 the output registers run on ``up_clk``,
which is generated inside, on the output of the clock mux
``u_up_clk_mux``, so the model writer gives ``up_data`` and
``up_clk_out`` no arc. Every edge of ``up_clk`` is an edge of
``clk_core`` at the port, a rising one in func mode, where ``up_clk`` is
``clk_core`` divided by 2, and the same edge in capture mode, where it
follows ``clk_core`` through the divider bypass. Both ports therefore get
their arcs from ``clk_core``. Because ``up_clk`` is propagated from
``clk_core``, the arrival at ``up_data`` less the time of its ``up_clk``
edge holds the whole path from the ``clk_core`` pad through the clock
tree, the divider register and the mux to the serializer register and
the output pad, which is what an arc from ``clk_core`` must hold. The
same holds for ``up_clk_out``, whose arc ends at the pad through the
forwarding buffers. ``rst_n`` and ``scan_in`` reach registers on
``up_clk`` under the bounds above, and their arcs to ``clk_core`` take
the worse of those paths and their own.

``up_data`` is captured at ``up_clk_out``, and the two share the clock
path from the ``clk_core`` port to the mux output. The block credits that
path with its reconvergence pessimism (0.463 ns between the early and
late arrival at the mux output at the slow corner in func mode, run
r27's database), which two separate arcs cannot carry.
Each arc launched by ``up_clk`` therefore takes the shared path, less the
board driver, at the midpoint of its early and late delay, and the
slack of ``up_data`` in a top equals the block's.

From release 3.0 on, ``up_data`` is launched by ``clk_core`` itself, from
the leaves behind the serializer's clock gate, and no register is on
``up_clk``, so neither ``rst_n`` nor ``scan_in`` reaches one. Only
``up_clk_out`` is still launched through ``up_clk``. The top constraints
below are unchanged. They relate ``up_data`` to ``clk_core`` with a
multicycle of 2 and 1 in func, the relation that the block's own
``func.sdc`` now carries from ``clk_core`` to the ``up_data`` ports. The
views of this structure have not been written or checked yet.

A top that times the uplink in func mode reads
``kasos_efc_func_top.sdc`` after its own clock on ``clk_core``. It
creates ``up_clk_out`` at the model's pin as ``clk_core`` divided by 2.
The model relates ``up_data`` to every rising edge of ``clk_core``,
while only every second one launches it, so setup is checked two
``clk_core`` periods after the launching edge, and hold at that same
edge of ``up_clk_out``. The lines name the instance ``u_kasos_efc``:

.. code-block:: tcl

   create_generated_clock -name up_clk_out -source [get_pins u_kasos_efc/clk_core] -divide_by 2 \
     [get_pins u_kasos_efc/up_clk_out]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks up_clk_out]
   set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks up_clk_out]

In capture mode ``up_clk`` follows ``clk_core``, every rising edge of
``clk_core`` launches ``up_data`` and is captured one period later, and
``kasos_efc_capture_top.sdc`` holds the generated clock alone. It is
divided by 1 rather than combinational, because the model's arcs to
``up_clk_out`` are clock-to-output arcs, which a combinational clock does
not follow:

.. code-block:: tcl

   create_generated_clock -name up_clk_out -source [get_pins u_kasos_efc/clk_core] -divide_by 1 \
     [get_pins u_kasos_efc/up_clk_out]

The output delays of ``up_data`` and the uncertainty of ``up_clk_out``
are those of the mode's constraints. Shift mode times every port against
``scan_clk`` and needs no such lines. A top that derates cell delays must
leave the model's instance out, because its arcs carry the block's
derates. In func mode ``scan_out`` is held low behind ``test_mode`` and
has no arc. The timing of the ports at the pads is in the pad table.

The views stage ends with a check of every model
(``scripts/check_model.tcl``, ``scripts/check_models.py``). Each pair of
libraries is read into a small top, an instance of the model cell with
every port wired to a top port, with the mode's constraints less what
names inner pins, cells or clocks, and with the uplink constraints
above. The worst setup and hold slack at each port is compared with the
block's own at that port, mode and corner, timed on the final database
with that corner's SPEF. The check prints a table
(``reports/check_models.rpt``) and fails on a port that is timed in the
block and has no arc, on a difference above 20 ps, and on anything it
cannot read. Clock ports are not compared. On release 2.1's database
(run r29) the differences are:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - func setup (ps)
     - func hold (ps)
     - shift setup (ps)
     - shift hold (ps)
     - capture setup (ps)
     - capture hold (ps)
   * - ``up_data``
     - +0.1
     - +0.1
     - +0.1
     - +0.1
     - +0.1
     - -0.1
   * - ``up_clk_out``
     - not timed
     - not timed
     - -11.0
     - 0.0
     - not timed
     - not timed
   * - ``spi_miso``
     - -11.0
     - -2.0
     - -11.0
     - -2.0
     - -11.0
     - -2.0
   * - ``scan_out``
     - not timed
     - not timed
     - +0.1
     - -0.1
     - 0.0
     - not timed
   * - ``lane_in``, ``cmd``, ``spi_mosi``, ``spi_cs_n``
     - -11.1
     - -13.0
     - -11.1
     - +0.1
     - -11.1
     - +0.1
   * - ``scan_in``
     - -11.0
     - not timed
     - -11.1
     - -0.1
     - -11.0
     - not timed
   * - ``rst_n``
     - -0.1
     - not timed
     - -0.1
     - not timed
     - +0.1
     - not timed

Each figure is the difference of largest size over the three corners,
the model's slack less the block's, from 501 slacks in all. The setup
differences near -11 ps come from the board driver, whose latest falling
delay into the model's pin is 11 ps above the block's at the slow corner.

The setup and hold arcs of the inputs are scalars, taken at the edge of
the board driver. A driver with a slower or faster edge changes the
pads' delay, which the models do not follow (0.13 ns on a falling
``lane_in`` at the slow corner between an ideal edge and the
``sg13g2_buf_4`` edge, run r27). Up to release 2.2, the arcs that
``rst_n`` and ``scan_in`` get for registers on ``up_clk`` are related to
``clk_core`` and so take the bound that a top gives the port's
``clk_core`` paths.
Where an ``up_clk`` bound is longer (two ``clk_core`` periods for
``rst_n`` in func mode, against one), the arc is shortened by the
difference, so that the top's slack equals the block's.

The extraction writes the typical SPEF and one for each of the slow and
fast corners, whose header scales the capacitance by 1.12 and 0.88
(``*C_UNIT``), and each model is written with its corner's file.

The extraction reads the routed database, and klayout draws the metal
and active fill into the GDS after it, so the fill is in no SPEF file
and in no sign-off timing figure. Sign-off's extraction leaves out fill
held in the database as fill shapes and counts it only as wiring of a
ground net, so the fill's effect is bounded instead (``make
fill-bound``): the Metal1 to Metal5 fill of the GDS is added to a copy of
the final database as grounded wires, which gives more capacitance than
floating fill, and every mode is timed at the slow and fast corners. The
fill keeps 1.0 um from every clock net and from the nets between each
output pad and its launching cell. On release 2.1 (run r29) the fill
added 11.8% to the total net capacitance:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup (ns)
     - Setup, fill (ns)
     - Hold (ns)
     - Hold, fill (ns)
   * - func
     - slow
     - +0.712
     - +0.612
     - +0.105
     - +0.122
   * - func
     - fast
     - +3.885
     - +3.894
     - +0.049
     - +0.056
   * - shift
     - slow
     - +1.270
     - +1.177
     - +0.105
     - +0.122
   * - shift
     - fast
     - +5.718
     - +5.687
     - +0.030
     - +0.052
   * - capture
     - slow
     - +0.834
     - +0.546
     - +0.105
     - +0.122
   * - capture
     - fast
     - +3.885
     - +3.894
     - +0.049
     - +0.056

The worst setup change is -0.289 ns, in capture at the slow corner, and
hold improved everywhere, by 6.5 ps at the least (func, fast corner). The
nets that slow most are data nets, such as
``u_event_builder.g_node[5].u_node.load_data[16]`` (+0.33 ns of stage
delay at the slow corner). An integrator who extracts the GDS with its
floating fill should see figures between the two columns.

The core grid was drawn with pins on TopMetal1 and TopMetal2. The
abstract cuts the supply pins back to the supply bond pads and leaves
the straps as obstructions.

Releases
--------

Release 1.0 is commit 1fa99e2, built by run r21. It has no
``CLEAR_ON_READ``, so ``CONTROL`` bit 2 is ignored and reads 0, and a
counter read leaves the counter as it is.

Release 1.1 is the ECO database of run r22, built by ``make signoff``
from an empty build folder in a clean checkout at commit a18ee2c, which
first rebuilt release 1.0 and came out with the same database. Release
1.1 differs from 1.0 only in ``CONTROL`` bit 2 and the logic behind it,
166 cells added to the placed and routed release 1.0 with no start cell
moved. The pads, pins, outline, placement and clock tree of release 1.0
are kept, apart from the new register on a ``core_regs`` clock leaf, so
what this manual says of pads, supplies, clocks, reset and test holds
for both releases. Commit a18ee2c rebuilds both releases with the same
verdict and figures, but the same database only on the machine where r21
and r22 ran (design results, Repeatability).

Release 2.0 is commit e3438a5, built by run r26 with ``make signoff``
from an empty build folder. It carries ``CLEAR_ON_READ`` in its own RTL,
with release 1.1's function, and has a new clock tree that draws less
power (18.77 mW at full load against 25.14 mW). Its pads, pins, outline,
floorplan, SRAM column, power grid, constraints and scan plan are those
of release 1.1, so what this manual says of pads, supplies, reset and
test holds for it. Its clock insertion and skew are in the README.

Release 2.1 is commit 89a0f13, built by run r29 with ``make signoff``
from an empty build folder. It has release 2.0's function and adds 52
groups of spare cells for metal-only changes (specification, Spare
cells), which are on no chain and no clock net and whose outputs are
open. Its pads, pins, outline, floorplan, power grid, constraints and
scan plan are release 2.0's, and its clock tree is built the same way,
so its insertion and skew differ a little (README). The pad table above
is measured on its final database, and its views are the first with
models of every mode and the uplink constraints.

Release 2.2 adds the training pattern on the held uplink to release
2.1's chip in the metal layers alone, and keeps its pads, pins, outline,
placement, every cell in its place and the clock tree but for one spare
buffer that clocks the new register. It is the ECO database of run r31
(commit 1c26460), whose ``make signoff`` also writes its hand-off views
(``make eco2-views``, in ``build/kasos_efc_eco2/views``) with the same
names, modes and corners as release 2.1's; their view check compared
501 port slacks within 13.0 ps of the block's. Its pad table is
release 2.1's: the change touches no port, pad or pad net, and the port
slacks of its views differ from release 2.1's by 5.4 ps at most
(``up_data[4]`` setup at slow). Its first build, run r30, stopped before routing for want of timing room
on lane 6 (design results, Release 2.2). To rebuild releases 2.1 and 2.2
with their views, clone commit 1c26460, make ``build/`` empty and run
``THREADS=8 make signoff``.

Release 3.0 is in progress and has no layout past the clock stage. It
keeps release 2.2's function, pads, pins and port budgets, and adds a
speed grade with ``clk_core`` at 160.32 MHz, ``up_clk`` and
``up_clk_out`` at 80.16 MHz. Both grades are to be signed off on one database,
built with the 160.32 MHz constraints, and level ``kasos_efc`` times that
database at 120.24 MHz, so one chip is to serve both grades. A module that
runs the chip at the grade supplies ``clk_core`` at 160.32 MHz and
receives the uplink at 80.16 Mb/s a lane; every other clock, port budget
and the register map are as above. The serializer runs on ``clk_core``,
with the multicycle on ``up_data`` in func and the port hold at the fast
corner as a target of its own (Clocks). Its views, pad table and status
will be given per grade when it is built.

Status
------

Sign-off's verdict on each release is OPEN (not signed off). Releases
2.1 (r29) and 2.0 (r26) passed the same 28 checks as release 1.0 in r21
and r22, the power goal among them, with routing open on the same single
item. In r22,
level ``kasos_efc`` (release 1.0) passed 28 checks, the same as in r21
(lock, design, size, structure, bench, placement, antenna, equiv,
crossings, coverage, macros, grid, parasitics, electrical, corners,
slack, constrained, clocks, sdc, exceptions, power, lvs, ir, gatesim,
rtl, mutants, drc and goals). Release 1.1 was judged as a level of its
own, ``kasos_efc_eco1`` at commit a18ee2c, which passed 29 checks, the 28
of release 1.0 and frozen. On both, routing is the one check left open,
on a single item.

The routing check's ``top_layer`` item counts ports. With the kit's pad
ring every signal port is a bond pad that the pad cell draws on
TopMetal2, so the item fails on the 40 signal ports although no routed
wire is above Metal5. Its row in ``signoff/pending`` starts with 'tool:'
(at a18ee2c there is one for each level), and
``scripts/check_routing_layers.tcl`` stands in.
That check walks every routed signal and clock wire and via and fails on
any above Metal5. In r22 it found 40,109 routed nets of release 1.1 with
Metal5 as the highest level.

The own checks, the controller testbench and the four-state reset check
among them, ran in r22 on both databases, in r26 on release 2.0's and in
r29 on release 2.1's, with the spare check and the fill bound, and all
passed. The run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Item
     - State, release 1.1
     - Run
   * - Function, coverage, mutants, equivalence, gate-level simulation, LVS
     - passed, 99.8% of lines and 99.1% of branches of the RTL with ``CLEAR_ON_READ`` covered, 26 of 30 mutants caught (18 of 20 in control logic), gate-level simulation of all twelve runs with the ``CLEAR_ON_READ`` cases on the ECO netlist, equivalence with the netlist synthesized from that RTL
     - r22
   * - ECO targets
     - 166 cells added besides filler cells (at most 300), none removed or moved, frozen pins, ports, outline, placement and clock tree kept
     - r22
   * - Setup, slow corner
     - met in every mode, worst +0.309 ns in capture (uplink serializer), func +0.691 ns (the SPI read multiplexer, +0.258 ns in release 1.0, now buffered), the ``spi_miso`` output in shift +0.659 ns
     - r22
   * - Hold
     - met in every mode and corner (worst +0.014 ns, at the fast corner, as in release 1.0)
     - r22
   * - Slew, capacitance and fanout
     - met in every mode and corner
     - r22
   * - Clock edges at typical
     - met, worst 147.3 ps against 150 ps, in lane 4's receiver, as in release 1.0
     - r22
   * - Crossings, constraints, exceptions, corners
     - passed
     - r22
   * - Static IR drop, power grid, antennas, macros
     - passed, IR drop VDD 0.17%, VSS 0.11%
     - r22
   * - DRC
     - passed, no marker outside the kit's pad cells and bond pads
     - r22
   * - Goals: frame period, queue latency, die area
     - met, 64 core cycles a frame, 10 core cycles of queue latency, die 2,466 um square
     - r22
   * - Routing, ``top_layer``
     - open on a 'tool:' row, the 40 bond pads on TopMetal2, see above
     - r22
   * - Routing layers, own check
     - passed, no routed wire above Metal5
     - r22
   * - Utilization, own check
     - passed, 52.29% at the start (release 1.0's floorplan), 56.25% at the end
     - r22
   * - Clock insertion and skew, own check
     - passed, clk_core 2.926 ns insertion and 0.529 ns skew, rx_clk 3.023 ns and 0.619 ns, sck skew 0.522 ns, lane capture 0.111 ns
     - r22
   * - Scan shift, own check
     - passed, four chains of 1,751 to 1,753 flops each flushed at its length, the new flop 808th of chain 1
     - r22
   * - Idle power, own check
     - passed, 11.3% of full load (2.846 of 25.140 mW)
     - r22
   * - Hand-off views, own check
     - passed, every view has data and covers every port
     - r22
   * - Supply sequencing, ESD and package
     - not analysed
     - none

Some parts were not measured. The equivalence check compares the netlist
with the RTL in functional mode only, and not the ``scan_out`` ports. The
antenna check does not cover the inputs of the output pad cells, for
which the kit's LEF gives no gate area. Glitch power is not counted, and
the insertion of ``up_clk``, ``clk_bc`` and ``sck`` from their pads is not
measured. The limits of the timing models and parasitics of the hand-off
views are given under Hand-off views.
