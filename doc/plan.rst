mmvd: specification
===================

mmvd is the merge-with-motion-vector-difference (MMVD) refinement array of a VVC encoder core. For each
B-frame coding unit (CU) of 8x8 to 16x16 luma samples it takes two merge candidates, evaluates 32 offsets around
each (four directions by eight distances), and returns the offset of lowest cost. Eight encoder cores of the
transcoding chip carry one array each. The array is one flat block on ASAP7, clocked at 1.188 GHz (twice the
594 MHz pixel clock of 4Kp60), with about 50,000 standard cells and 20 SRAM macros.

This page is the specification: the function, the memories and their layouts, the schedule, the units, the
clocks and resets, and the floorplan. What the ports and registers show is in doc/interface.rst, and the
reference model in model/ follows both to the bit.

Function
--------

Offsets
~~~~~~~

An offset is a direction ``dir`` and a distance ``dist``, each giving an offset ``o`` in quarter samples:

.. list-table::
   :header-rows: 1

   * - ``dir``
     - 0
     - 1
     - 2
     - 3
   * - offset
     - (+d, 0)
     - (-d, 0)
     - (0, +d)
     - (0, -d)

with d = 1 << ``dist`` quarter samples, so distances 0 to 7 are 1/4, 1/2, 1, 2, 4, 8, 16 and 32 samples. The
offset's index is ``base`` x 32 + ``dist`` x 4 + ``dir``, where ``base`` is the candidate (0 or 1).

The offset applies to the candidate's lists as follows. A uni-predicted candidate adds ``o`` to its one list. A
bi-predicted candidate adds ``o`` to list 0, and to list 1 it adds ``-o`` (mirrored) or, when ``scaled`` is set,
each component scaled by the descriptor's ratio as VVC scales a motion vector difference::

    s  = o0 * ratio
    o1 = (s + 128 - (s >= 0)) >>> 8

where ``>>>`` is an arithmetic shift. This rounds to the nearest quarter sample with halves toward zero. For
example the ratio -85 (about -1/3) turns o0 = 4 (one sample) into o1 = -1, and o0 = -128 into 42.

Phase and integer offset
~~~~~~~~~~~~~~~~~~~~~~~~

For each list and axis, with ``p`` the list's motion-vector phase (mv & 3) and ``o`` the offset on that axis,
the block is predicted at phase (p + o) & 3 from the integer position i = (p + o) >>> 2 relative to the motion
vector's integer position. i lies in -32 to 32. The offset is whole on a list when o is a multiple of 4: the
phase is then the base phase p, and i = o / 4.

Interpolation
~~~~~~~~~~~~~

The prediction of a block of W x H samples at phase (px, py) and integer position (ix, iy) is separable. With
``ref(x, y)`` the window sample at column x + 35 and row y + 35 (doc/interface.rst, Reference fill) and the
taps

.. list-table::
   :header-rows: 1

   * - phase
     - taps c[0..7]
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1

the horizontal pass gives, for rows y = iy - 3 to iy + H + 3 and columns x = ix to ix + W - 1,

    h(x, y) = (sum over k of c_px[k] * ref(x - 3 + k, y)) >>> 2

and the vertical pass gives, for rows y = iy to iy + H - 1,

    v(x, y) = (sum over k of c_py[k] * h(x, y - 3 + k)) >>> 6

h lies in -6,138 to 22,506 and fits 16 bits signed. v lies in -16,880 to 33,247, so, as in VVC practice, it is
kept as v - 8192 (-25,072 to 25,055) in 16 bits wherever it is stored or passed on: in the filtered banks, the
copy row and the pair rows. At phase (0, 0), v = 16 x ref.
This is the VVC luma interpolation for 10-bit samples at quarter positions, at its 14-bit intermediate precision.
The filter always runs both passes, so a block whose phase is (0, 0) is the same whatever path computed it.

Averaging
~~~~~~~~~

A bi-predicted offset gives pred = clip((v0 + v1 + 16) >>> 5) and a uni-predicted one pred = clip((v + 8) >>> 4),
where clip limits to 0 to 1023.

SATD
~~~~

The residual is r = pred - org, the original block's sample. For each 8x8 block of the CU (four in a 16x16,
two in 16x8 and 8x16, one in 8x8), C = H8 R H8 with H8 the 8-point Hadamard matrix (entries +1 and -1,
unnormalized), and the block's value is (sum of abs(C) + 2) >> 2. The SATD of an offset is the sum over its blocks,
at most 22 bits.

Cost and selection
~~~~~~~~~~~~~~~~~~

    cost = satd + (lambda_enable ? (lambda * rate[base * 8 + dist] + 128) >> 8 : 0)

with lambda, rate and lambda_enable from the register ring (doc/interface.rst, Register ring). cost is at most
23 bits and is returned in 24. The winner is the offset of lowest cost among those of base 0 and, when
``base1_enable`` is set, those of base 1. Equal costs go to the smaller index, which is the order base, then
distance, then direction (in revision B0 with ``tie_distance_first`` set: distance, base, direction). The result is therefore a function of the samples and the configuration alone,
independent of lane order, bank conflicts and stalls, and the model predicts it exactly.

A refused descriptor (doc/interface.rst, Descriptor) gives index 0, cost 0xFFFFFF and the error bit.

Memories
--------

Eighteen 256x64 banks (``fakeram_256x64``) and two 128x64 banks (``fakeram7_128x64``) are single-port, one
access a cycle, with read data one cycle after the access. We give both our own simulation models, in which a
write replaces the word: the kit's 256x64 model ORs a write into the old word, and the 128x64 ships none.

.. list-table::
   :header-rows: 1

   * - banks
     - number
     - content
     - words used of each bank
   * - 0 to 5
     - reference set 0
     - one candidate's list 0 window in banks 0 to 2, list 1 in 3 to 5
     - 243 of 256
   * - 6 to 11
     - reference set 1
     - as set 0
     - 243 of 256
   * - 12 to 17
     - filtered
     - base-phase samples of the current candidate, list 0 in 12 to 14, list 1 in 15 to 17
     - 240 of 256
   * - original 0, 1
     - 128x64
     - one CU's original rows each, ping-pong
     - 48 of 128

Candidate k (counted from reset over both candidates of every CU) uses reference set k mod 2, and CU m uses
original bank m mod 2.

Reference layout
~~~~~~~~~~~~~~~~

Window row r, word k of list L in set s is in bank 6s + 3L + (r + k) mod 3 at address

* 2r + (k - 5) / 3 for r from 0 to 31,
* 64 + 5(r - 32) + k / 3 for r from 32 to 54,
* 179 + 2(r - 55) + (k - 5) / 3 for r from 55 to 86,

with integer division. A row's words fall on the three banks in turn, so two lanes that collide once fall out of
step.

Filtered layout
~~~~~~~~~~~~~~~

Base-phase samples are stored as v - 8192 in 16 bits, four to a word (sample i of a word in bits
16i + 15 to 16i). Filtered row f = y + 32 and word w = (x + 32) / 4 cover the cross of a 16x16 block's
base-phase output: rows f from 32 to 47 with words 0 to 19 (80 columns), and the other rows f from 0 to 79 with
words 8 to 11 (16 columns). Row f, word w of list L is in bank 12 + 3L + (f + w) mod 3 at address

* 2f + (w - 8) / 3 for f from 0 to 31,
* 64 + 7(f - 32) + w / 3 for f from 32 to 47,
* 176 + 2(f - 48) + (w - 8) / 3 for f from 48 to 79.

Original rows
~~~~~~~~~~~~~

Row y of the original block is kept as words 3y, 3y + 1 and 3y + 2 of its bank, holding samples 0 to 5, 6 to 11
and 12 to 15 at ten bits each. The SATD tree needs eight original samples every cycle, far more than one single-port bank can
give, so it keeps a register copy of the original block. The banks are the staging buffers: a CU's rows are
written there as they arrive and copied into the tree's copy once the CU before has retired. The sequencer holds a
CU's offsets until its copy has landed, so the next CU's offsets wait for the last block of the one before.

Jobs and schedule
-----------------

The sequencer turns each candidate into jobs, and each job runs on one lane (two for a pair). Base tiles always
cover the cross of a 16x16 block, so a smaller CU does the same base-phase work and uses part of it.

.. list-table::
   :header-rows: 1

   * - step
     - job
     - lanes
     - reads
     - writes
   * - 1
     - base tile of one list at (tx, ty), one of (0, 0), (+-16, 0), (+-32, 0), (0, +-16), (0, +-32); 9 a list
       used
     - 1
     - 23 window rows of 4 or 5 words
     - 16 rows of 4 filtered words
   * - 2
     - distances 0 and 1 (8 offsets), both lists filtered from the reference set, including a list 1 offset that
       is whole after scaling
     - 2 when bi-predicted (a pair), 1 when uni-predicted
     - H + 7 rows of 4 or 5 window words a lane
     - none
   * - 3
     - distances 2 to 7 (24 offsets): list 0 copied from the filtered banks, list 1 copied when whole, else
       filtered from the reference set
     - 1
     - H rows of 4 or 5 filtered words a copied list, H + 7 rows of window words a filtered list
     - none

A lane that evaluates an offset with one filtered list reads the copied list's row between its filter rows and
holds it for the average. A pair is two lanes, each filtering one list, whose rows meet in the primary lane's
two-row buffer. The SATD tree is shared, with one context (a band of eight rows) a lane.

The sequencer dispatches at most one job a cycle, to the lowest-numbered lane that can take it (a pair to the two
lowest). A lane takes its next job as soon as it has issued the last read of the one before. The sequencer keeps a
current and a next candidate and picks, in this order, the first job that may start:

1. the current candidate's step-1 tiles, once its set is filled and the previous candidate's last copy read
   has been granted;
2. the current candidate's step-2 offsets;
3. the current candidate's step-3 offsets, once all its step-1 writes have been granted;
4. the next candidate's step-2 offsets, once its set is filled and its CU slot is open.

When the current candidate has dispatched its last job, the next one becomes current. A candidate's set is
released when every job of it that reads the set has had its last read granted, which includes the step-3
filtering of a scaled list 1.

Cycle count
~~~~~~~~~~~

A base tile reads 23 rows of 4 or 5 words (the nine positions average 4.8) and writes in its own slot, about 110
cycles. A filtered 16x16 list takes about 107 cycles, a copied one about 72. Per bi-predicted 16x16 candidate
the worst case is a scaled list 1 whose 24 step-3 offsets are all fractional, as at the ratio -1/3:

.. list-table::
   :header-rows: 1

   * - work
     - lane cycles
   * - 18 base tiles
     - 1,980
   * - 8 pairs in step 2 (2 x 107)
     - 1,712
   * - 24 offsets with one list filtered and one copied (about 180)
     - 4,320
   * - a candidate
     - 8,012
   * - a CU
     - 16,024

A mirrored candidate needs about 7,300, and a ratio near 0.9 (20 fractional step-3 offsets) about 7,900.

.. list-table::
   :header-rows: 1

   * - lanes
     - ideal cycles a CU
     - target (24,000 / lanes)
     - margin for conflicts, waits and bubbles
   * - 3
     - 5,341
     - 8,000
     - 33%
   * - 4
     - 4,006
     - 6,000
     - 33%
   * - 5
     - 3,205
     - 4,800
     - 33%

The target is the interval between consecutive results in a stream of back-to-back bi-predicted 16x16 CUs, with
every source valid and the sink ready in every cycle.

The other shared resources stay below the lanes at every count: the SATD tree takes 8 cycles an 8x8 block (2,048
a CU), the fill writer one word a cycle (2,660 a CU), and the original rows 96 accesses a CU. The margin takes the
wait of step 3 on the last base tiles (about one tile a candidate), bank conflicts and the lanes' pipeline.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module(s)
     - job
   * - input stages
     - ``mmvd_desc_in``, ``mmvd_fill_in``, ``mmvd_org_in`` (each a ``mmvd_skid``)
     - two-entry skid buffers at the pins
   * - sequencer
     - ``mmvd_seq``
     - CU slots, candidates, sets, the job order and its dependences
   * - offset and address generation
     - ``mmvd_offset_gen``
     - the offsets of both lists, their phases and integer positions, for each job
   * - bank arbiter and read crossbars
     - ``mmvd_bank_arb``, ``mmvd_grant``, ``mmvd_rd_xbar``
     - conflict check, priority and registered bank addresses in one cycle; read data back to the lanes
   * - interpolation lanes
     - ``mmvd_lane`` x LANES, with ``mmvd_hfilt``, ``mmvd_vfilt`` and ``mmvd_biavg``
     - address walk, filters, copies, averaging
   * - SATD
     - ``mmvd_satd``
     - a context a lane, the original copy, the shared Hadamard tree
   * - cost and result
     - ``mmvd_cost``, ``mmvd_res_out``
     - cost, minimum with the index tie-break, results in order
   * - writers
     - ``mmvd_fill_wr``, ``mmvd_org_wr``
     - reference windows into the idle set; original rows into their bank and then into the tree's copy
   * - register ring
     - ``mmvd_ring``, ``mmvd_cfg_sync``
     - the chain and holding register on ``ring_clk``; the core's copy by a four-phase handshake
   * - wrappers
     - ``mmvd_sram_256x64``, ``mmvd_sram_128x64``, ``mmvd_clock_gate``, ``mmvd_sync``, ``mmvd_reset_sync``
     - macros with their clock gates, ICG cells with test enable, two-flop synchronizers, reset synchronizers

Lanes and the arbiter
~~~~~~~~~~~~~~~~~~~~~

Each cycle a lane presents at most one read request (bank 0 to 17 and address) and one write request (filtered
bank and address, with data) from registers. The grant logic checks every bank's requesters, applies the fixed
order (fill, then lanes' writes in lane order, then lanes' reads in lane order), loads each bank's address, enable
and write-data registers, and returns the grants, all in one cycle. A refused request stays in its register and is
presented again. The fill writer's request is registered on its way into the arbiter, with one load enable a
reference bank, because the writer sits on the west edge and set 1 south of the notch; ``set_full`` rises one cycle
later to match, so a read granted in the cycle after it still follows the last write. This loop (request register, conflict check, priority, bank address register and the lane's
choice of its next request) is the block's timing-critical path and must keep 150 ps of setup slack.

Read data reaches the lane five cycles after the grant: the SRAM reads in the next cycle, its output is registered
in the bank output register, then in a register of the set's 6:1 mux at the set's inner end (so each set sends
LANES x 64 bits and not 6 x 64 into the elbow), then in the lane's 3:1 mux register. A lane tracks its reads by
credits, so that it never has more words in flight than its input buffer holds, and every returned word carries
the tag that the lane gave its request.

A lane runs these stages, each able to stall:

* row assembly: collects the 4 or 5 window words of a filter row, or the filtered words of a copy row;
* ``mmvd_hfilt``: four outputs a cycle, two pipeline stages;
* a seven-row buffer of horizontal output (16 columns of 16 bits), and ``mmvd_vfilt``: four outputs a cycle, two
  pipeline stages;
* the copy row (16 samples of 16 bits) and, for a pair's primary, the two-row buffer fed by its secondary;
* ``mmvd_biavg``: rounding to 10 bits;
* a base tile's write queue toward the filtered banks, or the row toward the lane's SATD context.

SATD and cost
~~~~~~~~~~~~~

A context holds eight rows of 10-bit predictions for its lane, as a queue whose bottom row the tree reads.
When a band is complete the tree takes it, one 8x8 block at a time: in each of 8 cycles one row of predictions and
of the original copy gives eight residuals and their horizontal 8-point transform, shifted into a transpose
buffer; in the next 8 cycles each column gets the vertical transform, absolute values and a sum. The transpose
buffer shifts by rows and by columns in turn, so one buffer lets a block enter while the one before leaves. The
original copy is two rings of eight rows, one for each band, turned once by each read. A lane's next band enters
its context as the tree drains the last block of the one before. The last butterfly and the absolute values are
taken together, since abs(a + b) + abs(a - b) = 2 max(abs(a), abs(b)). When an offset's last block is summed the
cost unit adds the rate term and keeps the minimum of the CU's slot. The configuration of a CU is latched in its
slot when its descriptor is taken. A CU's result leaves when all 64 offsets have been counted, in CU order.
A refused CU starts in its slot only once its two reference sets have been released and its original copy has
landed, so its result cannot retire the slot before its beats are in. The sequencer keeps taking descriptors
meanwhile, and each slot remembers its own refused start.

Register ring
~~~~~~~~~~~~~

The ring side (``mmvd_ring``) holds the 146-bit chain (147 in revision B0), the holding register and the side of the transfer that
runs on ``ring_clk``. Its states are: after reset, wait until the core's acknowledge is low, then load the holding
register from the chain; idle; a transfer with the request high until the acknowledge is seen; and the end of the
transfer until the acknowledge is low again. An update while not idle sets a pending flag, which is served on the
return to idle. The core side (``mmvd_cfg_sync``) synchronizes the request, copies the holding register into the
active configuration and raises its acknowledge in the same edge, and lowers it when the request is gone. After a
core reset it waits 64 cycles and then raises a want signal until its first copy lands. Want makes the ring side
start a transfer without reloading the holding register, so an update or a ring reset that reaches the ring side
during the wait is in the copy, except an update made while an earlier update's transfer is outstanding, which
lands after the copy. The copy is a qualified crossing: the holding register is stable while the request is high.

Clocks, resets and test
-----------------------

``clk`` has one tree from its south pin. The SRAM clock pins, each behind its own clock gate enabled by the
bank's access, are taken off the macro tree and hung on the register tree after the tree is built. Port registers
are kept in balanced leaves, because sign-off holds their arrival within 5% of the period of the mean. Clock gates
(``mmvd_clock_gate``) sit on each lane, each SATD context, each SRAM and the bank output registers, with the test
enable on ``scan_en``. The ring domain is small and has its own tree.

Each reset goes through ``mmvd_reset_sync``, three plain flip-flops on its clock, for assertion and release.
The ready registers and ``res_valid`` are cleared from the second stage and all other logic from the third, so
every port stops taking beats one edge before the logic behind it is cleared. No ASAP7 scan flip-flop has an
asynchronous reset, so every register is reset synchronously. The crossings are the reset inputs, the
handshake's request and acknowledge (two-flop ``mmvd_sync``), and the holding register, qualified by the request.

Scan flip-flops (SDFH) are swapped in after the floorplan and stitched by location after a first global
placement into 16 chains: 0 to 14 on ``clk``, 15 on ``ring_clk``. No chain ends on a synchronizer's first stage.

Timing budgets
--------------

At SS, 0.63 V and 100 C the period is 841.7 ps, with 25 ps of setup uncertainty and 5% derate on cells and nets
(10% on the macros, whose views are typical only: clock to output 218 ps, setup and hold 50 ps). An SRAM output
is registered before any crossbar logic, about 240 ps after the edge. The grant loop sits in one compact region
with wires under 40 um and must close revision A0 with 150 ps of setup slack, which the B0 change of priority
will use. No repair aims past zero slack by itself, so during each repair of the flow the paths from the loop's
request registers get a maximum delay of the period less 150 ps, which is taken off again afterwards
(flow/grant_loop.tcl). The constraints handed off and signed off carry no such bound. The registered bank addresses then have a whole cycle to reach the banks. Inputs are registered at the
pin, so a fill input has about 355 ps from pin to register, a descriptor 475 ps and an original row 435 ps.
Outputs leave from registers beside their pins. ``res_ready`` drives the hold of the result register directly,
with about 437 ps for its logic. An 8-tap filter is two pipeline stages.

Size
----

The sizing parameter ``LANES`` in ``mmvd_pkg`` takes 3 to 5, and is set to come nearest 50,000 cells among
the counts whose cycle budget holds. After the lanes and the SATD unit were reworked for area, synthesis at the
slow corner gave 77,940 cells at 3 lanes, 100,377 at 4 and 114,545 at 5, and the workload held its budget at every
count (18,777 lane cycles at 3 lanes), so ``LANES`` is 3. A lane is about 14,200 cells and 4,200 flip-flops, most of
them the seven-row buffer, the two row buffers and the input buffer that the schedule needs; the SATD unit with
three contexts is about 14,100 cells.

Floorplan
---------

The die is an L: a W x H rectangle (W = 1.2 H) less its north-east quarter, where the motion-search window
buffer of the core sits. Utilization is (standard cells + macros) / (area of the L), 46%, which leaves tracks
for the crossbars. The outline is sized from the synthesized area plus the scan cells' extra area and 6% for taps
and repair. At 3 lanes that is 16,500 um2 of placed standard cells and 13,363 um2 of macros in an L of 64,999
um2, so W x H is 322.3 x 268.9 um and the notch 161.1 x 134.5 um. The 18 256x64 banks wrap around the notch: west of it a 4 x 3 array (set 0 in the upper rows,
the filtered banks in the lower), pin edges facing west onto channels; south of it set 1 as a row of six banks
in back-to-back pairs whose pin channels open south. Lanes, arbiter and crossbars sit in the elbow south-west of
the inner corner, with the lanes spread along the south band; each set's first read mux and register sit at the
set's inner end. Fill input and writer are on the west edge (upper half), descriptor input, sequencer and offset
generation on the west edge (lower half), bi-average, SATD, cost, result and the two 128x64 banks in the south band
east of the elbow, and ring and scan logic under the north pins. Buses cross the banks on M5 to M7. Macros stand
upright (R0 or MY) with their pins on M4, and halos leave room for about five hold buffers an SRAM input.

Power
-----

Rails on M1 and M2, straps on M5 and M6 over the whole L and over the macros, and a mesh on M7, M8 and M9
(signals stop at M7). Each bank counts its Liberty energy (1.345 pJ a clock edge, hence the clock gate on every
SRAM) plus the specification's 2.5 mW a 256x64 and 1.5 mW a 128x64 bank. The block is fed from the chip's bump
array, a VDD and a VSS bump every 50 um on each rail (offset by 25 um), each modelled as the M9 strap points under a
16 um pad. The static drop limit is 3% a rail (21 mV at 0.7 V).

M8 (east-west) and M9 (north-south) alternate VSS and VDD straps of 1.6 um every 6.25 um, VSS on multiples of
12.5 um in the block's coordinates and VDD halfway between. The bumps sit at (25, 25) um for VSS and (50, 50) um
for VDD, repeated every 50 um in x and y, so each VDD pad covers two VDD straps and each VSS pad one VSS strap.
Those whose pad lies wholly inside the L feed the block: 21 VDD and 24 VSS bumps, each as three points 6 um apart
along each strap under it. scripts/bump_sources.py writes these points from the final DEF into the sign-off
configuration (signoff/mmvd.bumps.toml). M9 has 0.4 ohm a square, so the straps are dense: with one M9 strap a
rail every 50 um the first whole sign-off read 5.9% of drop on VDD (runs/first_pass.rst).

Revision B0
-----------

B0 makes two late changes on A0's routed database as engineering change orders (ECOs): reads at a bank are
ordered by refusal age instead of lane order, and a new ring bit selects a tie-break by distance. The rules are
in the interface (Revision B0). A0's RTL and scripts stay as they are, and B0's RTL is A0's with two patches in
eco/, which make applies to a copy.

Grant order
~~~~~~~~~~~

The ages sit in the arbiter beside the loop's request registers, two flip-flops a lane: six at ``LANES`` = 3, and
eight at the four lanes that the statement of work's count of eight assumes.
We do not reorder the arbiter. Instead each lane's read request is withdrawn from A0's grant logic when a read of
another lane on the same bank comes before it by age, so exactly one read of each bank is left, and A0's conflict
check and its bank-side select of the first request take that read unchanged. A withdrawn read is refused like any
other. For each pair of lanes this costs one 5-bit bank compare and a compare of the two ages, and for each lane
an AND-OR and the age's update from its request and grant, about 80 gates at three lanes.

The withdrawal adds the bank compare and one AND-OR in front of the loop's grant, about 60 to 80 ps at SS, which
the 150 ps that A0 keeps on the loop was reserved for. The ages themselves come from registers and meet the bank
compare in parallel.

Tie-break
~~~~~~~~~

With ``tie_distance_first`` set, the cost unit compares (cost, key) pairs, where the key is the offset index
reordered as distance, base, direction (bits 4:2, 5 and 1:0 of the index). The key is formed where the index
enters the fourth stage's register, from the bit of the offset's slot, so the compare and the slot's held winner
work on keys without change. On the way to the result the slot's held key is turned back into the index with the
slot's own bit. With the bit clear the key is the index. The change takes four 2:1 selects into the index
register, one select of the slot's bit, and eight selects back to the index (two slots of four bits), plus five
flip-flops: the chain bit, its holding register bit, the core's active copy and one bit in each CU slot.

ECO rules
~~~~~~~~~

Each ECO is a script on the routed database (flow/eco_b0_grant.tcl, then flow/eco_b0_tie.tcl on the first one's
result). New cells are placed in free sites beside the logic they join and new flip-flops join a nearby leaf
of the existing clock tree that is fed from the same clock gate or port as the register they stand beside, and an
existing scan chain: the ages, the core's copy of the new bit and its two slot
bits a chain on ``clk``, and the chain bit and its holding register bit chain 15 on ``ring_clk``. Each
ECO moves or resizes at most 500 existing instances, reroutes only the nets it touches and leaves the macros, pins,
power grid and clock tree as routed. Each is proved equivalent to its patched RTL.

Verification of B0
~~~~~~~~~~~~~~~~~~

B0's model and testbench changes are the third patch in eco/. The testbench checks every grant against the
age order and asserts the bound of ``LANES`` - 1 refusals in a row, shifts the 147-bit ring in and reads it
back, and runs the case 'tie' (equal costs at different distances and between the bases) with the bit set and
clear against the model. Two directed cases stress the read order, in A0's testbench as well: 'vertical' (long
vertical offsets, where three lanes read one set's banks together) and 'horizontal' (long rightward offsets whose
list 1 spans start at words 7 to 10). The read order shows at the ports only in the cycles at which results leave,
so the stall-free workload run of each revision also compares each result's cycle with
tests/cases/workload/cycles.txt, and the patch replaces A0's figures there with B0's. The file is a record of each
revision's own RTL, not a figure derived from this plan, because no evaluated CU is free of bank meetings
(Interface of mmvd, Requests that meet). It catches a change of the grant order, and any intended change of
timing must record it again.

Revision C0
-----------

C0 is B0's function laid out afresh at 1.25 GHz (800 ps at SS, 0.63 V and 100 C), a faster grade of the array
for the same slot in the core. Its outline, ports, pins and pin order are A0's, and every port behaves in every
cycle as B0's does, from reset and under stalls and resets. The clocks keep their names: clk at 800 ps in
functional mode and 10 ns in shift mode, ring_clk at 10 ns. Uncertainty, derates and the port delays are A0's in
absolute terms (desc 340 ps, fill 460, org and res_ready 380 in, 380 out), and a crossing or an asynchronous input
is bounded by 800 ps. The macros' own power scales with the clock (2.64 mW a 256x64 bank, 1.58 mW a 128x64 one).

Sources
~~~~~~~

C0's RTL is A0's with both of B0's patches applied, so the refusal ages and the tie-break bit are ordinary RTL,
synthesized, placed and scanned with the rest, and with C0's own files from c0/rtl put over that copy. A change
there restructures logic between the same registers and is proved equal to B0's patched RTL by the equivalence
checker (``make c0-equiv-rtl``). A change that moved or copied a register could not be proved so, and the lockstep
check covers it: B0's RTL, renamed, runs beside C0's under every bench and probe run, and the first clock edge at
which any output differs ends the run (``make c0-lockstep``). B0's testbench and cases run on C0 as they are,
with +period_ns=0.800, so a ring_clk cycle is 12.5 clk cycles.

Grant order
~~~~~~~~~~~

In B0 a read was withdrawn ahead of A0's grant when another lane's read of the same bank came first by age, and
A0's grant then compared the banks again, so two compares ran in series. On B0's layout the loop from the ages had
+4.5 ps at 800 ps on sign-off's parasitics (runs/c0_timing_release_1_2.rst). C0's grant applies the order itself:
a lane's read is granted when it is in range, meets no fill or write, and no valid read of the same bank comes
first by age (larger age first, equal ages in lane order), and each bank's request vector offers the read that
comes first. The age compares read only the age registers, so they run beside the bank compares. Among the reads
of one bank exactly one has none ahead of it, so A0's lane-order read term can never refuse a read that the age
order lets through, and C0 leaves it out. The registers, the grant in every cycle and the bank registers are B0's.
C0's flow counts the ages among the loop's request registers and keeps 150 ps on the loop.

Clock tree
~~~~~~~~~~

The SRAM clock gates hang four levels above their nearest leaf, as in A0. A net that would carry more than three
of them passes the rest, three at a time by place, to new clock buffers beside its own driver on the same parent
net (in A0 ten gates shared one net).

Outline, pins and the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan takes A0's outline and copies A0's signal pins, shapes and all, from A0's floorplan, since the pin
placer would place them again against C0's netlist. At 800 ps the fill inputs have about 315 ps from the pin to
the skid's registers, and hold repair after the tree pads them against estimated wires. The ECO stage on the
routed database therefore bypasses each hold-repair cell on a setup path under 15 ps and keeps it out where every
hold path through that net still meets the hold aim at the fast corner, and its setup repair aims at 10 ps.

RTL freeze
----------

The RTL is frozen at commit 9b847d8, in which its files last changed. The first whole sign-off of revision A0
(runs/first_pass.rst) called for no RTL change: the longest paths kept 50 ps of setup slack, global routing had no
overflow and no congested elbow, and the grant loop reached its 150 ps reserve by repair. From here an RTL change
needs a reason from a report, a review or a failing test, and its run record names that reason.
