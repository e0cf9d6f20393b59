# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Signal routing of run 32 on M2 to M7 by layer, power grid left out, macros grey](runs/run32_signal_routing.png)

Status: **not signed off.** The design is signed off when one `make
signoff`, rebuilt from a clean checkout, gives SIGNOFF PASS and every own
check passes. Run 32's `make signoff THREADS=10 SIGNOFF_ARGS=--record` on
df0caff gave SIGNOFF PASS, 29 passed, on run 32's views, which are the ones
in `views/`, and every own check passed but one: the hand-off check of the
`func` models' `vclk` insertion window, which the models miss at its low
end by 6.7 ps at SS and 6.3 ps at FF (Open items). Run 32 is no make from
an empty build: it continued run 29's build, the clean make of f7b72b4,
whose stages up to the repair stage make kept since their inputs had not
changed. The commits after df0caff change only comments in flow scripts
(8473dfd in the tree stage's, 55275cb in the slew swap stage's) and
documents; make's stamps count the scripts' text, so a `make signoff` of
main builds again from the tree stage. Run 31, a clean make of those
scripts, wrote tree-stage databases identical byte for byte to run 29's,
a global route with run 29's figures and a detailed route with run 29's
wire length and via count (996,126 um, 1,489,246 vias, 0 violations); it
was in its repair stage when this commit was made.

Release 1.0 (tag `v1.0`, commit c972916, SIGNOFF PASS in run 25) is the
last release. Main carries these changes after it:

- RTL (df74304, the first change since the freeze at c8a66d9): a stripe
  ends once its last source beat has been taken and its last record has
  left, in either order, and the `hclk` side's synchronizer of the `vclk`
  handshake keeps its state through `hrst_n`, so `BUSY` reads high from the
  first transfer after that reset while a stripe runs. The testbench's
  `edges` and `hreset` runs (22f9693) failed on c8a66d9 and pass on df74304.
- Sign-off's functional IR drop is fed at the bumps (0c86e4d): 2244 feed
  points on the M9 straps under the 20 um bump pads, from
  `make bump-sources`.
- `scan_en` is timed in `shift` to every SE pin as well as to the gate
  enables and the phase ring, against the 1 ns bound with setup (8701283,
  2b7fa58). The shift stage and a step of the repair stage repair those
  paths, and an own check (`check-mux-select`) holds the clock mux select
  pins, which are no timing endpoint, to the same bound.
- The interface document and the specification state the stripe's end, the
  clock ranges, the registered interrupt and the other points of e0ad7b4.
- Tree stage (f7b72b4): each `vclk` trunk buffer moves to the centre of its
  loads, and the port buffer and the trunk's root take the SLVT cell of
  their size, before the balancing. Run 26's tree had raised every clock
  gate to a latest gate whose trunk buffer lay 55 um from its leaf buffers;
  the record of run 28 gives the cause and the tests.
- ECO stage: it resizes the driver of a net whose pin its threshold swaps
  leave over the slew target (0ea44a3); it takes the `vclk` trunk's next two
  levels (6 buffers) to SLVT before its swaps (219f4c1); it puts delay
  buffers ahead of every `func` endpoint under its 10 ps hold margin at FF
  (219f4c1) and every `shift` endpoint under it at FF (9a0af08), and routes
  their nets with the resized cells' nets; and a stage after it swaps the
  driver of each pin that that routing left over the slew target one
  threshold step faster, keeping every wire (1f42159).
- The tree stage's comments and settings state the action and its reason;
  the balancing's settings say what its step does (8473dfd, comments only;
  55275cb likewise for the slew swap stage).

Run 29, the clean `make signoff THREADS=10 SIGNOFF_ARGS=--record` of
f7b72b4 from an empty build, ran every stage to its final database; on that
database 21 port registers lay up to 2.3 ps past the top of their window at
FF, and `func` hold read -5.3 ps at one fakeram input at FF. Run 30 took
run 29's build with the ECO stage of 219f4c1 (make kept every stage up to
the repair stage, whose inputs were unchanged by content); its final
database left 6 pins over 320 ps and `shift` hold at -2.4 ps at one scan
input. Run 32 is `make signoff THREADS=10 SIGNOFF_ARGS=--record` in a copy
of run 29's build: make of 9a0af08 built the ECO stage, and make of
1f42159 and, with run 32's views committed, of df0caff built the slew swap
stage, the final stage, the GDS, the views and the sign-off, each keeping
the stages before whose inputs had not changed. The record is
[runs/run29_32_clean_eco.rst](runs/run29_32_clean_eco.rst); runs 26 to 28
are in [runs/run26_release.rst](runs/run26_release.rst),
[runs/run27_eco_slew.rst](runs/run27_eco_slew.rst) and
[runs/run28_trunk_eco.rst](runs/run28_trunk_eco.rst).
`flow/eco_trunk_slvt.tcl`, the ECO by hand that gave run 27's layout (run
28) its SLVT trunk, is no longer needed and stays in the tree outside the
build and CI; it runs at commit 46b6c9e.

Pictures of run 32's final database: the routing above,
[units](runs/run32_units.png) (registers by unit) and
[clock tree](runs/run32_clock_tree.png) (routed clock nets, trunks red,
gated trees blue, clock gates black), drawn by `scripts/def_picture.py` and
`scripts/unit_map.py` from its DEF.

## Targets and results

Runs 26 to 32 are described above. Run 25, release 1.0's clean run, and run 24, the seeded run that built
release 1.0's views (commit 162e88f, RTL c8a66d9), are both recorded in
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
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | runs 26 to 32 sign-off |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | bench, CI clone of d4cd511 (the workload run is unchanged since) |
| Bench | every run passes, at most twelve runs under 40 s | 12 runs, 16 of 16 items; 40.1 s of simulation in run 32's sign-off at `-j 10` with the own checks and a global routing stage run beside it (a note: over 40 s), 44 s in run 28's, 41 s in run 27's and 47 s in run 26's (notes); 35.2 s in run 25's | run 32 sign-off, df0caff |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion; coverage 4 of 4 items | runs 26 to 32 sign-off |
| Mutants | every mutant caught, or a better test | 100% of mutants and of control mutants; mutants 2 of 2 items; the last survivor is caught by `scan_en` pulses inside single cycles, outside the interface's shift protocol (see below) | runs 26 to 32 sign-off |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned, corrected to about 136,000 in the specification) | 135,223 synthesized cells counted by sign-off, 18,051 registers, `LANES` 4; 153,497 cells in the final database | run 32 sign-off (RTL df74304) |
| Outline | die at most 65,000 um2; 54% starting utilization, 1.2:1 | core 273.456 x 227.880 um, die 277.776 x 232.200 um (64,500 um2); 54.0% at the start, 58.2% of the core with macros in the final database | run 32 |
| Setup at SS, func, placed | WNS no worse than -56 ps (trial netlist bound) | -206.4 ps, hold -6.5 ps, met after the tree (runs 16 to 22: -159.4 ps on the synchronized reset's fanout buffers) | runs 26 and 29 |
| Setup and hold at SS, func, after tree and repair | met | setup -234.1 ps and hold -63.7 ps on the built tree, +0.8 ps and +9.7 ps repaired, 157,495 instances; balancing target 370.1 ps, 1129 delay buffers (run 26: 410.0 ps, 1747) | run 29, f7b72b4 (run 31: the same databases) |
| `scan_en` in shift at the tree stage | 1 ns with setup to every SE pin and clock gate | -1104.6 ps before the shift stage's setup repair, +48.8 ps after its first call and +100.3 ps after its second (placement parasitics, SS) | run 29 |
| Setup and hold at SS, func, global routing and repair | met, no overflow | setup -50.2 ps and hold -6.4 ps routed; +9.8 and +9.3 ps repaired, no overflow, 160,084 instances | run 29 (run 31: the same figures) |
| Detailed routing | no violation | routing stage: 0 violations, 996,126 um, 1,489,246 vias, 3700 s at 10 threads, 48.9 GB peak with swap | run 29 |
| Repair stage on the routed database | clock pins within 66 ps at SS, `scan_en` in shift, shift and func hold with 10 ps margin | 1 clock gate sized up and cloned (73.3 to 68.1 ps); `scan_en` +16.8 ps on the extracted wires, +32.5 ps repaired; shift hold at FF -2.0 ps before, +10.0 ps after (339 buffers); func setup -14.1 ps, hold -7.2 ps, 20 slew violations before, 497 instances changed or added; then a full detailed route of 155,050 nets, 0 violations, 2979 s | run 29 |
| Setup, hold and slew after the ECO stage | met, 10 ps margin, no slew violation | 6 `vclk` trunk buffers to SLVT; swaps: setup -12.0 to +11.3 ps at SS, hold -5.0 ps at FF at one endpoint before the buffers; 3 drivers resized for slew; 141 delay buffers at 140 hold endpoints (139 in `func`, 1 in `shift`); 290 nets routed again, 0 violations, 3141 s; slew swap stage: 6 pins over 320 ps after that routing (worst 357.9 ps), none after 2 drivers went to SLVT (worst 313.1 ps); final stage at SS: setup +11.7 ps, hold +36.6 ps | run 32 |
| Worst slack in sign-off, setup / hold | at least 0 in every mode and corner | `func` and `capture`: SS +11.7 / +36.6 ps, TT +169.8 / +20.4 ps, FF +255.3 / +4.9 ps; `shift`: SS +51.4 / +23.2 ps, TT +289.3 / +19.2 ps, FF +426.0 / +4.9 ps; 136,132 timed endpoints; the FF hold figure is a fakeram data input, `wd_in[109]` of `u_queue.macro[1]` (run 28: SS +15.5 ps setup, FF +5.9 ps hold) | run 32 sign-off, df0caff |
| Slew and capacitance | 320 ps, and 60 ps on clock pins at TT | no pin over; worst 313.1 ps at SS on `wire20686/A`, 18.28 fF at FF; clock pins: worst 47.9 ps at TT | run 32 sign-off, df0caff |
| RTL against the netlist | matched by proof, or by random cycles where the proof is incomplete | sign-off's `rtl` passes 7 of 7 items on the final netlist, with `equiv`, `structure` and `crossings` | run 32 sign-off, df0caff |
| DRC, LVS, routing | no class beyond a stock block's | drc 3 of 3 items (86,913 markers in 16 rules that stock blocks break, not judged, on 135 of 672 windows); lvs 7 of 7 (metal traced to the cells' pins; the kit has no device deck); routing 6 of 6 | run 32 sign-off, df0caff |
| Static IR drop, functional | 2.4% at the peak workload, fed from the bumps | VDD 1.11% (7.01 mV, at a `vclk` leaf buffer), VSS 0.76% (4.79 mV, at a `vclk` trunk buffer), fed at 1166 VDD and 1078 VSS points on the M9 straps under the bump pads; 1.39% and 0.95% at 1.25 times that power (run 28: 1.04% and 1.10%) | run 32 sign-off, df0caff |
| Power | (no limit) | 69.95 mW at the peak workload (run 28: 71.99 mW), clock 8.28 mW, leakage 1.97 mW, the macros' part (44.8 mW) from their typical views (an estimate) | run 32 sign-off, df0caff |
| Clock insertion and skew, own check on the final database | at most 350 ps, within 80 ps, at SS and FF; port registers in the neighbours' window | pass: `vclk` at SS 336.3 ps at `u_resolve.slot_half[1].area5[2]` (mean 307.2 ps), skew 54.9 ps; the 707 port registers at 301.7 to 332.2 ps at SS (window 270 to 350 ps) and 203.4 to 232.5 ps at FF (window 183.6 to 238.0 ps); at FF 232.5 and 43.7 ps; `hclk` 251.0 and 17.1 ps at SS, 160.1 and 11.8 ps at FF (run 29 before the ECO stage's trunk levels: 346.9 ps, 21 port registers up to 2.3 ps over at FF; release 1.0: 357.1 ps) | run 32 |
| Shift: `scan_en` to every SE pin, gate enable and test enable and the phase ring | 1 ns with setup, the sign-off's limit on a path delay, inside the specification's 2.5 ns window | sign-off `slack` in `shift` on the final routes: setup +51.4 ps at SS, with 18,041 SE pins among the endpoints of the bound | run 32 sign-off, df0caff |
| Shift: `scan_en` to the clock mux select pins, own check | 1 ns, as the other `scan_en` paths | 605.7 ps at SS and 377.5 ps at FF on the final routes | run 32 |
| Scan chains | 16, within 5%, four a group | 16 of 1124 to 1132 flip-flops (0.7% apart), the 559 `hclk` flip-flops last in their chains | run 32 (scan definition) |
| SLVT share | at most 25% of cells | 0 of 135,223 synthesized and 18 of 153,497 final cells (113,642 RVT, 39,837 LVT, 18 SLVT: 8 `vclk` trunk buffers, 10 from the ECO stage's slew steps) | run 32 |
| Utilization | 54% at the start | 54.0% on the placed database; 49.0% of the free core and 58.2% of the core with macros in the final database | run 32 |
| Static IR drop in shift, own check | at most 3% per rail | pass: 2.570% at worst (group 1, VDD; on run 28's database the worst node lay at the east end of rows 182 and 183); release 1.0: 1.417% | run 32 (run 28: 2.608%) |
| Scan flush on the final netlist | every chain shifts, no macro clock edge with `scan_en` high | pass: 16 chains, 3412 shifts | runs 26 to 32 |
| Four-state reset on the final netlist | no control output unknown after reset | pass: 561 `vclk` and 253 `hclk` samples, none unknown | runs 26 to 32 |
| Hand-off views | read back by another tool | GDS, abstract, netlist, SDC read-back and scan definition pass; the timing models agree with flat timing within 0.00 ps on every budgeted port; the `func` models' `vclk` insertion (263.3 to 335.0 ps at SS, 180.2 to 233.0 ps at FF) lies 6.7 and 6.3 ps under the low ends of the windows (270 to 350 ps, 186.5 to 241.8 ps); run 28: 2.2 and 2.4 ps under; release 1.0: 6.0 ps over at SS | run 32 |
| CI | under 180 minutes, aim 20 | 27 min 4 s, exit 0, on a clean clone of a96962a with an empty home folder, with run 31's make paused meanwhile (the clone lay outside the project's parent folder, so `lock` was not applicable there; `signoff run --only lock` in the checkout passed); f6a40b4 took 31 min 9 s; release 1.0 (c972916) took 21 min 59 s | commit a96962a (later commits change this file and a comment of a flow script that CI does not run) |

## Sign-off

`signoff run signoff/rysyn_mvm.toml --record` (signoff 1.6d, `-j 10`) ran
in run 32's `make signoff`, on its final database, GDS, netlists and views,
with the checkout at df0caff, from 22:41 to 23:15 UTC on 2026-12-27:

    SIGNOFF PASS rysyn_mvm: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

| Check | Result |
|---|---|
| lock, rebuilt, size, placement, structure, design, grid, bench, equiv, coverage, crossings, lvs, macros, mutants, electrical, parasitics, corners, slack, power, gatesim, rtl, drc, ir, exceptions, clocks, sdc, constrained, routing, goals | pass (29 checks); `rebuilt` 10 of 10 against run 32's views, `slack` 63 of 63, `electrical` 19 of 19, `clocks` 33 of 33, `ir` 2 of 2 fed at the bump points |
| frozen, antenna, levels, faults, record | not applicable (the kit has no antenna rules; no hardened block; no fault listed; `--record` wrote `runs/signoff.csv`) |

The own checks ran beside sign-off on the same files. Reset, clock tree,
utilization, SLVT, shift IR, mux select and scan flush pass. The hand-off
checks fail on the `func` models' insertion window alone (6.7 ps under its
low end at SS, 6.3 ps at FF), so the make ended with an error after the
verdict; the item is in `signoff/pending` with its figure. Run 32 continued
run 29's build and is no make from an empty build, and one own check
fails, so this verdict does not sign off main (Status above).

Run 28's sign-off, on a3506b7 (run 27's build with the trunk ECO by hand),
gave SIGNOFF PASS, 29 passed, with the hand-off models' window missed by
2.2 ps at SS and 2.4 ps at FF.
Run 27's sign-off, on 731f2ba, gave SIGNOFF PASS, 29 passed, with the own
clock tree check failing on the latest `vclk` register (379.4 ps at SS)
and the port registers' window. Run 26's sign-off (6b60ff0) ended SIGNOFF
OPEN, 28 passed, with `electrical` open on its 3 slew pins.

Release 1.0 was signed off in run 25's `make signoff` (a clean clone of
162e88f moved to 180e576 before sign-off), SIGNOFF PASS, 29 passed, on
2026-12-26. Earlier verdicts are in the run records.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage and every
mutant caught; the size (135,223 cells, under the sign-off bar, the planned
size corrected in the specification); the fixed outline under the locked die
area; the constraints of the three modes (sdc 33 of 33 items); scan
stitching into sixteen chains 0.7% apart, with the chain check, the flush
simulation and the scan definition; RTL freeze at c8a66d9, with one change
since (df74304, for the failing `edges` and `hreset` runs); RTL against the
final netlist; detailed routing of the repaired design; DRC, LVS and
routing; setup and hold in every mode and corner (`slack` 63 of 63, run 32); clock slew and port skew (`clocks` 33 of 33, run 32); slew, capacitance and port buffers (`electrical` 19 of 19, run 32); SIGNOFF PASS of `make signoff` on the committed views (run 32); static IR drop at the bumps in `func` and in shift (own check),
run 32; the `vclk` insertion and the port registers' window at SS and FF (own check, run 32), with the changes to the tree and ECO stages in the flow that make runs, no ECO by hand; `scan_en` timed to every SE pin and the
mux select in `shift` on the final routes; utilization on the placed and
the final database.

Open, each with its figure in `signoff/pending` where it has a row:

- No make from an empty build of one commit has run to its end since
  release 1.0. Run 29 built f7b72b4 from an empty build to its final
  database; runs 30 and 32 continued that build with the ECO stage's
  changes, make keeping every stage whose inputs had not changed, and run 32
  gave SIGNOFF PASS. Main's commits after the views (8473dfd, 55275cb)
  change only comments in flow scripts, whose text make's stamps count, so
  `make signoff` of main builds again from the tree stage.
  Run 31 is that build from a clean clone at 10 threads: its synthesized
  netlist and its placed, scan and tree databases are identical byte for
  byte to run 29's, its global routing stage gave run 29's figures (setup
  +9.8 ps, hold +9.3 ps, 160,084 instances), its routing stage run 29's
  wire length and via count (996,126 um, 1,489,246 vias, 0 violations;
  5525 s with 27 minutes paused during CI), and it was in its repair stage
  when this commit was made. Whether it gives back run 32's views
  (sign-off's `rebuilt`) is not known until it ends.
- The `func` models' `vclk` insertion window (own hand-off check): run 32's
  models put the earliest clocked pin's early arrival at 263.3 ps at SS and
  180.2 ps at FF, 6.7 and 6.3 ps under the windows' low ends (270 and 186.5
  ps), while their latest ends (335.0 and 233.0 ps) lie inside; the miss is
  0.7 ps larger than release 1.0's 6.0 ps (over the high end at SS) and
  4.5 ps larger than run 28's. The model's
  range (71.7 ps at SS) fills most of the 80 ps window, and the two checks
  pull apart: the own clock tree check's port registers at FF need the
  tree early (run 29's tree, 11 ps later, put 21 of them over the FF
  window's top), and the models' low end needs it late. On run 29's final
  database the trunk levels in SLVT moved the earliest register (midway
  latency) from 292.0 ps (two levels) to 286.6 (three) and 281.4 (four);
  the ECO stage takes four, which leaves the port registers 5.5 ps under
  the FF window's top, and three would leave 1.5 ps. Read afterwards on
  run 32's final database with the `func` SDC (scratch script, SS): the
  earliest early arrival of any `vclk` register clock pin is 273.0 ps
  (`u_cluster.slot[5].carry[101]` and its neighbours in slot 5) and the
  latest late one 346.5 ps, so the models' ends (263.3 and 335.0 ps) lie
  9.7 and 11.5 ps under them. The models are written from the SDC without
  its driving cells, the clock ports' included, which may account for that
  offset; this was not checked. Delay on the earliest branches alone would
  raise the low end without moving the port registers.
- Hold margin: +4.9 ps in `func`, `capture` and `shift` at FF in run 32's
  sign-off, at a fakeram data input (`u_queue.macro[1]`, `wd_in[109]`),
  against the ECO stage's 10 ps margin (run 28: +5.9 ps). The ECO stage's
  hold step read that pin at or above 10 ps before its routing step, and
  the routing step, whose detailed router runs over the whole die, moved it;
  the stage does not time again after that routing.
- The ECO stage's routing step also moved the wires of two nets that it had
  not opened (`record_data[19]` and `record_data[27]`), whose pins went from
  under 304 ps to up to 357.9 ps of slew; the slew swap stage brings them
  to 313.1 ps at worst with two SLVT drivers and no wire change. The step
  still runs the router over the whole die (3141 s and 48.9 GB in run 32,
  for 290 nets).
- Shift IR drop: 2.570% on VDD in group 1 against 3% (run 32; 2.608% in run
  28, 2.607% in runs 26 and 27), up from 1.417% in release 1.0. On run 28's
  database the worst node lay at the east end of rows 182 and 183 (x 239.6
  um, y 51.6 um), where the drop rose from about 1 mV at x 220 um to 16.4
  mV at the rows' end; run 32's node was not read. The cause in the grid or
  in the placement there has not been read.
- Bench time: 40.1 s in run 32's sign-off at `-j 10` with the own checks
  and a global routing stage beside it, 44 s in run 28's, 41 s in run 27's
  and 47 s in run 26's (each a note: over 40 s), 35.2 s in run 25's. It
  depends on the machine's load, so the row stays in `signoff/pending`.
- The balancing's step: a BUFx2 delay buffer ahead of a large clock gate
  delays up to about 37 ps at SS against the 22 ps step, so such a gate can
  end over the target in the round that adds its buffers; the settings now
  say so. In run 32 no register lies past the 350 ps limit or the port
  registers' window, so the step is left as it is.
- The ECO stage's routing step runs the detailed router on the whole
  database. Its first pass visits every region of the die, so the step took
  62 minutes and 49 GB in run 27 for 8 nets, and the router also moved the
  wires of 16 nets that the step had not opened (12 of them clock nets); in
  run 32 two such nets gained slew (above). `DRT-1231` (a pin without access point), which
  stopped the routing of some 1500 changed nets in runs 17 and 18, did not
  occur; the step stops the stage if it does, or on any violation.
- The tree stage's shift hold steps read the shift constraints before their
  placement parasitics, so their scan port budgets count from another
  reference register than sign-off's; the routed shift step repairs after
  them in the right order, and they are left as they are.
- Repair stage run time: routing the repaired design in full costs 77
  minutes of its 98 (run 26).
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
  beside a sign-off run at `-j 10` or `-j 12` (run 30's sign-off was stopped
  when memory and swap had filled beside run 32's routing step).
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
stitched database. A clean clone of commit a96962a ran `.ci/run` in 27 min
4 s, exit 0, with an empty home folder, while run 31's make was paused;
release 1.0 (c972916) took 21 min 59 s. Later commits change only this
file and a comment of the slew swap stage, which CI does not run. Each
sign-off step there ends SIGNOFF PARTIAL, which judges only the checks
named.

`make signoff` builds every stage to the GDS (`scan`, `cts` with its shift
hold stage, `groute`, `route`, `repair`, `eco` with its slew swap stage, `final`, `gds`), runs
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
stage, and about 50 minutes of views, own checks and sign-off. Run 26 took
5 h 42 min at 12 threads from a clean clone to its views: 1 h 43 min to the
end of global routing, 89 minutes of routing stage (48.9 GB, partly from
swap), 98 minutes of repair stage (its full route 77), and about 45 minutes
for the ECO and final stages, the GDS and the views; its sign-off took
about 55 minutes. Run 27's ECO stage took 78 minutes, 62 of them in its
routing step. Run 29 took 5 h 23 min at 10 threads from an empty build to
its final database, about 31 minutes of it paused during CI: 22 minutes of
synthesis to placement and scan, 24 of tree stage, 12 of shift stages, 72
of global routing, 62 of routing stage, 65 of repair stage (its full route
50) and about 50 of ECO and final stages. Run 32's ECO stage took 63
minutes (its routing step 52), the slew swap stage 6, the final stage 10,
the views about 20 and its sign-off 34 minutes at `-j 10`. Routed
shift hold is read with the routed parasitics before the shift
constraints, so that the scan ports' reference register is the one that
sign-off chooses. The `cts` stage sizes up or clones each clock
gate whose direct loads see more than 56 ps of slew at SS on placement
parasitics, once the trunks drive the gates, then takes the trunks' buffers
out and builds the trunks again on the gates as the step left them, moves
each `vclk` trunk buffer to the centre of its loads, gives the port buffer
and the trunk's root the SLVT cell of their size, and balances the gates'
mean sink arrivals to the first round's latest gate, a fixed target. The
`repair`
stage runs `flow/extract.tcl`, `flow/eco_clock.tcl` (the same gate step at
66 ps on the extracted wires), `flow/eco_scan_enable.tcl` (the shift
stage's `scan_en` setup repair at SS on the extracted wires, 30 ps margin),
`flow/eco_shift.tcl` and
`flow/eco_repair.tcl` on the routed database, then `flow/eco_reroute.tcl`
routes every signal net again. The `eco` stage's `flow/eco.tcl` first
gives the `vclk` trunk's top four levels the SLVT cell of their size (the
tree stage gave the top two), keeping every wire, then swaps thresholds
for setup, hold and slew, keeping every wire (RVT to LVT, and LVT to SLVT
for slew or where the RVT rounds end short of the setup margin, at most 1%
of the cells in SLVT). Where a pin stays over the 304 ps slew target at SS,
`flow/eco_slew.tcl` gives its driver the next drive strength of the same
cell and flavour, if setup and hold stay within the ECO margins, and lists
every `func` endpoint under the 10 ps hold margin at FF with the BUFx2 RVT
delay buffers that it lacks (12 ps each at FF, at most three, where setup
at SS keeps its margin); `flow/eco_shift_hold.tcl` adds the `shift`
endpoints under the margin at FF, in a session of its own; and
`flow/eco_slew_route.tcl` puts the buffers beside their pins, legalizes the
new and resized cells with every other cell held and routes their nets
again with the other wires in place (52 minutes and 49 GB in run 32, for
290 nets). The slew swap stage (`flow/eco_slew_swap.tcl`) then makes the
driver of each pin that this routing left over the slew target one
threshold step faster on the extracted wires, keeping every wire. Both shift stages stop if a clock gate named for a
shift group lacks that group's generated clock under
`constraints/shift.sdc`, which selects the gates by name. `make handoff` writes the GDS, the LEF abstract, Liberty
models of `func` and `shift` at SS and FF (one corner a session), the netlist
with supplies, SPEF and the three SDCs and the scan definition, and reads
each back with another tool; `make signoff` builds them before sign-off,
whose rebuilt check compares them with `views/`. The own checks are
`check-reset`, `check-clock-tree`, `check-utilization`, `check-slvt`,
`check-shift-ir`, `check-mux-select`, `scan-flush` and `handoff-checks`, each
with a `-selftest` target that feeds it a bad input and must see it fail.
`flow/eco_trunk_slvt.tcl` is an ECO outside the build and CI, which the
flow no longer needs: run by hand on a routed database (`ECO_IN`,
`ECO_OUT`), it gives every buffer of the `vclk` trunk the SLVT cell of its
size and keeps every wire; run 28 used it at commit 46b6c9e on run 27's
`8_eco.odb`.
`make bump-sources` writes `signoff/rysyn_mvm.bumps.toml`, the feed points
of sign-off's `ir`, from the power grid stage; the file is committed, since
sign-off's configuration includes it.

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator and Icarus Verilog, KLayout's Python module, and the ASAP7 platform
under `$FLOW_HOME` (default `/opt/orfs/flow`). Stages write to `build/`, one
checkpoint each (`1_synth.v`, `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb`,
`5_scan.odb`, `6_cts.odb`, `7_groute.odb`, `8_route.odb`, `8_repair.odb`,
`8_eco_swap.odb`, `8_eco.odb`, `8_slew.odb`, `9_final.odb`), and a stage runs again only when the content of its inputs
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
