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
