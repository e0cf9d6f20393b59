Run 21: release run with the tree's balancing and trunks mended
================================================================

Run 21 is a clean clone of commit 1d058b7 on the machine of run 20 (47 GiB
of memory, the 24 GiB swap file, 15 cores), with ``build/`` an empty
folder, started at 07:24:42 UTC on 2026-12-25 with::

    make signoff THREADS=12 SIGNOFF_ARGS=--record

Against run 20's commit (94909b3) it changes the tree stage only
(``flow/cts.tcl`` and ``flow/clock_balance.tcl``, commit 1d058b7).

Diagnosis on run 20's tree
--------------------------

Run 20 left the ``vclk`` insertion at 381.6 ps at SS (mean 360.2 ps) and the
707 port registers at 350.0 to 377.1 ps, about 30 ps later than run 19.
Two scratch scripts (not committed) read run 20's tree database
(``6_tree.odb``) at SS on placement parasitics, as the tree stage does.

The first tabulated each ``vclk`` gate: the delay buffers ahead of its clock
pin, the arrival at the head of that chain, at the clock pin and at GCLK,
and the mean and latest arrival at its sinks. Every one of the 1098 gates
sat behind one or more delay buffers, the latest gates too: the gates of
``u_fetch.bank[0]`` and ``bank[1]``'s macros and ``bank[4]`` and ``bank[5]``'s
output gates had mean sink arrivals of 412 to 426 ps, of which 25 to 45 ps
were their own delay buffers; without them the latest gate read 387.1 ps.
The balancing took each round's latest gate as the next round's target, and
a delay buffer delays 23.4 ps on average (20.1 to 40.1 ps) against the step
of 22 ps, so each overshoot raised the target: 408.6, 426.3 and 430.4 ps in
three rounds, 3070 buffers.

The second traced the clock path from the port to the latest gate of a test
tree with the balancing mended (``u_cluster.slot[3].u_gate_carry_part5``,
ICGx8DC, mean sink arrival 408.6 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell, place (um)
     - Arrival at its input (ps)
     - Slew (ps)
     - Fanout, net extent (um)
   * - port buffer
     - BUFx24, 135.4 / 1.2
     - 6.4
     - 20.8
     - 1, 117.9 to the root
   * - trunk root
     - BUFx24, 137.8 / 117.8
     - 69.5
     - 76.1
     - 2, 128.5
   * - trunk level 1
     - BUFx24, 200.2 / 114.1
     - 126.7
     - 44.5
     - 2, 89.9
   * - trunk level 2
     - BUFx24, 194.4 / 155.6
     - 172.8
     - 33.0
     - 4, 117.7
   * - trunk level 3
     - BUFx24, 165.9 / 185.2
     - 224.4
     - 53.8
     - 11, 105.2
   * - trunk leaf
     - BUFx24, 161.2 / 159.8
     - 286.1
     - 65.5
     - 16 sinks below the gate
   * - the gate's clock pin
     - ICGx8DC, 147.5 / 159.3
     - 366.8
     - 104.8
     -

The trunk's leaf buffer drove 11 gates over 105 um of net, though the
trunk's clusters are built for 8 gates within 30 um: the gate slew step of
run 20 sizes, clones and moves gates after the trunk has been clustered,
each clone to the centre of the loads it takes and the gate to the centre
of those it keeps. The last stage alone took 80.7 ps, with 104.8 ps of slew
at the gate; across the tree, the mean arrival at the gates' clock pins had
risen from 347.5 ps (run 19) to 376.2 ps (run 20).

The fix (1d058b7)
-----------------

- The balancing keeps the first round's latest gate as its target for every
  round, and a gate that ends more than half a step over the target loses a
  delay buffer again.
- After the gate slew step, the trunks' buffers are taken out, every gate
  is joined back to its trunk net, the trunks are built again with the same
  settings on the gates as the step left them, the trunk drivers go back
  beside the clock ports, and one more round of the step runs (it found no
  gate over 56 ps).
- The delay buffers, gate copies and clones that the tree stage creates in
  the database carry the source type that the resizer gives its own
  buffers, so that the utilization check counts them as added by the flow
  and not as netlist cells (they were created with none).

Tests of the tree stage alone on run 20's stitched database (``5_scan.odb``),
four threads, each read by the own clock tree check at SS on placement
parasitics. The check was run again on run 19's and run 20's tree databases
for the comparison; its figures there differ by up to 4.6 ps from those
written in run 20's record, which came from another session.

.. list-table::
   :header-rows: 1

   * - Tree database
     - ``vclk`` insertion, mean (ps)
     - Skew (ps)
     - Port registers (ps)
     - Delay buffers
   * - run 19
     - 484.6, 431.7
     - 82.5
     - 413.0 to 439.4
     - 1398
   * - run 20
     - 504.9, 455.9
     - 81.8
     - 437.2 to 474.2
     - 3070
   * - test 1: fixed balancing target
     - 496.1, 437.4
     - 90.0
     - 429.4 to 454.7
     - 1872
   * - test 2: as test 1, trunks built again after the gate step
     - 451.5, 415.2
     - 64.6
     - 409.3 to 431.4
     - 976

A first try of test 2 left the trunk drivers where the tree builder put
them, among their loads: every gate arrived 60 to 70 ps later (``vclk``
gates 383.5 to 455.2 ps, ``hclk`` 392.8 to 463.5 ps); it was stopped, and
the drivers are moved beside the ports after each build. The whole tree
stage of test 2, run on to the end of ``cts.tcl`` at three threads, read
tree setup -208.5 ps and hold -61.9 ps, repaired to +0.1 and +7.7 ps, with
157,686 instances (run 20: 160,690).

These tree-stage figures are on placement parasitics and are not the final
check's, which reads the extracted wires: run 20's tree read 504.9 ps here
and 381.6 ps on its final database.

Stages
------

The figures are read from the stage reports and the ``/usr/bin/time``
lines of the build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time at 12 threads (s)
     - Peak memory (GB)
     - Result
   * - synthesis
     - 203.1
     - 1.2
     - as run 20
   * - floorplan, grid
     - 11.8, 13.8
     - 0.8, 1.0
     - die 277.776 x 232.200 um
   * - placement
     - 519.7
     - 3.6
     - as run 20
   * - scan stitching
     - 115.6
     - 2.6
     - 16 chains
   * - clock tree and repair
     - 897.4
     - 5.1
     - gate step as run 20 (324 gates over 56 ps, worst 164.2 ps; 331
       sized up, 60 cloned); trunks built again: 175 buffers taken out, no
       gate over 56 ps after; balancing 976 delay buffers (run 20: 3070),
       ``vclk`` target 388.9 ps (run 20: 408.6 ps, raised to 430.4 ps).
       Tree: setup -208.5 ps, hold -61.9 ps; repaired +0.1 and +7.7 ps,
       157,686 instances (run 20: 160,690)
   * - shift hold, SS and FF
     - 201.5, 180.6
     - 4.0, 4.1
     - SS: setup -1057.5 ps on ``scan_en`` to +1.4 ps, hold -20.6 to
       +11.6 ps; FF: hold -5.9 to +10.0 ps
   * - global routing and repair
     - 1452.1
     - 6.7
     - setup -55.1 ps, hold -5.2 ps routed; +11.9 and +9.9 ps repaired, no
       overflow, 159,932 instances (run 20: 163,172)
   * - detailed routing
     - 3066.3
     - 49.0
     - 0 violations, 1,001,105 um, 1,470,369 vias
   * - extraction
     - 56.8
     - 0.7
     -
   * - repair: clock gates (SS)
     - 81.0
     - 3.7
     - 0 gates over 66 ps, worst 66.0 ps (run 20: 1, worst 70.0 ps)
   * - repair: shift hold (FF)
     - 159.3
     - 4.4
     - -6.0 ps on 1 endpoint before (run 20: -1.5 ps on 1); 273 buffers;
       +10.0 ps after, new nets not extracted
   * - repair: func, then full detailed route
     - 3595.2
     - 49.0
     - setup +14.3 ps, hold -8.4 ps (4 endpoints), 13 slew violations
       before; 410 instances changed or added, 813 nets touched, 160,337
       instances; wires removed from 154,004 nets and all routed again: 0
       violations (48 min 18 s), 1,001,033 um, 1,470,841 vias
   * - ECO (threshold swaps), first pass at 1d058b7
     - 270.8
     - 4.4
     - extracted: setup +19.2 ps at SS, hold +7.0 ps at FF, 3 slew
       violations; 5 hold swaps; the 3 slew violations left
   * - final, first pass at 1d058b7
     - 554.8
     - 5.6
     - SS: setup +19.2 ps, hold +30.1 ps; 3 pins over 320 ps at SS, worst
       332.0 ps at ``_180772_/A``, all on the net of
       ``u_fetch.bank[6].u_bank.read_data[20]``
   * - GDS, first pass
     - 24.4
     - 0.8
     -

The first ``make`` was stopped at 10:41:58, 3 h 17 min after its start,
while it wrote the timing models: the final stage's report showed the three
slew violations, which sign-off's ``electrical`` would have failed, and the
ECO stage had no step for them (run 20's ended with none). Commit f198bf9
gives the ECO stage one: the driver of each net with a pin over the slew
limit at SS swaps from RVT to LVT (same outline and pins, so the wires stay),
and goes back if the pin's slew does not fall or setup or hold lose beyond
the margins. Tried first on a copy of run 21's repaired database (not a run),
it swapped the flip-flop ``u_fetch.bank[6].u_bank.read_data[20]`` to
``SDFHx1_ASAP7_75t_L``, which brought its net from 332.0 to 273.4 ps. The
clean clone was moved to f198bf9 with ``git pull`` and ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` started again at 10:46:24 on the same
build; ``make`` found every stage up to the repair stage current (their
inputs' content had not changed) and ran again from the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time at 12 threads (s)
     - Peak memory (GB)
     - Result
   * - ECO (threshold swaps), f198bf9
     - 212.2
     - 4.4
     - extracted: setup +19.2 ps at SS, hold +7.0 ps at FF, 3 slew
       violations; 5 hold swaps and 1 slew swap: setup +19.2 ps, hold
       +7.0 ps (the 10 ps hold margin not reached), 0 slew violations
   * - final
     - 533.0
     - 5.6
     - SS: setup +19.2 ps, hold +30.1 ps, no pin over the slew limit
   * - GDS
     - 24.2
     - 0.8
     -

That ``make`` ended with status 2 at 11:56:19, 1 h 10 min after its
restart (3 h 17 min and 1 h 10 min in all), because sign-off failed
(below); the own checks ran beside it at three threads.

Sign-off in the run
-------------------

The verdict line::

    SIGNOFF FAIL rysyn_mvm (not signed off): 27 passed; failed: slack,
    rebuilt; not applicable: frozen, antenna, levels, faults, record

The tool's own lines for the failed checks, shortened::

    FAIL  slack        61 of 63 items passed
          fail hold/shift/TT: -0.000151 ns (at least 0), scan_in[0] to
          u_fetch.bank[4].u_bank.read_data[3]$_DFF_P_/SI; 1 of 39835
          endpoints miss
          fail hold/shift/FF: -0.005961 ns (at least 0), scan_in[0] to
          u_fetch.bank[4].u_bank.read_data[3]$_DFF_P_/SI; 1 of 39835
          endpoints miss
    FAIL  rebuilt      1 of 10 items passed
          fail views/rysyn_mvm_shift_SS.lib: 298 entries differ ... (and
          the other seven models and the scan definition: the committed
          views were run 20's)

``rebuilt`` compares the committed views with the ones just built, so a run
whose tree changes cannot pass it against the views of the run before; run
21's views are committed in d50f820.

The other items:

- ``slack``: setup +19.2 ps in ``func`` and ``capture`` at SS, +13.5 ps in
  ``shift`` at SS; hold +7.0 ps in ``func`` and ``capture`` at FF, +18.3 ps
  at TT, +30.1 ps at SS; ``shift`` hold +8.5 ps at SS. The one miss is the
  input ``scan_in[0]``, whose path the routed shift step buffered to
  +10.0 ps on unextracted new nets; the functional repair's full route came
  after it, and the ECO stage times ``func`` alone. Sign-off's path report
  at FF counts the input from the reference register's clock (0.188 ns)
  and the capture flip-flop's ``shift_g0`` clock arrives at 0.245 ns; the
  path holds a hold buffer (``hold40906``, BUFx2, RVT) and the port buffer
  (BUFx4f, RVT), so no threshold swap can slow it.
- ``clocks`` (33 of 33): clock slew 57.6 ps at TT at worst (run 20:
  52.5 ps), 0 of 18,050 pins over 60 ps; port skew in every mode and corner.
- ``electrical`` (19 of 19): slew 316.7 ps at worst at SS (``wire19649/A``),
  capacitance 18.08 fF at worst; every port buffered.
- ``ir``: VDD 0.917%, VSS 0.941%; ``power``: 69.68 mW; ``drc`` 3 of 3
  (85,853 markers in 16 rules that stock blocks break, not judged); ``lvs``,
  ``routing``, ``rtl`` (7 of 7), ``gatesim``, ``mutants``, ``coverage`` pass;
  ``bench`` 16 of 16 with a note: the runs took 48 s (over 40 s), with the
  own checks beside them.

Own checks, on the final files:

- ``check-clock-tree``: SS fails on one item: ``vclk`` insertion 355.2 ps
  at ``u_fetch.u_issue.queue_bank[3].slot[2].entry[23]`` against 350 ps
  (mean 325.4 ps; run 20: 381.6 ps, mean 360.2 ps); skew 54.8 ps, the 707
  port registers at 315.7 to 339.8 ps in the window of 270 to 350 ps (run
  20: 350.0 to 377.1 ps), ``hclk`` 284.0 ps and 33.8 ps pass. FF passes
  (``vclk`` 231.3 ps, skew 38.2 ps, port registers 205.5 to 220.8 ps in
  173.8 to 225.2 ps).
- ``check-utilization`` passes: 54.1% of the core from netlist cells and
  macros on the final database (run 20: 55.0%), 54.0% placed. The tree
  stage's 1040 delay buffers, 734 gate copies and 60 clones (446.5 um2 in
  all, read from the final database by a scratch script) are now counted
  as added by the flow; counted as netlist cells as in run 20, the figure
  would be 54.8%, which also passes.
- ``check-reset``, ``check-slvt`` (0 SLVT of 153,123 final cells),
  ``check-shift-ir`` (1.420% at worst, group 1 VSS) and ``scan-flush``
  pass.
- ``handoff-checks``: every view check passes but the ``func`` models'
  insertion window: ``vclk`` from 280.8 to 353.0 ps at SS (window 270 to
  350 ps) and 182.2 to 231.5 ps at FF (176.3 to 228.5 ps), 3.0 ps over at
  both.

Sign-off again on run 21's build
--------------------------------

Commit d50f820 commits run 21's views and ``runs/signoff.csv`` and lists
the shift hold miss in ``signoff/pending`` (key
``rysyn_mvm:slack:hold/shift/*``). The clean clone was moved to it with
``git pull`` (no flow file changed) and sign-off ran again on the same
build::

    signoff run signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2

from 12:00:08 to 12:33:19, with a CI run on a clean clone of d50f820
started beside it after its bench step. The verdict line::

    SIGNOFF OPEN rysyn_mvm (not signed off): 29 passed; open: slack; not
    applicable: frozen, antenna, levels, faults

``rebuilt`` passed 10 of 10 items against the committed views, ``record``
18 of 18 against ``runs/signoff.csv``; ``slack`` is open on the listed
item alone. The bench's twelve runs took 41 s (a note: over 40 s). The CI
run ended with exit 0 after 29 min 17 s.

What run 21 leaves open
-----------------------

- Hold in ``shift`` at ``scan_in[0]``: -5.96 ps at FF, -0.15 ps at TT, one
  endpoint; the flow has no shift hold step on the final wires.
- ``vclk`` insertion at SS: 355.2 ps against 350 ps at one register; the
  models' insertion window 3.0 ps over at both corners with it.
- ``func`` hold +7.0 ps at FF, under the ECO's 10 ps margin.
- Bench time, 41 to 48 s against 40 s.
