Run 20: release run with the clock gates sized and cloned at the tree stage
===========================================================================

Run 20 is a clean clone of commit 94909b3 on the machine of run 19 (47 GiB
of memory, the 24 GiB swap file, 15 cores), with ``build/`` an empty
folder, started at 01:14:55 UTC on 2026-12-25 with::

    make signoff THREADS=12 SIGNOFF_ARGS=--record

Against run 19's commit (5c9d510) it carries three changes:

- 7db3c69, the grid: the macro grid's halo is 0.2 um shorter above and
  below, so that the core's M5 straps cover the first rail past each macro
  (run 19's shift IR miss), with the rail-via check in ``check-floorplan``.
- a8bb521 and 94909b3, the tree stage: each clock gate whose direct loads
  see more than 56 ps of slew at SS on placement parasitics is sized up
  (ICGx5, ICGx6p67DC, ICGx8DC) or, where the largest is not enough, cloned,
  once the trunks drive the gates and before the balancing. The procedure
  is the one the routed clock step used alone before; that step keeps its
  66 ps target on the extracted wires. Clones keep the wrapper gate's name
  up to its shift group.
- a8bb521, a check in the shift stages: every clock gate named for a shift
  group must carry that group's generated clock with ``constraints/shift.sdc``
  read, or the stage stops.

A first clean clone of a8bb521, started at 00:27:45, was stopped in its
tree stage at 01:13: there the step ran before the trunks were built, when
the clock port drove every gate directly, read 780 ps at worst and cloned
3014 gates. 94909b3 moves the step after the trunks and stops the stage if
the worst gate slew before the step is over 250 ps. On run 19's balanced
tree the step had read 322 gates over 56 ps, worst 164.2 ps, and left
55.9 ps at worst (a test session, not a run).

A test of the tree stage alone on run 19's stitched database ran beside
this run from 01:15 to 01:45 at three threads; its figures equal this run's.
A CI run on a clean clone of a8bb521 ran from 00:28 to 00:56, before this
run started.

The figures below are read from the stage reports and the
``/usr/bin/time`` lines of the build.

A finding in run 19's final database
------------------------------------

The shift constraints give each shift group's gates their generated clock
by name (``*.shift_g0.u_icg/GCLK`` and so on). The routed clock step named
its clones ``<gate>_eco_clone<n>``, after the ``u_icg``, so the pattern
missed them. The new check, run on run 19's final database with
``constraints/shift.sdc``, fails::

    CHECK FAILED: shift gate clocks: 32 of 1087 gates without their group's
    clock: {u_cluster.slot\[2\].u_gate_handoff_part2.shift_g2.u_icg_eco_clone27
    (vclk)} ...

and passes on run 19's tree database (1055 gates). So in run 19's sign-off
the registers behind those 32 clones were timed on ``vclk`` in ``shift``,
not on their group's clock; run 19's ``shift`` slack figures are incomplete
for them. In run 20 both shift stages passed the check (1115 gates).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time at 12 threads (s)
     - Peak memory (GB)
     - Result
   * - synthesis
     - 220.1
     - 1.2
     - as run 19
   * - floorplan, grid
     - 13.2, 14.9
     - 0.8, 1.0
     - die 277.776 x 232.200 um
   * - placement
     - 535.2
     - 3.6
     - as run 19
   * - scan stitching
     - 114.3
     - 2.6
     - 16 chains
   * - clock tree and repair
     - 892.7
     - 5.2
     - gate step: 324 gates over 56 ps at SS, worst 164.2 ps; 331 sized
       up, 60 cloned in two rounds; 56.0 ps at worst after. Balancing:
       3070 delay buffers (run 19: 1398), ``vclk`` gates' mean sink
       arrivals 385.0 to 430.4 ps (run 19: 374.0 to 402.2 ps). Tree:
       setup -203.9 ps, hold -61.0 ps; repaired +0.9 and +5.0 ps, 160,690
       instances
   * - shift hold, SS and FF
     - 194.4, 222.9
     - 4.1, 4.1
     - SS: setup -1056.6 ps on ``scan_en`` to -0.6 ps, hold -25.6 to
       +12.5 ps; FF: hold -14.0 to +10.0 ps
   * - global routing and repair
     - 1709.9
     - 6.8
     - setup -50.6 ps, hold -9.3 ps routed; +4.9 and +8.5 ps repaired, no
       overflow, 163,172 instances
   * - detailed routing
     - 3211.1
     - 48.9
     - 0 violations, 1,004,704 um, 1,491,603 vias
   * - extraction
     - 56.1
     - 0.7
     -
   * - repair: clock gates (SS)
     - 75.5
     - 3.7
     - 1 gate over 66 ps, worst 70.0 ps (run 19: 217, worst 171.5 ps); 1
       cloned; worst 64.6 ps after, new net not extracted
   * - repair: shift hold (FF)
     - 143.5
     - 4.4
     - -1.5 ps on 1 endpoint before (run 19: -26.8 ps on 195); 225
       buffers; +10.0 ps after, new nets not extracted
   * - repair: func, then full detailed route
     - 3156.6
     - 48.9
     - setup -14.5 ps (5), hold +0.1 ps (0), 9 slew violations before
       (run 19: -27.3 ps, -11.6 ps on 22, 8); 310 instances changed or
       added, 618 nets touched, 163,477 instances; wires removed from
       157,339 nets and all routed again: 0 violations (40 min 48 s),
       1,004,571 um, 1,490,737 vias
   * - ECO (threshold swaps)
     - 178.8
     - 4.5
     - extracted: setup -23.5 ps (5 endpoints) at SS, hold +4.0 ps (0) at
       FF, 0 slew violations; after 25 swaps (13 setup, 12 hold): setup
       +14.0 ps, hold +4.0 ps
   * - final
     - 411.5
     - 5.7
     - SS: setup +14.0 ps, hold +28.2 ps, no violating endpoint
   * - GDS
     - 19.2
     - 0.9
     -

``make`` ended with status 2 at 05:08:04, 3 h 53 min 9 s after the start
(run 19: 4 h 31 min), because sign-off and three own checks failed (below).

The tree stage's gate step
--------------------------

The step's report (``cts_gate_slew.txt``) read 324 gates over 56 ps at SS
on placement parasitics, worst 164.2 ps; it sized 324 up and cloned 53 in
the first round, and in the second, on the clones' estimated wires, found 14
over (worst 57.7 ps), sized 7 and cloned 7. After it the worst gate slew
was 56.0 ps. The same scratch script as in run 19's record (not committed)
counted the gates over 66 ps at SS:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Run 20
     - Run 19
   * - ``6_cts.odb``, placement estimate
     - 0, worst 56.5 ps
     - 192, worst 164.2 ps
   * - ``7_groute.odb``, global routes
     - 3, worst 72.4 ps
     - 266, worst 172.8 ps
   * - ``8_route.odb``, extracted (the routed step's report)
     - 1, worst 70.0 ps
     - 217, worst 171.5 ps

The cost is in the tree: the larger gates and the clones load the trunks'
last buffers more, the latest gate's mean sink arrival rose from 397.6 to
408.6 ps in the first balancing round, and the balancing added 3070 delay
buffers in three rounds (1623, 1079, 368; run 19: 1024, 237, 137), still
adding in its last round. The own clock tree check on the tree database,
on placement parasitics, read ``vclk`` insertion 500.3 ps at SS (mean
456.5 ps, skew 76.6 ps); on run 19's tree database it read 479.6 ps (mean
431.5 ps, skew 76.6 ps). The mean gate delay from CLK to GCLK did not grow
(ICGx5 36.9 ps, ICGx6p67DC 35.9 ps, ICGx8DC 31.0 ps at SS against run 19's
ICGx5 40.4 ps), while the mean arrival at the gates' clock pins rose from
347.5 to 376.2 ps (a scratch script on the two tree databases).

Sign-off
--------

Sign-off started about 04:37, beside the own checks at three threads, with
nothing else running; its report was written at 05:07:52. The verdict
line::

    SIGNOFF FAIL rysyn_mvm (not signed off): 25 passed; failed: slack,
    clocks, electrical, rebuilt; not applicable: frozen, antenna, levels,
    faults, record

The tool's own lines for the failed checks, shortened::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row
          rysyn_mvm:electrical: remove the row
    FAIL  slack        63 of 64 items passed
          fail pending/*: nothing fails under the pending row
          rysyn_mvm:slack: remove the row
    FAIL  clocks       33 of 34 items passed
          fail pending/*: nothing fails under the pending row
          rysyn_mvm:clocks: remove the row
    FAIL  rebuilt      1 of 10 items passed
          fail views/rysyn_mvm_func_FF.lib: 1303 entries differ from
          build/rysyn_mvm/handoff/rysyn_mvm_func_FF.lib ... (and the other
          seven models and the scan definition: the committed views were
          run 19's)

Every item of ``slack``, ``clocks`` and ``electrical`` passed:

- ``slack``: worst setup +14.0 ps in ``func`` and ``capture`` at SS, +3.6 ps
  in ``shift`` at SS (``scan_en`` to a shift gate's enable); worst hold
  +4.0 ps in ``func`` and ``capture`` at FF (``u_cluster.handoff_sy[34]`` to
  ``u_cluster.slot[1].sum[54]/SI``), +0.9 ps in ``shift`` at FF
  (``scan_in[1]`` to ``u_cluster.slot[4].carry[148]/SI``), +15.4 and
  +8.0 ps at TT.
- ``clocks``: clock slew 52.5 ps at TT at worst, 0 of 18,050 pins over
  60 ps; port skew passes in every mode and corner.
- ``electrical``: slew 316.8 ps at worst at SS (``wire19649/A``), no pin
  over 320 ps; capacitance 17.85 fF at worst; every port buffered.

The other 25 checks passed, among them drc (3 of 3; 85,990 markers in 17
rules that stock blocks break, on 135 of 672 windows), lvs (7 of 7),
routing (6 of 6), ir (VDD 0.91%, VSS 1.01%), power (71.8 mW), rtl (7 of 7;
14 of 56,504 points on random cycles), gatesim (24 of 24), bench (16 of 16;
36.3 s of simulation, no note), coverage and mutants. ``--record`` wrote
``runs/signoff.csv``.

Own checks, on the final files:

- ``check-reset``, ``check-slvt`` and ``scan-flush`` pass (16 chains, 3412
  shifts, 0 macro clock edges with ``scan_en`` high).
- ``check-shift-ir`` passes: group 0 VDD 0.673% and VSS 0.705%, group 1
  1.135% and 1.408%, group 2 0.973% and 1.087%, group 3 1.348% and 1.022%
  (run 19: group 3 VDD 9.997%).
- ``check-clock-tree``: SS fails: ``vclk`` insertion 381.6 ps at
  ``u_cluster.slot[1].sum[86]`` (mean 360.2 ps), skew 45.6 ps (passes);
  the 707 port registers at 350.0 to 377.1 ps against 270 to 350 ps. FF:
  ``vclk`` 245.6 ps and 31.6 ps pass; 691 port registers outside 172.0 to
  223.0 ps. ``hclk`` passes at both corners.
- ``check-utilization``: the placed database passes (54.0%); the final
  database fails the starting utilization, 55.0% of the core from
  19,940 um2 of netlist cells and 14,348 um2 of macros, against 54% within
  one point; cell density 49.4% of the free core passes.
- ``handoff-checks``: the GDS, abstract, netlist (156,273 cells), the
  three SDCs (equal slacks in OpenSTA and OpenROAD) and the scan definition
  pass; each model agrees with the flat timing within 0.00 ps on every
  budgeted port; the ``func`` models fail the insertion window, ``vclk``
  from 313.0 to 381.3 ps at SS and 202.7 to 245.0 ps at FF.

The scan definition gives ``scan_in[1]`` -0.001 ns of hold at FF in its own
terms (no driving cell, 5% derates), where sign-off reads +0.9 ps.

Sign-off again on run 20's build
--------------------------------

Commit 2e1b9ea commits run 20's views and ``runs/signoff.csv`` and removes
the pending rows of ``slack``, ``clocks`` and ``electrical``. The clean
clone of run 20 was moved to it with ``git pull`` (no flow file changed) and
sign-off was run once more on the same build::

    signoff run signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2

from 05:10, with a CI run on a clean clone of 2e1b9ea started beside it
after its bench step. It ended at 05:48:17::

    SIGNOFF PASS rysyn_mvm: 30 passed; not applicable: frozen, antenna,
    levels, faults

``rebuilt`` passed 10 of 10 items against the committed views, ``record``
18 of 18 against ``runs/signoff.csv``, and ``slack`` (63 of 63),
``clocks`` (33 of 33) and ``electrical`` (19 of 19) passed without pending
rows. The bench's twelve runs took 44 s this time (a note: over 40 s, not a
failure; 36.3 s in the run's own sign-off); whether the first, stopped
sign-off's simulations still ran beside it was not checked. The CI run
ended with exit 0 after 34 min 10 s.

This is SIGNOFF PASS of the ``signoff`` command on run 20's files, but not
a ``make signoff`` that gave SIGNOFF PASS in one go: the run itself ended
SIGNOFF FAIL on the repository's stale rows and views, and the own checks
of the clock tree, the final utilization and the model insertion window
fail.

What run 20 leaves open
-----------------------

- Clock insertion at SS (381.6 ps against 350 ps) and the port registers'
  window at both corners; the model window with it. The tree stage's gate
  step moved the whole tree later by about 30 ps and the balancing did not
  converge in three rounds.
- The final database's utilization, 55.0% against 54% within one point.
- Thin hold margins: +0.9 ps in ``shift`` and +4.0 ps in ``func`` at FF in
  sign-off; the scan definition's -0.001 ns on ``scan_in[1]`` at FF.
- Bench time between 36.3 and 44 s against 40 s.
