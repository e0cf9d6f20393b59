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
