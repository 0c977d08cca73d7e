Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty; hold is at
the fast corner. Before the clock tree, clocks are ideal and parasitics are
estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 sizing
     - 2b8d06b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 523,454 (cells, depth 64)
   * - r02 first placement
     - 2b8d06b + depth 72
     - detailed placement
     - -0.066
     - -0.099
     - -0.262
     - 
     - 
     - 1,906,927 (57%)
   * - r03 clock tree
     - f20c26c (earlier version of the clock stage)
     - clock tree
     - 0.029
     - 0.000
     - 0.036
     - 
     - 
     - 
   * - r04 first route
     - f20c26c (earlier version of the route stage)
     - detailed route, extracted
     - -0.584
     - -0.584
     - -0.144
     - 0
     - 0
     - 858,410 cells
   * - r05 first sign-off
     - r04's database
     - full sign-off run
     - -1.397
     - -4.469
     - -0.068
     - 0
     - 0
     - 3,361,200 core
   * - r06 final stage
     - f20c26c
     - full sign-off run
     - -0.710
     - -1.22
     - met
     - 0
     - 14 (5 opens)
     - 1,998,425 (59%)
   * - r07 repair at global route
     - ab01a64
     - full sign-off run
     - -0.300
     - -1.326
     - -0.113
     - 0
     - 0
     - 2,022,701 (60.2%)
   * - r08 routed ECO
     - 9eabafb
     - full sign-off run
     - 0.134
     - 0.000
     - -0.052
     - 0
     - 16 (8 opens)
     - 2,030,622 (60.4%)
   * - r09 recorded
     - 4b4d7fc
     - full sign-off run, recorded
     - 0.290
     - 0.000
     - -0.024
     - 0
     - 0
     - 2,033,164 (60.5%)
   * - r09a branches at the default rule (not kept)
     - 4b4d7fc with the branches' rule removed in the clock stage
     - global route
     - 0.234
     - 0.000
     - 0.100
     - 0
     - 
     - 
   * - r09b delay on long scan hops (not kept)
     - 4b4d7fc with 38 delay cells in the route stage
     - detailed route, extracted
     - 0.428
     - 0.000
     - -0.043
     - 0
     - 
     - 
   * - r10 stage keys
     - fcc7748 on r09's databases
     - none (make -n and make -q)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11a branch paths across the east deck
     - 44c9d04 (trial)
     - global route
     - -1.106 (before balance)
     - 
     - -0.075
     - 0
     - 
     - 
   * - r11b planned clock nets routed first (not kept)
     - 44c9d04 with a clock route stage
     - detailed route, stopped (DRT-1231 on 77 pins)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r11c every clock net routed first (not kept)
     - a6a8e01
     - global route, hold repair
     - 1.138
     - 0.000
     - -0.552 (slow corner)
     - 0
     - 
     - 
   * - r11d ECO holding clock nets as special nets (not kept)
     - r09b's database
     - detailed route, crashed (signal 11)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11e ECO with the incremental route
     - r09b's database
     - detailed route, 14 of 38 planned nets re-routed
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11f kept flow, incremental ECO route
     - d24b60a, ECO stage of da959d5
     - full sign-off run
     - 0.273
     - 0.000
     - 0.017
     - 0
     - 15 (7 opens on planned clock nets)
     - 894,234 cells (60.4%)
   * - r11g a tree per band under the decoder and egress gates (not kept)
     - d24b60a with flow/cts.tcl changed
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r11h ECO with every net routed anew, sign-off
     - 91d1cab (ECO stage of e93bac0)
     - full sign-off run, recorded
     - 0.173
     - 0.000
     - 0.051
     - 0
     - 0
     - 894,234 cells (60.4%)
   * - r11i guides along the planned path for detoured clock nets (not kept)
     - 91d1cab with flow/route.tcl changed
     - detailed route, stopped (27 violations after 150 iterations)
     - 
     - 
     - 
     - 0
     - 27
     - 
   * - r12 decoder gate rule
     - 615f871 on the RTL of release 1.0
     - none (make gating, RTL testbench)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r12a deck channel, tap site, spines, clock wire model
     - e93f021 flow on the table port RTL (881bd03), stage by stage
     - detailed route and extraction
     - 0.406
     - 0.000
     - 0.031
     - 0
     - 0
     - 
   * - r12b a delay cell for every gate and group, second balance pass (not kept)
     - r12a with flow/cts.tcl and flow/balance.tcl changed
     - global route
     - 0.332
     - 0.000
     - 0.101
     - 0
     - 
     - 
   * - r12c compact deck-channel trees, stepwise sizing
     - r12b with flow/cts.tcl and flow/balance.tcl changed
     - global route
     - 0.370
     - 0.000
     - 0.100
     - 0
     - 
     - 
   * - r12d egress spine in the deck channel, sizing over every cell
     - 263cfa9, stage by stage
     - GDS, clock script
     - 0.569
     - 0.000
     - 0.048
     - 0
     - 0
     - 891,160 cells (60.3%)
   * - r12e release flow from a clean checkout
     - 47aeb76, make signoff
     - full sign-off run: failed electrical (fanout, two SRAM data pins' slew), rebuilt, record
     - 0.569
     - 0.000
     - 0.048
     - 0
     - 0
     - 891,160 cells (60.3%)
   * - r12f fanout cap per spine driver, SRAM pin buffers at 100 um
     - 7fa825f, make signoff from the clock stage
     - sign-off stopped once the two pins' slew failed again
     - 0.462
     - 0.000
     - 0.053
     - 0
     - 0
     - 
   * - r12g SRAM pin buffers stepped out of the SRAM edge (release 1.1)
     - ca55eb3, make signoff from the route stage, recorded at 95ec63e
     - full sign-off run, recorded (SIGNOFF PASS)
     - 0.448
     - 0.000
     - 0.057
     - 0
     - 0
     - 895,460 cells (60.4%)
   * - e1a ECO 1, routed in place
     - b1699c4, stages run by hand
     - routed; ``make eco1-changes`` only: 1,674 nets and 96 clock nets rerouted, 75 start cells moved
     - 
     - 
     - 
     - 
     - 0
     - 
   * - e1b ECO 1, other nets held as special nets
     - 7efdca3, make eco1-final
     - full sign-off run: failed equiv and gatesim (two ``bridge_rdata`` cones), routing, DRC and LVS (held nets' patches), goals (nets rerouted)
     - 
     - 
     - 
     - 0
     - 100 M2.b
     - 
   * - e1c proofs on outputs of their own, patches held
     - 4e30da9, make eco1-final
     - routed; ``make eco1-changes``: one clock net without wires after the repair, removed nets not counted
     - 
     - 
     - 
     - 
     - 0
     - 
   * - e1d repair outside an incremental global route
     - f2dfce7, make signoff from a clean checkout, recorded
     - full sign-off of both levels: release 1.1 SIGNOFF PASS; ECO level every check but rebuilt (no committed views yet); ``eco1-changes`` failed one clock net
     - 0.447
     - 0.000
     - 0.056
     - 0
     - 0
     - 
   * - e1e release 1.2
     - 290e418, make signoff from a clean checkout; views committed at 383d7a7
     - full sign-off of both levels: release 1.1 SIGNOFF PASS (30 passed); ECO level every check but rebuilt, then recorded and released on the same database (SIGNOFF PASS); every project script passed on both
     - 0.447
     - 0.000
     - 0.057
     - 0
     - 0
     - 
   * - p1a clock buffers sized by load alone (release 1.3)
     - 937291a before commit, make cts
     - clock stage: insertion 3.035 ns, clock power estimate 3.85 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1b trees behind the gates sized for delay
     - 937291a, make cts
     - clock stage: insertion 2.857 ns, skew 0.496 ns, estimate 3.96 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1c a second tree builder call for the ungated flops at 120 um
     - 937291a with edits, make cts
     - failed: the tree builder stopped with CTS-0065 on its second call; dropped
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1d spare clusters placed, stranded registers beside their leaf
     - a2f77fe with edits, make cts
     - clock stage: insertion 2.736 ns, skew 0.483 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1e the clock stage script edited while the stage ran
     - a2f77fe with edits, make cts
     - failed: the stage stopped on a shifted script line; run again as p1f
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1f slowest gated groups taken up a size
     - a2f77fe with edits, make cts
     - clock stage: insertion 2.669 ns, skew 0.416 ns, estimate 4.14 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1g gated leaves buf_4 only up to 50 fF
     - 54a186d with edits, make cts
     - clock stage: insertion 2.762 ns, skew 0.606 ns, from buf_1 evening cells in front of whole leaves; dropped
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1h inner levels only taken up, buf_8 gated placeholders
     - 54a186d with edits, make cts and the balance stage
     - global route: insertion 2.576 ns, skew 0.429 ns, gate spread 91 ps, estimate 4.14 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1i early gates' branch chains taken down to buf_8 and buf_4
     - 54a186d with edits, make cts
     - clock stage: gates 0.24 ns later, insertion 2.886 ns; dropped
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1j dummy loads off the ungated trees (release 1.3 candidate)
     - 77f0a53 (flow), make signoff of 04c2eb6, recorded
     - full sign-off run: every check but electrical (one 600 um net at 2.96 ns) and rebuilt (release 1.1's views); power 10.24 mW, clock 3.61 mW
     - 0.192
     - 0.000
     - 0.057
     - 0
     - 0
     - 864,843 cells (59.5%)
   * - p1k slow routed nets buffered in the ECO stage (release 1.3 candidate)
     - 5abe469 (flow), make signoff of 0f0bb73, recorded; views committed
     - full sign-off run: every check but rebuilt (release 1.1's views), which passed once p1k's views were committed; every project script passed; power 10.24 mW, clock 3.61 mW
     - 0.069
     - 0.000
     - 0.055
     - 0
     - 0
     - 864,972 cells (59.5%)
   * - p1l release run of release 1.3 (``runs/release_1.3.rst``)
     - make signoff of a clean checkout of 0e3ec87, build/ empty, 8 threads
     - full sign-off run in one go: SIGNOFF PASS, 30 passed, rebuilt and record included; every project script passed; final database bit-identical to p1k's
     - 0.069
     - 0.000
     - 0.055
     - 0
     - 0
     - 864,972 cells (59.5%)
   * - ECO 2 first edit, route only (``runs/e2_gap_fill_eco.rst``, First edit)
     - e3a2d74 on p1k's final database, 4 threads for the ECO stages
     - scratch route failed: 1 Metal2 spacing marker at bit 3's gate pin beside a held clock wire after 64 iterations, on Metal2 to Metal4 and again on Metal1 to Metal4; the gap term was moved to the valid stage's buffer
     - 
     - 
     - 
     - 0
     - 1 (router)
     - 
   * - e2a ECO 2 candidate, release 1.4 (``runs/e2_gap_fill_eco.rst``)
     - the flow of 2fe4ef2 on p1k's final database, 4 threads for the ECO stages
     - metal-only ECO routed (22 nets, 8 spares) and signed off with --record: 30 passed, goals failed on the testbench's latency figure (10 for 6), fixed in the testbench patch
     - 0.066
     - 0.000
     - 0.055
     - 0
     - 0
     - 864,972 cells (59.5%)
   * - e2b release run of release 1.4 (``runs/release_1.4.rst``)
     - make signoff of a clean checkout of 06b46da, build/ empty, 8 threads
     - both levels signed off in one go: SIGNOFF PASS tsi (30 passed) and tsi_eco2 (31 passed), rebuilt and record included; every project script passed on both; databases bit-identical to p1l's and e2a's
     - 0.066
     - 0.000
     - 0.055
     - 0
     - 0
     - 864,972 cells (59.5%)
   * - f1a release 1.5, laid out anew (``runs/f1_reset_faults.rst``)
     - db1eda2, ``make final``, 8 threads
     - routed and extracted: insertion 2.630 ns, skew 0.507 ns, but the gates within 191 ps against 150; stopped in the ECO stage
     - -0.073
     - -0.089
     - 0.003
     - 0
     - 0 (router)
     - 
   * - f1b ECO stage evening the gates
     - 47f89bd on f1a's routed database
     - signed off with the gates within 97 ps, but the new delay cell had no supply pins and its net was open; hold -0.001 ns
     - 
     - 
     - -0.001
     - 0
     - 
     - 
   * - f1c ECO stage, cell released from dont_touch, hold below 30 ps repaired
     - c893ace on f1a's routed database
     - the new cell's net still unrouted (made before the incremental route opened); sign-off's parasitics check failed
     - 
     - 
     - 
     - 0
     - 
     - 
   * - f1d candidate of release 1.5 (``runs/f1_reset_faults.rst``)
     - 4507b27 on f1a's routed database, views and record committed at 61cc518
     - signed off with --record: 29 passed, rebuilt failed on release 1.3's views alone; every project script passed
     - 0.267
     - 0.000
     - 0.058
     - 0
     - 0
     - 862,116 cells (59.4%)
   * - f1e release run of release 1.5 (``runs/release_1.5.rst``)
     - make signoff of a clean checkout of 61cc518, build/ empty, 8 threads
     - signed off in one go: SIGNOFF PASS tsi (30 passed), rebuilt and record included; every project script passed; databases bit-identical to f1d's
     - 0.267
     - 0.000
     - 0.058
     - 0
     - 0
     - 862,116 cells (59.4%)
   * - s1 scatter time bound (``runs/s1_scatter_bound.rst``)
     - 185827f, and the CI run of dbc508a
     - RTL simulation of 273 scatters: every one within 2,048 + F - S + 16 plus its counted waits, 16 reached; longest 5,884
     - 
     - 
     - 
     - 
     - 
     - 
