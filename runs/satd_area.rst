SATD unit rework
================

Unit synthesis at the slow corner (841.7 ps), LANES = 4, before and after commit 02f6140.

.. list-table::
   :header-rows: 1

   * - version
     - cells
     - flip-flops
     - timing estimate
     - bi16_cycles at 4 lanes
   * - first, with per-row selects
     - 45,527
     - 13,619
     - met
     - 4,579
   * - a clock gate per context row and copy word, in place of hold muxes
     - 24,453
     - 13,642
     - met, 3 ps spare
     - 4,579
   * - one original copy, queued contexts, one transpose buffer
     - 15,595
     - 9,684
     - met, 5 ps spare
     - 4,579

The first version held a context's rows and both original copies in registers with load muxes, and read them by
row and word selects. Clock gates on each context row and copy word took the load muxes away. The rework then
keeps one original copy, as two rings of eight rows turned by each read, makes each context a queue read at its
bottom row, shifts one transpose buffer by rows and by columns in turn, and takes the last butterfly and the
absolute values together (abs(a + b) + abs(a - b) = 2 max(abs(a), abs(b))). With one copy the next CU's offsets
wait for the last block of the CU before; the workload's figure did not move (4,579 at 4 lanes, 6,259 at 3), and
the original rows may now run three CUs ahead instead of four, which the interface states.

The storage that the function needs sets the floor: at 4 lanes the contexts hold 5,120 bits, the copy 2,560 and
the transpose buffer 896. The unit is still above the plan's 10,000 cells; a vertical transform by delay lines
might save another 1,300 and was not tried.
