Mutants
=======

``signoff run signoff/mmvd.toml -j 8 --only bench,mutants`` on commit f59d62a (LANES = 3): bench 16 of 16,
mutants PASS, 26 of 30 caught over all modules and the control bar met. It took 2 min 14 s.

The first run, one commit earlier, caught 25 of 30 (83%, under the 85% bar). One survivor held bit 9 of the cost
unit's shifted lambda x rate product at 0, and no case made a winner's product reach 2^16. The mix case's first
configuration now has lambda 0x2000, so that winners such as its CU 1 (rate 9, product 73,728) carry the bit, and
the mutant is caught.

Survivors of the passing run, and why each lives (numbers are those of mutants.csv for the default draw):

.. list-table::
   :header-rows: 1

   * - mutant
     - reading
     - state
   * - 4: clock gate test enable held at 0 on row 1 of SATD context 0
     - shows only while ``scan_en`` is high. Scan mode replaces the state of every flip-flop, so only a core
       reset defines the core again, and the reset clears the context's valid bits, after which every row is
       written before it is read. While the core is idle the valid bits are already clear. The xfer_ring run now
       raises ``scan_en`` for six clk cycles with the core idle three times, each followed by a core reset and
       checked results from CU 0, and the mutant still lives, as expected. The command would set such a mutant
       aside when [[inserted]] holds the pin at 0, but its analysis could not run on this design (it stops at the
       RTL's inferred memories)
     - no input reaches it, not proved
   * - 5: ``pair_in_from == 0`` held false in lane 0's ``pair_out_ready``
     - a pair takes the two lowest free lanes with the primary lowest, so lane 0 is never a secondary; no input
       reaches it
     - equivalent in function, not proved
   * - 11: bit 3 of lane 2's write target inverted in one lane's read-against-write conflict check
     - that lane compares a write of lane 2 to filtered bank 12 to 15 as one to bank 4 to 7. The schedule never reads a
       filtered bank in the cycle a lane writes it, so the missed conflict never arises, and what is left are
       stray refusals of reads of banks 4 to 7. These move the cycle of a grant and so the timing of results,
       which the interface leaves free, and never a result or the order of results
     - weakness: no bench check of the arbiter's refusals, since no port shows them
   * - 22: address bit 1 of original bank 1 inverted at every access
     - writes and reads use the same permuted address, so the bank holds the same rows
     - equivalent in function, not proved
   * - 95: core reset held off for ``org_we`` of the original writer (reset stage 3 stuck at 1 in its
       ``if (core_rst)``)
     - ``org_we`` then follows ``return_valid`` one cycle late, and ``return_valid`` is cleared at the first edge
       of the reset, so the mutant adds at most one ``org_we`` pulse in the first cycle of a core reset, when a
       copy was in flight. ``copy_ready`` has its own reset and ignores it, and ``copy_start`` is cleared with
       the rest of the writer. The pulse writes one word into the SATD unit's original copy, which has no reset,
       and that copy is rewritten in full (8 rows a band, in order) before ``copy_ready`` lets the sequencer
       start the next CU's offsets. After the minimum low time of 4 clk cycles nothing differs. The bench's core
       resets in traffic (reset_core, xfer_core, xfer_update) cut copies in flight and the mutant lives through
       all of them
     - no input reaches it, not proved
   * - 104: lane 1's ``job_accept`` held at 0 as the condition of the setup block, for ``b_first``
     - ``b_first`` is loaded only when ``walk_setup`` is 2 and holds at a job acceptance. With the condition
       forced off, an acceptance falls through to the ``walk_setup == 2`` test, which is false in that cycle,
       because a job is accepted only while ``walk_busy`` is low and ``walk_setup`` is nonzero only while
       ``walk_busy`` is high (both are set together and ``walk_busy`` clears only when ``walk_setup`` is 0).
       So ``b_first`` holds in both designs
     - equivalent in function, not proved
   * - 107: ``block_done && last_block`` held true for ``sv_cu``
     - ``sv_cu`` is read only with ``sv_valid``, after the offset's last block, when both values agree
     - equivalent in function, not proved

With the scan stretch in the xfer_ring run, the same command with ``-j 6`` in a clone of commit 22b303d caught 26
of 30 again with the control bar met, and left the same seven survivors. The bench passed 16 of 16 items with
38.6 s of RTL simulation (rtl_simulation_s, against 39.3 s before the change in the same clone). Mutants 4, 95 and
104, each run alone in xfer_ring, passed through all three scan stretches. The stretch was not run on a netlist,
since no final netlist with scan chains exists yet.

After the fill request was registered at the arbiter (commit 9b847d8) the draw changed, and CI's run on commit
a3bf7f0 caught 25 of 30. The new survivor, 18, holds bit 3 of the fill's bank number at 1 in the compare that
makes bank 8's load enable, so bank 8's fill data register also loads while bank 0 is filled. That register is
read only in a cycle that writes bank 8, when it loads the right word as well, so no input reaches the change.
With 5 and 22 it is one of three survivors that change nothing at the ports but that the command cannot set aside,
because its proofs stop at the RTL's inferred memories. The miss of one mutant stands in signoff/pending as a
fault of the command, with these readings in its place.

Checks bound into the design
----------------------------

``signoff run signoff/mmvd.toml -j 4 --only bench,mutants`` on the working tree of 00ef392 with the new bench
checks: bench 16 of 16, mutants PASS, 26 of 30 caught over all modules (bar 26) and 17 of 20 in control logic.
It took 5 min 20 s while another sign-off run shared the machine, and the bench's runs took 50 s in all (the
command notes anything over 40 s). The RTL, the bench's other runs and the cases are those of 0b93c3d. An
earlier pair of runs on a quieter machine gives the cost of the new run: 4 min 18 s with the checks against
3 min 40 s for an unchanged copy, which caught 25 of 30.

The two checks are in ``tb/mmvd_probes.sv`` and are bound into the design. The bench proper may not reach
inside the design (the command's design check fails a bind or a hierarchical reference in it), so they run
as a second bench, declared in ``signoff/mmvd.toml``. It is the same bench with the probe file and one run of
its own (``+test=scan``), in which ``scan_en`` is high for six clk cycles with the core idle after power-up,
followed by a core reset and the mix case with stalls on every stream.

- The bank grant check looks at every falling clk edge outside the core reset. Each lane's read and write
  grant must follow the order of the interface: the fill first, then lane writes to the filtered banks, then
  lane reads, lanes in order within each group. A refused request must come again, unchanged, in the next
  cycle.
- The clock gate check is bound to the kit's gate cell, all 239 of them. Every cycle with ``scan_en`` high at
  both of its falling edges must show a rising edge on the gated clock.

Each check fails on a broken copy of the RTL in both simulators. With the test enable of SATD context 0,
row 1 tied low:

.. code-block:: text

   [2035.114 ns] CHECK FAILED (probe): mmvd_tb.dut.u_satd.g_ctx[0].g_row[1].u_gate.u_icg.u_gate_check: no rising edge on the gated clock in a clk cycle with scan_en high

With bit 3 of lane 2's write target inverted in lane 1's read-against-write compare:

.. code-block:: text

   [3627.336 ns] CHECK FAILED (probe): lane 1's read of bank 4 refused with no request ahead of it on that bank

.. list-table::
   :header-rows: 1

   * - figure
     - unchanged 0b93c3d
     - with the new checks
   * - caught, all modules
     - 25 of 30
     - 26 of 30
   * - caught, control logic
     - 17 of 20
     - 17 of 20
   * - survivors
     - 4, 5, 11, 18, 22, 95, 104, 107
     - 5, 11, 18, 22, 95, 104, 107
   * - mutant check, quieter machine
     - 218 s
     - 254 s

Mutant 4 is now caught by the probe run. Mutant 11 still survives. The mutant check simulates a flattened
netlist of the RTL, in which the arbiter's request and grant nets have lost their names, so the grant check
has nothing to bind to there and its run prints ``bank grant check not bound (flattened build, no bank
arbiter)``. The gate check still runs, because the flattened netlist keeps the kit's gate cells. The grant
check runs wherever the design keeps its hierarchy, which includes the coverage check's runs of the second
bench. Repeated by hand with the probe file, the twelve runs of the bench and the probe run all passed in
Verilator, and the probe run passed in the team's simulator too. Survivors 5, 18, 22, 95, 104 and 107 keep the readings above.

The command counts a second bench's catches only outside a release. The design's own bench alone still
catches 25 of 30 (83.3%), so a release run misses the bar.

Result cycles and the horizontal case in A0's bench
---------------------------------------------------

Survivor 11 moves only the cycles at which results leave, so only a check to the cycle at the ports can see it.
We first looked for a case whose result cycles could be derived from the specification, which needs a CU in
which no two requests ever meet on a bank. We found no evaluated CU that can be built that way. With the lanes free, a
candidate's base tiles start on all three lanes, two of them read one list's three banks, and their rows of four
and five words bring them onto one bank within the first rows. A counter of meetings bound into the arbiter (kept out of
the project) saw them in every CU shape we tried, in A0 and in B0, from the first cycle of the base tiles:

.. list-table::
   :header-rows: 1

   * - one CU, phases 0
     - meetings in A0 (read and read, write and write)
     - first seen
   * - 8x8, list 0 only for both candidates
     - 606 (546, 60)
     - cycle 1498
   * - 8x8, both bi-predicted
     - 262 (238, 24)
     - cycle 1498, lanes 0 and 2 reading bank 2
   * - 16x16, both bi-predicted
     - 455 (416, 39)
     - cycle 1498
   * - 16x16, candidate 0 on list 0, candidate 1 on list 1
     - 700 (623, 77)
     - cycle 1498

Only refused CUs meet nothing, and they run no lane, so they cannot show the mutant. A0's bench therefore takes
B0's check instead: ``+timing`` on the stall-free workload run holds each result's cycle, counted from the edge
that takes descriptor 0, to tests/cases/workload/cycles.txt, a record of A0's own RTL. The third patch replaces
those figures with B0's, since the two grant orders give different cycles (CU 0 at 0x1921 in A0 and 0x18a5 in B0).

The bench also takes the case 'horizontal' from B0. A0's model and generator write it byte for byte as B0's
patch did. Its run replaces the stall run of the ring case, as in B0, with the same stall settings. The ring case
keeps its own run, and the bench stays at twelve runs, the command's limit. A0's run list is now B0's but for the
second run, where B0 runs the tie case.

With bit 3 of lane 2's write target inverted in lane 0's read-against-write compare (a hand-edited copy of the
RTL, run in the team's simulator):

.. code-block:: text

   result cycles from descriptor 0 (hex): 1905 30f4 4695 5d86 744b 8cd2 a2a7 bad0
   [43979.344 ns] CHECK FAILED (workload, case workload): 8 of 8 results left at other cycles than tests/cases/workload/cycles.txt records

Inverted in lane 1's compare the results leave earlier still (CU 0 at 0x18d2) and the run fails the same way. In
lane 2's own compare the copy gives the recorded cycles. A copy with mutant 28 (lane 2's word 7, which B0's bench
missed before it had 'horizontal') fails the 'horizontal' run on CU 0's cost.

``signoff run signoff/mmvd.toml -j 4 --only lock,design,bench,coverage,mutants`` on the working tree of 7853ce4
with these changes: bench 16 of 16, coverage PASS, mutants PASS in 296 s. B0's sources from the new patch, with
``--only lock,design,bench,mutants``: bench 16 of 16, mutants PASS in 217 s.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 before (third whole sign-off)
     - A0 now
     - B0 now
   * - caught, all modules
     - 26 of 30 (25 by the design's own bench)
     - 27 of 30 (26 by the design's own bench)
     - 28 of 30 (27 by the design's own bench)
   * - caught, control logic
     - 17 of 20 (17 by the design's own bench)
     - 17 of 20 (17 by the design's own bench)
     - 17 of 20 (17 by the design's own bench)
   * - survivors
     - 5, 11, 18, 22, 95, 104, 107
     - 5, 18, 22, 95, 104, 107
     - 5, 22, 95, 105, 108
   * - lines, branches by the design's own bench
     - 99.5%, 98.9%
     - 99.7%, 99.2%
     - not run
   * - bench runs, seconds in all (as the command notes them)
     - 47
     - 41
     - 40

Mutant 11 is caught by the workload run with ``+timing``, and mutant 28 (lane 2's word 7) now first by the
'horizontal' run. Mutant 4 is still caught only by the probe bench. The 'horizontal' run took 0.7 s where the
ring case's stall run took 1.2 s in the third whole sign-off, and the command still notes 41 s against its 40 s
(the machine was shared, so the times compare only roughly).

The record is not a figure of the specification. It guards the grant order, and any intended change of timing
must record it again. Survivors 5, 18, 22, 95, 104 and 107 keep the readings above.

After the RTL recode
--------------------

The recode for the RTL check (runs/rtl_check.rst) moved the draw. The mutants are drawn from the sign-off's own
reading of the RTL, which now holds registers where it held memories, and the added comments shift line numbers.
Most sites are the same; 18 and 22 are now set aside by the command's rule ("Each changes only a RAM's idle
pins, unused reads or order of words, or scan mode"), 30 and 104 are proved equivalent, and each is replaced by
a new draw. ``signoff run signoff/mmvd.toml -j 4 --only lock,design,bench,coverage,mutants`` on the tree of
b9d170c (the recode and the bench above):

.. list-table::
   :header-rows: 1

   * - figure
     - A0 before the recode (7853ce4 with the bench above)
     - A0 after the recode (b9d170c)
   * - caught, all modules
     - 27 of 30 (26 by the design's own bench)
     - 29 of 30 (28 by the design's own bench, 93.3%)
   * - caught, control logic
     - 17 of 20 (17 by the design's own bench)
     - 18 of 20 (18 by the design's own bench, 90.0%)
   * - survivors
     - 5, 18, 22, 95, 104, 107
     - 5, 95, 107
   * - set aside or equivalent, and drawn again
     -
     - 18, 22 (set aside), 30, 104 (equivalent)

Mutant 4 is still caught only by the probe bench. The recode was chosen for the RTL check alone; the draw's move is
a side effect.
