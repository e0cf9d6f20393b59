Rysyn-MVM specification
=======================

Rysyn-MVM maps a decoded motion field onto the 8x8 block grids of up to six
output renditions of a transcoder. For every output block it gathers the
source entries under the block's footprint, weights each vector by the area
that it covers, groups the weights by reference, and writes the four strongest
groups as search hints. The block is one flat level, ``rysyn_mvm``, in ASAP7
at 891 MHz, with eight 256x128 bank macros and two 64x256 queue macros. What
is seen at the ports and registers, including the exact arithmetic of a
record, is in the Rysyn-MVM interface document.

Data path
---------

All of the data path runs on ``vclk``. A stripe flows through six units.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Job
   * - fetch
     - ``mvm_fetch``
     - Stream intake, eight banks, footprint walk, contribution issue
   * - lanes
     - ``mvm_lane``
     - Area, weighted vector and second moments, ``LANES`` copies
   * - cluster
     - ``mvm_cluster``
     - Slot allocation by key, carry-save accumulation, hand-off
   * - resolve
     - ``mvm_resolve``
     - Variance test, ranking, reciprocal and scaling, record assembly
   * - queue
     - ``mvm_queue``
     - Record store in two macros, two-beat output
   * - configuration
     - ``mvm_config``
     - AHB-Lite registers, start and snapshot handshakes, counters

The wrappers are ``mvm_bank_ram`` (``fakeram_256x128``), ``mvm_queue_ram``
(``fakeram7_64x256``), ``mvm_clock_gate`` (an ICG cell), ``mvm_sync`` (two-flop
synchronizer), ``mvm_reset_sync``, ``mvm_clock_mux`` and ``mvm_phase_ring``.
Shared widths are in ``mvm_pkg``.

Widths
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Bits
     - Bound
   * - Entry vector component
     - 13 signed
     - -4096 to 4095 quarter-pel
   * - Overlap width or height
     - 7
     - 0 to 64 sixteenths
   * - Contribution area ``a``
     - 13
     - 4096
   * - ``a * x``
     - 26 signed
     - 2**24
   * - ``a * x * x``
     - 37
     - 2**36
   * - Slot area ``A``
     - 20
     - 768 * 768 = 589,824 for one key at 6:1
   * - ``SX``, ``SY``
     - 33 signed
     - 589,824 * 4096
   * - ``SXX``, ``SYY``
     - 44
     - 589,824 * 2**24
   * - Slot, all five sums
     - 174
     -

A key can meet an entry at most once, because list 0 and list 1 give
different keys, so a slot's area never exceeds the footprint's.

Stripes, rows and the store
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The frame is processed in vertical stripes. With a pitch of 480 pixels, which
is five times 96, the least common multiple of the footprint widths of the
standard ladder (8, 12, 16, 24, 32 and 48 pixels), every block of that ladder
lies in one stripe and a 3840-pixel row is eight stripes. The stream carries
``SRC_WORDS`` words a row (up to 64, that is 512 pixels: the stripe and up to
32 pixels beside it) for the full height of the picture.

The eight banks form a circular store of 32 entry rows, two bands of 16, each
row 64 words. Word ``w`` of entry row ``j`` is held in::

    bank    = (w + 2 * j) mod 8
    address = 8 * (j mod 32) + (w >> 3)

so any two horizontally or vertically adjacent words, and any 2x2 group, lie in
different banks. Row ``j`` may be written once every rendition's next block row
starts below row ``j - 32``. The oldest block row in progress never needs more
than 13 rows, so the stream can run up to 19 rows ahead of the walker.

A block row's last source row is clamped to ``SRC_ROWS - 1``. The bottom block
row of a rendition can therefore be partial (at 4:1 on 2160 lines the 68th
540p row needs rows 536 to 543 of 540) and is mapped from the rows present. The
walker never waits for a row beyond the stripe.

Fetch
^^^^^

The fetch unit has five parts, each with its own registered copy of the
synchronized reset and, where it needs one, of ``stripe_start``, so that
neither net spans the die.

- Block rows (``mvm_fetch_rows``). Each rendition keeps its next block row and
  the source rows that it needs. The choice of the next block row is
  registered, and two more copies of it, each behind its own clock gate, drive
  the wide multiplexers of the walker's block row registers and of its block
  position registers. The oldest source row still needed is formed here as the
  release point of the store.
- Intake (``mvm_fetch_intake``). Every beat is taken into a write buffer of
  four words and drained in stream order, up to two words a cycle, into banks
  that no read holds. The banks of the two oldest words are registered
  one-hot, so that the late write permission of a bank meets only an AND-OR on
  its way to the macro. ``src_ready`` is the intake's ready register ANDed
  with the inverse of the synchronized reset itself, and is low when the
  buffer is full or the next row is not yet free.
- Walker (``mvm_fetch_walker``). It chooses block rows in walk order, waits
  until a block row's last source row is stored, and then visits each block's
  entry rows and columns. The first and last column and row of a block are
  clipped to the part that the footprint covers, so edge entries get their
  overlap and touching entries are skipped. Up to two words a cycle are read,
  from two different banks.
- Banks (``mvm_bank_ram``). A read request and its address are registered in
  the bank wrapper, reach the macro at the next edge, and the data is
  registered beside the macro one edge later. The macro's enable, write
  enable and address therefore come from registers next to it, and no hold
  reaches them. A registered read request takes the port, and a write to that
  bank waits in the buffer.
- Select and issue (``mvm_fetch_select``, ``mvm_fetch_issue``). A second stage
  selects the entries of a read for the issue queue, which keeps the fan-out
  of eight macros to four lanes off the macro's output path. Entries are
  expanded into contributions (none for intra, two for bipredicted) in walk
  order, held in a queue of 20 entries, and issued ``LANES`` a cycle with
  valid bits by a pick stage and an issue stage. A cycle never carries
  contributions of two blocks. Each block, including one with no
  contribution, ends with one cycle marked ``issue_end``.

Block descriptors wait in a ring of eight in the issue part, each pushed at
the first read of its block. The pick stage reads the current and the following
descriptor through a one-hot copy of the head pointer, so the block end only
chooses between the two. The walker starts no block while seven descriptors
are waiting.

``pipe_hold`` stops only the issue side, that is, the pick stage, the issue
stage and the queue's read pointers, through their clock gate enables. The
queue goes on taking entries under the hold. No stage between the walker and
the queue holds, so a read reaches the queue five edges after the walker
hands it on (bank request, macro, bank output register, select register,
queue). The walker instead stops on a registered stall flag, raised when the
entries held in the queue, in the pick stage and on their way from the banks,
together with a full read of four for a read handed on in this cycle, leave
less than room for one more full read. The stall flag takes effect one cycle
late, and the reserve covers that cycle.

Lanes
^^^^^

A lane takes one contribution a cycle and computes, over ``LANE_STAGES`` = 4
stages, ``a = w * h``, ``a * x``, ``a * y``, ``a * x * x`` and ``a * y * y``.
The area and the squares are formed in carry-save form first (stage 1), then
resolved, with the area also registered as Booth digits (stage 2). The
products with ``a`` follow in carry-save form (stage 3), and the results are
resolved into the output registers for the cluster (stage 4). A stage loads
only for a valid contribution, from a valid bit that the lane carries for its
own clock gates. The lane has no valid output, because the cluster's slot
selects are set only for contributions that went down the lanes under the
same hold.

Cluster
^^^^^^^

The accumulation loop of the requirements is split into two one-cycle loops.

- Allocation works on keys alone. The ``LANES`` keys and valid bits of the
  issue stage are registered on arrival in the cluster, because the fetch
  unit lies beyond the lane column, and allocation runs one stage later, in
  parallel with the lanes. It compares the keys of the cycle with the slot
  keys of the current block and with each other, and gives free slots to new
  keys in lane order. Slots are taken in order 0, 1, 2, so the used slots are
  always ``0 .. used - 1``. A contribution that finds no slot is marked
  dropped. The slot number then passes one more register and a register of
  decoded slot selects, so the tag line from the issue stage is
  ``LANE_STAGES`` registers long in all, and the selects meet the lane
  results. At ``issue_end`` the block position is registered beside the
  keys. One stage later the key table, the count of used slots, the overflow
  flag and the position start down a line of the same length, and the table
  is cleared for the next block.
- Accumulation adds, for each slot and each bit, the lane values that carry
  that slot's number to the slot's sum and carry registers with a 6-to-2
  compressor, so the loop holds no carry chain. The slot selects and the
  restart flag of each slot are held twice, once for the ``A``, ``SX`` and
  ``SY`` fields and once for ``SXX`` and ``SYY``, each copy behind its own
  clock gate, to split their fan-out over several thousand compressor inputs.

When the block's end reaches the accumulators, the slots are complete. In the
next cycle their carries are resolved by a carry-propagate adder straight into
the hand-off set, while the slots restart with the next block's first
contributions. There is one hand-off set of 174 bits a slot, with the keys,
``used``, the overflow flag and the block position. The counts of
contributions given a slot and dropped are taken from the allocation
registers as they move on.

Pipeline hold
^^^^^^^^^^^^^

The hand-off set is free when it is empty or resolve takes its last pair in
this cycle. When the slots hold a complete block and the hand-off set is not
free, the cluster raises ``pipe_hold``. It freezes the fetch unit's pick and
issue stages, every lane stage, and the cluster's input, allocation and tag
stages and accumulator input, all through the enables of their clock gates.
No register of a block already in flight moves until the set is free, so
blocks stay apart under any back-pressure from resolve or the queue. The
walker and the stages between it and the issue queue do not take the hold
(see Fetch).

``pipe_hold`` reaches about sixty clock gate enables across the die, so it is
formed a few gates after registers of the cluster alone. It is the complete
flag and ``handoff_valid`` ANDed with the inverse of a release term from the
cluster's own mirror of resolve's set sequencing. The mirror takes a set on
the same condition as resolve, from ``handoff_valid`` and a copy of
``queue_space`` that the cluster registers from the queue's
``queue_space_next``, and it counts the pairs of the set from ``used``
registered with the set. It therefore releases the set in exactly the cycles
in which resolve raises ``handoff_release``. ``queue_space_next`` is the value
that ``queue_space`` takes at the next edge, and it is held high during the
queue's reset, as ``queue_space`` is after it.

Resolve
^^^^^^^

Resolve takes a hand-off set when the queue can accept one more record,
reserving its place, and reads the occupied slots two at a time, so a set is
released after ``max(1, ceil(used / 2))`` cycles. The pair is chosen by
one-hot select registers, four copies for each half of the pipeline, one for
each group of fields. Each pair passes a pipeline of seven stages. The
variance test is evaluated in the equivalent form
``A * (SXX + SYY - VAR_THRESH * A) > SX * SX + SY * SY``, at full width.

1. Read the pair, with the leading one and mantissa of ``A``, which are
   formed for every slot ahead of the select.
2. ``SXX + SYY - VAR_THRESH * A`` in carry-save form; the reciprocal ``R``
   from a 512-entry table that a constant function builds from
   ``floor(2**20 / M)``, registered as Booth digits.
3. That difference resolved; ``SX * R`` and ``SY * R`` with the rounding term;
   ``A`` registered as Booth digits, one copy for the low and one for the high
   columns of the next product.
4. ``A`` times the difference, ``SX * SX`` and ``SY * SY`` in carry-save form;
   the mean products resolved, keeping only the bits above the least shift.
5. The test value reduced; the shift to the mean.
6. Keep or drop; ``mean * SCALE`` with its rounding term.
7. The hint components resolved, shifted and limited.

Each Booth product of the pipeline thus takes its multiplier as registered
digits and starts at its partial products. The rendition's ``SCALE`` is
chosen once a set, beside stage 5, and registered as Booth digits, one copy
for each half. The Booth digits of ``VAR_THRESH`` are held in a register
beside each half, loaded on every edge from the captured setting. Settings
change only while the mapper is idle, so the copy is current before any set
reaches stage 2.

A ranking stage inserts the kept slots of each pair into a sorted list of
four, by area and then slot number. The order of the pair's two entries is
registered a stage early, so only the comparisons with the list remain in the
ranking loop. In the cycle after a set's last pair, the list registers hold
the set's final list, and the record is read from them and written to the
queue. Only the set header has a register of its own. The shortest blocks
take two cycles (scale 1, bipredicted) and three (3/2, uni-predicted), so a
block with more than four keys in a two-cycle block holds the pipeline for the
difference: at scale 1 a block with eight keys takes four cycles instead of
two.

Queue
^^^^^

Records are written to the two 64x256 macros in turn, record ``n`` to macro
``n mod 2``, so a write and a read rarely meet on one macro. A read that
meets a write on its macro waits one cycle, and a record already read to a
macro's output is copied aside when a write to that macro would replace it.
The queue holds 128 records, counting those reserved by resolve, and
``queue_space`` is decoded from its occupancy register. The output register
sends bits 127:0, then bits 255:128 with ``hint_last``. ``hint_valid`` is that
register's valid flag ANDed with the inverse of the hint port's own reset
synchronizer (Clocks, resets and modes). When the record marked
``stripe_last`` completes, the queue tells the configuration unit that the
stripe's last record has left.

Configuration
^^^^^^^^^^^^^

The AHB-Lite slave and the register file run on ``hclk``. ``START`` runs the
configuration checks of the interface document one rendition at a time with
one multiplier, over a few ``hclk`` cycles while ``BUSY`` is high. A
configuration that passes raises ``run_req``. The ``vclk`` side synchronizes
it, captures every setting into its own registers in the cycle it sees the
request and raises ``running``. It starts the fetch unit four cycles later if
the request is still seen, and otherwise returns to idle. The stripe ends once
the fetch unit has taken its last source beat and the queue has reported its
last record, in either order, and the ``vclk`` side then raises ``done``. A
footprint whose block rows stop short of the last source rows leaves its last
record before the last beats arrive, and the stripe still takes them all. The ``hclk`` side answers by lowering ``run_req``, and the
``vclk`` side then lowers ``done``. Every signal of this four-phase handshake
crosses through ``mvm_sync``, and the settings cross as held data qualified by
it, since ``hclk`` refuses writes to them while ``BUSY`` is high.

After its own reset the ``vclk`` side ignores a ``run_req`` that is already
high, reporting it through ``done`` with ``aborted`` high instead, and takes a
new stripe only after seeing ``run_req`` low. After its own reset the ``hclk``
side accepts no ``START`` while ``running`` or ``done`` is still seen high.
Its synchronizer of the ``vclk`` handshake is kept out of ``hrst_n``, so a
stripe or snapshot still open on ``vclk`` is seen from the first cycle after
the reset and ``BUSY`` never reads low in between.

The snapshot uses a second four-phase handshake, ``snap_req`` and
``snap_ack``. The ``vclk`` side copies the three counters in the cycle it sees
``snap_req`` and raises ``snap_ack``. The copies stay unchanged until the next
request, so ``hclk`` reads them as held data once ``SNAP_READY`` is set. A
counter that can advance by more than one in a cycle cannot be read safely
through a Gray code, so no counter is.

Unit interfaces
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - From, to
     - Meaning
   * - ``issue_valid[k]``, ``issue_key[k]``, ``issue_mvx[k]``,
       ``issue_mvy[k]``, ``issue_width[k]``, ``issue_height[k]``
     - fetch, lanes and cluster
     - Contribution ``k`` of the cycle, lane order is walk order
   * - ``issue_end``, ``issue_block``
     - fetch, cluster
     - Last cycle of a block, with its rendition, column, row and
       ``stripe_last``
   * - ``lane_area``, ``lane_sx``, ``lane_sy``, ``lane_sxx``, ``lane_syy``
     - lanes, cluster
     - Lane results, ``LANE_STAGES`` cycles after issue
   * - ``pipe_hold``
     - cluster, fetch and lanes
     - Freeze the pick and issue stages, the lanes and the cluster's stages
       up to the accumulator input
   * - ``handoff_*``
     - cluster, resolve
     - The hand-off set and its valid flag
   * - ``handoff_release``
     - resolve, cluster
     - Resolve takes the last pair of the set in this cycle
   * - ``queue_space``, ``queue_reserve``
     - queue, resolve
     - One more record fits; resolve reserves it
   * - ``queue_space_next``
     - queue, cluster
     - The value of ``queue_space`` after the next edge, for the cluster's
       registered copy
   * - ``record_valid``, ``record_data``
     - resolve, queue
     - A finished record
   * - ``stripe_start``, ``cfg_*``
     - configuration, fetch and resolve
     - Start of a stripe and its captured settings
   * - ``stripe_done``, ``record_sent``
     - queue, configuration
     - The stripe's last record has left; a record has left
   * - ``src_taking``
     - fetch, configuration
     - The stripe still has source beats to take
   * - ``count_added``, ``count_dropped``
     - cluster, configuration
     - Contributions given a slot and dropped, registered a stage after
       allocation
   * - ``vreset``, ``hint_reset``, ``hreset``
     - reset synchronizers, every unit
     - Synchronized resets; ``hint_reset`` goes to the queue's hint port alone
   * - ``shift_enable``
     - phase ring, every clock gate
     - Ring bit g ANDed with ``scan_en``, the test enable of group g

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 36

   * - Mode
     - Clocks
     - Use
     - Case analysis
   * - ``func``
     - ``vclk`` 1.1223 ns, ``hclk`` 2.5 ns, asynchronous
     - Normal operation
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - ``vclk`` 2.5 ns, ``shift_g0`` to ``shift_g3`` 10 ns
     - Scan load and unload
     - ``scan_mode`` 1, and 1 at the input of the clock mux select's
       inverter; ``scan_en`` free, bounded from the port
   * - ``capture``
     - ``vclk`` 1.1223 ns, ``hclk`` 2.5 ns
     - At-speed capture
     - ``scan_en`` 0, ``scan_mode`` 1

In ``shift`` no case value is set on ``scan_en``. OpenSTA takes a clock
gate's output as constant once its functional enable is constant, whatever its
test enable, so ``scan_en`` set at the port would stop every shift clock and
leave no shift-group path timed. The paths from the ``scan_en`` port instead
have a maximum delay of 1 ns, like a reset's, with the setup of the flip-flop
or gate at their end, and no hold relation to either clock. The value 1 at
the input of the mux select's inverter makes the ``hclk`` domain take
``vclk`` through the mux and keeps the ``hclk`` port out of the clock
network.

``vclk`` is six times the 148.5 MHz pixel clock. Every flip-flop and every
macro clock pin sits behind exactly one ``mvm_clock_gate``, so every branch of
the tree has one gate level. A register that is always enabled still has a
gate. Registers with a synchronous reset include the reset in their gate's
enable, so they clear while their stage is idle.

Clock tree
^^^^^^^^^^

The tree is built on the stitched design by the clock tree stage
(``flow/cts.tcl``, with the procedures of ``flow/clock_balance.tcl``), in
this order:

1. Every gate whose registers spread wider than 40 um, or that clocks more
   than 24 registers, is split into copies on the same clock, enable and
   test enable, by halving its registers across the longer side of their
   bounding box until each part fits, while a part keeps at least 12. A copy
   is named after its gate with ``_part`` and a number ahead of the shift
   group or macro name, so the shift constraints select it with its gate.
2. Every clock gate is moved to the centre of its sinks.
3. Every ``vclk`` gate is sized up to ``ICGx5_ASAP7_75t_L``, whose delay in
   place is about 24 ps at SS, against an estimated 40 ps for the wrapper's
   ICGx2 from the Liberty tables.
4. A buffer is placed beside each macro clock pin, because the pin's load
   would give the gate alone a slow edge.
5. A gate with more than 24 sinks gets a tree of its own; the others drive
   their registers directly.
6. The ``vclk`` trunk is built from a BUFx24 beside the clock pin to every
   gate, with clusters of at most 8 gates within 30 um and repeaters at most
   60 um apart. The ``hclk`` trunk is built apart, from a BUFx24 after the
   clock mux, whose own output is too weak for the wire to the tree's root.
   Both drivers and the clock mux then stand beside the clock pins. A gate
   whose own tree takes more than 120 ps takes its clock from a second
   ``vclk`` trunk, so that it arrives early; since the split, no gate does.
7. Delay buffers are inserted ahead of the early gates of each clock, in up
   to three rounds, until the mean sink arrival of every gate is within one
   buffer delay of the latest gate's. The delay step is no less than one
   buffer's delay at SS, so the balance never overshoots.

The clock nets are then repaired, and setup and hold are repaired in
``func``. Two further sessions, one at SS and one at FF, repair setup on the
``scan_en`` paths and hold in ``shift``. Each loads one corner, because with
both loaded the shift groups' generated clocks take the slow corner's
latency at the fast corner too. The targets are an insertion of at most
350 ps and a skew within 80 ps at SS and FF, and a clock arrival between 270
and 350 ps at SS at the registers on the ``src_`` and ``hint_`` ports
(Timing). The figures of each tree are in the run records.

Steps 3 and 5 leave the ``hclk`` gates at the ICGx2 that synthesis chose and
let a gate drive up to 24 registers over up to 40 um directly, which gave
1003 of 18,050 clock pins a slew over the 60 ps that sign-off allows at TT
(run 16, worst 108.4 ps). The repair stage after detailed routing
(``flow/eco_clock.tcl``) mends them on the extracted wires: every gate
whose slowest register clock pin is over 66 ps at SS is sized up, through
``ICGx5_ASAP7_75t_L``, ``ICGx6p67DC_ASAP7_75t_L`` and
``ICGx8DC_ASAP7_75t_L``, to the first that meets it, and a gate that the
largest does not mend is cloned, the clone taking the half of its registers
on the far side and standing at their centre. The 66 ps at SS follows from
the ratio of TT to SS slew at the same clock pins in run 16's sign-off, 0.64
to 0.83, which puts 66 ps at SS under 55 ps at TT. Sizing the gates at the
tree stage instead would move the tree's balance, and is left to a later
tree.

Resets
^^^^^^

Each reset is asserted asynchronously into ``mvm_reset_sync``, two flip-flops
with asynchronous reset, whose output rises at the assertion and falls at the
second edge of its clock after the release. The flip-flops of the design use
synchronous resets, since no scan flip-flop of the kit has an asynchronous
one. ``vrst_n`` has two synchronizers. ``u_vreset_sync`` serves the units,
and its output also takes ``src_ready`` low directly. ``u_hint_reset_sync``
sits beside the queue and takes ``hint_valid`` low, so that both ports fall
as ``vrst_n`` is asserted and no reset net crosses the die to reach them.

Every unit of the data path (each part of the fetch unit, the bank wrappers,
every lane, the cluster, resolve and the queue) clears from its own registered
copy of the synchronized reset, one stage behind the synchronizer, so that no
reset net spans the die. The configuration unit's ``vclk`` settings also
clear from such a copy. Its control registers, counters and synchronizers, on
both clocks, clear from the synchronizer's output itself.

The minimum length of each reset is counted in edges of its own clock, with
the assertion at any phase:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - ``vrst_n``, ``vclk`` edges
     - ``hrst_n``, ``hclk`` edges
   * - Port outputs forced
     - ``src_ready`` and ``hint_valid`` low at the assertion
     - ``ahb_hreadyout`` high at the assertion
   * - Registers cleared from the synchronizer's output
     - First after the assertion
     - First after the assertion
   * - Registers cleared from the units' copies
     - Second after the assertion
     - None
   * - Synchronizer's output released
     - Second after the release
     - Second after the release
   * - Units' copies released
     - Third after the release
     - None

Every register is therefore cleared by the second edge after the assertion.
After the release the copies keep the data path in reset one edge longer than
the configuration unit. That unit waits two more edges before it acts on a
request, so no stripe starts before every unit has left its reset.
The handshake signals that a domain sends to the other are cleared at the
first edge (the ``hclk`` side's synchronizer of the ``vclk`` handshake keeps
its state through ``hrst_n``, as Configuration gives) and stay low at least until then, which the other domain's
two-flop synchronizer sees at either clock ratio when the reset lasts four
cycles. The minimum is therefore four cycles of the reset's own clock, with
the clock running. It holds the reset over the two edges of the clear with two
to spare, so the clear never relies on the synchronizer's stretch.
The effect of each reset alone is in the interface document.

Scan
^^^^

The chip's test plan gives this block sixteen chains. The shift-time
arithmetic for parallel chains is that of Test Time Reduction of 3D Stacked
ICs using Ternary Coded Simultaneous Bi-directional Signaling in Parallel Test
Ports, section II: shift time is the test data volume over the shift
frequency times the number of channels, so the chains are balanced to within
5% of each other to keep the longest, which sets the time, short.

Synthesis maps every flip-flop to the kit's scan flip-flop (SDFHx1), with SE
on ``scan_en`` and SI tied low, except the phase ring and the reset
synchronizers. The flip-flops are divided into four shift groups of about a
quarter each. Groups are assigned in the RTL by the ``GROUP`` parameter of
``mvm_clock_gate`` and interleaved over the units (lane ``k`` in group
``k mod 4``, cluster slot ``s`` in group ``s mod 4``, bank registers by bank,
and so on), so each group spreads over the die and its switching is not
concentrated. The parameters are chosen so that the four groups hold equal
numbers of flip-flops, 4386 to 4479 on the synthesized netlist at commit
ec0ca42.

The chains are stitched after placement by the scan stage
(``flow/scan.tcl``). It finds the group of each scan flip-flop from the clock
gate that clocks it and the ``scan_phase`` bit on that gate's test enable,
and stops on a scan flip-flop behind no shift gate. Each group is split into
four regions of equal count, two bands by height and two halves by width, and
each region is one chain, ordered as a serpentine over bands of rows, with
the region's ``hclk`` flip-flops moved to its end. In shift the ``hclk``
domain takes ``vclk`` through the clock mux and its short tree, so its
flip-flops see the shift edge well before the ``vclk`` flip-flops do. A link
from an ``hclk`` flip-flop into a ``vclk`` one would therefore miss hold by
about the difference in insertion, while the one link the other way is safe.
Chain
``k = 4 * g + c`` of group ``g`` runs from ``scan_in[k]`` to ``scan_out[k]``,
so no chain leaves its group and the chains of a group differ by at most one
flip-flop. Groups of 4386 to 4479 would give chains of 1096 to 1120, 2.2%
apart. A chain never ends on the first flip-flop of a synchronizer, whose
capture could be metastable at ``scan_out``. The last other flip-flop of the
region ends it instead.

The kit's scan flip-flop has only an inverted output, QN, which drives the
next SI, so every stage inverts. Flip-flop ``i`` of a chain holds ``scan_in``
inverted ``i - 1`` times, and ``scan_out[k]`` gives ``scan_in[k]`` inverted as
many times as the chain is long, so a chain's parity is its length.
``scan_out[k]`` is the last QN ANDed with ``scan_en`` in a gate placed beside
that flip-flop, so it is low in functional operation. The stage writes the
scan definition for the chip beside the database (``rysyn_mvm.scan``), with
each chain's ports, group, phase, length, inversion and order of flip-flops,
and the rules for ``scan_en``, the phases and the inversion. The chain check (``make check-scan``) traces
every chain from its port and fails on a branch, an open link, a flip-flop of
another group, a flip-flop outside the chains, a chain ending on a
synchronizer, or lengths more than 5% apart.

In ``shift`` the chip's test controller runs ``vclk`` at 400 MHz. The phase
ring ``mvm_phase_ring`` is a four-bit one-hot ring, outside the chains, on a
free-running gate. It is loaded with ``0001`` on every edge while ``scan_en``
is low and rotates on every edge while ``scan_en`` is high. Each group-g gate
has its test enable driven by ``scan_en`` AND ring bit g, while the
functional enable is forced low, so group g receives every fourth edge: edges
``4m + g + 1`` after ``scan_en`` rises. The groups shift at 100 MHz with edges
2.5 ns apart. The stagger adds no cell to the functional clock path, because
the gates are there in any case. ``scan_phase`` shows the ring, ANDed with
``scan_en``, at the boundary.

While ``scan_en`` is high, ``mvm_clock_mux`` gives the ``hclk`` domain
``vclk``, so every flip-flop shifts from one source. The macro clock gates
have no test enable, and their functional enable is forced low while
``scan_en`` is high, so the macros are idle in shift.

``scan_en`` may change only while ``vclk`` and ``hclk`` are both held low.
The clock gates are latch-based ICG cells. A gate's latch is transparent
while its clock is low, and its output is the clock ANDed with the latch, so
the output stays low while the clock is low whatever the enables do, and a
change of enable takes effect at the next rising edge. The phase ring's load
while ``scan_en`` is low makes that edge go to group 0 from any earlier
state. The clock mux is a combinational AO22 cell, so it switches without a
runt pulse only while both of its clock inputs are low. The clocks must
therefore have fallen at the clock mux before ``scan_en`` reaches its select,
and must stay low until ``scan_en`` has settled, with setup, at every gate
enable and test enable, every SE pin, the phase ring and the mux select.
The clocks are held low from 1 ns before a change of ``scan_en``, which
covers the fall of the clock at the mux (about 0.4 ns after the port at SS),
to 2.5 ns after it, one ``vclk`` period of shift. The shift constraints bound
every path from ``scan_en``, to the clock gate inputs, the SE pins and the
phase ring, to 1 ns with setup, the sign-off's limit on a path delay, well
inside that 2.5 ns, and give ``scan_en``, like the resets, no input delay on a
clock. The buffer tree that the placement and tree stages build for slew
alone takes about 1.4 ns at SS to the farthest SE pins, so the shift stage
after the clock tree and the repair stage after routing repair these paths
for setup. The two select pins of the clock mux are no timing endpoint, so
an own check holds the arrival of ``scan_en`` there to the same 1 ns at SS
and FF on the final database.

Floorplan
---------

The core is 273.456 x 227.880 um inside a 2.16 um margin, so the die is
277.776 x 232.200 um (64,500 um2, against the limit of 65,000 um2). The
figures were derived once, at RTL freeze, from the synthesized netlist of
the frozen RTL: 19,299 um2 of cells and 14,348 um2 of macros at 54%
utilization give 62,310 um2 of core, which at 1.2:1 width to height and
rounded to whole rows (0.27 um) and sites (0.054 um) gives the outline. The
floorplan settings hold the outline itself since then, so that a later
netlist cannot move it. Data flows west to east.

- The eight banks stand in the western half in two rows of four. Their pins
  are all on one vertical edge, on M4, so the banks are mirrored in pairs to
  face a shared vertical channel that holds each bank's address, write and
  read registers.
- A horizontal channel between the two bank rows carries the source stream
  from the west edge to the write buffer and the walker.
- The lanes form a column east of the banks, lane 0 at the north. The cluster
  sits east of the lanes at mid-height, because it gathers from all of them.
  Resolve lies east of the cluster.
- The two queue macros stand at the east edge in default orientation, pins
  facing west toward resolve, with the output register and the ``hint_`` pins
  beside them.
- The configuration unit sits at the south edge near the ``ahb_`` pins, which
  share that edge with the ``scan_`` pins and, near its middle, the clock and
  reset pins.

Macros block M1 to M4, and signals cross them on M5 to M7. Signals use M1 to
M7. The power grid uses M1 and M2 rails, M5 and M6 straps, a macro grid over
every SRAM joining its M4 pins, and M7, M8 and M9 straps under the bumps.

Power and bumps
^^^^^^^^^^^^^^^

Bumps are on a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um and
VSS at (50i, 50j) um from the die origin, including VSS bumps on the die edge
and corners. Each bump lands on a 20 um square pad, and its feed points are the
M9 straps of its rail under the part of the pad inside the die. The M9 straps
run under the bump columns of their rail, so every pad covers at least two
straps. The chip's bump map must keep this alignment.

Static IR drop must stay within 3% per rail at 1.25 times functional peak
power and in shift. Static drop is linear in current, so the peak workload
itself is held to 2.4%. Functional peak is four saturated lanes on
bipredicted source while the fetch fills the other band, with 4 mW for each
active bank and 3 mW for each queue macro. In shift, random scan data toggles
at half rate, each group's switching charge is spread over the 2.5 ns before
the next group's edge, and the macros are idle. SLVT cells are at most 25% of
all cells.

Budgets
-------

Throughput
^^^^^^^^^^

Eight 4Kp60 inputs give ``8 * 960 * 540 * 60`` = 248.8 M entries a second.
On the six-rendition ladder from 2160p (scale factors 1, 3/2, 2, 3, 4 and 6)
each footprint is a whole number of entries, so each bipredicted entry gives
two contributions for each rendition, twelve in all: 2.99 G a second, which is
3352 contributions per 1000 ``vclk`` cycles. Rounding each block up to whole
cycles at four lanes costs 2, 5, 8, 18, 32 and 72 cycles for blocks of 8, 18,
32, 72, 128 and 288 contributions, which is 3.056 cycles an entry and 3927 per
1000 cycles. The design has 15% for stalls. The sustained rate is the lesser of
``LANES`` contributions a cycle and two entries a cycle times the
contributions per entry: uni-predicted source at one rendition of 2:1 is held
by the stream to four contributions in two cycles' worth of entries, a block
every eight cycles instead of four.

Timing
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - ``vclk``
     - 1.1223 ns, uncertainty 25 ps setup and 8 ps hold
   * - ``hclk``
     - 2.5 ns, uncertainty 75 ps
   * - Clock tree
     - insertion at most 350 ps, skew within 80 ps, at SS and FF
   * - Source stream ports
     - 450 ps outside the block, each direction
   * - Hint stream ports
     - 560 ps outside the block, each direction
   * - AHB-Lite ports
     - 1.25 ns outside the block
   * - Scan ports
     - 4 ns outside the block, in ``shift``
   * - Crossings between ``hclk`` and ``vclk``
     - at most 1.0 ns: the ``vclk`` period less 80 ps of skew and 25 ps of
       uncertainty
   * - Port drive and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF

Port budgets count from the mean clock arrival at the block's registers,
because the neighbouring decoder and encoder close their trees to the same
350 ps. An insertion much shorter than theirs would open a hold race at the
hint port that no frequency cures, so the tree is built toward 350 ps, not
merely under it. The registers on the ``src_`` and ``hint_`` ports must see
their clock between 270 and 350 ps at SS. At FF the window is the SS window
scaled by the tree's own FF-to-SS delay ratio, and the integration notes give
the measured arrivals at both corners.

Size
^^^^

Cells are counted by Yosys at the SS corner with the hierarchy kept, each unit
without its clock gate wrappers. The first synthesis at full size, with four
lanes, gave 147,737 cell instances (run 1 of the run records) and the timing
changes of run 2 raised the count to 163,330. The figures below are from the
syntheses at commits ede5759 and c8a66d9, the second being the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Unit
     - Planned cells
     - Run 2 (a8fbc6c)
     - Commit ede5759
     - Commit c8a66d9
   * - lanes (4)
     - 18,000
     - 31,780
     - 30,952
     - 22,016
   * - cluster
     - 16,000
     - 41,039
     - 39,788
     - 39,454
   * - resolve
     - 8,000
     - 61,284
     - 45,523
     - 45,757
   * - fetch, with the bank wrappers
     - 6,000
     - 20,051
     - 20,043
     - 19,004
   * - queue and output
     - 2,000
     - 2,278
     - 2,343
     - 2,254
   * - configuration
     - 2,500
     - 6,100
     - 6,112
     - 5,819
   * - clock gates, synchronizers and top
     -
     - 798
     - 910
     - 1,061
   * - total
     - about 52,500
     - 163,330
     - 145,671
     - 135,365

Four lanes already exceed the planned 50,000, so ``LANES`` stays at 4, the
least the requirements accept, and the planned size is corrected to about
136,000 cell instances, under the 150,000 (1.5 times the sign-off's ``cells``
figure of 100,000) that the size check accepts. Most of the excess does not
scale with ``LANES``. Resolve carries the full-width variance test at two
slots a cycle, and its two reciprocal tables take about 12,000 cells (an
estimate from a trial synthesis in which nine more columns a table added
8,800). The cluster's 6-to-2 compressors over 8 slots of 174 bits, with their
lane selection, make up most of its count. 17,314 of the cells are scan
flip-flops, each with the inverter that its inverted output needs. The
synthesis of run 5 (commit 91ea6ed, with the fetch unit's later changes)
gave 145,606 cells. The synthesis of the frozen RTL gives 135,371 after scan
and tie cells, with 18,040 scan flip-flops.

Until commit c8a66d9 the synthesis script gave ABC a command string of its
own, into which Yosys inserts the delay target only where the string asks
for it, so ABC mapped every module for its least delay. The timing changes
after run 5 then shortened resolve's longest path and with it the bound under
which ABC recovers area, and resolve grew to 62,651 cells. With the 1000 ps
target passed to the mapper, resolve maps to 45,757 cells and the lanes to
5,504 each, and the placed design meets its bound (run 10 of the run
records). A target of 1050 ps saves under 1% more and misses by 237 ps.

The reduction from run 2 has three parts. Adders that have most of a cycle
(the hand-off, the lane outputs, and resolve's difference, means and scaled
hints) are Brent-Kung prefix trees, where synthesis otherwise builds
Kogge-Stone trees. Resolve reads its record from the ranking list in the
cycle after a set's last pair, so only the set header has a register of its
own, and its mean products keep only the bits above the least shift. Removing
the long paths of run 2 also let synthesis map resolve with fewer duplicated
gates. The flip-flops went from 17,249 to 17,314, because the timing changes
added local reset copies, booth digit registers and select copies, and the
record change removed about 210.

Synthesis maps the RTL's register arrays to flip-flops word by word ahead
of its generic passes. Its memory passes otherwise join the words of small
arrays into wider ones (``table_key`` of the cluster, 8 words of 5 bits,
became 2 of 20), and the flip-flops then carry names of other words than the
RTL's, by which sign-off pairs the final netlist with the RTL. With it the
frozen RTL synthesizes to 135,295 cells, with the same 18,040 scan
flip-flops and the same flip-flops in every unit.

RTL freeze
----------

The RTL was frozen at commit c8a66d9, the RTL of run 10 and of the full runs
up to run 25. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit. The one change since, commit
df74304, names the testbench's ``edges`` and ``hreset`` runs, which failed on
c8a66d9; it synthesizes to 135,233 cells with 18,041 scan flip-flops, one
more than before (``last_left`` of the configuration unit). Coverage runs
in CI with the bench and the mutants.
