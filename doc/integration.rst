Integration notes
=================

The array is delivered as one hard block, ``mmvd_top``, for each of the eight encoder cores. This page lists what
the core around it must provide and what it can rely on. The ports and their behaviour are in doc/interface.rst.

Three revisions are built. A0 is the layout built from the RTL. B0 is A0's routed layout with two functional ECOs
(reads at a bank by refusal age, and the distance-first tie-break behind ring bit 146). The two have the same
outline, pins, macros, power grid and clock tree, so a core can take either without a change of floorplan. B0
differs at the ports only in the ring's length and in the order of results in time; the rules are in the
interface's section Revision B0. C0 is B0's function laid out afresh for a clk of 1.25 GHz. Its outline, pins
and pin order are A0's, and its ports behave in every cycle as B0's, so a core takes it in the same slot. Its
macros, grid and clock tree are its own, and its timing models and power differ (section Revision C0).

Release 1.4 lays all three out again from RTL in which a refused descriptor no longer holds up the next one and the
core asks for its configuration copy after its 64-cycle wait. The pins of every revision are those of release 1.3,
copied from flow/a0_pins.def, so a core's floorplan and routing to the block need no change. The views of release
1.3 must be replaced by those of release 1.4, since the netlists, parasitics and timing models changed.

Outline and pins
----------------

The block is an L: a W x H rectangle with W = 1.2 H, less its north-east quarter, which is left to the core's
motion-search window buffer. The notch holds no rows, pins, wires or grid of ours. Pins sit on the edges that
face their neighbours:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, upper half
     - ``fill_*``, toward the fetch unit
   * - west, lower half
     - ``desc_*``, toward the merge unit
   * - south, east half
     - ``org_*`` and ``res_*``, toward mode decision
   * - south, near 0.42 W
     - ``clk``, ``rst_n``
   * - north
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``

Signal pins and wires use M1 to M7. The block's grid reaches M9, and the core's routing over the block must stay
above M7 or be agreed.

Clocks and resets
-----------------

``clk`` runs at 1.188 GHz in functional mode (1.25 GHz in C0) and 100 MHz in scan shift. ``ring_clk`` is
asynchronous to ``clk`` and must run at 100 MHz whenever ``clk`` runs in functional mode; it may not stop or run
slower, because the power-up rule needs four ``ring_clk`` cycles within the core's 64-cycle wait. The configuration
handshake needs ``clk`` to be at least four times ``ring_clk`` in functional mode. Both resets are asynchronous,
active low, and synchronized inside on their own clocks. Their minimum low times are 4 ``clk`` and 4 ``ring_clk``
cycles. After power-up both resets must start together, so that the core's first configuration copy is taken from
the ring's reset values.

Port timing
-----------

Inputs are registered at the pin and outputs leave from registers beside their pins, except ``res_ready``, which
drives the hold of the result register. The budgets in functional mode, counted from the mean clock arrival at the
block's registers, are:

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - descriptor
     - 340 ps
     - 380 ps
   * - reference fill
     - 460 ps
     - 380 ps
   * - original rows, result
     - 380 ps
     - 380 ps
   * - register ring (on ``ring_clk``)
     - 4 ns
     - 4 ns
   * - every port in scan shift
     - 4 ns
     - 4 ns

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

Power
-----

The block takes its supply from the chip's bump array: a VDD and a VSS bump every 50 um on each rail, the rails
offset by 25 um, each bump reaching the block's M9 straps under a 16 um pad. The block's static drop budget is 3%
of the supply on each rail, and the chip's own drop above the M9 straps comes on top of it.

The block's M9 straps run north-south, VSS on multiples of 12.5 um from the block's origin and VDD halfway
between. Sign-off fed the grid at VSS bumps on (25, 25) um and VDD bumps on (50, 50) um from the origin, each
repeated every 50 um, and at those alone. The block must be placed so that the chip's bumps fall on that grid. A
shift by a multiple of 12.5 um in x keeps every pad over straps of its own rail, but its drop has not been
analysed.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk`` and chain 15 on
``ring_clk``. ``scan_en`` high shifts every scan flip-flop and opens every clock gate. In functional mode
``scan_en`` must be held low.

Register ring
-------------

The ring is 146 bits in A0 and 147 in B0 and C0. B0's new bit 146, ``tie_distance_first``, sits at the ``ring_sdi`` end
of the chain, so every A0 field keeps its place and a ring write for B0 shifts one more bit first. Its reset value
is 0, which gives A0's tie-break. Software that writes 146 bits into B0 leaves every field one place off, so the
ring length must follow the revision.

Views
-----

``make views`` builds A0's hand-off views from its final layout into ``build/flow/views/``, ``make b0-views``
builds B0's from ECO 2's database into ``build/flow/b0/views/``, and ``make c0-views`` C0's into
``build/flow/c0/flow/views/``. All three have the same files:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``mmvd_top.gds``
   * - abstract
     - ``mmvd_top.lef``
   * - netlist
     - ``mmvd_top.v``
   * - timing models
     - ``mmvd_top_slow.lib``, ``mmvd_top_typical.lib``, ``mmvd_top_fast.lib`` (SS, TT and FF)
   * - parasitics
     - ``mmvd_top_slow.spef``, ``mmvd_top_typical.spef``, ``mmvd_top_fast.spef``
   * - constraints
     - ``mmvd_top_func.sdc``, ``mmvd_top_shift.sdc``

Each timing model is written in a session that loads its corner alone, from the functional constraints without
their driving cells, so that no arc carries the input driver's delay. The kit has one set of extraction rules, so
the three SPEF files hold the same parasitics. The SRAMs are empty cells in the GDS, because the kit ships no layout
for them, and the chip's GDS must bring their layouts. The netlist leaves out filler cells.

SRAM timing
-----------

The kit's SRAM views are typical only (clock to output 218 ps, setup and hold 50 ps), and they are used unchanged
at SS and FF. The constraints give the macros a derate of 10% each way, twice that of the standard cells, in place
of the slow and fast views. Every slack that involves an SRAM pin (the registered read data about 240 ps after the
edge, and the address, data and enable inputs) is therefore measured on a typical model with a margin, not on a
characterised corner. When the memory compiler's corner views are available, the block must be timed again with
them before tape-out.

Revision C0
-----------

C0 differs from B0 for the chip in its clock and its timing models alone. ``clk`` runs at 800 ps in functional
mode, and the port delays above keep their absolute values, so each port path has 41.7 ps less inside the block
than in A0 and B0. A crossing or an asynchronous input is bounded by 800 ps, one core period. The ring, the scan
chains (same count and clocks, other lengths and order), the reset rules and the configuration handshake are
B0's; at 1.25 GHz ``clk`` is 12.5 times ``ring_clk``. C0's Liberty models come from its own layout and replace
B0's, and its SPEF and netlist are its own. The macros sit where A0's do, and the power grid follows A0's
pattern, so the bump placement under Power applies unchanged. The macros' own power is 2.64 mW a 256x64 bank and
1.58 mW a 128x64 one at 1.25 GHz.

What is not signed off
----------------------

A0 and B0 pass the sign-off command's whole run and its release bars (release 1.2), and C0 its whole run (release
1.3); the README gives each revision's summary lines. The points below lie outside that sign-off and concern integration:

* the SRAMs' layouts, timing at SS and FF, and power, for the reasons above;
* the drop with the block shifted on the bump grid (only the placement described under Power was analysed);
* timing in the chip's context: each model is checked against the block's own sign-off, and the chip must close
  its paths to the block with the budgets above.
