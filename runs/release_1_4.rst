Release 1.4: the sequencer and configuration-copy mends on A0, B0 and C0
=========================================================================

Two sequencing faults sat in RTL that the three revisions share, so each revision was laid out and signed off
again. The mends are in commit 6132e5d; the design, scripts and bench of the release are those of commit 951602c,
and the commits after it add this record, the pictures and the documents.

The faults
----------

A refused descriptor held ``desc_ready`` low in ``mmvd_seq`` from its take until the refused CU's fill beats and
original rows were in (``refuse_wait``). The CU after it was therefore taken late and evaluated with the
configuration active at that later time, and a source that sends a CU's beats only once later descriptors are
accepted deadlocked with three descriptors taken. Each slot now keeps its own refused start (``refuse_pending``,
``refuse_tag``, ``refuse_released``). The start still waits for both sets' release and the original copy, and it
waits for a cycle with ``desc_ready`` low, which it forces, because a take loads the same start registers. An
assertion holds that the two slots never start together.

The core side of the configuration transfer (``mmvd_cfg_sync``) raised ``want`` during the core reset, so the ring
side started a transfer of its holding register within a few ``ring_clk`` edges of the release. An update or a
ring reset during the 64-cycle wait then missed the first CU, and the readies rose 68 clk cycles after the
release. ``want`` now rises once the wait has ended and no copy has landed.

The bench's new checks (runs/transfer_sweeps.rst for the reset and transfer ones) failed on the RTL before the
mends and pass after them, on A0, B0 and C0:

::

    ring run, case refused (CU 1 behind a refused CU 0, configuration 1 updated under a held-back fill):
      CU 1 gave 0x00000000035f09a4, its result under configuration 1, expected 0x00000000012709a4 under
      configuration 0
    ring run, phase 2 (fill and rows of CU k after descriptor k + 3):
      no beat or result moved for 10000 clk cycles: CU 0 awaited, 3 descriptors, 0 fill beats and 0 original
      rows taken, desc_valid 1 desc_ready 0
    reset_core (A0): a ready rose ... 57.4 ns (68.2 clk cycles) after rst_n rose with the ring side idle, earlier
      than 64 clk cycles and one ring_clk period (63.9 ns) allow

Phase 4 of the refused case places the take of a valid descriptor on each cycle from two before to one after a
refused CU's start. A copy of the mended RTL without the ``desc_ready`` term in the refused start fails it ("tag
expected 0x45 seen 0x43"); phases 1 to 3 alone had let that copy pass.

Layout
------

The mended netlist moved 554 of A0's 785 signal pins under the pin placer. A0 now copies release 1.3's pins from
flow/a0_pins.def (scripts/pins_def.py wrote it from that release's floorplan), and B0 and C0 take A0's, so no
port of any revision moved. A0's flow is otherwise release 1.3's. B0's two ECO scripts ran unchanged on the new
A0 and added 70 and 38 cells, none moved or resized, both proved against their patched RTL.

C0 needed two changes, found in trials T10 to T16 of runs/c0_closure.rst. Its netlist came out 107.6 um2 larger
on the mended RTL, most of it in lanes whose RTL did not change, and its placement held 46.52% of the L, over the
band of 45.5 to 46.5%. Synthesis at the higher effort (C0_SYNTH_HIGH_EFFORT) gives 26,927.0 um2 and 46.17%. The
tree step that takes single-fanout buffers out above late port branches closed C0 on A0's moved pins (-13.9 to
+10.0 ps) but, with release 1.3's pins and the smaller netlist, put 12 bank write registers 40.9 ps before the
mean at SS, so it stays out of the flow.

Flow figures after the ECO stage (the flow's own extraction):

::

    A0  setup +9.1 ps (slow), hold +5.1 ps (fast), port registers 30.0 / 34.1 ps from the mean (slow / fast)
    B0  eco2: setup +9.2 ps, hold +5.2 ps
    C0  setup +10.1 ps, hold +5.4 ps, port registers 9.2 / 16.6 ps, 46.17% at placement

The final DEFs of a clean clone of 951602c (``make views b0-views c0-views``, 8 flow threads, 13 min 31 s) equal
those of the project checkout byte for byte.

The sign-off runs
-----------------

On a clean clone of 951602c with an empty HOME, after the flows above, ``make signoff-a0`` and ``make signoff-c0``
ran side by side (8 flow threads, 6 sign-off jobs each, ``SIGNOFF_ARGS=--record``). A0's ended in SIGNOFF PASS
after 1 h 19 min. C0's own checks passed, but its sign-off process was killed by the machine for lack of memory
after its power check (3,257 s into the run), at 14.8 GB, with A0's run beside it at up to 16.6 GB. C0's sign-off command and
its hold-repair count were then run again alone on the same clone (``signoff run signoff/mmvd_c0.toml -j 8
--record`` and ``make c0-hold-classes``), and B0's ``make signoff-b0`` after them:

::

    A0: SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    B0: SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    C0: SIGNOFF PASS mmvd_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Own checks, all passing:

::

    A0  check_floorplan 0 failed (46.07% of the L at placement, SLVT 6.4%); bumps equal; scan shift PASS and its
        self-test FAIL on a broken chain; four-state reset PASS; final netlist = RTL (29 s); final netlist =
        release 1.0's RTL with the two mended files (30 s)
    C0  check_floorplan 0 failed (46.17% at placement, SLVT 8.3%); bumps equal; scan shift PASS, self-test FAIL;
        four-state reset PASS at 800 ps; final netlist = C0 RTL (30 s); C0 RTL = B0 RTL (31 s); 14 lockstep runs
        pass and the self-test fails at clk cycle 256
    B0  check_floorplan 0 failed (46.07% of the L at placement, A0's; SLVT 6.4%); scan shift PASS; ECO 1 and ECO 2
        proved (36 s, 40 s); ECO counts 70 + 38 added, 0 moved, 0 resized; the count check fails at 501

Figures against release 1.3's (sign-off; release 1.3's A0 and B0 columns are release 1.2's runs, equal byte for
byte):

.. list-table::
   :header-rows: 1

   * - figure
     - A0 1.3
     - A0 1.4
     - B0 1.3
     - B0 1.4
     - C0 1.3
     - C0 1.4
   * - setup SS (ps)
     - +15.5
     - +10.3
     - +15.5
     - +10.1
     - +13.2
     - +14.7
   * - hold FF (ps)
     - +4.9
     - +4.7
     - +4.9
     - +4.7
     - +2.2
     - +3.5
   * - port skew (ps)
     - 17.3
     - 34.1
     - 17.3
     - 34.0
     - 18.2
     - 17.5
   * - clock skew (ps)
     - 46.4
     - 55.2
     - 46.3
     - 55.0
     - 39.7
     - 38.1
   * - workload power (mW)
     - 110.25
     - 109.41
     - 110.34
     - 109.52
     - 116.91
     - 118.56
   * - cell area (um2)
     - 17,051.5
     - 17,010.7
     - 17,066.2
     - 17,025.3
     - 17,215.5
     - 17,165.3
   * - synthesized cells
     - 79,381
     - 79,919
     - 79,112
     - 80,800
     - 80,750
     - 79,681
   * - hold-repair cells
     - 2,474
     - 3,062
     - 2,474
     - 3,062
     - 2,942
     - 1,955
   * - static drop VDD / VSS (%)
     - 1.17 / 1.64
     - 1.23 / 1.64
     - 1.17 / 1.64
     - 1.23 / 1.64
     - 1.68 / 1.68
     - 1.40 / 2.25
   * - workload cycles
     - 6,259
     - 6,259
     - 6,311
     - 6,311
     - 6,311
     - 6,311

A0's worst setup paths at SS are its fill inputs (fill_data[38] into the skid, +10.3 ps), and its worst hold paths
at FF the SRAM write data (+4.7 ps). C0's worst setup path moved from the fill port to a lane's pair queue
(buffer_data to pq_pred, +14.7 ps); its worst hold paths are SRAM write data (+3.5 ps). C0's workload power is
8.25% above B0 at 5.21% more clock, 4,968.1 against 4,818.5 nJ for the same work (+3.1%; release 1.3: +0.9%), which
was not analysed further; its static drop on VSS rose to 2.25%, under the 3% bound. A0's tree and hold repair came out
differently on the new netlist: its clock skew rose to 55.2 ps and its port registers lie up to 34.1 ps from the
mean, both within bounds, and it carries 3,062 hold-repair cells (2,474), still under 4,000.

Not run or not checked
----------------------

The release bars (``signoff run --release``) were not run for this release. The bench's twelve runs took 44.5 s
in A0's sign-off run, with the machine shared by C0's run; sign-off notes runs over 40 s as slow for gatesim and
mutants, and gatesim passed. The lock was compared in the project checkout (``signoff lock``), not in the clone.
