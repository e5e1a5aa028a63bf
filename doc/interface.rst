Interface of mmvd
=================

The array sits between the merge unit, which sends one descriptor for each coding unit (CU), the fetch unit,
which sends the reference windows, and the encoder's mode decision, which sends the original rows and takes the
results. This page gives everything that can be seen at the ports and in the register ring. The arithmetic that
turns samples into costs is in the plan (doc/plan.rst, section Function).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.188 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, asynchronous to ``clk``; it must run at 100 MHz whenever ``clk`` runs in functional
       mode, and may not stop or run slower, because the power-up rule needs four ``ring_clk`` cycles within the
       core's 64-cycle wait
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - CU descriptor
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - reference fill, four window words a beat
   * - ``org_valid``, ``org_ready``, ``org_data``
     - in, out, in
     - 1, 1, 160
     - clk
     - original rows, one row of 16 samples a beat
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - result, one a CU
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_sdo``
     - in, in, in, out
     - 1 each
     - ring_clk
     - register ring
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - clk / ring_clk
     - scan; ``scan_en`` is low in functional mode

Handshakes
----------

Every stream is valid/ready. A beat moves on a rising ``clk`` edge at which valid and ready are both high.
A source must hold valid and data until the beat moves. ``desc_ready``, ``fill_ready``, ``org_ready`` and
``res_valid`` come straight from registers. ``res_ready`` is used in the cycle it is seen and may fall or rise
at any edge. Each receiving port has a two-entry skid buffer, so its ready falls only one cycle after the
buffer behind it stops taking beats.

The three input streams are independent. For CU number m (counted from reset) the array takes, in this order on
each stream:

* one descriptor on ``desc``;
* 668 beats on ``fill``: the windows of candidate 0 (list 0, then list 1), then those of candidate 1, each list
  as 167 beats;
* 16 beats on ``org``: rows 0 to 15 of the original block.

These counts do not depend on the CU's size or prediction, and they hold for a refused descriptor too, whose
windows and rows are taken and discarded. Results leave in descriptor order, one for each descriptor.
The fill stream may run ahead of the descriptors by up to two candidates (one in each reference set), and the
original rows by up to three CUs (two in the original banks and one in the cost tree's copy), each plus the two
beats of its input buffer. A source that is further ahead sees its ready low until the array has caught up.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - returned in the result
   * - 8
     - ``width16``
     - 1: the CU is 16 samples wide, 0: 8
   * - 9
     - ``height16``
     - 1: 16 rows, 0: 8
   * - 15:10
     - reserved
     - not read
   * - 135:16
     - candidate 0
     - 120-bit candidate field, below
   * - 255:136
     - candidate 1
     - 120-bit candidate field

Candidate field (bit 0 is the field's lowest bit):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``pred``
     - 1: list 0 only, 2: list 1 only, 3: bi-predicted, 0: invalid (the descriptor is refused)
   * - 2
     - ``scaled``
     - bi-predicted only. 0: the list 1 offset mirrors the list 0 offset, 1: it is scaled by ``ratio``
   * - 7:3
     - reserved
     - not read
   * - 23:8
     - ``ratio``
     - signed, 8 fractional bits (256 is 1.0). Read when ``pred`` is 3 and ``scaled`` is 1, and then it must lie
       in -256 to 256, or the descriptor is refused
   * - 39:24, 55:40
     - ``mv0_x``, ``mv0_y``
     - list 0 motion vector, signed, quarter samples. Only bits 1:0 (the phase) are read
   * - 71:56, 87:72
     - ``mv1_x``, ``mv1_y``
     - list 1 motion vector, as for list 0
   * - 119:88
     - reserved
     - not read

The merge unit names L1 the list whose reference is nearer, so the ratio of a valid scaled candidate never
exceeds 1 in magnitude. A descriptor is refused when either candidate has ``pred`` = 0, or is bi-predicted and
scaled with ``ratio`` outside -256 to 256. A refused CU runs no evaluation, still takes its 668 fill beats and
16 original rows, and returns a result with the error bit set.

Reference fill
--------------

Each list of a candidate comes as a window of samples around the list's motion vector. Window column c and
row r hold the reference sample at x = X0 + c and y = Y0 + r, where X0 and Y0 are 35 samples left of and above
the integer position of the motion vector (the CU's position plus mv >> 2). Only a cross of the 87 x 87 square
is sent:

* rows 32 to 54 (the horizontal arm), words 0 to 14 of each row;
* rows 0 to 31 and 55 to 86 (the vertical arm), words 5 to 9 of each row.

A window word k holds columns 6k to 6k + 5, sample 6k + i in bits 10i + 9 to 10i, unsigned 10-bit; bits 63:60
are not read, nor are samples 3 to 5 of word 14 (columns 87 to 89). A list is sent row by row from row 0, the words of a row in increasing k, 665 words in all.
The words go four to a beat, the first in ``fill_data[63:0]`` and the fourth in ``fill_data[255:192]``. The last
beat of a list carries one word in bits 63:0, and its other three words are not read. The window is the same for
every CU size, so a smaller CU leaves part of it unused. The fetch unit sends both lists for every candidate,
including a list that a uni-predicted candidate doesn't use.

Original rows
-------------

Beat y carries row y of the original block, sample x in ``org_data[10x+9:10x]``, unsigned 10-bit. Sixteen rows
of sixteen samples are always sent. Rows from ``height`` on and samples from ``width`` on are not read.

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - the descriptor's tag
   * - 13:8
     - ``index``
     - the winning offset, base x 32 + distance x 4 + direction (plan, section Function); 0 when refused
   * - 14
     - ``error``
     - 1: the descriptor was refused
   * - 15
     - reserved
     - 0
   * - 39:16
     - ``cost``
     - the winning cost, unsigned; 0xFFFFFF when refused
   * - 63:40
     - reserved
     - 0

The result register is loaded when it is empty or when ``res_ready`` is high, so a sink that is always ready
takes one result a CU without a bubble, and each result is presented until it is taken.

Register ring
-------------

The ring is a 146-bit shift register (147 bits in revision B0) on ``ring_clk``. At a rising edge with ``ring_shift``
high the chain moves one place toward bit 0: bit 145 takes ``ring_sdi`` and bit 0 leaves on ``ring_sdo``, which is
the chain's bit 0 held in a register. So the bit shifted in first ends at bit 0 after 146 edges. Outside a ring
reset, ``ring_sdo`` changes only at edges with ``ring_shift`` high, so between shifts it holds the bit that left
last. At an edge with ``ring_update`` high and ``ring_shift`` low the chain's contents become the new configuration
(below). ``ring_update`` with ``ring_shift`` high is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 15:0
     - ``lambda``
     - 0
     - unsigned, 8 fractional bits
   * - 143:16
     - ``rate[0..15]``
     - 0
     - ``rate[i]`` in bits 16 + 8i + 7 to 16 + 8i, unsigned, the rate of base i / 8 and distance i mod 8
   * - 144
     - ``lambda_enable``
     - 0
     - 1: the cost includes the rate term
   * - 145
     - ``base1_enable``
     - 1
     - 1: base 1 competes for the minimum, 0: only base 0 does (base 1 is still evaluated)

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A ring update copies the chain into a holding register on the ring side and starts a transfer to the core. The core
copies the holding register into its active configuration. The core's copy lands about three ``clk`` cycles after
the update's ``ring_clk`` edge, and the transfer ends about six ``ring_clk`` cycles after it; an update before then
is remembered (one deep) and is taken when the transfer ends, with the chain's contents at that time. The holding
register never changes while a transfer is outstanding.

Each CU is evaluated with the active configuration at the moment the sequencer takes its descriptor from the input
buffer, which it does once the CU two places ahead has passed its result to the result port (which holds the
presented result and one more); the sink need not have taken it. A CU taken before an update's transfer has landed
uses the older configuration. Ordering is free only in that sense: once a CU has used a configuration, every later
CU uses it or a newer one.

Resets
------

Both resets are asynchronous inputs, active low. Each is taken in by a synchronizer of three plain flip-flops
on its own clock, for assertion as well as release, and every other register is reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - leaves
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every core register: queues, sets, banks' state, lanes, costs, the result and the core's copy of the
       configuration
     - the ring, its holding register, and the contents of the SRAMs
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the chain (to its reset values), ``ring_sdo``, the remembered update and the ring side of the transfer
     - the holding register until the core's side is seen idle, the core and its active configuration

Core reset in traffic. The ready registers and ``res_valid`` are cleared from the synchronizer's second stage,
one edge before the rest of the core is cleared from the third. Counting the first rising ``clk`` edge after
``rst_n`` falls as edge 1, a beat can still move at edges 1 to 3 (edge 4 when ``rst_n`` falls within a setup time
of edge 1), and it is lost with the rest of the core's state. From edge 5 on no ready and no ``res_valid`` is
high until the reset has ended. After ``rst_n`` rises the core waits 64 ``clk`` cycles, asks the ring side for a copy of
the holding register, and keeps every ready low until the copy has landed, about 100 ns after the release. A transfer
that is outstanding when the wait ends is copied at once instead, about 70 clk cycles after the release, and an
update made behind it lands after that copy. The next descriptor is then CU 0 again: the sources must restart
their streams at a CU boundary, since beats of a CU that was in flight are not kept.

Ring reset alone. Counting the first rising ``ring_clk`` edge after ``ring_rst_n`` falls as edge 1, a shift or an
update still acts at edges 1 and 2 and none acts from edge 3; ``ring_sdo`` is 0 after edge 3, and the chain takes
its reset values at edge 4 (each one edge later when ``ring_rst_n`` falls within a setup time of edge 1). Shifts and
updates are ignored at the first three ``ring_clk`` edges after ``ring_rst_n`` rises and act from the fourth (the
fifth when it rises within a setup time of the first). A remembered update is dropped. A transfer in flight is
allowed to end on the core's side: once the ring side sees the core's acknowledge low after the reset, it loads the
holding register with the chain's reset values but starts no transfer, so the core keeps its configuration until the
next ring update, or until a core reset asks for a copy. The core's traffic is not disturbed.

Both together. From a random state, holding both resets low for their minimum times, starting together, gives
the reset state of each side. The core's wait of 64 cycles outlasts a request left over from the random state,
which the ring reset clears within four ``ring_clk`` edges, and its first copy then waits until the ring side has
loaded its holding register, so after power-up the core starts with the ring's reset values.

The handshake relies on ``clk`` being at least four times faster than ``ring_clk`` in functional mode, so that the
core has copied the holding register long before the ring side can load it again.

Requests that meet
------------------

Two lanes on one bank. Each bank takes one access a cycle. Fill writes go first (they only reach the set that
no lane reads), then lanes' writes to the filtered banks in lane order, then lanes' reads in lane order. A refused
request is presented again in the next cycle. Results do not depend on this order, since every offset's cost
comes from the same samples whatever the timing, and ties are resolved by index (by the rule of revision B0's
``tie_distance_first`` where that bit is set). The cycle at which each result leaves does depend on the order,
and it is not specified. We found no evaluated CU that avoids such meetings: with the lanes free, a candidate's
base tiles start on all three lanes, two of them read the same list's three banks, and their rows of four and five
words bring them onto one bank within the first rows.

A filtered-bank write and read in one cycle. They conflict like any two accesses, and the write goes first. The
schedule never lets it happen for one candidate's data: a candidate's copies start only after its base tiles are
written, and the next candidate's base tiles start only after the last copy read has been granted.

Fill against the set being read. A set is refilled only after the last read of the candidate that holds it has
been granted, including the list 1 filtering of a scaled candidate in its third step. Until then the fill stream
waits with ``fill_ready`` low.

Original rows against the bank being read. Each original bank holds one CU's rows until they have been copied
into the cost tree's own registers. Rows of a further CU wait with ``org_ready`` low.

A ring update during a CU. The CU keeps the configuration it started with. A ring update during a core reset is
transferred when the core side has come out of reset, or folded into the copy that the core asks for.

Scan
----

``scan_en`` high selects shift in every scan flip-flop and opens every clock gate. Chains 0 to 14 are on ``clk``
from ``scan_in[i]`` to ``scan_out[i]``; chain 15 holds the ring domain on ``ring_clk``. In functional mode
``scan_en`` must be low and the scan outputs are not defined.

Revision B0
-----------

Revision B0 differs from A0 in two rules, the order of reads at a bank and the tie-break of equal costs, and in
one more ring bit. Everything else on this page holds for both revisions.

Oldest refusal first
~~~~~~~~~~~~~~~~~~~~

Each lane keeps a refusal age of two bits for its read request. At each rising ``clk`` edge the age becomes the
one of the first row below that applies:

.. list-table::
   :header-rows: 1

   * - condition in the cycle before the edge
     - age after the edge
   * - the core is in reset (the synchronizer's third stage asserts the reset)
     - 0
   * - the lane presented a read and it was refused
     - the age plus 1, held at 3
   * - the lane presented a read and it was granted, or presented none
     - 0

Within a bank the order is the fill write first, then lanes' writes in lane order, as in A0, then lanes' reads by
age, the larger age first, and equal ages in lane order. The bank takes the first request in that order and every
other request to it is refused. The ages decide only between reads of one bank, so a read that no other request
meets is granted at any age.

Because the schedule never lets a fill or a lane's write meet a read on one bank (see Requests that meet), only
reads refuse reads. A waiting read's age grows by one a cycle and every lane that takes the bank from it drops to
age 0, so each other lane can take the bank from it at most once until the waiting read reaches age 3. A read is
therefore refused at most ``LANES`` - 1 times in a row, 2 at ``LANES`` = 3 and 3 at ``LANES`` = 4. The bound needs
an age limit of at least ``LANES`` - 1: at ``LANES`` = 5 four lanes can take turns ahead of a fifth at age 3 for
ever, so B0 is specified for 3 and 4 lanes only. model/grant_bound.py searches every sequence of requests at one
bank and gives the longest run of refusals for each lane count. At one bank in A0 a read can be refused for as
long as lower lanes keep reading it. In this array a lane's consecutive words rotate over three banks, so lower
lanes rarely hold one bank for long: on the vertical case of the testbench (long vertical offsets) and the
workload case, the longest run in A0 was 6 refusals (lane 2), against 2 in B0.

Tie-break of equal costs
~~~~~~~~~~~~~~~~~~~~~~~~

B0's ring has 147 bits. Bit 146 is new and every other field keeps its place, so the chain moves as before with
one more bit: bit 146 takes ``ring_sdi``, bit 145 takes bit 146, and the bit shifted in first ends at bit 0 after
147 edges. A tool that shifts 146 bits into B0 leaves every field one place off.

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - reset
     - meaning
   * - 146
     - ``tie_distance_first``
     - 0
     - 1: equal costs go to the smaller distance index, then to base 0, then to the smaller direction.
       0: equal costs go to the smaller offset index (base, then distance, then direction), as in A0

The bit travels with the rest of the configuration: it is copied into the holding register at an update,
transferred to the core, and latched for each CU when its descriptor is taken, so a CU keeps the rule it started
with. The result's ``index`` field is the offset index in both cases. With the bit clear B0 returns what A0
returns for every CU evaluated with the same configuration. The timing of grants differs, so a ring update or a
core reset can meet a different CU in B0 than in A0.
