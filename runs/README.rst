Runs
====

One row for each run that decided something, newest last. Slack figures are at SS with ideal clocks (no tree
yet), timed by the layout tool's own timer on the placed netlist with estimated parasitics, except where a row
says sign-off. Overflow is that of the global route.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 76bee80
     - 4
     - synthesis
     -
     -
     -
     -
     -
     - 22,900 (154,596 cells)
     - first_synthesis.rst
   * - first placement
     - 17c27b2 on 76bee80
     - 4
     - placement, no repair
     - -144.6
     - -466.1
     - -4.1
     - 1 track
     - not routed
     - 22,900 synthesized
     - placement.rst
   * - placement with repair
     - 437bb72
     - 4
     - placement, repair
     - +37.7
     - 0
     - -5.3
     - 0
     - not routed
     - 104,916 cells synthesized
     - placement.rst
   * - grant loop region
     - 462547d
     - 4
     - placement, repair
     - +28.2 (loop +157.6)
     - 0
     - -3.0
     - 0
     - not routed
     - 33,050 synthesized, SRAMs included
     - placement.rst
   * - SATD and lane rework
     - e00e338
     - 3, 4, 5
     - synthesis
     -
     -
     -
     -
     -
     - 26,709 at 3 lanes (77,940 cells)
     - satd_area.rst, lane_area.rst
   * - trial netlist at LANES = 3
     - c1f0fe5
     - 3
     - placement, repair
     - +4.0 (loop +152.5)
     - 0
     - -5.6
     - 2 tracks
     - not routed
     - 16,546 placed standard cells, 46.0% of the L
     - placement.rst
   * - clock trees and routing
     - f412662
     - 3
     - detailed route
     - +46.1 at sign-off (SS)
     - 0
     - +1.3 at sign-off (FF)
     - 0
     - 0 router violations
     - 31,377 design area
     - route.rst
   * - first whole sign-off
     - 1b1635f
     - 3
     - GDS, whole sign-off
     - +49.9 at sign-off (SS)
     - 0
     - -0.5 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,795 standard cells, 48.3% of the L
     - first_pass.rst
   * - second whole sign-off
     - 4b3d442
     - 3
     - GDS, whole sign-off
     - +24.1 at sign-off (SS)
     - 0
     - +4.5 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,949 standard cells, 48.5% of the L
     - first_pass.rst
   * - chains reordered after the tree (slack and electrical only)
     - 00ef392
     - 3
     - GDS, sign-off slack and electrical checks
     - +20.6 at sign-off (SS)
     - 0
     - +9.6 at sign-off (FF)
     - 0
     - not read (routing check stopped)
     - 17,865 cells and taps, 47.9% of the L; 8,276 hold buffers
     - closure.rst
   * - B0 ECO 1 on the layout of 00ef392
     - 63c40ba, working tree
     - 3
     - ECO 1 routed, flow's extraction
     - +2.4 (flow, SS); grant loop +39.0
     - 0
     - +10.2 (flow, FF)
     - 0
     - not read
     - 70 cells added
     - closure.rst
   * - third whole sign-off (A0)
     - 9fabd36
     - 3
     - GDS, whole sign-off from a clean checkout
     - +20.6 at sign-off (SS)
     - 0
     - +9.6 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,571 cell area, 47.9% of the L; 8,276 hold buffers
     - third_pass.rst
   * - B0 ECOs with the clock-source fix
     - 20747db
     - 3
     - ECO 1 and ECO 2 routed, flow's extraction
     - +2.4 (flow, SS); grant loop +38.5
     - 0
     - +10.2 (flow, FF)
     - 0
     - not read
     - 108 cells added, 0 moved or resized
     - b0.rst
   * - first whole sign-off of B0
     - 20747db
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +21.2 at sign-off (SS)
     - 0
     - +9.6 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,586 cell area, 47.94% of the L; 108 cells added, 0 moved or resized
     - b0.rst
   * - second whole sign-off of B0
     - e169014
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +21.2 at sign-off (SS)
     - 0
     - +9.6 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - the same as the first run; SIGNOFF OPEN (rtl)
     - b0.rst
   * - RTL recode for the RTL check, A0 and both ECOs rebuilt
     - f32c29f, 15cef7c
     - 3
     - GDS, both ECOs, flow's extraction; sign-off's RTL check alone
     - +10.7 (flow, SS); B0 +8.5
     - 0
     - +8.7 (flow, FF)
     - 0
     - not read
     - 110 cells added by the ECOs, 0 moved or resized; rtl check passes on both
     - rtl_check.rst
   * - whole sign-off of release 1.1, A0
     - 8ba5884
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +11.5 at sign-off (SS)
     - 0
     - +5.7 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,535 cell area, 47.86% of the L; 7,895 hold buffers; SIGNOFF PASS
     - release_1_1.rst
   * - whole sign-off of release 1.1, B0 (its own invocation after running out of memory beside A0)
     - 8ba5884
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +11.5 at sign-off (SS)
     - 0
     - +5.7 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,550 cell area, 47.88% of the L; 110 cells added, 0 moved or resized; SIGNOFF PASS
     - release_1_1.rst
   * - release bars of release 1.1, A0 and B0
     - 8ba5884
     - 3
     - ``signoff run --release`` on the built clone
     - as the whole runs
     - 0
     - as the whole runs
     - 0
     - as the whole runs
     - own bench 29 of 30 mutants in each; record check 18 of 18
     - release_1_1.rst
   * - hold repair at its causes: trial runs V1 to V6 on release 1.1's placement, one fix at a time
     - 1e62691 to 441f2be
     - 3
     - GDS, flow's extraction
     - V4 +15.3, V6 +9.6 (flow, SS)
     - 0
     - V4 +5.7, V6 +5.1 (flow, FF)
     - 0
     - not read
     - hold-repair cells 7,651, 6,487, 3,225, 2,373, 2,474 (V1 to V4, V6); V4 14.9% SLVT, V6 6.3%
     - release_1_2.rst
   * - sign-off's slack and electrical checks on V4's layout
     - 1e62691
     - 3
     - ``signoff run --only slack,electrical``
     - +24.7 at sign-off (SS)
     - 0
     - +4.8 at sign-off (FF)
     - 0
     - not run
     - 2 of 2 checks pass; not kept for its SLVT share
     - release_1_2.rst
   * - whole sign-off of release 1.2, A0
     - 441f2be
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +15.5 at sign-off (SS)
     - 0
     - +4.9 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,052 cell area, 47.12% of the L; 2,474 hold-repair cells; SIGNOFF PASS
     - release_1_2.rst
   * - whole sign-off of release 1.2, B0 (same invocation, after A0)
     - 441f2be
     - 3
     - GDS, both ECOs, whole sign-off from a clean checkout
     - +15.5 at sign-off (SS)
     - 0
     - +4.9 at sign-off (FF)
     - 0
     - 0 router violations, 0 deck markers outside the stock rules
     - 17,066 cell area, 47.14% of the L; 108 cells added, 0 moved or resized; SIGNOFF PASS
     - release_1_2.rst
   * - release bars of release 1.2, A0 and B0
     - 441f2be
     - 3
     - ``signoff run --release`` on the built clone
     - as the whole runs
     - 0
     - as the whole runs
     - 0
     - as the whole runs
     - own bench 29 of 30 mutants in each; record check 18 of 18 in each
     - release_1_2.rst
   * - release 1.2's A0 and B0 timed at 800 ps
     - 441f2be's layouts
     - 3
     - timing on the record run's SS parasitics
     - -26.3 (A0), -26.4 (B0) at sign-off's parasitics
     - -1,667.8, -1,680.4
     - 
     - 
     - 
     - 230 and 231 failing endpoints in 13 classes
     - c0_timing_release_1_2.rst
   * - C0 trial T1, B0's RTL at 800 ps
     - 64c8f72
     - 3
     - GDS; sign-off slack, electrical and clocks
     - +34.9 placed; +17.9 at sign-off (SS)
     - 0
     - +5.4 at sign-off (FF)
     - 0
     - not run
     - 1,913 hold-repair cells; clock skew 53.3, port skew 29.0
     - c0_closure.rst
   * - C0 trials T2 to T9
     - 330f5be to 2314e4f
     - 3
     - GDS; sign-off slack on T2, T8, T9
     - +6.6 (T2), +0.9 (T8), -0.4 (T9) at sign-off
     - 
     - +1.8 to +5.7 at sign-off (FF)
     - 0
     - not run
     - port registers 17.5 to 53.5 ps from the mean at FF
     - c0_closure.rst
   * - C0 trial T9e
     - 2314e4f
     - 3
     - GDS, ECO stage with hold trim and a setup aim of 10 ps
     - +10.3 (flow's extraction)
     - 0
     - +5.0 (flow's extraction, FF)
     - 0
     - not run
     - 2,942 hold-repair cells; the release layout
     - c0_closure.rst
   * - whole sign-off of release 1.3, C0
     - 2314e4f
     - 3
     - GDS, views, own checks and whole sign-off from a clean checkout (--record)
     - +13.2 at sign-off (SS)
     - 0
     - +2.2 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,215 cell area, 47.37% of the L; 2,942 hold-repair cells; SIGNOFF PASS
     - release_1_3.rst
   * - release bars of release 1.3, C0
     - 2314e4f
     - 3
     - ``signoff run --release`` on the built clone
     - as the whole run
     - 0
     - as the whole run
     - 0
     - as the whole run
     - 29 of 30 mutants; record check 18 of 18; SIGNOFF PASS
     - release_1_3.rst
   * - release run of release 1.3, A0 (one invocation over A0, B0 and C0)
     - e20a461
     - 3
     - GDS, views, own checks and whole sign-off from a clean checkout (--record)
     - +15.5 at sign-off (SS)
     - 0
     - +4.9 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,052 cell area, 47.12% of the L; final DEF equal to release 1.2's; SIGNOFF PASS
     - release_1_3.rst
   * - release run of release 1.3, B0 (same invocation, after A0)
     - e20a461
     - 3
     - both ECOs, views, own checks and whole sign-off (--record)
     - +15.5 at sign-off (SS)
     - 0
     - +4.9 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,066 cell area, 47.14% of the L; final DEF equal to release 1.2's; SIGNOFF PASS
     - release_1_3.rst
   * - release run of release 1.3, C0 (same invocation, after B0)
     - e20a461
     - 3
     - GDS, views, own checks and whole sign-off (--record)
     - +13.2 at sign-off (SS)
     - 0
     - +2.2 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,215 cell area, 47.37% of the L; 2,942 hold-repair cells; final DEF equal to 2314e4f's; SIGNOFF PASS
     - release_1_3.rst
   * - release bars of release 1.3, A0, B0 and C0
     - e20a461
     - 3
     - ``signoff run --release`` on the release run's clone
     - as the whole runs
     - 0
     - as the whole runs
     - 0
     - as the whole runs
     - own bench 29 of 30 mutants in each; record check 18 of 18 in each; SIGNOFF PASS (C0's on a second run, the first stopped for lack of memory)
     - release_1_3.rst
   * - C0 trials on the mended RTL, T10 to T16
     - 6132e5d to 78543dc
     - 3
     - ECO stage of each trial
     - -13.9 to +11.0 (flow's extraction); kept T16 +10.1
     - 0 in T16
     - +3.5 to +5.8 (FF); T16 +5.4
     - 0
     - not checked
     - T12, T13 fail the utilization band (46.52%); T16 46.17% with synthesis at the higher effort
     - c0_closure.rst
   * - release run of release 1.4, A0 (beside C0's)
     - 951602c
     - 3
     - GDS, views, own checks and whole sign-off (--record)
     - +10.3 at sign-off (SS)
     - 0
     - +4.7 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,011 cell area, 47.05% of the L; 3,062 hold-repair cells; release 1.3's pins; SIGNOFF PASS
     - release_1_4.rst
   * - release run of release 1.4, C0 (sign-off run a second time, alone)
     - 951602c
     - 3
     - GDS, views, own checks and whole sign-off (--record)
     - +14.7 at sign-off (SS)
     - 0
     - +3.5 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,165 cell area, 47.29% of the L; 1,955 hold-repair cells; first sign-off process out of memory beside A0's; SIGNOFF PASS
     - release_1_4.rst
   * - release run of release 1.4, B0 (after C0's)
     - 951602c
     - 3
     - both ECOs, views, own checks and whole sign-off (--record)
     - +10.1 at sign-off (SS)
     - 0
     - +4.7 at sign-off (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 17,025.3 cell area; ECOs 70 and 38 cells added, none moved or resized; SIGNOFF PASS mmvd_b0
     - release_1_4.rst
