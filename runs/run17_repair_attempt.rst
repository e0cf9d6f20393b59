Run 17: clean checkout to detailed routing, and the first repair stage
=====================================================================

Run 17 is a clean clone of commit 39c85cd built with ``make route
THREADS=12``, then ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` after
pulling commit cd5bc9f, which adds the repair stage (``make repair``) between
detailed routing and the ECO stage's threshold swaps. It did not reach the
final database: the repair stage's detailed routing stopped, and the machine
was replaced before the rerun with commit 93d510e ended. Its figures below
are read from the stage logs and reports of that build; the build folder is
gone.

Stages to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads (s)
     - Result
   * - synthesis
     - 224.5
     - same netlist as run 16
   * - floorplan, grid
     - 14.5, 16.8
     - fixed core 273.456 x 227.880 um
   * - placement
     - 641.0
     - setup -159.4 ps, hold -6.4 ps at SS (placement parasitics, ideal clocks)
   * - scan stitching
     - 145.7
     - 16 chains
   * - clock tree and repair
     - 933.2
     - setup +2.0 ps, hold +9.2 ps, 157,667 instances
   * - shift hold, SS then FF
     - 244.9, 206.4
     - SS -30.7 ps before repair, +14.0 ps after; FF -11.7 ps, +10.0 ps
   * - global routing and repair
     - 2027.5
     - setup -60.8 ps, hold -3.8 ps before repair; +11.1 ps, +10.0 ps after, no overflow
   * - detailed routing
     - 2758
     - 0 violations, 159,938 instances, 48.2 GB peak

Every figure through global routing equals run 16's, as the same commit's
inputs should give at a fixed thread count. The global routing stage's
``make`` was stopped by a watch script that mistook its memory for the
router's; the stage's own process ran to its end and wrote its database,
and the rerun of ``make route`` found its inputs unchanged and went on with
detailed routing only.

Repair stage, first run (commit cd5bc9f)
----------------------------------------

Read from the stage's report ``eco_repair.txt`` and its log:

- Clock gates (``flow/eco_clock.tcl``, SS on the routed parasitics): the
  slowest register clock pin behind a gate was 171.5 ps before the step;
  217 gates were sized up and 32 cloned at the centre of the far half of
  their sinks.
- Shift hold at FF (``flow/eco_shift.tcl``, one corner in the session):
  -26.8 ps on 195 endpoints before, +10.0 ps after 841 buffers.
- Functional repair at SS and FF (``flow/eco_repair.tcl``): setup -27.3 ps
  on 35 endpoints, hold -11.6 ps on 22, 8 slew violations before; 1357
  instances changed or added, 2760 nets routed again, 161,058 instances.
- Detailed routing of the repaired database: 10,140 violations after the
  first pass, 1361 after the second; in the third pass the router stopped
  with ``DRT-1231`` (a pin without an access point) on
  ``u_cluster.handoff_block[8]/SE`` and ``u_cluster.handoff_syy[249]/SI``,
  pins of cells that the repair had not changed, whose nets the router had
  ripped up near a violation. ``make`` ended with status 2.

Fix
---

Commit 93d510e computes access points for every pin (``pin_access``) before
the router starts and, should it still stop with ``DRT-1231``, destroys the
wires of the nets on the pins that the log names and routes once more.
Commit d566991 adds a last fallback: should the router stop a second time,
every signal net loses its wires and is routed again from the repaired
global routing guides. The outcome of the rerun of run 17 with 93d510e is
not known; the release run that follows runs the stage from a clean
checkout.
