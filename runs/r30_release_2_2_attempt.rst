r30: release 2.2, stopped at the room gate
==========================================

Run r30 built release 2.1 with ``THREADS=8 make signoff`` from an empty
build folder at commit 204f2eb, whose stage scripts and keys are those of
89a0f13, and then ran the release 2.2 stages with ``THREADS=8 make eco2``
in the same build folder, last at commit 4a1a084. Release 2.1 took
1 hour 8 minutes from synthesis to the final GDS on this machine. Release 2.2 was
not built: the change stopped before routing because lane 6 lacks room.

Release 2.1 again
-----------------

``scripts/stage_digest.sh build/kasos_efc`` gave the same 35 rows, digests
and instance counts as r29, and the final GDS has r29's sha256
(``16ff0d8e8a10b4ab...``). Sign-off gave the same verdict, ``SIGNOFF OPEN
kasos_efc (not signed off): 28 passed; open: routing``, with the
``top_layer`` 'tool:' row alone, and the views, own checks, fill bound and
ECO correlation passed. One self-test failed, ``bench_training``, which
asks for the patched copy of release 2.2 and ran before ``make
eco2-source`` was part of ``make signoff``.

Room table
----------

``scripts/uplink_room.sh`` read the setup and hold slack at the eight
``up_data`` registers on release 2.1's final database, without fill,
with release 2.1's fill, and with the fill drawn again clear of the nets
that the change splits (``reports/uplink_room.rpt``, slow corner for
setup, fast for hold, ns)::

    lane  capture  capture  capture  func     func hold  func hold
          no fill  fill     guarded  guarded  no fill    fill
    0     0.9363   0.6949   0.7041   4.1849   0.1246     0.1038
    1     2.0290   1.7669   1.7851   4.2845   0.0748     0.0577
    2     1.5271   1.4004   1.4073   3.5443   0.2574     0.2504
    3     0.9818   0.6139   0.6923   3.6113   0.2403     0.2645
    4     1.1686   0.8536   0.9129   3.8990   0.0988     0.1068
    5     1.3626   0.9975   1.1133   3.7507   0.1475     0.1793
    6     0.8342   0.5457   0.5974   3.5114   0.2529     0.2674
    7     0.8586   0.7326   0.7376   3.2993   0.2428     0.2346

Capture and shift hold at the fast corner are above 0.89 ns on every
lane. Room is the least setup of func and capture without fill and with
the change's fill, less 0.258 ns: 0.446, 1.527, 1.149, 0.434, 0.655,
0.855, 0.339 and 0.480 ns for lanes 0 to 7.

The change
----------

``flow/kasos_efc/eco2_change.tcl`` tries each lane through a spare NOR2
and inverter of each of the six groups nearest its first delay cell and
reads the drop of its estimated capture slack at the slow corner. Only
g48, beside the output registers, leaves room to lanes 0, 6 and 7
(margins +0.190, +0.031 and +0.285 ns; lane 6 in g43 -0.008 ns and
worse elsewhere). The pins of these spares lie under wires that release
2.1's router ran across them, and the change must hold those wires, so
its access check found no Via1 landing on::

    no access: spare_g48_mux2_0/X
    no access: spare_g48_nand2_1/Y
    no access: spare_g49_inv_0/Y
    no access: spare_g43_inv_1/Y
    no access after the change: spare_g48_a21oi_0/A1
    no access after the change: spare_g43_nand2_0/A

with five more in g38 and g42. g48 can then make two ORs. The second
attempt left those spares out, took the assignment with the largest least
margin, put ``held`` in g42 with its buf_4 driving a ``frame_hold``
branch, gave buf_4s to lanes 5 and 2, and stopped at its gate::

    lane  before ns  after ns  need ns  room ns  worst start after
       0     +0.891    +0.621   +0.270   +0.446  u_uplink_serializer.bit_index[2]_reg/Q
       1     +1.952    +0.939   +1.013   +1.527  u_uplink_serializer.bit_index[1]_reg/Q
       2     +1.616    +0.855   +0.762   +1.149  frame_load_reg/Q
       3     +0.707    +0.429   +0.278   +0.434  u_uplink_serializer.bit_index[1]_reg/Q
       4     +0.749    +0.331   +0.417   +0.655  u_uplink_serializer.bit_index[1]_reg/Q
       5     +1.073    +0.490   +0.582   +0.855  u_uplink_serializer.bit_index[1]_reg/Q
       6     +0.655    +0.308   +0.347   +0.339  u_uplink_serializer.bit_index[1]_reg/Q
       7     +0.792    +0.598   +0.194   +0.480  u_uplink_serializer.bit_index[1]_reg/Q
    ERROR: lanes 6 have less room than the OR and its wires need: the change needs a base-layer revision

Every changed net had at most 8 loads (``frame_hold`` and the reset
branch 8, the ``bit_index[0]`` branches 8, 7 and 6).

Earlier attempts on the way, on this build or on copies of its routed
database, each with the cause that the next one answered:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause
   * - groups by least added wire, release 2.1's fill as room
     - lane 6 needs 0.384 ns against 0.288 ns
     - the group's spare drives a long wire to the register
   * - groups by trial, change's fill as room, ties cut
     - 8 to 10 routing violations that the router could not mend
     - spare pins under held wires, and tie nets routed again among held wires
   * - forms without ties, tie nets keeping their wires, access check
     - gate stop, lanes 5 and 7 (greedy choice), then lane 5 (buffer taken for ``frame_hold``)
     - lane order and ``held``'s group
   * - search for the largest least margin, buffers to the lanes furthest short
     - gate stop, lane 6 (0.347 against 0.339 ns)
     - g48 has two usable ORs for three lanes

What failed or went unchecked
-----------------------------

Release 2.2 has no database, so its routing, splice, finish, fill, GDS
comparison, views, fill bound, ECO correlation, the ECO netlist bench and
level ``kasos_efc_eco2``'s sign-off did not run, and its ``[frozen]``
table was not written. The routing of the changed nets alone, with every
other net held as special wiring, and the replay of their wiring on the
change's database were run only on a copy of ``5_route.odb`` with three
nets (no violations, the replay matching the routed wiring), and with the
full change on attempts that the router then failed. Lane 6's shortfall
is 8 ps on an estimate from placement parasitics; a routed and extracted
result could fall either side, but the gate is set on the estimate, as
the room rule asks before routing. A copy of the change script forced
the one arrangement left in g43 (lane 2 through the fast pair, lane 6
through the slower pair with the group's buf_4), and lane 6 then needs
0.504 ns against 0.339 ns.
