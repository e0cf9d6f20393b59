Run 19: release run from a clean clone, with the repaired design routed in full
================================================================================

Run 19 is a clean clone of commit 5c9d510 on the machine of run 18 (47 GiB
of memory, the 24 GiB swap file, 15 cores), with ``build/`` an empty
folder, started at 18:36:55 UTC with::

    make signoff THREADS=12 SIGNOFF_ARGS=--record

Commit 5c9d510 differs from run 18's in the repair stage alone: the
repaired design is routed in full from its repaired global routing guides,
as in the routing stage, where run 18 routed only the changed nets around
the kept wires and stopped with ``DRT-1231``. From 18:55 to 19:27 a test of
the same stage on run 18's databases ran beside it at eight threads, and was
ended when the two routers would have met in memory; the stage times of
synthesis to global routing are therefore longer than run 18's, and every
figure of those stages equals run 18's. The figures below are read from the
stage reports and the ``/usr/bin/time`` lines of the build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time at 12 threads (s)
     - Peak memory (GB)
     - Result
   * - synthesis
     - 272.1
     - 1.2
     - 135,295 cells
   * - floorplan, grid
     - 15.6, 23.2
     - 0.8, 1.0
     - die 277.776 x 232.200 um
   * - placement
     - 645.6
     - 3.6
     - as run 18
   * - scan stitching
     - 138.5
     - 2.6
     - 16 chains
   * - clock tree and repair
     - 1133.0
     - 5.0
     - as run 18: +2.0 ps setup, +9.2 ps hold repaired
   * - shift hold, SS and FF
     - 252.2, 202.2
     - 4.0, 4.1
     - as run 18
   * - global routing and repair
     - 2033.3
     - 6.7
     - setup -60.8 ps, hold -3.8 ps routed; +11.1 and +10.0 ps repaired,
       159,938 instances (as run 18)
   * - detailed routing
     - 2996.4
     - 48.9
     - 0 violations, 999,049 um, 1,471,161 vias
   * - extraction
     - 60.1
     - 0.7
     -
   * - repair: clock gates (SS)
     - 97.5
     - 3.7
     - 217 gates over 66 ps, worst 171.5 ps; 217 sized up, 32 cloned;
       worst 80.9 ps after, new nets not extracted
   * - repair: shift hold (FF)
     - 160.7
     - 4.4
     - -26.8 ps on 195 endpoints before; 841 buffers; +10.0 ps after, new
       nets not extracted
   * - repair: func, then full detailed route
     - 3521.2
     - 48.9
     - setup -27.3 ps (35), hold -11.6 ps (22), 8 slew violations before;
       1357 instances changed or added, 161,058 instances; wires removed
       from 152,778 nets and all routed again: 0 violations after the
       router's fifth pass (46 min 25 s), 1,003,563 um, 1,480,737 vias
   * - ECO (threshold swaps)
     - 276.4
     - 4.5
     - extracted: setup -43.1 ps (51 endpoints) at SS, hold -50.3 ps (165)
       at FF, 6 slew violations; after 88 swaps: setup -13.2 ps (9), hold
       -50.3 ps (163), 6 slew violations
   * - final
     - 478.2
     - 5.6
     - SS: setup +1.5 ps, hold -15.1 ps (5); 6 slew pins over 320 ps, worst
       325.3 ps (the shift gates' SE pins in ``u_cluster.slot[7]`` and
       ``slot[3]``)
   * - GDS
     - 20.5
     - 0.9
     -

The repair stage's figures equal run 17's (217 gates, 32 clones, 195 shift
endpoints, 1357 instances) and differ from run 18's (214, 33, 178, 1382),
although every earlier figure of the three runs is equal. The detailed
router at 12 threads is the likely source; it was not traced.

The full route of the repaired design
-------------------------------------

The router passed every pass, 0 violations, 48.9 GB at its peak, without
``DRT-1231``. The stage wrote its database; no net of two pins or more was
left without wires.

Hold after the full route
-------------------------

The ECO stage read hold at FF at -50.3 ps on 165 endpoints, where the
repair stage had left +10 ps on its estimate. A report of the worst path on
the final database and its SPEF (FF, ``full_clock_expanded``) shows the
cause::

    launch  u_cluster.slot[7].u_gate_sum_part5 ... /GCLK (ICGx8DC)   182.3
            u_cluster.slot[7].sum[27]/CLK                            194.0
    capture clkbuf_leaf_54 ...                                        198.3
            u_cluster.slot[7].u_gate_handoff_part5 ... /GCLK (ICGx8DC) 246.7
            u_cluster.handoff_sx[237]/CLK                            287.2
    slack   -50.3 ps, on the SI input of handoff_sx[237]

The capture gate, sized from ICGx5 to ICGx8DC by the clock step, now adds
48.4 ps and its output net 40.5 ps at FF, against 18.1 and 11.8 ps on the
launching gate; the clock step sized both gates (ICGx5 to ICGx8DC). Of the
163 endpoints below 0 on the final database at FF, 150 are ``u_cluster``
registers (handoff and slot registers, mostly their scan inputs), 8
``u_resolve``, 3 ``u_config.u_vclk`` and 2 ``u_fetch.u_issue``; 18 miss by
more than 20 ps and 121 by less than 10 ps. Whether every one of them sits
behind a gate that the clock step changed was not checked. The clock step changes the tree after routing, and its new and
resized nets are timed without parasitics until the full route; the
functional hold repair therefore saw a tree that the full route then
changed, and threshold swaps cannot recover 50 ps. The cause is the place
of the clock step, not the router: gate sizing and cloning belong to the
tree stage, before global routing, so that global routing, its repair and
the post-route repair all time the tree that is routed.

Views
-----

``make handoff-views`` built the GDS, the abstract, the Liberty models of
``func`` and ``shift`` at SS and FF (one corner a session), the netlist,
the SPEF, the SDCs and the scan definition from the final database. The
hand-off checks ran beside sign-off: the GDS and the abstract match the
final DEF (277.776 x 232.200 um; 399 pins, 131 east, 136 south, 130 west;
22 VDD and 22 VSS straps on M9), the three SDCs read back with equal slacks
in OpenSTA and OpenROAD, and each model agrees with the flat timing within
0.00 ps on every budgeted port (335 in ``func``, 5 in ``shift``). The
``func`` models fail the insertion window: ``vclk`` from 268.2 to 388.9 ps
at SS against 270 to 350 ps, and 179.4 to 270.2 ps at FF against 184.8 to
239.5 ps. These views are committed under ``views/``; ``signoff run
--only rebuilt,lock,design`` on this build then passed 10 of 10 rebuilt
items.

Sign-off
--------

Sign-off started about 22:23 UTC, beside the own checks at three threads
and a CI run on a clean clone of 5c9d510; its report was written at 23:07.
``make`` ended with status 2 after 4 h 30 min 42 s. The verdict line::

    SIGNOFF FAIL rysyn_mvm (not signed off): 24 passed; failed: rtl, record;
    open: slack, clocks, electrical, rebuilt; not applicable: frozen,
    antenna, levels, faults

The tool's own lines for the open and failed checks, shortened::

    OPEN  electrical   10 of 19 items passed
          fail slew/func/FF: 6 pins over; worst
          u_cluster.slot[7].u_gate_sum.shift_g3.u_icg/SE 0.3257 ns (at most 0.32)
    OPEN  slack        54 of 63 items passed
          fail hold/func/SS: -0.015084 ns, u_cluster.handoff_sxx[201] to
          u_cluster.slot[4].carry[111]/SI; 5 of 38665 endpoints miss
          fail hold/func/TT: -0.037156 ns ... 23 of 38665 endpoints miss
          fail hold/func/FF: -0.050294 ns, u_cluster.slot[7].sum[27] to
          u_cluster.handoff_sx[237]/SI; 163 of 38665 endpoints miss
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row rysyn_mvm:rtl
          note: not a full proof: 14 of 56504 compare points rest on 20000
          random cycles
    OPEN  clocks       30 of 33 items passed
          fail slew/func/TT: 130.05 ps (at most 60),
          u_cluster.handoff_sx[239]$_DFF_P_/CLK; 465 of 18050 pins over
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row rysyn_mvm:record
          note: 16 figures were written to runs/signoff.csv, not compared

``rtl`` and ``record`` failed only on their pending rows, which are removed.
The other 24 checks passed, among them drc (3 of 3; 85,740 markers in 16
rules that stock blocks break, on 135 of 672 windows), lvs (7 of 7),
routing (6 of 6), ir (0.91%), bench (16 of 16; the runs took 50 s with CI
beside them, a note), coverage, mutants and gatesim (24 of 24).

Own checks, on the final files:

- ``check-reset``, ``check-utilization``, ``check-slvt`` and ``scan-flush``
  pass (16 chains, 3412 shifts, 0 macro clock edges with ``scan_en`` high).
- ``check-clock-tree``: FF passes; SS fails with ``vclk`` insertion
  384.4 ps at ``u_cluster.slot[4].carry[118]`` (mean 329.8 ps) and skew
  98.2 ps; ``hclk`` and the 707 port registers pass at both corners.
- ``check-shift-ir``: group 3 on VDD 9.997% against 3%; the others 0.65% to
  1.41%. The lowest 90 nodes lie on the VDD rail at y 96.39 um from x 264
  to 275 um, the first rail above queue macro 1 (top at 94.32 um). A query
  of the final database finds the rail's easternmost via stack to M5 at
  x 234.8 um: the core grid's M5 straps in the channel above the macro
  start at y 96.372 um, 9 nm under the rail, which leaves no room for a
  via, and the macro grid's straps end at 94.08 um. So 40 um of an 18 nm
  rail is fed from its west end. The rail carries current only when group
  3's cells there switch (a MAJx2 at x 263.8 um among fillers), which is
  why one group alone shows it. The grid stage must give that rail its
  vias.
- ``handoff-checks``: fails on the insertion window alone (above).

CI on a clean clone of 5c9d510 with an empty home folder exited 0 after
2162 s, beside this sign-off.

Where the clock gates' slew shows
---------------------------------

To judge whether the gate sizing can move to the tree stage, the worst
register clock slew behind each of the 1069 clock gates was timed at SS on
run 19's databases, in the clock step's own way (a scratch script, not
committed):

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Gates over 66 ps at SS
     - Worst
   * - ``6_cts.odb``, placement estimate
     - 192
     - 164.2 ps
   * - ``7_groute.odb``, global routes
     - 266
     - 172.8 ps
   * - ``8_route.odb``, extracted (the clock step's report)
     - 217
     - 171.5 ps

The tree stage already sees most of the gates and nearly the worst slew, so
sizing and cloning there, before balancing, is founded; the margin it needs
to reach the routed figure is to be set from this table.

What run 19 leaves open
-----------------------

Hold at FF and clock slew at TT both come from the clock step sitting after
routing; the clock insertion at SS is the known trunk limit, now made worse
by the sized gates (98.2 ps of skew at SS against run 16's 46.7 ps); the
six slew pins are on ``scan_en``'s tree into the shift gates; the shift IR
drop is a grid gap on the east edge. None of these was changed after the
run.
