r07: RTL fixes for latency and timing
=====================================

Commit 3aa5f56 changed the RTL where r05 and r06 pointed:

* The lane receiver registers each word on the edge that takes its last
  bit, so the SRAM writes the last word on the edge that samples the bit
  after the cluster parity bit. Only the cluster parity error bit is
  combinational into ``A_DIN[28]``.
* Cluster words leave the fragment reader straight from the ``B_DOUT``
  capture register. The late-list compare and the per-entry table compare
  are registered, the table's open and overflow strobes and each lane's
  clock request are registers, and ``CHIP_OFFSET`` is copied into the lane
  clock domain (160 flops).
* The test branch of the ``up_clk`` mux taps controller A's output ahead
  of ``core_ao``, so ``up_clk_out`` no longer hangs on the 545-load
  ``core_ao`` net in shift.

``make test`` on a clean checkout of that commit (``.ci/run`` less its
package installs)::

   === signoff_function passed (19 s)
   === flow passed (309 s)
   === signoff_early passed (52 s)
   === controllers passed (9 s)
   === cases passed (66 s)
   === selftest passed (84 s)
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 and r06
     - r07
   * - queue latency, bench ``latency`` (core cycles)
     - 13
     - 10
   * - func WNS at placement (ns)
     - +1.19
     - +1.09
   * - capture WNS (ns)
     - +0.09
     - +1.09
   * - shift WNS (ns)
     - -5.08
     - +2.18
   * - flops
     - 6,697
     - 6,939
   * - scanned cell area (um2)
     - 636,152
     - 652,576
   * - placed standard cells
     - 35,246
     - 35,262
   * - core side, die (um)
     - 1,753.92, 2,454
     - 1,762.56, 2,464

The worst func and capture path is now the register file's read mux
(``held_address`` to ``read_data``). Hold with ideal clocks is -0.68 ns
at the SRAM inputs and pads, which hold repair after the clock tree must
cover. The timing here uses placement parasitics and ideal clocks.
