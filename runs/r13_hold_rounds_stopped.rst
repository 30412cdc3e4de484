r13: flow of commit 49f1cab, stopped in the ECO rounds
======================================================

``make signoff`` started at commit 49f1cab from an empty build folder,
eight threads a stage, to take the flow with the post-stage hold rounds
and the grid-rounded GatPoly fill through sign-off on the frozen RTL. It
was stopped after the fourth ECO round, because the second
idle-power design (commit 9fb10fd) changed the RTL that the run was to
sign off, and run r14 took its place on the same eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree
     - setup func +0.31, shift +0.98, capture 0.00 ns (placement estimates)
     - 
   * - Global route
     - no overflow
     - 189 s
   * - Detailed route
     - 0 violations
     - 1,536 s
   * - ECO rounds 1 to 4
     - func design, capture hold, func hold, shift hold; after round 4, setup +5.67, hold -0.25 ns in that round's mode and corner
     - 244, 221, 223, 545 s

Nothing after the fourth round ran: no electrical stage, hold rounds,
finish or sign-off. The run decided nothing about the hold rounds, which
run r14 takes through sign-off on the new RTL.
