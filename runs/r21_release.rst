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

Stage digests
-------------

``scripts/stage_digest.sh`` on r21's build folder gives one row per stage
output: the first 16 hex digits of the sha256 of a DEF written from the
database (of the text for ``1_synth.v``), the instance count, and the
worst setup and hold (ns) that a stage log measured on it, with the mode,
the corners loaded and the log. These are the flow's own timing figures,
not sign-off's. A session that loads the slow and fast corners together
takes the slow delays at both, so its hold figure is not a hold result.
The same table came out of r20's folder, and of r22's for release 1.0.
Two rows with one digest are a round that changed nothing.

::

    stage             digest           instances   setup    hold  mode     corners    log
    1_synth           c96fe8cc92281760     30772       -       -  -        -          -
    2_floorplan       a6642779eaa957e5     30949       -       -  -        -          -
    3_place           b7410b640c56e261     36150    0.47   -0.62  func     slow+fast  3_place_func.log
    4_1_tree          3ff70947a04c17be     39063   -0.50   -1.50  func     slow       4_2_setup.log
    4_2_setup         6596e8ab32cdf533     39065    0.26   -1.50  func     slow       4_2_setup.log
    4_3_capture       6596e8ab32cdf533     39065    0.34   -3.24  capture  slow       4_3_capture.log
    4_4_hold          2defa3f1f006dc6c     39786    3.96    0.05  func     fast       4_4_hold.log
    4_5_shift         d4bb3ddbbaef586e     40088    5.19    0.05  shift    fast       4_5_shift.log
    4_6_capture       d4bb3ddbbaef586e     40088    4.03   -0.20  capture  fast       4_6_capture.log
    4_cts             a5c2bca7cc432b2f     40094    0.26    0.05  func     slow       4_cts.log
    5_1_grt           f356d291c5139013     40928    0.35   -4.36  func     slow+fast  5_1_grt.log
    5_route           6239b04c32471c39     40969    0.28   -4.18  func     slow+fast  5_eco_1.log
    5_eco_1           e7fdbe3f0e3def12     40981    3.92   -0.27  capture  fast       5_eco_2.log
    5_eco_2           8354c3d3430e8fe2     41066    3.92   -0.09  func     fast       5_eco_3.log
    5_eco_3           d2f3fd8b10d9cebe     41092    5.79   -0.13  shift    fast       5_eco_4.log
    5_eco_4           8515151222c20e2a     41208    2.93   -0.00  func     typ        5_eco_5.log
    5_eco_5           f4426e526d9eceea     41210    0.28   -0.00  func     slow       5_eco_6.log
    5_eco_6           14a4ce7e2bc4a66c     41218    0.72    0.10  func     slow       5_eco_7.log
    5_eco_7           14a4ce7e2bc4a66c     41218    0.72    0.10  func     slow       5_eco_7.log
    5_eco_8           14a4ce7e2bc4a66c     41218    5.79    0.03  shift    fast       5_eco_8.log
    5_eco_9           14a4ce7e2bc4a66c     41218    4.48    0.03  shift    typ        5_eco_9.log
    5_eco_10          14a4ce7e2bc4a66c     41218    3.92    0.03  func     fast       5_eco_10.log
    5_eco_11          d6b8cd84301182f3     41221    0.72   -3.93  func     slow+fast  5_eco_electrical.log
    5_eco             d6b8cd84301182f3     41221    0.72   -3.93  func     slow+fast  5_eco_electrical.log
    5_eco_electrical  ccdd9390016b5ab4     41256    0.74   -0.05  func     slow       5_hold_1.log
    5_hold_1          96fed1480684dbe4     41267    3.92    0.02  func     fast       5_hold_2.log
    5_hold_2          809c167e2da7bc92     41276    0.82   -0.38  shift    slow       5_hold_3.log
    5_hold_3          598307cda39dc8b2     41301    5.47    0.03  shift    fast       5_hold_4.log
    5_hold_4          598307cda39dc8b2     41301    5.47    0.03  shift    fast       5_hold_4.log
    5_hold_5          598307cda39dc8b2     41301    3.92    0.03  capture  fast       5_hold_5.log
    5_eco_final       598307cda39dc8b2     41301    3.92    0.03  capture  fast       5_hold_5.log
    6_final           e119d5fe305276ac    160842    0.74   -3.96  func     slow+fast  6_final_func.log
