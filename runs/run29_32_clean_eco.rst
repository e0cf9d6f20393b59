Runs 29 to 32: the tree stage of f7b72b4 to its end, and the ECO stage that closes it
=====================================================================================

Run 29 is a clean ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of
f7b72b4 from an empty build, the first run of the tree stage that centres
the ``vclk`` trunk buffers and takes the port buffer and the root to SLVT.
Runs 30 and 32 are ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of
later commits in run 29's build: make compares each stage's inputs by
content, found every stage up to the repair stage unchanged, kept run 29's
databases for them and built the ECO stage and everything after it again.
Run 31 is a clean ``make signoff`` of the commit that changes only the tree
stage's comments (see the end). All runs are at 10 threads, so each stage
repeats exactly.

Run 29, f7b72b4, from an empty build
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Figures (flow timing)
   * - tree (``6_cts``, 1430 s)
     - balancing target 370.1 ps (run 26: 410.0 ps), 1129 delay buffers
       (run 26: 1747); after the tree setup -234.1 ps and hold -63.7 ps,
       repaired to +0.8 ps and +9.7 ps at SS; 157,495 instances
   * - shift stages (403 and 293 s)
     - ``scan_en`` setup at SS -1104.6 ps, +48.8 and +100.3 ps after the
       two repair calls; shift hold +10.2 ps (SS) and +10.0 ps (FF)
   * - global routing (4319 s, of which about 31 minutes paused during CI)
     - setup -50.2 ps and hold -6.4 ps routed, +9.8 ps and +9.3 ps
       repaired, no overflow; 160,084 instances
   * - detailed routing (3700 s, 48.9 GB)
     - 0 violations, 996,126 um, 1,489,246 vias
   * - repair (extraction 60 s, clock 83 s, ``scan_en`` 164 s, shift
       187 s, func 409 s, full route 2979 s at 48.9 GB)
     - 1 clock gate sized up and cloned (73.3 to 68.1 ps); ``scan_en`` in
       shift +16.8 ps routed, +32.5 ps repaired at SS; shift hold at FF
       -2.0 ps routed, +10.0 ps with 339 buffers; func setup -14.1 ps, hold
       -7.2 ps and 20 slew pins routed, 497 instances changed or added;
       every signal net routed again (155,050 nets, 0 violations)
   * - ECO (f7b72b4's)
     - 97 threshold swaps: setup +13.8 ps at SS, hold -5.4 ps at FF at one
       endpoint; 3 drivers resized for slew, their nets routed again with
       0 violations (2129 s)
   * - final
     - setup +14.6 ps, hold +29.8 ps at SS

The make was stopped while it wrote the views, at the end of a session.
Read on a copy of run 29's final database with its extraction (scratch
scripts, not part of the flow):

- the own clock tree check passes at SS: the latest ``vclk`` register at
  346.9 ps, mean 317.9 ps, the 707 port registers at 312.2 to 342.9 ps;
- and fails at FF on the port registers' window: 206.8 to 236.0 ps against
  180.3 to 233.7 ps (the SS window scaled by the tree's FF to SS ratio,
  0.668), 21 registers outside, up to 2.3 ps over;
- ``func`` hold at FF: -5.3 ps at one endpoint,
  ``u_queue.macro[1].u_ram.u_macro/wd_in[179]``, a fakeram data input
  whose path (the launching flop, a hold buffer, an inverter and a wire
  buffer) is RVT throughout, so that no threshold swap slows it.

The tree stage's settings had aimed the final mean at about 307 ps, from
the offset between the balancing target and the final mean in release 1.0
and run 27 (63 ps); in run 29 the final mean lies 52.2 ps under the target
(370.1 against 317.9 ps), so the aim was 11 ps early and the FF port
registers reach past their window's top.

Tests on run 29's final database
--------------------------------

The further levels of the ``vclk`` trunk were taken to SLVT on copies of
run 29's final database (the procedure that the tree stage uses,
``trunk_to_slvt``), with its extraction, and read by the own clock tree
check at both corners. Level 1 is the port buffer, 2 the root, 3 and 4 the
next two levels (2 and 4 buffers), 5 the trunk's leaves (173 buffers).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Levels in SLVT
     - Buffers
     - ``vclk`` at SS, latest / mean / earliest
     - Port registers at SS (270 to 350 ps)
     - Port registers at FF (window)
   * - 2 (as built)
     - 2
     - 346.9 / 317.9 / 292.0 ps
     - 312.2 to 342.9 ps
     - 206.8 to 236.0 ps (180.3 to 233.7 ps), 21 outside
   * - 3
     - 4
     - 341.5 / 312.6 / 286.6 ps
     - 306.9 to 337.6 ps
     - 205.1 to 234.3 ps (181.9 to 235.8 ps)
   * - 4
     - 8
     - 336.3 / 307.1 / 281.4 ps
     - 301.6 to 332.3 ps
     - 203.4 to 232.5 ps (183.6 to 238.0 ps)
   * - all
     - 181
     - 322.5 / 294.6 / 268.6 ps
     - 289.1 to 318.6 ps
     - 199.5 to 227.9 ps (187.6 to 243.2 ps)

Every row but the first passes the check. The hand-off models' insertion
runs from the earliest early arrival of any clocked pin to the latest late
one, and their window's low end is 270 ps at SS; with the whole trunk the
earliest register lies at 268.6 ps, so the models would miss the window at
its low end, as run 28's did. Four levels keep about 11 ps above that end
and put the port registers 5.5 ps under the top of the FF window. Flow
timing of the four-level copy: ``func`` setup +16.1 ps at SS (as built
+14.6 ps), hold at FF -4.9 ps at the same fakeram input; 150 ``func``
endpoints read under the ECO stage's 10 ps hold margin at FF (117 scan
inputs, 15 data inputs of flops, 18 data inputs of that macro), each with
at least 760 ps of setup at SS.

Changes to the ECO stage
------------------------

- 219f4c1: ``flow/eco.tcl`` takes the ``vclk`` trunk's top four levels to
  SLVT before it reads the parasitics and constraints (the port budgets
  count from the mean arrival when the constraints are read), then swaps
  as before. ``flow/eco_slew.tcl`` lists every ``func`` endpoint under the
  hold margin at FF with a BUFx2 RVT delay buffer for each 12 ps that it
  lacks (at most three, and only where setup at SS keeps its margin after
  30 ps a buffer), and ``flow/eco_slew_route.tcl`` puts the buffers beside
  the pins, legalizes them with every other cell held and routes their
  nets with the resized cells' nets.
- 9a0af08: ``flow/eco_shift_hold.tcl``, at FF alone, adds the ``shift``
  endpoints under the margin to that list.
- 1f42159: ``flow/eco_slew_swap.tcl``, a stage of its own after
  the ECO stage (``8_slew.odb``), swaps the driver of each pin that the
  routing step left over the slew target one threshold step faster,
  keeping every wire.

Run 30, 219f4c1, in run 29's build
----------------------------------

Make kept run 29's stages up to the repair stage and built the ECO stage
again: 6 trunk buffers to SLVT (with the root and the port buffer, 8 of
the trunk's 181); routed setup -12.0 ps and hold -5.0 ps; 24 setup, 43
hold and 9 slew swaps (82 threshold swaps with the trunk's), setup +11.3
ps, hold -5.0 ps at one endpoint; 3 drivers resized as in run 29; 139
endpoints took 140 delay buffers (2 at ``wd_in[179]``), placed within
2.84 um of their pins; 288 nets routed again with 0 violations (2873 s,
48.5 GB); final stage at SS setup +10.2 ps, hold +36.6 ps; 386,325
instances with filler. The own checks that ran on its final database:
clock tree pass at SS (``vclk`` 336.3 ps, mean 307.2 ps, port registers
301.7 to 332.2 ps) and FF (232.4 ps, port registers 203.4 to 232.4 ps in
183.6 to 238.0 ps); reset, utilization and SLVT (16 cells) pass; shift IR
2.570%. Flow timing of its final database, one corner a session: ``func``
hold at FF +4.9 ps (``wd_in[109]`` of the same macro, not on the list
before the routing step), ``shift`` hold at FF -2.4 ps at one scan input,
``u_resolve.slot_half[1].square_x4[35]``, which the ECO stage did not
time; and the final stage's report showed 6 pins over 320 ps at SS, on
two nets, ``record_data[19]`` and ``record_data[27]``, each driven by an
INVx1 LVT across about 100 um to a wire buffer beside the queue macro's
pins (worst ``wire20686/A`` 359.3 ps), which the slew step had read under
304 ps before the routing step. Its sign-off (on 219f4c1, with run 28's
views committed) was stopped 22 minutes in, when the machine's memory and
swap were full with run 32's routing step beside it, so it gave no verdict;
of the checks that had ended, ``rebuilt`` failed (1 of 10: the committed
views were run 28's), ``electrical`` failed on the same 6 pins (worst 359.3
ps at SS), ``slack`` failed on ``shift`` hold at FF, -2.356 ps from
``scan_in[9]`` to ``u_resolve.slot_half[1].square_x4[35]`` (1 of 39,930
endpoints), and the other 16 that had ended passed.

Run 32, 9a0af08, 1f42159 and df0caff, in a copy of run 29's build
-----------------------------------------------------------------

The build of run 29 (up to the repair stage) was copied, and ``make
signoff`` of 9a0af08 built the ECO stage; the make was stopped when it
reached the final stage, and ``make signoff`` of 1f42159 built the slew swap
stage, the final stage, the GDS and the views (make kept the ECO stage,
whose inputs are the same in both commits). The make was stopped again
before sign-off, since sign-off's ``rebuilt`` compares the views with the
committed ones: ``make handoff-copy`` copied run 32's views, df0caff
commits them, and ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of
df0caff went straight to sign-off and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Figures (flow timing unless named)
   * - ECO stage, swaps (316 s)
     - as run 30: 6 trunk buffers to SLVT, 82 threshold swaps, setup
       +11.3 ps, hold -5.0 ps at FF before the buffers
   * - slew and hold steps (232 s and 99 s)
     - 3 drivers resized as in run 29; 139 ``func`` endpoints as in run
       30; ``shift`` at FF -1.5 ps at ``square_x4[35]`` before the buffers,
       1 endpoint added: 141 BUFx2 RVT at 140 endpoints
   * - routing step (3141 s, 48.9 GB)
     - 290 nets routed again, 0 violations, every net with wires before
       keeps them
   * - slew swap stage (371 s)
     - setup +12.2 ps, hold +4.9 ps (``func`` at FF) on the routed
       extraction; 6 pins over 320 ps on ``record_data[19]`` and
       ``record_data[27]`` (worst 357.9 ps); ``_198123_`` and ``_198145_``
       (INVx1) to SLVT: worst 313.1 ps, none over 320 ps, no wire changed
   * - final stage (585 s)
     - setup +11.7 ps, hold +36.6 ps at SS, no pin over 320 ps; 386,327
       instances with filler
   * - sign-off (df0caff, ``-j 10``, 22:41 to 23:15 UTC)
     - SIGNOFF PASS, 29 passed: setup / hold ``func`` SS +11.7 / +36.6 ps,
       TT +169.8 / +20.4 ps, FF +255.3 / +4.9 ps (``wd_in[109]`` of
       ``u_queue.macro[1]``); ``shift`` SS +51.4 / +23.2 ps, FF +426.0 /
       +4.9 ps; worst slew 313.1 ps; IR VDD 1.11%, VSS 0.76%; 69.95 mW;
       bench 40.1 s (note)
   * - own checks beside it
     - pass: reset, clock tree (``vclk`` 336.3 ps at SS, mean 307.2 ps,
       port registers 301.7 to 332.2 ps at SS and 203.4 to 232.5 ps at FF
       in 183.6 to 238.0 ps), utilization, SLVT (18 cells), shift IR
       (2.570%), mux select, scan flush, and every hand-off check but one;
       fail: the ``func`` models' ``vclk`` insertion, 263.3 to 335.0 ps at
       SS and 180.2 to 233.0 ps at FF, 6.7 and 6.3 ps under the windows'
       low ends

The models' low end lies about 18 ps under the earliest register's midway
latency (281.4 ps at SS), so the four trunk levels, chosen on the own clock
tree check, cost the models' window about 5 ps more than three would have.
A scratch script read the ``vclk`` register clock pins of run 32's final
database with the ``func`` SDC at SS: the earliest early arrival is 273.0
ps (``u_cluster.slot[5].carry[101]``, with the rest of slot 5's registers
within 1.5 ps) and the latest late arrival 346.5 ps
(``u_resolve.slot_half[1].area5[2]``), so the models' ends lie 9.7 and
11.5 ps under the flat ones. The models are written from the SDC without
its driving cells, the clock ports' included; whether that accounts for
the offset was not checked.

Run 31, a clean make of the tree stage's comment commit
-------------------------------------------------------

Run 31 is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from an empty
build of ac9c749, the commit that changes only the comments of the tree
stage's scripts and settings (on 219f4c1), moved to its later copies
(c9132cb, 8473dfd; the same scripts) while it waited. Make's stamps count
the scripts' text, so every stage from the tree stage on ran again. Its
``1_synth.v``, ``4_place.odb``, ``5_scan.odb`` and ``6_cts.odb`` are
identical byte for byte to run 29's, and its global routing stage gave run
29's figures (routed setup -50.2 ps and hold -6.4 ps, repaired +9.8 and
+9.3 ps, 160,084 instances; 3487 s, paused for about 20 minutes while run
32 routed). It was stopped during global routing once, when memory and
swap ran full. Its routing stage ended with run 29's wire length and via
count (996,126 um, 1,489,246 vias, 0 violations; 5525 s, of which 27
minutes paused while CI ran), and it was in its repair stage when this
record was last changed.
