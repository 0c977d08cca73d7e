Lebrija-TSI integration notes
=============================

Lebrija-TSI is delivered as one hard block, ``tsi``, about 2,255 um wide and
1,504 um high (the LEF gives the exact outline). It uses Metal1 to TopMetal1 and
draws nothing on TopMetal2, which stays with the chip. The ports and registers
are specified in "Lebrija-TSI interface", and the block's own budgets in
"Lebrija-TSI plan".

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. The SRAMs'
array supply is joined to ``VDD`` inside the block. The supply pins are the
block's TopMetal1 straps, which run north to south over the whole height,
alternating between ``VDD`` and ``VSS``. Their positions and widths are in the
LEF.

You supply the block by running TopMetal2 straps east to west across it, so
that each strap crosses every TopMetal1 pin, and by dropping a TopVia2 array
wherever a strap meets a pin of its own net. Fill the whole overlap with cuts
(0.9 um cuts at 1.06 um spacing, 0.5 um enclosure on both metals).

Strap plan
^^^^^^^^^^

Use 10 um straps, alternating ``VDD`` and ``VSS`` every 75 um, so that each net
has one strap every 150 um. That is ten straps of each net, spread evenly over
the height of the block. Feed every strap from the chip grid at both the west
and the east edge of the block.

The specification allows 3% of static drop per rail, from the chip's supply to
the cells, and the drops of the two levels add. The plan shares it as follows,
at the 1.2 V of the typical corner, where sign-off reads the drop:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - %
     - mV
   * - Block, from the strap crossings to the cell rails
     - 1.5
     - 18
   * - TopMetal2 straps over the block
     - 0.25
     - 3
   * - Rest of the chip: pads, package and grid up to the block's edges
     - 1.25
     - 15
   * - Total
     - 3.0
     - 36

The pitch follows from the share of the straps over the block. Each strap feeds
a band of height p (the pitch between straps of one net) and carries
I x p / H, drawn evenly along its length W. With both ends fed, the drop at
mid-block is::

    dV = I x p x Rs x W / (8 x H x w)

where I is the current of one rail, H = 1,504 um and W = 2,255 um are the
block's height and width, w is the strap width, and Rs = 0.0145 ohm per square
is the kit's TopMetal2 sheet resistance. The block's current is an estimate
before layout, taken at a dense scatter with every region clocked, at the
typical corner:

.. list-table:: Current estimate
   :header-rows: 1
   :widths: 60 20

   * - Part
     - mW
   * - About 6,100 flops and the clock tree, every region clocked (about 45 fJ
       a flop a cycle from the kit's Liberty and the tree's load, at 115 MHz)
     - 32
   * - SRAMs at a dense scatter: a fragment-table read every cycle, slot-table
       and input-page reads once a word, and a read and a write in each bank
       every cycle (about 350 pJ a cycle)
     - 40
   * - Other logic
     - 5
   * - Total, rounded up to a planning figure of 70 mA a rail
     - 84

The SRAM energies come from the kit's typical Liberty views, and the flop count
from the plan, so the total is an estimate. The frame average is lower, because
a scatter takes at most about 5,900 of the 14,375 cycles. The power check of
sign-off, on the final netlist with the testbench's workload run, gives the
figure, and its drop check gives the block's own share.

With I = 70 mA, the straps give:

.. list-table::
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
strap carries about 7 mA, far below the 160 mA that the kit's technology LEF
allows a 10 um TopMetal2 line. If you can feed the straps from one edge only,
the drop is four times as high. Use 20 um straps every 75 um of one net in that
case, which takes about half of the TopMetal2 over the block.

The run along a TopMetal1 pin between two crossings belongs to the block's
share. A pin segment of length p fed at both ends drops
I x Rs1 x p\ :sup:`2` / (8 x f x W x H), where Rs1 = 0.021 ohm per square and
f is the fraction of the block's width that one net's TopMetal1 pins cover.
With the present grid (4 um pins, one of each net every 90 um, so f = 4.4%) this
is under 0.03 mV at a 150 um pitch. A crossing of a 4 um pin holds two by five
cuts and carries about 0.3 mA, so the vias add under 0.1 mV. To keep that run in
the block's figure, feed the block's drop analysis at the crossing points of
this plan rather than over the whole pins.

Clock entry
-----------

``clk_core`` enters at the southwest corner, on the south edge, beside the
chip's network-timed clock unit. Place the unit at that corner and keep its
connection to the pin short, outside the outline. The Liberty views are
written without a port driver, so each arc starts from a sharp edge at its pin.
Your chip timing adds the driver's delay into the pin, but not the slower edge
that it gives inside the block, so drive the pin at least as strongly as the
``sg13g2_buf_2`` that the block's sign-off assumes. Inside, the root mux and
buffer sit in the channel at the corner, and the trunk runs from there.

The block's insertion delay is up to 2.7 ns at the slow corner, and the
Liberty view includes it in every arc. The input delay of 3.9 ns on ``ing_*``
and the output delay of 4.3 ns on ``egr_*`` count from the mean clock arrival at
the block's port registers, not from the ``clk_core`` pin. Clock the line
framers' output registers and the packetizer's input registers at that mean
arrival, or their difference comes out of those budgets. The trunk plan among
the hand-off views gives the latency at each regional gate and the mean
arrival. The hand-off SDC gives the mean arrival of each clock at each corner,
counted from a sharp edge at the pin (2.21 ns for ``clk_core`` at the slow
corner in run r09, commit 4b4d7fc), and times every port budget from it.

``clk_scan`` comes from the chip's test controller and enters on the south edge
beside ``clk_core``. It needs no balancing against ``clk_core``, because the
block aligns its two domains in shift mode itself.

Ring and scan
-------------

The ring ports, ``clk_ring`` and ``rst_ring_n`` are on the north edge. Connect
``ring_in_data`` and ``ring_in_marker`` to the previous node's outputs and
``ring_out_data`` and ``ring_out_marker`` to the next node's inputs. The block
passes every byte one ``clk_ring`` cycle later and answers as node 1, which is
fixed in the hard block. Each direction has 16 ns at 25 MHz, counted from the
mean ``clk_ring`` arrival at the block's ring registers.

The ``clk_ring`` pin carries 0.16 pF of wire to the ring's root mux, which the
Liberty views give as the pin's capacitance. Behind an ``sg13g2_buf_2`` its
edge reaches the mux with a 0.52 ns slew, and the ring registers clock about
0.5 ns later than the views' figure from a sharp edge (1.20 ns against 0.68 ns
at the slow corner in run r09). Drive ``clk_ring`` with a strong buffer beside
the pin.

The scan ports (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``)
are on the south edge, in its western part. The block has eight chains of about
800 flops each (estimate), stitched by placement. Their order is in the hand-off
netlist. Shift runs on ``clk_scan`` at 25 MHz with ``test_mode`` and ``scan_en``
high, which forces every clock gate on and disables the SRAMs. Shift is the only
test mode that the block's sign-off times.

Reset sequencing
----------------

Both resets are asynchronous and active low, and each must last at least the
minimum length given in "Lebrija-TSI interface", section Resets. Keep both
``clk_core`` and ``clk_ring`` running throughout every reset. During a core
reset the block forces its clock gates on so that every SRAM enable is cleared
at a clock edge, and the synchronizers and bridge handshake need edges too.

Bring the block up in this order:

1. Start ``clk_core`` and ``clk_ring`` with ``test_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_ring_n`` for at least their minimum lengths.
   They can be released together or in either order.
3. Over the ring, set ``CONTROL.table_clear`` and wait until it reads 0. The
   tables hold random bits at power-up.
4. Load the slot and fragment entries that the map needs, then set
   ``CONTROL.scatter_enable``.

The first ``ing_sync`` after the core reset ends starts frame 0. ``egr_data``
stays 8'hFF until the first frame that was received whole and scattered with
the enable set leaves, two frames after it arrived. A ring request sent just
after a reset can be answered busy until the core has taken the bridge back to
idle, so repeat it.

A core reset alone keeps the tables but clears ``scatter_enable``, so software
must set the bit again. A request that was outstanding is withdrawn, and the next
fetch answers aborted, so repeat that request too. After scan, lower
``test_mode`` and then apply both resets for their minimum lengths before
traffic, because shift leaves every flop in an arbitrary state and holds the
synchronized resets inactive.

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
   :widths: 16 50 34

   * - View
     - Contents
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
     - Latency at each of the six regional gates and at the SRAM clock pins,
       and the mean arrival at the port registers
     - Read on the routed database at the slow corner with OCV

What you must not do
--------------------

* Draw nothing on Metal1 to TopMetal1 inside the outline. Those layers are the
  block's, and the LEF obstructs them.
* Connect to the supply pins only from TopMetal2 straps, through TopVia2 onto a
  pin of the same net.
* On TopMetal2, keep 5 um between lines where one is wider than 5 um and they
  run side by side for over 50 um (the kit's rule TM2.bR). This holds for the
  straps above, for rings and for fill next to them. The block draws no
  TopMetal2, so only the chip's DRC on the assembled layout can find a
  violation.
* Keep every TopMetal2 strap under 30 um wide, the widest line that the kit
  allows without slits.
* Do not stop either clock while a reset is asserted, and do not raise
  ``test_mode`` or ``scan_en`` in functional operation.
* Do not override the block's parameters in chip RTL or simulation. The views
  hold ``QUEUE_DEPTH`` = 64 and node number 1, and any other value needs a new
  layout and sign-off.
