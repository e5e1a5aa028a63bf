First synthesis at full size
============================

The first synthesis of the whole RTL, at LANES = 4 and the slow corner, ran from commit 76bee80 with
``make counts``. The counts by unit come from a second build that keeps each module's cells together.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - lanes (4 copies)
     - 86,772
     - 17,548
     - 12,210
   * - SATD tree
     - 45,527
     - 13,619
     - 7,027
   * - read crossbar
     - 5,355
     - 2,294
     - 1,065
   * - sequencer and offset generation
     - 2,806
     - 820
     - 447
   * - bank arbiter
     - 2,625
     - 716
     - 451
   * - cost
     - 2,005
     - 523
     - 300
   * - input stages, writers, ring, result, top level
     - 13,505
     - 1,864
     - 1,400
   * - total
     - 154,596
     - 37,384
     - 22,900 of cells, 13,363 of SRAMs

The design came out at three times the planned 50,000 cells, and above the 100,000 of the specification's cell
figure. Lanes were 21,700 cells and 4,387 flip-flops each against the plan's 8,000 and 2,600, and the SATD unit
45,500 against 10,000. A lane's two filters are about 6,100 cells, so most of a lane's excess lay in muxes: the
seven-row buffer read by a 4:1 column select, the horizontal filter's window select and the row assembly's word
rotation. In the SATD unit it lay in per-row selects of the contexts and of the two original copies.

Decision: LANES is not set from this count, since no lane count comes near 50,000 with these units. The SATD
and lane units were reworked first (runs/satd_area.rst, runs/lane_area.rst), and LANES is set from the
synthesis after that.
