r03: first placement of the full RTL
====================================

Synthesis of the full RTL at ``EVENTS`` = 16 gave 31,300 cells (7,022
flops, 427 enable clock gates, 64 pads, 10 SRAMs). The floorplan gave a
scanned cell area of 665,431 um2, a core of 1,769.76 um, a die of 2,470 um,
68.01 um channels and 52.00% utilization. Placement then held 37,671
instances: 3,637 repair buffers and 2,559 tie cells, one for each constant
SRAM pin, came on top of synthesis.

Timing at the slow corner with ideal clocks::

   func     WNS -4.86 ns  TNS -3558.42 ns
   shift    WNS -5.16 ns
   capture  WNS -4.86 ns

The worst logic path ran from a queue's read data capture register
(``g_lane[1].u_queue.read_data[6]``) through the header compare and the
late-list search to ``u_reader.late_valid[14]``, 12.5 ns of logic against
8.3 ns.

Choice of ``EVENTS``
--------------------

The data-path synthesis at the three sizes gave, with the SRAMs as
boxes:

.. list-table::
   :header-rows: 1

   * - ``EVENTS``
     - Mapped cells
     - Flops
     - Standard-cell area (um2)
   * - 12
     - 24,895
     - 5,014
     - 443,429
   * - 16
     - 27,073
     - 5,374
     - 480,690
   * - 20
     - 29,465
     - 5,734
     - 518,608

At 16 the placed design was already 5,700 cells over the planned 32,000,
so 12, the smallest size the specification accepts, comes nearest. r05
gives its placement.
