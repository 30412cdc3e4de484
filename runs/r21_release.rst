r21: release 1.0
================

``THREADS=8 make signoff``, run once from an empty build folder in a
fresh clone at commit 1fa99e2, took the design from synthesis to GDS, the
hand-off views, every own check, the self-tests and
``signoff run --record`` in 1 hour 18 minutes on an otherwise idle
machine. Commit 1fa99e2 differs from r20's commit 6475c47 in documents,
run records and the list of own checks that ``make signoff`` runs, which
now holds the controller testbench and the four-state reset check.

Every stage key (synthesis to views) equals r20's, and the two final DEF
files are byte for byte the same. Of the sign-off figures only the
bench's simulation time differs, and ``runs/signoff.csv`` came out
unchanged from r20's recording. The clock, power, scan, utilization,
routing-layer and view reports of the two runs agree line for line. The
GDS files differ only in their header, since the DEF files are equal.
The figures of r20's record therefore stand for this run too.

Verdict and own checks from the run::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 40 nets above Metal5: clk_bc on TopMetal2 at 1244.000 105.000 um, ...
    SIGNOFF OPEN kasos_efc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    VIEWS PASS
    UTILIZATION PASS
    CLOCKS PASS
    ROUTING LAYERS PASS
    SCAN PASS
    idle standard-cell power 11.3% of full load, limit 15%: ok
    POWER PASS
    CONTROLLERS PASS
    RESET_X PASS
    selftest: 13 passed, 0 failed

The open item is the routing check's ``top_layer``, a 'tool:' row in
``signoff/pending``: it counts the 40 signal bond pads that the kit's pad
cells draw on TopMetal2, and ``scripts/check_routing_layers.tcl``, which
found no routed wire or via above Metal5, stands in. The thin margins of
r20 are the same here: the worst clock pin at typical is 3 ps under its
150 ps limit, and hold at the fast corner has 14 ps.

Probe on r21's database after the release
-----------------------------------------

``signoff run signoff/kasos_efc.toml --only routing`` (signoff 1.6d,
2 minutes 21 s) was run again on the files that r21 left, with nothing
rebuilt. It gave the same result as the full run: five of six items pass,
and ``top_layer`` fails on the same 40 signal bond pads on TopMetal2. The
'tool:' row stays.
