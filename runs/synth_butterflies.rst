First synthesis: butterfly count
================================

Recorded in commit 29d8bce.

The first synthesis of the integrated RTL was run twice, once for each value of
NUM_BUTTERFLIES, from one copy of rtl/ so that both saw the same source. Both used
the flow's settings (read_slang, slow-corner Liberty, ABC's area script). Logic
cells are all cells of the netlist less buffers, tie cells and the 11 macros.
The cell area is the standard-cell area once the flow has removed ABC's buffers, as the
floorplan stage sizes the core from it. The area in the runs table adds the
897,237 um2 of the macros, as the placed figures do.

.. list-table::
   :header-rows: 1

   * - NUM_BUTTERFLIES
     - logic cells
     - flip-flops
     - ABC buffers
     - cell area (um2)
     - core at 52% (um)
   * - 2
     - 42,729
     - 7,407
     - 42,972
     - 762,708
     - 3613.44 x 888.30
   * - 1
     - 33,765
     - 6,954
     - 8,395
     - 644,263
     - 3477.12 x 854.28

Both counts lie under the specification's ceiling of 62,000 cells. The plan keeps the setting
whose count comes nearer the planned 31,000, which is one butterfly unit (2,765 over,
against 11,729 over with two). With one unit the throughput target becomes 5,600
cycles per detection.

The flop count is about 7,000 on clk_core, not the 5,000 the plan expected, so the
seven core chains hold about 1,000 flops each.

Not checked here: the netlists were not simulated, and the RTL was still changing,
so both counts move with it. The counts come from ``scripts/count_cells.py`` on
Yosys's statistics.

Decision
--------

We keep two butterfly units. The plan's rule picks one, but the specification
plans two and accepts one only when trial synthesis runs over, and the count at
two units (42,729) lies well inside the specification's ceiling of 62,000. The specification's
throughput target is 3,000 cycles per detection, which one unit (5,141 FFT cycles
alone) cannot meet, while two give 2,591 in the bench's workload run. The
difference between the plan's rule and this choice is listed in the design
review table under R13.
