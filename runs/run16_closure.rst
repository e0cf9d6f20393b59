Run 16: closure changes on the frozen RTL
=========================================

Run 16 takes the frozen RTL through the flow with the changes below, each
made against a cause found in run 13's database or run 14's sign-off. It ran
in a build folder of its own from synthesis on, at eight threads up to scan
stitching, ten for the tree and twelve for global routing, so it is a
development run and not the clean-checkout ``make signoff`` that closure
needs. Its stages up to the tree match commit 6efae17, its global and
detailed routing commit 9f21ddf, and its ECO and final stages commit f6ddb13.

Outline
-------

The core is the fixed 273.456 x 227.880 um of the freeze (die 277.776 x
232.200 um, 64,500 um2), set in the floorplan settings, where it was derived
from each synthesis before. The floorplan check fails a core off those
figures or a die over the locked 65,000 um2. Run 16's synthesis gives 54.0%
starting utilization in it.

Register arrays in synthesis
----------------------------

Yosys's memory passes joined the words of two small register arrays into
wider ones, as run 14's synthesis log shows::

    Mapping memory \table_key in module \mvm_cluster$rysyn_mvm.u_cluster:
      created 2 $dff cells and 0 static cells of width 20.
    Mapping memory \port_select in module \mvm_fetch_intake$rysyn_mvm.u_fetch.u_intake:
      created 1 $dff cells and 0 static cells of width 8.

The netlist's ``table_key[1][0..4]`` then held the RTL's word 4, so sign-off's
``rtl`` check paired the wrong registers and lost every cone behind them: the
cluster's allocation registers, the odd banks' write address and data (all
528 unmatched macro inputs were on banks 1, 3, 5 and 7), the lanes and the
carry-save registers after them. Synthesis now maps the arrays word by word
before ``synth``. On the synthesized netlist the check went from 1022 of
18,401 register next states and 528 of 1642 macro inputs unmatched to a pass,
with 14 multiplier bits left to its random cycles. Cells went from 135,371 to
135,295, with 18,040 scan flip-flops and the flip-flop count of every unit
unchanged. The RTL's replicated copies are not merged by synthesis, since
each copy has a clock gate of its own; the 32 flip-flops that synthesis does
merge are bits equal by arithmetic (bit 0 of a square is bit 0 of its root).

Port buffers
------------

Run 14's sign-off found 46 AHB ports meeting logic with no buffer. The
placement stage now runs ``buffer_ports`` with ``scan_en`` released from its
case analysis (172 input and 170 output buffers in run 16), and the tree stage
buffers the ports that the chains reach once they are stitched (33).

Scan enables in the shift constraints
-------------------------------------

``constraints/shift.sdc`` held SE high on cells of exactly
``SDFHx1_ASAP7_75t_R``, so a scan flip-flop that a repair resized would have
dropped out of the case analysis without a message. It now selects ``SDF*``,
and the chain check fails when any SE pin other than a clock gate's is not
held high by the shift constraints (its selftest reads the old single-cell
query with every flop named ``SDFHx2``, and sees all 18,040 enables loose).

Shift hold
----------

The shift stage read -189.9 ps before repair and -167.6 ps after it in run
13, at its 2% buffer cap, where sign-off read -28.3 ps on ``scan_out`` and
-71.8 ps on the synchronizers. The stage loaded SS and FF in one session, and
the four shift groups are generated clocks on their clock gates: with both
corners loaded, OpenSTA gives a generated clock the slow corner's latency up
to its gate at the fast corner too, so the stage chased misses that sign-off,
one corner at a time, does not see. It also left every D input out of the
repair, which is where sign-off found the synchronizers' misses.

The stage now runs twice, SS then FF, each in a session with one corner, and
times the D inputs. On run 13's tree it gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before
     - Endpoints repaired
     - Buffers
     - Hold after
   * - SS and FF together (run 13)
     - -189.9 ps
     - at the 2% cap
     - 3,238
     - -167.6 ps
   * - SS alone
     - -75.0 ps
     - 17
     - 37
     - +11.3 ps
   * - FF alone, after SS
     - -55.5 ps
     - 118
     - 398
     - +10.0 ps

Clock tree
----------

Run 13's tree missed both ``vclk`` targets. A table of every clock gate of
run 13's final database (its sinks, their bounding box, the gate's clock and
gated arrivals and the mean and latest sink) and the tree's own paths show
three causes:

- Many gates drive registers spread far wider than a leaf tree should span:
  the cluster's slot gates 174 sinks over up to 130 x 163 um, the resolve
  stage gates 185 over 79 x 120 um, the banks' read registers 124 over 78 um
  of a bank's pin edge. Their leaf trees took 100 to 120 ps below the gate, so
  the trunk had to reach them early, and every other gate was delayed to
  match.
- Run 13's latest sink, ``u_fetch.bank[7].u_bank.read_data[92]``, sat 45 um
  from its leaf buffer, and the trunk reached its gate through a 72 um wire
  with 167 ps of slew at SS. The clock pins over the TT slew limit were the
  same case: ``u_fetch.u_intake.accept_row[0]`` at 50 um from a leaf buffer of
  the intake control gate (60 sinks over 120 x 54 um), 113.6 ps of slew at SS.
- The balance at the tree stage works on placement estimates with the M5
  wire figure. Routing made most gates 25 to 37 ps faster and the bank gates
  8 to 10 ps slower, which alone spread the tree by up to 45 ps.

Changes, each tried on run 13's stitched database before run 16:

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - Gate clock arrival, SS late
     - Mean sink arrival, SS late
   * - Run 13
     - 304
     - 215 to 360 ps
     - 383 to 417 ps before balance
   * - Gates split at 40 um, leaf clusters of 20 within 30 um, trunk buffers every 60 um
     - 654
     - 252 to 301 ps (sampled)
     - 288 to 404 ps before balance (run 16's first tree)
   * - As above, trunk clusters of 16 within 50 um and buffers every 40 um
     - 654
     - 264 to 301 ps (sampled)
     - 297 to 372 ps (sampled)
   * - Gates split to 24 sinks and driving them directly, BUFx24 trunk root
     - 1037
     - 307 to 347 ps (sampled)
     - 343 to 388 ps (sampled), 313.4 to 397.6 ps before balance in run 16
   * - As above, the trunk's clustering and repeaters left to the tree builder
     - 1037
     - not sampled
     - 282.9 to 397.3 ps before balance
   * - As above, a trunk planned by hand: a BUFx24 spine north from the clock
       pin with a node every 92 um, BUFx24 ribs east and west every 92 um, a
       BUFx24 for each 46 um tile and a BUFx16f for every 10 gates in it
     - 1037
     - 395.6 ps at the north banks' macro gates
     - 222.1 to 456.6 ps before balance, 431.2 to 456.6 ps after

Splitting removed the wide leaf trees, but the trunk's own delay, about 300
ps at SS from the port to the gates through five buffer levels (the port
buffer, a 121 um wire to the tree's root at the die centre, two levels of
the tree and a cluster buffer), now sets the insertion. Run 16 uses the last
row. Neither the tree builder's settings nor the planned trunk moved the
latest gate: the far corner lies about 370 um of wire from the clock pin at
the south edge, and every planned stage of 92 um took more at SS on the
placement estimate than the tree builder's shorter ones. In run 16's
placement the ``hclk`` registers moved from the south edge
to the middle of the die, and the first tree gave their gates mean arrivals
of 333 to 360 ps, against 196 to 225 ps in run 13: the clock mux's AO22
drove the 121 um wire to the tree's root with 282 ps of slew. The ``hclk``
trunk is now built apart, from a BUFx24 after the mux.

The tree stage of run 16 logged::

    vclk: 734 gate copies added
    vclk: 1038 gates sized to ICGx5_ASAP7_75t_L
    balance vclk round 3: mean arrivals 374.0 to 402.2 ps, 137 delay buffers
    balance hclk round 3: mean arrivals 296.3 to 319.1 ps, 1 delay buffers

The ``vclk`` balance lands where run 13's did (381.6 to 406.0 ps), so the
insertion target is not expected to be met by this tree. The own clock tree
check on the tree stage's database, with the platform's clock wire figure
and no extraction, read a ``vclk`` skew of 76.6 ps (run 13's final: 103.0
ps) and an insertion of 479.6 ps; that insertion is not comparable with the
final check's, which reads the extracted wires. The split gates, the tree builder's trunk
settings and the planned trunk are three different attempts, and the item
stays open with run 13's final figures as its best measured ones. What limits
it is the trunk's delay from a clock pin on the south edge to the far corner
of the die.

Run 16 through global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Note
   * - Placement (run 13)
     - -44.2 ps / -0.573 ns
     - -69.6 ps
     - 135,371 cells
   * - Placement (run 16)
     - -159.4 ps / -3.748 ns
     - -6.4 ps
     - 135,295 cells, 342 port buffers
   * - Tree, repaired
     - +2.0 ps / 0
     - +9.2 ps
     - 157,667 instances (run 13: 161,851)
   * - Shift at SS, then FF
     - +23.3 ps (``scan_en`` paths)
     - +14.0 ps at SS, +10.0 ps at FF
     - one corner a session
   * - Global routing, before repair
     - -60.8 ps / -1.863 ns
     - -3.8 ps
     - no overflow, 22.81% of the resources
   * - Global routing, repaired
     - +11.1 ps / 0
     - +10.0 ps
     - 159,938 instances (run 13: 166,287)

The placed miss is the synchronized ``vclk`` reset, which the placement's
electrical repair strung through BUFx2 fanout buffers of 24 loads each
(178 ps a stage at SS); the timing repair after the tree sizes them and
meets setup. The placed bound of the trial netlist (-56 ps) is therefore
missed by run 16's placement, though not by any later stage.

Global routing's slew repair with its 25% margin found 1420 violations,
resized 709 cells and added 1692 buffers on 829 nets. The first global
routing repaired hold with a 20 ps margin; it found 6113 endpoints within
the margin, and each hold buffer rerouted its nets incrementally, so the
stage had not finished after 50 minutes and was stopped. With 10 ps, as in
run 13, the repair found 427 endpoints and added 384 buffers, and setup met
with its 10 ps margin. The whole stage took 1882 s at twelve threads, with
a 6.7 GB peak. Slew after the repair was not measured at this stage.

Sign-off's logic checks on run 16's global-routed database
(``signoff run --only rtl,equiv,structure,crossings``, from a copy of the
project's configuration whose files name that database and its synthesized
netlist) pass: ``rtl`` 7 of 7 items, with 14 of 56,504 compare points (the
configuration multiplier's product) on 20,000 random cycles; ``equiv`` 6 of
6; ``structure`` 7 of 7; ``crossings`` 9 of 9. So the split clock gates, the
port buffers and the register arrays mapped word by word keep the netlist
equal to the RTL.

The own checks that read a netlist pass on run 16's global-routed netlist
(written from its database by ``tests/scan/write_netlist.tcl``): the chain
flush (16 chains of 1124 to 1132 flip-flops, 3412 shifts, 36,568 bits
compared, no macro clock edge with ``scan_en`` high, so the split gates keep
their shift groups) and the four-state reset (561 ``vclk`` and 253 ``hclk``
samples of every control output, none unknown).

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 3105 s at twelve threads (run 13: 7198 s), with 0
violations after its fifth pass, 0.999 m of wire and a peak of 48.9 GB
(47.8 GB by the router's own count). The ECO stage's extraction then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 routed
     - Run 16 routed
     - Run 16 after the ECO stage
   * - Setup at SS
     - -10.9 ps, 6 endpoints
     - -19.6 ps, 2 endpoints
     - +11.5 ps
   * - Hold at FF
     - -10.7 ps, 4 endpoints
     - -6.2 ps, 24 endpoints
     - -6.2 ps, 16 endpoints, TNS -45.2 ps
   * - Slew violations
     - 218
     - 9
     - 9

The first ECO of run 16 swapped 717 cells for hold and made hold worse
(-8.2 ps on 27 endpoints): its paths start at the clock port, and the first
LVT cell on them was a clock buffer, whose slower flavour moved every
register below it. The stage now leaves the clock tree's cells alone and
takes a swap back when hold falls; it then swapped 3 cells for setup and 137
for hold. The 16 endpoints left are registers of ``u_config.u_ahb`` behind
the AHB data inputs (``ahb_hwdata[19]`` to ``rend_col_last[13]``, -6.2 ps),
port budgets timed against the ``hclk`` tree, which threshold swaps alone
cannot lengthen enough; a buffer there needs the scripted incremental repair
that the ECO stage does not have yet. The 9 slew violations are the same
case.

Final stage and clock tree
--------------------------

The final stage (fill and decap, extraction read back at SS and FF) reported
setup +11.5 ps at SS and hold +24.6 ps at SS, with 385,950 instances with
fill and decap; its worst slew was 341.0 ps at ``wire20638/A`` against 320
ps. The own clock tree check on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Run 13
     - Run 16
   * - ``vclk`` insertion at SS (350 ps)
     - 396.1 ps, mean 337.8 ps
     - 364.3 ps at ``u_fetch.bank[7].u_bank.u_macro/clk``, mean 336.3 ps
   * - ``vclk`` skew at SS (80 ps)
     - 103.0 ps
     - 46.7 ps
   * - ``vclk`` insertion and skew at FF
     - 270.7 and 85.8 ps
     - 238.1 and 39.3 ps
   * - ``hclk`` insertion and skew at SS
     - 199.4 and 22.2 ps
     - 276.9 and 21.0 ps
   * - Port registers outside their window (SS / FF)
     - 3 of 707
     - 25 / 12 of 707

Skew is met at both corners and the insertion misses by 14.3 ps, at a bank
macro's clock pin, behind its clock buffer. The port registers now span 327.3
to 353.0 ps at SS against a window of 270 to 350 ps.

Not run on run 16: the sign-off run (``make signoff``), the hand-off views
and the own checks of utilization, SLVT share and shift IR drop on its final
database. Run 16's final figures come from a development build, not from a
clean checkout, and its stages ran at eight, ten and twelve threads.
