Runs 24 and 25: slew swaps into SLVT, views from a seeded run, and a clean run
==============================================================================

Run 23 (af941bf) ended ``make signoff`` with SIGNOFF FAIL on ``slack``
(setup -0.68 ps at SS), ``electrical`` (7 pins over 320 ps at SS) and
``rebuilt`` (the committed views were run 22's). Commit ac6a93d mended the
setup reading (the ECO stage and the repair step read the routed parasitics
before the functional constraints). This record adds the slew repair, and
the two runs that followed: run 24, which builds the views to be committed,
and run 25, the clean run that must build them again.

Slew after the repair stage's full route
----------------------------------------

The 7 pins over the limit in run 23 were all on nets that the repair step
had not touched. Their drivers were already LVT, so the ECO stage's swaps
(RVT to LVT only) left them alone (run 23's ``eco.txt``: "not an RVT data
cell, left as it is"):

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - routing stage's wires (ps)
     - after the repair stage's full route (ps)
   * - ``wire20638/A``
     - ``_198271_`` INVx1, LVT
     - 259.8
     - 336.8
   * - ``wire19052/A``
     - ``_192686_`` AO221x1, LVT
     - 232.4
     - 333.2
   * - ``load_slew20640/A``
     - ``_198271_``
     - 255.6
     - 330.1
   * - ``wire19713/A``
     - ``_181871_`` AO221x2, LVT
     - 275.2
     - 325.0
   * - ``_192686_/Y``
     - ``_192686_``
     - 228.7
     - 321.3
   * - ``_192543_/C``
     - ``_192542_`` AO221x1, LVT
     - 249.4
     - 321.1
   * - ``_192587_/C``
     - ``_192586_`` AO221x2, RVT
     - 244.2
     - 320.3

Both columns were read in scratch sessions (not committed) on run 23's
``8_route.odb`` and ``8_repair.odb``, each extracted with the flow's rules
and timed with ``constraints/func.sdc`` read after the parasitics. Over the
680 input pins above 240 ps in either database, 25 were slower by more than
30% after the second full route and 43 faster by as much. The nets keep
their length; their long runs move between layers. For example, the net of
``_198271_`` ran 39.0 um on M5 and 44.4 um on M7 in the routing stage and
82.8 um on M7 after the repair stage; the net of ``_192686_`` went from
89.5 um on M7 to 92.2 um on M5. A larger slew margin in the repair step
would not bound this: some pins more than doubled.

The fix, in the ECO stage (commit 162e88f), keeps the wires. Each driver of
a pin over 304 ps (the 320 ps limit less 5%, set as the session's
``set_max_transition``) moves one threshold step at a time, RVT to LVT to
SLVT. A step stands only if it lowers the pin's slew and leaves setup and
hold within the stage's 10 ps margins, or no worse than they were. The
stage may turn at most 1% of the cells into SLVT; the specification
allows 25%. Setup swaps take LVT cells to SLVT once the RVT rounds end
short of the margin, and hold swaps step SLVT cells back to LVT.

On a copy of run 23's repaired database (scratch, the new stage's script
run on its own), the stage found 16 pins over 304 ps. It made 9 slew swaps,
7 of them into SLVT, and ended with no pin over 304 ps. Setup was +11.8 ps
and hold +2.8 ps, from -1.0 and +2.8 ps before.

Run 24: views from run 23's checkpoints
---------------------------------------

A clone of 162e88f, seeded
with run 23's checkpoints and stamps up to the routing stage
(``1_synth.v`` to ``8_route.odb``), ran ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` from 01:10 to 03:08 UTC on 2026-12-26. The first
try also ran the scan stage again, because its definition file had not been
copied; the stage's database came out equal byte for byte to run 23's, and
run 23's copy was put back before the run. The repair stage ran in full,
since ac6a93d changed its script.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time, peak
   * - repair: clock, shift
     - shift hold at FF -2.4 ps (1 endpoint) before, +10.0 ps after, 256
       buffers
     - 69 s and 141 s
   * - repair: slew and hold
     - routed: setup +16.6 ps, hold -17.7 ps (7 endpoints), 8 slew
       violations; 334 instances changed or added
     - 342 s, 8.9 GB
   * - repair: full route
     - 0 violations, 154,742 nets with wires, 1,000,959 um, 1,493,306 vias
     - 3063 s, 48.1 GB
   * - ECO
     - extracted: setup +1.4 ps, hold +4.0 ps, 8 slew violations (22 pins
       over 304 ps); 5 setup, 10 hold and 12 slew swaps, 9 cells SLVT;
       after: setup +20.3 ps, hold +4.0 ps, no pin over 304 ps
     - 243 s, 5.8 GB
   * - final
     - setup +20.3 ps, hold +31.0 ps (SS), 385,533 instances with fillers
     - 382 s, 5.6 GB

Sign-off (``--record``)::

    SIGNOFF FAIL rysyn_mvm (not signed off): 26 passed; failed: slack,
    electrical; open: rebuilt; not applicable: frozen, antenna, levels,
    faults, record

``slack`` and ``electrical`` failed only on their pending rows ("nothing
fails under the pending row ...: remove the row"). Every timing item
passed: setup +20.3 ps in ``func`` and ``capture`` at SS and +4.96 ps in
``shift`` at SS; hold +3.99 ps in ``func`` and ``capture`` at FF and
+6.5 ps in ``shift`` at FF. No pin was over 320 ps; the worst was
``load_slew20646/A`` at 301.9 ps at SS. ``rebuilt`` passed the LEF alone
against run 22's committed views. The bench's twelve runs took 37.2 s.

Own checks on run 24's final files: the clock tree check failed on
``vclk`` insertion at SS alone (357.1 ps at
``u_fetch.u_issue.queue_bank[3].slot[4].entry[49]``, mean 325.9 ps; skew
55.2 ps and the 707 port registers at 318.6 to 340.7 ps pass). The
hand-off checks failed on the ``func`` models' insertion window alone
(282.1 to 356.0 ps at SS, 182.1 to 234.6 ps at FF). Reset, SLVT (9 of
153,048 cells), utilization, shift IR (1.417%) and scan flush passed.

Commit 180e576 holds run 24's views, its ``runs/signoff.csv`` and its
pictures, and drops the pending rows for ``rebuilt``, slew and setup.

Run 25: the clean run
---------------------

A clean clone of 162e88f with an empty build folder ran ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` from 01:10 UTC on 2026-12-26, beside
run 24 (24 threads on 15 cores while both ran).

- At 02:42 the kernel killed its routing stage (out of memory, 46.6 GB
  peak for the router, with 24 GB of swap) while run 24's sign-off ran at
  ``-j 12`` beside it. ``make`` stopped there.
- At 03:08, once run 24 had ended, ``make signoff`` was started again in
  the same checkout and build. It resumed at the routing stage; every
  earlier checkpoint was the first try's.
- At 03:08 the checkout was moved on to 180e576, which adds run 24's views,
  its ``runs/signoff.csv``, its pictures and the new pending rows, and
  changes no input of any stage. Sign-off in run 25 therefore compares its
  views with run 24's.

Stage times at 12 threads (``logs/*.time``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
   * - synthesis, floorplan, grid
     - 183 s, 12 s, 13 s
     - 1.2 GB
   * - placement, scan
     - 475 s, 113 s
     - 3.6 GB
   * - tree, shift hold at SS and FF
     - 988 s, 252 s, 207 s
     - 4.8 GB
   * - global routing
     - 1711 s (beside run 24's repair routing step)
     - 5.7 GB
   * - routing (second try)
     - 2946 s
     - 48.9 GB
   * - repair: extract, clock, shift, slew and hold
     - 51 s, 67 s, 134 s, 328 s
     - 8.9 GB
   * - repair: full route
     - 2716 s
     - 48.9 GB
   * - ECO, final, GDS
     - 247 s, 376 s, 18 s
     - 5.8 GB

What repeated, compared with run 23's and run 24's files:

- ``1_synth.v`` and the databases of the floorplan, grid, placement, scan
  and tree stages equal run 23's byte for byte.
- The global routing guides (``7_groute.guide``) and the routing stage's
  guides (``8_route.guide``) equal run 23's, and so does the routing
  stage's report.
- The repair stage's clock, shift and repair reports, its list of nets to
  route and its full route's guides (``8_repair.guide``) equal run 24's.
- The ECO stage's report equals run 24's.
- The final DEF and the final netlist equal run 24's byte for byte. The
  final SPEF is equal but for its date line. The GDS is equal but for the
  dates in its library and structure headers.

The views were built from 05:03 (about 15 minutes, each model session
about two and a half minutes), and sign-off ran beside the own checks from
about 05:18 to 05:45. Its verdict::

    SIGNOFF PASS rysyn_mvm: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``rebuilt`` passed 10 of 10: run 25's LEF, eight Liberty models and scan
definition equal run 24's committed ones. ``slack`` passed 63 of 63 and
``electrical`` 19 of 19. Every figure of sign-off's report equals run 24's,
and ``runs/signoff.csv`` as run 25 wrote it equals run 24's; only the
bench's simulation time differs (35.2 s, run 24: 37.2 s).

``make signoff`` itself ended with exit status 2, because two own checks
failed, as in run 24 and with the same figures: the clock tree check on
``vclk`` insertion at SS (357.1 ps against 350 ps) and the hand-off checks on
the ``func`` models' insertion window (282.1 to 356.0 ps at SS, 182.1 to
234.6 ps at FF). Reset, SLVT (9 of 153,048 cells), utilization (54.0% and
54.1%), shift IR (1.417%) and scan flush passed.

A clean clone of fb6a16f (the flow of 162e88f with run 24's views) ran
``.ci/run`` with an empty home folder from 04:58:57 to 05:20:41, beside run
25's final stage and views: exit 0, in 21 min 44 s.
