# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout of release 1.1, run r12g](runs/layout.png)

Release 1.2 of the block is the signed-off release. It is release 1.1 (run
r12g, the flow of commit ca55eb3) with ECO 1, which makes the idle octet
programmable (register `IDLE_CODE` at 16'h2006, `doc/interface.rst`). The ECO
was made on release 1.1's routed database with every release 1.1 cell held
where it is, and was signed off as a second level beside release 1.1
(`runs/e1_idle_code_eco.rst`, `runs/release_1.2.rst`).

| Release | Built by | Verdict |
|---|---|---|
| 1.1 | run r12g, the flow of commit ca55eb3 | `SIGNOFF PASS` recorded and with `--release` (31 passed) |
| 1.2 | run e1e, commit 290e418, with its hand-off views committed at 383d7a7 and its README at d510323 | release 1.1's level `SIGNOFF PASS` (30 passed); the ECO level `SIGNOFF PASS` recorded (30 passed) and with `--release` (31 passed), on e1e's database with its views committed |

The next release builds release 1.2's function from scratch as the one main
level. `rtl/` and `tb/` now hold release 1.1's sources with ECO 1's changes
(commit 498390d), `make signoff` builds and signs off that level with
`signoff/tsi.toml`, and the ECO level's stages, configuration and views are
no longer in the tree. Release 1.2's documents, views and flow are those of
commit d510323.

### Rebuilding release 1.2

To rebuild release 1.2 from a clean checkout, with `build/` empty and the
flow's default of 8 cores:

```
git clone REPOSITORY_URL lebrija-tsi
cd lebrija-tsi
git checkout 290e418
make signoff NUM_CORES=8
```

Run e1e is the recorded `make signoff` of a clean clone of 290e418 at 8
threads. Its `build/` began with release 1.1's stages from an earlier clean
build of the same flow files, whose stage keys matched. Release 1.1's level
gave `SIGNOFF PASS` with 30 passed and r12g's figures. The ECO level failed
only the rebuilt check (30 passed), because 290e418 holds the ECO views of
the candidate run e1d, against which e1e's reset pin constraints moved by up
to 3 ps. Commit d510323 has the same flow files with e1e's views, against
which the ECO level passed (`runs/release_1.2.rst`). No run of either commit
from an empty `build/` is recorded in `runs/`.

The hand-off views are GDS, an abstract LEF, Liberty timing models at three
corners for each mode, netlists with and without supplies, SPEF at each
corner and an SDC for each mode. `make handoff` builds them into
`build/handoff/`, and the LEF, Liberty and SDC files are kept in `handoff/`,
which sign-off compares with every new build. `handoff/` still holds release
1.1's views of run r12g. `doc/integration.rst` is the integrator's guide, and
`doc/trunk_plan.rst` the trunk plan.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
databases, from `signoff run` and the project's own checks. Release 1.1's
column is run r12g (flow of commit ca55eb3, recorded at 95ec63e), whose
figures run e1e gave again to the last digit that the records give.
Release 1.2's column is run e1e (commit 290e418) on the ECO level's database.
The clock script reads the extracted parasitics with sign-off's slow-corner
capacitance (x1.12).

| Target (specification) | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.448 ns | +0.447 ns |
| Hold, every corner and mode | 0 ns | +0.057 ns (fast corner) | +0.057 ns (fast corner) |
| clk_core insertion delay | 2.7 ns | 2.598 ns | 2.596 ns |
| clk_core skew | 0.6 ns | 0.442 ns | 0.445 ns (2.152 to 2.596 ns) |
| Regional gate clock pin spread | 150 ps | 101 ps | 103 ps |
| clk_core flops behind the six gates | at least 85% | 91.1% (6,607 of 7,256) | 90.9% (6,607 of 7,272) |
| Bank regions clock only with queue work, the decoder region only while unscattered slots remain | always | 0 decoder edges outside a scatter in six runs (`make gating`) | 0 decoder edges outside a scatter in six runs (the gate monitor on the patched RTL and testbench) |
| Static IR drop per rail | 3% | 0.089% (1.07 mV) | 0.087% (1.05 mV) |
| Power on the workload | | 14.82 mW | 14.93 mW |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | the same testbench figure on the patched RTL |
| Latency beyond two frames | 8 cycles | 6 cycles | 6 cycles |
| Cells | about 30,000 | 29,529 logic cells at synthesis, without buffers and ties; 32,591 with them (`synth_cells`) | 29,562 logic cells at synthesis of the patched RTL; 32,652 with buffers and ties |
| Starting utilization | 52% | 51.86% of the fixed core | 51.88% of the same core (patched netlist in the fixed outline) |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | the same outline |
| DRC, LVS | no marker | clean | clean |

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
| `make signoff` | Every stage to GDS, the hand-off views, `signoff run`, then the project's own checks (`SIGNOFF_ARGS=--record` records the run) |
| `make bad-rtl` | The idle code checks on two bad copies of the RTL and testbench under `build/bad/`, each of which must fail |
| `make docs RUN='p1j, commit abc1234'` | Every release document and picture of one run, written from `build/flow/6_final.odb`, its SPEF, the flow's reports and sign-off's output in `build/signoff/tsi/`: the trunk plan, gating notes, integration tables, spare cell table, power split by clock region (`doc/power_split_release_1_3.rst`), the clock tree and layout pictures, and `runs/p1j_paths.txt` and `runs/p1j_clock_network.txt`. It stops before writing anything unless sign-off's `report.json` was run on that database |
| `make trunk-plan`, `make clock-picture`, `make layout-picture` | The trunk plan, the clock tree picture and the layout picture with the spare clusters ringed, of the final database |
| `make integration-tables` | The integration notes' tables from the final database and its sign-off report (`DOC_RUN` names the run) |
| `make spares-table`, `make spares-table-update` | The spare cell table of the final database (cluster, cell, place) into `build/docs/`, and its committed copy `doc/spares.tsv` for metal-only ECOs |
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
- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and their derivation.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/trunk_plan.rst`: the clock trunk's planned and measured latencies at the root, the tap and each gate, with the clock targets and the drift by tree level between the clock stage, global route and extraction, written by `make trunk-plan` (run r12g).
- `doc/test_plan.rst`: the testbench's runs, the table port cases, the run that covers each reset case, and the proofs of the surviving mutants.
- `doc/gating.rst`: the regional gates' rules, their checks and each gate's closed share, written by `make gating-doc`.
- `doc/handoff_timing.rst`: the timing models against the block's own timing, written by `make handoff-compare` (run r12g).
- `doc/pins.rst`, `doc/clock_latency.rst`, `doc/scan_chains.rst`, `doc/supply_drop.rst`: the integration notes' tables, written by `make integration-tables` (run r12g).
- `runs/clock_tree.png`: the routed clock trunk, branches and gates of r12g, drawn by `make clock-picture`.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `runs/e1_idle_code_eco.rst`: how ECO 1 was made, and runs e1a to e1d. `runs/release_1.2.rst`: the release run e1e and the comparison with release 1.1.

## Status

`rtl/` and `tb/` hold release 1.2's function on the main level (commit
498390d), and the idle code's bench cases (`tests/cases/fragment0`,
`tests/cases/idle`) are in `design.json`. `make function`, `make gating`,
`make xcheck` and `make bad-rtl` run on those sources, and
`doc/test_plan.rst` gives their results, with those of `make unit` and
`make mutant-proofs`. No flow run of the main level with the idle code is
recorded yet. Review findings R24 to R28 each have a row in
`doc/design_review.rst`.

Noticed and left open:

- The unit benches (`make unit`) were written for release 1.1's bank,
  egress and ring node. They leave the new clear code and idle code inputs
  unconnected and expect no register at 16'h2006, so the bank, egress and
  control benches fail on the present RTL (`doc/test_plan.rst`).
- `handoff/` holds release 1.1's views, so sign-off's rebuilt check of a
  main level with the idle code can pass only after `make handoff-update`
  has copied that level's views.
RTL freeze was declared at commit d56da0a. Release 1.1 changed the RTL once
more, with a reason from a review finding: the table port now serves ring
table accesses from its own ungated registers through a port mux at each
table SRAM, because the decoder region clocked for them against the
specification's rule (`runs/r12_decoder_gate_rule.rst`). The outline is fixed
at RTL freeze (`flow/floorplan.tcl`, derived in `doc/plan.rst`), and the new
netlist starts at 51.86% of it.

Closed: full RTL, reference model, testbench (12 runs, coverage 98.8% of
lines and 99.0% of branches, mutants 28 of 30 and 17 of 20 in control logic,
in the function check of commit e84a6f6, with the five survivors proved
equivalent by `make mutant-proofs`), the reset cases of the specification
(`doc/test_plan.rst`), the bank and decoder gates' enable rules (`make gating`,
`doc/gating.rst`), constraints for modes func and shift, the flow to GDS with
the planned clock trunk, deck-channel spines and gates, scan chains stitched
region by region with fixed ends, the ECO stage, the hand-off views, and the
project's own checks (clock tree, clock slew, scan shift, four-state reset,
gate monitor, TopMetal2, utilization), each seen to fail on a bad input
(`make signoff-scripts-bad`). Sign-off of r12g passes every check
(`SIGNOFF PASS`, recorded, and again with `--release`), hold at every corner
and mode included, and the project's clock script meets every clock target
(`doc/trunk_plan.rst`).

Open: nothing is listed in `signoff/pending`. Noticed and left open:

- The plan gives each regional tree 0.2 ns of the skew budget. On r12g the
  ungated flops span 0.210 ns, because one register (`u_egress.egr_data[1]`,
  beside its output pin at the east edge) lies over 200 um from any leaf
  buffer with room and has a buffer of its own. Without it they span
  0.185 ns. Every other region is within 0.2 ns, and the specification's
  skew limit holds with 0.158 ns to spare.
- A `make signoff` whose layout changes the Liberty models fails sign-off's
  rebuilt check until `make handoff-update` copies the new views, so the
  release was recorded by a second sign-off run on the same database
  (`runs/release_1.1.rst`).

The ECO stage (`flow/eco.tcl`) repairs setup and hold on the extracted
routes only where a check fails, and then routes every net again from its
guides. An incremental detailed route re-routes the neighbours of the
changed nets, clock trunk nets with their non-default rule among them, and
left seven of them open in r11f (as in r06 and r08).
