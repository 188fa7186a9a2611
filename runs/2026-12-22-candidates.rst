Candidates per line from the first synthesis
============================================

The requirements leave the number of candidates per line between 6 and 10 and
ask for the value whose partition comes nearest the estimate of 16,000 cells.
The partition was synthesized at the slow corner with 7 and with 8 candidates,
from the same sources (the partition RTL of commit c0abe61 with the lane and
probe filter changes that followed it), with the flow's synthesis step
(``make BUILD=build/trial7 CANDIDATES=7 ...``).

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Registers
     - Area (um2, with the SRAMs)
   * - 7
     - 16,018
     - 2,536
     - 513,876
   * - 8
     - 17,441
     - 2,717
     - 535,719

A lane costs about 1,420 cells and 180 registers. Seven candidates come within
20 cells of the estimate, eight are 1,441 over, so ``CANDIDATES`` is 7. Both
values need two coefficient memories (ceil(7/4) = 2), so the floorplan keeps
its two coefficient strips, and the second memory serves three lanes. Six
candidates (about 14,600 cells) and nine or ten were not synthesized, because
they lie further from the estimate by a lane's size at least.
