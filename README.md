# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout of release 1.2, with the ECO's cells marked](runs/layout_eco1.png)

This is release 1.2 of the block: release 1.1 (run r12g, the flow of commit
ca55eb3) with ECO 1, which makes the idle octet programmable (register
`IDLE_CODE` at 16'h2006, `doc/interface.rst`). The ECO was made on release
1.1's routed database, as a functional ECO with every release 1.1 cell held
where it is, so the block has two levels, each signed off by the sign-off
command with its own configuration:

| Level | Configuration | Database | Verdict |
|---|---|---|---|
| Release 1.1 | `signoff/tsi.toml` | `build/flow/6_final.odb` | `SIGNOFF PASS` in run e1e (30 passed) and with `--release` (30 passed) |
| Release 1.2 (ECO 1) | `signoff/tsi_eco1.toml` | `build/eco1/flow/6_final.odb` | `SIGNOFF PASS` recorded (30 passed) and with `--release` (31 passed), on e1e's database with its views committed; e1e's own sign-off failed rebuilt only |

Both levels were built by run e1e, one `make signoff` of commit 290e418 from
a clean checkout (`runs/release_1.2.rst`). That run's `build/` began with
release 1.1's stages from an earlier clean build of the same flow files,
which its stage keys matched, so it rebuilt release 1.1's hand-off views and
everything of the ECO level, from the patched RTL's synthesis on, but not
release 1.1's layout. Release 1.1 passed sign-off in that run, with r12g's
figures. The ECO level passed every check but the rebuilt check, because its
views moved by up to 3 ps against those committed from the candidate run e1d;
its views from e1e were committed (383d7a7) and signed off by the recorded
run and the release run on the same database. The project's scripts passed on
both levels in e1e: seven on release 1.1, and on the ECO level the same seven
and `make eco1-changes`, which holds the ECO's changes to its targets.
`signoff/pending` is empty.

The ECO (`runs/e1_idle_code_eco.rst`) proves each endpoint of the patched
netlist against release 1.1's, copies the 144 changed cones and the 16 new
flops' cones with every net proven equal to an existing one reused, and
changes the database in stages: 252 logic cells and 16 scan flops placed in
free sites next to their connections, 313 unread cells swept, the new flops stitched into the
nearest scan links and clocked from the nearest ungated leaf nets, the
changed nets repaired, and the changed nets routed with every other net held.
No start cell moved, and no clock net but the 11 leaf nets that gained the
new clock pins was routed again.

The hand-off views are GDS, an abstract LEF, Liberty timing models at three
corners for each mode, netlists with and without supplies, SPEF at each
corner and an SDC for each mode. `make handoff` builds release 1.1's into
`build/handoff/` and `make eco1-handoff` release 1.2's into
`build/eco1/handoff/`. Their LEF, Liberty and SDC files are kept in
`handoff/` and `handoff/eco1/`, which each level's sign-off compares with
every new build. Release 1.2 keeps release 1.1's ports, pin shapes, pin
order and outline. `doc/integration.rst` is the
integrator's guide, and `doc/trunk_plan.rst` the trunk plan.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
databases, from `signoff run` and the project's own checks. Release 1.1's
column is run r12g (flow of commit ca55eb3, recorded at 95ec63e), whose
figures run e1e gave again to the last digit that the records give.
Release 1.2's column is run e1e (commit 290e418) on the ECO database.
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
| Bank regions clock only with queue work, the decoder region only while unscattered slots remain | always | 0 decoder edges outside a scatter in six runs (`make gating`) | 0 decoder edges outside a scatter in six runs (`make eco1-gating`) |
| Static IR drop per rail | 3% | 0.089% (1.07 mV) | 0.087% (1.05 mV) |
| Power on the workload | | 14.82 mW | 14.93 mW |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | the same testbench figure on the patched RTL |
| Latency beyond two frames | 8 cycles | 6 cycles | 6 cycles |
| Cells | about 30,000 | 29,529 logic cells at synthesis, without buffers and ties; 32,591 with them (`synth_cells`) | 29,562 logic cells at synthesis of the patched RTL; 32,652 with buffers and ties |
| Starting utilization | 52% | 51.86% of the fixed core | 51.88% of the same core (patched netlist, `make eco1-start`) |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | the same outline |
| DRC, LVS | no marker | clean | clean |

The ECO's own targets, from sign-off's frozen check and `make eco1-changes`
on run e1e:

| Target | Limit | Measured |
|---|---|---|
| Start cells moved | 0 | 0 (sign-off `cells_moved`) |
| Nets rerouted | twice the 1,108 nets whose pins the patch changed (2,216) | 1,679 (sign-off `nets_rerouted`; 1,678 by `make eco1-changes`) |
| Clock nets rerouted | only the leaf nets that gain the new clock pins | the 11 joined leaf nets, no other |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged, but the 313 removed cells and 16 added flops | passed (7 of 7 items) |

## Using it

You need the machine's installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, testbench with mutants on both levels' RTL, gate monitor, the ECO's bad RTL inputs, flow through global placement with its floorplan and scan check, early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan chains into `build/flow/` |
| `make final` | Clock tree, clock balance on global routes, routing with all repair ahead of detailed routing, the timing ECO on the extracted routes, fill and the GDS |
| `make signoff` | Both levels: every stage to GDS, the hand-off views, `signoff run`, then the project's own checks (`SIGNOFF_ARGS=--record` records the run) |
| `make eco1-final` | The ECO level: the patches applied to a copy under `build/eco1/src`, its synthesis, the proofs and edits, placement, repair, the held routing, fill and the GDS into `build/eco1/flow/` |
| `make eco1-function` | The ECO level's testbench, coverage and mutants on the patched RTL |
| `make eco1-bad-rtl` | The idle code checks on two bad copies of the patched RTL, each of which must fail |
| `make eco1-signoff-command`, `make eco1-signoff-scripts` | The sign-off command and the project's checks on the ECO database and the patched RTL |
| `make eco1-changes` | The ECO's changes against release 1.1's database: cells added, removed, resized and moved, nets and clock nets rerouted, held to the ECO's targets |
| `make eco1-handoff`, `make eco1-handoff-update` | Release 1.2's hand-off views into `build/eco1/handoff/`, and their committed copies in `handoff/eco1/` |
| `make eco1-docs` | The trunk plan, gating notes, integration tables, pictures and path excerpts of the ECO database (`ECO1_RUN` names the run) |
| `make eco1-frozen` | The ECO level's `[frozen]` table and goals in `signoff/tsi_eco1.toml`, from the edit records |
| `make trunk-plan`, `make clock-picture` | The trunk plan and the clock tree picture of the final database |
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
- `doc/trunk_plan_eco1.rst`, `doc/gating_eco1.rst`, `doc/pins_eco1.rst`, `doc/clock_latency_eco1.rst`, `doc/scan_chains_eco1.rst`, `doc/supply_drop_eco1.rst`: the same documents for release 1.2's database, written by `make eco1-docs` (run e1e).
- `runs/layout_eco1.png`, `runs/clock_tree_eco1.png`: release 1.2's layout and clock tree with the ECO's cells marked (run e1e).
- `runs/e1_idle_code_eco.rst`: how the ECO is made, and runs e1a to e1d. `runs/release_1.2.rst`: the release run and the comparison with release 1.1.

## Status

Release 1.2 leaves release 1.1's RTL, testbench, cases, constraints and flow
stages as they are, so `make` still rebuilds release 1.1's database exactly
(run e1e gave r12g's recorded figures again). Every change of the ECO is in
`eco/eco1/` (RTL and testbench patches), `flow/eco1*` and `flow/eco_cones.py`
(its stages), `signoff/tsi_eco1.toml` (its sign-off) and new cases and
documents. The ECO level's testbench, coverage and mutants run in CI on the
patched RTL (`make eco1-function`), with the two bad RTL inputs
(`make eco1-bad-rtl`). Review findings R24 to R28 each have a row in
`doc/design_review.rst`.

Noticed and left open in release 1.2:

- The ECO's hand-off views changed between the candidate run e1d and the
  release run e1e, because e1e keeps one clock leaf net's start wiring that
  e1d routed again: the reset pin's Liberty constraints moved by up to 3 ps
  and the SDC's clock arrival by 0.1 ps. So the release run's own sign-off
  of the ECO level failed the rebuilt check, and the views of e1e were
  committed and signed off by a second run on the same database, as for
  release 1.1 (`runs/release_1.2.rst`).
- The plan places the frame copy at the east edge beside `egr_data`'s flops
  and `IDLE_CODE` in the north strip. Release 1.1's flow put those neighbours
  at x 968 to 1,034 um and in the table port's cluster at x 800 to 900 um, and
  the new flops went beside them, with four of the frame copy's flops 95 to
  120 um from the leaf nets that clock them.
- The proofs of the five surviving mutants were run on release 1.1's RTL, not
  again on the patched RTL.
- `flow/eco_cones.py` and `flow/eco1_splice.py` have no case of their own
  under `tests/cases`; their faults were found by sign-off (runs e1b to e1d).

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
