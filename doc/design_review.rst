Design review
=============

The plan was reviewed before any design work, on the requirements and the plan alone, by working concrete cases
through it. A second round on the same documents added cases S1 to S4. Each row gives the failing case, its
severity, the change that answers it (or the reason for none) and the test or run that covers it. Bench runs are
named by their plusargs in design.json; cases are folders of tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Scaled list 1 at ratio -1/3: all 24 step-3 list-1 offsets are fractional and read the reference set, but the
       set was released after steps 1 and 2, so a fill source that never stalls overwrote it while step 3 still
       read it.
     - high
     - A set is released only when every job of its candidate that reads it has had its last read granted, the
       step-3 filtering included (plan, Jobs and schedule).
     - bench run ``test=workload`` on case workload (ratio -85, fill always valid, back-to-back CUs)
   * - R2
     - The throughput count took every lane as busy; pairs held by their slower job, base tiles' writes on the
       read slot and an odd lane idle through steps 2 and 3 broke the budget at 3 and 5 lanes.
     - high
     - One lane an offset unless both lists need filtering; pairs of any two free lanes; writes in their own
       slot; the next candidate's step 2 overlaps step 3; a SATD context a lane. Recount in the plan, Cycle count,
       for 3, 4 and 5 lanes.
     - ``FIGURE bi16_cycles`` of ``test=workload`` and the goal ``bi16_lane_cycles``; the plan's count, section
       Cycle count
   * - R3
     - The flip-flop estimate missed the seven-row buffers, pair rows, skid buffers, SRAM output registers and SATD
       contexts, so area, utilization and the choice of LANES were off.
     - medium
     - Cells and flip-flops are counted by unit at the first synthesis, and the outline is derived from the
       measured area.
     - first synthesis, recorded in runs/first_synthesis.rst
   * - R4
     - The kit's 256x64 model ORs a write into the old word, so rewritten banks read old OR new from the second
       candidate on; the 128x64 ships no model.
     - medium
     - Own models of both macros in which a write replaces the word.
     - every bench run with more than one candidate (each bank is rewritten)
   * - R5
     - A uni-predicted candidate on four lanes shared one SATD context between two offsets.
     - medium
     - Covered by R2: one list on one lane an offset and a context a lane.
     - ``test=mix`` on case mix (uni-predicted list 0 and list 1 at every size)
   * - R6
     - A ratio of -3 gives list-1 offsets of 48 and 96 samples, outside the window.
     - medium
     - The ratio's magnitude is at most 1; a descriptor outside that is refused with the error bit.
     - ``test=mix`` on case mix (ratios +-256, +-1, 257 refused)
   * - R7
     - With a two-stage synchronizer the ready registers cleared at the same edge as the logic behind them, so a
       beat could be taken at the edge where that logic was reset.
     - high
     - Readies and ``res_valid`` clear from the synchronizer's second stage, the logic from the third
       (interface, Resets), which states the edges at which a beat can still be taken and lost.
     - ``test=reset_core`` and ``test=reset_min`` (reset at a random phase in traffic, valid high on every
       interface, no ready after the fifth edge)
   * - R8
     - A registered ``res_ready`` made the result stage learn of a transfer one edge late, so each result was
       sent twice.
     - medium
     - ``res_ready`` drives the result register's hold directly.
     - every bench run checks each result exactly once; ``test=stalls`` with ``res_ready`` always high and
       stalled 40%
   * - R9
     - After a core reset the core copied the ring's configuration directly; an update in the same period tore
       the copy.
     - medium
     - The core asks for a copy through the handshake and keeps its readies low until it lands; the holding
       register is stable while a transfer is outstanding; a later update waits behind a pending flag.
     - ``test=xfer_update`` (a ring update in each clk cycle from a core reset's release to the end of the
       transfer that the core's copy request starts), ``test=xfer_core`` (a core reset in each clk cycle of an
       update's transfer from its edge on), ``test=xfer_ring`` (a ring reset acting at the second to the seventh
       ``ring_clk`` edge after an update's edge), each at its revision's clock; ``test=reset_core``,
       ``test=reset_ring`` and ``test=reset_min`` (no ready before 64 clk cycles and one ``ring_clk`` period
       after a release with the ring side idle until the readies rise, the case the bench holds to that bound,
       and an update or a ring reset during the wait reaches the first CU); ``test=ring``.
       Not reached: a ring reset acting at the first edge after an update's edge, which the port already
       ignores, and a ring reset against a transfer started by the copy request or a remembered update
       (runs/transfer_sweeps.rst)
   * - R10
     - The macros' Liberty charges every clock edge, so with the specification's power added macro power reached
       115 mW.
     - medium
     - Each SRAM clock is gated by its access; the grid is sized for about 75 mW of macros.
     - sign-off power and IR drop at the first full pass (not yet run)
   * - R11
     - The limits set cells = 100,000, a ceiling three times the required size under sign-off's 1.5 ratio.
     - low
     - None: the cell figure is an estimate and a ceiling against gross error. The size is held by our own count
       at each synthesis, which set LANES.
     - cell counts at each synthesis in runs/
   * - S1
     - A refused descriptor: if the array drops its windows and rows, the next CU is evaluated on them.
     - high
     - A refused CU still takes its 668 fill beats and 16 rows, which are discarded, and its error result leaves
       in descriptor order (interface, Handshakes and Descriptor).
     - ``test=mix`` on case mix: the CU after each refused descriptor is checked against the model.
       ``test=ring`` with case refused: a CU taken behind a refused one keeps the configuration active at its
       arrival, a source three descriptors behind a refused CU is served, refused CUs in a row and in either
       slot, beats before the descriptor, and a take in the cycle of a refused CU's start
   * - S2
     - An asynchronous clear of the readies can change them inside the neighbour's setup window, and clearing from
       a synchronizer's first stage spreads a possibly metastable value over long wires.
     - high
     - Assertion and release both pass through three plain flip-flops; readies clear from the second, the logic
       from the third (plan, Clocks, resets and test).
     - ``test=reset_core`` and ``test=reset_min``; the crossings check at sign-off (not yet run)
   * - S3
     - A ring reset during an outstanding transfer could clear the holding register while the core copies it,
       or let the next update reload it during the copy.
     - medium
     - The holding register has no reset; after a ring reset the ring side loads it only once the core's
       acknowledge is seen low, and a remembered update is dropped (interface, Resets).
     - ``test=xfer_ring`` (a minimum ring reset in each clk cycle after an update) and ``test=reset_ring``
   * - S4
     - At a ratio of 1/4 the list-1 quarter-sample offset rounds to zero, and a step-2 copy would read the
       filtered banks while they still hold the previous candidate.
     - high
     - Step 2 always filters both lists from the reference set, whole or not; copies happen only in step 3
       (plan, Jobs and schedule).
     - ``test=mix`` on case mix (ratios 128 and +-1, whose list-1 quarter-sample offsets round to zero)

Revision B0
-----------

B0's rules (interface and plan, Revision B0) were reviewed in the same way on the statement of work and the
specification alone, before the patches' RTL was written. The review worked ages at their limit, equal and
unequal ages on one bank, a refusal in the cycle of a core reset, the refusal bound at 3, 4 and 5 lanes (by an
exhaustive search of request sequences at one bank), a ring update and a ring reset with the 147-bit ring, ties at
equal distance and base, ties with ``base1_enable`` clear, and B0 with the new bit clear against A0. It found no
fault in the rules themselves at 3 lanes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The stated bound of 3 + l refusals in a row is false at 5 lanes: lanes 0 to 3 re-read one bank right after
       each grant, and from the fourth cycle they take turns ahead of lane 4, which waits at age 3 for ever. At 3
       lanes the longest run is 2 refusals for every lane, so 5 could never be reached.
     - high
     - The bound is ``LANES`` - 1 refusals in a row, which needs an age limit of at least ``LANES`` - 1; B0 is
       specified for 3 and 4 lanes (interface, Oldest refusal first).
     - model/grant_bound.py (every sequence at one bank); the B0 bench asserts the bound on every lane
   * - B2
     - The age table's reset row said the synchronizer's third stage is high, and the cycle before the clearing
       edge can match the reset row and the refused row at once.
     - low
     - The row reads "asserts the reset", and the first row that applies decides.
     - B0 bench run ``test=reset_core``
   * - B3
     - "B0 with the bit clear returns what A0 returns for every CU" fails where a ring update or a core reset meets
       a different CU, because B0's grants move in time.
     - low
     - The claim holds for CUs evaluated with the same configuration.
     - B0 bench runs against the model, which takes each CU's configuration
   * - B4
     - The plan put "the ring bit" on chain 15, but three of the five new flip-flops (the core's copy and the two
       slot bits) are on ``clk``.
     - low
     - The chain bit and its holding register bit join chain 15, the clk-side bits a chain on ``clk`` (plan,
       ECO rules).
     - scan shift simulation of B0's final netlist
   * - B5
     - A0's "146-bit shift register" and "ties are resolved by index" are not true of B0.
     - editorial
     - Both are qualified with B0's ring length and rule.
     - none needed
   * - B6
     - The statement of work counts eight flip-flops for the grant change; the plan had six at 3 lanes.
     - editorial
     - The plan gives both: two a lane, eight at four lanes.
     - none needed

Revision C0
-----------

C0's plan (specification, Revision C0) and its limits were reviewed once, on the statement of work with release
1.2's records for figures, looking for faults across the parts, in ordinary operation, at limits and mode changes,
and against the budgets at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The grant loop after B0's order had +38.5, +52.2 and +123.2 ps at 841.7 ps on the layouts of releases 1.0
       to 1.2 by the flow's own extraction, -3.2 to +81.5 ps at 800 ps. The withdrawal of reads ahead of A0's grant
       puts a bank compare in series with A0's, and the flow's loop query left out the refusal ages.
     - high
     - C0's grant applies the age order itself, from the request and age registers in parallel, with the same
       registers and the same grant each cycle; C0's flow counts the ages among the loop's request registers.
     - ``make c0-equiv-rtl`` (C0's RTL proved equal to B0's); the loop's slack at placement and after routing in
       runs/c0_closure.rst; B0's loop at 800 ps with the ages (+4.5 ps) in runs/c0_timing_release_1_2.rst
   * - C2
     - Nothing held C0's RTL to B0's cycles beyond the stall-free workload's cycle record. A fill-port cure that
       computes the ready as if every ready cycle pushes drops fill_ready for a cycle when fill_valid is low and
       one entry is held, and the bench still passes.
     - medium
     - Logic restructured between the same registers is proved equal to B0's RTL. A change that moves or copies
       a register is covered by running C0's and B0's RTL in lockstep on every bench and probe run.
     - ``make c0-equiv-rtl``; ``make c0-lockstep`` and its self-test ``make c0-lockstep-selftest``, which
       fails on exactly that fill-port cure
   * - C3
     - C0's limits hold only the die area, and the floorplan check holds pin sides, not places, so a C0 of another
       outline or pin order would pass. The plan left the crossing bound at 0.84 ns.
     - medium
     - C0's sign-off configuration compares its outline, ports, pins and pin order with A0's final layout
       (frozen, with its reason). The specification and constraints bound crossings by 800 ps.
     - frozen check of mmvd_c0's sign-off
   * - C4
     - Only release 1.2's five worst paths were known, but every path under +41.7 ps at 841.7 ps fails at 800 ps,
       the fill port among them.
     - medium
     - Release 1.2's layouts were timed at 800 ps on sign-off's parasitics first, and every failing class listed
       with a cure that keeps B0's cycles.
     - runs/c0_timing_release_1_2.rst
   * - C5
     - Run as it is, B0's bench drives clk at 841.7 ps, so C0's reset and ring-transfer tests run at 11.88 clk
       cycles a ring_clk cycle, not 12.5.
     - low
     - C0's design description gives clk at 0.800 ns and every run +period_ns=0.800. The ring update sweep runs
       from 0 to 181 cycles, past the end at 800 ps of the transfer that the copy request starts (180.0), and the
       ring-reset sweep's range is derived from both periods. The gaps are those of R9, at every clock.
     - C0's bench runs at 800 ps; the sweep ranges in runs/transfer_sweeps.rst
