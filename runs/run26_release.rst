Run 26: stripe end, BUSY after hrst_n, IR drop at the bumps, scan_en to the SE pins
===================================================================================

Release 1.0 (run 25) was checked against the interface document and the
specification. Two RTL faults and two measurements that fell short of the
requirements came out of it. Run 26 is the clean ``make signoff`` of the
mended design.

RTL
---

A rendition whose block rows stop short of the last source rows is legal
(the checks bound ``ROWS`` from above only). The stripe then ended on the
queue's report of its last record, with source beats still owed, and the
next ``stripe_start`` restarted the intake's counters over them, so the next
stripe was mapped from the old beats. After ``hrst_n`` alone, the ``hclk``
side's two-flop synchronizer of the ``vclk`` handshake had been cleared with
the rest of the domain, so ``BUSY`` read low for two ``hclk`` cycles while a
stripe ran, and a ``START`` there was taken and refused by its check.

The testbench's ``edges`` and ``hreset`` runs were extended first
(22f9693) and failed on RTL c8a66d9:

.. code-block:: text

   ERROR at 28024.487 ns: stripe with unmapped rows ended with 41 of 240 beats taken
   ERROR at 28054.487 ns: 26 beats taken between DONE and the next START
   ERROR at 30512.531 ns: 117 source beats never taken
   ERROR at 3456.987 ns: STATUS read in cycle 1 after hrst_n: 0x00000000 lost 0 error 0 after 1 wait states
   ERROR at 3479.487 ns: START in the first cycle after hrst_n: lost 0 error 0 after 1 plain wait states

The mend (df74304): ``done`` now waits for the intake's ``src_taking`` to
fall as well as for the last record, in either order, and the ``hclk``
side's handshake synchronizer keeps its state through ``hrst_n``. With it,
all twelve bench runs pass, coverage and mutants pass, and the four-state
reset check passes on the synthesized netlist (135,233 cells against
135,295 before).

IR drop at the bumps
--------------------

Sign-off's ``ir`` had no feed points, so it fed each rail over its 22 M9 pin
shapes along their whole length. The sign-off configuration now includes
2244 feed points, every 2 um along the M9 straps under the 20 um bump pads
(``make bump-sources``). Before the run, a scratch estimate on a placed
database compared the two feeds at one power map: the bump feed read 5.4%
more on VDD and 1.3% more on VSS than the strap feed, so no grid change was
made.

scan_en to the SE pins
----------------------

The shift constraints held every SE pin at 1 by case analysis, so no mode
timed ``scan_en`` to them. With the case value removed, the 1 ns bound from
``scan_en`` with setup reaches all 18,040 SE pins. On a scratch placed
database (main at 68678a2) before any shift repair, 3608 SE pins missed it,
the worst by 455.9 ps at SS. The shift stage's single ``buffer,sizeup``
repair then ended at -25.1 ps. Two calls with the clone move added ended at
-4.9 ps and +72.3 ps on the same tree database. The repair stage repeats
that repair at SS on the routed parasitics (``flow/eco_scan_enable.tcl``).
The mux select keeps its case value, because without it the ``hclk`` port
entered the clock network in ``shift`` (``constrained``: "1 inputs have no
set_input_delay: hclk"). An own check times ``scan_en`` to both select pins
at SS and FF.
