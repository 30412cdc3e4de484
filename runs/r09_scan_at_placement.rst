r09: scan chains in the committed flow
======================================

From commit f3822be the placement stage stitches the chains. A clean copy
of that commit's flow on the RTL of r07::

   PASS  scan chains              4 chains from scan_in to scan_out through all 6929 scan flops
   PASS  scan chain balance       lengths 1732 1732 1732 1733 for 6929 scan flops (quarter 1732 +- 10%)
   PASS  scan chain grouping      chain 0 opens with rx_clk, chain 3 with up_clk, clk_bc and sck, clk_core fills every chain
   PASS  scan chain ends          no chain ends on a synchronizer's first stage, no controller register scanned
   3_place func WNS 1.07 ns TNS 0.00 ns
   3_place shift WNS 2.18 ns TNS 0.00 ns
   3_place capture WNS 1.07 ns TNS 0.00 ns

Placement took 339 s and the early sign-off run passed lock, exceptions,
constrained and sdc.
