r33: make signoff on main after the training pattern joined the tree
=====================================================================

Run r33 is ``THREADS=8 make signoff`` from an empty build folder in a
fresh clone of commit db963d5 in another path, the first full build of
the tree with release 2.2's function in its own RTL, at the default grade
of 120.24 MHz. It is no release. It took 1 hour 51 minutes and ended with
make's exit 2, for two own checks: the fill bound, a miss of this layout,
and the view check, a fault of the grade setting that commit 590f3df
mends.

Sign-off
--------

Level ``kasos_efc`` ended as releases 2.1 and 2.2 did::

    OPEN  routing      5 of 6 items passed, 300 s
            fail top_layer: 40 nets above Metal5: clk_bc on TopMetal2 at 1244.000 105.000 um, ... [open: tool: ...]
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Equivalence, gate-level simulation (24 items) and LVS passed on the
netlist with ``held`` as a scan flop. ``--record`` wrote the level's 18
figures into ``runs/signoff.csv``, which now holds this run's in place of
r31's release 2.1 figures.

.. list-table:: r33 beside release 2.2 (r31)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (r31)
     - r33
   * - Setup at slow: func, capture, shift (ns)
     - +0.712, +0.506, +1.270
     - +0.567, +0.724, +1.331
   * - Hold at fast (ns)
     - +0.030 (shift)
     - +0.032 (shift)
   * - Fill bound, worst setup (ns)
     - +0.295 (capture)
     - +0.120 (capture), under the +0.258 ns bar
   * - Worst clock pin at typical (ps)
     - 111.0
     - 100.0
   * - Full-load standard-cell power (mW), idle
     - 18.99, 12.3%
     - 18.78, 12.2%
   * - Insertion from the pad: clk_core, rx_clk (ns)
     - 3.051, 3.370
     - 3.030, 3.267
   * - Skew: rx_clk, lane capture (ns)
     - 0.628, 0.260
     - 0.654, 0.321
   * - Scan
     - 7,008 scan flops, ``held`` on no chain
     - 7,009 scan flops in chains of 1,752 to 1,753, flushed

The func figure is ``spi_miso`` in both. Spares, utilization, clocks,
routing layers, scan, power, the controllers at both periods, the
four-state reset check and the ECO correlation (360 endpoints) passed.
The final GDS has sha256 ``904949fc1cfeb39d...``.

Fill bound
----------

::

    mode     corner        setup   setup fill         hold    hold fill  setup bound   hold bound
    func     slow       +0.5670      +0.3281      +0.0916      +0.1110      +0.3281      +0.0916
    capture  slow       +0.7243      +0.1202      +0.0916      +0.1110      +0.1202      +0.0916 setup below +0.258
    FAIL: the bound breaks a timing target

The path is the recovery of lane 7's ``read_data[7]`` from ``rst_n`` in
capture, which bypasses the reset synchronizers and is bounded by one
core period. ``rst_n`` reaches the ``read_data`` registers of the SRAM
bands through a chain of seven ``sg13g2_buf_1`` and ``sg13g2_buf_2``
fanout buffers, each loaded to 0.1 to 0.2 pF, so the fill's capacitance
costs it 0.604 ns (arrival 7.837 ns with the fill). The fill guard keeps
fill from clock nets and output pad nets only. The same nets carry the
func reset from ``u_reset_core`` (+1.802 ns at sign-off, +3.214 ns in
release 2.1). The miss stands in ``signoff/pending`` under the own key
``fill_bound``.

View check
----------

``make views`` stopped in the view check's model side::

    ERROR: constraints/clocks.tcl: cannot carry 'switch' to the top

``scripts/check_model.tcl`` rebuilds each mode's constraints for the
small top line by line and refuses commands it does not know; the grade
setting of ``constraints/clocks.tcl`` is a ``switch``. Commit 590f3df
evaluates it like the file's settings. ``make views`` at that commit on
this build folder then passed, 501 port slacks within 13.0 ps of the
block's, and the view check's self-test failed as it should (``up_data[3]
func slow setup: timed in the block, no arc in the model``). With the
views missing, the self-test had failed in the run (38 of 39 passed).

What it tells the grade
-----------------------

Reset recovery of the ``clk_core`` registers is 1.4 ns worse in this
layout than in release 2.1: +0.812 ns in capture from ``rst_n`` and
+1.802 ns in func from ``u_reset_core``, against +2.207 and +3.214 ns.
With the period 2.08 ns shorter, that is about -1.3 ns in capture and
-0.2 ns in func at 160.32 MHz, before the fill. Run r32's estimate for
this class, which rested on release 2.1's layout, was +0.955 ns. The
class is therefore a third binding class of the grade, and the planned
reset tree is needed. The same estimate as r32's, made from this build's
clock stage and sign-off in place of release 2.1's, gives the capture
uplink -0.30 to -2.24 ns on five lanes, the SRAM reads -0.001 ns on lane 5
and at most +0.26 ns on the others, the register file read +0.372 ns
(+0.858 ns from release 2.1) and every other class of ``clk_core`` +0.8 ns
or more. The spread between the two estimates, up to 0.5 ns a class,
shows how far one layout's later stages differ from another's.

The flow's own stage reports load both corners in one session (r32): at
``6_final`` its func session reads hold -3.95 ns, where sign-off reads
+0.045 ns at fast.

What failed or went unchecked
-----------------------------

* The fill bound (above); no fix was tried.
* The view check in the run; passed after 590f3df on the same database.
* Level ``kasos_efc_160`` was not run on this layout.
