# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout](runs/layout.png)

This is release 1.1 of the block, run r12g (the flow of commit ca55eb3). It is
**signed off**: the project's seven scripts pass on the database that
`make signoff` built, and the sign-off command gave `SIGNOFF PASS` on it both
in its recorded run (`runs/signoff.csv`) and with the release bars
(`signoff run --release`: 31 checks passed), in both modes at the slow,
typical and fast corners. `signoff/pending` is empty. The sign-off step of
that `make signoff` itself failed the rebuilt check, because the committed
hand-off views were the previous run's, and passed once `make handoff-update`
had copied the new ones (`runs/release_1.1.rst`).

Release 1.1 closes release 1.0's clock misses at their common cause, a full
channel between the SRAM decks: the channel is 220 um wide, the central tap
sits between the mouths of D0 and D1, and the regions that SRAMs split are fed
along spines with a leaf tree per channel (`runs/r12_clock_structure.rst`).
The table port now serves ring table accesses from its own registers, so the
decoder region clocks only while unscattered slots remain
(`runs/r12_decoder_gate_rule.rst`). `runs/release_1.1.rst` compares the two
releases.

The hand-off views are GDS, an abstract LEF, Liberty timing models at three
corners for each mode, netlists with and without supplies, SPEF at each
corner and an SDC for each mode. `make handoff` builds them into
`build/handoff/`, and the LEF, Liberty and SDC files are kept in `handoff/`,
which sign-off compares with every new build. `doc/integration.rst` is the
integrator's guide, and `doc/trunk_plan.rst` the trunk plan.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
database, from `signoff run` and the project's own checks in run r12g (flow of
commit ca55eb3, recorded at commit 95ec63e) unless the row says otherwise. The clock script reads the
extracted parasitics with sign-off's slow-corner capacitance (x1.12).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.448 ns (func, slow corner) | r12g, ca55eb3 |
| Hold, every corner and mode | 0 ns | +0.057 ns (func and shift, fast corner) | r12g, ca55eb3 |
| clk_core insertion delay | 2.7 ns | 2.598 ns | r12g, ca55eb3, clock script |
| clk_core skew | 0.6 ns | 0.442 ns (2.156 to 2.598 ns) | r12g, ca55eb3, clock script |
| Regional gate clock pin spread | 150 ps | 101 ps | r12g, ca55eb3, clock script |
| clk_core flops behind the six gates | at least 85% | 91.1% (6,607 of 7,256) | r12g, ca55eb3, clock script |
| Bank regions clock only with queue work, the decoder region only while unscattered slots remain | always | 0 decoder edges outside a scatter, table accesses included, in six runs | `make gating`, commit 253b27e and r12g, ca55eb3 |
| Static IR drop per rail | 3% | 0.089% (1.07 mV) | r12g, ca55eb3 |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | r12g, ca55eb3, testbench |
| Latency beyond two frames | 8 cycles | 6 cycles | r12g, ca55eb3, testbench |
| Cells | about 30,000 | 29,529 logic cells at synthesis with the nine SRAMs, without buffers and ties; 32,591 with them (sign-off's `synth_cells`) | r12g, ca55eb3 |
| Starting utilization | 52% | 51.86% of the fixed core | r12g, ca55eb3, utilization script |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | r12g, ca55eb3 |
| DRC, LVS | no marker | clean | r12g, ca55eb3 |

## Using it

You need the machine's installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, testbench with mutants, gate monitor, flow through global placement with its floorplan and scan check, early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan chains into `build/flow/` |
| `make final` | Clock tree, clock balance on global routes, routing with all repair ahead of detailed routing, the timing ECO on the extracted routes, fill and the GDS |
| `make signoff` | Every stage to GDS, the hand-off views, `signoff run`, then the project's own checks (`SIGNOFF_ARGS=--record` records the run) |
| `make trunk-plan`, `make clock-picture` | The trunk plan and the clock tree picture of the final database |
| `make integration-tables` | The integration notes' tables from the final database and its sign-off report (`DOC_RUN` names the run) |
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

## Status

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
