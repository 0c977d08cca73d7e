# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout of release 1.4, run e2b, with the ECO's spares and wires marked](runs/layout_eco2.png)

Release 1.4 adds `gap_fill`, bit 8 of `IDLE_CODE`, which makes `egr_data`
carry the frame copy of the idle code in the cycles between slots
(`doc/interface.rst`, Gaps between slots). It is the block's first metal-only
ECO: eight of release 1.3's spare cells are connected on release 1.3's routed
database, 22 nets are routed on Metal1 to Metal4, and no cell is added,
removed, moved or resized, so only the masks of Metal1 to Metal4 and Via1 to
Via3 change (`runs/e2_gap_fill_eco.rst`). `make signoff` builds and signs off
two levels: release 1.3 (`signoff/tsi.toml`) and, on its final database, the
ECO level (`signoff/tsi_eco2.toml`).

Release 1.4 is the signed-off release of the block. Its release run e2b, one
`make signoff` of a clean checkout of commit 06b46da with `build/` empty,
printed `SIGNOFF PASS tsi: 30 passed` for release 1.3's level and `SIGNOFF
PASS tsi_eco2: 31 passed` for the ECO level, with every project script
passing on both, and `signoff run --release` on its databases printed the
same two verdicts (`runs/release_1.4.rst`). Release 1.3 stays signed off and
rebuildable from its own commit.

| Release | Built by | Verdict |
|---|---|---|
| 1.1 | run r12g, the flow of commit ca55eb3 | `SIGNOFF PASS` recorded and with `--release` (31 passed) |
| 1.2 | run e1e, commit 290e418, views committed at 383d7a7, README at d510323 | release 1.1's level `SIGNOFF PASS` (30 passed); the ECO level `SIGNOFF PASS` recorded (30 passed) and with `--release` (31 passed), on e1e's database with its views committed |
| 1.3 | run p1l, a `make signoff` of a clean checkout of 0e3ec87 (candidate p1k's flow of 5abe469, with its views and record committed at de00c4b) | `SIGNOFF PASS tsi: 30 passed` in one go, rebuilt and record included, every project script passing; `SIGNOFF PASS tsi: 30 passed` with `--release` |
| 1.4 | run e2b, a `make signoff` of a clean checkout of 06b46da (candidate e2a's flow of 2fe4ef2, with its views and record committed by 06b46da) | `SIGNOFF PASS tsi: 30 passed` and `SIGNOFF PASS tsi_eco2: 31 passed` in one go, rebuilt and record included, every project script passing on both levels; the same two verdicts with `--release` |

Release 1.2 was release 1.1 with ECO 1, which makes the idle octet
programmable (register `IDLE_CODE` at 16'h2006, `doc/interface.rst`), made on
release 1.1's routed database and signed off as a second level beside it
(`runs/e1_idle_code_eco.rst`, `runs/release_1.2.rst`). That level is no
longer in the tree. `rtl/` and `tb/` now hold release 1.1's sources with ECO
1's changes, which release 1.3 builds and signs off with `signoff/tsi.toml`.

### Rebuilding release 1.2

Release 1.2's documents, views and flow are those of commit d510323, which
holds the flow of 290e418 with e1e's views. To rebuild it from a clean
checkout, with `build/` empty and the flow's default of 8 cores:

```
git clone REPOSITORY_URL lebrija-tsi
cd lebrija-tsi
git checkout d510323
make signoff NUM_CORES=8
```

A `make signoff` of d510323 in this way took 93 minutes and printed
`SIGNOFF PASS tsi: 31 passed` and `SIGNOFF PASS tsi_eco1: 32 passed`, rebuilt
and record included, with every project script passing on each level and
the figures of the table below. Its logs are not kept in `runs/`. Run e1e,
the recorded release run, was a `make signoff` of 290e418 whose `build/`
began with release 1.1's stages (`runs/release_1.2.rst`).

### Rebuilding release 1.3

Release 1.3's flow and views are those of commit 0e3ec87, and later commits
change only documents and records. From a clean checkout, with `build/` empty:

```
git clone REPOSITORY_URL lebrija-tsi
cd lebrija-tsi
git checkout 0e3ec87
make signoff NUM_CORES=8
```

Run p1l, made in this way, took 116 minutes and printed `SIGNOFF PASS tsi:
30 passed; not applicable: lock, frozen, levels, faults` and
`signoff-scripts: 7 passed, 0 failed`. Its final database has the same
sha256 as candidate p1k's, so a rebuild at 8 threads is expected to repeat it
exactly. A rebuild at another thread count was not tried. It can give
another layout, whose views would then fail the rebuilt check.

### Rebuilding release 1.4

Release 1.4's flow and views are those of commit 06b46da, and later commits
change only documents and records. From a clean checkout, with `build/` empty:

```
git clone REPOSITORY_URL lebrija-tsi
cd lebrija-tsi
git checkout 06b46da
make signoff NUM_CORES=8
```

This rebuilds release 1.3's database first, as its own commit does, then the
ECO level on it, and signs off both.
Run e2b, made in this way, took 189 minutes and printed `SIGNOFF PASS tsi:
30 passed; not applicable: lock, frozen, levels, faults` and `SIGNOFF PASS
tsi_eco2: 31 passed; not applicable: lock, levels, faults`, with
`signoff-scripts: 7 passed, 0 failed` on both levels and `eco2-signoff-scripts:
2 passed, 0 failed`. Its release 1.3 database has p1l's sha256 and its ECO
database e2a's, so a rebuild at 8 threads is expected to repeat both exactly.

### Release 1.3

Release 1.2's sign-off gave the clock network 8.22 mW of the block's
14.93 mW, with 1,411 of its 1,693 clock cells sg13g2_buf_16. Release 1.3
keeps release 1.1's floorplan, pins, power grid, constraints, trunk, tap,
spines and gates, and sizes every other clock buffer by its load at the slow
corner (`flow/cts.tcl`, `doc/plan.rst`): buf_2 leaves and buf_4 inner levels
on the trees that switch in every cycle, buf_4 leaves and buf_8 inner levels
behind the gates, which set the insertion delay, and a larger cell where a
gated group would come late (`runs/p1_clock_power.rst`). 77 spare clusters
of nine cells each are placed after global placement, one in every 200 um
grid cell of standard-cell area (`doc/spares.tsv`).

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
databases, from `signoff run` and the project's own checks. Release 1.2's
column is run e1e (commit 290e418) on the ECO level's database, release
1.3's the release run p1l (commit 0e3ec87), whose database is the candidate
p1k's bit for bit, and release 1.4's the release run e2b (commit 06b46da) on
the ECO level's database, which is candidate e2a's bit for bit. The clock script reads
the extracted parasitics with sign-off's slow-corner capacitance (x1.12).
Power is sign-off's on its workload, at the typical corner.

| Target (specification) | Limit | Release 1.2 (e1e) | Release 1.3 (p1l) | Release 1.4 (e2b) |
|---|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.447 ns | +0.069 ns | +0.066 ns |
| Hold, every corner and mode | 0 ns | +0.057 ns (fast corner) | +0.055 ns (fast corner) | +0.055 ns (fast corner) |
| clk_core insertion delay | 2.7 ns | 2.596 ns | 2.632 ns | 2.632 ns |
| clk_core skew | 0.6 ns | 0.445 ns (2.152 to 2.596 ns) | 0.576 ns (2.056 to 2.632 ns) | 0.576 ns (2.056 to 2.632 ns) |
| Regional gate clock pin spread | 150 ps | 103 ps | 124 ps (91 ps at global route, against 134 ps) | 124 ps |
| clk_core flops behind the six gates | at least 85% | 90.9% (6,607 of 7,272) | 90.9% (6,607 of 7,272) | 90.8% (6,607 of 7,273) |
| Register clock pin slew | 150 ps at the typical corner | 61 ps | 99 ps | 99 ps |
| Bank regions clock only with queue work, the decoder region only while unscattered slots remain | always | 0 decoder edges outside a scatter in six runs | 0 decoder edges outside a scatter in six runs (`make gating`) | 0 decoder edges outside a scatter in six runs (`make eco2-gating`) |
| Static IR drop per rail | 3% | 0.087% (1.05 mV) | 0.050% (0.60 mV) | 0.050% (0.60 mV) |
| Clock network power (`clock_power_mw`), release 1.3 goal | 4.0 mW | 8.22 mW | 3.61 mW | 3.61 mW |
| Power on the workload (`power_mw`), release 1.3 goal | 11.0 mW | 14.93 mW | 10.24 mW | 10.25 mW |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | the same RTL and testbench | 5,884 cycles (the patched testbench) |
| Latency beyond two frames | 8 cycles | 6 cycles | 6 cycles | 6 cycles |
| Cells | about 30,000 | 29,562 logic cells at synthesis, 32,652 with buffers and ties | the same netlist, and 77 spare clusters of 12 cells each with their ties | the same cells, 8 spares connected in metal |
| Starting utilization | 52% | 51.88% of the fixed core | 51.88%, and 0.35 points of spares after global placement | unchanged (no cell added) |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | the same outline, pins and LEF | the same outline, pins and LEF pins |
| DRC, LVS | no marker | clean | clean | clean |

## Using it

You need the machine's installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, testbench with mutants, gate monitor, the idle code's bad RTL inputs, flow through global placement with its floorplan and scan check, early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan chains into `build/flow/` |
| `make final` | Clock tree, clock balance on global routes, routing with all repair ahead of detailed routing, the timing ECO on the extracted routes, fill and the GDS |
| `make signoff` | Both levels: every stage of release 1.3 to GDS, its hand-off views, `signoff run` and the project's own checks, then the ECO level's edit, route, views, `signoff run` and checks, with a closing line for each level (`SIGNOFF_ARGS=--record` records the runs) |
| `make eco2-function` | Sign-off's lock, design, bench, coverage and mutant checks on the patched RTL and testbench (`eco/eco2/`, applied under `build/eco2/src/` by `make eco2-source`) |
| `make eco2-bad-rtl`, `make eco2-cases` | The gap checks on six bad copies of the patched RTL, each of which must fail, and release 1.3's cases regenerated by the patched model and compared byte for byte |
| `make eco2-final` | The ECO on release 1.3's final database: the spares connected (`flow/eco2_edit.tcl`), the changed nets routed with every other net held, the final database, GDS and SPEF in `build/eco2/flow/` |
| `make eco2-changes` | The ECO database against release 1.3's: no cell added, removed, moved or resized, the rerouted nets exactly the listed ones on Metal1 to Metal4, every other net unchanged |
| `make eco2-signoff-command`, `make eco2-signoff-scripts` | `signoff run` on `signoff/tsi_eco2.toml`, and the project's scripts with `eco2-changes` on the ECO database |
| `make eco2-handoff`, `make eco2-handoff-update` | Release 1.4's hand-off views into `build/eco2/handoff/`, and their LEF, Liberty and SDC into `handoff/eco2/` |
| `make eco2-judge` | The ECO's connections judged at global route on release 1.3's database, before detailed routing |
| `make eco2-docs ECO2_RUN='e2b, commit abc1234'` | Release 1.4's trunk plan, gating notes, integration tables (`doc/*_eco2.rst`), spare table, clock tree and layout pictures, path excerpts (`runs/e2b_paths.txt`) and the ECO's timing table (`runs/e2b_eco2_timing.txt`) |
| `make bad-rtl` | The idle code checks on two bad copies of the RTL and testbench under `build/bad/`, each of which must fail |
| `make docs RUN='p1j, commit abc1234'` | Every release document and picture of one run, written from `build/flow/6_final.odb`, its SPEF, the flow's reports and sign-off's output in `build/signoff/tsi/`: the trunk plan, gating notes, integration tables, spare cell table, power split by clock region (`doc/power_split_release_1_3.rst`), the clock tree and layout pictures, and `runs/p1j_paths.txt` and `runs/p1j_clock_network.txt`. It stops before writing anything unless sign-off's `report.json` was run on that database |
| `make trunk-plan`, `make clock-picture`, `make layout-picture` | The trunk plan, the clock tree picture and the layout picture with the spare clusters ringed, of the final database |
| `make clock-report CLOCK_STAGE=cts` | The clock network at the clock stage (`balance` at global route, `final` extracted): cells by master and region, leaves' sink counts, level loads, the gates' load, delay and edge, the slowest clock pin slews at the slow and typical corners, the clock targets, and the clock power on the workload with each gated cell scaled by its gate's open share |
| `make power-split` | Sign-off's per-instance power split by clock region, flops, SRAMs and other logic (`POWER_RUN` names the run) |
| `make integration-tables` | The integration notes' tables from the final database and its sign-off report (`DOC_RUN` names the run) |
| `make spares-table` | Release 1.3's spare cell table (cluster, cell, place, use) into `build/docs/`. The committed `doc/spares.tsv` is release 1.4's, written by `make eco2-spares-table` |
| `make handoff` | The hand-off views of the final database into `build/handoff/`: GDS, LEF, Liberty for each corner and mode, netlists with and without supplies, SPEF for each corner, SDC for each mode |
| `make handoff-update` | Copies the built LEF, Liberty and SDC into `handoff/`, which sign-off compares with each new build |
| `make handoff-check` | Reads every hand-off view back in OpenROAD, OpenSTA and Yosys, and places the block in a chip-level wrapper |
| `make handoff-compare` | Times each Liberty view against the block at its corner and mode, and writes `doc/handoff_timing.rst` |
| `make check-place` | Holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make gating` | The gate monitor and the table port monitor on six testbench runs, with each gate's closed share (`make gating-doc` copies them into `doc/gating.rst`) |
| `make mutant-proofs` | The proofs that the surviving mutants change no output (`doc/test_plan.rst`), outside CI |
| `python3 model/gen_cases.py` | Regenerates the test cases under `tests/cases/` from the reference model |

`build/` holds every generated database and report and is not committed.
A stage is rebuilt only when the content of its scripts, constraints or
settings, or of the stage before it, has changed. Each output's key in
`build/flow/keys/` lists those hashes, so a new checkout with a finished
`build/` rebuilds nothing, and `make -n` shows what would run. Every key
carries `NUM_CORES`, so give every make the same value, or the flow rebuilds
from synthesis.

## Documents

- `doc/interface.rst`: ports, frame timing, ring messages, registers and resets.
- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and their derivation, and the clock tree's sizing for power with the power split of releases 1.2 and 1.3.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator, with what releases 1.3 and 1.4 change.
- `doc/trunk_plan.rst`: the clock trunk's planned and measured latencies at the root, the tap and each gate, each gate's load, delay and edge, the clock targets, and the drift by tree level between the clock stage, global route and extraction, written by `make trunk-plan` (run p1l).
- `doc/test_plan.rst`: the testbench's runs, the table port cases, the run that covers each reset case, the unit benches and the proofs of the surviving mutants.
- `doc/gating.rst`: the regional gates' rules, their checks and each gate's closed share, written by `make gating-doc`.
- `doc/spares.tsv`: every spare cell with its cluster, place and use, with the eight that ECO 2 connected marked by their function, written by `make eco2-spares-table`.
- `doc/power_split_release_1_2.rst`, `doc/power_split_release_1_3.rst`: sign-off's power by clock region, written by `make power-split-doc` (runs e1e and p1l).
- `doc/handoff_timing.rst`: the timing models against the block's own timing, written by `make handoff-compare` (run p1k: 108 figures agree, the largest difference 5.3 ps). p1l rebuilt the same views byte for byte, and the comparison was not run again on it.
- `doc/pins.rst`, `doc/clock_latency.rst`, `doc/scan_chains.rst`, `doc/supply_drop.rst`: the integration notes' tables, written by `make integration-tables` (run p1l).
- `runs/layout.png`, `runs/clock_tree.png`: the routed layout with the spare clusters ringed, and the routed clock trunk, branches and gates, of run p1l (`make docs`).
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `runs/p1_clock_power.rst`: how the clock tree was sized for power, runs p1a to p1k, and release 1.2 against release 1.3. `runs/p1k_paths.txt` and `runs/p1k_clock_network.txt`: the candidate's worst paths and clock network report, and `runs/p1l_paths.txt` and `runs/p1l_clock_network.txt` the release run's. `runs/p1k_margins.rst`: the trace of the skew and setup margins on p1k's databases, with the read-only scripts under `flow/analysis/`.
- `runs/release_1.3.rst`: the release run p1l, `--release` and `--record`, and release 1.2 against release 1.3.
- `runs/e1_idle_code_eco.rst`: how ECO 1 was made, and runs e1a to e1d. `runs/release_1.2.rst`: the release run e1e and the comparison with release 1.1.
- `runs/e2_gap_fill_eco.rst`: ECO 2, release 1.4: the feasibility study (`runs/e2a_study.txt`, `flow/eco2_study.tcl`), the spares used, the nets routed with their layers, the clock leaf before and after, the worst paths (`runs/e2a_eco2_timing.txt`), the masks that changed (`runs/e2a_masks.txt`), and release 1.3 against 1.4.
- `doc/trunk_plan_eco2.rst`, `doc/gating_eco2.rst`, `doc/pins_eco2.rst`, `doc/clock_latency_eco2.rst`, `doc/scan_chains_eco2.rst`, `doc/supply_drop_eco2.rst`, `runs/layout_eco2.png`, `runs/layout_eco2_zoom.png`, `runs/clock_tree_eco2.png`: release 1.4's documents and pictures, written by `make eco2-docs`.

## Status

Release 1.4 is the signed-off release: run e2b, one `make signoff` of a clean
checkout of 06b46da with `build/` empty, gave `SIGNOFF PASS` on both levels
with every project script passing, and `--release` on its databases gave
`SIGNOFF PASS tsi: 30 passed` and `SIGNOFF PASS tsi_eco2: 31 passed`
(`runs/release_1.4.rst`). Release 1.3 was signed off by run p1l
(`runs/release_1.3.rst`), and e2b rebuilt its database bit for bit.

Closed for release 1.4, from run e2b unless named:

- `IDLE_CODE` bit 8, `gap_fill`, specified in `doc/interface.rst` (Gaps
  between slots, with the cycle at which a write reaches `egr_data` and the
  rule for bits 15:9), in the reference model (`eco/eco2/model.patch`, with
  release 1.3's 44 case files regenerated byte for byte by `make
  eco2-cases`), in the RTL (`eco/eco2/rtl.patch`) and in the testbench
  (`eco/eco2/tb.patch`, written from the specification independently of the
  RTL patch, with its checks inside the twelve runs). `make eco2-function`
  passes (12 of 12 runs, 98.9% of lines, mutants 93.3%, the same five
  survivors as release 1.3), and `make eco2-bad-rtl` sees all six bad RTL
  copies fail at their checks (`doc/test_plan.rst`).
- Sign-off of both levels in one go from a clean checkout, rebuilt and
  record included, since e2a's views and record were committed before the
  release run.
- The metal-only ECO: 8 spares, 22 nets routed on Metal1 to Metal4, no cell
  added, removed, moved or resized, only Metal1 to Metal4 and Via1 to Via3
  changed (`runs/e2_gap_fill_eco.rst`). Every tapped net stays under eight
  loads and none had Metal5 wiring. The clock targets hold on the ECO
  database as on release 1.3's: insertion 2.632 ns, skew 0.576 ns, gate spread
  124 ps, 90.8% of flops gated, and the leaf that gained the flop moved 20 ps.
- Power 10.25 mW against the goal of 11.0 mW and clock power 3.61 mW against
  4.0 mW, setup +0.066 ns, hold +0.055 ns.
- Findings R33 to R37 each with the check or run that covers it
  (`doc/design_review.rst`).

Closed for release 1.3, each from run p1l (commit 0e3ec87) unless named:

- The function of release 1.2 on the main level, with ECO 1's level, stages,
  configuration, views and documents retired. `make function` (12 of 12
  runs, 98.9% of lines, mutants 28 of 30 and 17 of 20), `make gating`,
  `make xcheck`, `make bad-rtl` (both bad idle code inputs caught), `make
  unit` (five benches, with the new inputs driven) and `make mutant-proofs`
  (8 proofs) pass (`doc/test_plan.rst`).
- The clock tree sized for power: clock power 3.61 mW against the goal of
  4.0 mW, and 10.24 mW for the block against 11.0 mW, from 8.22 mW and
  14.93 mW in release 1.2. Every clock target holds on the routed database:
  insertion 2.632 ns, skew 0.576 ns, gate spread 124 ps (91 ps at global
  route), 90.9% of flops gated, register clock pin slew 99 ps at the typical
  corner, and the project's clock slew script in both modes at every corner.
- 77 spare clusters (`doc/spares.tsv`), counted by the floorplan and scan
  check in CI, with every chain's length unchanged and seven bad inputs seen
  to fail (`make spares-bad`).
- Every project check fails on its bad input (`make signoff-scripts-bad`:
  0 cases not caught, at commit c39ba32).
- Sign-off in one go from a clean checkout, rebuilt and record included,
  since p1k's views and record were committed before the release run.

Open:

- Release 1.4: `gap_fill` is blocked by `scan_en` only, so in a capture
  cycle the spare flop, which is outside the chains, is an uncontrolled input
  of `egr_data` and `bridge_rdata[8]`. The scan input behind the valid
  stage's buffer sees the gap term in the functional mode, where it is not
  used.
- Release 1.4: the 13 existing nets whose pins changed (5 of them tie nets) were
  routed again whole, because the router takes a net whole, not extended by a
  branch. None had Metal5 wiring, and the leaf's other sinks were timed on
  the new route.
- Release 1.4's LEF abstract has release 1.3's pins and obstructions in
  another order, because the ECO's database is read back from its DEF.
- The skew leaves 24 ps to the limit and setup 69 ps to the period.
  `runs/p1k_margins.rst` traces both: the global route estimate's clock wire
  capacitance by layer, bank 0's gate driving an 89 um net, two flops that
  the evening step leaves early, and a cross-deck select path that the ECO
  stage's full re-route slowed by 0.12 ns. Its proposals have not been run.
- The ungated groups' leaves hold four to five sinks, not seven or eight.
- One decoder leaf buffer drives no load after the evening step.
- Nothing is listed in `signoff/pending`.

RTL freeze was declared at commit d56da0a. Release 1.1 changed the RTL once
more, with a reason from a review finding: the table port now serves ring
table accesses from its own ungated registers through a port mux at each
table SRAM, because the decoder region clocked for them against the
specification's rule (`runs/r12_decoder_gate_rule.rst`). Release 1.2 added
the idle code register by ECO 1. The outline is fixed at RTL freeze
(`flow/floorplan.tcl`, derived in `doc/plan.rst`), and the netlist of
release 1.2's function starts at 51.88% of it.

A `make signoff` whose layout changes the Liberty models fails sign-off's
rebuilt check until `make handoff-update` copies the new views. The release
run is therefore made from a commit whose views came from a candidate run of
the same flow files, so that it passes the rebuilt and record checks in one
go.

The ECO stage (`flow/eco.tcl`) buffers routed nets whose edge passes 1.5 ns
at the slow corner, repairs setup and hold on the extracted routes only where
a check fails, and then routes every net again from its guides. An
incremental detailed route re-routes the neighbours of the changed nets,
clock trunk nets with their non-default rule among them, and left seven of
them open in r11f (as in r06 and r08).
