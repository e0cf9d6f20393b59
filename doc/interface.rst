Rysyn-MVM interface
===================

Rysyn-MVM takes a decoded motion field on the source stream, one 64-bit entry
for each 4x4 block of the source picture, and returns one 256-bit hint record
for each 8x8 block of every enabled output rendition on the hint stream. It is
configured over AHB-Lite on the fabric clock ``hclk``. Everything else runs on
``vclk``. This document states what is seen at the ports and registers, to the
level a testbench needs. The internal organization is in the Rysyn-MVM
specification.

Ports
-----

The source stream enters on the west edge, the hint stream leaves on the east
edge, and configuration, test, clock and reset ports sit on the south edge.
``vclk`` and ``hclk`` are asynchronous. ``vclk`` runs at 125 to 891 MHz and
``hclk`` at 250 to 400 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``vclk``
     - in
     -
     - Video clock, 891 MHz
   * - ``vrst_n``
     - in
     - async
     - Reset of the ``vclk`` domain, active low
   * - ``hclk``
     - in
     -
     - Fabric clock, 400 MHz, asynchronous to ``vclk``
   * - ``hrst_n``
     - in
     - async
     - Reset of the ``hclk`` domain, active low
   * - ``src_valid``
     - in
     - vclk
     - Source beat valid
   * - ``src_ready``
     - out
     - vclk
     - Source beat accepted when high with ``src_valid``
   * - ``src_data[127:0]``
     - in
     - vclk
     - Two entries; bits 63:0 hold the left (even) entry column
   * - ``hint_valid``
     - out
     - vclk
     - Hint beat valid
   * - ``hint_ready``
     - in
     - vclk
     - Hint beat taken when high with ``hint_valid``
   * - ``hint_data[127:0]``
     - out
     - vclk
     - Record bits 127:0 on the first beat, 255:128 on the second
   * - ``hint_last``
     - out
     - vclk
     - High on the second beat of a record
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - hclk
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_mode``
     - in
     - static
     - Test mode, high in shift and capture
   * - ``scan_in[15:0]``
     - in
     - shift
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - shift
     - Scan chain outputs, low while ``scan_en`` is low; chain ``k`` runs
       from ``scan_in[k]`` to ``scan_out[k]`` in shift group ``k / 4``
       (rounded down), and each of its flip-flops inverts
   * - ``scan_phase[3:0]``
     - out
     - vclk
     - Shift phase: bit g is high in the ``vclk`` cycle whose rising edge
       ends it clocks shift group g; all low while ``scan_en`` is low

In functional operation ``scan_en`` and ``scan_mode`` are held low. The
``ahb_hburst`` and ``ahb_hprot`` inputs are not used. A burst is served as a
sequence of single transfers.

Source entries
--------------

Each entry describes one 4x4 block of the source picture. Vectors are in
quarter-pel units of the source picture, two's complement.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``mode``
     - 0 intra, 1 list 0 only, 2 list 1 only, 3 bipredicted
   * - 5:2
     - ``ref0``
     - Reference index in list 0
   * - 9:6
     - ``ref1``
     - Reference index in list 1
   * - 22:10
     - ``mv0x``
     - List 0 vector, horizontal, signed 13 bits
   * - 35:23
     - ``mv0y``
     - List 0 vector, vertical, signed 13 bits
   * - 48:36
     - ``mv1x``
     - List 1 vector, horizontal
   * - 61:49
     - ``mv1y``
     - List 1 vector, vertical
   * - 63:62
     - reserved
     - Ignored

An intra entry gives no contribution. A list 0 entry gives one contribution
with key ``{0, ref0}`` and vector ``(mv0x, mv0y)``, a list 1 entry one with key
``{1, ref1}`` and vector ``(mv1x, mv1y)``, and a bipredicted entry gives both,
list 0 first. The 5-bit key is the reference list in bit 4 and the index in
bits 3:0.

Source stream
-------------

A stripe is ``SRC_ROWS`` rows of ``2 * SRC_WORDS`` entries. The stream carries
it in raster order, one word of two entries a beat: row 0 words 0 to
``SRC_WORDS - 1``, then row 1, and so on. Entry column ``i`` of the stripe lies
at source pixel ``4 * (STRIPE_X0 + i)``. Exactly ``SRC_ROWS * SRC_WORDS`` beats
are taken for each stripe.

``src_ready`` is low while the ``vclk`` domain is in reset, while no stripe
runs, once the stripe's last beat has been taken, and while the store is full.
A beat may be offered at any time. ``src_valid`` may fall without a transfer,
and ``src_data`` is read only in the cycle of a transfer.

Output blocks
-------------

Positions inside the block are measured in sixteenths of a source pixel. Each
rendition ``r`` has a footprint ``F = FOOT`` in sixteenths, the width and height
of one of its 8x8 output blocks on the source grid (128 at scale 1, 192 at 3/2,
256 at 2:1, 384 at 3:1, 512 at 4:1 and 768 at 6:1). Output block column ``c``
and row ``b`` cover, in frame coordinates::

    x from c * F to (c + 1) * F
    y from b * F to (b + 1) * F

A rendition has block columns ``COL_FIRST`` to ``COL_LAST`` in this stripe and
block rows 0 to ``ROWS - 1``. Source entry ``(i, j)`` covers ``x`` from
``64 * (STRIPE_X0 + i)`` to ``64 * (STRIPE_X0 + i + 1)`` and ``y`` from
``64 * j`` to ``64 * (j + 1)``. Its overlap with a block has width ``w`` and
height ``h``, each from 0 to 64, and area ``a = w * h``. Entries with ``a = 0``,
which only touch the block at an edge, and entries in rows at or below
``SRC_ROWS`` give no contribution. A block row that reaches below the source is
therefore mapped from the rows that exist.

Sums and variance test
^^^^^^^^^^^^^^^^^^^^^^

The contributions of a block are grouped by key into at most eight slots. A
slot is taken by a key at its first contribution in walk order (below). A
contribution whose key finds no slot, because eight other keys hold them, is
dropped and sets the record's overflow flag. For each slot, over its
contributions with area ``a`` and vector ``(x, y)``::

    A   = sum of a
    SX  = sum of a * x          SY  = sum of a * y
    SXX = sum of a * x * x      SYY = sum of a * y * y

The widths are 20 bits for ``A``, 33 bits signed for ``SX`` and ``SY``, and 44
bits for ``SXX`` and ``SYY``. None of them can overflow. A slot is dropped as
too scattered when::

    A * (SXX + SYY) - (SX * SX + SY * SY)  >  VAR_THRESH * A * A

computed exactly at full width. The left side is ``A`` squared times the total
variance of the slot's vectors, so ``VAR_THRESH`` is a variance in quarter-pel
squared.

Ranking and scaling
^^^^^^^^^^^^^^^^^^^

The slots that are kept are ranked by ``A``, the largest first. Equal areas go
to the slot taken first. The first four give hints 0 to 3. The mean vector of
a slot is formed with a reciprocal of ``A`` to 12 bits, then scaled to the
output grid. With ``e`` the position of the leading one of ``A``::

    M     = (A << (19 - e)) >> 10            10 bits, 512 to 1023
    R     = floor(2**20 / M)                 1025 to 2048
    mean  = (SX * R + 2**(e + 10)) >>> (e + 11)
    hint  = (mean * SCALE + 2**14) >>> 15, limited to -4096 .. 4095

``>>>`` is an arithmetic shift, which rounds toward minus infinity, so the
added terms round halves upward. ``SCALE`` is the rendition's register, nominally
``round(2**22 / F)``. The vertical component uses ``SY`` alike.

Walk order
^^^^^^^^^^

Slot allocation, ties in ranking and the overflow rule depend on the order of
contributions, which is fixed:

1. Block rows are taken one at a time over all enabled renditions. The next is
   the one whose last source row, ``min(SRC_ROWS - 1, floor(((b + 1) * F - 1) / 64))``,
   is smallest. Equal last rows go to the lower rendition number.
2. In a block row, the blocks go from ``COL_FIRST`` to ``COL_LAST``.
3. In a block, entries go in raster order, top row first and left to right.
4. In an entry, the list 0 contribution comes before the list 1 contribution.

Hint records
------------

Every output block gives exactly one record, also when it has no contribution.
Records leave in walk order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``column``
     - Output block column ``c``
   * - 19:10
     - ``row``
     - Output block row ``b``
   * - 22:20
     - ``rendition``
     - Rendition number, 0 to 5
   * - 25:23
     - ``count``
     - Valid hints, 0 to 4
   * - 29:26
     - ``used``
     - Slots taken in the block, 0 to 8
   * - 33:30
     - ``dropped``
     - Slots dropped by the variance test, 0 to 8
   * - 34
     - ``overflow``
     - At least one contribution found no slot
   * - 35
     - ``stripe_last``
     - Last record of the stripe
   * - 47:36
     - reserved
     - Zero
   * - 48 + 52k + 51 : 48 + 52k
     - hint ``k``
     - Hint ``k``, for ``k`` from 0 to 3

.. list-table:: Hint fields, bit offsets within a hint
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``mvx``
     - Scaled mean vector, horizontal, signed
   * - 25:13
     - ``mvy``
     - Scaled mean vector, vertical, signed
   * - 30:26
     - ``key``
     - Reference list and index
   * - 50:31
     - ``area``
     - Slot area ``A``
   * - 51
     - ``valid``
     - Hint present

A hint beyond ``count`` is all zeros.

Hint stream
-----------

A record leaves as two beats, bits 127:0 and then bits 255:128 with
``hint_last`` high. ``hint_valid`` is low while the ``vclk`` domain is in reset.
Once ``hint_valid`` is high, it stays high and ``hint_data`` and ``hint_last``
stay unchanged until ``hint_ready`` takes the beat. ``hint_ready`` may be low
for any time. The block holds 128 records, after which the mapping stops until
records are taken.

Stripe operation
----------------

Software writes the stripe and rendition registers while the block is idle,
then sets ``CTRL.START``. The block checks the configuration. A configuration
that fails a check is refused: no stripe runs, ``STATUS.CFG_ERROR`` and
``IRQ_STATUS.REFUSED`` are set, and ``STATUS.BUSY`` falls, at the 20th rising
edge of ``hclk`` after the edge that ends the data phase of the ``START``
write. Otherwise the
settings are handed to the ``vclk`` domain at the 21st rising edge of ``hclk``
after the edge that ends the data phase of the ``START`` write (the hand-over
edge), and the stripe runs. It ends once its last source beat has been taken
and the record marked ``stripe_last`` has left on the hint stream, which sets
``IRQ_STATUS.DONE``. The next stripe can then be started.

The checks, for each enabled rendition, with ``X0 = STRIPE_X0``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Reason
   * - ``128 <= FOOT <= 768``
     - Footprint between scale 1 and 6:1
   * - ``COL_FIRST <= COL_LAST``
     - At least one block column
   * - ``COL_FIRST * FOOT >= 64 * X0``
     - First block starts inside the stored stripe
   * - ``(COL_LAST + 1) * FOOT <= 64 * (X0 + 2 * SRC_WORDS)``
     - Last block ends inside the stored stripe
   * - ``ROWS >= 1`` and ``(ROWS - 1) * FOOT < 64 * SRC_ROWS``
     - Every block row starts inside the source

At least one rendition must be enabled, ``SRC_WORDS`` must be 1 to 64 and
``SRC_ROWS`` at least 1.

Registers
---------

Every register is 32 bits wide at a word address. Unused bits and addresses
not listed read as zero. The reset values are those after ``hrst_n``. A read
returns the register as it stands in the read's data phase, so it shows a
write that completed just before it, event bits of ``STATUS`` and
``IRQ_STATUS`` included.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - fixed
     - 0x4D564D00 plus the number of lanes
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``, bit 1 ``SNAP``; reads as zero
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``CFG_ERROR``, bit 2 ``SNAP_READY``,
       bit 3 ``ABORTED``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``DONE``, bit 1 ``ABORT``, bit 2 ``REFUSED``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, one for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``STRIPE_X0``
     - RW
     - 0
     - bits 9:0, first entry column of the stripe in the frame
   * - 0x018
     - ``SRC_WORDS``
     - RW
     - 0
     - bits 6:0, words in a source row, 1 to 64
   * - 0x01C
     - ``SRC_ROWS``
     - RW
     - 0
     - bits 9:0, entry rows in the stripe
   * - 0x020
     - ``VAR_THRESH``
     - RW
     - 0
     - bits 15:0, variance limit in quarter-pel squared
   * - 0x024
     - ``SNAP_CONTRIB``
     - RO
     - 0
     - Snapshot of contributions accumulated into slots
   * - 0x028
     - ``SNAP_OVERFLOW``
     - RO
     - 0
     - Snapshot of contributions dropped for lack of a slot
   * - 0x02C
     - ``SNAP_RECORDS``
     - RO
     - 0
     - Snapshot of records sent on the hint stream
   * - 0x100 + 0x10 r
     - ``REND_CTRL`` r
     - RW
     - 0
     - bit 0 enable, bits 25:16 ``FOOT``
   * - 0x104 + 0x10 r
     - ``REND_COLS`` r
     - RW
     - 0
     - bits 9:0 ``COL_FIRST``, bits 25:16 ``COL_LAST``
   * - 0x108 + 0x10 r
     - ``REND_ROWS`` r
     - RW
     - 0
     - bits 9:0 ``ROWS``
   * - 0x10C + 0x10 r
     - ``REND_SCALE`` r
     - RW
     - 0
     - bits 15:0 ``SCALE``

Rendition ``r`` runs from 0 to 5.

``STATUS.BUSY`` is high from an accepted ``START`` until the stripe's end or
abort has been seen on ``hclk``, and while the ``vclk`` domain still reports a
stripe that runs or a completion not yet answered. It falls at the ``hclk``
edge that sets ``DONE``, ``ABORT`` or ``REFUSED`` for that ``START``, so a
read never shows ``BUSY`` low before the bit is set, nor high after it. A stripe that outlives ``hrst_n`` sets none of these bits (see
Resets). ``CFG_ERROR`` tells whether the last ``START`` was refused. It takes
the result of each ``START``'s check at the 20th edge given in Stripe
operation, and keeps its old value until then. ``ABORTED`` tells whether the
last stripe was ended by ``vrst_n``. It changes only at the edge that sets
``DONE`` or ``ABORT``, so a refused ``START`` leaves it as it was.
``SNAP_READY`` is low after ``hrst_n`` until a snapshot has been taken.

Responses
^^^^^^^^^

Only word transfers (``ahb_hsize`` 2) are accepted. Each transfer takes the
wait states and gets the response below, where ``BUSY`` is its value in the
transfer's data phase. An ERROR response takes the two cycles that AHB-Lite
requires, ``ahb_hreadyout`` low and then high, both with ``ahb_hresp`` high.
The wait states of the table come before it, with ``ahb_hresp`` low.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Transfer
     - Wait states
     - Response
     - Effect
   * - Read of any address
     - 0
     - OKAY
     - None
   * - Write to ``IRQ_STATUS`` or ``IRQ_ENABLE``
     - 0
     - OKAY
     - Written
   * - Write to a configuration register (``STRIPE_X0`` to
       ``VAR_THRESH`` and the rendition registers), ``BUSY`` low
     - 0
     - OKAY
     - Written
   * - Write to a configuration register, ``BUSY`` high
     - 0
     - ERROR
     - None
   * - Write to ``CTRL``, ``BUSY`` low
     - 0
     - OKAY
     - ``START`` and ``SNAP`` taken
   * - Write to ``CTRL``, ``BUSY`` high, ``START`` clear
     - 1
     - OKAY
     - ``SNAP`` taken
   * - Write to ``CTRL``, ``BUSY`` high, ``START`` set
     - 1
     - ERROR
     - ``START`` ignored, ``SNAP`` taken
   * - Write to a read-only register (``ID``, ``STATUS`` and the ``SNAP_``
       registers) or to an address not listed, ``BUSY`` low or high
     - 0
     - OKAY
     - None
   * - Read or write of another size
     - 0
     - ERROR
     - None

The wait state of a write to ``CTRL`` while ``BUSY`` is high is there because
whether it is refused depends on the write data, which arrives too late in the
cycle to decide the response. A transfer in the last cycles of the ``hclk``
domain's reset waits longer (see Resets).

Counters and snapshots
^^^^^^^^^^^^^^^^^^^^^^

Three 32-bit counters on ``vclk`` count contributions accumulated into slots,
contributions dropped for lack of a slot, and records whose second beat has
left. They wrap, and only ``vrst_n`` clears them. The first two advance by up
to four in a cycle, so they are never read directly. Writing ``CTRL.SNAP`` with
no snapshot in progress clears ``SNAP_READY`` and asks ``vclk`` to copy all
three counters at once. ``SNAP_READY`` rises when the copy is complete, and the
``SNAP_`` registers then hold it until the next ``SNAP``. A snapshot is in
progress from the edge that ends the ``SNAP`` write's data phase until the edge
that sets ``SNAP_READY``. A ``SNAP`` while one is in progress is ignored.

Interrupt
^^^^^^^^^

``ahb_irq`` is registered. It follows the OR of ``IRQ_STATUS`` AND
``IRQ_ENABLE`` one ``hclk`` cycle later, on setting and on clearing. Writing one to a bit of ``IRQ_STATUS`` clears
it. ``DONE`` is set when a stripe ends, ``ABORT`` when a stripe is ended by a
reset of the ``vclk`` domain alone, and ``REFUSED`` when a ``START`` is
refused.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``IRQ_STATUS`` write-one-to-clear in the cycle its bit is set
     - The bit stays set, so the event is not lost
   * - ``START`` and ``SNAP`` in one write
     - Both are taken; ``START`` obeys the busy rule, ``SNAP`` its own, and
       the response is ERROR when ``START`` is refused
   * - ``START`` while ``BUSY``
     - ERROR response, ignored
   * - ``SNAP`` while a snapshot is in progress
     - Ignored, OKAY response
   * - Source write and a walker read on one bank
     - The read goes first, and the write waits in the write buffer; order
       is not visible at the ports
   * - Record write and a read on one queue macro
     - Free order inside the block; records leave in walk order
   * - Two contributions of one cycle with a new key each
     - Slots are given in lane order, which is walk order

Resets
------

Each reset is asserted asynchronously and released in step with its clock.
Each must stay low for at least four cycles of its clock, with the clock
running. That covers the synchronous clear of every register, which for the
``vclk`` pipeline comes at the second edge through each unit's registered
copy of the reset, and the handshakes between the domains, which both sides
reset to their idle state. The Rysyn-MVM specification derives the length in
its section Resets.

While ``vrst_n`` is low, ``src_valid`` must be low, and while ``hrst_n`` is
low, the AHB-Lite master must drive ``ahb_htrans`` as IDLE, as the
valid/ready stream and AHB-Lite protocols require of a master in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Its own domain
     - The other domain
   * - ``vrst_n`` alone
     - The stripe in progress, the stored source rows, the pipeline, the
       queued records and the counters are cleared. ``src_ready`` and
       ``hint_valid`` are low from the assertion until the reset has been
       released for two ``vclk`` cycles.
     - Configuration registers keep their values. A stripe in progress ends
       as aborted: ``STATUS.ABORTED`` and ``IRQ_STATUS.ABORT`` are set and
       ``BUSY`` falls. A stripe that has ended on ``vclk`` but whose ``DONE``
       is not yet set when ``vrst_n`` falls may be reported with ``ABORT``
       and ``ABORTED`` instead of ``DONE``, and exactly one of the two is
       set. A snapshot in progress completes with the cleared counters, or
       with those from before the reset where ``vclk`` had already copied
       them.
   * - ``hrst_n`` alone
     - Registers return to their reset values and a pending interrupt is
       cleared. ``ahb_hreadyout`` is high while ``hrst_n`` is low.
     - A stripe in progress runs to its end on the settings that it took.
       ``BUSY`` reads high from the first transfer after the reset until the
       ``vclk`` domain has finished it, and no ``DONE`` is reported for it.
   * - Both
     - Both domains return to their reset state.
     -

After ``hrst_n`` rises, the ``hclk`` domain leaves its reset at the second
rising edge of ``hclk``. A transfer whose data phase begins before then is held
with ``ahb_hreadyout`` low until the reset ends, and then completes as the
table in Registers gives, ERROR included. An address phase that ends at the
first of these edges therefore takes one wait state more than the table gives.

A reset during the hand-over
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A reset of one domain alone that meets the hand-over of a stripe, before
``src_ready`` has been high for it, leaves no part of a stripe. Either the
stripe runs in full, every beat taken and every record sent, or it takes no
beat at all. The outcome depends on the reset's timing against the hand-over
edge of its ``START``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Reset
     - When
     - Outcome
   * - ``hrst_n``
     - Asserted before the hand-over edge
     - The stripe does not run
   * - ``hrst_n``
     - Asserted after ``src_ready`` has been high for the stripe
     - The stripe runs to its end on its settings, as for any stripe in
       progress
   * - ``hrst_n``
     - Asserted between these
     - Either of the two
   * - ``vrst_n``
     - Risen at least three ``vclk`` cycles before the hand-over edge
     - The stripe runs and sets ``DONE``
   * - ``vrst_n``
     - Asserted at or after the hand-over edge
     - ``ABORT`` and ``ABORTED`` are set. No beat is taken, unless
       ``src_ready`` has already been high, when the stripe in progress ends
       as aborted
   * - ``vrst_n``
     - Between these
     - Either the stripe runs and sets ``DONE``, or it takes no beat and sets
       ``ABORT``

``hrst_n`` clears ``IRQ_STATUS``, so none of its cases sets an interrupt bit.
When both resets are low at the same time, no stripe runs after them.
