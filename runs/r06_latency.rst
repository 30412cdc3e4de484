r06: queue latency
==================

The testbench's latency run sends lone one-cluster fragments on each lane
at write times stepped by one core cycle against a frame close, and finds
the latest write that still makes the frame (the first bit of a frame
closed at edge E leaves at E + 32 core cycles). On the RTL of commit
65c4549::

   lane 0 phase 0: word written 12.27 core cycles before a frame close  makes that frame
   lane 0 phase 0: word written 11.26 core cycles before a frame close misses that frame
   FIGURE queue_latency_cycles 13
   BENCH FAIL 478439000: queue latency 13 core cycles, over 12

Lanes 8 and 9, two node levels from the framer, measure 11. The data
path's own bench counts 9.04 to 9.54 core cycles from the edge at which
the SRAM takes the word. Two causes add to that: the receiver registers
the last word on the edge that samples the bit after the cluster parity
bit, so the SRAM takes it one rx_clk edge (1.5 core cycles) later than
the interface manual says, and the run counts up to the event's marker,
which follows the word by one cycle.

The run stays in ``tb/pending`` until the receiver writes on the edge the
manual names.
