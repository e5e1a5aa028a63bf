Release 1.3: revision C0 at 1.25 GHz
====================================

Release 1.3 adds revision C0, B0's function laid out afresh at 800 ps in A0's slot, and leaves A0 and B0 as
released in 1.2. C0's design and scripts are those of commit 2314e4f; the commits after it change CI (6ef5b7c) and
add the records, the pictures and the docs. The release run, one ``make signoff SIGNOFF_ARGS=--record`` over A0,
B0 and C0 on a clean clone of e20a461, and the release bars of each revision after it, are in the section The
release run below. Release 1.2's layouts timed at 800 ps are in runs/c0_timing_release_1_2.rst, and C0's
placement, trials and closure in runs/c0_closure.rst.

A0 and B0
---------

A0's and B0's RTL, constraints and sign-off settings are release 1.2's. The flow scripts that C0 shares with them
gained settings that A0 and B0 leave off (an outline and pins given, the refusal ages in the loop query, a bound
on SRAM gates a tree net, the ECO stage's hold trim and setup aim), and repair.tcl's first comment was mended.
``make b0-eco THREADS=8`` in a clean clone of 2314e4f built both final DEFs, and each equals release 1.2's (the
record run of 441f2be) byte for byte::

    identical: flow/final/final.def      (A0)
    identical: flow/b0/eco2/eco2.def     (B0)

The same held at 330f5be, 91fde4f and in the release run at e20a461 (below). Their sign-off configurations only
moved their modes into signoff/mmvd_modes.toml. A0's release bars first ran on that clone of 2314e4f (``make
views``, then ``signoff run signoff/mmvd.toml --release -j 4``, beside C0's runs) and passed, the record check
comparing release 1.2's 18 figures::

    A0 --release (2314e4f): SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run at e20a461 signed off A0 and B0 again, and their figures there equal release 1.2's.

The record run of C0
--------------------

``make signoff-c0 THREADS=8 SIGNOFF_WHOLE_JOBS=6 SIGNOFF_ARGS=--record`` on a clean clone of 2314e4f with an
empty HOME built A0's floorplan (for its pins), B0's patched sources, C0's sources, C0 from synthesis to GDS and
its views, ran C0's own checks and the sign-off command's whole run, and tabulated the hold-repair cells. It took
1 h 19 min, at most 21.9 GB, and exited 0. Its final DEF equals that of the trial T9e. The own checks:

::

    check_floorplan: 0 failed (utilization 46.20% at placement, 47.37% routed; SLVT 7.9%; 16 chains, 306 to 1,848 cells)
    check-bumps: the final grid's bumps equal signoff/mmvd.bumps.toml
    scan_shift: PASS (16 chains, 1,912 shifts); self-test: SCAN SHIFT FAIL on a chain tied to scan_en
    reset_x_check: PASS (C0's sources at 800 ps)
    equiv final: PASS, final netlist equal to C0's RTL (31 s)
    equiv C0 against B0: PASS, C0's synthesized RTL equal to B0's patched RTL (27 s)
    c0-lockstep: 14 runs passed; self-test: LOCKSTEP FAIL in clk cycle 256 ... org_ready C0 0 B0 1
    hold-repair cells: 2942, at most 4000

and the sign-off::

    C0 (2314e4f): SIGNOFF PASS mmvd_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check wrote 16 figures into runs/signoff.csv. Lock is not applicable in a clone outside the
project's tree; ``signoff run --only lock`` in the project's checkout passed on all three configurations (mmvd 3
of 3, mmvd_b0 2 of 2, mmvd_c0 3 of 3). The release bars (``signoff run signoff/mmvd_c0.toml --release -j 6 --out
build/release/mmvd_c0``) then ran on the same clone, with the record run's rows in its runs/signoff.csv, for 1 h
9 min and at most 18.8 GB. The record check compared 18 figures and passed; the mutant check's one survivor is
the same as A0's (mmvd_top.sv, the pair hand-over's lane compare stuck at 0)::

    C0 --release (2314e4f): SIGNOFF PASS mmvd_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run
---------------

``make signoff THREADS=8 SIGNOFF_WHOLE_JOBS=6 SIGNOFF_ARGS=--record`` on a clean clone of e20a461 with an empty
HOME built and signed off A0, B0 and C0 in sequence in one invocation, each from synthesis (B0 from A0's routed
database) to GDS and views, with its own checks and the sign-off command's whole run. It started at 21:52 and
exited 0 after 3 h 55 min; its largest process took 18.7 GB. A0's part took 1 h 11 min, B0's 1 h 12 min and
C0's 1 h 32 min (C0's ran beside the release bars of B0). The three summary lines::

    A0: SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0: SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    C0: SIGNOFF PASS mmvd_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks in the same invocation::

    A0  check_floorplan: 0 failed (46.04% of the L at placement, 47.12% routed; SLVT 6.3%; 16 chains, 304 to 1,848 cells)
        check-bumps: the final grid's bumps equal signoff/mmvd.bumps.toml
        scan_shift: PASS; self-test: SCAN SHIFT FAIL on a broken chain (chain 4, 27 mismatches)
        reset_x_check: PASS (1,259 four-state checks)
        equiv final: PASS (22 s); equiv release 1.0: PASS (21 s)
    B0  check_floorplan: 0 failed (47.14% routed; SLVT 6.3%; 16 chains, 306 to 1,852 cells)
        scan_shift: PASS
        equiv eco1: PASS (23 s); equiv eco2: PASS (26 s)
        ECO counts: eco1 70 cells added, eco2 38, 0 existing cells moved or resized; self-test FAIL at 501
    C0  check_floorplan: 0 failed (46.20% at placement, 47.37% routed; SLVT 7.9%; 16 chains, 306 to 1,848 cells)
        check-bumps: equal; scan_shift: PASS; self-test: SCAN SHIFT FAIL on a broken chain (chain 5, 33 mismatches)
        reset_x_check: PASS at 800 ps
        equiv final: PASS (24 s); equiv C0 against B0's RTL: PASS (23 s)
        c0-lockstep: 14 runs passed; self-test: LOCKSTEP FAIL in clk cycle 256 ... org_ready C0 0 B0 1
        hold-repair cells: 2942, at most 4000

Every figure that the record check wrote equals the earlier record runs' (release 1.2's 441f2be for A0 and B0,
2314e4f for C0): runs/signoff.csv came out byte for byte as committed. A0's and B0's final DEFs equal release
1.2's, and C0's equals that of the record run of 2314e4f, byte for byte::

    identical: flow/final/final.def          (A0, against release 1.2)
    identical: flow/b0/eco2/eco2.def         (B0, against release 1.2)
    identical: flow/c0/flow/final/final.def  (C0, against 2314e4f)

So C0's figures, worst paths and the comparison with B0 below hold for this run too. Lock is not applicable in a
clone outside the project's tree; ``signoff run --only lock`` in the project's checkout at e20a461 passed on all
three configurations (mmvd 3 of 3, mmvd_b0 2 of 2, mmvd_c0 3 of 3).

The release bars then ran on the same clone, each revision with its own --out under build/release, started as
soon as the record run had signed the revision off and with at most two sign-off runs on the machine at a time::

    A0 --release: SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    B0 --release: SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    C0 --release: SIGNOFF PASS mmvd_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

A0's ran from 23:03 to 00:41 beside B0's part of the record run (-j 4, 1 h 38 min, largest process 15.8 GB), and
B0's from 00:41 to 02:21 beside C0's part and C0's first release run (-j 4, 1 h 40 min, 19.0 GB). In each the record check compared 18
figures and passed, and the mutant check left the known survivors 5 (all modules), 95 and 107 (108 in B0's
numbering; control logic), described in runs/mutants.rst.

C0's release bars first started at 01:47, beside B0's, with 6 jobs. The kernel killed them for lack of memory
8 min 49 s in (after 9 checks had passed): the sign-off command's own process reached about 18 GB in each of the
two runs, which with the layout tool and the DRC beside them was more than the machine's 47 GB (it has no swap).
The check for 22 GB free before the start did not foresee that. They were started again alone at 02:22 with 8
jobs, on the same clone and output folder.
That run took 1 h 11 min (largest process 18.9 GB) and passed, above; its record check compared 18 figures, and
the mutant check left the survivors named for A0 and B0.

The timing views are written one corner a session, from the functional SDC without its driving cells
(flow/views.tcl), so that the fast view carries the fast corner's delays. In the views of this run, desc_ready's
first clock-to-output entry reads 389.1, 293.2 and 242.4 ps (slow, typical, fast) in A0's, the same within 0.1 ps
in B0's, and 399.9, 302.4 and 251.3 ps in C0's.

C0 against B0
-------------

B0's figures are release 1.2's record run (441f2be); C0's are the record run of 2314e4f, which the release run
repeated figure for figure. Both by the sign-off command unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (1.188 GHz)
     - C0 (1.25 GHz)
   * - setup slack, SS / TT / FF
     - +15.5 / +143.7 / +202.1 ps
     - +13.2 / +122.1 / +176.9 ps
   * - hold slack, SS / TT / FF
     - +14.4 / +13.0 / +4.9 ps
     - +8.3 / +7.5 / +2.2 ps
   * - workload power at TT
     - 110.34 mW (4,855.8 nJ in 44,007 ns)
     - 116.91 mW (4,900.1 nJ in 41,914 ns)
   * - of it: macros, clock, sequential, combinational, leakage
     - 60.67, 13.28, 26.16, 10.23, 2.76 mW
     - 63.85, 14.38, 27.49, 11.19, 2.78 mW
   * - cell area
     - 17,066.2 um2
     - 17,215.5 um2
   * - cells: synthesized, logic, registers, placed
     - 79,112, 78,863, 28,026, 91,462
     - 80,750, 80,426, 28,026, 92,888
   * - SLVT share (check_floorplan)
     - 6.3% (5,800 cells)
     - 7.9% (7,357 cells)
   * - hold-repair cells (make hold-classes)
     - 2,474 (A0's; the ECOs added none)
     - 2,942
   * - port skew, clock skew, clock-pin slew
     - 17.3 ps, 46.3 ps, 37.0 ps
     - 18.2 ps, 39.7 ps, 44.0 ps
   * - mean clk arrival at SS
     - 318.3 ps
     - 309.7 ps
   * - static IR drop, VDD / VSS
     - 1.17% / 1.64%
     - 1.68% / 1.68%
   * - wire length, M7
     - 890,694 um, 81,417 um
     - 912,484 um, 86,978 um
   * - bi16 cycles x LANES
     - 6,311 x 3 = 18,933
     - 6,311 x 3 = 18,933
   * - grant loop at SS (flow's extraction)
     - +123.2 ps without the ages; +4.5 ps from the ages at 800 ps on sign-off's parasitics
     - +163.2 ps, ages included
   * - mutants, control; lines, branches
     - 29 of 30, 18 of 20; 99.7%, 99.2%
     - 29 of 30, 18 of 20; 99.7%, 99.2%

C0's workload power is 5.96% above B0's. The clock ratio is 5.21%, and the workload takes the same 6,311 cycles
for each unit, so most of the rise is the same energy in less time. The rest is 0.9% more energy for the run
(4,900.1 against 4,855.8 nJ): synthesis and repair at 800 ps gave 2% more logic cells and 27% more SLVT cells
(combinational power +0.96 mW), and the tree with its four SRAM branch buffers drew 1.10 mW more (clock power
+8.3%). The clock skew fell from 46.3 to 39.7 ps with at most three SRAM gates a tree net.

Hold-repair cells by class on the record run's FF parasitics (``make c0-hold-classes``, run by the sign-off target):

::

    class           cells  area um2       mW   share   slack min/med  cells by kind
    core_input        819      68.0    0.013   0.01%      4.4 / 19.1  BUFx2 6, HB1xp67 148, HB2xp67 164, HB3xp67 284, HB4xp67 217
    scan_input         42       3.2    0.000   0.00%     10.3 / 23.8  HB1xp67 12, HB2xp67 12, HB3xp67 17, HB4xp67 1
    sram              149      10.1    0.006   0.01%     20.3 / 28.3  BUFx2 10, BUFx4 6, HB1xp67 65, HB2xp67 65, HB3xp67 3
    scan_shift        235      14.4    0.007   0.01%      9.7 / 22.5  BUFx2 4, BUFx4 1, HB1xp67 191, HB2xp67 35, HB3xp67 4
    register         1697     105.9    0.051   0.04%     13.0 / 24.8  BUFx2 32, BUFx4 2, HB1xp67 1291, HB2xp67 310, HB3xp67 55, HB4xp67 7
    all              2942     201.7    0.077   0.07%      4.4 / 22.7  BUFx2 52, BUFx4 9, HB1xp67 1707, HB2xp67 586, HB3xp67 363, HB4xp67 225
    PASS hold-repair cells: 2942, at most 4000

C0's worst paths
----------------

The five worst setup paths at SS and hold paths at FF of the record run of 2314e4f, the same in the release run
(timing/func/SS/setup.rpt and FF/hold.rpt, clk group)::

    setup, SS
    +13.2 ps  fill_valid -> u_fill_in.u_skid.in_ready
    +14.8 ps  fill_data[78] -> u_fill_in.u_skid.entry_data[334]
    +15.6 ps  fill_valid -> u_fill_in.u_skid.entry_valid[1]
    +17.0 ps  g_lane[0].u_lane.hrow_px[1] -> g_lane[0].u_lane.u_hfilt.sum_q[0][7]
    +17.8 ps  g_lane[0].u_lane.buffer_data[0] -> g_lane[0].u_lane.pq_pred[46]

    hold, FF
    +2.2 ps  u_satd.g_ctx[0].rows[870] -> g_lane[1].u_lane.ctx_row_n[94]
    +2.9 ps  u_satd.g_ctx[1].rows[775] -> g_lane[1].u_lane.ctx_row_n[92]
    +3.1 ps  g_lane[2].u_lane.ctx_row_n[53] -> g_lane[1].u_lane.ctx_row_n[138]
    +3.3 ps  u_bank_arb.bank_wdata[0] -> g_bank[0].u_sram.u_macro
    +3.7 ps  u_bank_arb.bank_wdata[568] -> g_bank[8].u_sram.u_macro

The fill port stays C0's tightest setup class, as the plan foresaw. The 2:1 select on fill_valid between two ready
values computed from registers was written and proved equal to B0's skid, but synthesis did not keep the select:
on its own estimate the path from fill_valid to in_ready went from +200.2 to +150.7 ps, so that file was not kept
and C0 uses B0's skid. Hold at FF sits 2 to 4 ps above 0, under the flow's 5 ps aim, because sign-off's extraction
reads a few picoseconds from the flow's.

Continuous integration
----------------------

A dry run of .ci/run in a clean clone of 6ef5b7c with an empty HOME, with the record run sharing the machine, took
12 min 41 s and ended "4 passed, 0 failed". Its C0 part (lock, design and bench on C0's sources, the proof of
C0's RTL against B0's, the lockstep self-test) took 85 s in an earlier dry run of the same target.

What was not run
----------------

- The lockstep runs are an own check in the simulator (``make c0-lockstep``), not extra benches of the sign-off
  configuration: as extra benches they would count for the mutant score, which would then measure the comparison
  with B0 rather than the bench, and they do not run at a release.
- C0's grant changes no register, so the lockstep check has no moved or copied register to cover yet. The
  equivalence proof of C0's RTL against B0's ran out of budget, not into a difference, on two deliberately changed
  copies (equal ages in reverse lane order, and the ready computed as if every ready cycle pushes); per-module
  proofs rejected both at once, and the lockstep self-test rejects the second.
- Two sweep gaps at 800 ps stay, which no plusarg of the locked bench closes (runs/c0_closure.rst, Bench at 800 ps).
