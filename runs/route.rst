Clock trees and routing
=======================

``make route`` on commit f412662 (LANES = 3, 8 threads), then ``signoff run --only slack,electrical`` on the
routed DEF with the files of the configuration pointed at that build. The sign-off command extracted parasitics
itself and timed both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS (ps)
     - TNS
     - hold at SS
     - hold at FF
   * - placement, ideal clocks
     - 28 s
     - -321.8
     - -652.6
     - -2.1
     -
   * - clock tree, repaired
     - 44 s
     - +12.6
     - 0
     - +12.7
     - +5.3
   * - global route, repaired
     - 16 s
     - +39.9
     - 0
     - +19.0
     - +10.0
   * - sign-off slack on the routed layout
     - 470 s
     - +46.1 (TT +167.8, FF +215.3; shift +406)
     - 0
     - +14.4
     - +1.3

Excerpt of the sign-off command's figures::

    setup_slack_func_SS_ns 0.046084   hold_slack_func_FF_ns 0.001313
    setup_slack_shift_SS_ns 0.405982  hold_slack_shift_FF_ns 0.001313
    PASS slack, PASS electrical, SIGNOFF PARTIAL (other checks not run)

The clk tree reaches 27,731 registers 296 to 340 ps after the pin at SS (mean 314) and 183 to 222 ps at FF;
registers on port paths lie within 13.3 ps (SS) and 19.6 ps (FF) of the mean, against the 30 ps that sign-off
allows. Clock-pin slew at SS is at most 57.8 ps on registers and 29.4 ps on the SRAMs. The global route ends with
no overflow and 13.5% of the tracks used; the detailed route took 8 s with no violation, and a fresh check found
none.

Three faults were met on the way and fixed in the flow. The router could not reach 2,770 SRAM pins (DRT-0073)
because the macros sat on the row grid; they now sit on the M4 track grid. Back-to-back set-1 banks left M4
spacing faults; the pairs are now two sites apart. With an ICGx1 gate driving a 25 fF SRAM clock pin the SRAM
clock came 80 ps late and hold repair added 17,000 buffers; each SRAM gate now drives a BUFx12f.

Open: the placement stage's figure (-321.8 ps on fill_data[16] to bank_wdata[272]) comes from legalization moving
a repair buffer far after repair had reached +35 ps; the tree stage repairs it. About 11,000 hold buffers, most on
scan-chain inputs stitched before the tree. The router wrote most of the trunk without its double-width rule. The
sign-off clocks check passed (16 of 16) on an earlier build with the same tree; routing, antenna, power, IR drop,
DRC and LVS were not run, and no GDS was made.
