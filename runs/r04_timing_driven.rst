r04: timing-driven placement and shared ties
============================================

Two changes were tried on the r03 floorplan, each in a copy, and both
were kept.

* ``repair_tie_fanout`` puts one tie cell on each constant pin, and its
  fanout option changed nothing. A small procedure now shares one tie
  among up to eight SRAM pins of one value within 20 um: 2,559 ties
  became 539, and detailed placement stayed legal.
* Global placement became timing-driven. It ran cleanly with scan flops
  in the netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - r03
     - r04
   * - func WNS (ns)
     - -4.86
     - -1.20
   * - func TNS (ns)
     - -3,558
     - -1.20
   * - placed instances
     - 37,671
     - 37,538

``test_mode`` is held at 0 in the functional constraints, so its net was
never buffered and broke the slew limit on every root gate's test enable
(``u_pad_test_mode/p2c`` 1.20 ns against 2.53 ns allowed is -1.33 ns of
slack). ``test_mode`` and ``scan_en`` are now released from case
analysis while ``repair_design`` runs. Slew violations fell from 76 to
13, all output pads against the 5 pF board load.
