Rysyn-MVM integration
=====================

Rysyn-MVM is delivered to the chip as a hard block, ``rysyn_mvm``, with its
own clock tree, power grid up to M9 and sixteen scan chains. The chip places
it whole, lands its bumps on the block's M9 straps, closes its own trees and
grid around it, and times it through the Liberty models below. Ports, clocks
and modes are those of the Rysyn-MVM interface document and the Rysyn-MVM
specification, which this note does not repeat.

The views in ``views/`` and every figure below come from the database of
run 15 of the run records: the ECO stage of commit 55a5f4c on the routing of
run 13, a clean checkout of commit d4cd511 (RTL frozen at c8a66d9). Figures
of another run name it. The block is not signed off, and the open items
listed in the README apply to these views. A later database gives new views
by the same make target, and its figures replace the ones given here.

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

``make handoff`` ran on run 15's database from an empty hand-off folder in
29 minutes with three threads, with these results:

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
     - passes: 159,083 cells, each on ``VDD`` and ``VSS``
   * - SDC, ``func`` and ``capture``
     - passes: setup +21.62 ps and hold +26.64 ps at SS in OpenSTA and in
       the writing session, no violating endpoint
   * - SDC, ``shift``
     - passes: setup +95.96 ps and hold -61.21 ps at SS with 9 violating
       endpoints, equal in both (shift hold is an open item of the README)
   * - Scan definition
     - passes: 16 chains of 1124 to 1132 flip-flops shifted 3412 times,
       36,568 bits compared without a mismatch
   * - Timing models
     - budgets agree on every model (Timing models). The ``func`` models
       fail the insertion window at SS and at FF.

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
the block, since their drops add. The block's own drop, with ideal supplies on
its M9 pins, is:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Case
     - VDD
     - VSS
     - Source
   * - Functional peak workload
     - 0.68%
     - 0.56%
     - sign-off ``ir``, run 13
   * - Shift, worst group
     - 1.11% (group 2)
     - 1.19% (group 3)
     - own check ``check-shift-ir``, run 13

Static drop is linear in current, so at 1.25 times functional peak the block
takes 0.85% of VDD, and the chip's grid and bumps may drop at most 2.15% on
VDD and 2.30% on VSS at that power. In shift the chip's part may be at most
1.81% on VSS and 1.89% on VDD. These drops were measured on run 13's
database. Run 15 swapped the threshold flavour of 11 cells on the same
routing, and its drop has not been measured. The macro power behind the
functional figure is the requirements' per-macro figure, not a view of the
macros.

Clocks
------

Each clock enters at its pin and reaches every register through the block's
own tree, so the chip drives the pin and closes its tree to the pin. The port
budgets count from the mean clock arrival at the block's registers, and the
neighbouring units close their trees to the same figure, as the
specification's Timing section requires. The arrivals of run 13's tree, which
run 15 keeps, are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``vclk``
     - SS
     - FF
     - Window
   * - Mean over every register
     - 337.8 ps
     - 215.7 ps
     -
   * - Registers on ``src_`` and ``hint_`` ports
     - 327.2 to 356.2 ps
     - 208.7 to 234.1 ps
     - SS 270 to 350 ps, FF 172.4 to 223.5 ps
   * - Latest register
     - 396.1 ps
     - 270.7 ps
     -

The FF window is the SS window scaled by 0.639, the tree's own ratio of FF to
SS mean arrival. Three port registers lie outside the window at each corner
(the latest, ``u_fetch.u_intake.accept_bank[0]``, by 6.1 ps at SS), and the
insertion exceeds the specification's 350 ps. Both are open items. ``hclk``
arrives at 190.0 ps mean at SS and 106.6 ps at FF. These arrivals include the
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
     - ``u_cluster.handoff_sxx[179]``
     - 329.1 and 310.7 ps
   * - ``hclk``, SS
     - ``u_config.u_ahb.stripe_x0[0]``
     - 192.8 and 175.7 ps
   * - ``vclk``, FF
     - ``lane[1].u_lane.y_carry3[22]``
     - 212.8 and 201.7 ps
   * - ``hclk``, FF
     - ``u_config.u_ahb.stripe_x0[3]``
     - 108.4 and 100.3 ps

These arrivals are without derates, as the models are. They come from the
model sessions of run 15's database.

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
of FF to SS insertion (earliest plus latest), which is 0.672 on this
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
     - 267.9 to 388.7 ps, outside 270 to 350 ps (fails)
     - 55.4 ps
   * - ``func``, FF
     - 335
     - 0.00 ps
     - 172.5 to 268.7 ps, outside 181.4 to 235.2 ps (fails)
     - 32.9 ps
   * - ``shift``, SS
     - 5
     - 0.00 ps
     - 164.5 to 345.2 ps, no window
     - 26.5 ps
   * - ``shift``, FF
     - 5
     - 0.00 ps
     - 93.1 to 230.6 ps, no window
     - 15.8 ps

Note that the output arcs agree by construction, since their tables are
pinned to the flat arrivals, so for outputs the check shows only that the
load and the two libraries are read as intended. The input arcs are the
tool's own and agree within 0.005 ps. The model's ``vclk`` insertion runs
from the earliest to the latest of all registers and macros. Both ends miss
the window at both corners, which is the open insertion item of the clock
tree, so ``make handoff`` builds every view and fails in ``handoff-checks``
on ``model_func_SS`` and ``model_func_FF`` alone.

In ``shift`` every scan flip-flop takes its group's clock, which is generated
at the group's gate inside the block with its own stagger.
``write_timing_model`` gives such arcs the edges of ``vclk`` at the pin, which
puts them whole ``vclk`` periods off (by up to 7.5 ns on this database). The
shift models therefore leave out the arcs of the 366 ports whose worst paths
start or end at a group clock, and carry ``ahb_hready`` and ``scan_phase``
alone. The functional ports are timed by the ``func`` and ``capture``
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

On run 15's database the chains hold 1124 to 1132 flip-flops, 0.7% apart.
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
     - 5.814 ns
     - -0.055 ns (12 of 16 ports below zero)
   * - ``scan_in``, FF
     - 5.865 ns
     - -0.044 ns (9 of 16)
   * - ``scan_out``, SS
     - 5.498 ns
     - 0.034 ns
   * - ``scan_out``, FF
     - 5.666 ns
     - -0.029 ns (8 of 16)

Shift hold at FF misses on ``scan_out`` ports launched by the ``hclk``
flip-flops that end the chains, as the README's open items give. The chip's
tester must sample ``scan_out`` with the margin that the definition's hold
slack leaves, or wait for the fix. A negative hold slack at ``scan_in`` must
likewise be given back from the chip's side of the 4 ns budget.

Test power in shift, with random scan data at half toggle and each group's
charge spread over the 2.5 ns before the next group's edge, is 25.1, 33.4,
25.2 and 32.7 mW for groups 0 to 3 at SS (own check, run 13). The macros take
no clock in shift.
