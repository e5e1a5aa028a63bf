First whole sign-off of A0
==========================

``make signoff`` on commit 1b1635f (LANES = 3): the flow from synthesis to GDS and the hand-off views on
8 threads, the project's own checks, then ``signoff run signoff/mmvd.toml -j 4``. The sign-off run took
5,735 s and ended in SIGNOFF FAIL: 24 checks passed, slack, ir, rtl and record failed, and mutants stayed open
on its pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - reading
   * - lock, design, size, structure, crossings, equiv, bench, coverage, gatesim
     - pass
     - 151 crossings taken by the listed entries; coverage 99.5% of lines and 98.9% of branches
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations, 0 opens and shorts; the deck's 111,699 stock markers in 14 rules are not judged
   * - corners, parasitics, electrical, clocks, sdc, constrained, exceptions, power, goals
     - pass
     - clock skew 43.3 ps, port skew 13.3 ps (SS, at most 42.1), clock slew 39.6 ps at TT
   * - slack
     - fail, 34 of 36
     - hold at FF -0.5 ps in func and shift, ``org_data[35]`` to ``u_org_in.u_skid.entry_data[35]``
   * - ir
     - fail, 1 of 2
     - VDD 5.89% (41.2 mV, limit 3%) at (58.3, 11.1) um; VSS 2.83% (19.8 mV)
   * - rtl
     - error
     - the command could not read the RTL (below)
   * - record
     - error
     - runs/signoff.csv did not exist yet
   * - mutants
     - open
     - 25 of 30 (bar 26), the control bar met; the pending row's survivors again

Own checks of ``make signoff`` on the same layout: the four-state reset simulation and the bump sources
passed. The floorplan check first failed, because it counted filler as cell area (92.6% of the L); without
filler the L holds 48.3%. The scan shift simulation first failed to compile, because the kit's empty models
name the RVT filler only; with models for every flavour all 16 chains pass, and the run with one scan input
tied to ``scan_en`` fails on chain 4 as it should.

Figures of the layout
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 100,645 placed (79,141 logic cells and 28,015 flip-flops in the netlist), 17,795 um2
   * - macros
     - 18 fakeram_256x64 and 2 fakeram7_128x64, 13,363 um2
   * - utilization over the L
     - 48.3% (cells and taps 18,089 um2 with the macros, over 65,173 um2)
   * - die bounding box
     - 323.136 x 268.920 um (86,898 um2); the L is 65,173 um2
   * - power at TT (workload run)
     - 110.3 mW: macros 60.7, clock 12.3, switching 16.2, internal 43.2, leakage 2.8
   * - setup slack, func
     - SS +49.9 ps, TT +169.2 ps, FF +219.4 ps
   * - setup slack, shift
     - SS +412.0 ps, TT +550.5 ps, FF +599.7 ps
   * - hold slack, func and shift
     - SS +18.3 ps, TT +15.1 ps, FF -0.5 ps

The worst setup paths at SS are the lanes' vertical filters (``stage_py[1][1]`` to ``u_vfilt.low_carry_q``,
+49.9 ps). Global routing used 13.3% of the tracks, ended with no overflow after its extra iterations (740
tracks on 627 edges before them), and its tightest tile, 104% of what detailed routing can fill, lies at
(92.3, 115.1) um beside the west bank array. There is no congestion at the elbow to trace to a structure.

Static drop of the first pass (``scripts/ir_map.py``, worst drop in 2 um bins, blue none, red 21 mV, white
beyond 21 mV):

.. image:: ir_first_pass_vdd.png
   :alt: VDD drop, first pass

.. image:: ir_first_pass_vss.png
   :alt: VSS drop, first pass

What each miss called for
-------------------------

**Hold at FF.** The input delays count from the register nearest the mean clock arrival. Sign-off picks it in
a session with one corner loaded and took ``u_satd.g_copy[0].rows[3][88]``, whose FF arrival (179 ps) lies about
20 ps before that of the register that the flow's two-corner session picks. The flow's ECO had read this input
at +9.4 ps. Fix: the ECO stage judges the inputs' hold 25 ps harder (commit 163d87f).

**Static drop.** The M9 straps of a rail lay 50 um apart. M9 has 0.4 ohm a square, so a bump's 6 mA spread
through too little metal, and VDD read 29 mV on average across the block. Fix: M8 and M9 alternate the rails
every 6.25 um, each rail every 12.5 um, at the kit's 1.6 um strap (the limit is 2 um), commit 4b3d442.

**RTL check.** The command reads the RTL with read_slang, which leaves 21 register arrays that are cleared in a
reset loop (``buffer_tag``, ``pq_pred``, ``job_entry``, the SATD rows and others) as ``$mem_v2`` cells with
memory init ports that its memory mapping does not turn into flip-flops. Its second reader, read_verilog, stops
at the package import in the module header (``rtl/mmvd_ring.sv:9``), which is plain SystemVerilog. This stays in
signoff/pending as a tool row. Its stand-in is ``make equiv-final``: the equivalence checker proves the final netlist equal to
the RTL in functional mode, and the sign-off command's own equiv check proves the final netlist equal to the
synthesized one.

**Grant loop.** The stage report put the loop (from the lanes' request registers and the fill's through the
conflict check and priority) at 134.1 ps, ``u_bank_arb.fill_bank[1]`` to ``g_lane[2].u_lane.queue_head[9]``,
against the 150 ps reserve for B0. About 50 ps of it was clock skew between the arbiter's late branch and the
lanes' gated branches, and 165 ps the fan-out of ``rd_grant`` into the queue registers. No repair aimed past
zero slack. Two RTL changes were tried in a scratch tree first. A one-hot registered fill request in place of
the fill's bank number left the loop at 134.3 ps, because the compare was not what limited it. Leaving the fill
out of the reads' grant (the fill never meets a read, asserted as ``fill_against_read``) together with the flow
change below gave 239 ps. The flow change alone gave 199 ps, so the RTL stayed as it was: during each repair
the loop's paths get a maximum delay of the period less 150 ps, taken off afterwards (commit 163d87f).

**Record.** The second whole run is made with ``--record``.

None of the misses called for an RTL change: the longest paths have 50 ps to spare, the routing has no
congested elbow, and the grant loop closed by repair.

Second run
----------

``make signoff SIGNOFF_ARGS=--record`` on commit 4b3d442, with the three fixes above. The own checks all passed
(floorplan of the final layout, bump sources, scan shift with its self-test failing on chain 4 as it should,
four-state reset, and the final netlist's equivalence with the RTL in 26 s). The sign-off run took 6,041 s::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    ERROR rtl          0 of 1 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL mmvd (not signed off): 26 passed; failed: rtl; open: mutants

The RTL check fails as before. Its tool row was added to signoff/pending after this run had started. A later
``signoff run --only rtl`` on the same tree (133 s) reads the row and ends with the check OPEN, so with both rows
the whole run stands at SIGNOFF OPEN, not signed off. The record check is not applicable on a run that writes the
record; runs/signoff.csv holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (1b1635f)
     - second run (4b3d442)
   * - setup slack at SS, func / shift
     - +49.9 / +412.0 ps
     - +24.1 / +454.4 ps
   * - setup slack at TT and FF, func
     - +169.2, +219.4 ps
     - +146.9, +208.9 ps
   * - setup slack at TT and FF, shift
     - +550.5, +599.7 ps
     - +562.5, +608.9 ps
   * - hold slack at SS, TT, FF (both modes)
     - +18.3, +15.1, -0.5 ps
     - +17.9, +13.9, +4.5 ps
   * - static drop VDD / VSS
     - 5.89% (41.2 mV) / 2.83% (19.8 mV)
     - 1.15% (8.0 mV) / 1.81% (12.7 mV)
   * - power at TT
     - 110.3 mW
     - 110.7 mW (macros 60.7, clock 13.0, leakage 2.8)
   * - clock skew, port skew, clock slew
     - 43.3, 13.3, 39.6 ps
     - 40.5, 22.0, 38.1 ps
   * - placed cells, standard-cell area
     - 100,645, 17,795 um2
     - 102,105, 17,949 um2
   * - utilization over the L (own check)
     - 48.3%
     - 48.5%
   * - grant loop (flow's extraction)
     - 134.1 ps
     - 218.3 ps
   * - wire length, vias
     - 810,253 um, 978,104
     - 825,746 um, 987,642

Setup at SS fell by 26 ps because the harder input hold put up to four hold buffers on the fill inputs: the
worst path is now ``fill_data[116]`` into ``u_fill_in.u_skid.entry_data[116]`` at the flow's +0.3 ps, which
sign-off, whose reference register arrives earlier at SS, reads at +24.1 ps. The die bounding box stays
323.136 x 268.920 um (86,898 um2), on an L of 65,173 um2.

.. image:: ir_second_pass_vdd.png
   :alt: VDD drop, second pass

.. image:: ir_second_pass_vss.png
   :alt: VSS drop, second pass

Not done in this pass: a third whole run after the pending row for the RTL check, and any work on the mutant
bar beyond the tool row.
