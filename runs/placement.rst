Placement of the trial netlist
==============================

Each run is ``make place`` (synthesis, floorplan, pins, grid, scan swap, global placement, scan stitching by
location, repair and detailed placement), timed at SS, 0.63 V, 100 C with 5% derates, 25 ps of setup
uncertainty and ideal clocks.

First placement (flow of commit 17c27b2 on the RTL of 76bee80, LANES = 4, no repair). WNS -144.6 ps, TNS -466.1 ps::

    slack   from                       to
    -144.6  scan_in[14]                u_rd_xbar.bank_out[760]/SI
     -27.5  g_lane[3].u_lane.buffer_read  pq_pred[*]      about 20 levels
     -23.8  g_lane[1].u_lane.walk_slot    a_bank[*]       about 20 levels

The scan ports carry the core's 380 ps budget in functional mode (the specification gives them none, and a
false path would be a blanket exception), and chain 14 began 300 um from its pin. Fix: every chain now starts and
ends on the flip-flops nearest its own north pins; placement repairs design rules and setup with a 20 ps margin
kept for the tree. After that (commit 437bb72) WNS was +37.7 ps, TNS 0, and the scan ports had 195 ps to spare.

Grant loop (commit 462547d). The loop from the lanes' request registers through the conflict check and
priority to the bank address registers and back to the lanes had 79.8 to 112 ps against the 150 ps that the
specification keeps for the B0 priority change: 13 to 15 levels and 130 to 220 um of wire, with the lanes placed
in the west and the arbiter by the west bank array. Fix: direct bank compares from the request registers, a
balanced select tree for the bank addresses, per-bank fill data registers, and a 50 x 50 um placement region in
the elbow for the arbiter, the registers that feed it and those its grants load. Loop slack went to +157.6 ps.

Trial netlist (commit c1f0fe5, LANES = 3, ``make ci-flow``, 4 min 53 s on 8 threads). W x H 322.3 x 268.9 um,
L 64,999 um2, utilization 46.0% of the L, 85,166 placed cells of which 9.0% SLVT, 27,924 scan flip-flops in 16
chains. WNS +4.0 ps, TNS 0, hold -5.6 ps (hold is repaired after the tree). Global-route estimate: 11.95% of the
tracks, 2 tracks of overflow on 2 gcell edges. The grant loop's worst path has 152.5 ps::

    slack  from                                    to
      4.0  u_fill_wr.fw_valid                      u_bank_arb.bank_wdata[220]   3 levels, 7 buffers
     24.0  g_lane[1].u_lane.stage_py[1][0]         u_vfilt.sum_q[0][7]          12 levels
    152.5  g_lane[2].u_lane.queue_head[*] (loop)   g_lane[2].u_lane.queue_head[2]

The worst path is the fill writer's valid crossing from the west edge to the per-bank data registers beside set 1;
it is the next RTL fix (a register stage or a fill writer placed toward the sets). The equivalence proof of the
placed netlist against the RTL passed in 34 s; the early sign-off passed lock, placement taps, sdc, constrained
and exceptions.

Not done: clock trees, hold repair, routing, and any sign-off timing of a layout.
