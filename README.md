# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 16 on M2 to M7 by layer, power grid left out, macros grey](runs/run16_signal_routing.png)

The design is **not signed off**. The RTL is frozen at commit c8a66d9. The
last full sign-off is run 14's (commit ad412b7, SIGNOFF FAIL); no sign-off
has judged a later database in full.

Run 18, the release run, is a clean clone of commit 93d510e built with
`make signoff THREADS=12 SIGNOFF_ARGS=--record` on a new machine. It gave
the same figures as runs 16 and 17 through detailed routing (0 violations,
48.9 GB peak) and ran the repair stage that commits 537597e to 883d076 add
after detailed routing: 214 clock gates sized up and 33 cloned for clock
slew, 867 shift hold buffers at FF, and setup, hold and slew repair in
`func` at SS and FF (1382 instances changed or added). The detailed router
then stopped three times in its third pass with `DRT-1231`, a scan input of
an unchanged flip-flop without an access point, and the stage fell back to
routing every signal net again from the repaired guides. That route ended
with 0 violations, but 900 nets had no wires: the nets that the clock and
shift steps had created, which reached the router without global routes.
The stage stopped before writing its database, so run 18 has no final
database and no sign-off. Commit 2bb26f0 gives those steps their own
global routing and a check that no net is left without a guide (900 such
nets on run 18's databases, 0 with the change); the release run must be
repeated from a clean checkout with it.
Run 18's record is [runs/run18_release.rst](runs/run18_release.rst).

Pictures of run 16's final database, the latest that reached the final
stage: the routing above, [units](runs/run16_units.png) (registers by unit)
and [clock tree](runs/run16_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

What is closed and what is open is listed under Open items. The figures of
the table name their run and commit; where run 18 has no figure yet, the
latest earlier run's stands.

## Targets and results

Run 18 is the release run above, recorded in
[runs/run18_release.rst](runs/run18_release.rst); run 17, a clean clone of
39c85cd to detailed routing with the first repair stage, in
[runs/run17_repair_attempt.rst](runs/run17_repair_attempt.rst).
Run 13 is a clean checkout of commit d4cd511 (RTL c8a66d9) built with
`make signoff THREADS=12`; its record is
[runs/run12_full_signoff.rst](runs/run12_full_signoff.rst). Run 16 is a
development run of the closure changes through global routing, recorded in
[runs/run16_closure.rst](runs/run16_closure.rst). Every run is in
[runs/runs.rst](runs/runs.rst). Where a row names both, run 16's figure is
the newer. Timing figures at placement and after the
tree use placement parasitics, at global routing the global router's. The
macros have typical views only, so every timing figure that involves them is
an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | bench, CI clone of 93d510e |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; 39.0 s together in the bench sign-off with coverage and mutants beside them, 43 s in CI with the flow running beside them (a note, not a failure); in CI on 93d510e the bench check took 107 s of sign-off time with the flow at 12 threads beside it, and on c97bacf the twelve runs took 46 s with a 12-thread experiment beside them | bench sign-off at 44f0c61, three threads; CI clones of 22c2918 and 93d510e |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | CI clones of d4cd511 and 93d510e |
| Mutants | every mutant caught, or a better test | 30 of 30 and 20 of 20 control mutants; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below); mutants 2 of 2 items | bench sign-off at 44f0c61; CI clones of ca3bc65 and 93d510e |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,295 with 18,040 scan flip-flops, `LANES` 4 (135,371 before the register arrays were mapped word by word) | runs 16 to 18; run 18, 93d510e |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | fixed core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at synthesis, 57.2% placed | run 18, 93d510e; CI clone of 93d510e |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 18: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 18, 93d510e |
| Setup and hold at SS, func, after tree and repair | met | runs 16 to 18: setup +2.0 ps, hold +9.2 ps, 157,667 instances; run 13: +2.5 and +8.6 ps | run 18, 93d510e |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | run 16: 1038 gates after 734 splits; `vclk` gates balanced to mean sink arrivals of 374.0 to 402.2 ps at SS late on placement parasitics (run 13: 381.6 to 406.0 ps), `hclk` 296.3 to 319.1 ps | run 16, 6efae17 |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` (7 of 7, 14 of 56,504 points on random cycles), `equiv`, `structure` and `crossings` pass on run 16's global-routed database; `rtl` failed on run 14's final netlist | run 16, 9f21ddf, global routing |
| Setup and hold at SS, func, global routing and repair | met, no overflow | runs 16 to 18: setup +11.1 ps, hold +10.0 ps with 10 ps margins, no overflow, 22.81% of the resources; run 13: +4.4 and +7.9 ps | run 18, 93d510e |
| Detailed routing, release run | no violation | 0 violations, 999,050 um of wire, 1,471,612 vias, 2885 s at 12 threads, 48.9 GB peak | run 18, 93d510e |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | before: worst gate 168.5 ps at SS on 214 gates, shift hold at FF -26.4 ps (178 endpoints), func setup -30.8 ps (38), hold -10.9 ps (21), 9 slew violations; after, on unextracted new nets: gates 82.8 ps at worst, shift hold +10.0 ps; the routing of the repair stopped three times with DRT-1231; its full re-route ended with 0 violations and 900 nets without wires (no global routes), so the stage stopped | run 18, 883d076 |
| Setup and hold at SS, func, routed | met | -10.9 ps setup (6 endpoints) and -10.7 ps hold at FF (4) on extracted parasitics before the ECO stage; +21.6 and +0.3 ps after its 11 threshold swaps | run 14, 0cead7d on run 13's routing |
| Setup and hold, run 16 routed and after the ECO stage | met | routed: setup -19.6 ps (2 endpoints) at SS, hold -6.2 ps (24) at FF; after 140 threshold swaps: setup +11.5 ps, hold -6.2 ps on 16 endpoints (AHB data inputs into `u_config.u_ahb`); final stage hold at SS +24.6 ps; detailed routing 0 violations in 3105 s at 12 threads, 48.9 GB peak | run 16, 9f21ddf, ECO stage of f6ddb13 |
| Slew, run 16 | 320 ps at SS | 9 pins over after routing (run 13: 218), worst 341.0 ps at the final stage | run 16 |
| Clock tree, own check on run 16's final database | at most 350 ps, within 80 ps, at SS and FF | `vclk` at SS 364.3 ps (mean 336.3 ps), skew 46.7 ps; at FF 238.1 and 39.3 ps; `hclk` 276.9 and 21.0 ps at SS; 25 of 707 port registers outside their window at SS, 12 at FF | run 16 |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +21.6 / +26.6 ps, TT +182.4 / +12.6 ps, FF +271.0 / +0.3 ps; `shift`: SS +96.0 / -61.2 ps, TT +355.9 / -69.2 ps, FF +478.9 / -71.8 ps | run 14 sign-off, ad412b7 |
| Detailed routing | no violation | 0 after the router's last pass, 1.0 m of wire, 7198 s at 12 threads, 49.0 GB peak | run 13, d4cd511 |
| DRC, LVS | no class beyond a stock block's | run 14: four rules that stock blocks do not break (49,886 markers on 135 of 672 windows) and 20 shapes on M2 missing from the GDS, with the router's patch wires lost in the ECO stage; run 15, with them kept: drc and lvs pass every item (LVS traces metal to the cells' pins; the kit has no device deck), routing passes 6 of 6 | run 14, ad412b7; run 15, 55a5f4c |
| Static IR drop, functional | 2.4% at the peak workload | 0.68% VDD, 0.56% VSS, sign-off with ideal supplies on the 22 M9 pin shapes of each rail | run 13 sign-off, d4cd511 |
| Slew and capacitance | 320 ps at SS, 60 ps on clock pins at TT | 218 pins over at SS, worst 391.3 ps; 29 of 18,050 clock pins over at TT, worst 108.7 ps | run 14 sign-off, ad412b7 |
| Shift: `scan_en` to the shift gates | 1 ns, the sign-off's limit on a path delay | -667.5 ps before the stage's setup repair, +127.2 ps after (own report, placement parasitics) | run 13, d4cd511 |
| Shift hold | met | run 16's shift stage, one corner a session: SS -30.7 ps before its repair, +14.0 ps after; FF -11.7 ps before, +10.0 ps after (placement parasitics). Run 13's stage, both corners in one session: -167.6 ps at its 2% cap. Sign-off, run 14: -71.8 ps at FF on 11 synchronizer D inputs, `scan_out` output hold -28.3 ps | run 16, 6efae17; run 14 sign-off, ad412b7 |
| Clock insertion and skew | at most 350 ps, within 80 ps, at SS and FF | the flow's report after the tree: `vclk` 409.5 ps at the latest register against 205.5 ps at a clock gate's input, 229.0 ps of setup skew with the uncertainty; `hclk` 159.5 ps the same way. The own check on the final database is further down | run 13, d4cd511 |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains, 60,357 um of stitched wire | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 160,221 cells after placement | run 13, d4cd511 |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF | `vclk` at SS 396.1 ps (mean 337.8 ps), skew 103.0 ps; at FF 270.7 ps, skew 85.8 ps, over 17,489 registers and 10 macros; `hclk` 199.4 and 22.2 ps at SS, 113.5 and 15.6 ps at FF; 3 of 707 port registers outside their window | run 13, d4cd511 |
| Utilization | 54% at the start | 54.0% at the start; 49.5% of the free core and 58.6% of the core with macros in the final database; die 277.78 x 232.20 um (64,500 um2) | run 13, d4cd511 |
| SLVT share, final database | at most 25% | 0 of 159,073 cells (117,218 RVT, 41,855 LVT) | run 13, d4cd511 |
| Static IR drop in shift, own check | at most 3% per rail | worst 1.192%, group 3 on VSS (groups 0.87% to 1.19%), random scan data at half toggle over 2.5 ns windows | run 13, d4cd511 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | run 13, d4cd511 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | run 13, d4cd511 |
| Scan flush and four-state reset on run 16's netlist | as above | both pass on the netlist of run 16's global-routed database: 16 chains, 3412 shifts, 0 macro clock edges with `scan_en` high; 561 and 253 samples, none unknown | run 16, 9f21ddf, global routing |
| CI | under 180 minutes, aim 20 | 34 min 7 s, exit 0, on a clean clone with an empty home folder and a repair-stage experiment beside it; 26 min 52 s at 93d510e with the release run beside it | commits c97bacf and 93d510e |

## Sign-off

`signoff run signoff/rysyn_mvm.toml` (signoff 1.6d) on run 14's final
database, GDS and netlists, from the checkout of commit ad412b7:

| Check | Result |
|---|---|
| lock, size, structure, design, bench, equiv, coverage, grid, gatesim, macros, power, crossings, mutants, placement, parasitics, corners, ir, exceptions, constrained, sdc, goals | pass; bench 16 of 16 items; gatesim 24 of 24; mutants 29 of 30, every control mutant; IR drop 0.68% with ideal supplies on the M9 pins |
| antenna, rebuilt, frozen, levels, faults | not applicable (the kit has no antenna rules; no hardened block) |
| slack | open: `func` and `capture` met at every corner; `shift` hold -71.8 ps at FF on synchronizer D inputs, `scan_out` output hold -28.3 ps at FF |
| electrical | open: 218 slew violations at SS, worst 391.3 ps against 320; 46 AHB ports without a buffer |
| clocks | open: 29 clock pins over 60 ps at TT, worst 108.7 ps; port register skew passes in every mode |
| rtl | open: 1022 of 18,401 register next states and 528 of 1642 macro inputs unmatched |
| drc, lvs | open in run 14 (patch wires lost); pass in run 15 |
| routing | failed in run 14 (patch wires lost); passes in run 15 |
| record | failed: `runs/signoff.csv` holds run 5's figures |

The verdict of run 14 was SIGNOFF FAIL, on routing and record. Run 13, the
clean checkout of d4cd511, ended SIGNOFF FAIL as well, with two open nets
from the ECO stage and stale rows in its open-item list; its record is in
[runs/run12_full_signoff.rst](runs/run12_full_signoff.rst). The own checks
ran in run 13's `make signoff` on its final files.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,295 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes, which the early sign-off on the
stitched database passes in every mode (sdc 33 of 33 items); scan stitching
into sixteen chains 0.7% apart, with the chain check, the flush simulation
and the scan definition; RTL freeze at c8a66d9; the hand-off views of run
15's database with their read-back checks.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Release: run 18, the clean-checkout `make signoff`, has not reached
  sign-off. Its repair stage's detailed routing stopped three times with
  `DRT-1231` on the scan input of an unchanged flip-flop (twice
  `u_cluster.handoff_syy[249]`, once
  `u_fetch.u_issue.block[0].descriptor[17]`), always in the router's third
  pass, after the stage had computed every pin's access points beforehand
  and routed the named pin's net again; run 17 stopped the same way. The
  stage's last fallback routes every signal net again from the repaired
  guides: 0 violations, but 900 nets without wires, the clock and shift
  steps' new nets, which had no global routes (mended in 2bb26f0, checked
  on run 18's databases, not yet through a full run). With 2bb26f0, a rerun
  of the functional step on run 18's databases stopped again with
  `DRT-1231` in the third pass, so the stops have another cause, still
  unknown. Until a run passes
  this stage, the classes that it repairs (clock slew, shift hold, functional hold, slew) have no figure
  after detailed routing.
- Shift hold (run 14's sign-off: -71.8 ps at FF on synchronizer D inputs,
  `scan_out` -28.3 ps). The shift stage read -167.6 ps where sign-off read
  -28.3 ps because it loaded both corners, so that the shift groups'
  generated clocks took the slow latency at the fast corner; it now runs one
  corner a session and times the D inputs. Sign-off on run 16's final
  database (`--only`, scratch configuration) read -0.36 ps at FF on one
  endpoint; the repair stage buffers shift hold at FF on the routed
  parasitics (run 18: -26.4 ps on 178 endpoints before, +10.0 ps after on
  unextracted new nets).
- Slew and port buffers: every port now has a buffer and global routing
  repairs slew with 25% margin; run 16 routed with 9 pins over 320 ps (run
  13: 218), worst 341.0 ps. The repair stage mends slew with 10% margin on
  the routed parasitics and routes its buffers (run 18: 9 violations
  before).
- Functional hold at FF: run 16 ended its ECO stage at -6.2 ps on 16
  endpoints, and sign-off on its final database read -3.8 ps on 10 (AHB
  data inputs into `u_config.u_ahb`). The repair stage buffers hold at SS
  and FF with 10 ps margin (run 18: -10.9 ps on 21 endpoints before).
- Clock slew: sign-off on run 16's final database read 1003 of 18,050 clock
  pins over 60 ps at TT, worst 108.4 ps, behind 13 `hclk` ICGx2 gates and
  65 `vclk` ICGx5 gates that drive 20 to 24 registers directly. The repair
  stage sizes such gates up, or clones them at their far sinks, against a
  66 ps target at SS (run 18: 214 sized, 33 cloned, worst 168.5 ps before,
  82.8 ps after on unextracted nets, so the target is not yet met at every
  gate).
- Clock tree: run 16's final `vclk` insertion is 364.3 ps at SS against
  350 ps (run 13: 396.1 ps); skew is met, 46.7 ps at SS and 39.3 ps at FF
  (run 13: 103.0 and 85.8 ps); 25 of 707 port registers lie outside their
  window at SS. Gates are now split at their registers, which removes the
  wide leaf trees and the far sinks, but the trunk's own delay, about 300 ps
  at SS, keeps the tree stage's balance where run 13's was. A trunk planned
  by hand (spine and ribs of BUFx24 from the clock pin) did worse, 456.6 ps
  against 402.2 ps at the latest gate.
  After these three attempts the item stays open; what limits it is the
  trunk's delay from the clock pin on the south edge to the far corner.
- RTL against the final netlist: the cause (synthesis joining the words of
  two register arrays) is mended, and `rtl`, `equiv`, `structure` and
  `crossings` pass on run 16's global-routed database; a final netlist has
  not been judged.
- Hold margin at global routing: 20 ps left 6113 endpoints to repair on
  global-route parasitics, each buffer rerouted incrementally, and the stage
  had not finished after 50 minutes; it is back at 10 ps.
- Record and rebuilt: `runs/signoff.csv` holds run 5's figures and `views/`
  run 15's views; both are refreshed by the release run.
- Hand-off: the func timing models' `vclk` insertion (267.9 to 388.7 ps at
  SS) lies outside the neighbours' window of 270 to 350 ps, the clock tree
  item above.
- The bench kills the last mutant (an inverted clock at the shift gate of
  slot 3 of `u_fetch.u_issue.queue_bank[0]`) by pulsing `scan_en` inside
  single `vclk` cycles during functional traffic, which the interface's
  shift protocol does not allow; under that protocol the mutant's half-cycle
  early write is not visible. The test rests on the clock gate's documented
  property that an enable takes effect at the next rising edge, and a
  zero-delay simulation cannot show the clock mux free of glitches when it
  switches with both clocks high.
- Bench time: 39.0 s on a quiet machine, 43 s in CI with the flow running
  beside the bench, against 40 s.
- Detailed routing peaks at about 48 GB whatever its thread count (29.4 GB
  at 20% of its first pass with four threads, 31.0 GB with twelve), so a
  machine of 47 GB needs a swap file of at least 16 GB for `make signoff`.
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
of commit c97bacf ran `.ci/run` in 34 min 7 s, exit 0, with an empty home
folder and a repair-stage experiment at 12 threads beside it; one of commit
93d510e in 26 min 52 s, exit 0, with the flow running beside it (bench 107 s of sign-off time there,
coverage and mutants included), with SIGNOFF PARTIAL in each sign-off step,
which judges only the checks named.

`make signoff` builds every stage to the GDS (`scan`, `cts` with its shift
hold stage, `groute`, `route`, `repair`, `eco`, `final`, `gds`), runs
`signoff run signoff/rysyn_mvm.toml` with the own checks on the final files
beside it (at `CHECK_THREADS`, 3 by default). Run 13 took about five hours
at 12 threads (the sign-off run about an hour, its routing check 63 minutes
of that); run 18 took 2 h 45 min to detailed routing (48.9 GB peak), and
its repair stage, whose detailed routing alone took 49 minutes in its full
re-route, had not passed when the run ended, so a full run should be
counted at six to seven hours. The `repair` stage runs `flow/extract.tcl`,
`flow/eco_clock.tcl`, `flow/eco_shift.tcl` and `flow/eco_repair.tcl` on the
routed database, and `flow/eco.tcl` swaps thresholds after it. `make handoff` writes the GDS, the LEF abstract, Liberty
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
