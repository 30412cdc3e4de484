r35: the first full build at the grade, and its faults
=======================================================

Commits 0181a07 to 0ca6a2e, 2026-12-23. ``THREADS=8 make signoff`` in a
fresh clone of 0181a07 with an empty build folder (the flow builds with
the 160.32 MHz constraints by default), mended in the clone as faults
showed, with a preview sign-off of level ``kasos_efc_160`` on its
finished database before the fill guard. None of its databases reached
a verdict; the machine was shut down during the next build (the release
candidate at 0ca6a2e) and every build folder of this run was lost, so
the figures of attempts 1 and 2 are those their logs showed while they
ran. The release candidate was then built again from an empty folder as
r35b, which is recorded at the end.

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

r35b: the release candidate at 0ca6a2e
--------------------------------------

``THREADS=8 make signoff`` in a fresh clone of 0ca6a2e with an empty
build folder, started at 18:12 and run beside a twin in another path
(own ``HOME`` and ``TMPDIR``, ``KASOS_TWIN=1``). Both reached the same
finish stamp (``finish.d97ff5f1ea797d2c``) at 20:34, with the same
clock stage as attempt 2 (``clk_core`` 5,505 sinks, skew 0.534 ns at the
tree step; ``rx_clk`` as above). Global routing had no overflow and
detailed routing no violation or antenna fault; twelve ECO rounds, the
electrical round (its detailed routing ended with no violation) and
six hold rounds ran. The fill guard added 58 nets in round 1 and passed
at both grades in round 2:

::

    fill bound, slow setup without / with the fill, fast hold
    grade 160  func, capture  +0.2888 / -0.1333 (round 1)  +0.2888 / +0.0263 (round 2)
    grade 120  func, capture  +0.6684 / +0.6510            hold +0.0552 / +0.0508

The finished database's own stage timing at the grade: setup +0.2888 ns
in func and capture (lane 8's SRAM read) and +1.4049 ns in shift, hold
+0.0552 ns at fast in every mode. Views at both grades passed their check
(501 model slacks within 13.0 ps of the block's). Own checks: spares,
utilization, routing layers, controllers at both periods and the reset
check passed; the clock check passed against its 3.5 ns limits with
``rx_clk`` at 3.310 ns from the pad, above the plan's 3.3 ns.

Sign-off of both levels ran with the check of the lock not applicable
(the clone's folder has no lock beside it) and ended at ``SIGNOFF FAIL``
at both levels, 19 checks passed: slack (57 of 57 items), clocks (30 of
30), electrical, corners, parasitics, antenna, DRC (3 of 3, 89 and 97
minutes on the shared machine), LVS (24 of 24), grid, macros, placement,
bench and coverage passed, and routing was open on its ``top_layer``
row alone; every check that reads the routed
netlist stopped again in Yosys, now on ``hold_delay_0_18152``: the hold
rounds name a delay cell and its net with the same prefix, insert_buffer
appends the block's next number, and each round counts from 0, so a net
of one round and a cell of a later one had one name (the only such clash
in the netlist). rtl, structure, crossings, equiv, power, ir, LVS and
gate-level simulation of both levels, and the own scan and power checks,
failed on it, and the goals with them, for want of the power figures.
The ECO correlation passed (360 endpoints, sign-off equal to the rounds
within 1 ps) and the stage agreement passed 6 of 6 within 20 ps (0.0 ps
at every mode and corner), its first run on a real report. Commit
4f71e1d names the nets ``hold_delay_net_N``. The
twin was stopped at its sign-off; its build folder up to finish was
kept for the stage digests.
