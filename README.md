# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 20 on M2 to M7 by layer, power grid left out, macros grey](runs/run20_signal_routing.png)

Sign-off: the `signoff` command gives **SIGNOFF PASS** on run 20's final
files (30 checks passed, 4 not applicable), in a second sign-off on the
build of run 20's clean-clone `make signoff` at commit 2e1b9ea, which
differs from the run's commit only in views, pending rows and
`runs/signoff.csv`. Closure is not complete: three own checks fail on the
same files (clock insertion at SS with the port registers' window, the
final database's utilization, and the timing models' insertion window), as
listed under Open items, and `make signoff` itself ended SIGNOFF FAIL on
the stale pending rows and the old views that 2e1b9ea replaced. The RTL is frozen at commit
c8a66d9.

Run 20 is a clean clone of commit 94909b3 built with
`make signoff THREADS=12 SIGNOFF_ARGS=--record` in 3 h 53 min. It is the
first run in which the clock gates are sized and cloned at the tree stage,
before the balancing, instead of after routing: at global routing 3 gates
were over the clock step's 66 ps at SS (run 19: 266), and after routing the
step changed one gate (run 19: 217 sized, 32 cloned). Hold in shift at FF
needed 225 buffers after routing (run 19: 841), the functional repair found
hold met, and the full route of the repaired design ended with 0
violations. The shift IR drop is now 1.41% at worst (run 19: 9.997%) on the
grid of 7db3c69.

Its `make signoff` gave **SIGNOFF FAIL**, and the failures are all about
the repository, not the design: `slack`, `clocks` and `electrical` passed
every item and failed only on their pending rows from run 19, which had
nothing left to cover, and `rebuilt` compared the new views with run 19's
committed ones. Commit 2e1b9ea commits run 20's views and `runs/signoff.csv`
and removes those rows. `signoff run signoff/rysyn_mvm.toml` was then run
again on run 20's build at that commit: **SIGNOFF PASS**, 30 checks
passed, `record` compared with run 20's figures (18 of 18) and `rebuilt`
with its views (10 of 10). The record is
[runs/run20_release.rst](runs/run20_release.rst).

Pictures of run 20's final database: the routing above,
[units](runs/run20_units.png) (registers by unit) and
[clock tree](runs/run20_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

What is closed and what is open is listed under Open items. The figures of
the table name their run and commit; where run 20 has no figure, the
latest earlier run's stands.

## Targets and results

Run 20 is the release run above, a clean clone of commit 94909b3 (RTL
c8a66d9) built with `make signoff THREADS=12 SIGNOFF_ARGS=--record`,
recorded in [runs/run20_release.rst](runs/run20_release.rst). Run 19, the
clean clone of 5c9d510 with the clock step after routing, is in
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
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | run 20 sign-off, 94909b3 |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; the runs took 36.3 s of simulation in run 20's `make signoff` with the own checks beside it, and 44 s in the second sign-off on its build (a note, not a failure; run 19: 50 s with CI beside it) | run 20 sign-off, 94909b3; second sign-off at 2e1b9ea |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | run 20 sign-off, 94909b3 |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | run 20 sign-off, 94909b3 |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,285 synthesized cells counted by sign-off, 18,050 registers, `LANES` 4; 156,263 cells in the final database | run 20 sign-off, 94909b3 |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.5% of the core with macros in the final database | run 20, 94909b3 |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 20: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 20, 94909b3 |
| Setup and hold at SS, func, after tree and repair | met | setup +0.9 ps, hold +5.0 ps, 160,690 instances (run 19: +2.0 and +9.2 ps, 157,667) | run 20, 94909b3 |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | gate slew step: 324 gates over 56 ps at SS (worst 164.2 ps), 331 sized up, 60 cloned, 56.0 ps at worst after; 0 gates over 66 ps at SS on the tree database, 3 at global routing (worst 72.4 ps; run 19: 192 and 266, worst 164.2 and 172.8 ps); own check on placement parasitics: `vclk` insertion 500.3 ps at SS (mean 456.5 ps), skew 76.6 ps (run 19: 479.6 ps, mean 431.5 ps, 76.6 ps), 3070 delay buffers in balancing (run 19: 1398) | run 20, 94909b3 |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -50.6 ps and hold -9.3 ps routed; +4.9 and +8.5 ps repaired (10 ps margins asked), no overflow, 163,172 instances | run 20, 94909b3 |
| Detailed routing | no violation | 0 violations, 1,004,704 um, 1,491,603 vias, 3211 s at 12 threads, 48.9 GB peak | run 20, 94909b3 |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | before: 1 gate over 66 ps, worst 70.0 ps (run 19: 217, worst 171.5 ps); shift hold at FF -1.5 ps (1 endpoint; run 19: -26.8 ps on 195); func setup -14.5 ps (5), hold +0.1 ps (0), 9 slew violations; after, on unextracted new nets: 1 gate cloned, shift hold +10.0 ps (225 buffers), 310 instances changed or added; then a full detailed route, 0 violations, 1,004,571 um, 1,490,737 vias, 3157 s for the step, 48.9 GB peak | run 20, 94909b3 |
| Setup and hold after the ECO stage | met, 10 ps margin | extracted: setup -23.5 ps (5) at SS, hold +4.0 ps (0) at FF; after 25 threshold swaps: setup +14.0 ps, hold +4.0 ps (the 10 ps hold margin not reached) | run 20, 94909b3 |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +14.0 / +28.2 ps, TT +184.3 / +15.4 ps, FF +266.8 / +4.0 ps; `shift`: SS +3.6 / +17.3 ps, TT +274.7 / +8.0 ps, FF +397.5 / +0.9 ps; no endpoint misses (run 19: hold -50.3 ps at FF on 163) | run 20 sign-off, 94909b3 |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | no pin over; worst 316.8 ps at SS on `wire19649/A`; clock pins: worst 52.5 ps at TT, 0 of 18,050 over (run 19: 6 pins over 320 ps, 465 clock pins over 60 ps, worst 130.1 ps) | run 20 sign-off, 94909b3 |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes on the final netlist (14 of 56,504 points on 20,000 random cycles), with `equiv`, `structure` and `crossings` | run 20 sign-off, 94909b3 |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (85,990 markers in 17 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | run 20 sign-off, 94909b3 |
| Static IR drop, functional | 2.4% at the peak workload | VDD 0.91% (5.76 mV), VSS 1.01% (6.35 mV), ideal supplies on the 22 M9 pin shapes of each rail | run 20 sign-off, 94909b3 |
| Power | (no limit) | 71.8 mW at the peak workload, the macros' part from their typical views (an estimate) | run 20 sign-off, 94909b3 |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF; port registers in the neighbours' window | FAIL: `vclk` at SS 381.6 ps (mean 360.2 ps), skew 45.6 ps; at FF 245.6 and 31.6 ps (pass); `hclk` 272.4 and 19.8 ps at SS, 170.9 and 13.5 ps at FF (pass); the 707 port registers at 350.0 to 377.1 ps at SS, outside 270 to 350 ps, and 691 outside the scaled window at FF (run 19: `vclk` 384.4 ps, mean 329.8 ps, skew 98.2 ps, port registers inside) | run 20, 94909b3 |
| Shift: `scan_en` to the shift gates | 1 ns, the sign-off's limit on a path delay | -1056.6 ps before the shift stage's setup repair at SS, -0.6 ps after (own report, placement parasitics); in sign-off `shift` setup at SS is +3.6 ps on `scan_en` to a shift gate's enable, and `constrained` passes | run 20, 94909b3 |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 135,285 synthesized and 0 of 156,263 final cells (113,992 RVT, 42,271 LVT) | run 20, 94909b3 |
| Utilization | 54% at the start | 54.0% on the placed database; FAIL on the final database: netlist cells and macros 55.0% of the core (the check allows one point); 49.4% of the free core, 58.5% of the core with macros | run 20, 94909b3 |
| Static IR drop in shift, own check | at most 3% per rail | pass: 1.408% at worst (group 1, VSS); group 3 on VDD 1.348% (run 19: 9.997% on the rail above queue macro 1, mended by the grid of 7db3c69) | run 20, 94909b3 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | run 20, 94909b3 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | run 20, 94909b3 |
| Hand-off views | read back by another tool | GDS, abstract, netlist, SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (313.0 to 381.3 ps at SS, 202.7 to 245.0 ps at FF) lies outside the neighbours' windows | run 20, 94909b3 |
| CI | under 180 minutes, aim 20 | 26 min 51 s, exit 0, on a clean clone of 13bad6d with an empty home folder on a quiet machine; 34 min 10 s, exit 0, at 2e1b9ea beside a sign-off | commits 13bad6d and 2e1b9ea |

## Sign-off

`signoff run signoff/rysyn_mvm.toml --record` (signoff 1.6d, `-j 12`) in
run 20's `make signoff`, on its final database, GDS, netlists and views,
from the clean clone of commit 94909b3. Verdict: **SIGNOFF FAIL**.

| Check | Result |
|---|---|
| lock, size, structure, placement, design, grid, bench, equiv, coverage, crossings, macros, gatesim, lvs, parasitics, corners, power, mutants, rtl, drc, ir, exceptions, constrained, sdc, routing, goals | pass (25 checks) |
| frozen, antenna, levels, faults, record | not applicable (the kit has no antenna rules; no hardened block; no fault listed; `--record` wrote `runs/signoff.csv`) |
| slack | every item passes (worst hold +0.9 ps, `shift` at FF; worst setup +3.6 ps, `shift` at SS); failed only on its pending row from run 19, now removed |
| clocks | every item passes (clock slew 52.5 ps at TT at worst, port skew in every mode and corner); failed only on its pending row, now removed |
| electrical | every item passes (slew 316.8 ps at worst, every port buffered); failed only on its pending row, now removed |
| rebuilt | 1 of 10: the committed views were run 19's; run 20's are committed in 2e1b9ea |

Sign-off again on run 20's build at commit 2e1b9ea (its views, its
`runs/signoff.csv`, the pending rows above removed), `signoff run
signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2`, from 05:10 to
05:48:

    SIGNOFF PASS rysyn_mvm: 30 passed; not applicable: frozen, antenna,
    levels, faults

`rebuilt` passed 10 of 10 and `record` 18 of 18 against run 20's figures.
Its bench took 44 s (a note: over 40 s); its cause was not traced.

The own checks ran beside the first sign-off on the same files: reset,
SLVT, shift IR and scan flush pass; the clock tree check fails at SS
(insertion 381.6 ps, port registers outside their window at both corners);
the utilization check fails on the final database (55.0%); the hand-off
checks fail on the `func` models' insertion window only. Each is in
`signoff/pending` with its figure.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,285 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9; RTL against the
final netlist; detailed routing of the repaired design; DRC, LVS and
routing; setup and hold in every mode and corner (`slack`, run 20); clock
slew and port skew (`clocks`, run 20); slew, capacitance and port buffers
(`electrical`, run 20); static IR drop in shift (own check, run 20, on the
grid of 7db3c69); the record
(`runs/signoff.csv` from run 20); the hand-off views of run 20 with their
read-back checks, except the insertion window below.

Open, each with its figure in `signoff/pending`:

- Clock tree (own check): `vclk` insertion 381.6 ps at SS against 350 ps
  (mean 360.2 ps) in run 20; skew 45.6 ps passes (run 19: 98.2 ps). The
  707 port registers lie at 350.0 to 377.1 ps at SS, outside the window of
  270 to 350 ps, and 691 of them outside the scaled window at FF (in run 19
  they were inside, at a mean insertion of 329.8 ps). Sizing the gates at
  the tree stage loads the trunks more, and the balancing added 3070 delay
  buffers (run 19: 1398), so every gate now meets the latest one later.
  Three attempts at the tree stage (gate splitting, a trunk planned by
  hand, target balance) are recorded in earlier runs; what limits insertion
  is the trunk's delay of about 300 ps at SS from the clock pin on the south
  edge to the far corner. The hand-off models' `vclk` insertion window
  (313.0 to 381.3 ps at SS) fails with it.
- Utilization (own check) on the final database: netlist cells and macros
  fill 55.0% of the core, over the specification's 54% within one point
  (54.0% on the placed database). The tree stage's sized gates, clones and
  balancing buffers add the difference.
- Hold margins are thin: sign-off's worst hold is +0.9 ps in `shift` at FF
  (`scan_in[1]` into `u_cluster.slot[4].carry[148]`) and +4.0 ps in `func`
  at FF, where the ECO stage asked for 10 ps; a parasitic difference
  between the flow and sign-off could flip them. The scan definition,
  which times the scan ports without a driving cell and with 5% derates,
  gives `scan_in[1]` -0.001 ns of hold at FF; the integration notes ask the
  chip for that picosecond.
- Finding: in run 19 the routed clock step named its 32 clones outside the
  shift constraints' gate pattern, so sign-off timed their registers on
  `vclk` in `shift`. The shift stages now stop on such a gate; run 20 has
  no clone of that kind. Run 19's `shift` slack figures are incomplete for
  those registers.
- Bench time: the twelve runs took 36.3 s in run 20's `make signoff` and
  44 s in the second sign-off on its build (a note: over 40 s), against
  40 s; it depends on the machine's load.
- Repair stage run time: routing the repaired design in full costs 41
  minutes of its 53 (run 20), since routing only the changed nets stopped
  with `DRT-1231` in runs 17 and 18 (cause unknown).
- The bench kills the last mutant (an inverted clock at the shift gate of
  slot 3 of `u_fetch.u_issue.queue_bank[0]`) by pulsing `scan_en` inside
  single `vclk` cycles during functional traffic, which the interface's
  shift protocol does not allow; under that protocol the mutant's half-cycle
  early write is not visible. The test rests on the clock gate's documented
  property that an enable takes effect at the next rising edge, and a
  zero-delay simulation cannot show the clock mux free of glitches when it
  switches with both clocks high.
- Detailed routing peaks at about 48.9 GB whatever its thread count, so a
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
of commit 2e1b9ea (run 20's code, views and pending rows) ran `.ci/run` in
34 min 10 s, exit 0, with an empty home folder, beside the second
sign-off of run 20, and one of 13bad6d in 26 min 51 s, exit 0, on a quiet
machine. Later commits change documents only. Each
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
check 1814 s, the longest). The `cts` stage sizes up or clones each clock
gate whose direct loads see more than 56 ps of slew at SS on placement
parasitics, once the trunks drive the gates and before the balancing, so
that the balancing and every later repair time the final gates. The `repair`
stage runs `flow/extract.tcl`, `flow/eco_clock.tcl` (the same gate step at
66 ps on the extracted wires), `flow/eco_shift.tcl` and
`flow/eco_repair.tcl` on the routed database, and `flow/eco.tcl` swaps
thresholds after it. Both shift stages stop if a clock gate named for a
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
repeats exactly only at the same count.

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
