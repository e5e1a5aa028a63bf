Release 1.2's layouts at 800 ps
===============================

Revision C0 runs B0's function at 800 ps, 41.7 ps less than A0 and B0, so every path of release 1.2 with less
than +41.7 ps at 841.7 ps fails. Before C0's own layout we timed release 1.2's final A0 and B0 layouts (the
clean clone of 441f2be, build of the record run) at 800 ps on that run's SS parasitics, with C0's constraints
(constraints/c0/func.sdc: clk at 800 ps, crossings bounded by 800 ps) and the port delays counted from the
register that sign-off takes as reference. flow/endpoint_slack.tcl lists every endpoint below 0 ps and
scripts/endpoint_classes.py groups them by register name with the indices taken out::

    FLOW_DIR=flow CORNER=slow DB=.../flow/final/final.odb SPEF=.../signoff/mmvd/parasitics/SS.spef \
      SDC_FILE=constraints/c0/func.sdc OUT=slack.tsv  (layout tool) flow/endpoint_slack.tcl
    python3 scripts/endpoint_classes.py slack.tsv

A0 misses by 26.3 ps at 230 endpoints (TNS -1,667.8 ps), B0 by 26.4 ps at 231 (TNS -1,680.4 ps). The classes are
the same on both; B0's figures differ by 0.4 ps at most and are in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - count
     - worst (ps)
     - start of the worst path
     - cure that keeps B0's cycles
   * - ``g_lane[*].u_lane.u_hrow_gate.u_icg/ENA``
     - 1
     - -26.3 (-26.4)
     - ``job_head``
     - The gate's clock arrives 131 ps before the lane's registers, and the ICG's setup is 86 ps. Synthesis
       and placement at 800 ps, or a clock gate nearer the leaves.
   * - ``g_lane[*].u_lane.u_hfilt.sum_q``
     - 62
     - -21.6
     - ``hrow_px``, ``hrow``
     - Filter sums, logic between the same registers: synthesis and placement at 800 ps.
   * - ``g_lane[*].u_lane.u_vfilt.sum_q``
     - 7
     - -19.3
     - ``seven_rows``, ``stage_py``
     - As for the horizontal sums.
   * - ``g_lane[*].u_lane.pq_pred``
     - 121
     - -17.8 (-17.7)
     - ``buffer_read``, ``u_rd_xbar.rd_data``
     - Fourteen levels from the read buffer to the pair queue: synthesis and placement at 800 ps.
   * - ``u_fill_in.u_skid.in_ready``
     - 1
     - -17.1 (-17.4)
     - ``fill_valid``
     - A 2:1 select on fill_valid between two ready values computed from registers, or the skid's
       registers nearer the fill pins.
   * - ``g_lane[*].u_lane.u_hfilt.carry_q``
     - 8
     - -16.0
     - ``hrow_px``
     - As for the sums.
   * - ``g_lane[*].u_lane.u_vfilt.low_carry_q``
     - 1
     - -12.3
     - ``seven_rows``
     - As for the sums.
   * - ``u_satd.q2_sum``, ``p2_sum``, ``p1_residual``
     - 3
     - -9.9 (-10.0)
     - ``q1_sum``, ``p1_residual``, ``pass_half``
     - SATD butterflies: synthesis and placement at 800 ps.
   * - ``u_fill_in.u_skid.entry_data``
     - 23 (24)
     - -9.8 (-10.2)
     - ``fill_data``
     - Four hold buffers (180 ps at SS) on a 315 ps path from the pin: the skid registers' clock nearer the
       mean, so that hold repair needs fewer.
   * - ``g_lane[*].u_lane.u_vfilt.carry_q``
     - 2
     - -6.0
     - ``seven_rows``
     - As for the sums.
   * - ``g_lane[*].u_lane.g_row[*].g_group[*].u_clock_gate.u_icg/ENA``
     - 1
     - -5.7
     - ``buffer_read``
     - Row group gate enable: as for the hrow gate.

No path of the fill writer into set 1, and no SRAM read, is among them: the fill writer's worst path keeps
more than 41.7 ps on release 1.2's layout.

The grant loop
--------------

The flow's loop query (flow/grant_loop.tcl) starts from the lanes' request registers and the fill's. On B0 it
leaves out the six refusal ages that ECO 1 added, and those start the loop's worst path. On B0's layout, SS
parasitics of the record run, at 800 ps (flow/grant_loop.tcl with and without ``GRANT_LOOP_AGES=1``):

::

    from the 83 request registers of A0:        +91.3 ps  queue_head[20] (lane 0) -> rd_valid (lane 1)
    from the same and the 6 refusal ages:        +4.5 ps  u_bank_arb.read_age[3] -> queue_head[10] (lane 0)

So B0's loop had about 46 ps at 841.7 ps, where the flow's own report (its extraction, without the ages) gave
+123.2 ps. In C0 the age order is built into the grant, and C0's flow counts the ages among the loop's request
registers (GRANT_LOOP_AGES=1).

The worst path of each kind
---------------------------

A0, hrow gate of lane 0 (SS, sign-off's parasitics; clock lines shortened)::

    343.0  ^ g_lane[0].u_lane.job_head$_DFFE_PP_/CLK
    392.4  ^ g_lane[0].u_lane.job_head$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
    483.2  ^ rebuffer10961/Y (BUFx3_ASAP7_75t_R), fanout 19
    687.6  ^ _127858_/Y (AO331x2_ASAP7_75t_SL)
    940.9  ^ _135728_/Y (AO21x2_ASAP7_75t_R)
    953.0  ^ g_lane[0].u_lane.u_hrow_gate.u_icg/ENA
    1011.7 ^ g_lane[0].u_lane.u_hrow_gate.u_icg/CLK (gate clocked 211.7 ps after the edge)
    -85.8  library setup time, -25.0 uncertainty, +25.7 CRPR: slack -26.3

A0, fill data into the skid (SS)::

    804.8  v input external delay (460 ps from sign-off's reference register)
    839.5  v port_buffer11980/Y
    1019.0 v hold13795/Y (four hold buffers, HB1xp67 and HB3xp67)
    1067.4 v u_fill_in.u_skid.entry_data[132]$_DFFE_PP_/D
    slack -9.8

What was not run
----------------

Only the slow corner was timed at 800 ps. Hold does not move with the period. The shift mode, whose clk is
10 ns, was not timed again.
