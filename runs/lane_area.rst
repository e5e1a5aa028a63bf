Lane rework and the choice of LANES
===================================

A lane synthesized alone at the slow corner (841.7 ps), before and after commit e00e338:

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - lane, cells
     - 21,319
     - 13,851
   * - lane, flip-flops
     - 4,387
     - 4,221
   * - horizontal filter, cells
     - 2,947
     - 2,254
   * - vertical filter, cells
     - 3,589
     - 3,128
   * - rest of the lane, cells
     - 14,781
     - 8,349

The cell usage showed that nearly every flip-flop cost three cells: the flip-flop, an inverter (the kit's
flip-flops without a scan twin give only QN) and a hold mux. Clock gates on job entries, buffer slots, filter
stages, the seven-row buffer and the row buffers removed about 3,300 hold muxes; alternate shift stages and the
registers read at ports hold the complement, which removed most inverters; h is kept as h + 8192 in 15 bits; and
both filters became one carry-save tree of phase-selected signed powers of two with a final add. The buffers
that the schedule needs (seven rows, two row buffers, six input words, the rows being assembled and filtered, the
context row) are about 3,840 flip-flops, so about 13,500 cells is the floor of this structure.

Synthesis of the whole block after the rework (commit e00e338 with LANES set in the package, ``make counts``):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - area (um2)
     - bi16_cycles
     - x LANES (at most 24,000)
   * - 3
     - 77,940
     - 27,924
     - 26,709
     - 6,259
     - 18,777
   * - 4
     - 100,377
     - 33,820
     - 30,199
     - 4,579
     - 18,316
   * - 5
     - 114,545
     - 39,716
     - 33,133
     - 3,995 (before the rework)
     - 19,975

Every count keeps its cycle budget, and 3 lanes comes nearest the planned 50,000 cells, so LANES = 3 (commit
c1f0fe5). The block is still 56% above the planned size: a lane is 14,200 cells where the plan allowed 8,000, and
the SATD unit with its three contexts 14,100 where it allowed 10,000. The count is an estimate of the
specification, and no function was cut to meet it.
