Reset and transfer sweeps at each revision's clock
==================================================

Three runs of the bench move one event through a configuration transfer, one clk cycle further at each step,
and check every result against the model: ``test=xfer_update`` a ring update after a minimum core reset,
``test=xfer_core`` a minimum core reset after a ring update, and ``test=xfer_ring`` a minimum ring reset around a
ring update. A0 and B0 run at 841.7 ps, 11.88 clk cycles a ``ring_clk`` cycle, and C0 at 800 ps, 12.5. The ranges
below were measured on the RTL in which the core asks for its copy after its wait of 64 cycles (commit 61decab),
with each run's own plusargs in the sign-off bench's simulator (Verilator) and a monitor outside the project bound
to the transfer's signals.

Gaps and their causes
---------------------

Before this change ``xfer_update`` ran from 40 to 136 clk cycles after the release on A0 and B0 and from 0 to 143
on C0. Those bounds were set for a request raised during the reset, and left out the first 40 cycles and the end
of the transfer that the request now starts. The bench's ``ring_update_now`` woke at its update edge before the
edge count had moved, so it returned one ``ring_clk`` cycle late. ``xfer_core``'s first reset therefore fell 12
clk cycles after the update edge (12.5 at 800 ps), and ``xfer_ring``'s resets, which fell after that return, acted
at the fifth to the twelfth edge after the update edge.

The bench now schedules each update at a ``ring_clk`` edge chosen ahead, reads the edge count a picosecond after
each edge, and places the release or the reset against the time of that edge. ``xfer_update`` runs from the
release to one cycle past the end of the request's transfer, and shifts the next configuration in while the
point's first CU runs, so a point costs about 4.1 us of simulated time instead of 5.9. ``xfer_core`` starts at the
update edge. ``xfer_ring`` lets the ring reset fall from two ``ring_clk`` periods before the update edge to four
after it, in clk cycles derived from the two periods. A ring reset that falls less than two periods before the
update edge still lets the port take the update, and the bench then allows a generation that may or may not reach
the core.

The transfers
-------------

After a minimum core reset with the ring side idle, the core's request rises 67.0 to 68.0 clk cycles after
``rst_n`` rises. The ring side starts the transfer 91.4 to 103.1 cycles after the release at 841.7 ps (92.4 to
105.0 at 800 ps), the core copies 2 to 3 cycles later, and the ring side is idle again six ``ring_clk`` cycles
after the start, 162.7 to 174.4 cycles after the release (167.4 to 180.0). The transfer of an ordinary update
lowers its request at the third ``ring_clk`` edge after the update edge and is idle at the sixth, 71.3 clk cycles
after it (75.0 at 800 ps).

.. list-table::
   :header-rows: 1

   * - test
     - revision, run's range
     - where the sweep lands
     - the transfer
     - covered
   * - xfer_update
     - A0 and B0, 0 to 175
     - update 0.6 to 175.9 clk cycles after the release (0.9 on A0), once in each cycle 0 to 175
     - request at 67 to 68, transfer starts at 91.4 to 103.1, idle at 162.7 to 174.4
     - the whole transfer. Counted from the transfer's start, 11 to 24 updates met each of its first five
       ``ring_clk`` edges and 1 to 2 its sixth, at which it ends; 103 to 104 came no later than the edge at which
       the request reached the ring side, and so started the transfer themselves, and 1 to 2 after the end
   * - xfer_update
     - C0, 0 to 181
     - update 0.6 to 181.1 cycles after the release, once in each cycle 0 to 181
     - request at 67 to 68, transfer starts at 92.4 to 105.0, idle at 167.4 to 180.0
     - the whole transfer; 12 to 26 updates at each of its first five edges, 2 at the sixth, 105 before it
       and 2 after it
   * - xfer_core
     - A0 and B0, 0 to 72
     - core reset falls 0.2 to 72.4 cycles after the update edge (0.6 to 72.1 on B0), once in each cycle 0 to 72
     - idle at 71.3
     - the whole transfer from the update edge on
   * - xfer_core
     - C0, 0 to 76
     - 0.6 to 76.5 cycles after the update edge, once in each cycle 0 to 76
     - idle at 75.0
     - the whole transfer from the update edge on
   * - xfer_ring
     - A0 and B0, -23 to 46 (the default)
     - ring reset acts at edges 2 to 7 after the update edge, 11 to 13 points an edge; all 70 updates taken
     - request falls at edge 3, idle at edge 6
     - edges 2 to 6 and one after. Edge 1 cannot be reached (below)
   * - xfer_ring
     - C0, -25 to 49 (the default)
     - edges 2 to 7, 12 to 13 points an edge; all 75 updates taken
     - as A0
     - as A0

A ring reset that acts at the first edge after the update edge cannot meet that update's transfer. The ports stop
one edge ahead of the ring logic, so such a reset has already made the port ignore the update, and no transfer
starts. A run with ``+sweep_first=-35 +sweep_last=-22`` on A0 showed it: every reset that fell between three and
two periods before the update edge acted at edge 1 and the update was not taken. This holds at every clock period.
A transfer started by the core's request or by a remembered update does not pass the port and can meet a ring
reset at its first edge, but no sweep places a ring reset against those two kinds of transfer.

Each point of a sweep takes one random phase within its clk cycle, so a cycle is covered at one phase per run.

Tests of the copy after the wait
--------------------------------

Every core reset with the ring side idle and no update until the readies rise is now held to the wait: no ready may
rise sooner than 64 clk cycles and one ``ring_clk`` period after ``rst_n`` rises. ``xfer_update`` requires the
first CU to use an update that came no later than that. ``reset_core`` ends with configuration a active and b
shifted in, a minimum core reset and an update at the first ``ring_clk`` edge at least 24 clk cycles after the
release; the first CU must use b. Since the reset's last clk edge is placed just ahead of a ``ring_clk`` edge, that
update came 35.2 to 35.3 cycles after the release at 841.7 ps and 24.7 at 800 ps. ``reset_ring`` and ``reset_min``
end with a minimum ring reset that falls 21 to 26 clk cycles after a minimum core reset's release, just after a
``ring_clk`` edge; the first CU must use the ring's reset values.

On the RTL before the copy request moved (the bench of 1d58e80 with the bounds of 61decab, sign-off's ``--only
design,bench``):

.. list-table::
   :header-rows: 1

   * - revision
     - runs that failed
     - first message
   * - A0
     - reset_core, reset_ring, reset_min, xfer_update
     - "a ready rose ... 57.4 ns (68.2 clk cycles) after rst_n rose with the ring side idle, earlier than 64 clk
       cycles and one ring_clk period (63.9 ns) allow"; xfer_update: "ring update 35.4 clk cycles after rst_n
       rose, before the core could ask for its copy: CU 0 used configuration 1, expected the update's
       configuration 0"
   * - B0
     - configs, reset_core, reset_ring, reset_min, xfer_update
     - as A0 (57.4 to 58.0 ns; xfer_update at 35.7 cycles)
   * - C0
     - configs, reset_core, reset_ring, reset_min, xfer_update
     - as A0, against 61.2 ns at 800 ps (54.5 to 54.9 ns; xfer_update at 37.1 cycles)

With the readies check taken out of a copy of the bench, the ring reset case failed on A0, B0 and C0 ("CU 0 used
configuration 0, expected the ring's reset values (configuration 1)") and the update case on A0 and B0 ("update
35.2 clk cycles after rst_n rose, during the core's wait: CU 0 used configuration 0, expected the update's
configuration 1"). The update case passed on C0: at 800 ps the first edge at least 24 clk cycles after the
release is never later than the edge at which that RTL's ring side started the transfer asked for during the
reset, so the update was taken into it. After the merge of the mended RTL every run passes on A0, B0 and C0.

Run times
---------

Simulated time of each changed run, from sign-off's ``--only design,bench`` logs before (0154a5a, the RTL before
the mend) and after (61decab). B0's runs take the same time as A0's; the other six runs did not change.

.. list-table::
   :header-rows: 1

   * - run
     - A0 before (us)
     - A0 after (us)
     - C0 before (us)
     - C0 after (us)
   * - reset_core
     - 73
     - 81
     - 70
     - 77
   * - reset_ring
     - 51
     - 57
     - 48
     - 54
   * - reset_min
     - 53
     - 59
     - 50
     - 56
   * - xfer_core
     - 370 (85 points)
     - 324 (73)
     - 352 (85)
     - 323 (77)
   * - xfer_update
     - 576 (97 points)
     - 723 (176)
     - 811 (144)
     - 710 (182)
   * - xfer_ring
     - 192 (96 points)
     - 144 (70)
     - 183 (96)
     - 183 (75)
   * - all twelve runs
     - 1,527
     - 1,599
     - 1,715
     - 1,604

The machine was shared, with a load average of 7 to 15 on 15 cores, and its wall times moved by up to half between
identical runs. Taking the smaller of two runs at ``-j 4`` for each, the twelve runs together took 34.2 s before
and 37.3 s after on A0, 31.2 and 37.5 s on B0, and 43.3 and 38.1 s on C0; at A0's quietest rate (34.2 s for 1,527
us) the new runs come to about 35.8 s. The ``ring`` run changed by at most one microsecond, since its second update
can now come one ``ring_clk`` cycle sooner.

Not run or not checked
----------------------

Mutants ran on A0 (``--only mutants``): 29 of 30 caught and 18 of 20 in control logic, the survivors 5, 95 and
107. Gate-level runs, coverage, and B0's and C0's mutants were not run. All 36 runs of the three revisions passed
in the team's simulator as well, and so did the four-state reset check. The monitor that measured the ranges is
not part of the project.
