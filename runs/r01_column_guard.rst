r01: SRAM column guard
======================

The first floorplan ran on a skeleton netlist of the top, with the pad
ring, the ten SRAMs and stand-in logic, while the RTL was being written.
Its scanned cell area was 355,256 um2, which gives a core of 1,592 um at
52% utilization. The floorplan script stopped as designed::

   ERROR: the SRAM column does not fit: channel 32.49 um, at least 60 um needed

This is the case of DR-7. The column needs 10 x 136.97 um of SRAM, four
10 um back gaps, 20 um of margin and five channels of at least 60 um, so
the core must be at least 1,730 um high, which at 52% takes about
593,000 um2 of standard cells. The full RTL gives 636,152 um2 (r05), so
the column fits with 64.8 um channels. Nothing was changed. The skeleton
was grown to about the real size to go on with the flow.
