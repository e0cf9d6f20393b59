# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 19 on M2 to M7 by layer, power grid left out, macros grey](runs/run19_signal_routing.png)

The design is **not signed off**. The RTL is frozen at commit c8a66d9.

Run 19 is a clean clone of commit 5c9d510 built with
`make signoff THREADS=12 SIGNOFF_ARGS=--record`, the first clean-checkout
run since run 13 to reach the final database, the GDS, the hand-off views
and a full sign-off. Through detailed routing it gave run 18's figures (0
violations, 48.9 GB peak). Its repair stage sized 217 clock gates up and
cloned 32, added 841 shift hold buffers at FF and changed or added 1357
instances for setup, hold and slew in `func`, and then routed the repaired
design in full from its repaired guides: 0 violations, no `DRT-1231`
(routing only the changed nets had stopped with it in runs 17 and 18). On
the routed result, hold at FF read -50.3 ps on 165 endpoints, mostly
`u_cluster` registers: the clock step changes the tree after routing, and
the functional repair timed its new and resized clock nets without
parasitics, so the tree that was routed is not the tree that was repaired.
The ECO stage's threshold swaps cannot recover that. The next step is to
move the gate sizing and cloning into the tree stage. Sign-off (signoff
1.6d) gave **SIGNOFF FAIL**: 24 checks passed, `slack`, `clocks` and
`electrical` are open on their pending rows, and `rtl` and `record` failed
only because their pending rows had nothing left under them (`rtl` now
passes on the final netlist, and `--record` wrote `runs/signoff.csv`); both
rows are removed. The views of run 19 are committed, and `rebuilt` passes
against them. The record is
[runs/run19_release.rst](runs/run19_release.rst).

Pictures of run 19's final database: the routing above,
[units](runs/run19_units.png) (registers by unit) and
[clock tree](runs/run19_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

What is closed and what is open is listed under Open items. The figures of
the table name their run and commit; where run 19 has no figure, the
latest earlier run's stands.

## Targets and results

Run 19 is the release run above, a clean clone of commit 5c9d510 (RTL
c8a66d9) built with `make signoff THREADS=12 SIGNOFF_ARGS=--record`,
recorded in [runs/run19_release.rst](runs/run19_release.rst); its sign-off
is the first full one since run 14's. Runs 17 and 18, clean clones that
stopped in the repair stage, are in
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
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | run 19 sign-off, 5c9d510 |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; the runs took 50 s in run 19's sign-off with CI and the own checks beside it (a note, not a failure), 39.0 s on a quiet machine at 44f0c61 | run 19 sign-off, 5c9d510; bench sign-off at 44f0c61 |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | run 19 sign-off, 5c9d510 |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | run 19 sign-off, 5c9d510 |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,285 synthesized cells counted by sign-off, 18,050 registers, `LANES` 4; 153,844 cells placed in the final database | run 19 sign-off, 5c9d510 |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.1% of the core with macros in the final database | run 19, 5c9d510 |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 19: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 19, 5c9d510 |
| Setup and hold at SS, func, after tree and repair | met | setup +0.9 ps, hold +5.0 ps, 160,690 instances (run 19: +2.0 and +9.2 ps, 157,667) | run 20, 94909b3 |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | gate slew step: 324 gates over 56 ps at SS (worst 164.2 ps), 331 sized up, 60 cloned, 56.0 ps at worst after; 0 gates over 66 ps at SS on the tree database, 3 at global routing (worst 72.4 ps; run 19: 192 and 266, worst 164.2 and 172.8 ps); own check on placement parasitics: `vclk` insertion 500.3 ps at SS (mean 456.5 ps), skew 76.6 ps (run 19: 479.6 ps, mean 431.5 ps, 76.6 ps), 3070 delay buffers in balancing (run 19: 1398) | run 20, 94909b3 |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -50.6 ps and hold -9.3 ps routed; +4.9 and +8.5 ps repaired (10 ps margins asked), no overflow, 163,172 instances | run 20, 94909b3 |
| Detailed routing | no violation | 0 violations, 1,004,704 um, 1,491,603 vias, 3211 s at 12 threads, 48.9 GB peak | run 20, 94909b3 |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | before: 217 gates over 66 ps, worst 171.5 ps; shift hold at FF -26.8 ps (195 endpoints); func setup -27.3 ps (35), hold -11.6 ps (22), 8 slew violations; after, on unextracted new nets: gates 80.9 ps at worst (217 sized, 32 cloned), shift hold +10.0 ps (841 buffers); then a full detailed route, 0 violations, 1,003,563 um, 1,480,737 vias, 3521 s for the step, 48.9 GB peak | run 19, 5c9d510 |
| Setup and hold after the ECO stage | met, 10 ps margin | extracted: setup -43.1 ps (51) at SS, hold -50.3 ps (165) at FF; after 88 threshold swaps: setup -13.2 ps (9), hold -50.3 ps (163) | run 19, 5c9d510 |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +1.5 / -15.1 ps, TT +159.4 / -37.2 ps, FF +248.0 / -50.3 ps; `shift`: SS +6.7 / -15.1 ps, TT +262.4 / -37.2 ps, FF +389.3 / -50.3 ps; 163 of 38,665 endpoints miss at FF | run 19 sign-off, 5c9d510 |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | 6 pins over 320 ps at SS and FF, worst 325.7 ps at FF, SE pins of shift gates in `u_cluster.slot[7]` and `slot[3]` (run 14: 218, worst 391.3 ps); clock pins: 465 of 18,050 over 60 ps at TT, worst 130.1 ps (run 16: 1003, worst 108.4 ps) | run 19 sign-off, 5c9d510 |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes on the final netlist (14 of 56,504 points on 20,000 random cycles), with `equiv`, `structure` and `crossings` | run 19 sign-off, 5c9d510 |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (85,740 markers in 16 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | run 19 sign-off, 5c9d510 |
| Static IR drop, functional | 2.4% at the peak workload | 0.91% (5.7 mV), ideal supplies on the 22 M9 pin shapes of each rail | run 19 sign-off, 5c9d510 |
| Power | (no limit) | 69.8 mW at the peak workload, 44.8 mW of it the macros' typical views (an estimate) | run 19 sign-off, 5c9d510 |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF | `vclk` at SS 384.4 ps (mean 329.8 ps), skew 98.2 ps; at FF 264.9 and 75.7 ps; `hclk` 275.5 and 50.8 ps at SS, 169.7 and 29.3 ps at FF; the 707 port registers inside their window at both corners (run 16: `vclk` 364.3 ps, skew 46.7 ps at SS) | run 19, 5c9d510 |
| Shift: `scan_en` to the shift gates | 1 ns, the sign-off's limit on a path delay | -667.5 ps before the stage's setup repair, +127.2 ps after (own report, placement parasitics); sign-off's `constrained` passes | run 13, d4cd511; run 19 sign-off |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 135,285 synthesized and 0 of 153,844 final cells (113,264 RVT, 40,580 LVT) | run 19, 5c9d510 |
| Utilization | 54% at the start | 54.0% at the start; 48.9% of the free core and 58.1% of the core with macros in the final database | run 19, 5c9d510 |
| Static IR drop in shift, own check | at most 3% per rail | FAIL: group 3 on VDD 9.997%, on the rail at y 96.39 um above queue macro 1, which has no via to M5 east of x 234.8 um; groups 0 to 2 and group 3 on VSS 0.65% to 1.41% (run 13: 1.19% worst) | run 19, 5c9d510 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | run 19, 5c9d510 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | run 19, 5c9d510 |
| Hand-off views | read back by another tool | GDS, abstract, netlist, SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (268.2 to 388.9 ps at SS, 179.4 to 270.2 ps at FF) lies outside the neighbours' windows | run 19, 5c9d510 |
| CI | under 180 minutes, aim 20 | 29 min 23 s, exit 0, on a clean clone of 7db3c69 (the grid change and rail check) with an empty home folder; 36 min 2 s at 5c9d510 with run 19's sign-off beside it | commits 7db3c69 and 5c9d510 |

## Sign-off

`signoff run signoff/rysyn_mvm.toml --record` (signoff 1.6d, `-j 12`) in
run 19's `make signoff`, on its final database, GDS, netlists and views,
from the clean clone of commit 5c9d510. Verdict: **SIGNOFF FAIL**.

| Check | Result |
|---|---|
| lock, size, structure, design, placement, grid, bench, equiv, coverage, lvs, crossings, gatesim, macros, parasitics, corners, power, mutants, ir, drc, exceptions, constrained, sdc, routing, goals | pass (24 checks) |
| frozen, antenna, levels, faults | not applicable (the kit has no antenna rules; no hardened block; no fault listed) |
| slack | open: setup met everywhere; hold -50.3 ps at FF (163 of 38,665 endpoints in `func`), -37.2 ps at TT, -15.1 ps at SS, the same in `shift` and `capture` |
| clocks | open: 465 of 18,050 clock pins over 60 ps at TT, worst 130.1 ps; port register skew passes in every mode and corner |
| electrical | open: 6 pins over 320 ps, worst 325.7 ps at FF, SE pins of shift gates |
| rebuilt | open in the run (the committed views were run 15's); run 19's views are now committed, and `signoff run --only rebuilt,lock,design` on run 19's build passes 10 of 10 items |
| rtl | failed only on its pending row: the check passes on the final netlist, and the row is removed |
| record | failed only on its pending row: `--record` wrote the 16 figures of `runs/signoff.csv`, and the row is removed |

The own checks ran beside it on the same files: reset, utilization, SLVT
and scan flush pass; the clock tree check fails at SS (insertion 384.4 ps,
skew 98.2 ps); the shift IR check fails (group 3 VDD 9.997%); the hand-off
checks fail on the `func` models' insertion window only. Each open item is
in `signoff/pending` with its figure.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,285 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9; RTL against the
final netlist (`rtl` passes on run 19's); detailed routing of the repaired
design (run 19, full route, 0 violations); DRC, LVS and routing; the record
(`runs/signoff.csv` from run 19); the hand-off views of run 19 with their
read-back checks, except the insertion window below.

Open, each with its figure in `signoff/pending`:

- Hold (sign-off `slack`): -50.3 ps at FF on 163 endpoints, -37.2 ps at TT,
  -15.1 ps at SS, nearly all `u_cluster` registers (run 19). The repair
  stage's clock step sizes 217 gates and clones 32 after routing; the
  functional hold repair then timed those clock nets without parasitics,
  and the full route gave them other delays (the worst capture gate, sized
  ICGx5 to ICGx8DC, adds 48.4 + 40.5 ps at FF against 18.1 + 11.8 ps at
  the launching one). The cause is where the clock step sits: gate sizing
  and cloning belong in the tree stage, before global routing, so that every
  later repair times the tree that is routed. Run 19's tree-stage database
  already shows 192 gates over the step's 66 ps target at SS on placement
  parasitics (worst 164.2 ps; routed: 217, worst 171.5 ps), so the step can
  work there. Not yet done.
- Clock slew (sign-off `clocks`): 465 of 18,050 clock pins over 60 ps at TT,
  worst 130.1 ps at `u_cluster.handoff_sx[239]` (run 16 without the clock
  step: 1003, worst 108.4 ps). Same cause and same next step as hold.
- Clock tree (own check): `vclk` insertion 384.4 ps and skew 98.2 ps at SS
  against 350 and 80 ps in run 19; FF, `hclk` and the port registers pass.
  Before the clock step, run 16 had 364.3 ps and 46.7 ps. Three attempts at
  the tree stage (gate splitting, a trunk planned by hand, target balance)
  are recorded; what limits insertion is the trunk's delay of about 300 ps
  at SS from the clock pin on the south edge to the far corner. The
  hand-off models' `vclk` insertion window fails with it.
- Slew (sign-off `electrical`): 6 pins over 320 ps, worst 325.7 ps at FF,
  the SE pins of the shift gates of `u_cluster.slot[7]` and `slot[3]` on
  `scan_en`'s tree (run 14: 218 pins, worst 391.3 ps).
- Static IR drop in shift (own check): group 3 on VDD 9.997% against 3% in
  run 19, on the VDD rail at y 96.39 um from x 264 to 275 um (90 nodes
  under 0.61 V), the first rail above queue macro 1, whose top is at
  94.32 um. East of x 234.8 um that rail has no via to M5: the core grid's
  M5 straps in the channel start at 96.372 um, 9 nm under the rail, and
  the macro grid's straps end at 94.08 um, so 40 um of rail is fed from
  its west end alone; pdngen had removed 98 such vias (PDN-0195). The
  other groups and rails read 0.65% to 1.41%. Commit 7db3c69 shortens the
  macro grid's halo by 0.2 um above and below, so that the core's straps
  cover those rails: on its grid every M2 rail lies within 5.45 um of a via
  stack (40.8 um before), and `check-floorplan` now fails on a rail more
  than 10.8 um from one. No run has yet measured the drop with it.
- Repair stage run time: routing the repaired design in full costs 46
  minutes of its 63 (run 19), since routing only the changed nets stopped with
  `DRT-1231` in runs 17 and 18 (a scan input of an unchanged flip-flop
  without an access point, in the router's third pass; cause unknown).
- The bench kills the last mutant (an inverted clock at the shift gate of
  slot 3 of `u_fetch.u_issue.queue_bank[0]`) by pulsing `scan_en` inside
  single `vclk` cycles during functional traffic, which the interface's
  shift protocol does not allow; under that protocol the mutant's half-cycle
  early write is not visible. The test rests on the clock gate's documented
  property that an enable takes effect at the next rising edge, and a
  zero-delay simulation cannot show the clock mux free of glitches when it
  switches with both clocks high.
- Bench time: 39.0 s on a quiet machine against 40 s; 50 s in run 19's
  sign-off with CI and the own checks beside it.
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
of commit 7db3c69 ran `.ci/run` in 29 min 23 s, exit 0, with an empty home
folder; one of 5c9d510 in 36 min 2 s with run 19's sign-off beside it. Later
commits change documents only. Each
sign-off step there ends SIGNOFF PARTIAL, which judges only the checks
named.

`make signoff` builds every stage to the GDS (`scan`, `cts` with its shift
hold stage, `groute`, `route`, `repair`, `eco`, `final`, `gds`), runs
`signoff run signoff/rysyn_mvm.toml` with the own checks on the final files
beside it (at `CHECK_THREADS`, 3 by default). Run 19 took 4 h 31 min at
12 threads from a clean clone: 2 h 44 min to detailed routing (48.9 GB
peak), 63 minutes of repair stage (its full detailed route 46 minutes),
about 33 minutes for the ECO and final stages, the GDS and the views, and
about 45 minutes of sign-off (its routing check 2699 s, the longest). The `cts` stage sizes up or clones each clock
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
