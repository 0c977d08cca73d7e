ECO 2: idle code in the gaps, metal-only
========================================

ECO 2 adds ``gap_fill``, bit 8 of ``IDLE_CODE``, to release 1.3 as a
metal-only change. Eight spare cells of release 1.3 are connected in metal on
its final database, 22 nets are routed again on Metal1 to Metal4 with every
other net held, and no cell is added, removed, moved or resized. The start
database is release 1.3's final database as ``make`` rebuilds it. In this
checkout it came from candidate p1k, whose sha256 equals that of the release
run p1l. Run e2a is the ECO level built on it with the flow of commit
2fe4ef2 and signed off with ``--record``. The release run e2b rebuilt e2a's
database bit for bit and signed off both levels (``runs/release_1.4.rst``).

Feasibility study
-----------------

``flow/eco2_study.tcl`` maps each part of the plan onto release 1.3's netlist
and database before any change, from the registers that the RTL names. Its
output is ``runs/e2a_study.txt``. The queries live in ``flow/eco2_plan.tcl``,
which the edit uses too, so the study and the edit cannot disagree.

.. list-table:: Tapped nets
   :header-rows: 1
   :widths: 26 22 10 10 32

   * - Role
     - Net, driver
     - Loads before
     - Loads after
     - Release 1.3 wiring
   * - Write select, low, at the root of its buffer tree (R34)
     - ``_22124_``, nand2_1
     - 2
     - 3
     - Metal1 to Metal4
   * - ``request_wdata[8]``
     - register Q
     - 3
     - 4
     - Metal1 to Metal3
   * - Core reset, the idle code registers' net with room
     - ``net13223``, buf_1
     - 4
     - 5
     - Metal1 to Metal3
   * - Clock leaf
     - ``clknet_5_7__leaf_clock_free_deck_1_1_net``, buf_2
     - 4
     - 5
     - Metal1 to Metal3
   * - ``IDLE_CODE`` read select, low (the select itself drives 8)
     - ``_23227_``, inv_1
     - 2
     - 3
     - Metal1 to Metal3
   * - Bit 8 register terms, one input of the nand2 that forms bit 8's
       register data
     - ``_22971_``, a22oi_1
     - 1
     - 1
     - Metal1, Metal2
   * - Valid stage ``u_egress.valid_stage[5]``
     - register Q
     - 3
     - 2
     - Metal1 to Metal4
   * - Scan enable leaf nearest the egress cluster
     - ``net15704``, buf_1
     - 6
     - 7
     - Metal1 to Metal4
   * - Tie nets of the two clusters
     - five ``spare_4_*_low_*`` nets
     - 3 to 8
     - 0 to 7
     - Metal1 to Metal3

No tapped net reaches eight loads, and none has Metal5 or Via4 in its
wiring. The study first placed the read-back term on bit 8's register data
net itself, ``_22973_``. That net runs on Metal5 and would have been routed
again, so the term joins one input of the gate that forms it instead (R35).
The ``IDLE_CODE`` select already drives eight loads, so the read term takes
its inverted copy (R34).

.. list-table:: Spares used
   :header-rows: 1
   :widths: 34 26 20 20

   * - Function
     - Spare
     - Master
     - Place (um)
   * - gap_fill register
     - ``spare_4_4_dfrbp_0``
     - dfrbp_1
     - 894.24, 899.64
   * - gap_fill hold mux (D = write ? wdata[8] : Q)
     - ``spare_4_4_mux2_0``
     - mux2_1
     - 910.08, 899.64
   * - Bit 8 read term (select and gap_fill)
     - ``spare_4_4_nor2_0``
     - nor2_1
     - 898.08, 903.42
   * - Bit 8 register terms, inverted
     - ``spare_4_4_inv_0``
     - inv_2
     - 903.84, 903.42
   * - Bit 8 register terms with the read term
     - ``spare_4_4_nor2_1``
     - nor2_1
     - 900.00, 903.42
   * - gap_fill outside shift (gap_fill and not scan_en)
     - ``spare_4_3_nor2_0``
     - nor2_1
     - 898.08, 703.08
   * - Valid stage NOR gap_fill
     - ``spare_4_3_nor2_1``
     - nor2_1
     - 900.00, 703.08
   * - Valid stage OR gap_fill
     - ``spare_4_3_inv_0``
     - inv_2
     - 903.84, 703.08

The new wires are short: the longest are gap_fill's inverted output to the
egress cluster (200 um between cells, 219 um routed), ``request_wdata[8]`` to
the hold mux (262 um between cells) and the gap term to bit 7's gate (253 um).
No wire approaches 500 um, so no spare buffer was used as a repeater.

Gap term (R33). The valid stage has three loads: the buffer ``fanout15283``,
whose loads are the gates of ``egr_data[0]`` to ``[6]`` and the scan input of
``u_table_port.slot_mask_data[60]``, bit 7's gate ``_24812_``, and
``egr_valid``'s input. The ECO drives the buffer and bit 7's gate from (stage
OR gap_fill) and leaves ``egr_valid`` on the stage. The scan input behind the
buffer would then see gap_fill too, so gap_fill enters the term through
(gap_fill AND NOT scan_en). In shift the chain carries the stage alone. In
the functional mode ``scan_en`` is low and the scan input is not used, so the
term is the plan's. Sign-off compares the netlist with the patched RTL with
``scan_en`` and ``test_mode`` low (``[[inserted]]``).

Read-back. The term joins bit 8's register data at ``_47483_/A``, two gates
ahead of the response register's input ``_47513_``, where the lane data
enters at ``B2``. No ECO gate sits on the lane data path, which holds release
1.3's worst setup endpoint (``bridge_rdata[1]``). The worst path through the
read-back point had 5.056 ns of slack on release 1.3's database.

Clock leaf. Every ungated ``clk_core`` leaf within 120 um of the flop holds
four or five sinks, with arrivals from 2.200 to 2.246 ns, against release
1.3's register arrivals of 2.056 to 2.632 ns. The leaf chosen,
``clknet_5_7__leaf_clock_free_deck_1_1_net``, has four sinks at 2.212 ns,
42 um away, so the added pin moves it well inside the spread.

Reset. The flop's reset is ``net13223``, a net of the core reset tree that
already drives one of the idle code registers and had four loads.

Every part fits in two clusters, so no placed cell was needed and signoff/pending
has no row for the metal-only target (R36).

First edit, and why it changed
------------------------------

The first edit followed the plan's gap term to the letter. It moved the seven
gates of ``egr_data[0]`` to ``[6]`` off the buffer's output net and bit 7's gate
off the stage, onto (stage OR gap_fill) from one nor2 and one inverter, and
left the scan input on the buffer. The scratch route left one marker after 64
iterations, in two runs (routing on Metal2 to Metal4, then on Metal1 to
Metal4): Metal2 spacing between the new net and
``clknet_4_4__leaf_clock_spine_decoder_deck_0_net`` at bit 3's gate pin
(``_24900_/B``), where the held clock wire ends 0.4 um below the pin and the
router's access sat 5 nm off release 1.3's track. Driving the buffer's input
instead leaves that pin and the buffer's whole net untouched, at the cost of
one more nor2 and the shift block above. The route then had no marker.

Changes and routing
-------------------

The edit (``flow/eco2_edit.tcl``) takes each used spare input off its tie
net, connects the spares as the study planned, and lists every net whose
pins changed. The route (``flow/eco2_route.tcl``) holds every other net as
special wiring in a scratch database read from the DEF, routes the listed
nets there, and splices their wiring back. The router takes a net whole, so
the 13 existing nets whose pins changed (5 of them tie nets) were routed again whole.
None had Metal5 or Via4 before, and the leaf's other four sinks were timed on
the new route.

.. list-table:: Nets routed by the ECO, run e2a (``make eco2-changes``)
   :header-rows: 1
   :widths: 46 27 27

   * - Net
     - Release 1.3 layers, length
     - Release 1.4 layers, length
   * - ``_22124_``
     - M2 to M4, 68 um
     - M2, M3, 97 um
   * - ``_22971_``
     - M2, 6 um
     - M2, M3, 114 um
   * - ``_23227_``
     - M2, M3, 9 um
     - M2, M3, 31 um
   * - ``clknet_5_7__leaf_clock_free_deck_1_1_net``
     - M2, M3, 56 um
     - M2, M3, 87 um
   * - ``net13223``
     - M2, M3, 197 um
     - M2, M3, 233 um
   * - ``net15704``
     - M2 to M4, 148 um
     - M2, M3, 187 um
   * - ``u_egress.valid_stage[5]``
     - M2 to M4, 334 um
     - M2, M3, 264 um
   * - ``u_table_port.request_wdata[8]``
     - M2, M3, 46 um
     - M2 to M4, 298 um
   * - Nine new nets (``eco2_*``)
     - none
     - M2 to M4, 748 um together
   * - Five tie nets
     - M2, M3, 103 um together
     - M2, M3, 56 um together (one has no load left and no wire)

The scratch route took 196 s (detailed route 167 s) on 4 threads, with 0
markers and 0 antenna violations, so no jumper was needed. ``make
eco2-changes`` found 0 cells added, removed, resized or moved, fill included,
one clock sink added (the flop), 22 nets rerouted, all of them listed, all on
Metal1 to Metal4, and no other net or special net changed.

A flat XOR of release 1.3's GDS against the ECO's (``flow/analysis/eco2_masks.py``,
``runs/e2a_masks.txt``) found differences on Metal1 (4 small polygons at the
spares' pins), Via1, Metal2, Via2, Metal3, Via3 and Metal4 only, all between
x 804 and 987 um and y 596 and 1,079 um. Activ, GatPoly, Cont, pSD, NWell,
Via4, Metal5, TopVia1 and TopMetal1 are the same.

Judged at global route
----------------------

``make eco2-judge`` makes the connections in a session on release 1.3's
database, routes the changed nets globally, and compares the global-route
estimate before and after. Release 1.3's ten worst setup endpoints kept their
estimated slack to the picosecond, the registers' earliest and latest clock
arrivals did not move, and the chosen leaf's sinks moved 20 ps later, inside
the spread. The estimate places every arrival about 1.4 ns later than
extraction does, so only its differences were read. The coupling that the new
wires add was read on the extracted database below, not at global route.

Timing on the extracted database
--------------------------------

``make eco2-timing`` (``runs/e2a_eco2_timing.txt``) times both databases
with extracted parasitics at both corners, in the functional mode.

* The new paths have at least 4.49 ns of setup slack and 0.16 ns of hold
  slack (the hold mux's feedback).
* The leaf's four other sinks moved from 2.212 ns to 2.231 to 2.233 ns, and
  the flop's pin is at 2.233 ns.
* Of release 1.3's ten worst setup endpoints, ``bridge_rdata[1]`` lost 3 ps
  (0.069 to 0.066 ns), two others 2 to 3 ps, and seven are unchanged. Its
  path shares no net with the ECO, so the 3 ps are coupling from the new
  wires beside it. The ten worst hold endpoints moved by 1 ps at most.

Sign-off of run e2a
-------------------

``make eco2-signoff-command SIGNOFF_ARGS=--record`` at commit 2fe4ef2, on e2a's
database with release 1.4's views committed, printed::

    SIGNOFF FAIL tsi_eco2 (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

Every check of the layout passed: frozen (14 of 14, with 0 cells added,
removed, resized or moved and 22 nets rerouted), equiv, rtl, gatesim,
routing, antenna, drc (0 markers), lvs, slack, electrical, power, ir and
rebuilt (9 of 9). The one failure was the goal
``bench_max_egress_extra_cycles: 10 (at most 8)``. The testbench patch's new
sweep in ``scatter_enable`` runs frames two cycles longer than a frame, and
release 1.3's latency measure counts against two nominal frames, so across
them it read 6 + 2 x 2. The workload run reads 6 cycles, as before. The
measure was corrected in the testbench patch, and the design was not changed.
The run wrote its 17 figures into ``runs/signoff.csv``, none of which depends
on that measure. After the fix, ``signoff run`` with only its bench check
gave ``bench_max_egress_extra_cycles`` 6, and ``make eco2-function`` read 6
cycles in every run that measures it. The goal itself is judged again in the
release run.

Sign-off's equiv was also run once by hand, from a configuration kept in
``build/`` only, on the edited database before routing (6 of 6 items passed)
and on release 1.3's unchanged database against the same patched synthesis.
The second failed as it should: 9 of 7,350 registers' next states differ
(``egr_data[0]`` to ``[7]`` and ``bridge_rdata[8]``), and
``u_table_port.gap_fill`` has no partner. ``make eco2-signoff-scripts`` passed every script on the
same database: clock tree, clock slew, scan shift through all eight chains,
four-state reset, gating, TopMetal2, utilization, and ``eco2-changes``.

Release 1.3 against release 1.4
-------------------------------

Release 1.3 is its release run p1l, release 1.4 run e2a. Figures at the slow
corner with 5% OCV on the extracted databases, power on sign-off's workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (p1l)
     - Release 1.4 (e2a)
   * - Setup slack, clk_core
     - +0.069 ns
     - +0.066 ns
   * - Hold slack, every corner and mode
     - +0.055 ns
     - +0.055 ns
   * - clk_core insertion delay, skew (clock script)
     - 2.632 ns, 0.576 ns
     - 2.632 ns, 0.576 ns
   * - Regional gate clock pin spread
     - 124 ps
     - 124 ps
   * - clk_core flops behind the gates
     - 90.9% (6,607 of 7,272)
     - 90.8% (6,607 of 7,273)
   * - Register clock pin slew, typical corner
     - 99 ps
     - 99 ps
   * - Power on the workload, of it the clock network
     - 10.24 mW, 3.61 mW
     - 10.25 mW, 3.61 mW
   * - Static IR drop
     - 0.050% (0.60 mV)
     - 0.050% (0.60 mV)
   * - Placed cells, cell area
     - 50,120, 864,972 um2
     - 50,120, 864,972 um2
   * - DRC, LVS
     - clean
     - clean
   * - Masks changed against release 1.3
     - none
     - Metal1 to Metal4, Via1 to Via3

What was not done or not checked
--------------------------------

* Existing nets were routed again whole, not extended with a branch, because
  the router takes a net whole. R35's fallback holds: none had Metal5 or Via4,
  and the leaf was timed on its new route.
* ``gap_fill`` is blocked by ``scan_en`` only, not by ``test_mode``, so in a
  capture cycle the flop is an uncontrolled input of ``egr_data`` and
  ``bridge_rdata[8]``. ``test_mode``'s nets near the egress cluster either run
  on Metal5 or lie 520 um away.
* The scan input behind the valid stage's buffer sees (stage OR gap_fill) in
  the functional mode, where it is not used. This goes beyond the plan's rule
  that the term drives no load outside ``egr_data``'s cones.
* The scratch route's antenna repair by jumpers was never exercised, since no
  antenna arose.
* The spare flop keeps its name (``spare_4_4_dfrbp_0``). Renaming it to the
  RTL register's name made sign-off's placement and clock_tree checks count a
  removed and an added cell, and equivalence does not need the name.
* Release 1.3's unit benches and formal proofs were not run on the patched
  RTL.
* The study prints a FAIL line for a tapped net over eight loads or with
  Metal5 wiring, but does not stop. On the first plan it printed two (the
  ``IDLE_CODE`` select at nine loads, and bit 8's register data net on
  Metal5), which led to the taps above. The edit stops on a net over eight
  loads, and no bad input has exercised that stop. The route stage's refusal
  of a net with Metal5 wiring is exercised by ``make eco2-route-bad``.
