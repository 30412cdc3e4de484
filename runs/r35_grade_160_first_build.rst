r35: the first full build at the grade, and its faults
=======================================================

Commits 0181a07 to 0ca6a2e, 2026-12-23. ``THREADS=8 make signoff`` in a
fresh clone of 0181a07 with an empty build folder (the flow builds with
the 160.32 MHz constraints by default), mended in the clone as faults
showed, with a preview sign-off of level ``kasos_efc_160`` on its
finished database before the fill guard. None of its databases reached
``SIGNOFF``; the machine was shut down during the next build (the
release candidate at 0ca6a2e) and every build folder of this run was
lost, so the figures below are those its logs showed while it ran.

Attempt 1: global routing stopped (ODB-0373)
--------------------------------------------

Synthesis, floorplan, placement with the reset trees and the clock stage
ran; global routing stopped in ``repair_antennas`` with ODB-0373 when the
repair put a diode on ``reset_core_4_844``, a net of the ``clk_core``
reset tree that the tree script marks ``dont_touch``. Trial I of r34 had
not met it, because no reset tree net there needed a diode.

Fix (commit 18b9ad2): ``flow/lib/antennas.tcl`` takes the flag off the
``dont_touch`` nets for the repair alone, puts it back, and lists the
nets that got a diode; global and detailed routing use it. The stage keys
include ``flow/lib/*.tcl``, so the build restarted from the floorplan.

Attempt 2: to the fill guard
----------------------------

With 18b9ad2 and 20fafec pulled into the clone, the build ran from the
floorplan through finish. Clock stage: ``rx_clk`` 1,441 sinks at 2.756 to
3.281 ns from the pad (skew 0.525 ns, 0.361 ns at the lane capture
registers), ``sck`` skew 0.546 ns, ``clk_bc`` 0.195 ns. Global routing
took 94 s with no overflow; detailed routing 769 s with no violation and
no antenna fault. The twelve ECO rounds, the electrical round and six
hold rounds ran, then the finish stage. The fill guard stopped in its
first round:

::

    grade 160  func, capture slow  setup +0.2878 / -0.1115 (fill -0.3993)
    grade 120  func slow           setup +0.6369 / +0.6202
    both       func, shift, capture fast  hold +0.0046 without the fill
               u_event_builder.dropped_low[6]_reg -> u_command_fifo.read_gray[1]_reg/SCD

The hold miss is below the +0.014 ns bar before any fill, so the guard
loop stopped, as written, before it guarded a net. The hold rounds had
read that endpoint at +0.080 ns: they took their endpoints after
``repair_timing -hold``, whose tried and undone changes leave estimated
parasitics on nets it did not keep, and the extracted figure was
+0.0046 ns.

Preview sign-off
----------------

``signoff run --level kasos_efc_160`` with its own ``--out`` on the
finished database before the fill guard: placement 3 of 3 and bench 19 of
19 passed, gate-level simulation 12 of 13; every check that reads the
routed netlist stopped in Yosys with ``Cannot add cell \reset_bc_0_0
because a signal with the same name`` (netlist, crossings, gate-level
simulation, LVS). The reset tree script had named each buffer's output net
as the buffer. The same clash made the SPEF nodes ``NET:INDEX`` of the
1,000 reset tree nets read as pins of the buffer in every ECO round
(STA-1652), which left 1,364 drivers' networks partly unannotated. The
preview's remaining checks were still running when the machine was shut
down, and their results were lost.

Fix (commit 0ca6a2e): the tree's nets are named ``NAME_net``; the hold
rounds take their endpoints on the SPEF before ``repair_timing`` and read
the SPEF again before the delay cells. On attempt 2's database, a capture
fast round with the fix put a delay cell (``dlygate4sd1_1``) in front of
``read_gray[1]/SCD`` and six other endpoints that the repair had left.
The delay cells are guarded by fast-corner setup only; the next build's
sign-off and fill bound show their slow-corner cost.

Checks on r34's helper database
-------------------------------

Two own checks were first run on the database of r34's helper build
(grade 160, no sign-off run):

* The power check stopped with ``cannot read <grade>/netlist.v`` in the
  clock power table; each grade's folder now links the netlist (commit
  20fafec). Standard-cell power at full load on the grade's workload,
  typical corner: 24.98 mW at 160.32 MHz with 10.5% idle, 19.08 mW at
  120.24 MHz with 11.9% idle.
* The view check failed by 100.7 ps on ``up_data``: the models credited
  the reconvergence pessimism of ``up_clk_out``'s divider path, which
  the serializer no longer shares with ``up_data``. The models now take
  the block's own pessimism of the ``up_data`` checks, half on each side
  (commit a92a09b); the check then passed at both grades (worst -2.2 ps on
  ``up_data``, -13.0 ps overall against 20 ps).

Twin
----

A twin of the build at 20fafec in another path (own ``HOME`` and
``TMPDIR``, ``KASOS_TWIN=1``) was started and was lost with the machine
before finish; it had been made obsolete by 0ca6a2e.
