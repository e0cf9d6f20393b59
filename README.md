# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 21 on M2 to M7 by layer, power grid left out, macros grey](runs/run21_signal_routing.png)

Sign-off: **not signed off.** Run 21's `make signoff` ended **SIGNOFF
FAIL** on two checks: `slack`, where one of 39,835 `shift` endpoints misses
hold (`scan_in[0]` into `u_fetch.bank[4].u_bank.read_data[3]`, -5.96 ps at
FF, -0.15 ps at TT), and `rebuilt`, which compared the new views with run
20's committed ones. Every other check passed (27). Two own checks fail by a
few picoseconds: the latest `vclk` register at SS lies at 355.2 ps against
the 350 ps insertion limit, and the timing models' insertion window misses
by 3.0 ps at both corners. The RTL is frozen at commit c8a66d9.

Run 21 is a clean clone of commit 1d058b7, built with
`make signoff THREADS=12 SIGNOFF_ARGS=--record`. Its first `make` was
stopped while it wrote the views, after the final stage reported 3 pins over
the slew limit. Commit f198bf9 adds a slew step to the ECO stage, and the
same build ran again from the ECO stage: 3 h 17 min plus 1 h 10 min. Against
run 20 it mends the clock tree's balancing and trunks (commit 1d058b7):
the balancing no longer raises its own target each round, and the trunks
are built again after the gate slew step. The port registers now lie inside
the neighbours' window at both corners, at 315.7 to 339.8 ps at SS (run 20:
350.0 to 377.1 ps). The mean `vclk` insertion is 325.4 ps at SS (run 20:
360.2 ps), and the balancing needs 976 delay buffers (run 20: 3070). The
final utilization passes at 54.1% (run 20: 55.0%). Clock slew, electrical
and functional timing pass in sign-off. The record is
[runs/run21_release.rst](runs/run21_release.rst).

Commit d50f820 commits run 21's views and `runs/signoff.csv` and lists the
shift hold miss in `signoff/pending`. Sign-off run again on run 21's build
at that commit gave **SIGNOFF OPEN**: 29 checks passed, `rebuilt` 10 of 10
and `record` 18 of 18 against run 21's figures, and `slack` open on the
listed shift hold miss alone. That is not SIGNOFF PASS, and not one
`make signoff` from a clean checkout.

Commit 80e26cc mends the cause of the shift hold miss: the routed shift
step read the shift constraints before the routed parasitics, so that the
scan ports' reference register (the one nearest its group's mean clock
arrival, chosen while the constraints are read) was not the one that
sign-off chooses; on run 21's routed database group 0's reference arrived
at 209.8 ps at FF, against 191.2 ps with the parasitics read first, and the
step read `scan_in[0]` at +12.6 ps where sign-off read -6.0 ps. Run 21's
build ran again from the repair stage at 80e26cc (run 21b, 13:17 to 14:36
UTC on 2026-12-25): the step buffered `scan_in[0]`, and the flow's own
timing of its final database, read as sign-off orders it, gives shift hold
+7.3 ps at FF (0 endpoints missing; an OpenROAD session, not sign-off).
Run 21b's views are committed as the views that the release run must
rebuild, and the shift hold row is gone from `signoff/pending`. Run 22, a
clean clone of 80e26cc with `make signoff THREADS=12
SIGNOFF_ARGS=--record`, started at 13:31:38 UTC; its figures replace these
when it ends.

Pictures of run 21's final database: the routing above,
[units](runs/run21_units.png) (registers by unit) and
[clock tree](runs/run21_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

What is closed and what is open is listed under Open items. The figures of
the table name their run and commit; where run 21 has no figure, the
latest earlier run's stands.

## Targets and results

Run 21 is the release run above, a clean clone of commit 1d058b7 (RTL
c8a66d9) built with `make signoff THREADS=12 SIGNOFF_ARGS=--record`, its
ECO stage and the stages after it again at f198bf9 on the same build,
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
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | run 21 sign-off, 1d058b7 |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the bench is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; the runs took 48 s of simulation in run 21's `make signoff` with the own checks beside them, and 41 s in the second sign-off on its build (notes, not failures; run 20: 36.3 s and 44 s) | run 21 sign-off, 1d058b7; second sign-off at d50f820 |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | run 21 sign-off, 1d058b7 |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | run 21 sign-off, 1d058b7 |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,285 synthesized cells counted by sign-off, 18,050 registers, `LANES` 4; 153,123 cells in the final database (run 20: 156,263) | run 21 sign-off, 1d058b7 |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.1% of the core with macros in the final database | run 21, 1d058b7 |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | runs 16 to 21: -159.4 ps, TNS -3.748 ns, on the synchronized reset's fanout buffers, met after the tree; runs 10, 12 and 13: -44.2 ps | run 21, 1d058b7 (its placed database equals run 20's byte for byte) |
| Setup and hold at SS, func, after tree and repair | met | setup +0.1 ps, hold +7.7 ps, 157,686 instances (run 20: +0.9 and +5.0 ps, 160,690) | run 21, 1d058b7 |
| Clock tree at the tree stage | insertion at most 350 ps, skew within 80 ps | gate slew step as run 20 (324 gates over 56 ps, 331 sized up, 60 cloned); trunks built again after it (175 buffers taken out), no gate over 56 ps after; balancing 976 delay buffers to a fixed target of 388.9 ps (run 20: 3070, target raised from 408.6 to 430.4 ps); own check on placement parasitics: `vclk` insertion 451.3 ps at SS (mean 415.1 ps), skew 64.4 ps, port registers 407.8 to 431.2 ps (run 20's tree, same session: 504.9 ps, mean 455.9 ps, 81.8 ps, 437.2 to 474.2 ps) | run 21, 1d058b7 |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -55.1 ps and hold -5.2 ps routed; +11.9 and +9.9 ps repaired (10 ps margins asked), no overflow, 159,932 instances | run 21, 1d058b7 |
| Detailed routing | no violation | 0 violations, 1,001,105 um, 1,470,369 vias, 3066 s at 12 threads, 49.0 GB peak | run 21, 1d058b7 |
| Repair stage on the routed database | clock pins within 66 ps at SS (the stage's target for sign-off's 60 ps at TT), shift and func hold with 10 ps margin | before: 0 gates over 66 ps (worst 66.0 ps); shift hold at FF -6.0 ps (1 endpoint); func setup +14.3 ps, hold -8.4 ps (4), 13 slew violations; after, on unextracted new nets: shift hold +10.0 ps (273 buffers), 410 instances changed or added; then a full detailed route, 0 violations, 1,001,033 um, 1,470,841 vias, 3595 s for the step, 49.0 GB peak | run 21, 1d058b7 |
| Setup and hold after the ECO stage | met, 10 ps margin, no slew violation | extracted: setup +19.2 ps at SS, hold +7.0 ps at FF, 3 pins over 320 ps; after 5 hold swaps and 1 slew swap: setup +19.2 ps, hold +7.0 ps (the 10 ps hold margin not reached), no pin over 320 ps | run 21, ECO at f198bf9 |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +19.2 / +30.1 ps, TT +182.3 / +18.3 ps, FF +269.1 / +7.0 ps; `shift`: SS +13.5 / +8.5 ps, TT +254.0 / **-0.15 ps**, FF +383.7 / **-5.96 ps**, one endpoint (`scan_in[0]` into `u_fetch.bank[4].u_bank.read_data[3]`) | run 21 sign-off, 1d058b7 / f198bf9 |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | no pin over; worst 316.7 ps at SS on `wire19649/A`; clock pins: worst 57.6 ps at TT, 0 of 18,050 over | run 21 sign-off, 1d058b7 / f198bf9 |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes on the final netlist (14 of 56,504 points on 20,000 random cycles), with `equiv`, `structure` and `crossings` | run 21 sign-off, 1d058b7 |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (85,853 markers in 16 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | run 21 sign-off, 1d058b7 / f198bf9 |
| Static IR drop, functional | 2.4% at the peak workload | VDD 0.92% (5.78 mV), VSS 0.94% (5.93 mV), ideal supplies on the 22 M9 pin shapes of each rail | run 21 sign-off |
| Power | (no limit) | 69.7 mW at the peak workload, the macros' part from their typical views (an estimate) | run 21 sign-off |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF; port registers in the neighbours' window | FAIL on one item: `vclk` at SS 355.2 ps at `u_fetch.u_issue.queue_bank[3].slot[2].entry[23]` (mean 325.4 ps); skew 54.8 ps; at FF 231.3 and 38.2 ps; `hclk` 284.0 and 33.8 ps at SS, 174.3 and 18.6 ps at FF; the 707 port registers at 315.7 to 339.8 ps at SS (270 to 350 ps) and 205.5 to 220.8 ps at FF (173.8 to 225.2 ps), inside (run 20: 381.6 ps, mean 360.2 ps, port registers outside) | run 21, 1d058b7 / f198bf9 |
| Shift: `scan_en` to the shift gates | 1 ns, the sign-off's limit on a path delay | -1057.5 ps before the shift stage's setup repair at SS, +1.4 ps after (own report, placement parasitics); in sign-off `shift` setup at SS is +13.5 ps on `scan_en` to a shift gate's enable, and `constrained` passes | run 21, 1d058b7 |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 13, d4cd511 |
| SLVT share | at most 25% of cells | 0 of 135,285 synthesized and 0 of 153,123 final cells (112,962 RVT, 40,161 LVT) | run 21 |
| Utilization | 54% at the start | 54.0% on the placed database; 54.1% on the final database (netlist cells and macros; run 20: 55.0%, failed), the tree stage's delay buffers, gate copies and clones now counted as added by the flow (54.8% if counted as netlist cells); 48.9% of the free core, 58.1% of the core with macros | run 21 |
| Static IR drop in shift, own check | at most 3% per rail | pass: 1.420% at worst (group 1, VSS); group 3 on VDD 1.352% | run 21 |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts, 36,568 bits compared, 0 macro clock edges, 0 phase and protocol errors | run 21 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | run 21 |
| Hand-off views | read back by another tool | GDS, abstract, netlist (153,133 cells), SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (280.8 to 353.0 ps at SS, 182.2 to 231.5 ps at FF) lies 3.0 ps outside the neighbours' windows | run 21 |
| CI | under 180 minutes, aim 20 | 29 min 17 s, exit 0, on a clean clone of d50f820 with an empty home folder, beside a sign-off; 26 min 51 s at 13bad6d on a quiet machine | commits d50f820 and 13bad6d |

## Sign-off

`signoff run signoff/rysyn_mvm.toml --record` (signoff 1.6d, `-j 12`) in
run 21's `make signoff`, on its final database, GDS, netlists and views,
from the clean clone of commit 1d058b7 moved to f198bf9. Verdict:
**SIGNOFF FAIL**.

| Check | Result |
|---|---|
| lock, size, structure, placement, design, grid, bench, equiv, coverage, crossings, macros, gatesim, lvs, parasitics, corners, power, mutants, rtl, drc, ir, exceptions, clocks, electrical, constrained, sdc, routing, goals | pass (27 checks) |
| frozen, antenna, levels, faults, record | not applicable (the kit has no antenna rules; no hardened block; no fault listed; `--record` wrote `runs/signoff.csv`) |
| slack | 61 of 63: hold in `shift` misses at FF (-5.96 ps) and TT (-0.15 ps) on one endpoint, `scan_in[0]` into `u_fetch.bank[4].u_bank.read_data[3]/SI`; every other item passes |
| rebuilt | 1 of 10: the committed views were run 20's; run 21's are committed in d50f820 |

Sign-off again on run 21's build at commit d50f820 (its views, its
`runs/signoff.csv`, the shift hold row in `signoff/pending`), `signoff run
signoff/rysyn_mvm.toml -j 12 --out build/signoff/full2`, from 12:00 to
12:33, with a CI run beside it after its bench step:

    SIGNOFF OPEN rysyn_mvm (not signed off): 29 passed; open: slack; not
    applicable: frozen, antenna, levels, faults

`rebuilt` passed 10 of 10 and `record` 18 of 18. The bench took 41 s (a
note: over 40 s).

The own checks ran beside the first sign-off on the same files: reset,
SLVT, utilization, shift IR and scan flush pass; the clock tree check fails
at SS on the latest register alone (355.2 ps against 350 ps); the hand-off
checks fail on the `func` models' insertion window alone (3.0 ps over).
Each open item is in `signoff/pending` with its figure.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,285 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9; RTL against the
final netlist; detailed routing of the repaired design; DRC, LVS and
routing; setup in every mode and corner and hold in `func` and `capture`
(`slack`, run 21); clock slew and port skew (`clocks`, run 21); slew,
capacitance and port buffers (`electrical`, run 21); clock skew and the
port registers' window at both corners (own check, run 21); utilization on
the placed and the final database (run 21); static IR drop in shift (own
check, run 21); the hand-off views of run 21 with their read-back checks,
except the insertion window below.

Open, each with its figure in `signoff/pending`:

- Hold in `shift` at `scan_in[0]`: sign-off reads -5.96 ps at FF and
  -0.15 ps at TT into `u_fetch.bank[4].u_bank.read_data[3]/SI` (run 21; run
  20 met it at +0.9 ps on `scan_in[1]`). The routed shift step buffered the
  path to +10.0 ps on new nets that were not extracted, the functional
  repair's full detailed route came after it, and the ECO stage times
  `func` alone, so nothing timed that path on the final wires. In
  sign-off's path report the input counts from the reference register's
  clock (0.188 ns at FF) and the capture flip-flop's `shift_g0` clock
  arrives at 0.245 ns; between them sit a hold buffer and the port buffer,
  both RVT already, so a threshold swap cannot add the delay. The fix is a
  shift hold pass on extracted wires after the repair stage's full route,
  with a buffer placed and routed; it has not been written or run. The scan definition gives `scan_in[0]` -0.008 ns of hold
  at FF in its own terms, and the integration notes ask the chip for 8 ps.
- Clock insertion at SS: the latest `vclk` register,
  `u_fetch.u_issue.queue_bank[3].slot[2].entry[23]`, lies at 355.2 ps
  against 350 ps (run 21; run 20: 381.6 ps; run 16: 364.3 ps, the best
  before). Mean 325.4 ps, skew 54.8 ps and the port registers pass. The
  hand-off models' `vclk` insertion window (280.8 to 353.0 ps at SS, 182.2
  to 231.5 ps at FF) misses by 3.0 ps with it. Attempts so far: split gates
  and the tree builder's trunk settings (run 16), a trunk planned by hand
  (run 16), gate sizing at the tree stage (run 20), and run 21's fixed
  balancing target with trunks built again. What limits it is the trunk's
  delay from the clock pin on the south edge through five buffer levels of
  an H-tree rooted at the die's centre, about 286 ps at SS on placement
  parasitics to the last trunk buffer ahead of the latest gates.
- Hold margin in `func`: +7.0 ps at FF in sign-off against the ECO stage's
  10 ps margin, which its swaps did not reach.
- Bench time: the twelve runs took 48 s in run 21's `make signoff` with the
  own checks beside them and 41 s in the second sign-off (notes: over 40 s),
  against 40 s; 36.3 s in run 20's. It depends on the machine's load.
- Repair stage run time: routing the repaired design in full costs 48
  minutes of its 60 (run 21), since routing only the changed nets stopped
  with `DRT-1231` in runs 17 and 18 (cause unknown).
- Finding: in run 19 the routed clock step named its 32 clones outside the
  shift constraints' gate pattern, so sign-off timed their registers on
  `vclk` in `shift`. The shift stages now stop on such a gate; runs 20 and
  21 have no clone of that kind. Run 19's `shift` slack figures are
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
of commit d50f820 (run 21's code, views and pending rows) ran `.ci/run` in
29 min 17 s, exit 0, with an empty home folder, beside the second
sign-off of run 21 (run 20's code: 26 min 51 s on a quiet machine at
13bad6d). Later commits change documents only. Each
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
`make`, from the ECO stage on, took 1 h 10 min. The `cts` stage sizes up or clones each clock
gate whose direct loads see more than 56 ps of slew at SS on placement
parasitics, once the trunks drive the gates, then takes the trunks' buffers
out and builds the trunks again on the gates as the step left them, and
balances the gates' mean sink arrivals to the first round's latest gate,
a fixed target. The `repair`
stage runs `flow/extract.tcl`, `flow/eco_clock.tcl` (the same gate step at
66 ps on the extracted wires), `flow/eco_shift.tcl` and
`flow/eco_repair.tcl` on the routed database, and `flow/eco.tcl` swaps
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
