p1k: the skew and setup margins
===============================

Release 1.3's candidate run p1k (flow of commit 5abe469) passed sign-off with
two thin margins: a clk_core skew of 0.576 ns against the specification's
0.6 ns, and a setup slack of +0.069 ns on ``u_table_port.bridge_rdata[1]``.
This record traces both on p1k's own databases and compares them with release
1.2 (run e1e). No flow script, constraint or setting was changed, and the
proposals at the end have not been run.

How the figures were made
-------------------------

Every figure is at the slow corner (1.08 V, 125 C) in mode func, with 5% OCV,
as the late rising arrival, which is how the project's clock script measures
insertion and skew. Three parasitic views were used:

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - Clock stage
     - ``4_cts.odb``, placement estimate with the clock stage's own clock wire RC
   * - Global route
     - ``5_1_global_route.odb``, ``estimate_parasitics -global_routing`` on the
       stored guides, with the platform's layer RC and capacitance x1.12
   * - Extracted
     - ``6_final.odb`` with the flow's ``6_final.spef``, capacitance x1.12

``flow/analysis/clock_arrivals.tcl`` writes every clock cell and register
clock pin of the clk_core tree with its arrivals, edges and output net, and
``flow/analysis/clock_nets.py`` compares the stages net by net, with each
routed net's length by layer read from the final DEF. For example::

    ANALYSIS_DB=build/flow/5_1_global_route.odb ANALYSIS_PARASITICS=global_route \
      ANALYSIS_OUT=build/analysis/p1k_gr.txt ANALYSIS_SPEF_OUT=build/analysis/p1k_gr.estimated.spef \
      openroad -threads 4 -exit -no_init flow/analysis/clock_arrivals.tcl
    python3 flow/analysis/clock_nets.py --stage gr build/analysis/p1k_gr.txt build/analysis/p1k_gr.estimated.spef \
      --stage ext build/analysis/p1k_final.txt build/flow/6_final.spef --def build/flow/6_final.def \
      --sink 'u_bank_queue_0.storage[25][1]$_DFFE_PP_/CLK'

``flow/analysis/path_stages.tcl`` reports one endpoint's worst setup path on a
routed database with its SPEF, and lists each driver's place and the span of
its net. On p1k's final database it gives the same +0.0688 ns as sign-off's
timing report, and the clock script's figures come out again: latest pin
2.632 ns, earliest 2.056 ns and skew 0.5765 ns (e1e: 0.445 ns). At the clock stage it reads bank 0's latest pin 5 ps earlier than
the trunk plan's drift table, because that table was written in the clock
stage's own session.

e1e builds release 1.1's database first and then applies its ECO, so the clock
tree of e1e is release 1.1's. Its clock stage and global route figures below
come from that release 1.1 level of e1e's build.

Skew
----

On the extracted database the skew runs from two ungated flops in the deck
to bank 0's latest register.

.. list-table:: Earliest and latest register clock pins, run p1k (ns)
   :header-rows: 1

   * - Pin
     - Clock stage
     - Global route
     - Extracted
   * - ``u_ingress.slot_valid`` and ``page_address[8]``
     - 2.223
     - 2.172
     - 2.056
   * - ``u_fragment_1.u_macro/A_CLK``
     - 2.175
     - 2.196
     - 2.096
   * - ``u_bank_queue_0.storage[25][1]``
     - 2.406
     - 2.502
     - 2.632
   * - Latest pin of the stage
     - 2.591 (bank 3)
     - 2.576 (bank 2)
     - 2.632 (bank 0)
   * - Skew
     - 0.416
     - 0.404
     - 0.577

From global route to extraction the skew grew by 0.173 ns. The two earliest
flops came 0.116 ns earlier, and bank 0 rose past bank 2 by 0.056 ns. The
regional groups did not drift together:

.. list-table:: Mean arrival change from global route to extracted, by group (ns)
   :header-rows: 1

   * - Group
     - p1k
     - e1e's release 1.1 level
   * - bank 0, 1, 2, 3
     - +0.091, +0.055, -0.002, +0.036
     - +0.046, +0.089, -0.002, +0.087
   * - decoder, egress
     - -0.012, -0.049
     - +0.002, -0.039
   * - ungated deck_0, deck_1
     - -0.127, -0.155
     - -0.025, -0.045
   * - ungated west_0, west_2, west_4
     - +0.013, -0.065, +0.003
     - +0.009, +0.013, +0.019
   * - SRAM east, west
     - -0.084, -0.085
     - -0.010, -0.015

Ungated flops
~~~~~~~~~~~~~

The ungated spread grew from 0.24 to 0.36 ns because the two deck groups came
0.13 to 0.16 ns early while the west groups held or moved less. The global route estimate
takes each layer's capacitance from the platform's RC table, and the extracted
routes disagree with it by layer. A least-squares fit of each net's extracted
load to its routed length per layer, over the clock nets of 10 um or more,
gives:

.. list-table:: Clock wire load per um, fitted over p1k's inner clock nets (fF/um, slow corner)
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Global route estimate
     - Extracted
   * - Metal4
     - 39,023
     - 0.193
     - 0.124
   * - Metal5
     - 45,029
     - 0.101
     - 0.146

The 1,092 leaf nets, routed on Metal2 and Metal3 (119 mm), carry 29.0 pF at
global route and 21.4 pF extracted. The same fit on e1e's release 1.1 level
gives 0.192 and 0.129 fF/um on Metal4 and 0.100 and 0.137 on Metal5, so the
bias is the estimate's, and it is not new.

The deck groups' top nets run up the deck on Metal4, and the west groups'
mostly on Metal5:

.. list-table:: Top nets of the ungated groups, run p1k
   :header-rows: 1

   * - Net (driver)
     - Routed length (um)
     - Load, global route and extracted (fF)
     - Driver delay, global route and extracted (ns)
   * - ``clock_free_deck_1_0`` (buf_8)
     - 646 Metal4
     - 124.0, 79.6
     - 0.215, 0.184
   * - ``clkbuf_0_clock_free_deck_0_1_net`` (buf_8)
     - 570 Metal4, 192 Metal5
     - 128.5, 99.6
     - 0.214, 0.186
   * - ``clock_free_west_0_0`` (buf_8)
     - 245 Metal4, 499 Metal5
     - 95.5, 106.5
     - 0.198, 0.193
   * - ``clkbuf_0_clock_free_west_0_1_net`` (buf_4)
     - 418 Metal5
     - 43.1, 58.4
     - 0.199, 0.216

Release 1.2's tree had the same error, but its buf_16 felt little of it. Its
``clock_free_deck_1_0`` (buf_16, 722 um on Metal4) lost 42 fF from global route
to extraction and 0.011 ns of delay. In p1k the buf_8 there lost 44 fF and
0.031 ns, and every buf_2, buf_4 and buf_8 below it lost 0.01 to 0.03 ns more.
The balance stage evens the groups on the global route estimate, so these
errors pass straight into the extracted skew.

The two earliest flops sit under ``clock_near_116778`` and
``clock_even_616854``, two buf_2 in series that drive 0.8 and 5.3 fF. The
rest of deck_0 goes through a split buffer and a loaded leaf, about 0.15 ns
slower on the extracted database. The pair was 0.13 ns ahead of the next flop
of its group at every stage, because the clock stage's evening step adds one
buffer in front of an early register and does not time it again. Without the pair, the earliest pin would
be ``u_fragment_1.u_macro/A_CLK`` at 2.096 ns and the skew 0.536 ns. The SRAM
clock pins are meant to come early, since the balance stage sets them 0.15 ns
before the register mean.

Bank 0
~~~~~~

The trunk plan's drift table gives bank 0's tree level +0.140 ns from the
clock stage to extraction. Most of the rise up to global route was made on
purpose: the balance stage resized the two delay cells around the gate
(``clock_pad_016785`` from buf_1 and ``clock_pad_716792`` from buf_4, both to
dlygate4sd1_1) to bring the bank to the register mean. From global route to
extraction the latest pin rose 0.130 ns more:

.. list-table:: Clock path of u_bank_queue_0.storage[25][1], run p1k
   :header-rows: 1

   * - Cell
     - Master
     - Stage delay, global route and extracted (ns)
     - Output load, global route and extracted (fF)
   * - ``clock_mux`` to ``clock_tap``
     - mux2_2, buf_16
     - 0.694, 0.666
     -
   * - ``clock_bank0_0``, ``clock_bank0_1``, ``clock_pad_016785``
     - buf_16, buf_16, dlygate4sd1_1
     - 0.501, 0.530
     - 35.1, 62.6 (``clock_bank0_1``)
   * - ``u_gate_bank0.u_cell``
     - slgcp_1
     - 0.204, 0.254
     - 11.7, 22.6
   * - ``clock_pad_716792``
     - dlygate4sd1_1
     - 0.319, 0.342
     - 1.9, 0.9
   * - ``clkbuf_0_u_bank_queue_0.clk``
     - buf_16
     - 0.205, 0.200
     - 135.9, 168.1
   * - two inner levels
     - buf_8, buf_8
     - 0.361, 0.407
     - 39.5, 64.2 (second)
   * - leaf and pin
     - buf_4
     - 0.217, 0.233
     - 27.5, 25.7

Stage delays include the wire into the cell. The largest single rise is the
gate itself. ``u_gate_bank0`` was placed at its flops' centroid (1424, 242 um),
and the tree's root with the delay cell in front of it 85 um east, under the
clock stage's 150 um limit for a driver beside the gate. The gate's output net
runs 89 um, 73 um of it on Metal5, and extracts at 22.6 fF against 11.7 fF at
global route. The slgcp_1 is the weakest driver in the tree, so its delay rose
0.050 ns, and its edge from 0.100 to 0.163 ns, which cost the delay cell behind
it 0.023 ns. The other bank gates drive 8.7 to 14.7 fF. In e1e, bank 0's gate
stood 45 um from its delay cell, drove 6.1 fF and took 0.167 ns. The branch
and the inner nets, mostly on Metal5, add 0.075 ns more, while the trunk, which
is routed with its own wider rule, came 0.028 ns earlier.

Setup on the table port
-----------------------

The path from ``u_table_port.request_address[14]`` to
``u_table_port.bridge_rdata[1]`` had +0.192 ns on p1k's routed database before
the ECO stage (``5_route.odb``) and +0.069 ns after it. Its cells, masters and
places are the same in both. No ECO buffer is on it. The ECO stage routes
every net again from empty once anything changes, and the new routes moved the
path's nets:

.. list-table:: Stages that changed by more than 3 ps, run p1k (slow corner)
   :header-rows: 1

   * - Driver
     - Load, route and final (fF)
     - Delay, route and final (ns)
   * - ``_47741_`` (nand3_1, 217, 1158 um)
     - 53.2, 63.7
     - 0.643, 0.749
   * - ``fanout10055`` (buf_4)
     - 83.6, 86.9
     - 0.924, 0.939
   * - ``_47743_`` (nand2_1)
     - 90.3, 87.2
     - 0.843, 0.829
   * - 12 other stages
     -
     - -0.009 to +0.010 each

``_47741_`` drives net ``_23224_`` 242 um east on Metal5 to ``_47742_``. After
the re-route its coupling rose from 14.9 to 40.2 fF (unscaled SPEF), of which
17.0 fF is to ``net15181``, a 904 um net (590 um on Metal5) from
``wire15190`` that now runs beside it. That net drives ``fanout15189``, whose
output net (402 fF before the ECO) the ECO stage buffered with
``eco_edge_118000``, 35 um from ``_47741_``. The pins of ``net15181`` itself
did not change.
Across the design the re-route changed 776 of 49,586 nets by more than 5 fF
(standard deviation 2.95 fF), so the critical net drew a large move from
routing noise rather than a new cell. The arrival grew 0.116 ns and the
required time fell 0.008 ns.

The comparison with release 1.2's +0.447 ns mixes two endpoints, because e1e's
worst path ends at ``u_fragment.held_mask[0]``. For the same startpoint and
endpoint:

.. list-table:: request_address[14] to bridge_rdata[1] (ns)
   :header-rows: 1

   * - Part
     - e1e
     - p1k
   * - Launch clock at ``request_address[14]/CLK``
     - 2.475
     - 2.240
   * - Data path
     - 5.578
     - 7.930
   * - Capture clock at ``bridge_rdata[1]/CLK``
     - 2.084
     - 2.008
   * - Clock reconvergence pessimism
     - 0.080
     - 0.172
   * - Setup time
     - 0.378
     - 0.376
   * - Slack
     - +2.168
     - +0.069

The clocks favour p1k by 0.25 ns, so the loss is all in the data path. p1k's
synthesis gates the address decode with ``slot_mask_data[17]`` and
``slot_pointer_data[17]`` in ``_47737_``, which is placed beside those flops
at (221, 712 um) next to their SRAMs. The decode therefore runs from the
startpoint at (903, 1021 um) west along y 1160, down the west deck and back:

.. list-table:: The crossing of the west deck in p1k's path
   :header-rows: 1

   * - Driver
     - Place (um)
     - Load (fF)
     - Net span (um)
     - Delay (ns)
   * - ``fanout10063`` (buf_4)
     - 84, 1166
     - 463
     - 1,080
     - 0.350
   * - ``fanout10055`` (buf_4)
     - 99, 731
     - 87
     - 304
     - 0.939
   * - ``fanout10054`` (buf_1), ``_47737_`` (nand3_1)
     - 180, 713 and 221, 712
     - 25, 9
     - 68, 29
     - 0.394
   * - ``wire9778`` (buf_4)
     - 226, 735
     - 431
     - 423
     - 0.451
   * - ``wire9777`` (buf_4)
     - 220, 1155
     - 4
     - 7
     - 0.833

These five stages take 2.97 ns of the 7.93 ns. In e1e the path from the same
startpoint (756, 1191 um) stays between y 1124 and 1192 um and never enters
the deck. The e1e path to this endpoint that does cross the deck starts at
``slot_select`` and has +1.976 ns.

The spare clusters ``spare_0_3`` and ``spare_1_3`` (y 703 um) and ``spare_0_5``
and ``spare_1_5`` (y 1157 um) stand in the rows that the path uses, and its
nearest cells (``_46430_``, ``fanout10063``, ``fanout11363`` and
``fanout10055``) lie 33 to 41 um from a cluster's corner. No cell of the path
stands in a cluster. The detour is set by where the logic meets the slot
table's data flops (y 699 to 714 um, beside their SRAMs), about 440 um south
of both ends of the path. In e1e those two flops stand at y 590 and 722 um.
The floorplan landmarks place no cells. Whether
the clusters pushed any of the path's cells aside was not measured, because no
placement without them was run.

Proposals
---------

None of these has been run. Each gain is estimated from p1k's figures above.

.. list-table::
   :header-rows: 1

   * - Change
     - Evidence
     - Expected effect
   * - Give the balance and route stages a clock layer RC from the extracted
       clock nets (Metal4 about 0.11e-3, Metal5 about 0.13e-3 pF/um before the
       x1.12 scaling, against the platform's 0.166e-3 and 0.0857e-3), or route
       the deck groups' top nets on Metal5 like the west groups'
     - Fitted loads above; deck groups -0.13 and -0.16 ns, bank 0 +0.09 ns from
       global route to extraction
     - The balance stage then evens the groups on the loads that sign-off
       times. Up to about 0.1 ns of skew. The same layer RC also times the
       signal nets in the route stage's repair, so the change needs a full run.
   * - Drive every regional tree from a cell beside its gate, as bank 1 is
       driven, by putting the first delay cell below the gate beside it or by
       lowering the 150 um driver limit
     - bank 0's gate: 22.6 fF and 0.254 ns extracted, the other gates 8.7 to
       14.7 fF and 0.174 to 0.194 ns
     - About 0.07 ns off bank 0's extracted drift (gate and the delay cell's
       edge), which sets the latest pin
   * - Repeat the evening step until no register is more than 60 ps before
       its group's median
     - ``clock_near_116778`` and ``clock_even_616854`` 0.13 ns early at every
       stage
     - Earliest pin 2.096 ns, skew 0.536 ns with nothing else changed
   * - Size the cross-deck drivers of the table port's bridge path in the
       route stage (``fanout10063`` and ``wire9778`` drive over 430 fF from a
       buf_4, ``_47741_`` and ``_47743_`` 64 and 87 fF from size-1 gates)
     - The crossing takes 2.97 ns; the 0.64 ns edge out of ``wire9778`` gives
       ``wire9777`` 0.83 ns
     - Several tenths of a nanosecond on this endpoint. The route stage's
       0.3 ns setup margin was used up by detailed routing (+0.192 ns) and the
       ECO's re-route.
   * - Time the design after the ECO stage's full re-route and repair by sizing
       where setup falls below the route stage's figure
     - 776 nets moved by over 5 fF, ``_23224_`` +10.5 fF and +0.107 ns
     - Recovers the 0.123 ns that the re-route took from this path

Not measured
------------

- The proposals were not run, and their gains are estimates.
- p1j's databases were not read. Its +0.192 ns equals the slack of p1k's own
  routed database before the ECO, which was used instead.
- Resistance was not fitted by layer. The wire delays into the inner buffers
  doubled from global route to extraction (0.014 to 0.032 ns at bank 0's
  third level), which is left unexplained.
- The global route view of the setup path was not timed, so how much of the
  loss from global route (+0.298 ns WNS after repair) to the routed database
  comes from the same layer RC is unknown.
- The balance database's guides miss some pins, so ``4_1_balance.odb`` was not
  used. The flow's own ``clock_levels_balance.txt`` was read instead.
- Sign-off's clock_skew_ns (0.549 ns) was not reconciled with the project
  script's 0.576 ns.
