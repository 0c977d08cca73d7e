Lebrija-TSI integration notes
=============================

Lebrija-TSI is delivered as one hard block, ``tsi``, that you place once on the
chip. Its signals are routed on Metal1 to Metal5, and its supply grid uses
Metal5 and TopMetal1. Nothing is drawn on TopMetal2, which stays with the chip
and carries the straps that feed the block. The ports and registers are
specified in "Lebrija-TSI interface", and the floorplan, clocking and budgets
in "Lebrija-TSI plan".

The included tables are read from the layout and the sign-off report of run
f1d (commit 4507b27), the candidate of release 1.5, by ``make
integration-tables``, and are regenerated for every released database. Each
of them names the run it was read from. Figures in the text that name run r12g
are release 1.1's. What was not run is listed under "Open items and
estimates". Release 1.2 keeps release 1.1's pins and changes only the idle
octet, release 1.3 keeps both and changes the clock tree and adds spare
cells, release 1.4 fills the gaps between slots, and release 1.5 mends two
reset faults and is laid out anew, as described at the end of these notes.

Outline and pins
----------------

The die is 2,255.04 x 1,504.44 um, and the core is 2,245.44 x 1,496.88 um,
inset by 4.80 um on the west and east and by 3.78 um on the south and north.
Every position in these notes is in um from the lower left corner of the die,
with the block in R0. The strap plan below assumes R0 or a mirror of it, in
which the block's TopMetal1 supply pins run north to south.

The ingress port is on the west edge and the egress port on the east edge.
The configuration ring, with ``clk_ring`` and ``rst_ring_n``, is on the north
edge. ``clk_core``, ``clk_scan``, ``rst_core_n`` and the test ports are on the
south edge, with ``clk_core`` at the southwest corner. Place
the chip's network-timed clock unit beside that corner and keep its connection
to the pin short and outside the outline. Every signal pin is a rectangle that
touches the die edge, on Metal2 on the north and south edges and on Metal3 on
the west and east edges.

The block was timed with every input driven by ``sg13g2_buf_2`` and with
20 fF on every output. Drive each input at least that strongly and load each
output with at most 20 fF.

.. include:: pins.rst

Supply
------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The SRAMs'
array supply is joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps of the block's grid, which run over the whole height of the
core and alternate between the two nets (see the supply pin table above).

Strap plan
^^^^^^^^^^

Feed the block with TopMetal2 straps that run east to west over its whole
width, so that each strap crosses every TopMetal1 pin:

.. list-table:: TopMetal2 straps over the block
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``VDD``
     - ``VSS``
   * - Width
     - 10 um
     - 10 um
   * - Centre lines, y (um)
     - 37.5 + 150 k, k = 0 to 9
     - 112.5 + 150 k, k = 0 to 9
   * - Pitch of one net
     - 150 um
     - 150 um
   * - Crossings with pins of the same net
     - 250
     - 250

The straps of the two nets alternate every 75 um. Drop a TopVia2 array
wherever a strap crosses a pin of its own net, and fill the whole overlap with
cuts. A crossing of a 4 um pin holds two by five cuts of 0.9 um at 1.06 um
spacing, with 0.5 um enclosure on both metals ("SG13G2 Layout Rules",
section 5.24, TopVia2). Feed every strap from the chip grid at both the west
and the east edge of the block.

The block's drop analysis was fed at exactly these crossings, as an ideal
supply at the centre of each one. ``signoff/feed_points.py`` writes them into
the sign-off configuration. If you move the straps or change their pitch, the
block's drop figure no longer holds, so the feed points must be written again
and the drop analysis rerun.

Spacing on TopMetal2
^^^^^^^^^^^^^^^^^^^^

Rule TM2.bR ("SG13G2 Layout Rules", section 5.25, TopMetal2) asks for 5.0 um
between TopMetal2 lines where at least one line is wider than 5.0 um and the
two run side by side for more than 50 um. It is not checked inside IND
regions. Every strap of this plan is 10 um wide, so anything that you draw on
TopMetal2 over the block, such as another strap, a ring or a signal route, must
keep 5 um from a strap wherever it runs beside it for more than 50 um. The
straps of the plan are 65 um apart. Keep each strap at most 30 um wide, the
widest line that needs no slits (section 7.3, rule Slt.c).

The block draws nothing on TopMetal2, so only your DRC of the assembled layout
can find a TM2.bR violation. The kit's KLayout deck runs TM2.bR among its
recommended rules, which ``--no_recommended`` and the precheck mode leave out.
The deck also measures the rule with shielding, and a shielded measurement
misses two wide lines that face each other closer than 5 um. Check your strap
drawing for that case as well. The project's own TopMetal2 check
(``flow/checks/topmetal2.py``) measures without shielding and fails on that
case.

Static drop
^^^^^^^^^^^

The specification allows 3% of static drop per rail, from the chip's supply to
the cells, and in a hierarchy the levels share it, because their drops add.
The plan shares it as follows, at the 1.2 V of the typical corner, where
sign-off reads the drop:

.. list-table:: Static drop budget per rail
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - Drop (%)
     - Drop (mV)
   * - Block, from the strap crossings to the cell rails
     - 1.5
     - 18
   * - TopMetal2 straps over the block
     - 0.25
     - 3
   * - Rest of the chip, from the supply pads to the block's edges
     - 1.25
     - 15
   * - Total
     - 3.0
     - 36

The block's share is measured by sign-off, from the feed points to every cell:

.. include:: supply_drop.rst

Sign-off holds each rail to the whole 3%. The block's own share of 1.5% is the
plan's, and the measured drop is well inside it.

The straps were sized for a planning current of 70 mA a rail, an estimate made
before layout at a dense scatter with every clock region running:

.. list-table:: Planning current at the typical corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mW
   * - About 6,100 flops and the clock tree, every region clocked (about
       45 fJ a flop a cycle at 115 MHz)
     - 32
   * - SRAMs: a fragment-table read every cycle, slot-table and input-page
       reads once a word, a read and a write in each bank every cycle (about
       350 pJ a cycle from the kit's typical Liberty views)
     - 40
   * - Other logic
     - 5
   * - Total
     - 77
   * - Planning figure, rounded up to 70 mA at 1.2 V
     - 84

Each strap feeds a band of height p, the pitch between straps of one net, and
carries I x p / H, drawn evenly along its length W. With both ends fed, the
drop at mid-block is::

    dV = I x p x Rs x W / (8 x H x w)

where I is the current of one rail, H = 1,504 um and W = 2,255 um are the
block's height and width, w is the strap width, and Rs = 0.0145 ohm per square
is TopMetal2's sheet resistance in the kit's technology LEF. With I = 70 mA and
w = 10 um:

.. list-table:: Drop on the straps over the block
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pitch of one net
     - Drop
     - % of 1.2 V
     - TopMetal2 over the block
   * - 75 um
     - 1.4 mV
     - 0.12
     - 27%
   * - 150 um
     - 2.9 mV
     - 0.24
     - 13%
   * - 300 um
     - 5.7 mV
     - 0.48
     - 7%

The 150 um pitch is the widest round pitch that keeps the straps within their
0.25%, and it leaves most of the TopMetal2 over the block to the chip. Each
strap carries about 7 mA, far below the 160 mA that the technology LEF allows a
10 um TopMetal2 line. The current that sign-off measured on the testbench's
workload (see above) is a small part of the planning figure. The plan keeps
70 mA, because the workload is one run and not a bound. If you can feed the
straps from one edge only, the drop is four times as high. In that case use
20 um straps, one of each net every 75 um, which take about half of the
TopMetal2 over the block.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 32 12 12 12

   * - Clock
     - Frequency
     - Source
     - Mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 115 MHz (8.6956 ns)
     - the chip's network-timed clock unit
     - func
     - 0.261 ns
     - 0.05 ns
   * - ``clk_ring``
     - 25 MHz (40 ns)
     - the ring's clock, asynchronous to ``clk_core``
     - func
     - 1.2 ns
     - 0.05 ns
   * - ``clk_scan``
     - 25 MHz (40 ns)
     - the chip's test controller
     - shift
     - 1.2 ns
     - 0.05 ns

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``ing_data[7:0]``, ``ing_valid``, ``ing_sync``
     - func
     - ``clk_core``
     - 0 to 3.9
     - 
   * - ``egr_data[7:0]``, ``egr_valid``, ``egr_sync``
     - func
     - ``clk_core``
     - 
     - 0 to 4.3
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - func
     - ``clk_core``
     - 0 to 3.9
     - 0 to 4.3
   * - ``ring_in_data[7:0]``, ``ring_in_marker``
     - func
     - ``clk_ring``
     - 0 to 16
     - 
   * - ``ring_out_data[7:0]``, ``ring_out_marker``
     - func
     - ``clk_ring``
     - 
     - 0 to 16
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, line and ring ports
     - shift
     - ``clk_scan``
     - 0 to 16
     - 0 to 16

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints take it from the register
whose latency is nearest that mean. Seen from the chip, the block's registers
are clocked at the mean latency of the table below after the edge at the
block's clock pin. Clock the line framers' output registers, the packetizer's
input registers and the neighbouring ring nodes at that arrival, or the
difference comes out of the budgets above. ``clk_ring`` needs no balancing
against ``clk_core``. ``clk_scan`` needs none against either of them, because
it replaces both in shift mode and the block aligns its two domains itself.

.. include:: clock_latency.rst

The registers of a clock are the flops that it reaches in that mode, without
the SRAM clock pins. The mean is the reference that the port budgets count
from, and it equals the clock arrival that sign-off reports. The port registers
are the flops on the paths from and to that clock's ports in the budget table.
The slow corner is 1.08 V and 125 C with the extracted capacitance scaled by
1.12, and the fast corner is 1.32 V and -40 C with it scaled by 0.88, as
sign-off reads them. The typical corner was not timed here.

The ``clk_ring`` pin carries 0.16 pF of wire to the ring's root mux, which the
Liberty views give as the pin's capacitance. Behind an ``sg13g2_buf_2`` its
edge reaches the mux with a 0.52 ns slew, and the ring registers clock about
0.5 ns later than the views' figure from a sharp edge (1.20 ns against 0.68 ns
at the slow corner in run r09, commit 4b4d7fc, and not measured again since).
Drive ``clk_ring`` with a strong buffer beside
the pin.

The specification limits the ``clk_core`` insertion delay to 2.7 ns and its
skew to 0.6 ns at the slow corner. The project's clock script, which reads
the extracted capacitance scaled by 1.12 as sign-off does, gave 2.598 ns and
0.442 ns in run r12g, and the gates' clock pins within 101 ps. "Clock trunk
latencies" gives the planned and measured latency at the root, the tap, each
of the six regional gates and the SRAM clock pins.

Resets
------

Both resets are asynchronous and active low. Each is synchronized to its own
clock, asserted at once and released after two edges. The ring node's copy of
the core reset passes two more ``clk_ring`` flops, so it follows
``rst_core_n`` by two ``clk_ring`` edges at the fall and four at the rise.
Keep ``clk_core`` and
``clk_ring`` running throughout every reset, because the block clears its SRAM
enables, synchronizers and bridge handshake at clock edges. The lengths and
effects below are specified in "Lebrija-TSI interface", section Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_core_n``
     - 320 ns (8 ``clk_ring`` cycles)
     - Clears the core state, ``CONTROL``, ``STATUS``, the counters, the write
       queues and the core half of the ring bridge. The tables keep their
       contents, and ``scatter_enable`` is cleared. While the reset is asserted
       the egress holds ``egr_valid`` and ``egr_sync`` low and ``egr_data`` at
       8'hFF, and strobes presented at the ingress are not taken. The ring
       node answers every request for the core as not ready while it sees the
       reset. A request that was outstanding is withdrawn, and fetches answer
       aborted until the next write or read is accepted.
   * - ``rst_ring_n``
     - 160 ns (4 ``clk_ring`` cycles)
     - Clears the ring node and its half of the bridge. A request that the core
       had already sampled completes exactly once, and one that it had not
       sampled is not carried out. Ring messages that pass during the reset
       are lost, and ``ring_out`` is idle (marker 0, data 8'h00).

Bring the block up in this order:

1. Start ``clk_core`` and ``clk_ring`` with ``test_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_ring_n`` for at least their minimum lengths.
   They can be released together or in either order.
3. Over the ring, set ``CONTROL.table_clear`` and wait until it reads 0. The
   tables hold random bits at power-up.
4. Load the slot and fragment entries that the map needs, then set
   ``CONTROL.scatter_enable``.

The first ``ing_sync`` taken at the third ``clk_core`` edge after
``rst_core_n`` rises or later starts frame 0, and the egress strobes follow
the ingress strobes 6 cycles later from the eighth edge. ``egr_data`` stays
8'hFF until the first frame that was received whole and scattered with the
enable set leaves, two frames after it arrived. A ring write or read is
accepted as soon as the ring node takes it after a reset and sees the core
running, and a fetch then gives its outcome as usual.

After a core reset alone, set ``scatter_enable`` again and repeat any request
that a fetch answers aborted. After scan, lower ``test_mode`` and then apply
both resets for their minimum lengths before any traffic, because shift leaves
every flop in an arbitrary state and holds the synchronized resets inactive.

Test mode and scan
------------------

``test_mode`` is static. When it is high, both root muxes select ``clk_scan``,
every clock gate is forced on, every SRAM is disabled and the synchronized
resets are held inactive. ``scan_en`` selects shift. The block is timed in two
modes only, ``func`` with both low and ``shift`` with both high.

The eight chains are stitched clock region by clock region (the six gated
regions, the ungated flops, then the ring), each region in placement order.
A chain changes region only at seven known hops. Six of them carry a delay
cell (``scan_hop_0`` to ``scan_hop_5``), and the seventh is the lockup latch.
Each chain ends on a register fixed by the stitching, chain 7 on
``u_ring.u_core_reset_sync.stages[1]``. Each runs from ``scan_in[n]`` to
``scan_out[n]``, and the order of its cells is in the hand-off netlist and in
``build/flow/reports/scan_chains.txt``. One chain passes from the core domain
into the ring domain through a lockup latch (``sg13g2_dllrq_1``), which opens
on the low phase of the core flop's clock and so gives the ring flop after it
half a cycle of hold. No chain ends on the first stage of a synchronizer.

.. include:: scan_chains.rst

Shift the chains on ``clk_scan`` at 25 MHz at most. The constraints of the
shift mode (``constraints/shift.sdc``) hold ``test_mode`` and ``scan_en`` at 1,
time every port against ``clk_scan`` with the budgets above, and keep the
drivers, loads and 5% OCV of the functional mode.

Only shift is timed. A capture cycle, with ``test_mode`` high and ``scan_en``
low, is not constrained, and the SRAMs are disabled throughout test mode, so
the flops that take SRAM read data capture no known value. Time your capture
cycles at the chip, and treat those flops as unknown in your patterns.

The tables do not survive scan. Shift leaves every SRAM enable flop in any
state, so a memory can take any word at the edges after ``test_mode`` falls.
After scan, clear the tables and load them again before you set
``scatter_enable``.

SRAM test pins
^^^^^^^^^^^^^^

Each macro sits behind a wrapper, ``tsi_sram_1p`` for the five 512x64 macros
and ``tsi_sram_2p`` for the four 256x32 macros, that ties its test pins:

.. list-table:: SRAM pin ties
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - 512x64 (``tsi_sram_1p``)
     - 256x32 (``tsi_sram_2p``), ports A and B
   * - ``*_BIST_CLK``, ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``
     - 0
     - 0
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - all 0
     - all 0
   * - ``*_DLY``
     - 1
     - 1
   * - ``*_MEN``
     - the wrapper's enable, forced low while ``test_mode`` is high
     - the same
   * - ``*_BM``
     - driven with the write mask
     - all 1
   * - Others
     - 
     - ``A_REN`` 0, ``B_WEN`` 0, ``B_DIN`` all 0, ``A_DOUT`` unconnected

No BIST pin reaches a port, and scan does not reach the SRAM arrays. The slot
and fragment tables (``u_slot_mask``, ``u_slot_pointer``, ``u_fragment_0`` and
``u_fragment_1``) can be written and read back over the ring, every bit of
them included. The input page and the four bank macros are reached only
through traffic, from the ingress port to the egress port.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/handoff/``. The LEF, the six Liberty views and the two SDCs are also
kept under ``handoff/`` in the repository (``make handoff-update``), and
sign-off fails where they differ from a fresh build. ``make handoff-check``
reads each view back in the tool that uses it and joins the block's supply pins
from TopMetal2 straps in a chip-level wrapper. ``make handoff-compare`` times
each Liberty view against the block itself, and "Timing model against the
block" gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - Notes
   * - GDS
     - The block with its nine SRAMs, Metal1 to TopMetal1
     - No TopMetal2
   * - LEF (``tsi.lef``)
     - Outline, signal pins on their edges, ``VDD`` and ``VSS`` pins on
       TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1 over the
       whole block except within one routing pitch of each pin
     - Used with the kit's technology LEF
   * - Liberty (``tsi_CORNER_MODE.lib``)
     - Timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C) corners, for modes ``func`` and ``shift``, with
       ``VDD`` and ``VSS`` as supply pins
     - Each view is written in a session of its own with one corner loaded, so
       that the fast view keeps its own clock-to-output, and without the SDC's
       driving cells, so that no port driver is counted into the arcs. The
       views carry no OCV, and each output has one clock-to-output arc, taken
       from its latest path
   * - Netlist (``tsi.v``, ``tsi_power.v``)
     - Final Verilog with scan chains, clock tree and hold cells, without and
       with supply connections, fill left out
     - For chip simulation and LVS
   * - SPEF (``tsi_CORNER.spef``)
     - Parasitics of each corner
     - Slow with the capacitance scaled by 1.12, fast by 0.88, and typical
       nominal, as sign-off scales its extraction
   * - SDC (``tsi_MODE.sdc``)
     - Modes ``func`` and ``shift``: clocks, port budgets, case analysis,
       output loads and the exceptions between clocks and on the resets
     - Port budgets at the mean clock arrival, which a virtual clock of the
       port registers carries. Set ``tsi_corner`` to ``slow``, ``typical`` or
       ``fast`` before you read it
   * - Trunk plan
     - "Clock trunk latencies", the latency at each regional gate and at the
       SRAM clock pins
     - ``doc/trunk_plan.rst``

.. include:: handoff_timing.rst

What you must not do
--------------------

* Draw nothing on Metal1 to TopMetal1 inside the outline. Those layers are the
  block's, and the LEF obstructs them.
* Connect to the supply pins only from TopMetal2 straps, through TopVia2 onto a
  pin of the same net.
* Keep TM2.bR over the block, as described under "Spacing on TopMetal2".
* Do not stop either clock while a reset is asserted, and do not raise
  ``test_mode`` or ``scan_en`` in functional operation.
* Do not override the block's parameters in chip RTL or simulation. The views
  hold ``QUEUE_DEPTH`` = 72 and ``NODE_ID`` = 1, and any other value needs a
  new layout and sign-off.

Open items and estimates
------------------------

Run r12g meets setup and hold at every corner in both modes, and the
project's clock script meets every clock target. Sign-off's DRC did not
check metal density, and it treats the SRAMs as black boxes.

These were not run or are estimates:

* The drop is static, at the typical corner and on one workload. Dynamic drop
  and current density were not checked, and the chip's straps and grid were
  not modelled, because the block was fed as an ideal supply at the crossings.
* The planning current of 70 mA and the strap table derived from it are
  estimates.
* Clock latency was read at the slow and fast corners only.
* Capture cycles in test mode are not timed, and the SRAMs have no test
  access from the ports.
* TM2.bR over the block can only be checked on the assembled layout.

Release 1.2
-----------

Release 1.2 makes the idle octet programmable. It adds one register,
``IDLE_CODE`` at ring address 16'h2006, whose bits 7:0 set the octet that
``egr_data`` carries where the block has no input bits to send. The core reset
sets it to 8'hFF, release 1.1's idle octet, so the block behaves as release 1.1
until software writes it. "Lebrija-TSI interface", section Idle octet, gives
the octets of each release and when a written code reaches them. From the first
output frame after a core reset on, the octets that the bring-up above gives as
8'hFF carry the code instead. Because the core reset returns the code to 8'hFF
while the tables keep their contents, write ``IDLE_CODE`` in step 4 of the
bring-up and again after every core reset.

Release 1.2 was built as a functional ECO on release 1.1's routed database.
Nothing changes at the pins. The ports, the shape, layer and place of every
pin, the outline and the pins of every view are those of release 1.1, so the
pin table, the supply pins and the places of the straps above apply to both
releases.

The LEF, Liberty and SDC views of release 1.2 are those of run e1e, kept in
``handoff/eco1/`` at commit d510323, beside release 1.1's in ``handoff/``. The
main level no longer builds the ECO database, so take release 1.2's views from
that commit. Use each release's views only with its own GDS and netlist,
because the cells behind the pins differ.

The figures and included tables of these notes are release 1.1's, from run
r12g. Release 1.2's tables, written from its database by run e1e (commit
290e418), are ``doc/pins_eco1.rst``, ``doc/clock_latency_eco1.rst``,
``doc/scan_chains_eco1.rst`` and ``doc/supply_drop_eco1.rst`` at commit
d510323, and its trunk plan is ``doc/trunk_plan_eco1.rst`` there. The pin
table is the same in both releases. The main figures of run e1e, at the slow
corner with 5% OCV on the extracted database, are:

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r12g)
     - Release 1.2 (e1e)
   * - Setup slack, clk_core
     - +0.448 ns
     - +0.447 ns
   * - Hold slack, every corner and mode
     - +0.057 ns
     - +0.057 ns
   * - clk_core insertion delay, skew
     - 2.598 ns, 0.442 ns
     - 2.596 ns, 0.445 ns
   * - Regional gate clock pin spread
     - 101 ps
     - 103 ps
   * - Power on the workload
     - 14.82 mW
     - 14.93 mW
   * - Static IR drop
     - 0.089% (1.07 mV)
     - 0.087% (1.05 mV)

The scan chains keep their count, inputs, outputs and lockup latches. The 16
new flops all join chain 0, which grows from 917 to 933 flops
(``doc/scan_chains_eco1.rst`` at commit d510323), so take the chain lengths
for a tester from the release in use.

Release 1.3
-----------

Release 1.3 has release 1.2's function and is built again from its RTL, with
the clock network sized for power and spare cells for metal-only ECOs. The
figures below are from its release run p1l (commit 0e3ec87), which built
the views in ``handoff/`` again byte for byte and was signed off in one go
(see the README).

Nothing changes at the pins. The ports, the shape, layer and place of every
pin, the outline and the abstract LEF are those of release 1.1 and 1.2, so the
pin table, the supply pins and the strap plan above apply unchanged. The
Liberty and SDC views change where the clock tree does. The latency of the
clock pins and the arcs that depend on it moved, and the new views must
replace release 1.2's with the new GDS and netlist.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (e1e)
     - Release 1.3 (p1l)
   * - Setup slack, clk_core
     - +0.447 ns
     - +0.069 ns
   * - Hold slack, every corner and mode
     - +0.057 ns
     - +0.055 ns
   * - clk_core insertion delay, skew
     - 2.596 ns, 0.445 ns
     - 2.632 ns, 0.576 ns
   * - Sign-off's clk_core clock arrival, slow corner
     - 2.340 ns
     - 2.329 ns
   * - Regional gate clock pin spread
     - 103 ps
     - 124 ps
   * - Power on the workload, of it the clock network
     - 14.93 mW, 8.22 mW
     - 10.24 mW, 3.61 mW
   * - Static IR drop
     - 0.087% (1.05 mV)
     - 0.050% (0.60 mV)

The supply current falls with the power, so the strap plan above keeps more
margin than before. Take the clock latencies for chip-level balancing from
"Clock trunk latencies" and the Liberty views of release 1.3.

The block holds 77 spare clusters for metal-only ECOs, one in each 200 um grid
cell of standard-cell area. Each holds two sg13g2_nand2_1, two sg13g2_nor2_1,
two sg13g2_inv_2, one sg13g2_mux2_1, one sg13g2_buf_4 and one sg13g2_dfrbp_1,
with every input tied low through three tie cells of the cluster. The flop's
clock is tied low, so it is on no clock net and in no scan chain, and its reset
is held, so its output stays low. ``doc/spares.tsv`` lists every spare with
its cluster, master and place, written from the final database by ``make
spares-table``. An ECO that uses a spare cuts its inputs from the tie cell and
connects it in metal only. The spares are in no scan chain, so the chains keep
their lengths.


Release 1.4
-----------

Release 1.4 adds ``gap_fill``, bit 8 of ``IDLE_CODE``. While you set it,
``egr_data`` carries the frame copy of the idle code in the cycles between
slots, where earlier releases send 8'hFF. "Lebrija-TSI interface", section
Gaps between slots, gives the behaviour and the cycle at which a write takes
effect. The core reset clears the bit, so release 1.4 behaves exactly as
release 1.3 until software sets it, provided that software writes 0 in bits
15:8 of ``IDLE_CODE``. A driver written for release 1.2 or 1.3 that writes
ones there (16'hFF7E, say) sets ``gap_fill`` on release 1.4. Bits 15:9 must be
written as 0.

Release 1.4 is a metal-only ECO on release 1.3's routed database. Eight of
release 1.3's spare cells, in clusters ``spare_4_4`` and ``spare_4_3``, are
connected in metal, and no cell is added, removed, moved or resized, fill
included. ``doc/spares.tsv`` marks each used spare with its function. Only
the masks of Metal1 to Metal4 and Via1 to Via3 change. The base layers,
Metal5, Via4 and TopMetal1 are those of release 1.3, and so are the ports,
the shape, layer and place of every pin, the outline and the pin order, so
the pin table, the supply pins and the strap plan above apply unchanged.

Release 1.4's views are in ``handoff/eco2/``, beside release 1.3's in
``handoff/``. Use each release's views only with its own GDS and netlist. The
LEF abstract has the same pins and obstructions as release 1.3's, in another
order, and the SDC views differ from release 1.3's by 0.1 ps in the clock
latencies. The Liberty views are written again from the ECO database.

The gap_fill register, ``spare_4_4_dfrbp_0``, has no scan pins, so it is the
block's one ``clk_core`` flop outside the scan chains. The core reset clears
it, and it holds its value through test mode. Its output reaches ``egr_data``
only outside shift, because ``scan_en`` blocks it ahead of the valid stage's
buffer, which also feeds a scan input. The eight chains keep their cells,
order and lengths. In a capture cycle it is an uncontrolled input of the
``egr_data`` and ``bridge_rdata[8]`` logic, so treat it as unknown in your
patterns. The gated share of ``clk_core`` flops is 6,607 of 7,273 (90.8%).


Release 1.5
-----------

Release 1.5 has release 1.4's function with two reset faults mended. Strobes
that the line framers present during a core reset no longer leave the egress
after it, and the first ingress sample that counts after the reset is the one
at the third ``clk_core`` edge after ``rst_core_n`` rises, where release 1.4
took the second. The ring node now sees the core reset two ``clk_ring`` edges
after ``rst_core_n`` falls and four after it rises, so it answers not ready
from the third edge after the fall to the fourth after the rise, and a
request accepted in the two edges before it sees the fall is withdrawn.
"Lebrija-TSI interface", sections Egress timing and Resets, gives the edges.
Software written for release 1.4 that waits for a fetch to answer done after
a core reset needs no change.

The block is laid out anew from synthesis, on release 1.3's floorplan, pins,
power grid, constraints and clock plan, with 77 spare clusters placed by the
same rule (``doc/spares.tsv``). The abstract LEF in ``handoff/`` is release
1.3's and 1.4's byte for byte, so the pin table, the supply pins and the
strap plan above apply unchanged. The Liberty and SDC views in ``handoff/``
are release 1.5's and must replace release 1.4's in ``handoff/eco2/``, with
release 1.5's GDS and netlist. ``gap_fill`` is now an ordinary scan flop of
the table port, so every ``clk_core`` flop is in a chain and nothing is left
uncontrolled in a capture cycle.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (e2b)
     - Release 1.5 (f1d)
   * - Setup slack, clk_core
     - +0.066 ns
     - +0.267 ns
   * - Hold slack, every corner and mode
     - +0.055 ns
     - +0.058 ns
   * - clk_core insertion delay, skew
     - 2.632 ns, 0.576 ns
     - 2.674 ns, 0.543 ns
   * - Regional gate clock pin spread
     - 124 ps
     - 99 ps
   * - Power on the workload, of it the clock network
     - 10.25 mW, 3.61 mW
     - 10.17 mW, 3.54 mW
   * - Static IR drop
     - 0.050% (0.60 mV)
     - 0.047% (0.56 mV)
