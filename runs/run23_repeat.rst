Run 23: a flow that repeats from global routing on
=================================================

Run 22's own ``make signoff`` failed ``rebuilt`` alone: its hand-off views
differed from the committed ones, which came from run 21's routed database.
Every checkpoint of runs 21 and 22 up to the tree stage (``1_synth.v`` to
``6_cts.odb``) is equal byte for byte; the global routing stage's output
(``7_groute.odb``, ``7_groute.guide``) is not, and every later result
differs from there. A committed view can only pass ``rebuilt`` if the flow
repeats, so this record finds where it stops repeating and mends that.

What differs after global routing
---------------------------------

Runs 21 and 22, both at 12 threads from equal tree databases:

- The two ``7_groute.odb`` written out as DEF are equal: same cells, same
  places, same nets. The stage's logs are equal but for times, and so are
  its slack reports.
- The guides differ on one net, ``_028393_``: run 21 has one M2 guide
  from 184110 to 185820 (DBU) in the row at 87780, run 22 splits it into
  M2, a M1 piece in the middle global routing cell, and M2 again.

Scratch trials of the stage (not committed), all from run 22's
``6_cts.odb`` with the stage's script of commit 80e26cc (unchanged since run
22) on the machine of run 22, 2026-12-25:

.. list-table::
   :header-rows: 1

   * - trials
     - what ran
     - result
   * - p1, p2, p3
     - pin access and the first full global route only, 12 threads; p3
       with address space randomization off (``setarch -R``)
     - databases after pin access equal; every instance pin's preferred
       access point (dumped) equal; first guides equal
   * - q1, q2, q3
     - the whole stage at 12 threads; q1 and q2 with ``setarch -R``
     - guides: q1 as run 22's, q2 and q3 as run 21's; all three databases
       differ; DEF equal to runs 21 and 22
   * - t1, t2
     - the whole stage, 7 threads for pin access and the first route, one
       thread from the first timing on
     - guides: t1 as run 21's, t2 as run 22's; databases differ
   * - u1, u2
     - the whole stage at 4 threads, one thread around each
       ``global_route -end_incremental``
     - guides: u1 as run 21's, u2 as run 22's; databases differ
   * - ft1, ft2
     - a new session on t1's and on t2's ``7_groute.odb`` (different
       guides): full pin access and full global route, 6 threads
     - guides equal; DEF equal; databases differ

So the stage's placement repeats in every trial, its first full pin access
and global route repeat, and its incremental global routing after the
repairs does not, at one thread as at twelve and with address
randomization off alike. Between q2 and q3, whose guides are equal, the
databases first differ in the library part, in the order of the pin access
entries of the master ``BUFx10_ASAP7_75t_L`` (a buffer that the stage's
slew repair inserts), and their sizes differ by 40 bytes. The cause inside
the tool was not found; a public report of the same class exists
(the OpenROAD project's public report 10023, global route non-determinism).

The change (af941bf)
--------------------

The detailed router no longer works from incremental guides:

- The routing stage (``flow/route.tcl``) runs a full ``pin_access`` and
  ``global_route`` of the global routing stage's placement, in its own
  session and before it reads any timing, as in trials ft1 and ft2, then
  routes in detail. Its guides are written as ``8_route.guide``.
- The repair stage's repair step (``flow/eco_repair.tcl``) still repairs,
  places and removes every signal wire, but writes ``8_repair_placed.odb``
  and the list of nets that must end with wires. A new routing step
  (``flow/eco_reroute.tcl``) reads that in a session of its own, runs a
  full pin access and global route, routes every signal net in detail and
  checks the list. Before, the same session routed from the guides of its
  incremental global routing. The list check was seen to fail on a copy of
  run 22's repaired database with one net's wire removed, and on an empty
  list; the routers were replaced by stubs for that.

The global routing stage itself is unchanged: its repairs, which decide
the placement, repeat; its guides are no longer used by the router.

Run 23 and its repeat of the routing stage
------------------------------------------

Run 23 is a clone of af941bf whose build folder took run 22's checkpoints
up to the global routing stage (``7_groute.odb`` included; run 22's flow
is unchanged up to there), started at 20:32 UTC on 2026-12-25 with::

    make signoff THREADS=12 SIGNOFF_ARGS=--record

``make`` found every stage up to global routing current and began at the
routing stage. Beside it, a second clone of af941bf ran the routing stage
alone at 12 threads on another ``7_groute.odb`` of the same stage script
and tree database, trial q2's, whose guides are run 21's version and whose
database differs from run 22's. It started once run 23's routing stage had
ended, and run 23's repair routing step was held (``SIGSTOP``) from 21:30
to 22:11 while it ran, since two detailed routes do not fit in memory
together.

Routing stage, run 23 (from run 22's global routing database) and the
second route (from q2's):

.. list-table::
   :header-rows: 1

   * - item
     - run 23
     - second route
   * - guides of the full global route (``8_route.guide``)
     - equal (and equal to trials ft1 and ft2)
     - equal
   * - detailed route
     - 0 violations, 1,002,149 um, 1,492,370 vias, 2914 s, 48.97 GB peak
     - 0 violations, 1,002,149 um, 1,492,370 vias, 2996 s, 48.95 GB peak
   * - ``8_route.odb`` written as DEF (cells and wires)
     - equal
     - equal
   * - extraction (``8_route.spef``)
     - equal but for the date line
     - equal but for the date line

The second clone then ran the repair stage's steps up to the routing step
(extraction, the routed clock step, the routed shift step and the repair
step, 12 threads, 22:20 to 22:30), beside run 23's own
routing step. Their databases written as DEF equal run 23's
(``8_repair_clock``, ``8_repair_shift``, ``8_repair_placed``), and so do
the steps' reports (``eco_clock.txt``, ``eco_shift.txt``,
``eco_repair.txt`` before the routing step's lines) and the list of nets
to be routed (154,804). The second clone's routing step was not run: it
would have had to wait for run 23's, and the time did not allow
both.

The databases themselves still differ (by their pin access data, as
above), so the repeat is judged on the DEF and SPEF, which carry what
the later stages and sign-off read.

Run 23's result
---------------

After its routing stage, run 23 ran the repair stage (extraction 49 s,
clock step 65 s, shift step 151 s, repair step 306 s, routing step 5175 s
of which 41 minutes held; 48.95 GB peak), the ECO stage (161 s), the final
stage (368 s), the GDS, the views, the own checks and sign-off with
``--record``. ``make`` returned at 23:50 with exit 2.

- Repair step, on the routed and extracted database: setup +18.2 ps at SS,
  hold -16.2 ps at FF (6 endpoints), 8 slew violations; the shift step read
  shift hold -2.4 ps (1 endpoint) and added 256 buffers; the repair step
  changed or added 396 instances. The routing step routed all 154,804 nets
  with 0 violations.
- ECO stage, extracted: setup +7.1 ps, hold +3.8 ps, 8 slew violations;
  after 1 setup, 5 hold and 1 slew swap, setup +12.8 ps, hold +3.8 ps and 7
  slew violations, whose drivers are no RVT data cells (an inverter
  ``_198271_`` and AO221 cells), which the stage's swaps leave alone.
- Sign-off (signoff 1.6d, ``-j 12 --record``): **SIGNOFF FAIL**, 26
  passed; failed: ``slack``, ``electrical``, ``rebuilt``.

  - ``electrical``: 16 of 19; 7 pins over 320 ps at SS in each mode, worst
    ``wire20638/A`` 336.8 ps and ``wire19052/A`` 333.2 ps.
  - ``slack``: 61 of 63; setup in ``func`` and ``capture`` at SS -0.68 ps,
    ``hint_ready`` to ``u_queue.read_pointer[10]``, 2 of 38,716 endpoints,
    1.1 ps in all. Hold passes; the flow's ECO stage had read setup +12.8 ps.
  - ``rebuilt``: 1 of 10 (the LEF); the committed views are run 22's.
  - ``record`` wrote its figures (not committed: run 22's stay).

- Own checks: the clock tree check fails on ``vclk`` at SS, 358.8 ps at
  ``u_fetch.u_issue.queue_bank[3].slot[4].entry[49]`` (mean 326.7 ps),
  skew 57.6 ps, port registers 320.7 to 342.4 ps, FF 235.6 ps: pass but for
  the insertion; the hand-off checks fail on the ``func`` models' window
  (281.4 to 356.8 ps at SS, 183.0 to 236.1 ps at FF); scan flush, SLVT (0
  of 153,110), utilization (54.1%), shift IR (1.417%) and the view checks
  otherwise pass.

Run 22's final database passed every sign-off check; run 23's, from the
same placement with other routes, misses by a few picoseconds in slack and
by 17 ps in slew. The routes differ because the router now starts from a
full global route of the final placement instead of the global routing
stage's incremental guides. A scratch global route of run 23's repaired
placement, with and without timing read before it, read no slew violation
on global-route parasitics either way and the same slew at the seven pins,
so the misses come with the detailed routes and their extraction, not
with the global router's timing mode. The ECO stage can mend them only by
threshold swaps of RVT data cells; a scripted slew and setup repair on the
routed database (resizing or buffering with an incremental route of the
touched nets) is the next change.

Views and figures: run 23's views and ``runs/signoff.csv`` are not
committed. Run 22's views, which passed ``rebuilt`` in its second
sign-off, stay the hand-off set; a clean run of this commit cannot rebuild
them, and ``signoff/pending`` says so.

Why the ECO stage read the setup miss as met
--------------------------------------------

Run 23's final stage read setup -0.7 ps (2 endpoints) on its own
extraction, as sign-off did, while the ECO stage had read +12.8 ps. The
final stage reads the parasitics before the functional constraints; the
ECO stage, and the repair stage's repair step, read the constraints first.
The functional constraints give the stream ports (``hint_ready`` among
them) their budgets against the register nearest the mean ``vclk``
arrival (``at_mean_arrival``), chosen while the constraints are read: the
same fault as run 21's shift step. With the parasitics read first (the
change after af941bf, in ``flow/eco.tcl`` and ``flow/eco_repair.tcl``):

- the ECO stage on a copy of run 23's ``8_repair.odb`` (scratch, 6
  threads) read setup -1.0 ps on 3 endpoints before its swaps and +11.8 ps
  after, hold +2.8 ps, with the same 7 slew violations;
- the repair step on the second clone's ``8_repair_shift.odb`` read setup
  +16.6 ps and hold -17.7 ps (7 endpoints) before its changes (+18.2 and
  -16.2 ps in the old order) and changed or added 334 instances.

Neither scratch result was taken on through the final stage and sign-off.
