# Rysyn-MVM

Rysyn-MVM is the cross-resolution motion field mapper of a multi-output
transcoder. It reads a decoded motion field, one 64-bit entry per 4x4 source
block, and writes a 256-bit search-hint record for every 8x8 block of up to six
output renditions: the four strongest references under the block's footprint,
each with its covered area and its mean vector scaled to the output grid. It
is one flat block in ASAP7 at 891 MHz with eight 256x128 bank macros and two
64x256 queue macros, configured over AHB-Lite at 400 MHz.

![Registers by unit after the clock tree, run 5](runs/run05_clock_tree.png)

The design is **not signed off**. It has been taken through synthesis,
placement, scan stitching, the clock tree with timing repair and global
routing, where setup is within 2.1 ps and hold is met in func (run 5). Detailed routing has not completed (it needs about 45 GB, the
machine has 47), so there is no routed database, GDS or full sign-off run
yet. RTL freeze has not been declared, because the placed timing still calls
for RTL changes in resolve and in the clock gating.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, ladder workload | at least 3352 contributions per 1000 cycles | 3851 | `+test=workload`, 7c6153e |
| Peak window | at least 3.8 contributions a cycle, a source beat in 90% of cycles | 3.984 a cycle, a source beat in 100% of 2007 cycles | `+test=workload`, 7c6153e |
| Bench | every run passes, at most 40 s | 12 of 12 runs pass; 35.2 s of simulation at -j 4 with a load average near 12 (workload 10.3 s, min_reset 10.1 s), 30.7 s on a quieter machine | bench, 5a8ee99 |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | coverage, 7c6153e |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 19 of 20 | CI clone, 984c428 |
| Cell instances | sign-off bar 150,000 at synthesis (about 50,000 planned) | 145,606, `LANES` 4 | run 5, 91ea6ed |
| Outline | 54% starting utilization, 1.2:1 | core 277.0 x 230.9 um, 54.0% | run 5, 91ea6ed |
| Setup at SS, func, placed | WNS no worse than -56 ps | -376.3 ps, TNS -31.0 ns | run 5, 91ea6ed |
| Setup at SS, after tree and repair | met | -3.3 ps after the tree, -2.1 ps after global routing | run 5, 7c6153e |
| Hold at SS and FF, after tree and repair | met | +9.3 ps in func after global routing; shift -273.6 ps, not repaired | run 5, 7c6153e |
| Clock insertion and skew | at most 350 ps, within 80 ps, at SS and FF | vclk 567.6 ps and 186.3 ps at SS, 417.6 and 161.9 ps at FF; hclk 202.7 and 20.6 ps | run 5, 7c6153e |
| Port register clocks | 270 to 350 ps at SS | 452 to 481 ps | run 5, 7c6153e |
| Scan chains | 16, within 5%, four a group | 16 of 1096 to 1120 flip-flops, 2.2% apart | run 4, ec0ca42 |
| SLVT share | at most 25% of cells | 0% | run 3 tree, aa5c8e4 |
| Static IR drop in shift | at most 3% per rail | 1.73% (VSS, group 1), estimated parasitics | run 3 tree, aa5c8e4 |
| Static IR drop, functional | 2.4% at the peak workload | not run (needs the routed database) | |
| Global routing | no overflow | 0, 23.0% of resources on M2 to M7 | run 5, 7c6153e |
| Detailed routing, DRC, LVS | no class beyond a stock block's | not completed (run 3 stopped, memory) | run 3, aa5c8e4 |

Figures at placement and after the tree use placement parasitics. The macros
have typical views only, so every timing figure that involves them is an
estimate.

## Open items

Closed: the specification, interface and review table; the reference model
and the self-checking testbench with 100% line and branch coverage; the
constraints of the three modes, which the early sign-off on the stitched
database passes in every mode; the size, now under the sign-off bar; scan
stitching with its chain check, chain flush simulation and scan definition;
the final stage, GDS stream and hand-off view scripts, tried on a stand-in
database only.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Placed setup timing: -376.3 ps against -56 ps. Synthesis moves resolve's
  stage 1 mantissa register past the reciprocal table, so the lookup falls into
  stage 1 ([runs/run04_timing_rtl.rst](runs/run04_timing_rtl.rst)).
- Clock tree: insertion and skew of `vclk` miss at both corners. The largest
  clock gates (up to 497 registers) set the insertion and should be split in
  the RTL.
- Shift-mode hold: 14,452 chain links fail by up to 273.6 ps in the shift
  session; the cause is not found yet.
- Detailed routing, GDS, hand-off views from a routed database and the full
  sign-off run ([runs/run03_first_full_pass.rst](runs/run03_first_full_pass.rst)).
- The own checks have not run on a final database or netlist: four-state
  reset simulation (passes on the synthesized netlist), clock script, SLVT
  share, utilization, shift IR drop and chain flush.
- RTL freeze.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/rysyn_mvm.toml --only lock,design,bench,mutants,coverage`;
the flow through global placement and scan stitching (`make flow-ci`, which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), with the floorplan and chain checks;
the self-tests of the floorplan check, the scan stage and chain check, and the
GDS stream; and `signoff run --early` on the stitched database. A clean clone
of commit 984c428 ran `.ci/run` in 29 minutes on a loaded machine, exit 0
(SIGNOFF PARTIAL in each sign-off step).

`make signoff` builds every stage to the GDS (`cts`, `groute`, `route`,
`final`, `gds`), runs `signoff run signoff/rysyn_mvm.toml` and then the own
checks on the final files; `make handoff` writes the GDS, LEF, Liberty at SS
and FF, netlist, SPEF and the three SDCs. Other own checks: `check-reset`,
`check-clock-tree`, `check-utilization`, `check-slvt`, `check-shift-ir` and
`scan-flush`, each with a `-selftest` target that feeds it a bad input.

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator and Icarus Verilog, KLayout's Python module, and the ASAP7 platform
under `$FLOW_HOME` (default `/opt/orfs/flow`). Stages write to `build/`, one
checkpoint each (`1_synth.v`, `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb`,
`5_scan.odb`, `6_cts.odb`, `7_groute.odb`, `8_route.odb`, `9_final.odb`), and
a stage runs again only when the content of its inputs changes. `THREADS` sets
the thread count (4 by default, 8 in CI).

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
