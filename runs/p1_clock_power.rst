p1a to p1k: the clock tree sized for power
==========================================

Release 1.3 builds release 1.2's function again with the clock network sized
for power. Release 1.2's tree held 1,411 sg13g2_buf_16 of its 1,693 clock
cells, and sign-off's power check gave its clock network 8.22 mW of the
block's 14.93 mW. The trunk, tap, gates, spines and padding are placed as in
release 1.1, and ``flow/cts.tcl`` then sizes every other buffer by the load
that it drives at the slow corner, leaves first.

The runs were made at 8 threads on the clock stage of one placement, and
judged with ``make clock-report`` (``flow/clock_report.tcl``) at the clock
stage and at global route. Its power estimate scales each cell behind a gate
by the gate's open share on sign-off's workload. On release 1.1's final
database it read 8.210 mW against sign-off's 8.198 mW, and at the clock stage
and at global route it reads 2.6% and 4.1% above the extracted figure.
Insertion delay is the latest clk_core flop clock pin at the slow corner with
the late derate.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Clock power estimate (mW)
   * - p1a
     - every buffer by load: buf_2 leaves up to 45 fF, buf_4 inner levels up to 90 fF
     - 3.035
     - 0.511
     - 3.85
   * - p1b
     - trees behind the gates from buf_4 leaves and buf_8 inner levels
     - 2.857
     - 0.496
     - 3.96
   * - p1c
     - a second tree builder call for the ungated flops at 120 um
     - stopped (CTS-0065)
     -
     -
   * - p1d
     - spare cells placed, stranded registers hung beside their leaf
     - 2.736
     - 0.483
     -
   * - p1f
     - slowest gated groups taken up a size until their mean meets 2.40 ns
     - 2.669
     - 0.416
     - 4.14
   * - p1g
     - gated leaves buf_4 only up to 50 fF
     - 2.762
     - 0.606
     -
   * - p1h
     - R32's step behind the gates, inner levels only taken up, buf_8 placeholders on gated padding, wider evening cells
     - 2.596
     - 0.415
     - 4.04
   * - p1i
     - early gates' branch chains taken down to buf_8 and buf_4
     - 2.886
     - 0.446
     -
   * - p1j
     - p1h with the dummy loads taken off the ungated trees and buf_4 inner cells up to 90 fF there
     - 2.596
     - 0.417
     - 3.80

All figures are at the clock stage. p1e stopped because its script was edited
while the stage ran.

p1a sized every buffer for power alone. The leaves' delay rose from 0.134 ns
to 0.245 ns and the regional trees' by 0.16 to 0.28 ns, so the latest bank
register came 0.45 ns past release 1.1's. The trees behind the gates set the
insertion delay and their gates are closed 82 to 95% of the workload, so from
p1b they start at buf_4 leaves and buf_8 inner levels, which costs about
0.15 mW.

In p1b the latest registers were those that the tree builder left over 200 um
from their leaf and that got a buffer of their own below the leaf, a level
later than their group. From p1d such a buffer hangs beside the leaf, or a
level higher, where the evening step delays it.

p1f took the slowest gated groups up one size at a time. Larger leaves loaded
the level above them and gained nothing, while larger inner levels took a
decoder group 0.12 ns earlier. The decoder's gate is open 13.9% of the time,
so its buf_16 cost 0.19 mW. In p1g the gated leaves between 50 and 90 fF took
a buf_8, which made their registers early, and the evening step put a buf_1 in
front of whole leaves, whose 400 ps edge made them 0.3 ns late.

p1h kept buf_4 leaves up to 90 fF behind the gates and gave a buf_8 only to a
leaf over 10 fF above its group's median (R32). Only the inner levels are
taken up, and evening cells are a buf_2, or a buf_4 for more than three loads.
The placeholders in front of the gated groups are a buf_8 again, since a buf_4
there had added 0.15 to 0.2 ns to the regions that set the insertion delay.

p1i took the early gates' branch chains down to buf_8 and buf_4 where the gate
still arrived before the latest one. The latest gate's chain was taken down as
well, and the gates' clock pins moved 0.24 ns later. That step was dropped.

p1j removes the tree builder's 92 dummy loads from the ungated trees, whose
only task is to even out the loads of its own buf_16 tree, and lets buf_4
drive inner nets up to 90 fF there. At global route it read::

    Clock power      3.879 mW on the workload at the typical corner
                     ahead of the gates 2.485, behind the gates 1.345, ring tree 0.048
    Insertion        2.576 ns at u_bank_queue_2.storage[9][4]$_DFFE_PP_/CLK (limit 2.7 ns)
    Skew             0.404 ns over 7285 clk_core register clock pins (limit 0.6 ns)
    Gate spread      91 ps over 6 gates (limit 150 ps)
    Clock pin slew   105 ps at the typical corner (limit 150 ps), 171 ps at the slow corner

Release 1.1 read 2.604 ns, 0.434 ns and 85 ps there, with an estimate of
8.54 mW.

p1j and p1k: the candidate runs
-------------------------------

p1j ran the flow from p1j's clock stage to GDS and ``make signoff
SIGNOFF_ARGS=--record`` (flow of commit 77f0a53, make signoff of 04c2eb6).
Sign-off passed every check but two. The rebuilt check compared release
1.1's views, as expected. The electrical check found one net with a 2.96 ns
edge at the slow corner against the Liberty limit of 2.507 ns: the route
stage's repair had put a buffer (``wire17874``) over ``u_slot_pointer``, and
legalization moved it to the west end of the D2 channel, so the net from
``_47277_`` (an sg13g2_a21oi_2 in the channel below) ran 600 um round the
west deck with 394 fF of wire.

The ECO stage (``flow/eco.tcl``) now drives every routed net whose edge passes
1.5 ns at the slow corner from an sg13g2_buf_8 beside its driver. In p1k (flow
of commit 5abe469, make signoff of 0f0bb73, recorded) it buffered two nets
and routed every net again, and sign-off printed::

    PASS  electrical   19 of 19 items passed, 135 s
    PASS  power        4 of 4 items passed, 288 s
    SIGNOFF FAIL tsi (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

with ``signoff-scripts: 7 passed, 0 failed``. p1k's views were then committed,
and ``signoff run --only rebuilt`` on the same database passed 9 of 9 items.
Setup fell from +0.192 ns in p1j to +0.069 ns, on
``u_table_port.bridge_rdata[1]`` through the same cross-deck logic
(``runs/p1k_paths.txt``). No ECO cell is on that path. The stage's full
re-route gave one of its nets 17 fF of coupling to a new neighbour, which cost
0.107 ns (``runs/p1k_margins.rst``).

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is run e1e (commit 290e418), release 1.3 the candidate run p1k.
Power is sign-off's on the workload (typical corner, mode func), split by
``flow/power_split.py`` (``doc/power_split_release_1_2.rst``,
``doc/power_split_release_1_3.rst``). Clock figures are the project's clock
script at the slow corner with 5% OCV on the extracted database, and cell
counts are ``make clock-report`` on the final databases
(``runs/p1k_clock_network.txt``).

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (e1e)
     - Release 1.3 (p1k)
   * - Root mux, trunk and tap
     - 0.105
     - 0.101
   * - Heads and branch chains
     - 0.879
     - 0.636
   * - Trees of the ungated flops
     - 4.165
     - 1.382
   * - Trees of the SRAM clock pins
     - 0.354
     - 0.113
   * - Padding and the ``clk_scan`` feed
     - 0.165
     - 0.100
   * - Behind bank0, bank1, bank2, bank3
     - 0.312, 0.401, 0.398, 0.364
     - 0.159, 0.212, 0.202, 0.186
   * - Behind the decoder and egress gates
     - 0.619, 0.353
     - 0.308, 0.180
   * - Ring tree
     - 0.101
     - 0.032
   * - **Clock network** (``clock_power_mw``)
     - **8.218**
     - **3.609**
   * - Flops (``sequential_power_mw``)
     - 5.521
     - 5.452
   * - SRAMs
     - 0.563
     - 0.563
   * - Other logic
     - 0.634
     - 0.617
   * - **Block** (``power_mw``)
     - **14.935**
     - **10.241**

.. list-table:: Clock cells by master
   :header-rows: 1

   * - Master
     - Release 1.2
     - Release 1.3
   * - sg13g2_buf_16
     - 1,411
     - 85
   * - sg13g2_buf_8
     - 24
     - 246
   * - sg13g2_buf_4
     - 6
     - 965
   * - sg13g2_buf_2
     - 2
     - 167
   * - sg13g2_buf_1, delay cells
     - 9, 32
     - 13, 21
   * - Inverters, each a dummy load
     - 201
     - 121
   * - Gates, muxes, antenna diodes
     - 6, 2, 0
     - 6, 2, 5
   * - **All**
     - **1,693**
     - **1,631**

Of release 1.3's 85 buf_16, 15 are the trunk, tap and gate branch chains, 3
drive long SRAM and ungated spines, and 67 drive inner nets of the gated
regions whose loads pass 120 fF. Release 1.2 had 217 buf_16 ahead of the
gates, 1,175 behind them and 19 in the ring tree.

.. list-table:: Clock targets and the rest
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 (e1e)
     - Release 1.3 (p1k)
   * - Leaves, of them with 7 or 8 sinks
     -
     - 1,094, 681
     - 1,099, 692
   * - Sinks per leaf, ungated groups
     - 
     - 3.9 to 5.8
     - 4.3 to 5.1
   * - Insertion delay
     - 2.7 ns
     - 2.596 ns
     - 2.632 ns
   * - Skew (project script), sign-off's clock_skew_ns
     - 0.6 ns
     - 0.445 ns, 0.289 ns
     - 0.576 ns, 0.549 ns
   * - Gate clock pin spread, global route and extracted
     - 134 ps, 150 ps
     - 103 ps extracted
     - 91 ps, 124 ps
   * - clk_core flops behind the gates
     - 85%
     - 90.9%
     - 90.9%
   * - Slowest register clock pin slew, typical and slow corner
     - 150 ps at typical
     - 61 ps, 100 ps
     - 99 ps, 158 ps
   * - Setup slack, clk_core
     - 0 ns
     - +0.447 ns
     - +0.069 ns
   * - Hold slack, every corner and mode
     - 0 ns
     - +0.057 ns
     - +0.055 ns
   * - Static IR drop
     - 3%
     - 0.087% (1.05 mV)
     - 0.050% (0.60 mV)
   * - Placed cells, cell area, utilization
     -
     - 49,538, 898,658 um2, 60.5%
     - 50,120, 864,972 um2, 59.5%

Left open
---------

- The skew of 0.576 ns leaves 24 ps to the limit. The ungated flops span
  0.36 ns on the extracted database, from 2.056 ns, against 0.24 ns at global
  route, and bank 0's tree came 0.14 ns later extracted than at the clock
  stage, which made its registers the latest. ``runs/p1k_margins.rst``
  traces both to the global route estimate's layer capacitance, to bank 0's
  gate driving an 89 um net, and to two flops that the evening step leaves
  0.13 ns early.
- The ungated groups' leaves hold four to five sinks, not the plan's seven or
  eight: their flops lie over 60 um apart, and merging leaves within 100 um
  found no pair.
- Setup slack fell from +0.447 ns to +0.069 ns. The two figures belong to
  different endpoints. The same start and end had +2.168 ns in e1e, and in
  p1k synthesis joined the address decode with slot table flops near the
  west deck, so the path crosses the deck twice (``runs/p1k_margins.rst``).
- A decoder leaf buffer (``clknet_4_10__leaf_clock_spine_decoder_deck_1_net``,
  sg13g2_buf_8) drives no load after the evening step.
- The 665 ungated flops draw 3.14 mW, more than the whole clock network. A
  local gate in front of them is an RTL change, outside this release.
