Release 1.2: hold repair at its causes
======================================

Release 1.1's A0 layout carried 7,895 hold-repair cells, 8.1% of its placed cells. This record measures them by
the hold paths that they serve, finds the causes in the flow, fixes them, and gives the sign-off runs of the layout
that the new flow makes. No constraint changed: minimum port delays of 0 from the mean arrival, hold uncertainty
8 ps, 5% OCV, and the margins of each repair stage (5 ps after the tree, 10 ps at global route, 3 + 2 ps in the
ECO stage) are release 1.1's. No RTL, bench or case changed.

The commits are 8a48e38 and 32d3443 (the layout tool's repair options, tools/), 1e62691 and 441f2be (the flow),
8a3dfeb (the measurement) and c4ba588 (a field of scripts/register_names.py that nothing read). The layout of the
kept flow, 441f2be, is the same in its final DEF in the trial build and in the clean clone of the record run.

Measurement before the change
-----------------------------

``make hold-classes`` times the worst hold path through each hold-repair cell (a cell named ``hold*``) at the fast
corner, with scan_en free as during repair, on a sign-off run's FF parasitics, with the port delays counted from
the register that sign-off takes as reference (below), and classes the cell by the start and end of that path
(flow/hold_classes.tcl). scripts/hold_classes.py adds each class's area and its power in the sign-off run's power
check (the workload, at TT). On release 1.1's final layout (the clean clone of 8ba5884, the layout of 2c7a3c8) and
its record run:

::

    class           cells  area um2       mW   share   slack min/med  cells by kind
    core_input       2369     208.4    0.072   0.06%     30.7 / 43.5  BUFx2 1147, BUFx4 1222
    scan_input        111       9.1    0.000   0.00%     26.6 / 51.9  BUFx2 77, BUFx4 34
    sram             3189     270.8    0.123   0.11%      8.1 / 32.6  BUFx2 1878, BUFx4 1311
    scan_shift        464      36.7    0.023   0.02%     11.6 / 29.3  BUFx2 364, BUFx4 100
    register         1762     136.2    0.100   0.09%     17.5 / 28.3  BUFx2 1497, BUFx4 265
    all              7895     661.2    0.318   0.29%      8.1 / 36.1  BUFx2 4963, BUFx4 2932

core_input are the paths from desc, fill, org and res_ready; scan_input those from scan_in; sram those that end at
an SRAM pin (2,903 of the 3,189 at wd_in); scan_shift those that end at a scan input SI; register the other
register-to-register paths (803 of them between the SATD context rows). No cell served an output. The share is of
the run's 110.4 mW. Release 1.0's record (runs/closure.rst) put 7,681 hold buffers on the port paths; on this layout
the port paths hold 2,480 of them, and the SRAM pins the most.

The slack column tells the most: the paths through the hold-repair cells kept a median of 36 ps of hold slack at
sign-off, where the repairs aimed at 5 to 10 ps.

The five worst hold paths at FF and setup paths at SS of release 1.1's record run (timing/func/FF/hold.rpt and
SS/setup.rpt, five paths a group):

::

    hold, FF
    +5.7 ps  u_bank_arb.bank_wdata[1029]$_DFF_P_ -> g_bank[16].u_sram.u_macro (wd_in[5])
    +7.4 ps  u_bank_arb.bank_wdata[1073]$_DFF_P_ -> g_bank[16].u_sram.u_macro
    +7.9 ps  u_satd.g_ctx[2].rows[1123]$_DFF_P_ -> u_satd.g_ctx[1].rows[459]$_DFF_P_
    +8.1 ps  u_bank_arb.bank_wdata[482]$_DFFE_PP_ -> g_bank[7].u_sram.u_macro
    +8.6 ps  u_bank_arb.bank_wdata[493]$_DFFE_PP_ -> g_bank[7].u_sram.u_macro
    setup, SS
    +11.5 ps fill_valid -> u_fill_in.u_skid.write_ptr$_DFFE_PP_
    +12.3 ps fill_data[245] -> u_fill_in.u_skid.entry_data[501]$_DFFE_PP_
    +13.6 ps fill_data[19] -> u_fill_in.u_skid.entry_data[275]$_DFFE_PP_
    +14.2 ps fill_data[165] -> u_fill_in.u_skid.entry_data[421]$_DFFE_PP_
    +14.2 ps fill_data[168] -> u_fill_in.u_skid.entry_data[424]$_DFFE_PP_

Hold at FF was limited by the SRAMs' write data: the SRAM clock arrived 224.2 ps, 38 ps after the launching
register, against 50 ps of hold. Setup at SS was limited by the fill port, and by hold cells on it: the worst path
ran through four of them (129 ps of its 283 ps of data delay at SS)::

    u_rd_xbar.bank_out[606]$_DFF_P_/CLK    0.3383   (reference register, late)
    input external delay                   0.7983
    fill_valid (in)                        0.7999
    port_buffer12200/Y (BUFx2)             0.8331
    _095956_/Y (AND2x2)                    0.8713
    _095957_/Y (NAND2x1)                   0.8914
    _108052_/Y (OA211x2)                   0.9535
    hold17908/Y (BUFx2)                    0.9854
    hold17909/Y (BUFx2)                    1.0136
    hold20158/Y (BUFx4)                    1.0525
    hold21967/Y (BUFx2)                    1.0826
    write_ptr/D                            1.0826   required 1.0941, slack 0.0115

Causes and fixes
----------------

Each cause below was read in the flow and confirmed on the layout. The trial runs V0 to V6 add one fix at a time
to release 1.1's flow, each built from the same placement to the final layout (about five minutes) and measured as
above on the flow's own extraction at the fast corner (the ECO stage's SPEF), so that they compare with each other;
the sign-off figures of the kept layout follow in the record run. V0 is 2c7a3c8; V1 to V3 are 1e62691 with the
later fixes taken out (V1 without the delay cells, the tool's hold option and the SRAM change; V2 without the
option and the SRAM change; V3 without the SRAM change); V4 is 1e62691; V5 is V4 with the SRAM gates three levels
up; V6 is 441f2be, the kept flow. Power is the layout tool's report at TT with its default activity, on the same
extraction, for comparison only (release 1.1's workload power is the sign-off run's).

.. list-table::
   :header-rows: 1

   * - run
     - core inputs
     - scan inputs
     - SRAM pins
     - scan shift
     - register
     - all cells, area
     - setup / hold WNS (flow)
   * - V0, release 1.1
     - 2,368
     - 111
     - 3,189
     - 465
     - 1,762
     - 7,895, 661.2 um2
     - +10.7 / +8.7 ps
   * - V1, + sign-off's reference register
     - 2,165
     - 98
     - 3,147
     - 476
     - 1,765
     - 7,651, 642.7 um2
     - +12.1 / +8.7 ps
   * - V2, + delay cells for hold repair
     - 1,326
     - 63
     - 2,055
     - 609
     - 2,434
     - 6,487, 426.6 um2
     - +37.5 / +8.6 ps
   * - V3, + no padding beyond the margin
     - 844
     - 34
     - 1,557
     - 195
     - 595
     - 3,225, 241.9 um2
     - +16.5 / +5.5 ps
   * - V4, + SRAM clocks earlier
     - 958
     - 38
     - 327
     - 195
     - 855
     - 2,373, 168.1 um2
     - +15.3 / +5.7 ps
   * - V6, + setup repair on failing paths only (kept)
     - 1,018
     - 43
     - 314
     - 200
     - 899
     - 2,474, 175.3 um2
     - +9.6 / +5.1 ps

1. Reference register. The constraints count each port delay from the register nearest the mean clock arrival
   (``at_mean_arrival``), picked when the constraints are read. Every repair stage read them before its parasitics
   were in, over both corners; sign-off picks with its parasitics, at one corner at a time. On the kept layout the
   stages' register (u_rd_xbar.bank_out[778]) arrived 10 to 25 ps later than sign-off's picks: after the tree
   10.5 ps (fast, early arrival) and 11.0 ps (slow, late), at global route 20.6 ps and 25.4 ps, in the
   ECO stage 9.9 ps and 12.0 ps. The flow thus
   judged input hold easier and input setup harder than sign-off; the ECO stage's blanket 25 ps made up for the
   first in one stage only. The fix (flow/repair.tcl, ``ports_at_signoff_reference``): once a stage's
   parasitics are in, every port delay is moved by the measured difference between the arrival at the constraints'
   register and at sign-off's pick, the -min delays by the fast corner's early (inputs) or late (outputs)
   arrivals, the -max delays by the slow corner's, so that each port meets the clock as sign-off has it at the
   corner that binds. The 25 ps are gone. The register that the delay names stays: given another register, or
   -add_delay, the timer keeps the first delay beside the second and times the worse of the two, which a first
   trial run showed (its hold cells were counted against the earlier of two registers and its setup against the
   later). On release 1.1's final layout with sign-off's parasitics the two-corner pick itself sat on the mean
   (0.0 ps at both corners); the error was in when it was made.
2. Delay cells. The cell set bars every ``*xp*`` cell, among them HB1xp67 to HB4xp67, so every hold repair was a
   chain of BUFx2 and BUFx4. ``repair_hold`` frees the four delay cells for hold repair alone, in every flavour,
   and bars them again after it. They have Liberty views at SS, TT and FF in LVT, RVT and SLVT (the INVBUF
   libraries that sign-off loads), LEF and GDS in all three flavours, and a Verilog model, which the scan shift
   simulation renames for the other flavours like every cell. DRC and LVS of the layout with them are the sign-off
   run's. With them alone (V2) the count fell by 1,164, and setup at SS gained 25 ps on the flow's
   extraction.
3. Padding. With V2's delay cells the median slack through the hold cells stayed at 36 ps. The layout tool pads
   ends that meet the hold margin narrowly, unless told not to (tools/README.rst); told not to (V3), it took
   3,262 cells fewer, and the margins and the constraints are the same.
4. SRAM clocks. The SRAM clock gates hang on the register tree after it is built, two levels above their nearest
   leaf; with the gate and a clock buffer the SRAMs' clocks came from 2 ps before to 33 ps after the mean at the
   fast corner (flow's extraction), and each pin wants 50 ps of hold. Four levels up (V4) they come from 36 ps
   before to 13 ps after it, and the SRAM class fell from 1,557 to 327. Writes into the SRAMs give up setup and
   keep 205.7 ps at the slow corner (flow's extraction; reads gain it, 412.5 ps). The register class rose by 260
   cells and the core inputs by 114 in the same step; we did not look into why.
5. Setup repair. V4 met every target on the flow's extraction, and a sign-off run of slack and electrical on its
   layout read setup +24.7 ps at SS and hold +4.8 ps at FF, but its SLVT cells rose from 5.7% to 14.9%. After the
   tree and again at global route the setup repair, with worst slack a few picoseconds from its aim, sized
   14,752 and 13,293 cells at once (10,532 and 10,106 of them to a faster flavour), most on paths that met, as
   the tool's own message says; in V0 to V3 it had not come to that step. With the SRAM gates three levels up
   (V5) the same happened at global route (10,462 cells, 11.7% SLVT). Such sizing costs power: on the default
   activity at TT, V4 drew 315.4 mW where V0 drew 308.7 and V3 305.7, which would have put the workload power
   above release 1.1's. The tool's option for setup repair on failing paths alone (tools/README.rst) keeps the
   repair to a few cells: V6 sized 97 after the tree and none at global route, keeps 6.3% SLVT and draws
   304.9 mW on the same measure, for 9.6 ps of setup at SS on the flow's extraction (a lane's hrow clock-gate
   enable) where V4 had 15.3.
6. Port registers and the insertion delay. See the next sections.

Why the tree's insertion rose by 32 ps
--------------------------------------

Release 1.0's tree (6c8f313, rebuilt for this) and release 1.1's were built by the same script with the same
settings; only the placement differed, because the recoded RTL renamed the registers. As the tree builder
reported them after the tree (SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - tree of clk
     - release 1.0
     - release 1.1
   * - insertion delay, least to most
     - 292.7 to 316.5 ps
     - 327.3 to 365.9 ps
   * - skew
     - 23.9 ps
     - 38.5 ps
   * - clock buffers, of them leaves
     - 1,401, 1,087
     - 1,744, 1,339
   * - wire
     - 64,603 um
     - 69,472 um

The tree balances every branch to its latest, and the latest are behind clock gates. On the placement of release
1.1 the groups behind some gates spread wider (half-perimeter of their registers, mean over the gates): the SATD
context rows 138 to 181 um, the lanes' context gates 127 to 163 um, the SATD top gates 241 to 285 um. The trees
behind them grew (276 buffers behind the 21 row gates, from 145; 104 behind the lanes' context gates, from 58) and
took a level more, and the rest of the tree was made to wait for them: the gates' own clock inputs arrive 18 to
57 ps later than in release 1.0 at SS (placement estimates after the tree). The placement's spread of those groups is the cause; the tree, its
settings and the gates are unchanged. Release 1.2 does not change this.

Port registers
--------------

In release 1.1 the port registers farthest from the mean (24.6 ps at FF on the flow's extraction, 26.9 ps by
sign-off) were the first flip-flops of scan chains, on the late leaves of u_bank_arb.bank_wdata; on the kept layout
the farthest are the desc skid registers, 9.3 ps (SS) and 14.9 ps (FF) after the mean on the flow's extraction and
17.3 ps at FF by sign-off (u_desc_in.u_skid.entry_data[29]). The ungated leaves that serve port registers lay
within 18 ps of the mean after the tree.

Three ways of designing those leaves nearer the mean were tried after the tree, on V4's flow, and not kept:

- Moving each port register more than 4 ps from the mean to the nearby ungated leaf whose registers arrive
  nearest it: 287 registers moved, but the farthest port register at the ECO stage was then 22.5 ps from the
  mean at FF (15.9 without), with 2,353 hold cells.
- Driving each late port leaf from the tree net within 50 um whose arrival brings it nearest the mean: 9 leaves
  moved, and the farthest port register came to 26.5 ps; the nets that took the moved leaves slowed with the load.
- The same, with one moved leaf a net at most, and every move timed again and taken back if it did not bring its
  leaf 2 ps nearer: every move was taken back. No net within reach arrives early enough.

The tree builder balances the leaves of the skid registers to within its skew bound, and no net near them is
early enough to pull them to the mean without adding load that undoes it. The port registers stay on the leaves
that the tree builder gave them.

The record run
--------------

``make signoff THREADS=8 SIGNOFF_WHOLE_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of 441f2be, with an empty
HOME, built A0 from synthesis to GDS and its views, ran A0's own checks and sign-off run, then built both ECOs and
B0's views and ran B0's own checks and sign-off run, one after the other in one invocation. The final DEF was
the same, byte for byte, as that of the trial run V6. A0's sign-off run ended:

::

    SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

B0's half then built both ECOs on A0's final database (ECO 1: 70 cells added, ECO 2: 38, none moved or resized,
101 and 82 nets routed again), B0's GDS and views, and its own checks: the floorplan check (SLVT 6.3%, 47.14% of
the L routed), the scan shift of 16 chains of 306 to 1,852 cells, both ECOs' proofs against their patched RTL
(30 s and 29 s) and the ECO count with its self-test (which failed on 501 instances, as it must). B0's sign-off
run ended:

::

    SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The invocation took 2 h 43 min (9,806 s) and at most 19.0 GB, and exited 0. It wrote both revisions' rows of
runs/signoff.csv.

A0's own checks passed: the floorplan check of the final layout (SLVT 6.3%, 47.12% of the L routed), the bump
sources, the scan shift of 16 chains and its self-test (which failed on its broken chain, as it must), the
four-state reset, the final equivalence (29 s) and the proof against release 1.0's RTL (29 s). Both release runs
went beside the record run, each with its own output folder (the command refuses ``--record`` with
``--release``):

::

    A0 --release (1 h 27 min): SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    B0 --release (1 h 24 min): SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each release run compared 18 figures with the record that its record run had written, and passed. At a release
only the design's own bench counts for the mutants: it caught 29 of 30 and 18 of 20 in control logic; the command set
aside mutants 4, 18 and 22 (B0: 4 and 22) by its rules and drew others. B0's own bench caught 29 of 30 and 18 of
20 too.

.ci/run in a clean clone of 441f2be with an empty HOME, beside B0's release run, took 12 min 22 s and ended "3
passed, 0 failed".

The lock check does not apply in a clone outside the project's tree; run in the project's own checkout, ``signoff
run --only lock`` passed on both revisions (3 of 3 and 2 of 2 items).

Hold-repair cells after
-----------------------

flow/hold_classes.tcl and scripts/hold_classes.py, run by hand as ``make hold-classes`` runs them, on A0's record
run (FF parasitics and power of that run):

::

    class           cells  area um2       mW   share   slack min/med  cells by kind
    core_input       1018      80.3    0.016   0.01%     14.5 / 25.3  BUFx2 22, BUFx4 28, HB1xp67 339, HB2xp67 141, HB3xp67 279, HB4xp67 209
    scan_input         43       3.2    0.000   0.00%     14.3 / 25.8  HB1xp67 12, HB2xp67 13, HB3xp67 18
    sram              314      22.5    0.010   0.01%     18.5 / 30.8  BUFx2 7, BUFx4 8, HB1xp67 130, HB2xp67 113, HB3xp67 24, HB4xp67 32
    scan_shift        199      12.9    0.006   0.01%     10.7 / 23.9  BUFx2 17, BUFx4 13, HB1xp67 134, HB2xp67 34, HB3xp67 1
    register          900      56.4    0.020   0.02%     11.0 / 21.8  BUFx2 30, BUFx4 19, HB1xp67 699, HB2xp67 125, HB3xp67 27
    all              2474     175.3    0.051   0.05%     10.7 / 24.7  BUFx2 76, BUFx4 68, HB1xp67 1314, HB2xp67 426, HB3xp67 349, HB4xp67 241

Against release 1.1, by class (sign-off's FF parasitics and power in both):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (8ba5884)
     - release 1.2 (441f2be)
   * - core inputs (desc, fill, org, res_ready)
     - 2,369 cells, 208.4 um2, 0.072 mW
     - 1,018 cells, 80.3 um2, 0.016 mW
   * - scan inputs
     - 111, 9.1 um2, 0.000 mW
     - 43, 3.2 um2, 0.000 mW
   * - SRAM pins
     - 3,189, 270.8 um2, 0.123 mW
     - 314, 22.5 um2, 0.010 mW
   * - scan shift (to SI)
     - 464, 36.7 um2, 0.023 mW
     - 199, 12.9 um2, 0.006 mW
   * - register to register
     - 1,762, 136.2 um2, 0.100 mW
     - 900, 56.4 um2, 0.020 mW
   * - outputs
     - 0
     - 0
   * - all
     - 7,895 cells (8.1% of placed cells), 661.2 um2, 0.318 mW (0.29%)
     - 2,474 cells (2.7%), 175.3 um2, 0.051 mW (0.05%)

All hold-repair cells are RVT. The port delays of the measurement count from the register that the rule picks at
the mean with sign-off's parasitics; sign-off's own pick in this run (u_rd_xbar.bank_out[574] at FF) and the
measurement's (bank_out[581]) lie 0.0 ps from the mean, and the flow's picks in the ECO stage lie 1.5 ps (FF) and
2.2 ps (SS) from it by sign-off's arrivals, where the constraints' own pick of release 1.1's stages lay 10 to 25 ps
off.

A0 before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (8ba5884)
     - release 1.2 (441f2be)
   * - setup, func, SS / TT / FF
     - +11.5 / +131.7 / +191.8 ps
     - +15.5 / +143.5 / +202.4 ps
   * - hold, both modes, SS / TT / FF
     - +21.6 / +15.4 / +5.7 ps
     - +9.2 / +11.0 / +4.9 ps
   * - shift setup at SS
     - +440.9 ps
     - +433.5 ps
   * - clk arrival at SS, mean
     - 314.0 ps
     - 318.2 ps
   * - port skew at FF (at most 42.1)
     - 26.9 ps
     - 17.3 ps
   * - clock skew (sign-off's figure)
     - 42.8 ps
     - 46.4 ps
   * - clock-pin slew at TT (at most 60)
     - 36.7 ps
     - 37.0 ps
   * - cell area, placed cells
     - 17,535.4 um2, 96,942
     - 17,051.5 um2, 91,354
   * - hold-repair cells (final DEF)
     - 7,895
     - 2,474
   * - SLVT share (check_floorplan)
     - 5.7%
     - 6.3%
   * - utilization at placement / routed (check_floorplan)
     - 46.04% / 47.86%
     - 46.04% / 47.12%
   * - wire length
     - 893,645 um
     - 888,446 um
   * - power on the workload (leakage)
     - 110.4 mW (2.76)
     - 110.2 mW (2.76)
   * - IR drop, VDD / VSS
     - 1.16% / 1.68%
     - 1.17% / 1.64%
   * - mutants, all (by the design's own bench); control
     - 29 of 30 (28); 18 of 20
     - 29 of 30 (28); 18 of 20
   * - lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%

The targets: 2,474 hold-repair cells (at most 4,000); cell area 17,051.5 um2 and workload power 110.2 mW, both
below release 1.1's; setup at SS +15.5 ps. The figures of the sign-off report that got worse by more than 2%, and
why:

- Hold at SS (+21.6 to +9.2 ps), TT (+15.4 to +11.0) and FF (+5.7 to +4.9). Hold repair no longer pads ends that
  meet its margin, so ends sit nearer the margins of 5 ps (after the tree) and 10 ps (global route) that it aims
  at. The worst paths are lane 1's queue_head[16] to u_bank_arb.xb_bank[5] at SS and TT, and a lane's ctx_row_n to
  the SATD context rows at FF.
- Clock skew, sign-off's figure (42.8 to 46.4 ps). The latest register clock at SS moved from 338.5 ps (a lane's
  wr_data_n) to 351.5 ps (u_rd_xbar.bank_out[250]). Those registers lie below clknet_3_0__f_clk, which since the
  SRAM clock gates hang four levels above their leaves carries 10 of them (14 loads; 4 in release 1.1); the
  registers below it arrive up to 37.6 ps later at SS than in release 1.1, u_fill_wr's about 22 ps. The gates
  could be spread over more nets or given a buffer of their own; that was not tried.
- M7 wire (77,994 to 81,295 um, +4.2%). Nearly all of it is on signal nets (+3,112 um; clock nets +189 um), while
  the whole wire length fell by 0.6%: the router's choice of layers on the new netlist; not looked into further.

Figures that fell by more than 2% in the other direction: cell area, placed cells, port skew, IR drop at VSS,
vias, M2 wire and combinational power.

The five worst hold paths at FF and setup paths at SS of the record run:

::

    hold, FF
    +4.9 ps  g_lane[0].u_lane.ctx_row_n[31]$_DFF_P_ -> u_satd.g_ctx[0].rows[1151]$_DFF_P_
    +5.1 ps  u_bank_arb.bank_wdata[139]$_DFFE_PP_ -> g_bank[2].u_sram.u_macro
    +5.2 ps  g_lane[0].u_lane.ctx_row_n[47]$_DFF_P_ -> u_satd.g_ctx[0].rows[1167]$_DFF_P_
    +5.3 ps  u_bank_arb.bank_wdata[1121]$_DFF_P_ -> g_bank[17].u_sram.u_macro
    +5.4 ps  g_lane[0].u_lane.ctx_row_n[18]$_DFF_P_ -> u_satd.g_ctx[0].rows[1138]$_DFF_P_
    setup, SS
    +15.5 ps g_lane[0].u_lane.job_head$_DFFE_PP_ -> g_lane[0].u_lane.u_hrow_gate.u_icg (clock-gate enable)
    +20.1 ps g_lane[2].u_lane.hrow_px[0]$_DFFE_PP_ -> g_lane[2].u_lane.u_hfilt.sum_q[2][5]$_DFF_P_
    +20.9 ps g_lane[2].u_lane.hrow_px[1]$_DFFE_PP_ -> g_lane[2].u_lane.u_hfilt.sum_q[2][6]$_DFF_P_
    +22.3 ps g_lane[1].u_lane.seven_rows[16][48]$_DFF_P_ -> g_lane[1].u_lane.u_vfilt.sum_q[3][4]$_DFF_P_
    +22.6 ps g_lane[2].u_lane.hrow_px[1]$_DFFE_PP_ -> g_lane[2].u_lane.u_hfilt.sum_q[0][6]$_DFF_P_

Setup at SS is now limited by a lane's clock-gate enable: the hrow gate sits in the lane's gated tree and is
clocked 131 ps before job_head, whose enable path then takes 610 ps to the gate. The fill port, which limited
release 1.1, has +24.2 ps (fill_valid to in_ready) and +56.9 ps at write_ptr, where release 1.1's worst path, with
its four hold buffers, had +11.5. Hold at FF is limited by the SATD context rows and the SRAMs' write data, both
near the margins that the repairs aim at.

B0 before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (8ba5884)
     - release 1.2 (441f2be)
   * - setup, func, SS / TT / FF
     - +11.5 / +130.8 / +192.3 ps
     - +15.5 / +143.7 / +202.1 ps
   * - hold, both modes, SS / TT / FF
     - +21.6 / +15.4 / +5.7 ps
     - +14.4 / +13.0 / +4.9 ps
   * - port skew at FF
     - 26.9 ps
     - 17.3 ps
   * - clock skew (sign-off's figure)
     - 42.8 ps
     - 46.3 ps
   * - cell area, placed cells
     - 17,550.2 um2, 97,052
     - 17,066.2 um2, 91,462
   * - cells added / moved / resized by the ECOs
     - 110 / 0 / 0
     - 108 / 0 / 0
   * - frozen check
     - 0 changes
     - 0 changes (7 of 7 items)
   * - grant loop after ECO 1 (flow's extraction)
     - +52.2 ps
     - +123.2 ps
   * - power, IR drop VDD / VSS
     - 110.5 mW, 1.16% / 1.68%
     - 110.3 mW, 1.17% / 1.64%
   * - mutants, all (by the design's own bench); control
     - 29 of 30 (28); 18 of 20
     - 29 of 30 (28); 18 of 20

B0's figures moved with A0's, for the same causes. The frozen check's exceptions name the ECOs' new cells, and
nothing else changed.

Checks of the project's own
---------------------------

scripts/hold_classes.py was run on bad inputs once each: a table with the class ``core_inputs`` on its second line
stops it ("unknown class core_inputs", exit 1), and a power table that lacks the hold-repair cells stops it ("7895
hold-repair cells have no power", exit 1).

Not done
--------

- The port registers were not moved nearer the mean: the three ways tried are above, and none was kept. The
  skid registers of the desc and fill ports stay the farthest, 17.3 ps after the mean at FF by sign-off.
- The ten SRAM clock gates on one net of the tree were not spread out or given a buffer of their own; the clock
  skew figure rose by 3.6 ps for them.
- The rise of the tree's insertion delay from release 1.0 to 1.1 is explained, not undone: the groups behind
  the clock gates were not placed tighter.
- Why the SRAM change (V3 to V4) added 260 register-to-register and 114 core-input cells was not looked into,
  and V5 (SRAM gates three levels up) was built and read only for its setup repair and SLVT share.
- The commit message of 1e62691 gives the register offsets of a first trial build, in which each port delay was
  entered twice; the offsets of the kept layout are the ones above.
