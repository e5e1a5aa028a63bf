The sign-off's RTL check, release 1.1
======================================

Release 1.0 left the sign-off command's RTL check open on both revisions, with a pending row that blamed the
command's readers. The cause was in the RTL. This record covers the attempts that made the check pass, the proof
that the hardware did not change, and the rebuilt layouts. Runs are on commit 7853ce4 and the commits after it,
f32c29f (the RTL) and 15cef7c (ECO 1).

Cause
-----

The check's first reader (its read_slang script: ``proc -norom``, ``flatten``, ``memory_collect``,
``memory_map``) took 21 unpacked arrays for memories and left them unmapped. Its log gives the reason for each:

::

    Not mapping memory \g_lane[0].u_lane.buffer_tag in module \mmvd_top (write clock 1 is incompatible with other clocks).
    ...
    Not mapping memory \u_satd.g_ctx[2].rows in module \mmvd_top (write clock 1 is incompatible with other clocks).

They are six stores of each lane (``job_entry``, ``buffer_data``, ``buffer_tag``, ``pq_pred``, ``pq_group``,
``row_buffer_n``) and the rows of each SATD context. Every entry or row has a clock gate of its own, so the reader
saw one memory with write ports on several clocks. There is no reset loop and no init port behind it, as the
pending row had said. The check then failed on the leftover cells:

::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys
    exited with 1: rtl/mmvd_ring.sv:9: ERROR: syntax error, unexpected TOK_IMPORT

The second reader's stop at the package import does not matter once the first one reads the RTL, since the
check takes whichever reader runs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the 21 stores as packed arrays (``job_t [1:0] job_entry``, ``logic [CREDITS-1:0][63:0] buffer_data``, ...)
     - reader maps every memory; ``--only rtl`` 5 of 6 items in 546 s, "828 of 28206 registers' next states
       differ from the RTL", 192 registers only in the final netlist
   * - 2
     - the filters' carry-save registers packed as well
     - not kept: synthesis built other logic (79,401 cells became 78,112, and its estimate went from met by 3 ps
       to missed by 14 ps)
   * - 3
     - the carry-save registers left unpacked, counted from bit 0 (``logic [SUM_BITS-LOW_BITS-1:0] sum_q [4]``)
     - ``--only rtl`` PASS, 6 of 6 items in 224 s (A0) and 208 s (B0)

The registers that differed in attempt 1 were ``sum_q`` and ``carry_q`` of every horizontal and vertical filter,
declared ``[SUM_BITS-1:LOW_BITS]`` (16:2 and 21:6). The reader maps such an array as a memory and numbers each
word's bits from 0, while synthesis keeps the declared numbers, so the check paired each bit with the one two or
six places above it and found the top bits unpaired. The results behind them (``result_n``) followed as
unmatched. The 55 points left undecided in that run (the cost multiplier's ``c2_low`` and ``c2_high`` and a few
fields of the job queues) rest on the check's random runs, which pass.

Attempt 2 shows that packing is not neutral everywhere. Attempt 3 renames bits only. B0's patched RTL (its age
registers and ring bit 146) read the same way, with no memory left unmapped.

Neutrality
----------

The registers of the packed arrays are named by the bit of the whole vector (``buffer_data[67]`` for
``buffer_data[1][3]``), and the carry-save bits count from 0. scripts/register_names.py renames them back. The
synthesized netlist of f32c29f, renamed back, equals that of release 1.0 byte for byte (``cmp`` of the two
synth.v files). ``make equiv-release-1.0`` takes release 1.0's RTL from git, synthesizes it for the equivalence
checker's hints, renames the final netlist's registers back and proves the two equal in functional mode:

::

    equiv: PASS, netlist equal to the RTL in functional mode (28 s)

Without the renaming, the checker found no pairing between the old RTL and the new netlist within 900 s
(INCONCLUSIVE, 6,904 registers without a partner), so the proof goes through the renamed netlist.

Layout
------

The renamed registers alone moved the placement (the netlist is otherwise the same), so A0 was built again
from synthesis and its layout differs from release 1.0's. The flow's figures at the end of its ECO stage, with its own extraction:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - release 1.0
     - f32c29f
   * - setup WNS at SS
     - +2.4 ps
     - +10.7 ps
   * - hold WNS at FF / SS
     - +10.2 / +25.6 ps
     - +8.7 / +21.0 ps
   * - clk insertion at SS, mean (min to max)
     - 281.0 ps (269.7 to 304.8)
     - 310.7 ps (301.3 to 352.0)
   * - port registers, farthest from the mean at FF
     - 19.5 ps
     - 24.6 ps
   * - grant loop
     - +238.5 ps
     - +204.0 ps

On the new layout ECO 1 stopped at its chain check:

::

    Error: eco_b0_grant.tcl, 103 eco: g_lane\[2\].u_lane.data_write\[2\]$_DFFE_PP_ shifts an inverted value

Lane 0's read request (the QN of ``rd_valid``) drives a logic inverter whose output also feeds, through a repair
inverter, the scan input of ``data_write[2]``. ECO 1 moves every logic load of the request to the withdrawn
request, and it took that inverter with it. The ECO library now leaves a buffer or inverter that leads to a scan
input on the register and moves its logic loads instead, in their polarity, through one new inverter where needed
(15cef7c). ECO 1 then added 72 cells (70 before, and two such inverters) and ECO 2 38, with none moved or resized.
Both ECOs prove equal to their patched RTL (29 s each), B0's scan chains shift, and the grant loop has +52.2 ps at
SS (release 1.0: +38.5 ps), all by the flow.

The sign-off figures of the rebuilt layouts are in the README, from the whole run of release 1.1.

Not done
--------

The cause of the 30 ps rise in insertion delay was not looked into. The second reader (read_verilog) still stops at the package import, which does not matter to the check
while the first reader runs.
