Closure of A0 and the start of B0
=================================

This record covers the work after the second whole sign-off (commit 4b3d442). No whole sign-off run has been
made since: the flow was rebuilt at commit 00ef392 and judged by ``signoff run signoff/mmvd.toml -j 4 --only
slack,clocks,electrical,routing``, whose slack and electrical checks ended before the run was stopped for time.
Clocks and routing did not finish, and a whole run from a clean checkout of 63c40ba was started and stopped for the
same reason, so A0 is not signed off.

Hold buffers
------------

The second run's layout had 13,608 hold buffers. Followed forward to the pin they serve (a script over the final
netlist), 8,205 of them delayed scan inputs, 3,615 fed logic behind the input ports, 1,159 register D pins and
627 output paths. The chains were stitched by location before the tree existed, so a hop from one leaf into a
later one needed buffers: 5,153 hops went into a later clock. flow/scan_reorder.tcl now reorders each chain after
the tree, keeping its cells, its ends and its length. Inside a chain the cells are grouped by clock net and the
groups run from the latest fast-corner arrival to the earliest, each walked from the cell nearest the last one.

.. list-table::
   :header-rows: 1

   * - figure
     - 4b3d442 (second run)
     - 00ef392
   * - hops into a later clock (1 ps or more)
     - 5,153
     - 482
   * - hold endpoints repaired at the tree stage
     - 3,699 (6,338 buffers)
     - 1,798 (3,711 buffers)
   * - hold buffers in the final layout
     - 13,608
     - 8,276
   * - of them on scan inputs
     - 8,205
     - 595
   * - utilization at placement / routed
     - 46.2% / 48.5%
     - 46.2% / 47.9%
   * - hold at sign-off, SS / TT / FF, both modes
     - +17.9 / +13.9 / +4.5 ps
     - +25.1 / +15.3 / +9.6 ps
   * - setup at sign-off, func SS / TT / FF
     - +24.1 / +146.9 / +208.9 ps
     - +20.6 / +136.8 / +192.7 ps
   * - setup at sign-off, shift SS / TT / FF
     - +454.4 / +562.5 / +608.9 ps
     - +467.7 / +564.9 / +613.1 ps

The 00ef392 sign-off figures are from the stopped run's slack check (36 of 36 items passed, electrical 13 of
13). The remaining 7,681 hold buffers sit on the input and output ports, where the constraints count each
interface's delay from the register nearest the mean clock arrival and the ECO stage judges input hold 25 ps
harder (runs/first_pass.rst). They were not reduced further.

Clock trunk
-----------

The trunk's non-default rule asked for double width and spacing. The router cannot draw wider wires on M2 to M7
of this kit and said so (DRT-9973: the cuts under them would have to be as wide as the metal), and wrote
19,982 um of trunk wire as taper, at the least width and without the rule's spacing. The rule now asks for double
spacing at the default width, and the router keeps it on all but 77 um (DRT-9922). The tree's figures at the ECO
stage of 00ef392, from the flow's own timer on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk insertion delay, mean (min to max)
     - 281.0 ps (269.7 to 304.8)
     - 181.4 ps (168.9 to 203.4)
   * - ring_clk insertion delay, mean
     - 184.7 ps
     - 127.6 ps
   * - port registers, farthest from the mean
     - 12.6 ps
     - 19.5 ps
   * - worst clock-pin slew of registers
     - 46.2 ps
     - not reported

Sign-off's clocks check has not read this tree.

Own checks
----------

The floorplan check now holds utilization at placement to 46% within half a point (45.5 to 46.5%) and, on the
final layout, reports the routed figure beside it (46.20% and 47.91% at 00ef392). The equivalence self-test now
plants a fault that the proof reaches: the gate driving ``res_valid`` swapped between inverter and buffer. The
proof reported the netlists not equivalent after 447 s, within its 900 s budget (``make equiv-selftest``).

RTL check
---------

The command's second reader stopped at the package import in a module header. With the import moved into each
module's body and the package named in the port lists, synthesis gave a byte-identical netlist (md5
058a4f447b1e9bff6278d3b63d480d21), and ``signoff run --only rtl`` then stopped at the body import
(``rtl/mmvd_ring.sv:27: ERROR: syntax error, unexpected TOK_IMPORT``). With the package named at every use and no
import at all it stopped at an unpacked array port (``rtl/mmvd_seq.sv:32: ERROR: syntax error, unexpected '['``).
Neither edit was kept, and the row stays in signoff/pending with both lines.

Mutants
-------

The arbiter and clock-gate checks of the second bench caught mutant 4, and the mutant check passed with 26 of 30
(runs/mutants.rst). Its pending row was removed.

B0, ECO 1
---------

flow/eco_b0_grant.tcl on A0's final database (built from 00ef392): 70 cells added (six age flip-flops and 64
gates), none removed, moved or resized, 100 nets routed again. The ages launch into the loop, so they join the
earliest leaf within 20 um of each lane's grant register. A first version built the compare from two-input gates
and read setup -194.2 ps at SS (grant loop -144.0 ps); merging each lane's withdrawal into one AND-OR gate and
computing the age compare two gates deep gave, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (00ef392)
     - after ECO 1
   * - grant loop setup slack at SS
     - +238.5 ps
     - +39.0 ps
   * - setup WNS at SS
     - +2.4 ps
     - +2.4 ps
   * - hold WNS at FF
     - +10.2 ps
     - +10.2 ps

With the scripts as committed (43e0389, whose shared value inverters are one size up), ``make
build/flow/b0r/eco2/eco2.odb B0_DIR=build/flow/b0r`` on the same A0 database gave:

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - moved or resized
     - nets routed again
     - setup WNS at SS
     - grant loop at SS
     - hold WNS at FF
   * - 1 (oldest refusal first)
     - 70
     - 0
     - 100
     - +2.4 ps
     - +35.8 ps
     - +10.2 ps
   * - 2 (tie_distance_first)
     - 38
     - 0
     - 84
     - +2.4 ps
     - +35.8 ps
     - +10.2 ps

The timing figures are the flow's own extraction, not sign-off's. ECO 2 moved 12 loads of the slots' held index
onto the turned-back index; ECO 1's six ages joined chains 7 and 8, ECO 2's five bits chains 9, 12 and 15.
scripts/check_eco_counts.py passed both ECOs and fails on a count of 501. The scan shift simulation
(tools/scan_shift.sh on ECO 2's netlist with its traced chain record) passed every chain at the new lengths
(chain 15: 306 cells).

The proofs did not decide. The equivalence checker compared ECO 1's netlist with A0's RTL plus
eco/1_grant.patch, and ECO 2's (the scratch run before the inverter resize) with both patches and the model
patch, each with a 900 s budget, once with the stages of the patched RTL's own synthesis and once with A0's.
Every run ended INCONCLUSIVE at the end of its budget, with 508 reference registers left without a partner and
differences reported at registers outside the ECOs' logic (``u_seq.hold_cand``, ``u_fill_wr.beat_word``), which
points at the register pairing rather than at the patch logic. The cause was not found, so neither ECO is
proved. B0's bench patch, its sign-off configuration with a [frozen] table, its sign-off and its views are not
done.
