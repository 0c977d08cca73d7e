e1a to e1c: the idle code ECO on release 1.1's routed database
==============================================================

Release 1.2 makes the idle octet programmable (``IDLE_CODE`` at 16'h2006) as a
functional ECO on release 1.1's final database (run r12g, flow of commit
ca55eb3), which ``make`` rebuilds exactly. ``eco/eco1/rtl.patch`` adds the
register to the table port, the frame copy and output mux to the egress, and
the banks' clear data from the copy. ``make eco1-final`` applies the patches to
a copy under ``build/eco1/src``, synthesizes it with release 1.1's settings,
and changes the database in stages that each save a database
(``flow/eco1.mk``).

The runs were made at 8 threads on the machine's own build of release 1.1.

Netlist edits
-------------

ABC restructures the whole flat netlist after any RTL change, so a structural
comparison of the two synthesized netlists called 5,988 of 24,699 endpoints
changed. ``flow/eco_cones.py`` instead cuts both netlists at every register,
SRAM pin and port and proves each endpoint's cone equal with Yosys
(``equiv_simple``). 24,555 endpoints were proven equal, 144 changed (the 128
bank data pins, eight ``bridge_rdata`` and eight ``egr_data`` inputs) and 48
were added (the 16 new flops' pins). The changed and added cones are copied
from the new netlist, but each new net that is proven equal to an existing
net of the database reuses that net, which left 252 cells to add for 313 that
nothing reads any more. Candidate nets are found by simulating both netlists
from 3,072 random vectors and proved before they are reused.

The edit stage (``flow/eco1_edit.tcl``) places each new cell at the middle of
its nets, joins each new flop's clock pin to the nearest ungated leaf net with
fewer than eight sinks, stitches it into the scan link between two ungated
flops that it lengthens least, sweeps the unread cells, and legalizes the new
cells with every start cell locked. The repair stage works on the new and
changed nets only, with every other net held (``flow/eco1_repair.tcl``).

e1a: routing in place
---------------------

The first run routed the changed nets incrementally in the design database.
Detailed routing converged to no marker, but the router also re-routed the
changed nets' neighbours (``make eco1-changes``)::

    Start cells moved                       75                0
    Nets rerouted                           1674              1538 (twice 769 changed)
    Clock nets rerouted                     96                12 listed as clock_leaf
    Clock nets rerouted, not clock_leaf     93                0

The 75 moved cells were start cells on the changed nets, which the repair
stage's legalization left free. The repair had also resized five start cells,
whose wider masters overlapped their neighbours where they stood.

e1b: the other nets held
------------------------

The changed nets were then routed in a scratch database read from the DEF, in
which every other routed net is a special net that the router cannot move,
and their wiring was spliced into the design's DEF (``flow/eco1_route.tcl``,
``flow/eco1_splice.py``). Start cells are locked in every legalization, a
start cell that the repair resizes gets its master back, and new cells stay
off the rows under clock wires. Held nets with Metal1 or Metal2 wires over a
pin of a new cell are routed too (307), and so is every held net that a
marker of a first short route names (76 and 2 more).

Held in this way, 1,381 nets were routed, no clock net but the 12 joined leaf
nets. The sign-off command on e1b passed slack in every mode and corner,
frozen, electrical, clocks, placement and crossings, and failed three things:

- equiv and gatesim: ``u_table_port.bridge_rdata[1]`` and ``[5]`` kept their
  old cones, so ``IDLE_CODE`` read 8'hDD after a core reset. Yosys's
  ``equiv_make`` joins both designs' reads of a matched wire, so each proof
  assumed the other outputs' equality, and two candidate nets were taken as
  proven under an unproven one. Each output is now driven through a pair of
  inverters of its own, so that no proof rests on another. A check of the
  edited database against the new netlist then proved all 17,377 endpoints
  but the scan and clock pins equal.
- routing and LVS: 100 Metal2 spacing markers and shorts against held nets.
  The held nets' patches (``RECT`` in the DEF) were missing from the scratch
  database, since the path iterator leaves them out. They are now read from
  the DEF.
- routing: one bank 3 data pin kept a short to its SRAM's obstruction. A
  marker between a routed net and a cell with no held net in it now routes
  the held nets within 1.5 um of it in the next round.

e1c: proofs on outputs of their own, patches held
-------------------------------------------------

With both fixes, the edited database's netlist was proven equal to the new
netlist at every endpoint but the scan and clock pins before the repair, and
the held route ended with no marker after four rounds (1,416 nets routed).
Two things were still wrong (``make eco1-changes``)::

    Nets rerouted                           1692              1590 (twice 795 changed)
    Clock nets rerouted, not clock_leaf     1                 0

The 313 nets that the sweep removed count as rerouted, but were not counted
among the nets whose pins the patch changed. They now are (1,108 in all).
``clknet_5_10__leaf_clock_free_deck_0_1_net`` lost its wires in the repair
stage, because the repair ran inside an incremental global route, which takes
the wires off every net of a cell that it resizes, and the repair had resized
``u_egress.egr_data[0]`` before its master was given back. The repair now
runs outside an incremental global route. The extraction stage also wrote the
ECO's corner SPEF files over release 1.1's in ``build/flow``, and now writes
them beside its own database.

e1d and e1e: the release runs
-----------------------------

e1d was ``make signoff SIGNOFF_ARGS=--record`` of f2dfce7 in a clean clone
(``runs/release_1.2.rst``). Both levels passed every sign-off check but the
ECO level's rebuilt check, which had no committed views yet, and
``make eco1-changes`` failed once more on ``clknet_5_10``: the repair had
resized ``u_egress.egr_data[0]`` and given its master back outside any global
route, and still the leaf net lost its wires. The route stage now gives every
net that came without wires, with its pins as at the start, its start wiring
back from release 1.1's DEF (six nets in e1e), and routes the rest.

e1e, the release run of 290e418, passed ``make eco1-changes``::

    Cells added                             494
    Cells removed                           313
    Cells resized                           0
    Start cells moved                       0                 0
    Nets rerouted                           1678              2216 (twice 1108 changed)
    Clock nets rerouted                     11                11 listed as clock_leaf
    Clock nets rerouted, not clock_leaf     0                 0

Of the 494 added cells, 16 are the new flops and 252 the copied logic, and
the repair and antenna stages added the rest. Sign-off's frozen check counts
480 added cells; the two counts were not reconciled.

Placement of the new cells
--------------------------

The new cells were judged on the placed database before any routing
(``runs/layout_eco1.png`` marks them). The frame copy's flops lie at x 887 to
1,004 um and y 653 to 945 um, beside ``egr_data``'s flops at x 968 to
1,034 um, and ``IDLE_CODE``'s at x 806 to 857 um and y 963 to 1,077 um, in the
table port's register cluster. The plan places them at the east edge and in
the north strip, but release 1.1's flow put those units' registers in the
deck channel, so the new flops went beside them. Each bank's 32 data muxes
lie in a row along its SRAM's pin edge. On the global routes after the repair,
the worst path through a new cell had +3.324 ns of setup slack at the slow
corner (``u_bank_queue_2.merge_entry[10]`` to bank 2's data pins) and
+0.103 ns of hold slack at the fast corner. The global router's congestion
figures were not printed by these stages and were not read; detailed routing
of the changed nets ended with no marker in every run from e1c on.

The new flops joined 11 ungated leaf nets, within 2 to 120 um of a pin of the
net. Four of the frame copy's flops lie 95 to 120 um from their leaf nets,
because the leaf nets near the deck channel were full. On e1e the ungated
region's latest arrival and the skew moved by under 4 ps against release 1.1
(insertion 2.596 ns, skew 0.445 ns).
