r11: the bank 2 branch, clock nets routed first, and the ECO stage
==================================================================

In r09 the project's clock script missed the gates' clock pin spread (268 ps
against 150 ps), because ``u_gate_bank2`` was 0.27 ns later than the other
five gates. The guides of r09's balanced database show why. The branch net
``clock_bank2_0_net`` runs from the tap down the deck channel on Metal4, east
along the gap between ``u_bank_0`` and ``u_bank_1`` on Metal5, up the east side
of the deck and back west, 2,116 um for a pin distance of 511 um. Global
routing needed 16 extra iterations to clear overflow, and the overflow was at
the tap, where the deck channel meets the pin band between ``u_slot_mask`` and
``u_slot_pointer``. Metal4 in the channel carried 167 guides at y = 760 um
against about 177 tracks::

    flow: clock net clock_bank2_0_net is routed 519 um beyond its pins
    [INFO GRT-0101] Running extra iterations to remove overflow.

Runs r11a to r11e were run stage by stage at 8 threads, on r09's global
placement, with r09's scan chains up to r11b and the region-ordered chains
from r11c. r11f ran the kept flow from the clock tree through GDS and a full
sign-off run, r11g tried one more clock stage change, and r11h took r11f's
routed database through the ECO stage again with every net routed anew.

Trials
------

r11a, branch paths only (``flow/cts.tcl``). A target beyond the east deck is
reached across the deck on Metal5 at the tap's height, and a branch buffer
that would land on an SRAM slides along its path until clear. The guides
still left the tap through the full channel, 243 um beyond the pins. The
change stays, because no branch segment has to cross an SRAM upright.

r11b, planned nets routed first. With every other net set aside as a special
net, which neither router routes, global and detailed routing draw the 38
planned nets (trunk, tap, heads, branches) on their direct paths in 37 s, in
a stage of its own. The signal nets then route around these wires. At global
route the gates then spread 88 ps, with ``u_gate_bank2`` at 1.056 ns. The
detailed route of all nets stopped on 77 pins, the same ones in every try::

    [ERROR DRT-1231] Pin u_fragment.fragment_0_word\[10\]$_DFF_P_/SCD does not have access point

Running ``pin_access`` before the early route, and clearing every access
point, pin access index and preferred point before the late one, left the
same pins without access. The cause was not found.

r11c, every clock net routed first (1,385 nets). The route stage read the
clock nets' extracted parasitics after each estimate on the global routes.
The resizer then found 604 hold endpoints, down to -0.552 ns at
``u_slot_pointer.u_macro/A_DIN[38]`` at the slow corner, and only resized
cells, since it inserts no buffer once extracted parasitics are read. With
the estimate read last instead, the wired nets lose their parasitics and the
insertion reads 1.70 ns against 2.14 ns. Routing clocks first therefore
costs the route stage its timing repair as well as hitting DRT-1231, and the
flow does not keep it.

r11d, holding the clock nets in the ECO. The ECO was tried on r09b's routed
database with hold repair forced. Each clock net was made special for the
route, with its wire copied as special wires and its guides set aside.
Detailed routing finished and then crashed writing its access points, with
all 1,385 clock nets held and with the 38 planned nets alone::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

With ``-no_pin_access`` it stopped on an assertion in the pin access of the new
cells. Guides of special nets stop it with DRT-0218.

r11e, the ECO without holding. On the same database the incremental route
re-routed ``clock_bank2_0_net``, r09b's detoured branch, which then broke an
antenna rule, and in a second try, with the clock nets free of dont_touch,
it re-routed 14 of the 38 planned nets::

    flow: 24 of 38 planned clock nets kept their wires
    Error: eco.tcl, 143 flow: detailed routing changed 14 planned clock nets

The ECO stage therefore compares every planned clock net's wire shapes
before and after its detailed route and stops if one changed, so a broken
trunk cannot pass unnoticed. It repairs only where a check fails, so a clean
database passes through it unrouted. No way to hold the clock nets through
an incremental detailed route was found on this router.

Kept
----

The branch paths of r11a, with the global routes as before. On the
region-ordered chains' clock tree, global routing leaves
``clock_bank2_0_net`` 250 um beyond its pins, and the gates spread 112 ps at
global route, ``u_gate_bank2`` latest at 1.141 ns and ``u_gate_egress``
earliest at 1.029 ns::

    flow: clock net clock_bank2_0_net is routed 250 um beyond its pins
    gates      from 1.029 to 1.141 ns, spread 112 ps

r11f, full run
--------------

Flow of d24b60a, with the ECO stage of da959d5, from the region-ordered
chains' placement. Global routes were clean (no overflow). On the extracted
route the stage found one setup endpoint at -0.064 ns and ten hold endpoints
down to -0.007 ns, resized one cell and inserted ten hold buffers. Its
incremental detailed route re-routed ten planned clock nets::

    flow: 28 of 38 planned clock nets kept their wires

Sign-off failed on routing, LVS, DRC and parasitics, all on seven of those
ten nets, which were left open with minimum-area markers at their ends, as in
r06 and r08::

    routing opens | 7 of 49139 signal nets open: clock_bank2_1_net (clock_bank2_1/X on Metal1 ...
    drc rule/M4.d | 13 of 'Min. Metal4 area (µm²) = 0.144'

Every other check passed. Setup was +0.273 ns and hold +0.017 ns at the
worst corner, in both modes, and hold no longer fails on the scan inputs.
The project's clock script, at sign-off's slow-corner capacitance with OCV,
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11f
     - Target
   * - Insertion delay
     - 2.517 ns
     - 2.597 ns
     - 2.7 ns
   * - Skew
     - 0.512 ns
     - 0.627 ns (missed)
     - 0.6 ns
   * - Gate spread
     - 268 ps (missed)
     - 129 ps
     - 150 ps
   * - Gated share
     - 91.3%
     - 91.3%
     - 85%

r09's insertion and skew were measured at nominal capacitance. The skew is
set by four decoder registers on ``clkbuf_leaf_52_decoder_clock`` at
2.597 ns and by the SRAM clock pins of ``u_slot_mask`` and
``u_slot_pointer`` at 1.970 ns. The decoder registers now lie in three bands
between the west deck's SRAMs, and the decoder tree's upper nets cross them.

r11g, a tree per band (not kept). Under each gate whose registers lie in
bands more than 60 um apart (decoder: 3 bands, egress: 4), a buffer beside
the gate fed one buffer and tree per band. At global route the feeds to the
bands detoured 300 to 360 um, insertion reached 2.807 ns and skew 0.619 ns,
so the run was stopped there.

r11h, ECO with every net routed anew. The ECO stage now destroys every
wire after its edits and routes the whole block from its guides, the way the
route stage does. On r11f's routed database it resized one cell and
inserted ten hold buffers, and detailed routing ended with no violation. The
full sign-off run (``make signoff``) passed every check, routing, DRC and LVS
among them, except slack, where only the two hold rows of ``signoff/pending``
failed because nothing failed under them any more::

    fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row tsi:slack:hold/func/fast_1p32V_m40C: remove the row
    fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row tsi:slack:hold/shift/fast_1p32V_m40C: remove the row
    SIGNOFF FAIL tsi (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

The recorded run (``make signoff-command SIGNOFF_ARGS=--record``) repeated it
on the same database with those rows removed. Its setup and hold reports are
identical to the first run's, and it printed::

    SIGNOFF PASS tsi: 30 passed; not applicable: frozen, levels, faults, record

These lines are copied from the console logs of the two runs
(``signoff_r11h.log`` and ``signoff_r11h_record.log``, kept in the build
folder and not committed).

Setup is +0.173 ns (func, slow) and hold +0.051 ns (shift, fast), and the
worst path of each mode and corner is in ``runs/r11h_paths.txt``. The clock
script misses two targets::

    clock_tree: FAIL skew 0.619 ns at most 0.6 ns (arrivals 2.041 to 2.660 ns)
    clock_tree: FAIL regional gate clock pins within 165 ps of each other, at most 150 ps

r11f's 129 ps came from the incremental route that left the bank 2 nets
open, and does not stand.

r11i, guides along the planned path (not kept). After the route stage's
repairs, each planned two-pin clock net whose global route left the box of
its pins by over 50 um got new guides along an L from pin to pin, Metal5
across and Metal4 upright. ``clock_bank2_0_net`` (250 um beyond) and
``clock_bank3_driver_net`` (61 um) were guided so. Detailed routing then
kept 27 violations through 150 iterations in the deck channel at the tap,
where the guided net crosses the full channel on Metal5, and the run was
stopped.

Three attempts at the gate spread are recorded (r11a kept, r11b, r11i), and
the miss stands in ``signoff/pending`` with r11h's 165 ps. The skew miss
came with the region-ordered chains, and one attempt (r11g) is recorded.

