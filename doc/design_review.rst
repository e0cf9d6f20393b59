Design review
=============

The plan of Rysyn-MVM was reviewed against the requirements by working
concrete cases through it: budgets recomputed, timing across boundaries and
corners, clock and power plans, and the design's own hazards. Each fault below
was shown by a failing case. The plan and the specification were then fixed.
The last column names the testbench run (``+test=...``) or flow run that
covers the case. Rows 13 to 18 come from a second review of the plan, and
rows 19 and 20 from the first stitched design.

.. list-table::
   :header-rows: 1
   :widths: 4 22 9 27 38

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 3/2 uni-predicted (9 contributions, 3 cycles) or scale 1
       bipredicted (8 in 2 cycles) with eight keys, resolve needs four cycles
       for the slots, and the next block's sums would overwrite the hand-off
       set.
     - serious
     - One hand-off set, filled only when resolve has taken the previous one;
       otherwise the pipeline holds (row 16).
     - ``+test=short_blocks``: back-to-back two- and three-cycle blocks with
       eight keys, checked record by record.
   * - 2
     - The ladder of 2160p, 1440p, 1080p, 720p, 540p and 360p on eight
       bipredicted 4Kp60 inputs needs 3352 contributions per 1000 cycles; a
       limit of 3255 passed a design 3% short.
     - serious
     - Limit of 3352 on that ladder, over two stripes of three bands with the
       band changes and the restart between stripes.
     - ``+test=workload``, ladder part, ``FIGURE contrib_per_kcycle``.
   * - 3
     - With a 512-pixel stripe pitch, a 6:1 block at column 10 needs entries
       120 to 131, and 128 to 131 belong to the next stripe.
     - moderate
     - Stripe pitch of 480 pixels, column ranges for each rendition, and a
       configuration check that refuses a footprint outside the stored width.
     - ``+test=edges``: first and last block columns of each rendition and
       refused configurations.
   * - 4
     - Sums of 20, 33 and 44 bits give 174 bits a slot, 5,568 flip-flops in
       carry-save form, and more cells than the cluster's budget.
     - moderate
     - Widths stated, one hand-off set with carries resolved, budget corrected
       from the first synthesis.
     - Cell count by unit in the specification, section Size.
   * - 5
     - Uni-predicted 2:1 source needs four entries a cycle and the stream
       brings two, so blocks take eight cycles, not four.
     - moderate
     - The sustained rate is stated as the lesser of ``LANES`` contributions
       and two entries a cycle.
     - ``+test=uni_rate`` checks the measured block rate.
   * - 6
     - One feed point a bump at 50 um read 2.7% of drop; the first bump map
       left bank corners 62 um from a VSS bump.
     - serious
     - VDD bumps at (25 + 50i, 25 + 50j) um, VSS at (50i, 50j) um, 20 um pads
       fed on every M9 strap under them, M9 straps under the bump columns.
     - Sign-off ``ir`` on the routed design (not run yet).
   * - 7
     - At the throughput bar the lanes are 81% busy, so a drop read over the
       whole workload understates the peak by about a third.
     - serious
     - A peak window in the workload run (one bipredicted 2:1 rendition, lanes
       saturated while the stream fills) that power and IR use.
     - ``+test=workload`` checks at least 3.8 contributions a cycle and a
       source beat in 90% of the window's cycles.
   * - 8
     - With only write enables forced off, all ten macros took every 400 MHz
       edge in shift: 5.4 mW, 4.3 mW of it in the bank area.
     - moderate
     - Each macro wrapper gates its clock with the access enable, forced low
       while ``scan_en`` is high.
     - ``make scan-flush`` fails on any macro clock edge while ``scan_en`` is
       high; it passes on a stitched netlist of the RTL of 90e190d, and has
       not yet run on a final netlist.
   * - 9
     - An address phase in the two ``hclk`` cycles after ``hrst_n`` rises was
       lost while ``ahb_hreadyout`` reported OKAY.
     - serious
     - Address-phase registers without reset, and such a transfer held with
       ``ahb_hreadyout`` low until the reset ends.
     - ``+test=hreset``: access in the first cycle after ``hrst_n`` rises.
   * - 10
     - Lowering ``scan_en`` with ``hclk`` running switches the clock mux and
       the forced enables at once, giving a runt edge.
     - serious
     - ``scan_en`` changes only with ``vclk`` and ``hclk`` held low, stated
       in the scan definition.
     - ``make scan-flush`` changes ``scan_en`` only with both clocks low and
       passes; the runt edge itself is not simulated.
   * - 11
     - A 1.1 ns crossing bound with 80 ps of launch skew lets one bit of a Gray
       count arrive after the next step's.
     - moderate
     - Bound of 1.0 ns in the limits; no counter crosses by Gray code (row 18).
     - Sign-off ``sdc`` and ``crossings``.
   * - 12
     - The tool allows 1.5 times the ``cells`` setting, so 140,000 cells would
       pass a ceiling of 100,000.
     - moderate
     - None: the ceiling is twice the planned size on purpose. The size is held
       by the count at synthesis.
     - Cell count by unit at every synthesis.
   * - 13
     - On 2160 lines the 68th block row of 540p needs source rows 536 to 543,
       of which 540 to 543 never arrive, so the walker would wait for ever or
       take the next stripe's rows.
     - serious
     - ``SRC_ROWS`` register; a block row's last source row is clamped to the
       stripe, and the rows below it give no contribution.
     - ``+test=edges``: a 540-row stripe at 4:1 that must end with its
       interrupt and a correct last row.
   * - 14
     - Cutting the sums to 16-bit mantissas before the variance test lost a
       variance of 400 at x = 1000 entirely, and at large motion it invented
       or lost small variances.
     - serious
     - The test is computed at full width, ``A * (SXX + SYY) - SX^2 - SY^2``
       against ``VAR_THRESH * A^2``, in a pipelined multiplier.
     - ``+test=variance``: dropped at a threshold of 399, kept at 400, and a
       case at large motion.
   * - 15
     - A tree of 220 ps passes an insertion limit of 350 ps, but the encoder
       captures at 350 ps, leaving a hold race of up to 130 ps at the hint
       port.
     - serious
     - The port registers' clock arrival is held to 270 to 350 ps at SS, and
       the clock report gives it at each corner.
     - ``make check-clock-tree``; it fails on run 5 (452 to 481 ps at SS),
       listed as open.
   * - 16
     - Holding only the walker does not stop blocks already in the lanes, so
       a later block was added to an earlier block's slots.
     - serious
     - ``pipe_hold`` freezes the fetch's pick and issue stages and every later
       stage to the accumulator input through the clock gate enables; the
       walker stops on its own stall flag, which reserves room for a full
       read in the issue queue.
     - ``+test=short_blocks`` and ``+test=backpressure``.
   * - 17
     - The phase ring's state at the start of shift was unknown to the test
       controller, so a load could be displaced by one bit.
     - serious
     - The ring is loaded with a fixed phase while ``scan_en`` is low, and
       ``scan_phase`` shows it at the boundary.
     - ``+test=registers`` raises ``scan_en`` and checks the rotation at the
       port. ``make scan-flush`` shifts through the real phase ring from the
       ports and passes on a stitched netlist of the RTL of 90e190d.
   * - 18
     - A counter that advances by up to four in a cycle changes two Gray bits
       at once, and a read between them decodes a count that went backwards.
     - moderate
     - Counters are read from snapshots taken by a request and acknowledge
       handshake.
     - ``+test=registers``: repeated snapshots during traffic never decrease.
   * - 19
     - With ``scan_en`` set to 1 at the port in ``shift``, OpenSTA took every
       clock gate's output as constant, since the gate's functional enable
       was then constant, so no shift-group path was timed.
     - serious
     - ``scan_en`` takes no case value in ``shift``, only the ``hclk``
       clock mux select does, and every ``scan_en`` path, to the SE pins,
       the gate enables and the phase ring, is bounded like a reset's. The
       mux select pins, which are no timing endpoint, have an own check.
     - Early sign-off run on the stitched database; ``make
       check-mux-select``.
   * - 20
     - The four shift groups held 4127 to 4553 flip-flops, so the chains of
       the stitched design at commit ccaecb9 were 10.5% apart against 5%.
     - moderate
     - Two gate groups moved (the resolve ranking list to group 1, one cluster
       description stage to group 3), giving groups of 4386 to 4479 on the
       synthesized netlist at commit ec0ca42.
     - Chain check, ``make check-scan``.
