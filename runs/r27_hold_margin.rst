r27: hold margin of 50 ps
=========================

Run r27 is ``THREADS=8 make signoff`` from an empty build folder in a
fresh clone of commit aafebba, which follows release 2.0 and changes one
thing: the ECO rounds mend hold to 50 ps at the fast and typical corners
instead of 30 ps. In run r25 a lane's SRAM write address, mended to
30 ps on the rounds' nominal parasitics, read +3.3 ps at sign-off.

::

    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (r26)
     - r27
   * - Worst hold, fast corner
     - +0.0140 ns
     - +0.0410 ns
   * - Worst setup, slow corner
     - +0.518 ns
     - +0.474 ns (``spi_miso`` in shift and capture), func +0.654 ns
   * - Standard-cell power at full load, sign-off
     - 18.76 mW
     - 18.76 mW
   * - Idle, share of full load
     - 12.2%
     - 12.2%
   * - Skew, clk_core, rx_clk, sck; lane capture registers
     - 0.621, 0.528, 0.487; 0.083 ns
     - 0.617, 0.536, 0.487; 0.084 ns
   * - Placed cells, cell area
     - 40,274, 762,565 um2
     - 40,368, 764,026 um2

Every own check passed. The larger margin bought hold, but it was set by
hand from one endpoint, and the rounds still timed every corner on the
nominal parasitics. Release 2.1 replaces it with the rounds' extraction
at sign-off's RC (run record r29), and r27's databases and sign-off folder
served as the reference for that change, for the correlation of the
rounds' timing with sign-off's, and for the first fill bound:

- With the nominal SPEF at every corner, the rounds' timing of r27's last
  ECO database read slow setup up to 0.348 ns and fast hold up to
  0.017 ns optimistic against sign-off at the same endpoints. Extracted as
  sign-off extracts, it matched sign-off to within 1e-6 ns at the 20
  worst setup and hold endpoints of every mode and corner.
- The func hold round at the fast corner, run again on a copy of
  ``5_hold_2``, mended lane 1's ``B_ADDR[5]`` from -0.030 to +0.031 ns,
  and it read -0.010 ns once its delay cells were routed, a loss of
  41 ps inside one round.
- The metal fill of r27's GDS, added as grounded wires, took setup in
  shift and capture from +0.474 to +0.059 ns on the ``spi_miso`` output
  path and hold in shift at the slow corner to -0.011 ns. Keeping the
  fill 1.0 um from every clock net gave +0.275 ns, and from the output
  pad nets as well +0.376 ns, with hold at slow +0.077 ns and the kit's
  density deck clean.

r27 was not a release and is not recorded in ``signoff.csv``.
