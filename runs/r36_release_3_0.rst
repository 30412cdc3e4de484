r36: release 3.0
================

``THREADS=8 make signoff`` from an empty build folder in a fresh clone of
commit 5d2445f, started 21:01 on 2026-12-23, beside run r36b: the same
commit built to its final GDS with ``make finish`` in another path with
its own ``HOME`` and ``TMPDIR`` and ``KASOS_TWIN=1``.

Results
-------

* Both levels ``SIGNOFF OPEN``, 28 checks passed, routing open on its
  ``top_layer`` 'tool:' row alone (signoff 1.6d, tried again here).
* Stage timing of the final database at 160.32 MHz: setup +0.2888 ns in
  func and capture, +1.4049 ns in shift; hold +0.0552 ns at fast in every
  mode; stage agreement 6 of 6 within 20 ps; ECO correlation passed.
* Fill guard: 58 nets in round 1, passed in round 2. Bound at 160.32 MHz
  +0.0263 ns with the fill, at 120.24 MHz +0.6510 ns; hold +0.0508 ns.
* Power (typical, workload): 24.802 mW at 160.32 MHz, idle 10.7%;
  18.949 mW at 120.24 MHz, idle 12.2%.
* Clocks: clk_core insertion 3.126 ns, skew 0.626 ns; rx_clk 3.310 ns,
  skew 0.635 ns (above the plan's 3.3 ns; the check judged 3.5 ns);
  lanes 0.269 ns.
* Views, model checks, spares, utilization, routing layers, controllers,
  the reset check and power passed. The scan check FAILED on chain 3
  (125 mismatches at a flush delay of 1,752 for 1,753 flops), so ``make``
  exited non-zero. Both misses are in ``signoff/pending``.
* r36b: ``scripts/stage_digest.sh`` gives the same rows as r36, and the
  final GDS has the same sha256 (c5f563cf921efff9...).
* The kit's stricter antenna deck was run once, on r35b's final GDS (the
  same flow but for the hold rounds' net names), in 45 minutes: no item.
  It was not run on r36's GDS.

Not done: pad table re-measured on this layout, and any attempt
at the two misses.
