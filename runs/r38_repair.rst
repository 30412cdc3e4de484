r37 and r38: the repair of release 3.0
======================================

The repair mends five defects of release 3.0 in one layout: answers to
more overflowed triggers than a late list holds (now counted in trigger
order), a lane soft reset while the merge tree holds the reader (the
reader marks the events of the reset after the release), the uplink
assertion at the end of test mode, the overlapping capture windows of the
two controllers at 120.24 MHz (controller B now pulses two ``rx_clk``
cycles later), and ``scan_en``, which no mode timed (now data in shift
and capture, with a buffer tree and seven delay cells of its own). The
own scan check counts a falling-edge flop as taking no shift of its own,
``rx_clk`` balancing stops 0.1 ns below the latest register, and
balancing cells of a later session are numbered on.

r37 (commit 0fe2df4) was stopped in detailed routing, 50 minutes in.
The exception listing on its clock-stage database counted no endpoint
under the full false path from ``scan_en`` into the controllers'
synchronizers in shift, and sign-off's constrained check wants an
asynchronous input to keep a bound (``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``). Commit 2915449
gives them a bound of one ``scan_clk`` period and a false hold, and the
early sign-off run of both levels on r37's placed database passed lock,
exceptions, sdc and constrained with it.

r38 is ``THREADS=8 make signoff`` from an empty build folder in a fresh
clone of commit a7d3a82, started 10:55 on 2026-12-24, beside r38b, the
same commit built with ``make finish`` in another path with its own
``HOME``.

Results
-------

The finish stage stopped in the fill guard's second round: the layout
misses setup at 160.32 MHz without the fill, so guarding nets cannot help
(``make`` exits there, before views and sign-off). From
``reports/fill_bound_160.rpt`` and ``fill_bound_120.rpt``:

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup, slow
     - With the fill
     - Hold, fast
   * - 160.32 MHz, func and capture
     - -0.0772 ns
     - -0.0765 ns
     - +0.0555 ns
   * - 160.32 MHz, shift
     - +1.3387 ns
     - +1.3004 ns
     - +0.0555 ns
   * - 120.24 MHz, func
     - +0.4317 ns
     - +0.3900 ns
     - +0.0555 ns

The failing path is lane 4's SRAM read into
``u_event_builder.g_lane[4].u_queue.read_data[12]_reg``: ``B_CLK`` of
that SRAM is reached through two balancing cells (``clock_delay_21``,
``clock_delay_22``) at 3.090 ns, and the register's leaf at 2.674 ns,
0.416 ns earlier, where the clock stage meant the read leaves to come
later than ``B_CLK``. In r36 the worst read (lane 8) had +0.289 ns. Why
the balance moved lane 4's ``B_CLK`` was not found in this session.

The own clock check fails on ``rx_clk``: insertion 3.629 ns from the pad
(latest sink ``gen_lane[9].u_lane_receiver.write_word[23]_reg``) against
3.3 ns, skew 0.537 ns; in r36 it was 3.310 ns. The headroom kept
balanced branches below the latest register, but the whole tree came out
about 0.3 ns later (earliest sink 3.390 ns from the source). The cause
was not found; the 1,078 buffers of the new ``scan_en`` tree, placed in
the same channels, are one candidate that was not tested.

Sign-off was run by hand on r38's final database and GDS (``signoff run
signoff/NAME.toml -j 7`` in the clone at a7d3a82). Both levels pass
lock, design, size, structure, bench, placement, coverage, antenna,
equiv, grid, macros, parasitics, electrical, corners, clocks, sdc,
constrained, exceptions, power, lvs, ir, gatesim and rtl. Slack passes
at 120.24 MHz (57 items) and fails two items at 160.32 MHz
(``setup/func/slow_1p08V_125C`` and ``setup/capture/slow_1p08V_125C``,
-0.077226 ns, the SRAM read above). Routing is open on its ``top_layer``
'tool:' row. Crossings failed one item at both levels: 7,270 shift
crossings, because with ``scan_en`` free in shift only the timer's
disabled arcs kept ``clk_core`` and ``rx_clk`` off the controllers'
switches, and the crossing tracer follows constants, not disabled arcs.
Commit 6ad186e holds the switch selects at their pins in shift and gives
``rst_n``'s shift crossings an entry of their own. ``signoff run --only
crossings`` on the same database at that commit passes at both levels,
and ``--only sdc,constrained,exceptions,slack`` gives the results above.

Own checks on the final database (``make own-checks``): spares,
utilization, routing layers, scan (chains of 1,808 to 1,809 flops, each
flushing at its shift count), controllers and the four-state reset
check pass. The clock check fails on ``rx_clk`` (above). The power check
fails its full-load goal at both grades: 27.206 mW at 160.32 MHz (26.7),
20.770 mW at 120.24 MHz (20.0), with idle at 10.1% and 11.6%. r36 had
24.80 and 18.95 mW; the rise was not analysed.

r38b, built with ``make finish`` in another path, stopped at the same
point with the same 36 stage digests (``scripts/stage_digest.sh``) and
the same final GDS (sha256 615353d5e5b3e7d2...).

CI (.ci/run) on a clean clone of f6d5f6b with an empty ``HOME``: the function
sign-off of both levels, the spare check, the early sign-off of both
levels on the placed database, the controller bench, the reset check,
the uplink proof, the random-start bench and the case check passed (10
steps); the flow step failed on the floorplan check's starting
utilization, 53.70% against 52 +- 1, and the self-tests failed 1 of 38:
the reset tree's message had lost the words that its self-test looks
for. Commit d650b0c restores them, and the fault script alone on r38's
floorplan now stops with them; CI was not run again.

Not done: views and the pad table (the finish stage stopped), the
stricter antenna deck on this GDS, and any attempt at the power rise.

Verdicts at a7d3a82: level ``kasos_efc`` SIGNOFF FAIL, 26 checks passed,
failed crossings (mended at 6ad186e), goals (``cell_power_mw`` 20.759 mW
against 20.0) and record; level ``kasos_efc_160`` SIGNOFF FAIL, 25
passed, failed crossings, slack, goals (``cell_power_mw`` 27.188 mW
against 26.7) and record. DRC passed at both levels (3 items, 96 minutes),
and routing is open on ``top_layer`` alone. The record check fails
because the runs were started by hand without ``--record``, which
``make signoff`` passes: level ``kasos_efc_160`` has no row in
``runs/signoff.csv``, and level ``kasos_efc``'s figures differ from its
old row (cell area, power, endpoints, exceptions). No run with
``--record`` was made, so the record check stands unjudged for this
layout.
