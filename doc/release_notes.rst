Release notes
=============

Release 1.0
-----------

Release 1.0 of mmvd is commit 6c8f313 (tag v1.0). It holds two revisions of the block on ASAP7 at 1.188 GHz, built by ``make signoff`` from a clean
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

Sign-off
--------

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

Known limits
------------

* The SRAMs are timed on the kit's typical views with a 10% derate, and the GDS holds empty cells for them.
* The block holds about 79,000 logic cells at three lanes, against the estimate of 50,000 in the statement of
  work.
* A0's mutant figure reaches its bar only with the probe bench (26 of 30); the design's own bench alone catches 25,
  so a release run of the sign-off command would miss the bar by one. B0's own bench catches 27 of 30.
* B0's testbench checks result cycles on one run against a record of B0's own RTL, and an age's reset value
  cannot be seen at the ports.
* B0 is specified for three and four lanes only.
