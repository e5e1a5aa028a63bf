Integration notes
=================

The array is delivered as one hard block, ``mmvd_top``, for each of the eight encoder cores. This page lists what
the core around it must provide and what it can rely on. The ports and their behaviour are in doc/interface.rst.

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

``clk`` runs at 1.188 GHz in functional mode and 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``clk``. The configuration handshake needs ``clk`` to be at least four times ``ring_clk`` in
functional mode. Both resets are asynchronous, active low, and synchronized inside on their own clocks. Their
minimum low times are 4 ``clk`` and 4 ``ring_clk`` cycles. After power-up both resets must start together, so that
the core's first configuration copy is taken from the ring's reset values.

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

Views
-----

``make views`` builds the hand-off views from the final layout into ``build/flow/views/``:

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
