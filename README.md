# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 26 on M2 to M7 by layer, power grid left out, macros grey](runs/run26_signal_routing.png)

Status: **not signed off at this commit.** Release 1.0 (tag `v1.0`, commit
c972916) is the last signed-off state: SIGNOFF PASS in run 25, a clean
`make signoff THREADS=12 SIGNOFF_ARGS=--record` of commit 162e88f on
2026-12-26, with the two own-check misses listed under Open items. Main
carries these changes after it:

- RTL (df74304, the first change since the freeze at c8a66d9): a stripe
  ends once its last source beat has been taken and its last record has
  left, in either order; the `hclk` side's synchronizer of the `vclk`
  handshake keeps its state through `hrst_n`, so `BUSY` reads high from the
  first transfer after that reset while a stripe runs. The testbench's
  `edges` and `hreset` runs (22f9693) failed on c8a66d9 and pass on df74304,
  with coverage and mutants (own `signoff --only` run).
- Sign-off's functional IR drop is fed at the bumps (0c86e4d): 2244 feed
  points on the M9 straps under the 20 um bump pads, from
  `make bump-sources`, in place of the whole length of the M9 pin shapes.
- `scan_en` is timed in `shift` to every SE pin as well as to the gate
  enables and the phase ring, against the 1 ns bound with setup (8701283,
  2b7fa58); the shift stage and a new step of the repair stage repair those
  paths, and an own check (`check-mux-select`) holds the clock mux select
  pins, which are no timing endpoint, to the same bound.
- The interface document and the specification state the stripe's end, the
  clock ranges, the registered interrupt and the other points of e0ad7b4.

Run 26, the clean `make signoff THREADS=12 SIGNOFF_ARGS=--record` of
commit 8701283, began at 22:28 UTC on 2026-12-26 and built every stage to
the GDS and the hand-off views. Detailed routing ended with 0 violations in
the routing stage and again after the repair stage's full route. Its ECO
stage ended at setup +11.5 ps at SS and hold +4.2 ps at FF, with 3 pins
over the 320 ps slew limit at SS (worst 332.1 ps) whose drivers it had
already swapped to SLVT; they are listed in `signoff/pending`. Its views
are committed in `views/` (8083ef2). Its make was stopped once its
sign-off had begun, and started again on its checkout moved to that commit,
which changes no input of any stage, so that `rebuilt` compares the views
of this build; that sign-off, from 04:10 UTC on 2026-12-27, was still running at 04:42 UTC, when this commit was made, so main is not signed off and `runs/signoff.csv` is release 1.0's. Of the checks that had ended, every one passed (among them `rebuilt` 10 of 10, `slack` 63 of 63 with `scan_en` timed to every SE pin in `shift`, `equiv`, `lvs`, `drc`, `gatesim`, `mutants`, `power`, and `ir` 2 of 2 fed at the 1166 VDD and 1078 VSS points under the bump pads, against 2.4%) but `electrical`, which was OPEN on its pending row (3 pins over 320 ps at SS); `routing`, `clocks` and the rest had not ended. The own clock tree check failed: `vclk` insertion 378.7 ps at SS (mean 347.1 ps) and 102 of the 707 port registers outside their window at SS, 569 at FF (release 1.0: 357.1 ps, port registers inside); reset, utilization and SLVT passed. The figures of the table below
are release 1.0's (RTL c8a66d9) unless the row names run 26. The record is
[runs/run26_release.rst](runs/run26_release.rst).

Pictures of run 26's final database: the routing above,
[units](runs/run26_units.png) (registers by unit) and
[clock tree](runs/run26_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF. The release 1.0 record is
[runs/run24_release.rst](runs/run24_release.rst).

## Targets and results

Run 25 is the clean release run above and run 24 the seeded run that built
the committed views (commit 162e88f, RTL c8a66d9), both recorded in
[runs/run24_release.rst](runs/run24_release.rst). Run 23, the first run of
the flow that repeats from global routing (af941bf), is recorded in
[runs/run23_repeat.rst](runs/run23_repeat.rst). Run 22, the clean clone of
80e26cc whose views were committed before run 24's and signed off in a
second sign-off on its build, is recorded in
[runs/run22_release.rst](runs/run22_release.rst), with run 21b.
Run 21, the clean clone of 1d058b7 whose ECO stage ran again at f198bf9, is
recorded in [runs/run21_release.rst](runs/run21_release.rst). Run 20, the
clean clone of 94909b3 with the gate slew step at the tree stage, is in
[runs/run20_release.rst](runs/run20_release.rst); run 19, the clean clone
of 5c9d510 with the clock step after routing, in
[runs/run19_release.rst](runs/run19_release.rst); runs 17 and 18, which
stopped in the repair stage, in
[runs/run17_repair_attempt.rst](runs/run17_repair_attempt.rst) and
[runs/run18_release.rst](runs/run18_release.rst); run 16, a development run
of the closure changes, in [runs/run16_closure.rst](runs/run16_closure.rst);
run 13, the clean checkout of d4cd511, in
[runs/run12_full_signoff.rst](runs/run12_full_signoff.rst). Every run is in
[runs/runs.rst](runs/runs.rst). Timing figures at placement and after the
tree use placement parasitics, at global routing the global router's, and
from the routed database on the flow's extraction. The macros have typical
views only, so every timing figure that involves them is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | run 25 sign-off, 162e88f |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; the runs took 35.2 s of simulation in run 25's `make signoff` with the own checks beside them (run 24: 37.2 s; run 23: 34.2 s; run 22: 41 s, a note; run 21: 48 s) | run 25 sign-off, 162e88f |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | run 25 sign-off, 162e88f |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | run 25 sign-off, 162e88f |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,285 synthesized cells counted by sign-off, 18,050 registers, `LANES` 4; 153,048 cells in the final database (run 22: 153,158) | run 25 sign-off, 162e88f |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.1% of the core with macros in the final database | run 22, 80e26cc |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 22: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 22, 80e26cc (its placed database equals runs 20 and 21's byte for byte) |
| Setup and hold at SS, func, after tree and repair | met | setup +0.1 ps, hold +7.7 ps, 157,686 instances (run 20: +0.9 and +5.0 ps, 160,690) | runs 21 and 22 (equal tree databases), 1d058b7 and 80e26cc |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | gate slew step as run 20 (324 gates over 56 ps, 331 sized up, 60 cloned); trunks built again after it (175 buffers taken out), no gate over 56 ps after; balancing 976 delay buffers to a fixed target of 388.9 ps (run 20: 3070, target raised from 408.6 to 430.4 ps); own check on placement parasitics: `vclk` insertion 451.3 ps at SS (mean 415.1 ps), skew 64.4 ps, port registers 407.8 to 431.2 ps (run 20's tree, same session: 504.9 ps, mean 455.9 ps, 81.8 ps, 437.2 to 474.2 ps) | run 21, 1d058b7 (run 22's tree database equals it) |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -55.1 ps and hold -5.2 ps routed; +11.9 and +9.9 ps repaired (10 ps margins asked), no overflow, 159,932 instances | runs 21 and 22 (equal reports; the guides differ on one net) |
| Detailed routing | no violation | routing stage: 0 violations, 1,002,149 um, 1,492,370 vias, 2914 s at 12 threads, 48.97 GB peak (run 23's database, which run 24 took; a second route from another global routing database gave the same DEF; run 25's clean routing stage: equal guides and report, 2946 s, 48.9 GB) | runs 23 and 25, af941bf and 162e88f (the routing stage is unchanged) |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | shift hold at FF -2.4 ps (1 endpoint) before, +10.0 ps after (256 buffers); func, read with the routed parasitics before the constraints: setup +16.6 ps, hold -17.7 ps (7), 8 slew violations before; 334 instances changed or added; then a full detailed route, 0 violations, 1,000,959 um, 1,493,306 vias, 3063 s for the step, 48.1 GB peak | runs 24 and 25, 162e88f |
| Setup and hold after the ECO stage | met, 10 ps margin, no slew violation | extracted: setup +1.4 ps at SS, hold +4.0 ps at FF, 8 pins over 320 ps (22 over the stage's 304 ps target); after 5 setup, 10 hold and 12 slew swaps (9 cells to SLVT): setup +20.3 ps, hold +4.0 ps (the 10 ps hold margin not reached), no pin over 304 ps | runs 24 and 25, 162e88f |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +20.3 / +31.0 ps, TT +185.2 / +18.8 ps, FF +272.5 / +4.0 ps; `shift`: SS +5.0 / +17.3 ps, TT +269.3 / +15.7 ps, FF +406.6 / +6.5 ps (run 23: setup -0.68 ps at SS in `func` and `capture`) | runs 24 and 25 sign-off, 162e88f |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | no pin over; worst 301.9 ps at SS on `load_slew20646/A`, 17.74 fF at FF; clock pins: worst 49.8 ps at TT (run 23: 7 pins over 320 ps, worst 336.8 ps) | runs 24 and 25 sign-off, 162e88f |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes 7 of 7 items on the final netlist, with `equiv`, `structure` and `crossings` | run 25 sign-off, 162e88f |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (86,330 markers in 16 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | runs 24 and 25 sign-off, 162e88f |
| Static IR drop, functional | 2.4% at the peak workload, fed from the bumps | release 1.0: VDD 0.86% (5.43 mV), VSS 0.89% (5.59 mV), fed over the whole length of the 22 M9 pin shapes of each rail, not at the bumps; the bump feed is first measured by run 26's sign-off. A scratch estimate on a placed database (one power map, both feeds) read 5.4% more on VDD and 1.3% more on VSS with the bump feed | runs 24 and 25 sign-off; estimate: scratch session on a placed database of 68678a2 |
| Power | (no limit) | 69.55 mW at the peak workload, the macros' part (44.8 mW) from their typical views (an estimate) | runs 24 and 25 sign-off |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF; port registers in the neighbours' window | FAIL on one item: `vclk` at SS 357.1 ps at `u_fetch.u_issue.queue_bank[3].slot[4].entry[49]` (mean 325.9 ps); skew 55.2 ps; at FF 234.2 and 41.1 ps; `hclk` 286.3 and 34.0 ps at SS, 175.7 and 18.2 ps at FF; the 707 port registers at 318.6 to 340.7 ps at SS (270 to 350 ps) and 206.4 to 220.4 ps at FF (174.1 to 225.7 ps), inside (run 23: 358.8 ps; run 22: 354.9 ps; run 20: 381.6 ps) | runs 24 and 25, 162e88f |
| Shift: `scan_en` to every SE pin, gate enable and test enable and the phase ring | 1 ns with setup, the sign-off's limit on a path delay, inside the specification's 2.5 ns window | run 26's shift stage, placement parasitics at SS: -1104.9 ps before its setup repair, +48.7 ps after the first call and +100.6 ps after the second (18,041 SE pins now included); +37.0 ps at SS on the routing stage's extracted wires, at a clock gate's test enable, so the repair stage's step changed nothing; release 1.0 timed the gates alone (sign-off `shift` setup at SS +5.0 ps) | run 26, 8701283 |
| Shift: `scan_en` to the clock mux select pins, own check | 1 ns, as the other `scan_en` paths | 623.1 ps at SS on run 26's shift stage database (placement parasitics) | run 26, 8701283 |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 135,285 synthesized and 9 of 153,048 final cells (112,893 RVT, 40,146 LVT, 9 SLVT: the ECO stage's slew swaps) | runs 24 and 25 |
| Utilization | 54% at the start | 54.0% on the placed database; 54.1% on the final database (netlist cells and macros); 48.9% of the free core, 58.1% of the core with macros | runs 24 and 25 |
| Static IR drop in shift, own check | at most 3% per rail | pass: 1.417% at worst (group 1, VSS) | runs 24 and 25 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | runs 24 and 25 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | runs 24 and 25 |
| Hand-off views | read back by another tool | GDS, abstract, netlist (153,058 cells), SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (282.1 to 356.0 ps at SS, 182.1 to 234.6 ps at FF) lies 6.0 ps outside the neighbours' windows at both corners | runs 24 and 25 |
| CI | under 180 minutes, aim 20 | 38 min 48 s, exit 0, on a clean clone of 2b7fa58 with an empty home folder, beside run 26's tree and global routing stages at 12 threads (8701283 failed `check-scan` on its shift enables item, mended in 2b7fa58); release 1.0 (c972916) took 21 min 59 s on an idle machine | commits 2b7fa58 and c972916 |

## Sign-off

Release 1.0 was signed off by `signoff run signoff/rysyn_mvm.toml --record`
(signoff 1.6d, `-j 12`) in run 25's `make signoff`, on its final database, GDS, netlists and views,
from a clean clone of commit 162e88f moved to 180e576 (views and figures
only) before sign-off, from about 05:18 to 05:45 UTC on 2026-12-26:

    SIGNOFF PASS rysyn_mvm: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

| Check | Result |
|---|---|
| lock, rebuilt, size, structure, placement, design, grid, bench, equiv, coverage, crossings, macros, gatesim, lvs, parasitics, corners, power, mutants, rtl, drc, ir, exceptions, clocks, electrical, slack, constrained, sdc, routing, goals | pass (29 checks); `rebuilt` 10 of 10 against run 24's views, `slack` 63 of 63, `electrical` 19 of 19 |
| frozen, antenna, levels, faults, record | not applicable (the kit has no antenna rules; no hardened block; no fault listed; `--record` wrote `runs/signoff.csv`, equal to the committed one) |

The own checks ran beside sign-off on the same files: reset, SLVT,
utilization, shift IR and scan flush pass; the clock tree check fails at
SS on the latest register alone (357.1 ps against 350 ps); the hand-off
checks fail on the `func` models' insertion window alone (6.0 ps over at SS
and at FF). Each open item is in `signoff/pending` with its figure.

Run 24's `make signoff` (162e88f, from run 23's checkpoints up to the
routing stage) gave the same figures and ended SIGNOFF FAIL, 26 passed:
`slack` and `electrical` failed on their pending rows alone, which named
run 23's misses, and `rebuilt` compared its views with run 22's. Its views
and figures are the committed ones.

Earlier verdicts: run 22's `make signoff` (80e26cc) failed `rebuilt` alone,
and a second sign-off on its build at 8cb5c9a, with its own views
committed, gave SIGNOFF PASS (30 passed). Run 23's (af941bf) failed
`slack`, `electrical` and `rebuilt`.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,285 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9, with one change since (df74304, for the failing `edges` and `hreset` runs); RTL against the
final netlist; detailed routing of the repaired design; DRC, LVS and
routing; setup and hold in every mode and corner (`slack`, every timing
item, runs 24 and 25; run 23's setup miss closed by reading the parasitics before
the constraints in the ECO stage and the repair step); clock slew and port
skew (`clocks`, runs 24 and 25); slew, capacitance and port buffers (`electrical`,
runs 24 and 25; run 23's 7 pins closed by the ECO stage's swaps into SLVT); clock
skew and the port registers' window at both corners (own check, runs 24 and 25);
utilization on the placed and the final database (runs 24 and 25); static IR drop
in shift (own check, runs 24 and 25); the hand-off views of run 24 with their
read-back checks, except the insertion window below; the bench's time (35.2
s in run 25's sign-off, no note); one `make signoff` from a clean checkout
with SIGNOFF PASS, whose views equal the committed ones (run 25). Runs 21
and 22 differed from global routing on, because the global routing stage's
incremental guides differ on one net from run to run; since af941bf the
routing stage and the repair stage's routing step route from a full pin
access and global route of the final placement, and run 25 repeated runs
23 and 24 to the final DEF.

Open, each with its figure in `signoff/pending` where it has a row:

- Sign-off of main: run 26 (commit 8701283) is the first `make signoff`
  with the mended RTL, the bump feed of `ir` and `scan_en` timed to the SE
  pins. Its sign-off was running when this commit was made, so main is not
  signed off. The views are run 26's.
- Slew: 3 pins over 320 ps at SS after run 26's ECO stage, worst
  `wire20668/A` 332.1 ps, whose drivers the stage had already swapped to
  SLVT (`signoff/pending`). The ECO stage mends slew by threshold swaps
  alone.
- Functional IR drop at the bumps: not yet measured by sign-off (scratch
  estimate above); 2.4% is the bar.
- `scan_en` to the SE pins on the final routes: measured only by run 26's
  sign-off, which had not ended (+37.0 ps at SS on the routing stage's
  extracted wires).

- Clock insertion at SS: the latest `vclk` register,
  `u_fetch.u_issue.queue_bank[3].slot[4].entry[49]`, lies at 357.1 ps
  against 350 ps (runs 24 and 25; run 23: 358.8 ps; run 22: 354.9 ps; run 21: 355.2
  ps; run 20: 381.6 ps; run 16: 364.3 ps). Mean 325.9 ps, skew 55.2 ps and
  the port registers pass. The hand-off models' `vclk` insertion window
  (282.1 to 356.0 ps at SS, 182.1 to 234.6 ps at FF) misses by 6.0 ps at
  both corners with it. Attempts: split gates and the tree builder's trunk
  settings (run 16), a trunk planned by hand (run 16), gate sizing at the
  tree stage (run 20), and run 21's fixed balancing target with trunks
  built again. What limits it is the trunk's delay from the clock pin on
  the south edge through five buffer levels of an H-tree rooted at the
  die's centre, about 286 ps at SS on placement parasitics to the last
  trunk buffer ahead of the latest gates.
- Hold margin: +3.99 ps in `func` and +6.5 ps in `shift` at FF in the
  sign-off of runs 24 and 25, against the ECO stage's 10 ps margin, which its swaps did not
  reach (the stage read +4.0 ps); the ECO stage does not time `shift`.
- Bench time: met in runs 25 (35.2 s), 24 (37.2 s) and 23 (34.2 s); run
  22's took 41 s with the own checks beside it (a note) and run 21's 48 s.
  It depends on the machine's load, so the row stays in `signoff/pending`.
- The ECO stage mends slew by threshold swaps alone, which keep the wires.
  A pin whose driver is already SLVT, or whose swap would cost setup or
  hold beyond the margins, would stay over the limit. Routing only the
  changed nets after a resize or a buffer stopped with `DRT-1231` in runs
  17 and 18, so no such step is in the flow.
- The tree stage's shift hold steps read the shift constraints before their
  placement parasitics, so their scan port budgets count from another
  reference register than sign-off's; the routed shift step repairs after
  them in the right order, and they are left as they are.
- Repair stage run time: routing the repaired design in full costs 51
  minutes of its 61 (run 24, with another run's early stages beside it;
  run 22: 41 of 51), since routing only the changed nets stopped with
  `DRT-1231` in runs 17 and 18 (cause unknown).
- Finding: in run 19 the routed clock step named its 32 clones outside the
  shift constraints' gate pattern, so sign-off timed their registers on
  `vclk` in `shift`. The shift stages now stop on such a gate; runs 20 to
  22 have no clone of that kind. Run 19's `shift` slack figures are
  incomplete for those registers.
- The bench kills the last mutant (an inverted clock at the shift gate of
  slot 3 of `u_fetch.u_issue.queue_bank[0]`) by pulsing `scan_en` inside
  single `vclk` cycles during functional traffic, which the interface's
  shift protocol does not allow; under that protocol the mutant's half-cycle
  early write is not visible. The test rests on the clock gate's documented
  property that an enable takes effect at the next rising edge, and a
  zero-delay simulation cannot show the clock mux free of glitches when it
  switches with both clocks high.
- Detailed routing peaks at about 49 GB whatever its thread count, so a
  machine of 47 GB needs a swap file of at least 16 GB for `make signoff`;
  two detailed routes cannot run side by side on it, nor a detailed route
  beside a sign-off run at `-j 12` (the kernel stopped run 25's first
  routing stage at 46.6 GB with 24 GB of swap).
- The macros have typical timing views only, so every figure through them is
  an estimate; both macros are black boxes in the GDS, judged by their LEF pins.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/rysyn_mvm.toml --only lock,design,bench,mutants,coverage`;
the flow through global placement and scan stitching (`make flow-ci`, which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), with the floorplan and chain checks;
the self-tests of the floorplan check, the scan stage and chain check, the
mux select check and the GDS stream; and `signoff run --early` on the
stitched database. A clean clone of commit 2b7fa58 ran `.ci/run` in 38 min
48 s, exit 0, with an empty home folder, beside run 26's tree and global
routing stages; release 1.0 (c972916) took 21 min 59 s on an idle machine.
Later commits change documents only. Each
sign-off step there ends SIGNOFF PARTIAL, which judges only the checks
named.

`make signoff` builds every stage to the GDS (`scan`, `cts` with its shift
hold stage, `groute`, `route`, `repair`, `eco`, `final`, `gds`), runs
`signoff run signoff/rysyn_mvm.toml` with the own checks on the final files
beside it (at `CHECK_THREADS`, 3 by default). Run 20 took 3 h 53 min at
12 threads from a clean clone: 1 h 59 min to the end of detailed routing
(48.9 GB peak), 57 minutes of repair stage (its full detailed route 41
minutes), about 10 minutes for the ECO and final stages and the GDS, about
16 minutes for the views, and about 31 minutes of sign-off (its routing
check 1814 s, the longest). Run 21 took 1 h 51 min to the end of detailed
routing and 60 minutes of repair stage (full route 48 minutes); its second
`make`, from the ECO stage on, took 1 h 10 min. Run 22 took 3 h 44 min:
1 h 48 min to the end of detailed routing, 56 minutes of repair stage (full
route 41 minutes), about 10 minutes for the ECO and final stages and the
GDS, about 17 minutes for the views and 34 minutes of sign-off. Run 23's
routing stage, with its full pin access and global route, took 2914 s
(48.97 GB peak), and its repair stage's new routing step about 46 minutes
of routing. Run 24, from the repair stage on, took 1 h 58 min: 61 minutes
of repair stage (full route 3063 s, 48.1 GB), 4 minutes of ECO, 6 of final
stage, and about 50 minutes of views, own checks and sign-off. Routed
shift hold is read with the routed parasitics before the shift
constraints, so that the scan ports' reference register is the one that
sign-off chooses. The `cts` stage sizes up or clones each clock
gate whose direct loads see more than 56 ps of slew at SS on placement
parasitics, once the trunks drive the gates, then takes the trunks' buffers
out and builds the trunks again on the gates as the step left them, and
balances the gates' mean sink arrivals to the first round's latest gate,
a fixed target. The `repair`
stage runs `flow/extract.tcl`, `flow/eco_clock.tcl` (the same gate step at
66 ps on the extracted wires), `flow/eco_scan_enable.tcl` (the shift
stage's `scan_en` setup repair at SS on the extracted wires, 30 ps margin),
`flow/eco_shift.tcl` and
`flow/eco_repair.tcl` on the routed database, then `flow/eco_reroute.tcl`
routes every signal net again, and `flow/eco.tcl` swaps
thresholds after it, for setup, hold and slew, keeping every wire (RVT to
LVT, and LVT to SLVT for slew or where the RVT rounds end short of the
setup margin, at most 1% of the cells in SLVT). Both shift stages stop if a clock gate named for a
shift group lacks that group's generated clock under
`constraints/shift.sdc`, which selects the gates by name. `make handoff` writes the GDS, the LEF abstract, Liberty
models of `func` and `shift` at SS and FF (one corner a session), the netlist
with supplies, SPEF and the three SDCs and the scan definition, and reads
each back with another tool; `make signoff` builds them before sign-off,
whose rebuilt check compares them with `views/`. The own checks are
`check-reset`, `check-clock-tree`, `check-utilization`, `check-slvt`,
`check-shift-ir`, `check-mux-select`, `scan-flush` and `handoff-checks`, each
with a `-selftest` target that feeds it a bad input and must see it fail.
`make bump-sources` writes `signoff/rysyn_mvm.bumps.toml`, the feed points
of sign-off's `ir`, from the power grid stage; the file is committed, since
sign-off's configuration includes it.

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator and Icarus Verilog, KLayout's Python module, and the ASAP7 platform
under `$FLOW_HOME` (default `/opt/orfs/flow`). Stages write to `build/`, one
checkpoint each (`1_synth.v`, `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb`,
`5_scan.odb`, `6_cts.odb`, `7_groute.odb`, `8_route.odb`, `8_repair.odb`,
`8_eco.odb`, `9_final.odb`), and a stage runs again only when the content of its inputs
changes. `THREADS` sets the thread count (4 by default, 8 in CI); a run
repeats exactly only at the same count. The detailed router works from a
full pin access and global route of the final placement, made in its own
session, because the global routing stage's incremental guides do not
repeat from run to run; the databases of the stages from global routing
on still differ in their pin access data, so a repeat is judged on their
DEF, SPEF and views.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | behavioural model of the queue macro, which the kit ships as a stub |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture` |
| `flow/` | Yosys and OpenROAD scripts by stage, and their settings |
| `scripts/` | own checks, GDS stream and pictures |
| `tests/` | inputs of the self-tests and the chain flush testbench |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off views that sign-off compares with the ones just built: LEF, Liberty models, scan definition |
| `runs/` | run table and run records |
