r34: the grade's closure at the clock stage
============================================

Run r34 takes the three classes that bound the 160.32 MHz grade in run r32
(the up_data output registers in capture, the SRAM reads, and the reset
recovery that run r33 showed at risk) and mends each at its cause, judged
at the clock stage with ``make timing-classes`` (one mode and corner a
session, propagated clocks, setup at slow and hold at fast) and the own
clock check. Every build is ``make THREADS=8 cts`` with the grade's
constraints from an empty folder, on this machine on 2026-12-23. Trial H
then took the last of the three fixes through routing.

Fixes
-----

* Serializer on ``clk_core`` (commit 90384a2). The bit counter and the eight
  output registers take a gated ``clk_core`` whose enable is the inverted
  divider, so they change on the core edges on which ``up_clk`` rises and
  their input paths are one core period that the core tree balances. The
  crossing and its hold delay cells are gone. ``func.sdc`` gives ``up_data``
  a launch-counted multicycle of 2 and 1, which ``make uplink-proof`` proves.
* SRAM read skew (``flow/kasos_efc/read_skew.tcl``, commits 55917a5,
  21c75f4). A session of its own after the tree, timed at the slow corner
  alone, strengthens a buffer on a ``B_CLK`` path whose stage takes more
  than 0.15 ns and then moves each band's ``read_data`` leaves later until
  its reads reach +0.4 ns, bounded by the latest ``clk_core`` sink plus
  0.1 ns.
* Reset trees (``flow/kasos_efc/reset_tree.tcl``, commits from 244b248 to
  cecb286). After global placement the placer's 923 fanout buffers on
  ``core_reset_n`` give way to a tree of 844 buffers in six levels over the
  5,469 reset pins, built from the floorplan's load groups, each buffer at
  the centre of its loads, fanout at most 8, kept dont_touch. The lane,
  ``clk_bc`` and serializer resets get small trees behind one delay cell
  for removal.

Trials
------

======  ==========================================================  ==============================================
Trial   Change                                                      Result at the clock stage
======  ==========================================================  ==============================================
A       serializer on ``clk_core``, old tree                        up_data registers +1.180 to +1.730 ns in
                                                                    capture; reads +0.119 to +0.264 ns
B       read step inside the two-corner tree session                lanes 4 to 9 +0.298 to +0.377 ns, lanes 0 to 3
                                                                    unchanged; that session read the reads up to
                                                                    0.18 ns worse than one-corner timing
C       read step in a slow-corner session of its own               lanes 0 to 3 +0.164 to +0.183 ns: their
                                                                    ``B_CLK`` behind a weak leaf at the end of a
                                                                    0.18 ns wire, among the latest sinks, so no
                                                                    room behind it
D       ``B_CLK`` buffers made stronger                             failed: a swap drops its nets' estimated
                                                                    parasitics, the timer saw ``B_CLK`` 0.8 ns
                                                                    early and nothing moved
E       parasitics estimated again after each swap, stage 0.2 ns    lanes 0 and 1 +0.276 ns, lane 5 +0.297 ns
F       stage bar 0.15 ns                                           lane 1 +0.274 ns, bounded by the room kept for
                                                                    a buffer after a delay cell
G       that room kept only behind a delay cell                     every read +0.340 to +0.406 ns
======  ==========================================================  ==============================================

Classes
-------

Worst slack in ns at the clock stage, setup at slow and hold at fast. r32
is the tree of release 2.2's structure at the grade; G is commit 21c75f4.
The reset figures after the trees are those of the same step on commit
dd53d02 of the reset-tree work (``make reset-timing``), before it was
rebased on the serializer change.

================================  =========  =========  =========
Class                             r32        G          trees
================================  =========  =========  =========
up_data registers, capture        -0.904     +1.180     (G)
up_data ports, func setup         —          +4.435
up_data ports, func hold          —          +0.080
SRAM read, worst lane             -0.099     +0.340
SRAM read hold, worst lane        +1.610     +1.510
clk_core recovery, func           +1.501     +2.109     +2.287
clk_core recovery, capture        +1.372     +0.806     +2.308
clk_core removal, func            +0.456                +0.867
merge node                        +0.821     +0.812
tag compare                       —          +0.809
register file read                +0.873     +1.018
clock-gate enables                +0.803     +0.811
================================  =========  =========  =========

``clk_core`` skew 0.618 ns and insertion 3.271 ns (limits 0.7 and 3.5 ns),
``rx_clk`` 0.543 and 3.073 ns, lane capture registers 0.095 ns, by the own
clock check on G. The reads take 40 cells on their leaves and nine
``B_CLK`` buffers are made stronger. ``spi_miso`` (-0.021 ns at slow in
func, against 100 ns of ``spi_sck``) does not depend on the grade and was
+0.41 ns at sign-off by r32's estimate.

Trial H through routing
-----------------------

Trial G's database (no reset trees yet) was routed with the flow of commit
b88c7fa (``build/route_test``). Global routing had no overflow, detailed
routing ended with no violation and no antenna fault, and the ECO rounds
ran in 40 minutes. The fill bound then read, without and with the fill:

::

    grade 160  func slow  setup +0.1705 / +0.1599   hold +0.0602 / -0.0034  hold violated
    grade 120  func slow  setup +0.6640 / +0.5893   hold +0.0602 / -0.0034  hold violated

The hold miss is the ``up_data[5]`` port at the slow corner. The fill
added 13 fF to the divider's output net, which forms ``up_clk_out``, and
the output pad trace of the guard had stopped at the first clock net it
met, so it never reached the divider. The trace now passes the ``up_clk``
mux and clock nets. The guard loop itself stops on a hold miss, since
guarding a path's nets cannot mend its hold.

Trial I, the first full build with every fix
---------------------------------------------

``make THREADS=8 finish`` at commit 6ed4a01 from an empty build folder
(reset trees, read skew step, ECO setup margin 0.3 ns) routed and reached
the fill guard. Its first round found capture and func setup at the grade
at +0.3003 ns without the fill and -0.0145 ns with it, and added the 28
nets of the paths below the bar to the guard. The refill stopped on a net
name written by the timer with plain brackets (mended in the next commit)
and was run again by hand on the same database, followed by
``scripts/fill_guard.sh``:

::

    fill_guard: round 1, 28 nets guarded, the bound passes at both grades
    grade 160  func slow  setup +0.3003 / +0.0053   hold +0.0699 / +0.0700
    grade 120  func slow  setup +0.6267 / +0.5586   hold +0.0699 / +0.0700
    both       fast       hold +0.0347 / +0.0411

With the guard the bound at 160.32 MHz passes by 5 ps, so the fill still
takes 0.295 ns from another path there. The loop stops at the first round
that passes, and a next round's bar with a margin was not tried.

Test command
------------

``scripts/ci_test.sh`` in a fresh clone of the session's main (before the
last RTL commit) passed 11 of 12 steps in 16.5 minutes. The four-state
reset check failed: its simulator, Icarus Verilog, has no ``$past``, which
the uplink assertion used. The assertion now reads copies taken on the
previous core edge. On that commit the reset check, the uplink proof, both
levels' lock, design and bench, and level ``kasos_efc``'s coverage and
mutants pass again. Level ``kasos_efc_160``'s coverage and mutants passed
on the commit before it.

What was not checked
--------------------

* No sign-off run was made on any of these databases, and trial I's
  finish stage has no stamp, since its refill ran by hand.
* The reset trees were measured at the clock stage only, on the reset-tree
  work's own build; the post-fill recovery that run r33 lost is not yet
  measured with them.
* Port hold at fast (+0.080 ns at the clock stage) rests on the ECO hold
  rounds; sign-off has not judged it.
