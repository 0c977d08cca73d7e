# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout of release 1.5, run f1d, with the spare clusters ringed](runs/layout.png)

Release 1.5 mends two reset faults of release 1.4. Strobes that the line
framers present during a core reset no longer leave the egress after it, and
the ring node reads the core reset through a full synchronizer, so that all
its flops see the reset change at one `clk_ring` edge
(`doc/interface.rst`, Egress timing and Resets). The block is laid out anew
from synthesis, with release 1.4's function (`gap_fill`, bit 8 of
`IDLE_CODE`) in the main level. The frozen sources in `rtl/`, `tb/` and
`model/` stay release 1.2's, and `make` builds and tests a copy in
`build/src/` with the patches of `eco/eco2/` (release 1.4's function) and
`eco/eco3/` (release 1.5's mends) applied in that order. `make signoff`
builds and signs off one level, `signoff/tsi.toml`.

Release 1.5 is the signed-off release of the block. Its candidate run f1d,
the flow of commit 4507b27, passed every check of `signoff run` but rebuilt,
which compared release 1.3's views, and every project script. With its views
and record committed (61cc518), `signoff run --release` on its database
printed `SIGNOFF PASS tsi: 31 passed; not applicable: frozen, levels, faults`
(`runs/f1_reset_faults.rst`). The release run f1e, one `make signoff` of a
clean checkout of 61cc518 with `build/` empty, built f1d's final database bit
for bit and printed `SIGNOFF PASS tsi: 30 passed; not applicable: lock,
frozen, levels, faults`, rebuilt and record included, with every project
script passing (`runs/release_1.5.rst`).

| Release | Built by | Verdict |
|---|---|---|
| 1.1 | run r12g, the flow of commit ca55eb3 | `SIGNOFF PASS` recorded and with `--release` (31 passed) |
| 1.2 | run e1e, commit 290e418, views committed at 383d7a7, README at d510323 | release 1.1's level `SIGNOFF PASS` (30 passed); the ECO level `SIGNOFF PASS` recorded (30 passed) and with `--release` (31 passed), on e1e's database with its views committed |
| 1.3 | run p1l, a `make signoff` of a clean checkout of 0e3ec87 (candidate p1k's flow of 5abe469, with its views and record committed at de00c4b) | `SIGNOFF PASS tsi: 30 passed` in one go, rebuilt and record included, every project script passing; `SIGNOFF PASS tsi: 30 passed` with `--release` |
| 1.4 | run e2b, a `make signoff` of a clean checkout of 06b46da (candidate e2a's flow of 2fe4ef2, with its views and record committed by 06b46da) | `SIGNOFF PASS tsi: 30 passed` and `SIGNOFF PASS tsi_eco2: 31 passed` in one go, rebuilt and record included, every project script passing on both levels; the same two verdicts with `--release` |
| 1.5 | run f1e, a `make signoff` of a clean checkout of 61cc518 (candidate f1d's flow of 4507b27, with its views and record committed at 61cc518) | `SIGNOFF PASS tsi: 30 passed` in one go, rebuilt and record included, every project script passing; `SIGNOFF PASS tsi: 31 passed` with `--release` on f1d's database, the same bit for bit |

Release 1.2 was release 1.1 with ECO 1, which makes the idle octet
programmable (register `IDLE_CODE` at 16'h2006, `doc/interface.rst`), made on
release 1.1's routed database and signed off as a second level beside it
(`runs/e1_idle_code_eco.rst`, `runs/release_1.2.rst`). That level is no
longer in the tree. `rtl/` and `tb/` hold release 1.1's sources with ECO 1's
changes, release 1.2's function, which release 1.3 built as they are and
release 1.5 builds with the patches in `eco/`.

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
up to c4d4a94 change only documents and records. Release 1.5 no longer needs
ECO 2's metal change, and its scripts and configuration stay in the tree
outside the build and CI: `flow/eco2.mk`, `flow/eco2_layout.mk`,
`flow/eco2_docs.mk`, the `flow/eco2_*.tcl` and `flow/eco2_*.py` scripts,
`flow/analysis/eco2_masks.py`, `signoff/tsi_eco2.toml` with its locked
limits, `eco/eco2/design.json`, `handoff/eco2/` and release 1.4's
`doc/*_eco2.rst`. They run at commit 06b46da. ECO 2's patches in
`eco/eco2/` are release 1.5's function and are applied by every build. From
a clean checkout, with `build/` empty:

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

### Rebuilding release 1.5

Release 1.5's flow and views are those of commit 61cc518, and later commits
change only documents and records. From a clean checkout, with `build/` empty:

```
git clone REPOSITORY_URL lebrija-tsi
cd lebrija-tsi
git checkout 61cc518
make signoff NUM_CORES=8
```

Run f1e, made in this way, took 93 minutes and printed `SIGNOFF PASS tsi:
30 passed; not applicable: lock, frozen, levels, faults` and
`signoff-scripts: 7 passed, 0 failed`. Every database from global placement
to the final one equals candidate f1d's bit for bit, so a rebuild at 8
threads is expected to repeat it exactly. A rebuild at another thread count
was not tried.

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
databases, from `signoff run` and the project's own checks. Release 1.3's
column is the release run p1l (commit 0e3ec87), release 1.4's the release
run e2b (commit 06b46da) on the ECO level's database, and release 1.5's the
candidate f1d (the flow of 4507b27), whose database the release run f1e
built again bit for bit. The clock script reads the
extracted parasitics with sign-off's slow-corner capacitance (x1.12). Power
is sign-off's on its workload, at the typical corner.

| Target (specification) | Limit | Release 1.3 (p1l) | Release 1.4 (e2b) | Release 1.5 (f1d) |
|---|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.069 ns | +0.066 ns | +0.267 ns |
| Hold, every corner and mode | 0 ns | +0.055 ns (fast corner) | +0.055 ns (fast corner) | +0.058 ns (fast corner, shift) |
| clk_core insertion delay | 2.7 ns | 2.632 ns | 2.632 ns | 2.674 ns |
| clk_core skew | 0.6 ns | 0.576 ns (2.056 to 2.632 ns) | 0.576 ns (2.056 to 2.632 ns) | 0.543 ns (2.131 to 2.674 ns) |
| Regional gate clock pin spread | 150 ps | 124 ps (91 ps at global route, against 134 ps) | 124 ps | 99 ps (164 ps at global route, evened in the ECO stage) |
| clk_core flops behind the six gates | at least 85% | 90.9% (6,607 of 7,272) | 90.8% (6,607 of 7,273) | 90.8% (6,607 of 7,273) |
| Register clock pin slew | 150 ps at the typical corner | 99 ps | 99 ps | 99 ps |
| Bank regions clock only with queue work, the decoder region only while unscattered slots remain | always | 0 decoder edges outside a scatter in six runs (`make gating`) | 0 decoder edges outside a scatter in six runs (`make eco2-gating` at 06b46da) | 0 decoder edges outside a scatter in six runs (`make gating`) |
| Static IR drop per rail | 3% | 0.050% (0.60 mV) | 0.050% (0.60 mV) | 0.047% (0.56 mV) |
| Clock network power (`clock_power_mw`), release 1.3 goal | 4.0 mW | 3.61 mW | 3.61 mW | 3.54 mW |
| Power on the workload (`power_mw`), release 1.3 goal | 11.0 mW | 10.24 mW | 10.25 mW | 10.17 mW |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | 5,884 cycles (the patched testbench) | 5,884 cycles |
| Latency beyond two frames | 8 cycles | 6 cycles | 6 cycles | 6 cycles |
| Cells | about 30,000 (sign-off's bar 45,000 logic cells) | 29,562 logic cells at synthesis, 32,652 with buffers and ties, and 77 spare clusters of 12 cells each with their ties | the same cells, 8 spares connected in metal | 29,542 logic cells at synthesis, 32,634 with buffers and ties, and 77 spare clusters |
| Starting utilization | 52% | 51.88%, and 0.35 points of spares after global placement | unchanged (no cell added) | 51.90%, and the spares as in release 1.3 |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | the same outline, pins and LEF pins | the same outline, and release 1.3's LEF byte for byte |
| DRC, LVS | no marker | clean | clean | clean |

## Using it

You need the machine's installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, testbench with mutants, gate monitor, the idle code's and the gap checks' bad RTL inputs, the model's cases, the reset strobe test, the reset-domain check and the scatter-time bound each with its bad input, the constrained-endpoint check's one-endpoint input, flow through global placement with its floorplan and scan check, early sign-off |
| `make source` | The patched copy of the RTL, testbench and model in `build/src/`, which every other target builds from: `rtl/`, `tb/` and `model/` with `eco/eco2/*.patch` and then `eco/eco3/*.patch` applied |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan chains into `build/flow/` |
| `make final` | Clock tree, clock balance on global routes, routing with all repair ahead of detailed routing, the timing ECO on the extracted routes, fill and the GDS |
| `make signoff` | Every stage to GDS, the hand-off views, `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` records the run) |
| `make function` | Sign-off's lock, design, bench, coverage and mutant checks on the patched copy |
| `make eco3-reset-strobes`, `make eco3-reset-strobes-bad` | The `core_reset` run with the reset strobe test on the patched copy, and on a copy without `eco/eco3/rtl.patch`, where it must fail |
| `make reset-domains`, `make reset-domains-bad` | The reset-domain crossing check of the RTL on the patched copy, and on release 1.4's RTL, where it must fail naming the ring flops that read the core reset |
| `make scatter-bound`, `make scatter-bound-bad` | 91 cases of map and slot timing in each of three seeds against the interface's scatter bound, and the same cases against a pipeline one cycle shorter, which must fail |
| `make endpoints-bad` | The floorplan check's constrained-endpoint item on a one-flop netlist with its output delay, which must pass, and without it, which must fail |
| `make eco2-bad-rtl`, `make eco2-cases` | The gap checks on six bad copies of the patched RTL, each of which must fail, and the cases regenerated by the patched model and compared byte for byte with `tests/cases/` |
| `make bad-rtl` | The idle code checks on two bad copies of the patched RTL and testbench under `build/bad/`, each of which must fail |
| `make docs RUN='f1d, commit abc1234'` | Every release document and picture of one run, written from `build/flow/6_final.odb`, its SPEF, the flow's reports and sign-off's output in `build/signoff/tsi/`: the trunk plan, gating notes, integration tables, spare cell table, power split by clock region (`doc/power_split_release_1_5.rst`), the clock tree and layout pictures, and `runs/f1d_paths.txt` and `runs/f1d_clock_network.txt`. It stops before writing anything unless sign-off's `report.json` was run on that database |
| `make trunk-plan`, `make clock-picture`, `make layout-picture` | The trunk plan, the clock tree picture and the layout picture with the spare clusters ringed, of the final database |
| `make clock-report CLOCK_STAGE=cts` | The clock network at the clock stage (`balance` at global route, `final` extracted): cells by master and region, leaves' sink counts, level loads, the gates' load, delay and edge, the slowest clock pin slews at the slow and typical corners, the clock targets, and the clock power on the workload with each gated cell scaled by its gate's open share |
| `make power-split` | Sign-off's per-instance power split by clock region, flops, SRAMs and other logic (`POWER_RUN` names the run) |
| `make integration-tables` | The integration notes' tables from the final database and its sign-off report (`DOC_RUN` names the run) |
| `make spares-table`, `make spares-table-update` | The spare cell table (cluster, cell, place, use) into `build/docs/`, and from there into `doc/spares.tsv` |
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
- `doc/integration.rst`: notes for the chip integrator, with what releases 1.3 to 1.5 change.
- `doc/trunk_plan.rst`: the clock trunk's planned and measured latencies at the root, the tap and each gate, each gate's load, delay and edge, the clock targets, and the drift by tree level between the clock stage, global route and extraction, written by `make trunk-plan` (run f1d).
- `doc/test_plan.rst`: the testbench's runs, the table port cases, the run that covers each reset case, the unit benches, the proofs of the surviving mutants, and the checks of release 1.5's mends.
- `doc/gating.rst`: the regional gates' rules, their checks and each gate's closed share, written by `make gating-doc`.
- `doc/spares.tsv`: every spare cell with its cluster, place and use, written by `make spares-table-update` (run f1d).
- `doc/power_split_release_1_2.rst`, `doc/power_split_release_1_3.rst`, `doc/power_split_release_1_5.rst`: sign-off's power by clock region, written by `make power-split-doc` (runs e1e, p1l and f1d).
- `doc/handoff_timing.rst`: the timing models against the block's own timing, written by `make handoff-compare` (run f1d: 108 figures agree, the largest difference 6.1 ps). `make handoff-check` reads every view of f1d back.
- `doc/pins.rst`, `doc/clock_latency.rst`, `doc/scan_chains.rst`, `doc/supply_drop.rst`: the integration notes' tables, written by `make integration-tables` (run f1d).
- `runs/layout.png`, `runs/clock_tree.png`: the routed layout with the spare clusters ringed, and the routed clock trunk, branches and gates, of run f1d (`make docs`).
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `runs/f1_reset_faults.rst`: release 1.5's faults, their mends and checks, and runs f1a to f1d. `runs/f1d_paths.txt` and `runs/f1d_clock_network.txt`: the candidate's worst paths and clock network report. `runs/release_1.5.rst`: the release run.
- `runs/p1_clock_power.rst`: how the clock tree was sized for power, runs p1a to p1k, and release 1.2 against release 1.3. `runs/p1k_margins.rst`: the trace of release 1.3's skew and setup margins, with the read-only scripts under `flow/analysis/`. `runs/release_1.3.rst`: the release run p1l.
- `runs/e1_idle_code_eco.rst`: how ECO 1 was made, and runs e1a to e1d. `runs/release_1.2.rst`: the release run e1e and the comparison with release 1.1.
- `runs/e2_gap_fill_eco.rst`: ECO 2, release 1.4, the metal-only ECO on release 1.3's database. `runs/release_1.4.rst`: its release run e2b. Release 1.4's documents and pictures (`doc/*_eco2.rst`, `runs/*_eco2*.png`, `runs/e2*`) stay as commit 06b46da's flow wrote them.

## Status

Release 1.5 is signed off: `signoff run --release` on candidate f1d's
database, with its views and record committed, printed `SIGNOFF PASS tsi:
31 passed`, and the release run f1e, a `make signoff` of a clean checkout of
61cc518, built the same database bit for bit and printed `SIGNOFF PASS tsi: 30
passed` in one go (`runs/release_1.5.rst`).

Closed for release 1.5, from candidate f1d unless named:

- Ingress strobes presented during a core reset no longer leave the egress:
  `slot_valid`, `slot_sync`, `valid_stage` and `sync_stage` take the core's
  synchronized reset (`eco/eco3/rtl.patch`). The first ingress sample that
  counts is the one at the third `clk_core` edge after `rst_core_n` rises
  (`doc/interface.rst`, Egress timing). The testbench's `core_reset` run
  holds the strobes high through a reset and fails on the unmended RTL
  (`make eco3-reset-strobes-bad`).
- The ring node takes the core reset through its reset synchronizer and two
  more `clk_ring` flops, so all its flops see one value at each edge. It
  answers not ready from the third ring edge after `rst_core_n` falls to the
  fourth after it rises, and a request accepted in the two edges before is
  withdrawn (`doc/interface.rst`, Resets and Requests that meet). A
  zero-delay simulation cannot show the old split, so the structural
  reset-domain check stands in: `make reset-domains` passes, and `make
  reset-domains-bad` fails on release 1.4's RTL naming the ring flops. The
  unit control bench finds the exact ring edges, and its bad unit with the
  old connection fails. The crossing's reasons in `signoff/tsi.toml` and
  `constraints/resets.sdc` and the plan say how the reset reaches the node.
- The constrained-endpoint check fails on any number of unconstrained
  endpoints, and `make endpoints-bad` shows it fail on exactly one.
- The locked limits give `cells = 30000` for both levels. Release 1.5's
  netlist has 29,542 logic cells against sign-off's bar of 45,000.
- Sign-off of the new layout in one go from a clean checkout (f1e), rebuilt
  and record included, with `signoff-scripts: 7 passed, 0 failed` and `make
  signoff-scripts-bad` giving 0 cases not caught on f1d. The clock targets
  hold with more margin on skew and setup than release 1.3's: skew 0.543 ns,
  setup +0.267 ns, gate spread 99 ps. Insertion is 2.674 ns, 26 ps under the
  limit.
- The interface documents the cut-message rule, `LAST_SCATTER` and
  `LAST_FRAGMENTS`, the idle code at an ignored sync, the ring's figures
  and the reset timing that verification needs, several of them from a
  probe simulation of the patched RTL (`runs/f1_reset_faults.rst`).
- The interface (Scatter) gives the scatter time as a bound whose terms add
  up: 2,048 + F - S + 16 + P + E + T, with the pipeline, the input words
  written, the egress reads and the table accesses named. It is 6,032 for the
  worst map without table accesses. `make scatter-bound` tests it on 273
  cases (185827f, `runs/s1_scatter_bound.rst`), and the figures quoted from
  earlier simulations are gone.

Open:

- The trunk plan's stage target for the gate spread at global route, 134 ps
  (derived from release 1.3's drift), is missed at 164 ps. The ECO stage
  brings the extracted spread to 99 ps.
- Insertion delay is 2.674 ns against 2.7 ns. The ECO stage's delay cell
  beside bank 3's gate adds 0.118 ns to bank 3, whose latest register sets
  the figure.
- The balance stage evens the gates on its own global route, and the route
  stage's global route and then extraction moved them again (164 ps and then
  191 ps). The ECO stage now evens them on the extracted routes. The global
  route's clock wire capacitance by layer (`runs/p1k_margins.rst`) is still
  not corrected.
- Bank 1's gate sits at its flops' centroid, 358 um from its tree's root,
  and bank 1's registers are the latest group but bank 3.
- The reset strobe test checks the egress strobes only in its own window.
  Every other reset of every run judges the egress before the fifth edge by
  `egr_data` alone.
- The reset-domain check judges only flops that have a reset. The 19 unreset
  flops that read sources of two resets are listed by the check and not
  judged.
- The ungated leaves hold four to five sinks, not seven or eight, as in
  release 1.3.
- The scatter bound of the interface (Scatter) is derived from the pipeline
  and tested on 273 cases by `make scatter-bound`. It is not proven for every
  map and slot timing, and the bench forces its table stalls on the stall
  nets instead of sending ring messages.
- Nothing is listed in `signoff/pending`.


RTL freeze was declared at commit d56da0a. Release 1.1 changed the RTL once
more, with a reason from a review finding: the table port now serves ring
table accesses from its own ungated registers through a port mux at each
table SRAM, because the decoder region clocked for them against the
specification's rule (`runs/r12_decoder_gate_rule.rst`). Release 1.2 added
the idle code register by ECO 1, release 1.4 `gap_fill` by ECO 2, and
release 1.5 mends two reset faults, each change as patches on the frozen
sources. The outline is fixed at RTL freeze (`flow/floorplan.tcl`, derived
in `doc/plan.rst`), and release 1.5's netlist starts at 51.90% of it.

A `make signoff` whose layout changes the Liberty models fails sign-off's
rebuilt check until `make handoff-update` copies the new views. The release
run is therefore made from a commit whose views came from a candidate run of
the same flow files, so that it passes the rebuilt and record checks in one
go.

The ECO stage (`flow/eco.tcl`) evens the regional gates' clock pins on the
extracted routes, resizing a gate's delay cells or putting a new one beside
a gate that has none, buffers routed nets whose edge passes 1.5 ns at the
slow corner, repairs setup where it fails and hold where it is under 30 ps,
and then routes every net again from its guides. An
incremental detailed route re-routes the neighbours of the changed nets,
clock trunk nets with their non-default rule among them, and left seven of
them open in r11f (as in r06 and r08).
