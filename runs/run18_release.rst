Run 18: release run from a clean clone
======================================

Run 18 is the release run: a clean clone of commit 93d510e on a newly
provisioned machine (47 GiB of memory, a 24 GiB swap file added by hand, 15
cores), with ``build/`` an empty folder, started at 10:14 UTC with::

    make signoff THREADS=12 SIGNOFF_ARGS=--record

Before its repair stage, the clone pulled commits d566991 (a last fallback of
the repair stage's detailed routing) and, after the first stop below,
883d076 (the router's messages read from the logger; the own checks beside
the sign-off run). Both change only the repair stage and the ``signoff``
target's recipe, so every earlier stage found its inputs unchanged by
content and was not run again. The figures below are read from the stage
reports and the ``/usr/bin/time`` lines of that build.

Stages to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time at 12 threads (s)
     - Peak memory (GB)
     - Result
   * - synthesis
     - 216.8
     - 1.2
     - 135,295 cells, 33,334 um2 with the macros
   * - floorplan, grid
     - 13.9, 16.0
     - 0.8, 1.0
     - core 273.456 x 227.880 um, die 277.776 x 232.200 um, 54.0% utilization
   * - placement
     - 575.8
     - 3.6
     - setup -159.4 ps, hold -6.4 ps at SS, ideal clocks
   * - scan stitching
     - 145.2
     - 2.6
     - 16 chains
   * - clock tree and repair
     - 1074.5
     - 5.1
     - setup -194.2 ps, hold -62.2 ps on the built tree; +2.0 and +9.2 ps
       repaired; 157,667 instances
   * - shift hold, SS and FF, one corner a session
     - 315.1, 293.2
     - 4.0, 4.1
     - SS -30.7 ps before repair, +14.0 ps after; FF -11.7 ps, +10.0 ps
   * - global routing and repair
     - 1801.6
     - 6.7
     - setup -60.8 ps, hold -3.8 ps routed; +11.1 and +10.0 ps repaired, no
       overflow; 159,938 instances
   * - detailed routing
     - 2885.0
     - 48.9
     - 0 violations, 999,050 um of wire, 1,471,612 vias

Each of these figures equals run 16's and run 17's.

Repair stage
------------

The stage extracts the routed database (44.6 s), then:

- Clock gates, SS on the routed parasitics (61.3 s): 214 gates had a
  register clock pin over the stage's 66 ps target, worst 168.5 ps; 214 were
  sized up and 33 cloned. The worst gate output after the step is 82.8 ps
  with the new nets not yet extracted.
- Shift hold at FF, one corner in the session (121.3 s): -26.4 ps on 178
  endpoints before, +10.0 ps after 867 buffers (new nets without parasitics).
- Functional repair at SS and FF: setup -30.8 ps on 38 endpoints, hold
  -10.9 ps on 21, 9 slew violations before; 1382 instances changed or added,
  2819 nets routed again, 161,086 instances.

These figures differ a little from run 17's (217 gates sized, 32 cloned;
195 shift endpoints; 1357 instances), although every earlier figure is
equal; the detailed router's result at 12 threads is the likely source, and
it was not traced further.

Detailed routing of the repaired database:

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Passes
     - Outcome
   * - 1
     - d566991
     - 0: 8776 violations, 1: 1396, 2: stopped
     - ``DRT-1231`` on ``u_cluster.handoff_syy[249]/SI`` (as in run 17). The
       script's retry read the pins from the log file, which was not yet
       written out, found none and stopped the stage; ``make`` ended with
       status 2 after 2 h 44 min 53 s.
   * - 2
     - 883d076
     - 0: 8776, 1: 1396, 2: stopped
     - the same pin again: its net lost its wires and the router ran once
       more (next row)
   * - 3
     - 883d076
     - 0: 8804, 1: 1394, 2: stopped
     - ``DRT-1231`` on ``u_fetch.u_issue.block[0].descriptor[17]/SI``, a pin
       of another flip-flop that no repair changed; every signal net then
       lost its wires and is routed again from the repaired guides (next
       row)
   * - 4
     - 883d076
     - full route: 0: 21,440, 1: 3701, 2, 3: 133, 4: 0
     - 0 violations after 48 min 44 s (router's peak 47.8 GB), 1,001,556 um
       of wire, 1,472,148 vias; the stage's open-net check then found 900
       nets without wires and stopped the stage before it wrote its
       database; ``make`` ended with status 2 after 2 h 34 min 37 s

Each stop came in the router's third pass, on the scan input of a
flip-flop that the repair had neither moved nor resized, whose net the
router had ripped up near a violation. The instance and its neighbours are
where the routed database had them, and the instance's scan input has one
stored access point there; why the router finds none in its third pass is
not known. Computing access points for every pin beforehand
(``pin_access``) did not prevent it.

Nets without guides
-------------------

The 900 nets are the nets that the clock and shift steps create (the shift
step's hold buffers, ``net43232`` driven by ``hold43233`` and the like, and
the clock gates' clones). Each step runs in a session of its own and writes
its database without global routes for its new nets; the functional step's
``global_route -start_incremental`` and ``-end_incremental`` route only what
changes in its own session, so those nets reached the detailed router
without a guide, and the router leaves such a net unrouted. On run 18's
``8_repair_shift.odb`` a query for nets of two pins or more without a guide
finds exactly 900.

Commit 2bb26f0 gives the clock and shift steps their own incremental global
routing, with the layer adjustments of the routing stages, and each step now
fails when a net of two pins or more is left without a guide. Run on run
18's databases in a scratch build folder (eco_clock.tcl 98.8 s, eco_shift.tcl
192.7 s at eight threads), both steps gave the figures above again and the
query found 0 nets without a guide, where the databases of the release run
had 900. Whether the nets without guides also caused the ``DRT-1231`` stops
is not known; they lie among the scan paths where the stops came.

The functional step (``eco_repair.tcl``, twelve threads) then ran on those
databases in the same scratch folder from 16:43 UTC, with CI beside it. Its
repair gave the figures above again. Its detailed routing reached 11,096
violations after the first pass (8776 in the release run, since the 900
nets were now routed with it), and in its third pass it stopped again with
``DRT-1231``, on ``u_config.u_vclk.count_overflow[30]/SI`` and
``u_cluster.handoff_syy[249]/SI``. The nets without guides were therefore
not the cause of the stops. The run was ended there, at 17:43 UTC, before
its retries, because the session was ending.

Run 18 has no repaired database, so it has no final database, views,
sign-off verdict or own check results; the repair stage must run again from
a clean checkout of a commit with 2bb26f0.
