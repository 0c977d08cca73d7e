# Lebrija-TSI

Lebrija-TSI is the 2,048-slot subrate time-slot interchange of a cell-site
backhaul chip. Every 125 us frame it takes 2,048 octets from the line framers,
cuts them into 1, 2, 4 and 8-bit fragments, and writes each fragment to a
programmed bit offset of a programmed output slot, which leaves for the
pseudowire packetizer two frames plus 6 cycles later. It is one flat hard block,
`tsi`, in IHP SG13G2 at 115 MHz, with nine SRAMs, about 30,000 cells, a planned
clock trunk and six regional clock gates.

![Routed layout](runs/layout.png)

The design is **not signed off**. The last full sign-off run (r09, commit
4b4d7fc, recorded in `runs/signoff.csv`) passed 27 checks, DRC, LVS, routing,
electrical limits, setup, power and IR drop among them. It missed hold at the
fast corner by 0.024 ns on six scan inputs where a chain passes from the
egress region into a bank region. The project's clock script missed the
gates' clock pin spread (268 ps against 150 ps). Both misses are described
under Status, and the sign-off miss also stands in `signoff/pending`.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV on the extracted final
database, from `signoff run` and the project's own checks in run r09 at commit
4b4d7fc unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup | 115 MHz (8.6956 ns) | +0.290 ns | r09, 4b4d7fc |
| Hold, every corner and mode | 0 ns | -0.024 ns at the fast corner, 6 scan inputs (both modes); met elsewhere | r09, 4b4d7fc |
| clk_core insertion delay | 2.7 ns | 2.517 ns | r09, 4b4d7fc, clock script |
| clk_core skew | 0.6 ns | 0.512 ns | r09, 4b4d7fc, clock script |
| Regional gate clock pin spread | 150 ps | 268 ps (missed, `u_gate_bank2` at 1.257 ns) | r09, 4b4d7fc, clock script |
| clk_core flops behind the six gates | at least 85% | 91.3% (6,676 of 7,311) | r09, 4b4d7fc, clock script |
| Static IR drop per rail | 3% | 0.142% (1.71 mV) at the strap crossings | r09, 4b4d7fc |
| Any map's scatter time | 10,000 cycles | 5,884 cycles (front-loaded bursts, worst map) | r09, 4b4d7fc, testbench |
| Latency beyond two frames | 8 cycles | 6 cycles | r09, 4b4d7fc, testbench |
| Cells | about 30,000 | 29,489 at synthesis, buffers and ties aside | r09, 4b4d7fc |
| Starting utilization | 52% | 51.95% | r09, 4b4d7fc, utilization script |
| Aspect ratio | 1.5:1 | 2,245.44 x 1,496.88 um core | r09, 4b4d7fc |
| DRC, LVS | no marker | clean | r09, 4b4d7fc |

## Using it

You need the machine's installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, testbench with mutants, gate monitor, flow through global placement with its floorplan and scan check, early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan chains into `build/flow/` |
| `make final` | Clock tree, clock balance on global routes, routing with all repair ahead of detailed routing, fill and the GDS |
| `make signoff` | Every stage to GDS, the hand-off views, `signoff run`, then the project's own checks |
| `make handoff` | The hand-off views of the final database into `build/handoff/`: GDS, LEF, Liberty for each corner and mode, netlists with and without supplies, SPEF for each corner, SDC for each mode |
| `make handoff-update` | Copies the built LEF, Liberty and SDC into `handoff/`, which sign-off compares with each new build |
| `make handoff-check` | Reads every hand-off view back in OpenROAD, OpenSTA and Yosys, and places the block in a chip-level wrapper |
| `make handoff-compare` | Times each Liberty view against the block at its corner and mode, and writes `doc/handoff_timing.rst` |
| `make check-place` | Holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make gating` | The gate monitor on four testbench runs, with each gate's closed share (`make gating-doc` copies them into `doc/gating.rst`) |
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
- `doc/trunk_plan.rst`: the clock trunk's measured latencies at each gate, written by `make trunk-plan` (run r09).
- `doc/test_plan.rst`: the testbench's runs, and the run that covers each reset case.
- `doc/gating.rst`: the regional gates' rules, their checks and each gate's closed share, written by `make gating-doc`.
- `doc/handoff_timing.rst`: the timing models against the block's own timing, written by `make handoff-compare` (run r09).
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.

## Status

RTL freeze is declared at commit d56da0a, which made the bank queue's read
pointer one-hot after r06. Later RTL changes need a reason from a report, a
review or a failing test.

Closed: full RTL, reference model, testbench (12 runs, coverage 98.6% of
lines and 98.7% of branches, mutants 27 of 30 and 16 of 20 in control logic,
all in r09 at 4b4d7fc),
constraints for modes func and shift, the flow to GDS with the planned clock
trunk and gates, and the project's own checks (clock tree, clock slew, scan
shift, four-state reset, TopMetal2, utilization), each seen to fail on a bad
input (`make signoff-scripts-bad`). Coverage, mutants and the testbench run in
CI.

Open:

- Hold at the fast corner, -0.024 ns on six scan inputs between the egress
  and bank regions (`signoff/pending`). The route stage repairs hold on the
  global routes, and the skew between those regions moved by about 0.12 ns
  on the extracted routes.
- The gates' clock pin spread, 268 ps against 150 ps, from a 2 mm detour of
  `u_gate_bank2`'s branch round the east deck. This is a target of the
  project's clock script, which fails on it, and not a sign-off check.
- The locked limits plan 60,000 cells where the specification says about
  30,000 (`limits_cells` in `signoff/pending`). Nothing fails on it.

An incremental detailed route on the routed database re-routes the
neighbours of the nets it is given, clock trunk segments with their
non-default rule among them, and left trunk nets open twice (r06, r08). The
flow therefore does all repair before detailed routing and routes nothing
again afterwards.
