Release 1.1: the whole sign-off of both revisions
=================================================

Release 1.1 is release 1.0's design with the RTL recoded for the sign-off's RTL check (runs/rtl_check.rst), ECO 1
mended for the rebuilt layout, and A0's testbench given the result-cycle check and the case 'horizontal'
(runs/mutants.rst). This record covers the whole runs on a clean clone of 8ba5884.

The record run
--------------

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=5 THREADS=8`` in a clean clone of 8ba5884, with an
empty HOME, built A0 from synthesis to GDS and its views, both ECOs and B0's views, ran each revision's own
checks and then both sign-off runs side by side. It took 1 h 39 min. A0's run ended:

::

    SIGNOFF PASS mmvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

B0's run did not end. About 70 minutes in, after the gatesim checks had passed, the machine's out-of-memory
killer stopped it:

::

    Out of memory: Killed process 12531 (python3) total-vm:18460516kB, anon-rss:14612752kB
    B0 sign-off failed: signoff

Two sign-off runs side by side reached the machine's 47 GB. Running both halves at once was our choice, to save
time; the Makefile runs them one after the other. B0's half was run again alone on the same clone
(``make signoff-b0 SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=5``), with a 16 GB swap file added to the machine
for the release run of A0 that went beside it. It took 1 h 28 min and ended:

::

    SIGNOFF PASS mmvd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both runs wrote their rows of runs/signoff.csv, A0's in the first invocation and B0's in the second.

Every own check passed in the record run: A0's floorplan check, the bump sources, the scan shift and its
self-test, the four-state reset, the final equivalence (26 s) and the proof against release 1.0's RTL (28 s);
B0's floorplan check, scan shift, both ECO proofs and the ECO count with its self-test.

A0 before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (9fabd36)
     - release 1.1 (8ba5884)
   * - setup, func, SS / TT / FF
     - +20.6 / +136.8 / +192.7 ps
     - +11.5 / +131.7 / +191.8 ps
   * - hold, both modes, SS / TT / FF
     - +25.1 / +15.3 / +9.6 ps
     - +21.6 / +15.4 / +5.7 ps
   * - shift setup at SS
     - +467.7 ps
     - +440.9 ps
   * - clk arrival at SS, mean
     - 282.4 ps
     - 314.0 ps
   * - port skew at FF (at most 42.1)
     - 20.2 ps
     - 26.9 ps
   * - clock-pin slew at TT (at most 60)
     - 38.8 ps
     - 36.7 ps
   * - cell area, placed cells
     - 17,571 um2, 96,625
     - 17,535 um2, 96,942
   * - SLVT share (check_floorplan)
     - 14.7%
     - 5.7%
   * - hold buffers (final DEF)
     - 8,276
     - 7,895
   * - utilization at placement / routed (check_floorplan)
     - 46.20% / 47.91%
     - 46.04% / 47.86%
   * - wire length
     - 895,978 um
     - 893,645 um
   * - power on the workload
     - 111.0 mW
     - 110.4 mW
   * - IR drop, VDD / VSS
     - 1.20% / 1.79%
     - 1.16% / 1.68%
   * - mutants, all (by the design's own bench)
     - 26 of 30 (25)
     - 29 of 30 (28)
   * - lines, branches
     - 99.5%, 98.9%
     - 99.7%, 99.2%
   * - rtl check
     - open (pending)
     - pass, 6 of 6 items

B0 moved with A0, and its ECOs add two cells:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (e169014)
     - release 1.1 (8ba5884)
   * - setup, func, SS / TT / FF
     - +21.2 / +135.2 / +193.1 ps
     - +11.5 / +130.8 / +192.3 ps
   * - hold, both modes, SS / TT / FF
     - +25.1 / +15.3 / +9.6 ps
     - +21.6 / +15.4 / +5.7 ps
   * - cells added / moved / resized, nets routed again
     - 108 / 0 / 0, 208
     - 110 / 0 / 0, 199
   * - frozen check
     - 0 changes
     - 0 changes
   * - power, IR drop VDD / VSS
     - 111.1 mW, 1.20% / 1.79%
     - 110.5 mW, 1.16% / 1.68%
   * - mutants, all (by the design's own bench)
     - 28 of 30 (27)
     - 29 of 30 (28)
   * - rtl check
     - open (pending)
     - pass, 6 of 6 items

The synthesized netlist is the same up to register names, so the differences come from placement onwards. Setup at
SS lost 9 ps and hold at FF 4 ps, and the clock tree's insertion rose by 32 ps; all stay positive.

Release runs
------------

The command refuses ``--record`` and ``--release`` in one run ("CI and releases compare figures with the record;
write it in a run of your own"), so the release bars ran after the record, on the same clone and build, each with
its own output folder. ``signoff run signoff/mmvd.toml --release -j 5 --out build/release/mmvd`` took 1 h 26 min,
beside B0's record run:

::

    SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts. It caught 29 of 30 in the draw of all modules and 18 of 20 in
control logic. The command set aside mutant 4 (a clock gate's test enable, caught before only by the probe bench)
by its rule for scan mode and drew another. The record check compared 18 figures with runs/signoff.csv and passed.

``signoff run signoff/mmvd_b0.toml --release -j 6 --out build/release/mmvd_b0`` took 1 h 18 min, with the CI dry
run beside it for its first 13 minutes:

::

    SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

B0's own bench caught 29 of 30 and 18 of 20, with mutants 4 and 22 set aside by the same rule.

Not done
--------

The single ``make signoff`` invocation did not give B0's verdict; B0's comes from a second invocation on the same
clone. The rise in insertion delay was not looked into here; runs/release_1_2.rst gives its cause.

Afterwards, the review of release 1.1 ran one plain ``make signoff`` on a clean clone of 2c7a3c8 (the design and
scripts of 8ba5884) with an empty HOME, at 8 flow threads and 4 sign-off jobs, both revisions in one invocation. It
took 3 h 41 min at most 19.3 GB and ended "SIGNOFF PASS mmvd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults" and "SIGNOFF PASS mmvd_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults", exit 0, with every own check passing and the figures above. Release 1.1's sign-off thus holds in a
single invocation.
