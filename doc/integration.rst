Rysyn-MVM integration
=====================

Rysyn-MVM is delivered to the chip as a hard block, ``rysyn_mvm``, with its
own clock tree, power grid up to M9 and sixteen scan chains. The chip places
it whole, lands its bumps on the block's M9 straps, closes its own trees and
grid around it, and times it through the Liberty models below. Ports, clocks
and modes are those of the Rysyn-MVM interface document and the Rysyn-MVM
specification, which this note does not repeat.

The views in ``views/`` and every figure below come from the final database
of run 32. It is the database of run 29, built with ``make signoff`` from an
empty build of commit f7b72b4 (RTL frozen at df74304) up to the repair
stage, with the ECO stage of the flow at commits 219f4c1 and 9a0af08 (the
``vclk`` trunk's top four levels in SLVT, threshold swaps, three drivers
resized, 141 delay buffers for hold and their nets routed again) and the
slew swap stage of 1f42159 (two drivers in SLVT, no wire changed), all run
by ``make signoff``. Figures of another run name it. The sign-off of run 32
(df0caff) gave SIGNOFF PASS and found the views in ``views/`` equal to the
ones its build wrote. The block's own clock tree check passes on this
database; the models' insertion window misses its low end by 6.7 ps at SS
and 6.3 ps at FF, an open item of the README that applies to these views. A
later database gives new views by the same make target, and its figures
replace the ones given here.

Views
-----

``make handoff`` writes every view from the final database into
``build/rysyn_mvm/handoff`` (target ``handoff-views``) and reads each one back
with another tool than the one that wrote it (target ``handoff-checks``). A
failing check does not stop the others. ``handoff-checks`` fails at the end
and names each failed check, which the next run repeats. ``make
handoff-selftest`` gives every check one bad input and fails unless the check
refuses it. The LEF, the Liberty models and the scan definition are kept in
``views/`` (``make handoff-copy``), and sign-off compares them with the ones
just built.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Written by
     - Read back by
   * - ``rysyn_mvm.gds``
     - KLayout, the flow's GDS stage
     - KLayout: one top cell over the abstract's outline, every pin of the
       abstract labelled inside its shape
   * - ``rysyn_mvm.lef``
     - OpenROAD, from the final database
     - KLayout: outline, pins, layers and sides equal to the final DEF,
       supply pins on M9 alone, obstructions over M1 to M7
   * - ``rysyn_mvm_MODE_CORNER.lib``, ``..._min.lib``
     - OpenROAD ``write_timing_model``, one session per mode and corner
     - OpenSTA, in a top of its own (Timing models)
   * - ``rysyn_mvm.v``
     - OpenROAD, with supply connections, without fill, decap and taps
     - Yosys, which finds every cell on ``VDD`` and ``VSS``, and OpenSTA,
       which times it with the SDCs
   * - ``rysyn_mvm_SS.spef``, ``rysyn_mvm_FF.spef``
     - OpenROAD extraction of the final stage
     - OpenSTA, with the netlist and the SDCs (the SS file)
   * - ``rysyn_mvm_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - OpenROAD ``write_sdc`` at SS, reference registers resolved
     - OpenSTA on the netlist and SPEF, whose worst setup and hold slacks and
       counts of violating endpoints must equal those of the writing session
       within 0.5 ps
   * - ``rysyn_mvm.scan``
     - ``flow/handoff/scan_definition.tcl``, chains traced on the final
       database
     - the chain flush testbench (Verilator) on the final netlist, which
       shifts every chain at the length, group and inversion of the
       definition

The kit has one set of extraction rules, so the SS and FF parasitics are the
same file. The macros have no layout in the kit and stay empty cells in the
GDS, judged by their LEF pins. The order of the flip-flops in the scan
definition is traced on the database alone, and no other tool reads it back.

The make of run 32 wrote the views (about 20 minutes at 10 threads), and
its ``make signoff`` ran the checks at three threads beside sign-off, with
these results:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - GDS
     - passes: one top cell, 277.776 by 232.2 um, 399 pins labelled on
       their layers
   * - Abstract
     - passes: 399 pins with equal shapes in the LEF and the DEF, 130 west,
       131 east and 136 south, 22 straps of each supply on M9
   * - Netlist
     - passes: every cell on ``VDD`` and ``VSS``
   * - SDC, ``func`` and ``capture``
     - passes: setup +11.71 ps and hold +36.59 ps at SS, no violating
       endpoint, equal in OpenSTA and in the writing session
   * - SDC, ``shift``
     - passes: setup +51.42 ps and hold +23.23 ps at SS, no violating
       endpoint, equal in both
   * - Scan definition
     - passes: 16 chains of 1124 to 1132 flip-flops, flushed and shifted
       with random patterns on the final netlist
   * - Timing models
     - budgets agree on every model (Timing models). The ``func`` models
       fail the insertion window at its low end at SS and at FF.

Placement and pins
------------------

The block is 277.776 by 232.2 um and may be placed in any of the four
orientations that keep it upright or mirrored (LEF symmetry X and Y). The
pins stand on the die edge as the specification's Floorplan section places
the units.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Pins
     - Edge
     - Layer
     - Count
   * - ``src_``
     - west
     - M4
     - 130
   * - ``hint_``
     - east
     - M4
     - 131
   * - ``ahb_``, ``scan_``, clocks and resets
     - south
     - M5
     - 136

The clock and reset pins sit near the middle of the south edge. The chip's
drivers for ``vclk`` and ``hclk`` should be placed close to them, because the
block's trees start at the pin.

M1 to M7 are obstructed over the whole die, since the block routes its own
signals there. On M8 only the block's straps are obstructed. M9 carries
nothing but the supply pins, so the chip can route its M9 grid between them.

Bumps and supply pins
---------------------

``VDD`` and ``VSS`` are pins on M9 only: 22 straps of each, 1.6 um wide, over
the full height of the core. They run under the bump columns of their rail,
and the chip's bump map must keep the alignment that the specification gives
in its section Power and bumps.

The IR drop limit of the requirements is shared between the chip's grid and
the block, since their drops add. The block's own drop, with ideal supplies at
its feed points, is:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Case
     - VDD
     - VSS
     - Source and feed
   * - Functional peak workload
     - 1.11% (7.01 mV)
     - 0.76% (4.79 mV)
     - sign-off ``ir``, run 32; fed at 1166 VDD and 1078 VSS points, every
       2 um along the M9 straps of each rail under the part of each 20 um bump
       pad inside the die (``make bump-sources``), as the specification's
       Power and bumps section gives
   * - Shift, worst group
     - 2.57% (16.19 mV, group 1; the other groups 0.69% to 1.13%)
     - 1.25% (7.85 mV, group 3; the others 0.73% to 0.79%)
     - own check ``check-shift-ir``, run 32; fed over the whole overlap of
       each bump pad with the M9 straps of its rail (110 feed shapes a rail)

Static drop is linear in current, so at 1.25 times functional peak the block
takes 1.39% of VDD and 0.95% of VSS, and the chip's grid and bumps may drop
at most 1.61% on VDD and 2.05% on VSS at that power, within the 3% limit of
the specification's Power and bumps section. In shift the chip's part is
the limit less 2.57% on VDD and 1.25% on VSS. On run 28's database the
shift figure on VDD came from the east end of rows 182 and 183 (x 239.6 um,
y 51.6 um), where the drop rose from about 1 mV at x 220 um to 16.4 mV at
the rows' end; run 32's node was not read.
The macro power behind the functional figure is the requirements' per-macro
figure, not a view of the macros, so these figures are estimates.

Clocks
------

Each clock enters at its pin and reaches every register through the block's
own tree, so the chip drives the pin and closes its tree to the pin. The port
budgets count from the mean clock arrival at the block's registers, and the
neighbouring units close their trees to the same figure, as the
specification's Timing section requires. The arrivals of run 32's tree are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``vclk``
     - SS
     - FF
     - Window
   * - Mean over every register
     - 307.2 ps
     - 208.8 ps
     -
   * - The 707 port registers
     - 301.7 to 332.2 ps
     - 203.4 to 232.5 ps
     - SS 270 to 350 ps, FF 183.6 to 238.0 ps
   * - Latest register
     - 336.3 ps
     - 232.5 ps
     -

The FF window is the SS window scaled by 0.680, the tree's own ratio of FF to
SS mean arrival. On run 32's tree every port register lies inside its
window at both corners, 31.7 ps above the low end and 17.8 ps under the
high end at SS, and 19.8 ps above and 5.5 ps under at FF. The latest
register at SS, ``u_resolve.slot_half[1].area5[2]``, is not a port register
and lies 13.7 ps under the specification's insertion limit. The skew is
54.9 ps at SS and 43.7 ps at FF. ``hclk`` arrives at 241.0 ps mean at SS
and 153.6 ps at FF (own check ``check-clock-tree``, run 32). These arrivals include the
ten macro clock pins, whose timing views are typical only, so the FF figures
are estimates.

The neighbours close their trees to the reference register that the block's
SDC names, whose arrival the Liberty model check uses:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock, corner
     - Reference register
     - Arrival, late and early
   * - ``vclk``, SS
     - ``u_cluster.handoff_syy[150]``
     - 303.9 and 288.3 ps
   * - ``hclk``, SS
     - ``u_config.u_ahb.rend_rows[49]``
     - 245.3 and 227.8 ps
   * - ``vclk``, FF
     - ``u_cluster.slot[6].sum[88]``
     - 209.3 and 198.0 ps
   * - ``hclk``, FF
     - ``u_config.u_ahb.rend_foot[18]``
     - 156.0 and 147.5 ps

These arrivals are without derates, as the models are. They come from the
model sessions of run 32's database.

Timing models
-------------

There is one model for ``func`` and one for ``shift`` at SS and at FF, each
written in an OpenROAD session with that corner alone loaded, from the
mode's SDC without its driving cells, because the model counts an input's
driving cell into every arc from it. ``capture`` has the clocks and budgets
of ``func`` and uses its model. Each model has an early companion
(``_min.lib``), to be read as the minimum library of the same corner (in
OpenSTA ``read_liberty -max`` and ``read_liberty -min``). The companion is
needed because ``write_timing_model`` keeps only the latest clock to output
arrival, so hold at an output read through the model alone would be
optimistic.

The clock to output tables of ``write_timing_model`` also read about 30 ps
high at the ports' 4 fF, because they add the load to arrivals that already
hold it. Each output table of both models is therefore moved so that, at the
port's own capacitance and 4 fF, it gives the flat arrival of the writing
session. Setup and hold constraints at the inputs are the tool's own.

The models carry no derate. ``write_timing_model`` sets the SDC's derates
aside, so the 5% derates of the flat timing are not in the arcs, and the chip
must add its own on-chip variation on the block's arcs. The check below gives
the largest slack that the derates take from a port.

Each model is checked by ``flow/handoff/check_model.tcl`` in OpenSTA. A top of
its own holds the model and its companion, with clocks on the block's clock
pins and the block's port budgets set against virtual clocks whose latency is
the reference register's arrival. Every budgeted port's setup and hold slack
must then equal the flat slack of the session that wrote the model, without
derates on either side, within 2 ps. The ``func`` model's ``vclk`` insertion,
from its earliest to its latest register, must lie in the window of the
Clocks section. At FF the check scales the SS window by the model's own ratio
of FF to SS insertion (earliest plus latest), which is 0.6906 on this
database.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 25 25

   * - Model
     - Ports
     - Worst difference
     - ``vclk`` insertion in the model
     - Largest slack taken by the derates
   * - ``func``, SS
     - 335
     - 0.00 ps
     - 263.3 to 335.0 ps, outside 270 to 350 ps (fails)
     - 54.4 ps
   * - ``func``, FF
     - 335
     - 0.00 ps
     - 180.2 to 233.0 ps, outside 186.5 to 241.8 ps (fails)
     - 33.3 ps
   * - ``shift``, SS
     - 5
     - 0.00 ps
     - 224.8 to 328.7 ps, no window
     - 33.7 ps
   * - ``shift``, FF
     - 6
     - 0.00 ps
     - 142.8 to 226.0 ps, no window
     - 25.0 ps

Note that the output arcs agree by construction, since their tables are
pinned to the flat arrivals, so for outputs the check shows only that the
load and the two libraries are read as intended. The input arcs are the
tool's own and agree within 0.005 ps. The model's ``vclk`` insertion runs
from the earliest early arrival to the latest late arrival of all clocked
pins. Its earliest end lies 6.7 ps under the window at SS and 6.3 ps at FF,
while the latest end lies inside, so ``make handoff`` builds every view and
fails in ``handoff-checks`` on ``model_func_SS`` and ``model_func_FF`` alone.

In ``shift`` every scan flip-flop takes its group's clock, which is generated
at the group's gate inside the block with its own stagger.
``write_timing_model`` gives such arcs the edges of ``vclk`` at the pin, which
puts them whole ``vclk`` periods off. The shift models therefore leave out the arcs of the
ports whose worst paths start or end at a group clock (366 at SS, 365 at FF),
and carry ``ahb_hready`` and ``scan_phase`` alone, with ``ahb_hreadyout``
as well at FF. The functional ports are timed by the ``func`` and ``capture``
constraints, since their flip-flops take scan data in shift, and the scan
definition gives the timing of the scan ports. The insertion window applies
to functional timing only, so the shift models' insertion is stated and not
checked.

Resets
------

``vrst_n`` and ``hrst_n`` are asserted asynchronously and must be held for the
minimum length that the specification gives in its section Resets, with
their clocks running. The chip may release them in either order. The
interface document gives what each reset does alone, and no port accepts a
transfer while the logic behind it is in reset.

Scan
----

The chains, groups and shift protocol are those of the specification's Scan
section. ``rysyn_mvm.scan`` states, for each chain, its ports, group and
phase, its length and inversion, the order of its flip-flops as the final
database holds them, and the slack of ``scan_in`` and ``scan_out`` against
the 4 ns port budget at SS and FF, with 5% derates. It also states the rules
for ``scan_en``, the phase ring and ``scan_phase``. The flush testbench reads
it and shifts every chain of the final netlist against it.

On run 32's database the chains hold 1124 to 1132 flip-flops, 0.7% apart.
The slacks in the definition come from the shift model sessions, which time
the ports without the specification's port driver, clock pins included.
Their worst figures are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port, corner
     - Worst setup slack
     - Worst hold slack
   * - ``scan_in``, SS
     - 5.755 ns
     - 0.019 ns (``scan_in[6]``)
   * - ``scan_in``, FF
     - 5.830 ns
     - 0.011 ns (``scan_in[11]``)
   * - ``scan_out``, SS
     - 5.376 ns
     - 0.106 ns
   * - ``scan_out``, FF
     - 5.642 ns
     - 0.020 ns

Every scan port meets hold at both corners, in the definition's terms (no
driving cell, 5% derates) and in sign-off's (with the specification's port
driver: ``shift`` hold +23.2 ps at SS and +19.2 ps at TT, run 32; at FF
the worst ``shift`` hold, +4.9 ps, is a fakeram data input, not a scan
port). Run 21's miss
at ``scan_in[0]`` (-5.96 ps at FF in sign-off) is closed. The margin is a
few picoseconds at FF, so the chip's side of the 4 ns budget must not take
hold margin from the block on any scan port.

Test power in shift, with random scan data at half toggle and each group's
charge spread over the 2.5 ns before the next group's edge, is 25.3, 33.7,
25.3 and 33.0 mW for groups 0 to 3 at SS (own check, run 32). The macros take
no clock in shift.
