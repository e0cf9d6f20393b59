Run 28: the vclk insertion, its cause and a trunk ECO
=====================================================

Run 27's final database put the latest ``vclk`` register at 379.4 ps at SS
(``u_fetch.u_issue.queue_bank[1].slot[1].entry[44]``, mean 347.4 ps), 106
of the 707 port registers past 350 ps at SS (336.2 to 362.7 ps) and 580 past
the top of their window at FF (216.3 to 238.7 ps against 175.8 to 227.9
ps). Release 1.0 (runs 24 and 25) had given 357.1 ps, mean 325.9 ps, and
every port register inside its window. The tree flow (``flow/cts.tcl``,
``flow/clock_balance.tcl``, the tree settings in ``flow/route_settings.tcl``)
had not changed between release 1.0 (c972916) and run 26 (8701283).

Cause
-----

Release 1.0's stages up to the tree stage were built again from a clean
clone of c972916 at 12 threads (a scratch build, stopped once the tree
stage had written its balanced tree). The tree stage's balancing raises
every clock gate with delay buffers to the mean sink arrival of the latest
gate of the first round. Its log lines, on placement parasitics at SS:

.. code-block:: text

   release 1.0  balance vclk round 1: mean arrivals 317.1 to 388.9 ps against 388.9 ps
                balance vclk: ... target 388.9 ps, 976 delay buffers
   run 26       balance vclk round 1: mean arrivals 314.8 to 410.0 ps against 410.0 ps
                balance vclk: ... target 410.0 ps, 1747 delay buffers

The earliest gates agree within 2.3 ps; the latest gate of run 26 lies
21.1 ps later, which is the rise of the mean arrival on the final database
(21.5 ps). A scratch script listed each gate's arrival at the head of its
delay chain and the mean arrival at its sinks without the chain, on the
tree databases (``6_tree.odb``) with the M5 clock wire of the tree stage.
Run 26's twelve latest gates are the slot gates of the fetch unit's issue
queue and two gates of lane 3, all at the bottom edge (x 100 to 120 um, y 12
to 34 um), on three leaf buffers of one level-4 trunk buffer,
``clkbuf_4_2_0``. The trunk path to one of them,
``u_fetch.u_issue.queue_bank[2].slot[4].u_slot_gate``, in both trees:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Release 1.0
     - Run 26
   * - ``clkbuf_4_2_0`` place, output
     - (122.0, 36.5) um, 251.9 ps
     - (97.6, 74.8) um, 247.6 ps
   * - its wire to the gate's leaf buffer
     - 7.5 ps
     - 32.2 ps (net of 87.5 um with 10 loads)
   * - the leaf buffer, place and delay
     - ``clkbuf_leaf_149`` at (121.3, 29.5) um, 36.4 ps
     - ``clkbuf_leaf_154`` at (110.7, 19.1) um, 49.2 ps
   * - arrival at the gate's clock pin
     - 299.3 ps
     - 333.3 ps

The two stitched databases differ because the RTL changed (df74304) and
placement with it. In run 26's tree the builder put ``clkbuf_4_2_0`` 55 um
above the three leaf buffers that it drives at the bottom edge, at one end
of its loads, and the long net and the leaf buffers' slow input
put those gates' sinks up to 379.7 ps, against 363.7 ps for release 1.0's
latest gate (63 gates over 350 ps against 22). The balancing then raised
the other 1100 gates to them. On the final database the mean arrival at the
gates' clock pins is 313.8 ps and the latest register lies behind four
delay buffers of a gate whose trunk arrival was early: a BUFx2 ahead of a
large gate delays 33 to 37 ps against the balancing's step of 22 ps, so
such a gate ends over its target.

The flow's mend
---------------

The tree stage now moves each ``vclk`` trunk buffer to the centre of the
box of its loads, the lowest level first, before the last gate slew round
and the balancing, and gives the trunk's top two levels (the port buffer
and the root) the SLVT cell of their size (``flow/clock_balance.tcl``: ``centre_trunk_buffers`` and
``trunk_to_slvt``). Tests of the tree stage alone on run 26's stitched
database (four threads, stopped once the balanced tree was written), read
by the same scratch script (placement parasitics, M5 clock wire, SS;
release 1.0's and run 26's rows are their own tree databases):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Tree stage
     - Balancing target (ps)
     - Delay buffers
     - ``vclk`` registers, mean and latest (ps)
   * - release 1.0 (c972916's stitched database)
     - 388.9
     - 976
     - 352.3, 377.5
   * - run 26 (8701283)
     - 410.0
     - 1747
     - 370.7, 392.5
   * - run 26's, trunk buffers centred
     - 392.0
     - 1042
     - 355.4, 379.7
   * - centred, top two levels in SLVT (the flow)
     - 370.1
     - 1129
     - 335.1, 358.5
   * - centred, top four levels in SLVT
     - 357.6
     - 1137
     - 323.4, 346.4
   * - centred, whole trunk in SLVT
     - 339.4
     - 1035
     - 308.6, 331.2

The whole-trunk test also centred the ``hclk`` trunk's five buffers, which
raised the ``hclk`` target from 318.7 to 324.8 ps, so the flow leaves that trunk
as the tree builder builds it. Release 1.0 and run 27 put the mean arrival
on the final database about 63 ps, and the latest register about 32 ps,
under the tree stage's target. The flow takes two levels (the port buffer
and the root, which every ``vclk`` sink passes through), which aims the
final mean at about 307 ps and the latest register at about 338 ps, with
room at both ends of the port registers' window of 270 to 350 ps; four
levels and more would put the mean under 295 ps and the port registers
near the window's low end. These are aims from two earlier runs, not
figures of a run of the new stage.

No full run of the new tree stage has ended yet. Run 29, a clean ``make
signoff THREADS=10 SIGNOFF_ARGS=--record`` of the commit that carries it,
repeated the test's balancing in its tree stage (target 370.1 ps, 1129
delay buffers); its tree database reads a mean and latest ``vclk`` register
arrival of 335.4 and 357.9 ps by the same script, against 371.7 and 393.7
ps on run 26's tree database. Its tree stage repaired to setup +0.8 ps and
hold +9.7 ps at SS, and its global routing stage to +9.8 ps and +9.3 ps
with no overflow, and its routing stage ended with 0 violations; its
repair stage was running when this record was written.

The ECO on run 27's layout
--------------------------

The routed layout keeps run 26's tree. ``flow/eco_trunk_slvt.tcl`` (commit
46b6c9e, outside the build) gives the 181 buffers of the ``vclk`` trunk (the
port buffer ``vclk_main34764``, BUFx24 RVT, and 180 tree builder buffers,
BUFx24 LVT) the SLVT cell of their size. The cells keep their footprint and
pins, so no wire changes. Every ``vclk`` sink passes through one branch of
the trunk, so all of them move by about the same amount, and the port
budgets, which count from the mean arrival, move with them. The clock
gates, delay buffers, macro clock buffers and the ``hclk`` trunk are left as
they are. Flow timing of the swap on run 27's final database and its
extraction, before the run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 27
     - With the vclk trunk in SLVT
   * - ``func`` SS setup / hold
     - +11.6 / +28.9 ps
     - +15.5 / +29.8 ps
   * - ``func`` FF hold
     - +4.2 ps
     - +5.9 ps
   * - ``shift`` SS setup / hold
     - +57.5 / +19.0 ps
     - +57.5 / +24.6 ps
   * - ``shift`` FF hold
     - +4.2 ps
     - +5.9 ps

A second scratch swap that took the ``hclk`` trunk to SLVT as well gave the
same figures but ``shift`` hold at SS (+25.1 ps) and ``hclk`` 16 ps earlier;
it was not used.

Run
---

Run 28 is run 27's build copied to a new folder, with the checkout at
46b6c9e. Run 27's ``8_eco.odb`` was kept as ``8_eco_run27.odb`` and the
script wrote the new ``8_eco.odb`` from it (181 buffers swapped, report
``eco_trunk_slvt.txt``). The ECO stage's stamp differs from run 27's in
the comment of ``flow/eco_slew_route.tcl`` alone; a first ``make
handoff-views`` started the ECO stage again on it and was stopped within a
minute, before it wrote a database, and the ECO's database was then dated
after the stamp. ``make handoff-views`` ran the final stage, the GDS and
the views; ``make handoff-copy`` put the views into the checkout (a3506b7,
the LEF unchanged) and ``make signoff THREADS=6 SIGNOFF_ARGS=--record``
followed.

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 48

   * - Step
     - Wall time (s)
     - Peak memory (GB)
     - Result
   * - trunk ECO
     - under 60
     -
     - 180 BUFx24 LVT and 1 BUFx24 RVT to SLVT
   * - final, at 8 threads
     - 632.2
     - 5.6
     - SS: setup +15.5 ps, hold +29.8 ps; 387,033 instances

Sign-off
--------

``make signoff`` ran sign-off with the own checks beside it from 13:38 to
14:35 UTC on the commit of the views (a3506b7):

.. code-block:: text

   SIGNOFF PASS rysyn_mvm: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
   PASS  rebuilt      10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 27
     - Run 28
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS, ``func`` / ``shift``
     - +11.6 / +57.5 ps
     - +15.5 / +57.5 ps
   * - Hold at FF, ``func`` / ``shift``
     - +4.2 / +4.2 ps
     - +5.9 / +5.9 ps
   * - Worst slew at SS, clock pins at TT
     - 302.2 ps, 54.1 ps
     - 302.2 ps, 54.1 ps
   * - IR drop at the bump points, VDD / VSS
     - 0.83% / 0.91%
     - 1.04% (6.54 mV at ``clkbuf_2_1_0``) / 1.10% (6.92 mV at
       ``clkbuf_4_5_0``)
   * - Power at the peak workload
     - 70.55 mW
     - 71.99 mW (clock 10.29 mW)
   * - ``vclk`` at SS, own check: latest, mean, skew
     - 379.4, 347.4, 52.6 ps
     - 344.2, 306.1, 57.3 ps
   * - Port registers at SS / FF
     - 336.2 to 362.7 ps / 216.3 to 238.7 ps, 106 and 580 outside
     - 294.9 to 320.9 ps / 203.3 to 225.5 ps, all inside (windows 270
       to 350 ps and 187.8 to 243.4 ps)
   * - ``vclk`` at FF: latest, mean, skew
     - 252.3, 226.1, 43.8 ps
     - 238.3, 212.9, 42.5 ps
   * - ``func`` models' insertion, SS / FF
     - 306.0 to 377.0 / 197.1 to 253.6 ps
     - 267.8 to 343.1 / 185.8 to 240.0 ps (windows 270 to 350 and 188.2
       to 243.9 ps)
   * - Shift IR, own check
     - 2.607%
     - 2.608%
   * - Bench time
     - 41 s
     - 44 s (sign-off at ``-j 6``, a tree stage run beside it)

The own checks pass but for the hand-off checks, which fail on the
``func`` models' insertion window alone, so the make ended with an error
after the verdict. The models' range runs from the earliest early arrival
of any clocked pin to the latest late one; on run 28's tree it is 75.3 ps
wide against the window's 80 ps, and its low end now lies 2.2 ps under the
window at SS and 2.4 ps at FF. The IR drop rose by about a fifth, with its
worst nodes at ``vclk`` trunk buffers, and stays under the 2.4% limit.

What this run is not
--------------------

Run 28 is run 27's build with a script outside the build, not a
clean-checkout run, and the layout keeps run 26's tree with its 1747 delay
buffers. The flow's own mend (the tree stage above) was run only to the
balanced tree on run 26's stitched database; a clean ``make signoff`` of
the commit that carries it is the next run.
