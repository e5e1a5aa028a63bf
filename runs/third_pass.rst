Third whole sign-off of A0
==========================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9fabd36 with an empty HOME, 8 flow threads and
4 sign-off jobs: 2 h 4 min (7,412 s) wall, at most 15.5 GB. It rebuilt A0 from synthesis to GDS and the views, ran
the project's own checks and the whole sign-off run. The final DEF is byte for byte the one of the working tree's
flow build of the same scripts (md5 b7c226cc...), and the same as the start database that B0's run rebuilt from
20747db.

::

    SIGNOFF OPEN mmvd (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed but the RTL check, which is the pending 'tool:' row (tried again with the command's version
1.6d: the same two reader errors). Every own check passed: check_floorplan (0 failed), the bump sources, the scan
shift of all 16 chains and its self-test, the four-state reset check, and ``make equiv-final`` (final netlist equal
to the RTL, 37 s).

.. list-table::
   :header-rows: 1

   * - figure
     - second run (4b3d442)
     - this run (9fabd36)
   * - setup at SS, TT, FF (func)
     - +24.1, +146.9, +208.9 ps
     - +20.6, +136.8, +192.7 ps
   * - hold at SS, TT, FF (both modes)
     - +17.9, +13.9, +4.5 ps
     - +25.1, +15.3, +9.6 ps
   * - hold buffers
     - 13,608
     - 8,276
   * - cell area (cells and taps)
     - 17,949 um2
     - 17,571 um2 (sign-off), 17,865 um2 with the flow's count of taps
   * - utilization of the L, placed and routed
     - 46.2%, 48.5%
     - 46.20%, 47.91%
   * - clk insertion at SS, port skew at SS/TT/FF
     - not compared
     - 282.4 ps mean; 12.9, 16.8, 20.2 ps (at most 42.1)
   * - clock-pin slew (TT)
     - not compared
     - 38.8 ps (at most 60)
   * - static drop VDD, VSS
     - 1.15%, 1.81%
     - 1.20%, 1.79%
   * - power, workload at TT
     - not compared
     - 111.0 mW
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20 (25 of 30 by the design's own bench alone)

The setup slack at SS is on ``fill_valid`` into the fill skid buffer; hold at FF is a scan path
(``g_lane[2].u_lane.u_hfilt.sum_q[3][3]`` to its successor's SI). The mutant figure passes the bar of 26 only with
the probe bench; a run with --release counts the design's own bench alone and would miss it by one.

runs/signoff.csv was renewed by this run.
