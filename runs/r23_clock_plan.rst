r23: clock tree planned for power
=================================

Run r23 is the planning of release 2.0's clock tree: the breakdown of
release 1.1's clock power, then clock-stage builds from one placed
database, each judged on full-load and idle power, insertion, skew and
setup before any routing. Every build started from the placed database
of commit cf50fda (the tree with ``CLEAR_ON_READ`` in its RTL), which
later commits rebuild byte for byte. Power is ``scripts/check_power.sh``
on the clock stage's database (``4_cts``), so wires are estimated from
placement; release 1.0's method gave 24.95 mW there against 25.14 mW on
its routed and extracted database in r22.

Where the power goes
--------------------

``scripts/clock_power_table.py`` on r22's power folder (release 1.1's
final database and SPEF, the measurement run again to list the clock
nets) accounts for the whole clock group, 14.45 mW at full load and
1.84 mW in idle. The specification (Clock power) keeps the table. The
points that decided the plan:

* 14.18 mW runs every cycle and 0.27 mW behind the enable gates, because
  each gate was copied down to eight registers and stood at the leaves.
* Tree buffers take 6.49 mW and leaf buffers 4.84 mW. The builder
  characterized with ``sg13g2_buf_16``, the largest buffer in its list,
  and put 243 of them in the tree; at 120 MHz one costs about 13 uW of
  internal power alone.
* The builder gives the gates, which it clusters apart from the
  registers, their own H-tree with clusters of four up to 1.4 mm wide,
  and added 449 dummy loads (0.86 mW).
* The 816 gate cells cost 1.32 mW on their clock pins.
* In idle, ``rx_ao`` (0.80 mW) and ``core_ao`` (0.43 mW) dominate: 56
  buffers for 150 registers and 19 for the 54 of the wake-up group.

Clock-stage builds
------------------

Each row adds to the one it names. Setup is the capture mode's worst at
the slow corner with both corners loaded, as the stage's mode timing
reads it; the column ``latest`` is the latest ``clk_core`` register from
the source, before the pad's 0.297 ns board delay is taken off.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 9 9 10

   * - Build
     - Change
     - Full load (mW)
     - Idle (mW)
     - Latest (ns)
     - Capture (ns)
   * - base
     - release 1.0's clock stage on the new RTL
     - 24.95
     - 2.94
     - 3.553
     - +0.66
   * - e1
     - tree of ``buf_8`` and ``buf_4`` only, no dummy loads, gate
       clusters of eight within 150 um, register clusters within 100 um
     - 21.02
     - 2.67
     - 3.709
     - +0.61
   * - e2a
     - e1, repeaters 500 um apart (300)
     - 20.56
     - 2.54
     - 3.567
     - +0.60
   * - e2b
     - e1, register clusters within 150 um
     - 20.91
     - 2.67
     - 3.709
     - +0.55
   * - e2c
     - e1, a gate copy drives up to three leaf buffers at their clusters
     - 20.16
     - 2.69
     - 3.893
     - +0.42
   * - e3a
     - e2c and e2a
     - 19.90
     - 2.58
     - 3.917
     - +0.74
   * - e3b
     - e3a, own trees for ``core_data``, ``rx_ao`` and ``core_ao`` with the
       gates at the leaves (941 delay cells)
     - 22.38
     - 2.39
     - 3.968
     - +0.30
   * - e4b
     - own trees with the gates one level up, clusters sized by load
     - 19.96
     - 2.35
     - 3.734
     - -0.38
   * - e5c
     - e3a, register clusters within 150 um, gate clusters within 300 um,
       own trees for ``rx_ao`` and ``core_ao`` only
     - 19.30
     - 2.35
     - 3.973
     - +0.24
   * - m3
     - e5c in the committed script, with the own trees ahead of the
       far-leaf step and the leaf buffers beside each gate copy
     - 19.07
     - 2.24
     - 3.804
     - +0.25
   * - m4
     - m3 with two leaf buffers a gate copy
     - 19.66
     - 2.24
     - 3.695
     - +0.56
   * - m6
     - m3 without the builder's two levels after the trunk
     - 19.00
     - 2.17
     - 3.601
     - +0.05

The builds e1 to e5c ran in a scratch copy of the clock script with
settings from the environment, and their own trees came after the
far-leaf step, which had already split the builder's leaves. Builds m3
to m6 ran the script as committed.

What the builds showed:

* Taking ``sg13g2_buf_16`` out of the builder's list and the dummy loads
  away saved 3.9 mW (e1). Repeaters 500 um apart saved 0.45 mW more and
  took 0.14 ns off the latest register (e2a), 800 um saved little and
  added insertion (e5b, 19.50 mW, 4.026 ns).
* Three leaf buffers a gate copy halved the copies (442 to 210) and saved
  0.85 mW (e2c), but the weak gate driving three clusters put 0.18 ns on
  the latest register. With the leaf buffers beside the gate the gate
  drives short wires, and that cost fell to 0.1 ns (m3 against e5c).
* The flow's own tree for ``core_data`` could not beat the builder's
  (e4b, 19.96 against 19.90 mW) once the gates joined a level up, and
  with the gates at the leaves it needed 941 delay cells (e3b). For the
  always-on branches it saved 0.16 mW (``rx_ao``) and 0.07 mW
  (``core_ao``) in both runs.
* Gate clusters within 300 um saved 0.27 mW (e5c against e5a).
* The builder no longer takes the trunk's ``sg13g2_buf_16`` for a clock
  buffer, so it built two levels of ``sg13g2_buf_8`` between the trunk
  and controller A, 0.3 ns on every ``clk_core`` sink. m6 takes them out.

Capture setup
-------------

The worst capture path of the new tree is the uplink serializer's bit
counter through the 32-to-1 multiplexers into ``up_data``. Its tail holds
hold delay cells for the ``clk_core`` to ``up_clk`` crossing in func mode
(``frame_header[15]`` to ``up_data[7]``, +0.090 ns at the fast corner in
m6), six of them where r22's clock stage had five. With one corner
loaded, as sign-off times it, the capture slack of m6 was +0.246 ns after
the clock stage and -0.184 ns at global routing, where r22's clock stage
read at least +0.334 ns and its global routing +0.182 ns (+0.309 ns at
sign-off). The clock stage repaired capture setup only ahead of its hold
rounds, with a margin of 0.05 ns.

A capture round after the hold rounds with a margin of 0.5 ns resized
two cells and read +0.542 ns after the next func hold round (m7). The
flow now repairs capture setup again after the hold rounds with a margin
of 0.8 ns (``4_7_capture``, six cells resized, +0.866 ns after the clock
stage, one corner loaded), and the ECO rounds get a capture setup round
at the slow corner after the func setup round.

Not done here
-------------

No build of this record was routed in detail, so hold, clock slew and
power on extracted wires are not known from it. Run r24 (``make
signoff`` at 9aa0968) was stopped in placement when the capture loss was
found.
