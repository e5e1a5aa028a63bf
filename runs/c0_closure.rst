Revision C0: placement, trials and closure at 800 ps
====================================================

C0 is B0's function laid out afresh at 800 ps in A0's outline. Its flow is A0's (``make c0-final`` runs the same
Makefile in build/flow/c0/flow), with C0's constraints, A0's outline given, and the refusal ages among the grant
loop's request registers. Release 1.2's layouts at 800 ps are in runs/c0_timing_release_1_2.rst. Every run below
used 8 or 6 flow threads; the figures of the flow are its own extraction unless a line says sign-off.

Trial placement with B0's RTL
-----------------------------

The first trial (T1, commit 64c8f72) laid out B0's patched RTL unchanged. Synthesis at 800 ps gave 78,889 cells
(26,827.6 um2 with the macros), and the floorplan sized from it came out at A0's outline, since the outline is
given. Placement at SS with ideal clocks: worst slack +34.9 ps, no failing endpoint; the grant loop, ages
included, +225.7 ps. The filter sums, the pair queue and the SATD butterflies that fail on release 1.2's layout at
800 ps met here: synthesis and repair aimed at 800 ps.

The same flow then ran to GDS. After the ECO stage: setup +5.3 ps at SS, hold +5.2 ps at FF, grant loop +164.6 ps,
1,913 hold-repair cells, port registers at most 27.4 ps from the mean at FF. A sign-off slack and electrical run
(``--only slack,electrical``) passed with setup +17.9 ps and hold +5.4 ps; its clocks check passed with a clock
skew of 53.3 ps and a port skew of 29.0 ps (bound 40 ps, 5% of the period). Eight SRAM clock gates hung on one
tree net.

Trials
------

Each trial changed one thing, found from the paths, the tree or the reports of the one before. T3 onward use C0's
grant (c0/rtl). T4 to T7 share T3's synthesis and placement, T9 and T9e share T8's.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - port registers at FF (ps from mean)
     - hold cells
     - outcome
   * - T1
     - B0's RTL, A0's tree rules
     - +5.3 (sign-off +17.9)
     - +5.2 (sign-off +5.4)
     - 27.4 (sign-off 29.0)
     - 1,913
     - closes; eight SRAM gates on one tree net
   * - T2
     - at most three SRAM gates a tree net, the others on new buffers placed midway to their gates
     - +1.9 (sign-off +6.6)
     - +5.2 (sign-off +5.7)
     - 27.3 (sign-off 27.5)
     - 1,816
     - closes; clock skew 52.0 ps at sign-off (T1 53.3)
   * - T3
     - C0's grant in the RTL
     - -21.8
     - +2.5
     - 53.5
     - 3,629
     - fails: the fill skid's 512 registers 48 to 54 ps after the mean
   * - T4
     - T3 and the single-fanout buffers above late port branches taken out (6 of them)
     - -28.2
     - +5.2
     - 43.3
     - 3,025
     - fails: port skew over 40 ps
   * - T5
     - T3 and the layout tool's own tree evening (by skew, no timing)
     - -31.6
     - -0.6
     - 53.9
     - 
     - not kept: it changed ring_clk alone, and reported a slew of 255 ps on the trunk net above the fill skid
   * - T6
     - T3 without the bound on SRAM gates a net
     - +0.4
     - +5.1
     - 36.1
     - 3,093
     - closes narrowly: the SRAM branches had loaded the trunk
   * - T7
     - the SRAM branches beside their net's own driver, and T4's step
     - +4.0
     - +5.2
     - 35.0
     - 2,624
     - closes in the flow; sign-off's frozen check failed it: 554 pins and 526 places in the pin order differ
       from A0's
   * - T8
     - T7 with A0's pins copied from A0's floorplan
     - -0.0 (sign-off +0.9)
     - +5.2 (sign-off +1.8)
     - 22.4
     - 3,124
     - passes sign-off's slack by 0.9 ps
   * - T9
     - T8 without T4's step
     - -0.1 (sign-off -0.4)
     - +5.6 (sign-off +2.3)
     - 17.5
     - 3,163
     - fails sign-off's slack at the fill inputs
   * - T9e
     - T9 with the ECO stage's hold trim (aim 15 ps) and a setup aim of 10 ps
     - +10.3
     - +5.0
     - 17.5
     - 2,942
     - kept; the flow of the release run

The cause in T3 was the branch of the tree that clocks the fill skid. Its trunk net left a buffer at (105.7,
69.4) um for one at (86.7, 179.0) um, 110 um away, and took 73 ps at FF, then passed a buffer of fanout one that the
tree builder had strung in to even out its levels. Hold repair then put five or six buffers on each fill input
(230 ps at SS), and the fill inputs failed setup. T2's new SRAM branch buffers, placed midway to their gates, had
hung extra wire on the same high nets; placed beside their net's own driver they add one input pin and no wire.
At the tree stage (placement parasitics) the worst port register came 62.7 ps after the mean at FF in T3, 49.0
with the single-fanout buffers taken out (T4), 41.3 with no SRAM branches at all (T6) and 37.4 in T7; after
routing, 35.0 ps.

T7's pins were placed by the pin placer against C0's own netlist, so they moved. C0 now copies A0's signal pins,
shapes and all, from A0's floorplan DEF (flow/pins.tcl with PINS_DEF), which A0's final layout keeps unchanged;
the copied pins equal A0's line for line. With A0's pins the tree came out differently again: the single-fanout
step took out 13 buffers and left the port registers 22.4 ps from the mean (T8), where without it they came to
17.5 ps (T9). The step was taken out of the flow.

T8 and T9 both ended at 0 ps of setup at the fill inputs. On T9's sign-off parasitics the worst of them,
fill_data[102] into the skid, met setup by -0.4 ps at SS with three hold-repair cells (HB3, HB1 and HB2, 65 ps at
FF), while its hold at FF kept +31.6 ps. Hold repair after the tree had padded these paths against estimated
wires. The ECO stage on the routed database now bypasses each hold-repair cell on a setup path under 15 ps and
keeps it out where every hold path through its input net still meets the hold aim (5 ps) at FF on the extracted
layout (flow/eco.tcl, HOLD_TRIM_AIM); it took 200 cells off and kept 347. The stage's setup repair then aims at
10 ps (ECO_SETUP_AIM) instead of 0, which took the last paths (filter sums and pair queue at +0.4 ps) to +10.3 ps.

Grant loop
----------

Slack of the loop from the 89 request registers, refusal ages included, at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - placement (ideal clocks)
     - after routing and the ECO stage (flow's extraction)
   * - T1, B0's RTL
     - +225.7 ps
     - +164.6 ps
   * - T7, C0's grant
     - +243.5 ps
     - +174.1 ps
   * - T9e, C0's grant with A0's pins (placed worst slack +34.8 ps)
     - +236.1 ps
     - +163.2 ps

Bench at 800 ps
---------------

C0's design description (make c0-design, scripts/b0_design.py) gives every bench run +period_ns=0.800, so a
ring_clk cycle is 12.5 clk cycles. The sweeps of the reset and transfer tests were measured at 800 ps in the
simulator on C0's sources with a monitor outside the project:

.. list-table::
   :header-rows: 1

   * - test
     - where the sweep lands
     - the transfer at 800 ps
     - covered
   * - xfer_update (C0: 0 to 143)
     - ring update 0.5 to 143.5 clk cycles after rst_n rises
     - request reaches the ring at 24 to 37, the copy lands at 67 to 68, the ring is idle at 129.6 to 142.3
     - the whole transfer. B0's range (40 to 136) left out the request's crossing and the last 2 to 6 cycles
   * - xfer_core (0 to 84)
     - core reset falls 12.5 to 97.3 clk cycles after the update edge
     - request at 0, copy at 2.2, request falls at 37.5, ring idle at 75
     - 13 to 75. Gap: the first 12 cycles, which hold the request and the copy. A negative start cannot be given
       (the fall then happens at once), at 841.7 ps as well
   * - xfer_ring (0 to 95)
     - ring reset falls in ring cycles 1 to 8 after the update edge
     - six ring cycles; a fall in ring cycle k resets the ring registers at edge k + 4
     - ring edges 5 and 6 of the transfer. Gap: resets acting at edges 2 to 4, which need a fall in ring cycle 0
       or before the update; no plusarg reaches them
   * - reset_core, reset_ring, reset_min
     - resets at random phases in traffic and at their minimum lengths
     - 
     - not placed in chosen transfer cycles

The bench's ``ring_update_now`` returns one ring cycle after the update edge, so every sweep's step 0 is 12.5 clk
cycles after it; that is the cause of the xfer_core gap.

Release 1.4: the mended RTL
---------------------------

The sequencer and configuration-copy mends (commit 6132e5d) changed A0's netlist, so all three revisions were laid
out again. Every run used 8 flow threads; figures are the flow's own extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - port registers (ps from mean, slow / fast)
     - placement
     - outcome
   * - T10
     - release 1.3's flow on the mended RTL, A0's pins as the pin placer now put them
     - -13.9
     - +4.3
     - 22.8 / 34.4
     - 46.52%
     - fails: the fill skid hung below a single-fanout tree buffer, 29.6 ps after the mean at FF, and hold
       repair padded the fill inputs by about 140 ps at SS
   * - T11
     - T10 with the single-fanout step of ac4ddc8 (bound 15 ps)
     - +10.0
     - +4.8
     - 26.4 / 34.7
     - 46.52%
     - closes in the flow; A0's pins had moved (554 of 785 against release 1.3)
   * - T12
     - T11 with release 1.3's pins, which A0 now copies
     - +10.0
     - +5.8
     - 14.4 / 15.0
     - 46.52%
     - fails check_floorplan: utilization over the 46.5% band
   * - T13
     - T12 without the step
     - +10.8
     - +5.2
     - 16.8 / 25.5
     - 46.52%
     - fails check_floorplan, as T12
   * - T14
     - T12 with setup repair at placement on failing paths alone
     - -13.6
     - +3.5
     - 21.0 / 30.1
     - 46.36%
     - fails: placement ended 55.3 ps short with ideal clocks, and the tree stage could not make it up
   * - T15
     - T12 with synthesis at the higher effort
     - +11.0
     - +5.3
     - 40.9 / 15.1
     - 46.17%
     - fails the port bound: the step took 27 buffers out and left 12 bank write registers 40.9 ps before the
       mean at SS
   * - T16
     - T15 without the step
     - +10.1
     - +5.4
     - 9.2 / 16.6
     - 46.17%
     - kept

The mended RTL adds ten registers to the sequencer, but synthesis at 800 ps came out 107.6 um2 larger, 87.6 of them
in the lanes, whose RTL did not change: the synthesis's result depends on the order in which it meets the gates,
and the new text drew another. Placement held 46.52% of the L against 46.20% in release 1.3. The higher effort
builds both efforts and keeps the better, 79,701 cells and 26,927.0 um2 (against 82,074 and 27,088.0), in 41 s
instead of 23. A0 keeps the default effort (46.07%).
