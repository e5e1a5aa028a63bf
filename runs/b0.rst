Revision B0: the two ECOs, their proofs and B0's sign-off
=========================================================

B0 is A0's final database with two ECOs (flow/eco_b0_grant.tcl, then flow/eco_b0_tie.tcl on its result). This
record covers the runs after runs/closure.rst, which left both proofs undecided.

Why the proofs did not decide
-----------------------------

Both proofs ended INCONCLUSIVE at the 900 s budget, with 508 reference registers unpaired and differences named at
``u_seq.hold_cand`` and ``u_fill_wr.beat_word``. Those names were a false lead: A0's passing proof has the same 508
unpaired registers, and the report marks the named points as never checked. The written netlist was not the cause
either, since the ECO library's netlist writer, run on A0's final database with no edit, gives a file identical to
A0's final netlist, which proves equal to A0's RTL in 35 s.

The cause was in ECO 1 itself. The six age flip-flops had joined the earliest leaf within 20 um of each lane's
grant register, and for all three lanes that leaf was behind lane 0's clock gate:

::

    \u_bank_arb.read_age[0..5]$_DFF_P_  .CLK(clknet_leaf_31__029399_ / clknet_leaf_32__029399_)
    ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_clock_gate.u_icg (.ENA(_046985_), .GCLK(_029399_), ...)
    \u_bank_arb.xb_valid[0]$_DFF_P_     .CLK(clknet_leaf_179_clk)

The RTL clocks the ages on the free ``clk``. With lane 0 idle the ages of lanes 1 and 2 stopped, and the next tie
between them went the other way. The RTL and ECO 1's netlist simulated side by side on a generated case showed it:

::

    12244: lane0 gate 0 | lane 2 granted        -> RTL age2 = 0, netlist misses the edge, keeps 1
    12245: lanes 2,1 both read bank 11 | RTL grants lane 1 (ages equal), netlist grants lane 2 (stale age)
    DIFF grant cycle 12246: rtl xb_valid 010 netlist 100
    DIFFSUMMARY 20557 cycles: age differs in 1126, grant in 1735, ports in 670

The bench had passed because results are compared by value and order, and the fault only moves them in time. The
project's own cases reach the pattern (lane 0 idle while lanes 1 and 2 meet twice on one bank) rarely, and the
checker found no short counterexample, so it ended undecided rather than not equivalent.

Fix
---

``early_neighbour`` in flow/eco_lib.tcl now takes a leaf only among flip-flops whose clock comes from the same clock
gate or port as the register they stand beside (``clock_source`` follows the tree's buffers and inverters). The
ages now sit on leaves of the free ``clk``, and ECO 2's new flip-flops keep their neighbours' sources.

Results
-------

From ``make signoff-b0`` on a clean checkout of commit 20747db, which rebuilt A0 and ran both ECOs; a build in
the working tree gave the same DEF (figures of the ECO scripts' own reports and the flow's extraction; the proofs'
times are from the working tree):

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - removed, moved, resized
     - nets routed again
     - setup WNS at SS
     - hold WNS at FF
     - grant loop at SS
     - proof
   * - A0 (start)
     -
     -
     -
     - +2.4 ps
     - +10.2 ps
     - +238.5 ps
     - EQUIVALENT, 35 s
   * - ECO 1
     - 70
     - 0, 0, 0
     - 101
     - +2.4 ps
     - +10.2 ps
     - +38.5 ps
     - EQUIVALENT, 37 s (was INCONCLUSIVE, 890 s)
   * - ECO 2
     - 38
     - 0, 0, 0
     - 84
     - +2.4 ps
     - +10.2 ps
     - +38.5 ps
     - EQUIVALENT, 37 s (was INCONCLUSIVE, 892 s)

The grant loop's 150 ps reserve took the ECO: the loop kept 38.5 ps of setup slack at SS. Its worst path runs from a
lane's request register through the ECO's bank compare (``eco1_bank_eq_0_2_4``, ``eco1_same_0_2``,
``eco1_request_n_0``) into A0's grant. Sign-off's frozen check on the same layout
(``signoff run signoff/mmvd_b0.toml --only frozen``) counted 108 cells added, 0 removed, 0 moved, 0 resized and
208 nets routed again, with ports, pins, pin order, outline, placement and clock tree unchanged except for the 11
new flip-flops on the tree. scripts/check_eco_counts.py holds each ECO to 500 and fails on 501.

The new flip-flops joined chains 7 (+4) and 9 (+2) in ECO 1, and 9 (+1), 12 (+2) and 15 (+2, to 306 cells) in
ECO 2.

B0's bench
----------

eco/3_verification.patch was written again on top of the A0 bench of commit 9fabd36. Its mutant check
(``--only design,bench,coverage,mutants``) read 28 of 30 (bar 26) and 17 of 20 in control logic, against 25 of 30
before. Survivors 98 (``read_behind[0]`` held at 0) and 14 (lane 1's age after a grant) are caught by the check of
result cycles on the stall-free workload run, and survivor 28 (lane 2's word 7) by the new case 'horizontal'.
Each was seen to fail on a hand-edited copy of B0's RTL with that mutant. Two survivors remain (5 and 22).

Weaknesses found and left:

* the check of result cycles compares with a record of B0's own RTL (tests/cases/workload/cycles.txt), not with
  a figure of the specification. It guards the grant order, and any intended change of timing must record it
  again;
* the reset value of an age cannot be seen at any port, because a lane presents no read for 64 cycles after reset
  and its first idle cycle clears the age;
* A0's bench has no 'horizontal' case, so A0's lane-2 word 7 has the same gap that survivor 28 showed in B0;
* started from random register values in a two-state simulator, the RTL stops at time 0 on the assertion at
  rtl/mmvd_satd.sv:228. The sign-off's runs start from zeros and the four-state reset check passes, so this was
  not followed further.

B0's whole sign-off
-------------------

``make signoff-b0 SIGNOFF_ARGS=--record`` on a clean clone of commit 20747db with an empty HOME: 1 h 52 min (6,741 s)
wall, at most 18.7 GB. It rebuilt A0 (the final DEF is A0's of 9fabd36 byte for byte), ran both ECOs, built B0's
GDS and views, ran B0's own checks and the whole run of signoff/mmvd_b0.toml.

::

    SIGNOFF FAIL mmvd_b0 (not signed off): 27 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check passed but the RTL check, which stops at the same reader faults as A0's
(``build/flow/b0/src2/rtl/mmvd_ring.sv:9: ERROR: syntax error, unexpected TOK_IMPORT``). That commit had no
pending row for B0, so the miss counted as a failure. The row ``mmvd_b0:rtl`` was added in aaee32e, after which
``signoff run signoff/mmvd_b0.toml --only rtl`` reads OPEN. Every own check passed: check_floorplan, the scan shift
at the new chain lengths (16 chains, longest 1,852 cells), both proofs (32 s each), the ECO count check and its
self-test on 501 instances.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (9fabd36)
     - B0 (20747db)
   * - setup at SS, TT, FF (func)
     - +20.6, +136.8, +192.7 ps
     - +21.2, +135.2, +193.1 ps
   * - hold at SS, TT, FF (both modes)
     - +25.1, +15.3, +9.6 ps
     - +25.1, +15.3, +9.6 ps
   * - port skew at FF, clock-pin slew at TT
     - 20.2 ps, 38.8 ps
     - 20.2 ps, 38.8 ps
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - not applicable
     - 0 changes each (11 new flip-flops excepted on the tree)
   * - cells added, removed, moved, resized; nets routed again
     -
     - 108, 0, 0, 0; 208
   * - placed cells, cell area
     - 96,625, 17,571 um2
     - 96,733, 17,586 um2
   * - static drop VDD, VSS
     - 1.20%, 1.79%
     - 1.20%, 1.79%
   * - power, workload at TT
     - 111.0 mW
     - 111.1 mW
   * - bi16 cycles, times LANES
     - 6,259, 18,777
     - 6,311, 18,933 (at most 24,000)
   * - lines, branches
     - 99.5%, 98.9%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20 (27 of 30 by the design's own bench alone)

B0's own goals held both ECOs together to 500 moved and 500 resized instances (0 and 0); the count check held each
ECO alone. Survivors 5 (a lane's pair-out ready), 22 (an original bank's address bit 1), 95, 105 and 108 (control)
remain. runs/signoff.csv got B0's rows from this run.

Second whole run of B0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff-b0 SIGNOFF_WHOLE_JOBS=6`` on a clean clone of commit e169014 (with the pending row and B0's rows in
runs/signoff.csv), empty HOME: 1 h 17 min (4,631 s), at most 18.7 GB. A0's final DEF and ECO 2's DEF were byte for
byte those of the first run (md5 b7c226cc... and 2249bf35...), the proofs took 28 and 32 s, and every own check
passed again.

::

    SIGNOFF OPEN mmvd_b0 (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared 18 figures with runs/signoff.csv and passed; every figure of the table above came out
the same.
