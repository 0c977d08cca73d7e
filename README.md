# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout](runs/layout.png)

This is release 1.0 of the block. It is **not signed off**. The sign-off
command gave `SIGNOFF PASS` on the release run (r11h, the flow of commit
91d1cab, recorded in `runs/signoff.csv`), with all 30 checks passed in both
modes at the slow, typical and fast corners, but the block is signed off only
when the project's own scripts pass as well, and its clock script misses two
targets: the clk_core skew (0.619 ns against 0.6 ns) and the gates' clock
pin spread (165 ps against 150 ps). Both stand in `signoff/pending` with
their causes, and the Status section below describes them. Because they are
open, `signoff run --release` was not run.

The hand-off views are GDS, an abstract LEF, Liberty timing models at three
corners for each mode, netlists with and without supplies, SPEF at each
corner and an SDC for each mode. `make handoff` builds them into
`build/handoff/`, and the LEF, Liberty and SDC files are kept in `handoff/`,
which sign-off compares with every new build. `doc/integration.rst` is the
integrator's guide, and `doc/trunk_plan.rst` the trunk plan.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
database, from `signoff run` and the project's own checks in run r11h (flow of
commit 91d1cab) unless the row says otherwise. The clock script reads the
extracted parasitics with sign-off's slow-corner capacitance (x1.12).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.173 ns | r11h, 91d1cab |
| Hold, every corner and mode | 0 ns | +0.051 ns (shift, fast corner) | r11h, 91d1cab |
| clk_core insertion delay | 2.7 ns | 2.660 ns | r11h, 91d1cab, clock script |
| clk_core skew | 0.6 ns | 0.619 ns (missed) | r11h, 91d1cab, clock script |
| Regional gate clock pin spread | 150 ps | 165 ps (missed, `u_gate_bank2` at 1.174 ns) | r11h, 91d1cab, clock script |
| clk_core flops behind the six gates | at least 85% | 91.3% (6,676 of 7,311) | r11h, 91d1cab, clock script |
| Static IR drop per rail | 3% | 0.147% (1.76 mV) | r11h, 91d1cab |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | r11h, 91d1cab, testbench |
| Latency beyond two frames | 8 cycles | 6 cycles | r11h, 91d1cab, testbench |
| Cells | about 30,000 | 29,489 logic cells at synthesis, without buffers and ties (sign-off's `logic_cells`); 32,565 with them (`synth_cells`); 49,071 placed, with scan, tree, repair and tap cells | r11h, 91d1cab |
| Starting utilization | 52% | 51.95% of the fixed core | r11h, 91d1cab, utilization script |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core, fixed at RTL freeze | r11h, 91d1cab |
| DRC, LVS | no marker | clean | r11h, 91d1cab |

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
- `doc/trunk_plan.rst`: the clock trunk's planned and measured latencies at the root, the tap and each gate, with the clock targets, written by `make trunk-plan` (run r11h).
- `doc/test_plan.rst`: the testbench's runs, the table port cases, the run that covers each reset case, and the proofs of the surviving mutants.
- `doc/gating.rst`: the regional gates' rules, their checks and each gate's closed share, written by `make gating-doc`.
- `doc/handoff_timing.rst`: the timing models against the block's own timing, written by `make handoff-compare` (run r11h).
- `doc/pins.rst`, `doc/clock_latency.rst`, `doc/scan_chains.rst`, `doc/supply_drop.rst`: the integration notes' tables, written by `make integration-tables` (run r11h).
- `runs/clock_tree.png`: the routed clock trunk, branches and gates of r11h, drawn by `make clock-picture`.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.

## Status

RTL freeze is declared at commit d56da0a, which made the bank queue's read
pointer one-hot after r06. Later RTL changes need a reason from a report, a
review or a failing test. The outline is fixed at RTL freeze
(`flow/floorplan.tcl`, derived in `doc/plan.rst`).

Closed: full RTL, reference model, testbench (12 runs, coverage 98.8% of
lines and 99.0% of branches, mutants 28 of 30 and 17 of 20 in control logic,
in the function check of commit e84a6f6, with the five survivors proved
equivalent by `make mutant-proofs`), the reset cases of the specification
(`doc/test_plan.rst`), the bank and decoder gates' enable rules (`make gating`,
`doc/gating.rst`), constraints for modes
func and shift, the flow to GDS with the planned clock trunk and gates, scan
chains stitched region by region with fixed ends, the ECO stage, the
hand-off views, and the project's own checks (clock tree, clock slew, scan
shift, four-state reset, gate monitor, TopMetal2, utilization), each seen to
fail on a bad input (`make signoff-scripts-bad`). Sign-off of r11h passes
every check (`SIGNOFF PASS`), hold at every corner and mode included.

Open (all in `signoff/pending`, runs in `runs/r11_clock_first.rst`):

- The gates' clock pin spread, 165 ps against 150 ps (268 ps in r09).
  Global routing still takes `u_gate_bank2`'s branch 250 um round the deck
  channel at the central tap, which is full. Branch paths that cross the east
  deck on Metal5 are kept. Routing the planned clock nets ahead of the signal
  nets put the gates within 88 ps at global route, but detailed routing then
  found no access point on 77 pins. Guides along the planned path did not
  converge in detailed routing.
- The clk_core skew, 0.619 ns against 0.6 ns, from an SRAM clock pin of the
  west deck at 2.041 ns to four decoder registers at 2.660 ns. Since the
  chains are stitched region by region, the decoder region's registers lie in
  three bands between the west deck's SRAMs. One tree per band was tried and
  made it worse.

The ECO stage (`flow/eco.tcl`) repairs setup and hold on the extracted
routes only where a check fails, and then routes every net again from its
guides. An incremental detailed route re-routes the neighbours of the
changed nets, clock trunk nets with their non-default rule among them, and
left seven of them open in r11f (as in r06 and r08).
