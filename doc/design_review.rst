Lebrija-TSI design review
=========================

The plan was reviewed before any design work, by reviewers who had only the
specification and the plan. They worked concrete cases through it step by step
(ordinary traffic, limits, errors, resets and mode changes), recomputed its
area, timing, clock and power budgets, and reported only the faults that they
could show with a failing case. The plan was then fixed, and "Lebrija-TSI plan"
is the fixed version. Findings R1 to R16 come from that review.

A second review read the fixed plan again, with nothing run, and found four more
cases (S1 to S4). Their fixes are in the plan and in "Lebrija-TSI interface".

The last column names the testbench runs (``workload``, ``worst_map``,
``front_bursts``, ``same_word``, ``core_reset``, ``ring_reset``, ``both_resets``,
``ring_traffic``, ``oversized_map``, ``scatter_enable``, ``frame_errors``, ``octet_latency``),
RTL assertions, and the flow and sign-off runs that cover each case. Gate-level
runs are the testbench runs repeated on the synthesized and final netlists, from
random memory and flop contents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up the host loads one connection (slot 10 to slot 20). About
       half of the other 2,047 random pointer entries have enable set, so about
       2,000 random bit writes a frame reach random output slots.
     - serious
     - A scatter enable bit, cleared by the core reset, holds the decoder off
       and the egress idle until software has cleared and loaded the tables.
     - ``scatter_enable``, gate-level runs
   * - R2
     - All 2,048 slots arrive back to back at the start of a frame. The egress
       prefetches word 0 of the next page near cycle 2,040, while the scatter
       into that page runs to about cycle 5,900, so later writes to output
       slots 0 to 15 are lost.
     - serious
     - The egress reads a group's words only when the group's first slot
       arrives, so no word of a page is read before that page's own frame sync,
       by which time its scatter has finished or been stopped as an overrun.
     - ``front_bursts``
   * - R3
     - With the read at t and the write at t+2, writes to words 5, 9 and 5 in
       consecutive cycles make the third read word 5 at the edge where the
       first writes it. A compare against the second write alone misses the
       first.
     - serious
     - The merge compares against both writes in flight and takes the newer
       match from two bypass registers.
     - ``same_word`` (distances 1, 2 and 3), mutants on both compares
   * - R4
     - A ring reset clears the held request after the core's first
       synchronizer stage has seen it, so the core writes the reset value to
       address 0 instead of fragment entry 1,000. In the mirror case a read
       returns 0.
     - serious
     - A reset clears only its own request or acknowledge and handshake state,
       never the held data. Each side ignores the other's handshake after its
       own reset until it is idle.
     - ``ring_reset``, ``core_reset`` (each reset in every cycle of a transfer,
       checked by read-back)
   * - R5
     - During a 10 us core reset the ring side sees the idle handshake, accepts
       a table write and raises its request. The core carries it out when its
       reset ends, although no port may accept a transfer into logic in reset.
     - serious
     - The core reset is synchronized into ``clk_ring``. While it is asserted
       the ring node loads nothing and answers not ready.
     - ``ring_traffic``, ``core_reset``
   * - R6
     - The table port writes ``u_fragment_0`` at an edge, and the asynchronous
       reset clears its address and enable flops 0.3 ns later, inside the
       macro's 0.85 ns address hold window.
     - serious
     - Flops that drive SRAM inputs take no asynchronous reset, and the enables
       are cleared at a clock edge.
     - ``core_reset`` (reset in each cycle of a table write, then read-back),
       gate-level runs, sign-off hold at both corners
   * - R7
     - In shift mode the two domains' trees sit about 2 ns apart on
       ``clk_scan``. Paths between them fail hold by about 1.6 ns, and the ring
       chain's port registers fall outside the window of the clocks check.
     - serious
     - The ring root mux takes ``clk_scan`` from the core trunk at matching
       latency, within 0.3 ns. Chains that cross domains get a lockup latch.
     - Sign-off timing in mode ``shift`` at both corners and its clocks check,
       scan shift simulation through every chain
   * - R8
     - A 0.3 ns SRAM offset, 0.15 ns of gate spread and 0.09 ns of OCV left
       60 ps of the 0.6 ns skew limit for six regional trees of different
       depth.
     - serious
     - The skew budget is reallocated to sum to 0.6 ns with OCV: SRAM offset
       0.15, gate spread 0.10, OCV 0.10, regional trees 0.20, margin 0.05.
     - Clock script on the clocked and routed databases
   * - R9
     - ``DIN`` and ``BM`` hold 1.03 ns and ``ADDR`` 0.85 ns at the slow corner,
       against about 0.4 ns of flop clock-to-output, so about 1,000 driven SRAM
       inputs fail hold.
     - serious
     - Hold delay on every driven data, mask and address pin, counted in the
       area estimate. ``BM`` is tied high where whole words are written.
     - Sign-off hold at the slow and fast corners in both modes
   * - R10
     - 1,536 empty slots, then 512 slots of eight fragments. The last fragment
       leaves near cycle 5,632, and with pipeline and steals near 5,900, not
       4,400 as first stated.
     - minor
     - The bound is 2,048 + F - S + 16 plus one cycle for each input word
       written, egress read and table access during the scatter, 6,032 for
       this map without table accesses. This map, aimed at bank 0, is the
       testbench's worst case.
     - ``worst_map`` (``FIGURE scatter_cycles``) against the 10,000-cycle goal,
       and ``make scatter-bound`` against the bound
   * - R11
     - 512 slots of two fragments each keep ``u_fragment_0`` busy in every
       cycle, so a table write waits about 930 cycles. Stalling the decoder
       frees nothing, because the fragment stage drains its FIFO.
     - minor
     - The unit that owns the macro stalls for one cycle after 8 cycles of
       waiting, so an access ends within 10 cycles.
     - RTL assertion (access done within 10 cycles), and ``core_reset`` on
       map ``fragment0`` with ring accesses to ``u_fragment_0`` in the
       fragment window (141 fragment stalls), see R21
   * - R12
     - The reset is released mid-frame and 700 slots arrive before the first
       ``ing_sync``, which then looks early and sets a framing error.
     - minor
     - No slot is counted and no framing error is flagged until the first sync
       after reset, which starts frame 0.
     - ``core_reset``, ``both_resets`` (release mid-frame), ``frame_errors``
   * - R13
     - A map that writes only bank 0 still clocks banks 1 to 3 for 128 clears a
       frame, although a bank region may clock only while its queue holds
       work.
     - minor
     - Clears and sweeps reach the banks through a port mux from the egress
       region, and a bank's enable counts only queue work.
     - RTL assertion (bank gate off while its queue is empty, no push arrives
       and its engine is idle), activity of the ``workload`` run at sign-off
       power
   * - R14
     - Every slot with mask 8'hFF and one pointer gives 16,384 fragments, more
       than a frame can scatter. A pointer above 4,088 with eight fragments
       runs past the table.
     - minor
     - The fragment stage stops at 4,096 fragments with a sticky error, and
       pointers wrap at 4,096.
     - ``oversized_map``
   * - R15
     - The stated macro coordinates overlapped by 0.34 um at two macro pairs and
       ran past the core top. A ``QUEUE_DEPTH`` step of 16 moves the cell area
       by about 0.08 mm\ :sup:`2` and the starting utilization by 2.5 points.
     - minor
     - ``QUEUE_DEPTH`` is set before the core is sized, and the floorplan
       script derives the coordinates with halos and grid clearance.
     - CI floorplan check (utilization, keep-outs, illegal macro), sign-off
       placement and macros
   * - R16
     - A tree of 2.7 ns nominal reads 2.835 ns with the 5% late derate, over
       the 2.7 ns limit. The enable path loses about 1.1 ns, not the 0.9 ns
       stated.
     - minor
     - A nominal insertion budget of 2.57 ns and a stated enable loss of
       1.1 ns.
     - Clock script, reading derated latency, and sign-off gating checks
   * - S1
     - The engine reads at edges 10, 11 and 12, and an egress clear at 12 wins
       port A from the write of read 10. Stalling only the engine read at 12
       frees port A at 14, so the write of read 10 is lost.
     - serious
     - The egress announces a clear two edges ahead, and the engine skips its
       read at that earlier edge, which leaves the port A slot empty.
     - ``same_word`` (egress reads and clears between same-word writes),
       mutants
   * - S2
     - A core reset closes the clock gates before the SRAM enables are cleared.
       The write-enable flop has no asynchronous reset and needs an edge, so an
       old word is written in every cycle of the reset.
     - serious
     - Every clock gate is forced on while the core reset is active, and the
       minimum reset length covers the edges needed.
     - ``core_reset`` (no stale bank write reaches the output), gate-level runs
   * - S3
     - A core reset during a table access hangs the bridge. The ring waits for
       an acknowledge that the core never gives, and the core ignores the
       request until it is idle.
     - serious
     - The ring node withdraws the request when it sees the core reset, answers
       aborted at the next fetch, and waits for the acknowledge to return low.
       The minimum core reset is 8 ``clk_ring`` cycles.
     - ``core_reset`` (reset in each cycle of a transfer, then a request),
       ``ring_traffic``
   * - S4
     - When slot positions change between frames, the octet latency is not
       fixed at two frames plus L.
     - minor
     - Each slot keeps its cycle position in every frame, a requirement on the
       line framers stated in "Lebrija-TSI interface". The latency figure is
       measured from each octet's own arrival.
     - ``octet_latency`` (uneven slot pattern, the same in every frame,
       ``FIGURE egress_extra_cycles``)

Review of the plan change after release 1.0
-------------------------------------------

Release 1.0 missed the skew and gate spread targets, and its decoder gate
opened for table accesses. The plan then changed: a deck channel of about
200 um, a tap between the mouths of D0 and D1, a spine with one leaf tree per
channel for each region that SRAMs split, and table accesses through the table
port's own registers. One reviewer with only the specification, the plan and
release 1.0's clock figures worked cases through the plan change (R17 to R19),
and a second one worked cases through the table port's RTL change (R20 to
R23).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A rule of "central, away from the D1 and D2 mouths" allows a tap at
       (900, 924) um. The trunk grows by 212 um, and the branches to bank 0,
       bank 1 and egress double back 232 um, which gives 174 ps of gate
       spread, or 2.77 ns of insertion at the latest egress sink once padded.
     - serious
     - The tap lies on a monotone path from the root to the far gates, between
       the mouths of D0 and D1 (y 363 um), in the widened deck channel. If the
       gates' clock pins spread over 60 ps at global route, they move beside
       the tap.
     - Planned gate arrivals of the clock stage and the global-route figures
       of runs r12a and r12b in "Lebrija-TSI trunk plan", the clock script on
       the routed database
   * - R18
     - With a perfect decoder tree, release 1.0's sinks still span 2.059 ns
       (egress) to 2.623 ns (ungated), 0.564 ns, against a drift of 0.167 ns
       from global route to extraction.
     - serious
     - The egress gets a spine in the east strip with a leaf tree per channel,
       the ungated flops a branch and tree per channel, and global-route
       targets carry the measured drift.
     - Clock script's per-region spread on the extracted database, the drift
       table of "Lebrija-TSI trunk plan"
   * - R19
     - A core reset while the ring's table request is outstanding could leave
       the core ignoring a request that the ring holds.
     - checked, no fault
     - None needed: the ring node withdraws an outstanding request when the
       core reset starts and answers the next fetch with aborted.
     - ``core_reset`` and ``both_resets``, whose sweeps across each cycle of a
       ring transfer also meet the table port's arbitration wait (see R22)
   * - R20
     - The control unit bench still connected the table port's removed
       request and done ports, so it no longer built and the unit step of CI
       failed.
     - serious
     - The bench's table owner models the read announcements, stalls and the
       four table macros of the new interface.
     - ``tests/unit`` control bench, and its run with owners that ignore the
       stall, which must fail
   * - R21
     - No run kept one fragment macro busy for 9 cycles in a row, so the
       fragment stage's stall was never taken, and a copy without it passed
       every run.
     - minor
     - The R11 map (512 slots of two 4-bit fragments, all entries in
       ``u_fragment_0``) with ring accesses to ``u_fragment_0`` in its fragment
       window.
     - ``core_reset`` on map ``fragment0`` (141 stalls of the fragment
       stage), and ``make table-port-bad``, in which a fragment stage that is
       never stalled fails the run
   * - R22
     - The core reset sweeps ran with the scatter off, so no reset fell while
       a table access waited or in its stall cycle.
     - minor
     - The sweeps set the scatter enable again after each reset and place the
       reset in each cycle of a waiting, stalled, taken and done access.
     - ``core_reset`` and ``both_resets``: the reset meets a waiting access 16
       times in each window, the stall cycle, the SRAM access and the done
       cycle, and every access completes once or not at all
   * - R23
     - The plan gave a gated share of about 94% and a table port of 260
       flops. The synthesized netlist has 6,607 of 7,256 ``clk_core`` flops
       behind the gates (91.1%) and about 360 flops in the table port, 256
       of them the SRAM output captures.
     - minor
     - The plan states about 91% and 360 flops, with the synthesis that
       gives them.
     - "Lebrija-TSI plan", Clock tree and Units

Review of ECO 1, the programmable idle code
-------------------------------------------

Release 1.2 makes the idle octet programmable, as a functional ECO on release
1.1's routed database. One reviewer with only the specification and the plan
worked cases through the change (R24 to R28). The runs named below are those
of the testbench in ``tb/``, which now holds the idle code checks of release
1.2, described in the test plan's section on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - With the scatter off, 8'hD5 is written in mid-frame m. If the frame
       copy is loaded at the edge at which ``egr_data`` takes the sync slot,
       slot 0 of frame m+1 still sends 8'hFF while slots 1 to 2,047 send
       8'hD5.
     - serious
     - The copy is loaded early enough that the slot with ``egr_sync`` already
       uses it.
     - ``scatter_enable`` (a write with the scatter off, every slot of the
       next frame checked, slot 0 included) and ``frame_errors``; a copy
       loaded one cycle late fails at slot 0 in ``make bad-rtl``
   * - R25
     - The 16 new flops join existing leaf clock nets, which gain pins and
       wiring, so a target of no rerouted clock net fails by construction.
     - serious
     - The target excepts the leaf nets that gain the new clock pins, and
       the clock script measures latency, skew and slew on the ECO database.
     - In release 1.2, the ECO flow itself: its change record
       (``eco_changes``, the 11 joined leaf nets and no other clock net
       rerouted in run e1e) and sign-off's frozen check on the ECO level,
       with the clock script on the ECO database. Neither ECO check runs on
       the main level any more, which places and clocks the 16 flops from
       synthesis on, so there only the clock script in ``make signoff``
       covers their latency, skew and slew.
   * - R26
     - With IDLE_CODE at 8'hD5 and no fragment aimed at output slot 40, slot
       40 of every sent frame reads the banks' cleared state, 8'hFF, so the
       network never sees the code in normal operation.
     - serious
     - The code is the starting content of every output octet. The egress
       clears bank k with bits 2k+1 and 2k of the frame copy, so a new code
       reaches the unwritten bits of sent frames two frames after unsent
       frames.
     - ``scatter_enable`` on the partial map (unassigned slots, and slots 5,
       6, 1,500, 2,040 and 2,047 partly written), checked in each of the
       three frames after a write with the scatter on; ``frame_errors`` on
       the dense map; the all-ones clear of ``make bad-rtl``
   * - R27
     - After a core reset, 8'hD5 is written and slots arrive with no
       ``ing_sync``. The copy keeps its reset value until the first
       ``egr_sync``, so those octets are 8'hFF, against a plan that promised
       the code.
     - minor
     - The plan states that the copy is 8'hFF from the core reset until the
       first output frame starts.
     - ``core_reset``: a code written after the reset during a scatter and
       before the first frame sync, every octet up to that sync checked as
       8'hFF and every slot of the next unsent frames as the code
   * - R28
     - Lines 0 to 31 on E1 and 32 to 63 on T1 each want their own idle
       octet, and one code serves all 2,048 slots.
     - minor
     - None in the design. A code for each line would need 64 select bits
       and is left out.
     - doc/interface.rst states that one code serves every slot

Review of release 1.3, the clock network sized for power
--------------------------------------------------------

Release 1.3 implements release 1.2's function again, with the clock buffers
sized for power and spare cells placed for later metal-only ECOs. One reviewer
with only the specification and the plan worked cases through the change
(R29 to R32), and the plan was changed for each. Release 1.3's figures for
the checks named below are those of its release run p1l (commit 0e3ec87), in
``doc/trunk_plan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - About 50 spare ``sg13g2_sdfrbpq_1`` with tied pins. Created before
       stitching, they are taken for scan flops by the stitcher, which stops
       on a flop clocked by a tie net. Created after stitching, they fail the
       scan check as about 50 scan flops in no chain, with scan enables that
       ``scan_en`` does not reach.
     - serious
     - The spare flop is an ``sg13g2_dfrbp_1``, which has no scan pins, and
       enough tie cells are added that none drives more than eight inputs.
     - The floorplan and scan check of ``make ci-place`` counts the spare
       clusters and fails on a spare that is a scan flop, in a chain, on a
       scan net or on a clock net, on a tie cell over eight inputs, and on a
       scan flop left out of the chains, and on a grid cell without its
       cluster. ``make spares-bad`` breaks the stitched database in seven
       ways and sees each fail. The check prints
       each chain's length but does not compare it with a build without
       spares.
   * - R30
     - ``sg13g2_slgcp_1`` is the kit's only gate with a test enable and has
       one size. Driving eight ``buf_8`` inputs and 150 um of wire (about
       91 fF), it takes about 0.55 ns at the slow corner with a 0.58 ns edge,
       against 0.25 ns in the budget. With the derate and the slower next
       stage about 0.4 ns is added, and release 1.1's latest sink (2.598 ns)
       moves to about 3.0 ns, over the 2.7 ns limit.
     - serious
     - Each gate drives exactly one cell beside it (about 20 fF), as in
       release 1.1, and that cell is sized by its load.
     - The clock script's insertion delay on the routed database
       (``make clock-tree``, and ``make trunk-plan`` into
       ``doc/trunk_plan.rst``), and the trunk plan's table of each gate's
       output loads, load, delay and edge on the extracted database at the
       slow corner with the late derate. The table gives the figures and
       holds them to no limit.
   * - R31
     - The clock tree plan moved the six gates beside the tap if their clock
       pins spread over 60 ps at global route. Release 1.1 read 85 ps there,
       and release 1.3 resizes buffers that set the spread while it keeps the
       gates in place, so two rules apply to one figure. Moving the gates
       would cost each enable path about 1.9 ns instead of 1.1 ns.
     - minor
     - The gates stay where release 1.1 placed them, and their clock pins are
       held within 134 ps of each other at global route and 150 ps on the
       extracted database.
     - The trunk plan gives each gate's clock pin arrival at the clock
       stage, at global route and extracted, and its targets hold the spread
       to 134 ps at global route, read from
       ``build/flow/reports/route_global_clock.txt``, and to 150 ps on the
       extracted database. ``make trunk-plan-bad`` sees the plan fail on a
       global route report without its gates section, without a gate, and
       with a gate late. ``make clock-tree`` on the sign-off scripts' list
       still reads the extracted spread alone.
   * - R32
     - A ``buf_2`` moves about 2.3 ps per fF at the slow corner, a ``buf_16``
       about 0.3 ps. Leaves of seven sinks on 20 um (24 fF) beside leaves of
       eight on 60 um (34 fF) differ by about 23 ps, and ``buf_4`` inner
       nets of 38 to 74 fF by about 47 ps, so a region spreads about 70 ps
       more, while release 1.1's regional spreads were already 0.158 to
       0.210 ns against a share of 0.2 ns.
     - minor
     - At each level of a regional tree the loads stay within about 10 fF of
       each other, or a ``buf_4`` replaces the ``buf_2``. The clock stage
       applies the rule to the ``buf_2`` leaves, each against the median of
       its register group.
     - The drift table of ``doc/trunk_plan.rst`` (``make trunk-plan``,
       ``flow/clock_drift.py``) gives each region's spread at the clock
       stage, at global route and extracted, and the clock script's 0.6 ns
       skew limit bounds them together.

Review of release 1.4, idle code in the gaps as a metal-only ECO
-----------------------------------------------------------------

Release 1.4 adds ``gap_fill`` (``IDLE_CODE`` bit 8) as a metal-only ECO on
release 1.3's routed database, with every gate taken from release 1.3's spare
clusters. Findings R33 to R37 concern the plan of that change. The feasibility
study and the ECO's own figures are in ``runs/e2_gap_fill_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - ``IDLE_CODE`` 8'h7E and ``gap_fill`` 1 in a sent frame. A netlist of
       the form (stage ? octet path : 8'hFF), with the octet path selecting
       the assembler's octet throughout a sent frame, would send the last
       slot's octet (8'h3C) in the gap once the stage term is forced high.
     - serious as reported, not a fault of the design
     - The RTL selects the octet only for a counted and sent slot, and a
       counted slot is always a valid one, so in a gap only the stage term
       decides. The stage's loads inside ``egr_data``'s cones are bit 7's gate
       and a buffer that drives the other seven bits' gates and one scan
       input. The ECO drives both from (stage OR ``gap_fill``), with
       ``gap_fill`` blocked while ``scan_en`` is high so that the chain still
       shifts the stage alone, and leaves ``egr_valid``'s input on the stage.
       The scan input sees the new term only in the functional mode, where it
       is not used.
     - The feasibility study traces every load of the stage to the register
       pins it reaches (``flow/eco2_study.tcl``, ``runs/e2a_study.txt``). Sign-off's equiv
       and rtl checks compare the ECO netlist with the patched RTL. Run once
       by hand on release 1.3's unchanged netlist, equiv failed on
       ``egr_data[0]`` to ``[7]`` and ``bridge_rdata[8]``. The testbench's gap checks run on
       the patched RTL and on both netlists.
   * - R34
     - A tapped net that already drives eight loads gets a ninth, such as the
       ``IDLE_CODE`` write strobe, its read select, the reset net or
       ``request_wdata[8]``, and sign-off's electrical check fails.
     - serious
     - The study counts each tapped net's loads. The write select is tapped at
       the root of its buffer tree (2 loads), the read term takes the
       select's inverted copy (2 loads) because the select drives eight, and
       the reset comes from the idle code registers' reset net with 4 loads.
     - The study's table of tapped nets with loads before and after, the
       edit's stop on any net over eight loads, and sign-off's electrical
       check on the ECO database.
   * - R35
     - A changed net routed again whole on Metal1 to Metal4 loses a Metal5
       segment, so [frozen] layers fails, and a clock leaf routed again moves
       its other sinks.
     - serious
     - The read-back was first planned on the bit 8 register data net, whose
       wiring uses Metal5. The term joins one input of the gate that forms
       that net instead (a net on Metal1 and Metal2). Every changed net is
       routed again whole, because the router takes a net whole, and the
       study and the route stage refuse a changed net with Metal5 or Via4 in
       its release 1.3 wiring. The leaf's other sinks are timed on the new
       route.
     - Sign-off's [frozen] layers and clock_tree checks, ``make eco2-changes``
       (rerouted nets exactly the listed ones, on Metal1 to Metal4 only),
       the record's list of rerouted nets with their layers, the leaf's
       arrivals before and after, and the clock script's skew on the ECO
       database.
   * - R36
     - A part that the spares cannot make, left out, breaks equivalence on
       ``register_rdata[8]`` or ``egr_data``, and gate simulation fails.
     - serious
     - The study maps every part to the spares before the patch, and all of
       them fit in two clusters (8 of their 18 cells). Nothing is cut from
       the function.
     - The study in ``runs/e2_gap_fill_eco.rst``, sign-off's equiv, rtl and
       [frozen] base_layers checks, and ``make eco2-changes``.
   * - R37
     - A driver for release 1.2 or 1.3 that writes 16'hFF7E sets
       ``gap_fill`` on release 1.4.
     - minor
     - ``doc/interface.rst`` requires 0 in bits 15:9 and limits the claim of
       release 1.3 behaviour to software that wrote 0 in bits 15:8.
     - ``doc/interface.rst`` (Gaps between slots, Address map), the
       integration notes' release 1.4 changes, and the testbench's write of
       16'hFF5A in ``scatter_enable``.
