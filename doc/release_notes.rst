Release notes
=============

Release 1.4
-----------

Release 1.4 mends two sequencing faults in the RTL that A0, B0 and C0 share, and lays out and signs off all three
again. Its design, scripts and bench are those of commit 951602c.

* A refused descriptor no longer holds up the next one. The CU after a refused CU is taken as it arrives and is
  evaluated with the configuration active then, and a source that sends a CU's beats only after later
  descriptors are accepted is served. Results still leave in descriptor order.
* After a core reset the core asks for its configuration copy once its 64-cycle wait has ended, so an update or a
  ring reset during the wait reaches the first CU, except an update made while an earlier update's transfer is
  outstanding, which lands after the copy. With no transfer outstanding as the wait ends, the readies now rise
  about 100 clk cycles after the release (68 before), never sooner than 64 cycles and one ``ring_clk`` period;
  with one outstanding, the core copies it at once and they rise about 70 clk cycles after the release.
* Streams of valid CUs keep their cycles (workload: 6,259 cycles in A0, 6,311 in B0 and C0).
* Every revision keeps release 1.3's pins. C0's synthesis takes the higher effort, which keeps its placement
  within the utilization band at 46.17%.
* The bench checks both faults, and its transfer sweeps now cover every clk cycle of a transfer at each revision's
  clock, except the cases listed below (runs/transfer_sweeps.rst).
* The proof against release 1.0's RTL (``make equiv-release-1.0``) takes the two mended files from this release.
* The hand-off views of release 1.3 must be replaced: netlists, parasitics and timing models changed.

Sign-off figures (runs/release_1_4.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
   * - setup SS / TT / FF (ps)
     - +10.3 / +136.8 / +201.8
     - +10.1 / +137.1 / +200.7
     - +14.7 / +125.1 / +177.0
   * - hold SS / TT / FF (ps)
     - +11.7 / +9.5 / +4.7
     - +19.1 / +15.1 / +4.7
     - +18.7 / +13.7 / +3.5
   * - port skew, clock skew (ps)
     - 34.1, 55.2
     - 34.0, 55.0
     - 17.5, 38.1
   * - workload power (mW, TT)
     - 109.4
     - 109.5
     - 118.6
   * - cell area (um2)
     - 17,010.7
     - 17,025.3
     - 17,165.3
   * - hold-repair cells
     - 3,062
     - 3,062 (A0's)
     - 1,955

The runs on a clean clone of 951602c ended:

::

    A0: SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0: SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    C0: SIGNOFF PASS mmvd_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Known limits of release 1.4
---------------------------

* A ring reset acting at the first ``ring_clk`` edge after an update's edge is not tested: the port already
  ignores that update, so no transfer starts. Transfers started by the core's copy request or by a remembered
  update are not swept against a ring reset. Both hold for A0, B0 and C0.
* The refused-descriptor test that meets a take with a refused start covers four offsets, with the refused CU
  in slot 0 and the take into slot 1, and relies on the mended sequencer's one-cycle wait.
* The bench's twelve runs take about 44 s on a shared machine, over the 40 s that sign-off advises.
* The release bars were not run for this release.
* The SRAMs are timed on typical views with a derate, as before.

Release 1.3
-----------

Release 1.3 adds revision C0, B0's function laid out afresh at 1.25 GHz (800 ps at SS) in A0's slot. A0 and B0
are release 1.2's: their final DEFs built at this release equal release 1.2's byte for byte. C0's design and
scripts are those of commit 2314e4f.

* C0 keeps A0's outline, ports, pins and pin order (held by a frozen check against A0's final layout) and every
  port's behaviour in every cycle of B0. The clocks keep their names; clk runs at 800 ps in functional mode, and
  the port delays, uncertainty and derates are A0's. Crossings are bounded by 800 ps.
* C0's grant applies B0's read order by refusal age itself, from the request and age registers in parallel, and
  is proved equal to B0's RTL. B0's RTL runs beside C0's in lockstep on every bench and probe run.
* C0's tree hangs at most three SRAM clock gates on a net (ten in A0), and its clock skew is 39.7 ps (B0 46.3).
  Its ECO stage takes hold-repair cells that the extracted layout no longer needs off setup paths under 15 ps.
* Setup at SS +13.2 ps, hold at FF +2.2 ps, port skew 18.2 ps, 2,942 hold-repair cells, SLVT 7.9%, cell area
  17,215.5 um2, static drop 1.68% on each rail.
* Workload power 116.91 mW at TT, 5.96% above B0's at 5.21% more clock: the same work in less time, with 0.9% more
  energy from the cells and tree added for 800 ps.
* Hand-off views of C0 from ``make c0-views``; they replace B0's timing models for a core that runs at 1.25 GHz.

The release run, one ``make signoff SIGNOFF_ARGS=--record`` over A0, B0 and C0 on a clean clone of e20a461
(3 h 55 min), and the release bars run after it on the same clone ended:

::

    A0: SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0: SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    C0: SIGNOFF PASS mmvd_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    A0 --release: SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    B0 --release: SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    C0 --release: SIGNOFF PASS mmvd_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures and final DEFs equal those of release 1.2 for A0 and B0 and those of C0's record run of 2314e4f
(runs/release_1_3.rst).

Known limits of release 1.3
---------------------------

* C0's hold at FF is +2.2 ps at sign-off, under the flow's 5 ps aim.
* Two sweeps of the locked bench cannot reach every clk cycle of a ring transfer at 800 ps (runs/c0_closure.rst).
* The SRAMs are timed on typical views with a derate, as in A0 and B0.

Release 1.2
-----------

Release 1.2 is release 1.1's design, RTL, testbench and constraints, laid out again by a flow whose hold repair is
fixed at its causes. Its design and scripts are those of commit 441f2be; the commits after it add the run records,
the pictures and these notes.

* A0's layout carries 2,474 hold-repair cells, against 7,895 in release 1.1; their area fell from 661 to 175 um2
  and their share of the workload power from 0.29% to 0.05%. Cell area is 17,051.5 um2 (17,535.4) and workload
  power 110.2 mW (110.4).
* Each repair stage after the clock tree counts the port delays from the register that sign-off takes as
  reference at each corner, once its parasitics are in. The stages had counted them from a register picked
  before, 10 to 25 ps off, and the ECO stage judged input hold 25 ps harder to make up for it.
* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 (the cell set of every other step still bars
  them), and pads no path beyond its margin. Setup repair after the tree changes the cells of failing paths alone.
  The margins of each stage and every constraint are release 1.1's.
* The SRAM clock gates hang four levels above their nearest leaf (two before), so that the SRAMs, with 50 ps of
  hold at every pin, are clocked near or before the registers that write them. The net that carries ten of them
  made the clock skew 46.4 ps (42.8).
* Setup at SS is +15.5 ps (+11.5), hold at FF +4.9 ps (+5.7) and at SS +9.2 ps (+21.6); port skew at FF 17.3 ps
  (26.9).
* Both ECOs ran again on the new A0: 70 and 38 cells added, none moved or resized, both proved.
* ``make hold-classes`` tabulates the hold-repair cells by the hold paths that they serve.

The whole runs, one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 441f2be, and the release bars run
beside them end:

::

    A0 (441f2be): SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0 (441f2be): SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    A0 --release: SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    B0 --release: SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Known limits of release 1.2
---------------------------

* Those of release 1.1 below.
* The port registers stay on the leaves that the tree builder gave them; three ways of moving them nearer the mean
  were tried and not kept (runs/release_1_2.rst).
* Hold slack sits nearer the repair margins than in release 1.1.

Release 1.1
-----------

Release 1.1 is the same two revisions as release 1.0, built again from RTL that the sign-off command's RTL check
can read. Its design, scripts and tests are those of commit 8ba5884; the commits after it add the run records and
these notes.

* The stores that have a clock gate for each entry (six in each lane, and the rows of each SATD context) are
  packed arrays, and the filters' carry-save registers count their bits from 0. The hardware is unchanged: the
  synthesized netlist with these registers renamed back equals release 1.0's, and the final netlist, renamed
  back, is proved equal to release 1.0's RTL (``make equiv-release-1.0``).
* The new register names moved the placement, so A0's layout and both ECOs were built again. Setup at SS is
  +11.5 ps (release 1.0: +20.6), hold at FF +5.7 ps (+9.6), with 7,895 hold buffers (8,276).
* ECO 1's script leaves a buffer or inverter that leads to a scan input on the request register, which the new
  layout needed. It adds 72 cells (70 before), ECO 2 38, none moved or resized.
* A0's testbench checks result cycles on the stall-free workload run against a record of A0's RTL, as B0's did,
  and runs the case 'horizontal'.
* Both RTL rows of the pending list are gone. The list is empty.

The whole runs end:

::

    A0, commit 8ba5884: SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0, commit 8ba5884: SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release bars, run on each revision after the record (``signoff run --release``), end:

::

    A0: SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    B0: SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Known limits of release 1.1
---------------------------

* The SRAMs are timed on the kit's typical views with a 10% derate, and the GDS holds empty cells for them.
* The block holds about 79,000 logic cells at three lanes, against the estimate of 50,000 in the statement of
  work.
* Each revision's testbench checks result cycles against a record of its own RTL, since we found no evaluated CU
  free of bank meetings from which a count could be derived. An age's reset value cannot be seen at the ports.
* B0 is specified for three and four lanes only.

Release 1.0
-----------

Release 1.0 of mmvd is commit 6c8f313. It holds two revisions of the block on ASAP7 at 1.188 GHz, built by ``make signoff`` from a clean
checkout. Both have the same L-shaped outline (323.136 x 268.920 um, 86,898 um2), pins, 20 SRAM macros, power grid
and clock tree.

.. list-table::
   :header-rows: 1

   * - revision
     - contents
     - built from
   * - A0
     - the array as specified in the plan, three lanes, fixed lane order at a bank, 146-bit ring
     - the RTL, through synthesis, placement, clock tree, routing and the closure ECO stage
   * - B0
     - A0 with reads at a bank by refusal age (at most 2 refusals in a row) and the distance-first tie-break of
       equal costs behind ring bit 146 (147-bit ring)
     - A0's final database, by two scripted ECOs (70 and 38 cells added, none moved or resized)

Each revision comes with its GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF and the SDC of both modes
(``make views``, ``make b0-views``; doc/integration.rst).

Sign-off of release 1.0
-----------------------

Neither revision is signed off. In each whole run every check passed but the RTL check, which stands in the
pending list. The whole runs end:

::

    A0, commit 9fabd36: SIGNOFF OPEN mmvd (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0, commit e169014: SIGNOFF OPEN mmvd_b0 (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults

The pending rows are:

.. list-table::
   :header-rows: 1

   * - row
     - reason
   * - ``mmvd:rtl``
     - tool: the command's first RTL reader leaves 21 register arrays cleared in a reset loop unmapped
       (``$mem_v2``), and its second stops at the package import in a module header. Moving the import into the
       bodies or naming the package at each use stops it at other constructs. ``make equiv-final`` proves the final
       netlist equal to the RTL instead.
   * - ``mmvd_b0:rtl``
     - tool: the same readers stop at the same places in B0's patched RTL. ``make b0-equiv`` proves each ECO's
       netlist equal to its patched RTL instead.

Known limits of release 1.0
---------------------------

* The SRAMs are timed on the kit's typical views with a 10% derate, and the GDS holds empty cells for them.
* The block holds about 79,000 logic cells at three lanes, against the estimate of 50,000 in the statement of
  work.
* A0's mutant figure reaches its bar only with the probe bench (26 of 30); the design's own bench alone catches 25,
  so a release run of the sign-off command would miss the bar by one. B0's own bench catches 27 of 30.
* B0's testbench checks result cycles on one run against a record of B0's own RTL, and an age's reset value
  cannot be seen at the ports.
* B0 is specified for three and four lanes only.
