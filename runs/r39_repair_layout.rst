r39: the repair of release 3.0, laid out again
==============================================

Run r38 (``runs/r38_repair.rst``) laid out the repair and missed four
targets. Each was traced on r38's databases before r39 started:

* Starting utilization, 53.70% against 52% +- 1. The repair's netlist
  has 706,467 um2 of scanned cells where release 3.0 had 664,419 um2
  (synthesis: 34,615 cells and 7,247 flops against 30,957 and 7,019), on
  the core that kept the freeze's 1,764.48 um. The die is already at the
  ceiling of the sign-off limits (die area at most 6,081,156 um2), so the
  core grows inside it: the core margin goes from 30 to 20 um and the
  core ring from two 10 um rings 4 um apart, 4.5 um out, to two 6.5 um
  rings 3 um apart, 2.5 um out, which keeps 1.6 to 1.8 um between the
  ring and the pads. r38's static IR drop was 0.21% against 2%. The core
  is 1,785.6 um and the utilization check reads 52.43% on r39's floorplan (cells 707,603 um2 and SRAMs 962,666 um2 over 3,185,796 um2 of core rows).
* Full-load power, 20.770 mW at 120.24 MHz against 20.0 (18.95 mW in
  r36). The power check's listing by instance put 0.49 mW on the 96
  registers of the event table's overflow runs and 0.41 mW on the 80
  owed-count registers of the readers, all clocked every cycle because
  each was written every cycle, with its own value when nothing changed.
  Both are now written only on a change, which synthesis turns into 22
  more clock gates (438 against 416). The function is unchanged: bench
  runs align, bcoffset and overflowlate, the reset runs, fullqueue and
  clearread, and workload passed on the change. A bounded equivalence
  check of the two modules against their previous text by Yosys ``sat``
  ran out of its 600 s and proved nothing.
* Setup at 160.32 MHz, -0.077 ns on lane 4's SRAM read (lane 3 -0.062).
  The clock balancing put two ``sg13g2_buf_2`` (``clock_delay_21`` and
  ``22``) ahead of the one leaf that clocks the ``B_CLK`` of lanes 3 and
  4, 0.35 ns. After ECO round 8 the read still had +0.056 ns, and the
  electrical stage then sized ``clkbuf_5_2__f_core_data_clock_regs`` up
  from ``buf_8`` to ``buf_16`` for slew, which brought the registers'
  leaves 0.08 ns earlier, while ``B_CLK`` came 0.03 ns later
  (``report_checks`` at the slow corner on ``5_eco_8`` and
  ``5_eco_electrical`` with their extracted wires). Balancing now never
  delays a ``B_CLK`` pin, and a read stage after the electrical stage
  (``flow/kasos_efc/read_eco.tcl``) gives the registers of a leaf whose
  read is below +0.1 ns one or two ``sg13g2_buf_2`` ahead of their clock
  pins. Run on r38's ``5_eco_electrical`` it put two on each of five
  leaves (36 registers from -0.066 ns), and run again on its output it
  found no read below +0.1 ns and func setup +0.14 ns.
* ``rx_clk`` insertion, 3.629 ns against 3.3 ns, was left as it is.

The first start of r39 (commit 9a300c8) stopped in placement, because
on the larger core the east edge lay 201.3 um from the nearest spare
group (limit 200 um). The lattice offset that the floorplan of release
2.1 was fitted to (171.5 um east of the east region's edge) was tried
against others on the floorplan database with the flow's own centre and
reach procedures, and 192.6 um east and 98 um north gives 55 groups and
196.0 um. r39 was started again at commit b7403cd, and switched to
commit 1b4ae50 at the end of the ECO rounds (the read stage and its
Makefile recipe change only the electrical stage's key), beside r39b,
the same commits built with ``make finish`` in another path with its own
``HOME``.

Stages
------

Placement read -0.513 ns in func at the slow corner with ideal clocks
(r38: -1.390 ns). At the clock stage no delay cell went ahead of a
``B_CLK``: every ``B_CLK`` came at 2.886 to 2.958 ns and the read leaves
at 3.231 to 3.392 ns, with read slack +0.226 to +0.436 ns on estimated
wires (r38: ``B_CLK`` of lanes 3 and 4 at 3.07 ns behind the two
balancing buffers). ``rx_clk`` took 64 delay cells, sinks at 2.683 to
3.253 ns (r38: 97 cells, 3.376 to 3.845 ns).

The ECO rounds ended at +0.08 ns in func and capture at the slow corner.
After the electrical stage the read stage found no SRAM read register
below +0.1 ns (``0 SRAM read registers below 0.1 ns``), with func setup
at +0.07 ns and hold mended by the rounds that follow.

The finish stage then stopped in the fill guard's second round again,
this time at 120.24 MHz: the fill bound read +0.1672 ns in func at the
slow corner without the fill and +0.1039 ns with it, against the
0.258 ns bar, on ``spi_miso``::

    u_pad_spi_sck/p2c (sg13g2_IOPadIn)        0.9475   51.1938 v
    wire18911/X (sg13g2_buf_16)               0.2828   51.4766 v
    u_sck_mux.u_cell/X (sg13g2_mux2_2)        0.6324   52.1090 v
    sck_falling_drive20186/X (sg13g2_buf_16)  0.2967   52.4057 v
    ...
    u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)  3.6433   56.8328 ^
    slack (MET)                                         0.1672

The placer had put the sck mux at (934, 1240) um, 336 um south of where
r38 had it, and 600 um from the rising tree's root buffer, which it drove
over 0.15 pF at a 0.42 ns slew. A stage before the finish stage
(``flow/kasos_efc/sck_drive.tcl``, commit fd60ab5) puts an
``sg13g2_buf_16`` beside the mux for every load but the falling branch.
Tried on r39's ``5_eco_final`` with its extracted wires, it gave
``spi_miso`` +0.5106 ns at 120.24 MHz, shift setup +1.5663 ns at the
slow corner (from +1.2243), and the same hold in every mode. r39 was
then continued at fd60ab5 from the finish stage (only the finish key
changed), and r39b with it.

Results
-------

The finish stage passed: the fill guard kept the metal fill off 174 nets
in its first round, and in its second the bound passed at both grades
(``reports/fill_bound_160.rpt`` and ``fill_bound_120.rpt``):

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup, slow
     - With the fill
     - Hold, fast
   * - 160.32 MHz, func and capture
     - +0.0698 ns
     - +0.0123 ns
     - +0.0559 ns (+0.0553 ns with the fill)
   * - 160.32 MHz, shift
     - +1.5663 ns
     - +1.5201 ns
     - +0.0559 ns
   * - 120.24 MHz, func
     - +0.5106 ns
     - +0.4518 ns
     - +0.0559 ns
   * - 120.24 MHz, shift and capture
     - +1.5663 ns
     - +1.5201 ns
     - +0.0559 ns

The own checks (``make own-checks`` inside ``make signoff``) passed:

.. list-table::
   :header-rows: 1

   * - Check
     - r38
     - r39
   * - Starting utilization
     - 53.70%
     - 52.43%
   * - clk_core insertion and skew
     - 3.136 ns, 0.645 ns
     - 3.019 ns, 0.631 ns
   * - rx_clk insertion and skew
     - 3.629 ns (limit 3.3), 0.537 ns
     - 3.039 ns, 0.543 ns
   * - Lane capture skew
     - 0.118 ns
     - 0.113 ns
   * - Full load, 160.32 MHz and 120.24 MHz
     - 27.206 mW, 20.770 mW
     - 25.420 mW, 19.408 mW
   * - Idle share, 160.32 MHz and 120.24 MHz
     - 10.1%, 11.6%
     - 10.5%, 11.9%
   * - Spares
     - 55 groups
     - 55 groups, 1.83% of the standard-cell area, farthest row site 196.4 um
   * - Scan, routing layers, controllers, four-state reset
     - pass
     - pass

``make views`` failed at both grades on one port. Its model check
compares each port's slack in the timing model with the block's, and
``scan_en`` differs by up to 17.7 ns (shift, fast: model -11.2099 ns,
block +6.4523 ns; capture, slow at 160.32 MHz: model +7.5028 ns, block
+4.0279 ns). The block bounds ``scan_en`` into the controllers'
synchronizers with ``set_max_delay -ignore_clock_latency`` to their first
stages, pins that the model's constraints cannot name, so the model
times the arcs to ``clk_core`` and ``rx_clk`` as ordinary paths from
``scan_clk``. The model writer was not changed.

r39b (``make finish`` at the same commits, another path, its own
``HOME``) has the same 37 stage digests as r39 (``scripts/stage_digest.sh``)
and the same final GDS, sha256 424ddb4b58bf1f44e1bfb49f...

Sign-off (``make signoff``, with ``--record``), from
``reports/signoff_kasos_efc.log`` and ``signoff_kasos_efc_160.log``::

    SIGNOFF FAIL kasos_efc (not signed off): 27 passed; failed: goals; open: routing
    SIGNOFF FAIL kasos_efc_160 (not signed off): 26 passed; failed: slack, goals; open: routing

Every measured item passed but ``routing/top_layer`` (its 'tool:' row).
The failed items were the pending rows that r38 had left:
``pending/cell_power_mw`` at both levels (19.394 and 25.398 mW, under
20.0 and 26.7) and ``pending/setup/func`` and ``pending/setup/capture``
at 160.32 MHz (setup +0.069822 ns), each with "nothing fails under the
pending row: remove the row". Those rows and the own checks' rows that
r39 meets left ``signoff/pending`` at c50a7e2; no whole sign-off run has
been made with that file. The ECO correlation of ``make signoff`` passed
(360 endpoints). CI (``.ci/run``) passed all 12 steps at c58c866.

After the rows left, ``signoff run signoff/kasos_efc_160.toml --only
slack,goals`` (own ``--out``) passed slack (setup +0.069822 ns, hold
+0.055852 ns); goals could not be judged in that run, since it measures
no power figure of its own.
