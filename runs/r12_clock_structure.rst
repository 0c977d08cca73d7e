r12a to r12d: deck channel, tap site, spines and the clock wire model
=====================================================================

Release 1.0 (r11h) missed the project's clock targets: skew 0.619 ns against
0.6 ns and a gate spread of 165 ps against 150 ps. A clean rebuild of that
release gave the same figures. Both ends of its skew were decoder registers,
and the decoder region alone spanned 0.62 ns, the egress 0.49 ns and the
ungated flops 0.47 ns, while each bank tree spanned under 0.2 ns.
``u_gate_bank2``'s branch went 250 um round the deck channel at the tap,
which was full.

Each sink's arrival was split by tree level on r11h's clock-stage and
extracted databases (``flow/clock_levels.tcl``, ``flow/clock_drift.py``).
The trunk came out 18 ps faster on the extracted routes, the branches 8 to
142 ps slower (bank 2's detour), the gates 15 to 48 ps slower, and the
regional trees 56 to 243 ps slower, so the trees carried most of the drift.
Their inner nets ran on Metal4 and Metal5 as the clock stage assumed, but
extraction gave them 1.6e-4 pF/um against the 1.26e-4 of the platform's
Metal4 and Metal5 figures, and the clock stage left out sign-off's 1.12
scaling of the slow corner's capacitance. The leaf nets ran 92% on Metal2
and Metal3::

    inner: Metal4 31497 Metal3 2277 Metal5 44239 Metal2 645 vias 5945
    leaf:  Metal2 48770 Metal3 66643 Metal4 5063 Metal5 4897 vias 19099

The runs were made stage by stage at 8 threads on the RTL with the table
port change (commit 881bd03 and later), from one synthesis and placement.

Changes
-------

r12a. The east deck moves 120 um east, so the channel between the decks is
220 um between the SRAMs. The tap moves to y 346 um, between the mouths of
D0 and D1. The decoder, the egress and the SRAM clock pins are fed along a
spine with a leaf tree per channel, and the ungated flops get a branch per
channel. The clock stage estimates clock wires at 0.8e-3 kohm/um and
1.6e-4 pF/um, scaled per corner as sign-off scales them, and the inner nets
of the regional trees take the trunk's double width and spacing. The tap
site now has room in every direction::

    r11h: north Metal4 guides crossing a 40 um cut:  75, tracks  83
          south Metal4 guides crossing a 40 um cut:  77, tracks  83
    r12a: north Metal4 guides crossing a 40 um cut:  23, tracks  83
          south Metal4 guides crossing a 40 um cut:  22, tracks  83
          east  Metal5 guides crossing a 40 um cut:  13, tracks  95
          west  Metal5 guides crossing a 40 um cut:   4, tracks  95

r12a was routed in detail with no violation and extracted, which measured
the drift of the new structure (below). Two bank regions and the early gates
had no delay cell to size at global route, and a few registers hung from a
buffer of their own 0.1 to 0.2 ns later than their group.

r12b. Every gate and group gets a delay cell that the balance stage can
size, far registers move to the nearest leaf buffer of their group that has
room, and a second balance pass lifted every group to the latest one. The
second pass overshot by up to 0.17 ns, and the insertion reached 2.726 ns
at global route, so it was dropped.

r12c. Channel shares over 500 um are halved, which split the decoder's
registers in the deck channel (D0 to D2) into compact trees, and the balance
stage tries one size step at a time. The decoder region then spanned 45 ps
at global route. Two faults remained. A buf_8 loads its branch more than a
buf_4, so the smaller cell made a gate's clock pin earlier and the search
stopped there (gate spread 100 ps). The egress spine in the east strip reached
the egress registers at the west ends of E0 and E1 over 700 um of leaf tree,
and 149 of them came 0.17 ns after the rest.

r12d. The egress spine moves to the deck channel beside the west ends of E0
and E1, the balance stage tries every size on every cell of a chain, and a
gate that already has a delay cell gets no second one.

Figures
-------

Slow corner with the 5% late derate. Clock stage: placement estimate with
the clock stage's wire model. Global route: the route stage after repair.
Extracted: sign-off's capacitance scaling, on the routed database of r12a
and the final one of r12d, whose ECO stage changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11h (release 1.0)
     - r12a
     - r12b
     - r12c
     - r12d
   * - Insertion, clock stage / global route / extracted (ns)
     - 2.314 / 2.480 / 2.660
     - 2.606 / 2.524 / 2.483
     - 2.735 / 2.726
     - 2.760 / 2.665
     - 2.581 / 2.554 / 2.549
   * - Skew (ns)
     - 0.368 / 0.452 / 0.619
     - 0.377 / 0.472 / 0.464
     - 0.447 / 0.463
     - 0.421 / 0.324
     - 0.324 / 0.386 / 0.414
   * - Gate spread (ps)
     - 76 / 117 / 165
     - 87 / 100 / 122
     - 137 / 54
     - 138 / 100
     - 219 / 87 / 89
   * - Decoder region at global route (ns)
     - 2.064 to 2.480
     - 2.181 to 2.507
     - 2.519 to 2.697
     - 2.466 to 2.511
     - 2.400 to 2.474
   * - Egress region at global route (ns)
     - 2.028 to 2.447
     - 2.216 to 2.409
     - 2.593 to 2.719
     - 2.488 to 2.665
     - 2.357 to 2.483
   * - Ungated flops at global route (ns)
     -
     - 2.234 to 2.524
     - 2.470 to 2.726
     - 2.344 to 2.604
     - 2.292 to 2.554
   * - SRAM clock pins at global route (ns)
     -
     - 2.052 to 2.218
     - 2.264 to 2.577
     - 2.341 to 2.398
     - 2.168 to 2.304
   * - Widest bank region at global route (ns)
     - 2.128 to 2.317
     - 2.209 to 2.293
     - 2.554 to 2.637
     - 2.449 to 2.531
     - 2.328 to 2.412
   * - ``u_gate_bank2`` at global route (ns)
     - 1.143
     - 1.021
     - 1.265
     - 1.141
     - 1.263

The clock stage's gate spread in r12c and r12d is the placement estimate
before the balance stage sizes the gates' delay cells on the global routes.
The one late ungated register of r12d (``u_egress.egr_data[1]``, 2.554 ns)
sits at the east edge beside its output pin, over 200 um from any leaf
buffer with room, and has a buffer of its own. Without it the ungated flops
span 2.292 to 2.459 ns.

r12d was then taken through detailed routing (no violation after three
antenna rounds), extraction, the ECO stage (nothing to repair: setup
+0.569 ns, hold +0.048 ns at the fast corner), the final stage and the GDS,
and the project's clock script passed on it::

    clock_tree: ok   insertion delay 2.549 ns at most 2.7 ns (u_bank_queue_1.storage[52][1]$_DFFE_PP_/CLK, 0 pins over)
    clock_tree: ok   skew 0.414 ns at most 0.6 ns (arrivals 2.135 to 2.549 ns)
    clock_tree: ok   regional gate clock pins within 89 ps of each other, at most 150 ps
    clock_tree: ok   91.1 % of clk_core flops behind the gates (6607 of 7256), at least 85 %

On the extracted database each regional tree stays within 0.2 ns: banks
0.051 to 0.155 ns, decoder 0.128, egress 0.153, SRAM clock pins 0.180 and
ungated flops 0.196 ns.

Drift from global route to extraction
-------------------------------------

r12a's extraction set the margins that the later runs were judged by, in
place of release 1.0's (0.18 ns of insertion, 0.167 ns of skew, 48 ps of gate
spread). From global route to extraction the trunk lost 27 ps, the branches
gained 8 to 62 ps, the gates 4 to 24 ps and the regional trees -13 to +75 ps.
The latest sink of each region moved by -78 to +110 ps (bank 3) and the
earliest by down to -33 ps (an SRAM clock pin), while the whole insertion
moved by -41 ps, the skew by -8 ps and the gate spread by +22 ps. The
global-route targets carry the worst of these: insertion at most
2.7 - 0.11 = 2.59 ns, skew at most 0.6 - 0.11 - 0.033 = 0.457 ns, gate spread
at most 150 - 22 = 128 ps, and no overflow. The plan's trigger for moving the
gates beside the tap (over 60 ps at global route) carried release 1.0's 48 ps
of drift. With the measured 22 ps, r12d's 87 ps gives about 109 ps at
extraction, inside the 150 ps limit, so the gates stay at their regions.

Release runs
------------

r12e was ``make signoff`` in a clean clone of commit 47aeb76 (the flow of
r12d), with ``build/`` an empty link, at 8 threads, in 74 minutes. It
reproduced r12d's clock figures to the picosecond, and every project script
passed (``signoff-scripts: 7 passed, 0 failed``). The sign-off command failed
three checks::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_slot_pointer.u_macro/A_DIN[2] 0.7033 ns (at most 0.5952), u_slot_pointer.u_macro/A_DIN[18] 0.6984 ns (at most 0.5952)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_decoder_driver/X 9 (at most 8)
    SIGNOFF FAIL tsi (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, levels, faults

The rebuilt and record checks failed because the committed hand-off views
and the recorded figures were release 1.0's. The decoder's driver fed nine
leaf trees once its channel shares were halved, so commit 7fa825f caps a
driver at eight, halving the widest share first. The two SRAM data pins sit
180 um apart on one net, below the route stage's 200 um rule for a buffer
beside the pin, and repair then drove the net from 1 mm away. Commit 7fa825f
lowered the rule to 100 um.

r12f was ``make signoff`` of 7fa825f in a second clean clone, whose
``build/`` started from r12e's synthesis and placement (the stage keys match,
so the flow rebuilt from the clock stage). The fanout was met. The clock
script passed with insertion 2.593 ns, skew 0.443 ns and a gate spread of
101 ps, but the two data pins still failed at 0.657 ns: their buffer search
stepped from the pin toward the driver, into the SRAM, and found no clear
point. Commit ca55eb3 steps straight out of the SRAM edge instead, and r12g,
``make signoff`` of ca55eb3 in the same clone from the route stage, is the
release run (``runs/release_1.1.rst``).

What was not run: no ECO, final stage or sign-off on r12a to r12c, and no
sign-off run on r12d, whose flow r12e repeats from a clean checkout.
