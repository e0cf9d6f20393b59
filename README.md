# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 22 on M2 to M7 by layer, power grid left out, macros grey](runs/run22_signal_routing.png)

Sign-off: **SIGNOFF PASS on run 22's final database**, in a second
sign-off on its build at commit 8cb5c9a (`signoff run
signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2`, 17:19 to 17:49
UTC on 2026-12-25): 30 checks passed, `rebuilt` 10 of 10 and `record` 18
of 18 against run 22's own views and figures. Three things stand beside
it:

- Run 22's own `make signoff`, from a clean clone of commit 80e26cc (RTL
  frozen at c8a66d9, `make signoff THREADS=12 SIGNOFF_ARGS=--record`),
  ended **SIGNOFF FAIL** on one check, `rebuilt`. The committed views were
  built on another run's routed database, and the flow does not repeat
  from global routing on (below). Every other check passed (28), `slack`
  included: setup +17.4 ps (`func`, SS) and +16.0 ps (`shift`, SS), hold
  +7.7 ps (`func`, FF) and +7.2 ps (`shift`, FF). One `make signoff` from
  a clean checkout with SIGNOFF PASS is not reached (Open items).
- Run 21's shift hold miss at `scan_in[0]` is closed.
- Two own checks fail by a few picoseconds. The latest `vclk` register at
  SS lies at 354.9 ps against the 350 ps insertion limit. The timing
  models' insertion window misses by 3.9 ps at SS and 3.4 ps at FF.

**The current flow is not signed off.** Since af941bf it routes from a full
global route of the final placement so that runs repeat (run 22's flow
did not; see Open items). Its first run, run 23 (a clone of af941bf that
took run 22's checkpoints up to global routing, from 20:32 UTC on
2026-12-25), ended `make signoff` with **SIGNOFF FAIL**, 26 passed: `slack`
(setup -0.68 ps at SS in `func` and `capture` on `hint_ready` to
`u_queue.read_pointer[10]`), `electrical` (7 pins over 320 ps at SS, worst
336.8 ps) and `rebuilt` (the committed views are run 22's). Its own
checks: the clock tree at SS 358.8 ps. A second routing stage from another
global routing database gave the same routed DEF and SPEF. Run 23's views
are not committed; run 22's stay the hand-off set, and the table below
keeps run 22's figures. The record is
[runs/run23_repeat.rst](runs/run23_repeat.rst). Commit ac6a93d then makes
the ECO stage read the parasitics before the constraints, which run 23's
setup miss showed to be needed; no run has used it yet.

Run 22 started at 13:31:38 UTC on 2026-12-25 and `make` returned after
3 h 44 min. Against run 21 it changes the routed shift step (commit
80e26cc): it reads the routed parasitics before the shift constraints, so
that the scan ports' reference register, the one nearest its group's mean
clock arrival, is chosen on routed wires as sign-off chooses it. Read in
the old order on run 21's routed database, group 0's reference arrived at
209.8 ps at FF against sign-off's 188.1 ps, and the step read `scan_in[0]`
at +12.6 ps where sign-off read -6.0 ps. While run 22 ran, its clone was
moved to fd37490, which changes no flow file: it holds the views of run
21b (run 21's build run again from the repair stage at 80e26cc) and drops
the shift hold row from `signoff/pending`. Run 21b's views were to be the
ones that run 22 rebuilds. They were not: every checkpoint of run 22 up to
the tree stage equals run 21's byte for byte, but the global routing guides
differ on one net, and from there the routed databases differ. The record
is [runs/run22_release.rst](runs/run22_release.rst).

Pictures of run 22's final database: the routing above,
[units](runs/run22_units.png) (registers by unit) and
[clock tree](runs/run22_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

What is closed and what is open is listed under Open items. The figures of
the table name their run and commit; where run 22 has no figure, the
latest earlier run's stands.

## Targets and results

Run 22 is the release run above, a clean clone of commit 80e26cc (RTL
c8a66d9) built with `make signoff THREADS=12 SIGNOFF_ARGS=--record`,
recorded in [runs/run22_release.rst](runs/run22_release.rst), with run 21b.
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
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | run 22 sign-off, 80e26cc |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; the runs took 41 s of simulation in run 22's `make signoff` with the own checks beside them, and 37.1 s in the second sign-off on its build (a note at 41 s, not a failure; run 21: 48 s; run 20: 36.3 s) | run 22 sign-off, 80e26cc; second sign-off at 8cb5c9a |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | run 22 sign-off, 80e26cc |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | run 22 sign-off, 80e26cc |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,285 synthesized cells counted by sign-off, 18,050 registers, `LANES` 4; 153,158 cells in the final database (run 21: 153,123) | run 22 sign-off, 80e26cc |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.1% of the core with macros in the final database | run 22, 80e26cc |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 22: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 22, 80e26cc (its placed database equals runs 20 and 21's byte for byte) |
| Setup and hold at SS, func, after tree and repair | met | setup +0.1 ps, hold +7.7 ps, 157,686 instances (run 20: +0.9 and +5.0 ps, 160,690) | runs 21 and 22 (equal tree databases), 1d058b7 and 80e26cc |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | gate slew step as run 20 (324 gates over 56 ps, 331 sized up, 60 cloned); trunks built again after it (175 buffers taken out), no gate over 56 ps after; balancing 976 delay buffers to a fixed target of 388.9 ps (run 20: 3070, target raised from 408.6 to 430.4 ps); own check on placement parasitics: `vclk` insertion 451.3 ps at SS (mean 415.1 ps), skew 64.4 ps, port registers 407.8 to 431.2 ps (run 20's tree, same session: 504.9 ps, mean 455.9 ps, 81.8 ps, 437.2 to 474.2 ps) | run 21, 1d058b7 (run 22's tree database equals it) |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -55.1 ps and hold -5.2 ps routed; +11.9 and +9.9 ps repaired (10 ps margins asked), no overflow, 159,932 instances | runs 21 and 22 (equal reports; the guides differ on one net) |
| Detailed routing | no violation | 0 violations, 1,001,060 um, 1,469,883 vias, 2661 s at 12 threads, 48.9 GB peak | run 22, 80e26cc |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | before: 0 gates over 66 ps (worst 65.3 ps); shift hold at FF -5.2 ps (1 endpoint), read with the routed parasitics first; func setup +18.6 ps, hold -7.9 ps (4), 13 slew violations; after, on unextracted new nets: shift hold +10.0 ps (305 buffers), 445 instances changed or added; then a full detailed route, 0 violations, 1,001,161 um, 1,470,435 vias, 3071 s for the step, 48.9 GB peak | run 22, 80e26cc |
| Setup and hold after the ECO stage | met, 10 ps margin, no slew violation | extracted: setup +17.4 ps at SS, hold +7.9 ps at FF, 1 pin over 320 ps; after 3 hold swaps and 1 slew swap: setup +17.4 ps, hold +7.9 ps (the 10 ps hold margin not reached), no pin over 320 ps | run 22, 80e26cc |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +17.4 / +30.9 ps, TT +183.5 / +19.6 ps, FF +270.5 / +7.7 ps; `shift`: SS +16.0 / +19.0 ps, TT +255.9 / +17.3 ps, FF +378.5 / +7.2 ps (run 21: `shift` hold -5.96 ps at FF on `scan_in[0]`) | run 22 sign-off, 80e26cc |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | no pin over; worst 305.6 ps at SS on `wire19649/A`, 18.04 fF at FF; clock pins: worst 55.1 ps at TT | run 22 sign-off, 80e26cc |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes 7 of 7 items on the final netlist, with `equiv`, `structure` and `crossings` | run 22 sign-off, 80e26cc |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (85,771 markers in 16 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | run 22 sign-off, 80e26cc |
| Static IR drop, functional | 2.4% at the peak workload | VDD 0.92% (5.77 mV), VSS 0.94% (5.93 mV), ideal supplies on the 22 M9 pin shapes of each rail | run 22 sign-off |
| Power | (no limit) | 69.7 mW at the peak workload, the macros' part (44.8 mW) from their typical views (an estimate) | run 22 sign-off |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF; port registers in the neighbours' window | FAIL on one item: `vclk` at SS 354.9 ps at `u_fetch.u_issue.queue_bank[1].slot[3].entry[25]` (mean 325.7 ps); skew 53.1 ps; at FF 231.3 and 38.4 ps; `hclk` 284.4 and 33.9 ps at SS, 174.6 and 18.8 ps at FF; the 707 port registers at 315.3 to 340.1 ps at SS (270 to 350 ps) and 205.2 to 220.8 ps at FF (173.8 to 225.3 ps), inside (run 21: 355.2 ps; run 20: 381.6 ps) | run 22, 80e26cc |
| Shift: `scan_en` to the shift gates | 1 ns, the sign-off's limit on a path delay | -1057.5 ps before the shift stage's setup repair at SS, +1.4 ps after (own report, placement parasitics); in sign-off `shift` setup at SS is +16.0 ps, and `constrained` passes | run 22, 80e26cc |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 135,285 synthesized and 0 of 153,158 final cells (112,990 RVT, 40,168 LVT) | run 22 |
| Utilization | 54% at the start | 54.0% on the placed database; 54.1% on the final database (netlist cells and macros); 48.9% of the free core, 58.1% of the core with macros | run 22 |
| Static IR drop in shift, own check | at most 3% per rail | pass: 1.418% at worst (group 1, VSS) | run 22 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | run 22 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | run 22 |
| Hand-off views | read back by another tool | GDS, abstract, netlist (153,168 cells), SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (280.5 to 353.9 ps at SS, 182.0 to 231.5 ps at FF) lies 3.9 and 3.4 ps outside the neighbours' windows | run 22 |
| CI | under 180 minutes, aim 20 | 22 min 17 s, exit 0, on a clean clone of db50767 (the flow of ac6a93d) with an empty home folder, beside another CI run; 21 min 16 s at 02c1de8 beside run 23's views and sign-off | commits db50767 and 02c1de8 |

## Sign-off

`signoff run signoff/rysyn_mvm.toml --record` (signoff 1.6d, `-j 12`) in
run 22's `make signoff`, on its final database, GDS, netlists and views,
from the clean clone of commit 80e26cc moved to fd37490 (views only).
Verdict: **SIGNOFF FAIL**.

| Check | Result |
|---|---|
| lock, size, structure, placement, design, grid, bench, equiv, coverage, crossings, macros, gatesim, lvs, parasitics, corners, power, mutants, rtl, drc, ir, exceptions, clocks, electrical, slack, constrained, sdc, routing, goals | pass (28 checks) |
| frozen, antenna, levels, faults, record | not applicable (the kit has no antenna rules; no hardened block; no fault listed; `--record` wrote `runs/signoff.csv`) |
| rebuilt | 1 of 10: the LEF passed; the eight models and the scan definition differ from run 21b's committed ones, built on another routed database; run 22's are committed in 8cb5c9a |

Sign-off again on run 22's build at commit 8cb5c9a (its views and its
`runs/signoff.csv`, no sign-off row in `signoff/pending`), `signoff run
signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2`, from 17:19:48 to
17:49:49, with a CI run on a clean clone of 8cb5c9a beside it from 17:23:

    SIGNOFF PASS rysyn_mvm: 30 passed; not applicable: frozen, antenna,
    levels, faults

`rebuilt` passed 10 of 10 and `record` 18 of 18; `slack` 63 of 63 as in
run 22's own sign-off. The bench's twelve runs took 37.1 s (no note).

Run 23's `make signoff` (af941bf, routing stage on from run 22's
checkpoints, `--record`, its figures not committed) ended:

    SIGNOFF FAIL rysyn_mvm (not signed off): 26 passed; failed: slack,
    electrical, rebuilt; not applicable: frozen, antenna, levels, faults,
    record

The own checks ran beside run 22's sign-off on the same files: reset,
SLVT, utilization, shift IR and scan flush pass; the clock tree check fails
at SS on the latest register alone (354.9 ps against 350 ps); the hand-off
checks fail on the `func` models' insertion window alone (3.9 ps over at
SS, 3.4 ps at FF). Each open item is in `signoff/pending` with its figure.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,285 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9; RTL against the
final netlist; detailed routing of the repaired design; DRC, LVS and
routing; setup and hold in every mode and corner (`slack` 63 of 63, run 22;
the shift hold miss of run 21 at `scan_in[0]` closed by reading the routed
parasitics before the shift constraints); clock slew and port skew
(`clocks`, run 22); slew, capacitance and port buffers (`electrical`, run
22); clock skew and the port registers' window at both corners (own check,
run 22); utilization on the placed and the final database (run 22); static
IR drop in shift (own check, run 22); the hand-off views of run 22 with
their read-back checks, except the insertion window below; `rebuilt` and
`record` against run 22's committed views and figures (second sign-off).
These closures stand on run 22's final database; run 23, the current
flow's first run, reopens `slack` and `electrical` by a few picoseconds
(below).

Open, each with its figure in `signoff/pending`:

- Run 23, the current flow's first run, misses setup by 0.68 ps at SS
  (`func`, `capture`: `hint_ready` to `u_queue.read_pointer[10]`, 2
  endpoints) and slew at 7 pins (worst `wire20638/A` 336.8 ps against 320
  ps), where run 22 passed both from the same placement with other routes.
  The ECO stage mends slew and setup only by threshold swaps of RVT data
  cells; these drivers (an INVx1, AO221 cells) are none. Its setup
  reading (+12.8 ps) was not sign-off's because it read the functional
  constraints before the parasitics, so that the stream ports' reference
  register was another; since ac6a93d the ECO stage and
  the repair step read the parasitics first, and on a copy of run 23's
  database the ECO stage then read -1.0 ps and swapped to +11.8 ps (not
  taken to sign-off). A scripted slew repair on the routed database that
  resizes or buffers and routes the touched nets again is the next change. Run 23's views fail `rebuilt` against run 22's, which
  stay committed.

- One `make signoff` from a clean checkout with SIGNOFF PASS is not yet
  shown. Runs 21 and 22 differed from global routing on: their placements
  were equal, but the global routing stage's incremental guides differ on
  one net from run to run (seven trials, at one thread as at twelve, with
  address randomization off alike), and every later database and view
  differed with them. Since af941bf the routing stage and the repair
  stage's new routing step route from a full pin access and global route
  of the final placement in a session of their own. Run 23 and a second
  route from another global routing database gave equal guides, equal
  routed DEF and equal extraction, and the repair stage's placement steps
  gave equal DEF (record: [runs/run23_repeat.rst](runs/run23_repeat.rst)).
  The repair stage's routing step, the ECO and final stages and the views
  were not run twice; a clean run of the current commit is the test.
- Clock insertion at SS: the latest `vclk` register,
  `u_fetch.u_issue.queue_bank[1].slot[3].entry[25]`, lies at 354.9 ps
  against 350 ps (run 22; run 21: 355.2 ps; run 20: 381.6 ps; run 16:
  364.3 ps). Mean 325.7 ps, skew 53.1 ps and the port registers pass. The
  hand-off models' `vclk` insertion window (280.5 to 353.9 ps at SS, 182.0
  to 231.5 ps at FF) misses by 3.9 and 3.4 ps with it. Attempts so far:
  split gates and the tree builder's trunk settings (run 16), a trunk
  planned by hand (run 16), gate sizing at the tree stage (run 20), and run
  21's fixed balancing target with trunks built again. What limits it is
  the trunk's delay from the clock pin on the south edge through five
  buffer levels of an H-tree rooted at the die's centre, about 286 ps at SS
  on placement parasitics to the last trunk buffer ahead of the latest
  gates.
- Hold margin: +7.7 ps in `func` and +7.2 ps in `shift` at FF in sign-off,
  against the ECO stage's 10 ps margin, which its swaps did not reach; the
  ECO stage does not time `shift`.
- Bench time: the twelve runs took 41 s in run 22's `make signoff` with the
  own checks beside them (a note: over 40 s), and 37.1 s in the second
  sign-off, which passed it without a note; 48 s in run 21's. It depends
  on the machine's load.
- The tree stage's shift hold steps read the shift constraints before their
  placement parasitics, so their scan port budgets count from another
  reference register than sign-off's; the routed shift step repairs after
  them in the right order, and they are left as they are.
- Repair stage run time: routing the repaired design in full costs 41
  minutes of its 51 (run 22), since routing only the changed nets
  stopped with `DRT-1231` in runs 17 and 18 (cause unknown).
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
  two detailed routes cannot run side by side on it.
- The macros have typical timing views only, so every figure through them is
  an estimate; both macros are black boxes in the GDS, judged by their LEF pins.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/rysyn_mvm.toml --only lock,design,bench,mutants,coverage`;
the flow through global placement and scan stitching (`make flow-ci`, which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), with the floorplan and chain checks;
the self-tests of the floorplan check, the scan stage and chain check, and the
GDS stream; and `signoff run --early` on the stitched database. A clean clone
of commit db50767 (the flow of ac6a93d) ran `.ci/run` in 22 min 17 s, exit
0, with an empty home folder, beside another CI run; clean clones of
97bc616 and 02c1de8 (the flow of af941bf) took 21 min 54 s and 21 min 16 s,
exit 0. Later commits change documents only. Each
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
of routing. Routed
shift hold is read with the routed parasitics before the shift
constraints, so that the scan ports' reference register is the one that
sign-off chooses. The `cts` stage sizes up or clones each clock
gate whose direct loads see more than 56 ps of slew at SS on placement
parasitics, once the trunks drive the gates, then takes the trunks' buffers
out and builds the trunks again on the gates as the step left them, and
balances the gates' mean sink arrivals to the first round's latest gate,
a fixed target. The `repair`
stage runs `flow/extract.tcl`, `flow/eco_clock.tcl` (the same gate step at
66 ps on the extracted wires), `flow/eco_shift.tcl` and
`flow/eco_repair.tcl` on the routed database, then `flow/eco_reroute.tcl`
routes every signal net again, and `flow/eco.tcl` swaps
thresholds after it, for setup, hold and slew, keeping every wire. Both shift stages stop if a clock gate named for a
shift group lacks that group's generated clock under
`constraints/shift.sdc`, which selects the gates by name. `make handoff` writes the GDS, the LEF abstract, Liberty
models of `func` and `shift` at SS and FF (one corner a session), the netlist
with supplies, SPEF and the three SDCs and the scan definition, and reads
each back with another tool; `make signoff` builds them before sign-off,
whose rebuilt check compares them with `views/`. The own checks are
`check-reset`, `check-clock-tree`, `check-utilization`, `check-slvt`,
`check-shift-ir`, `scan-flush` and `handoff-checks`, each with a `-selftest`
target that feeds it a bad input and must see it fail.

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
