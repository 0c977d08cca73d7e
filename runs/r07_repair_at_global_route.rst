r07: repair at global route, final stage reduced to fill
========================================================

In r06 the final stage's incremental detailed route left five clock trunk
nets open. Its repair also ran on extracted parasitics, so the nets that it
created had none, and it placed ``sg13g2_buf_1`` repeaters up to a millimetre
from their loads (the 1.70 ns slew at the slot table data pins). For r07 the
bank queue's read pointer was made one-hot (commit d56da0a), the clock stage
splits tree nets with more than eight loads, all repair moved to global route
with wider margins, the clock balance became a stage of its own on global
routes, and the final stage only fills. ``make final`` and ``signoff run
signoff/tsi.toml`` ran at commit ab01a64.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup WNS, slow corner (ns)
     - -0.710, 4 endpoints
     - -0.300, 12 endpoints
   * - Hold WNS, worst corner (ns)
     - met
     - -0.113 (slow), 9 SRAM data pins; 23 at the fast corner
   * - Open nets, router markers, LVS, DRC
     - 5 open trunk nets, 14 markers
     - clean
   * - SRAM pin slew, clock fanout
     - 1.70 ns; fanout 32 and 16
     - met; met
   * - SRAM output load (limit 64 fF)
     - 68 fF, one pin
     - 67.2 and 66.4 fF
   * - Clock slew at the typical corner (limit 150 ps)
     - met
     - 210 ps at 3 registers
   * - Clock skew, sign-off's figure (ns)
     - 
     - 0.748
   * - Power, IR drop
     - 14.4 mW, 0.113%
     - 14.5 mW, 0.113%

The flow's own extraction gave +0.127 ns of setup slack where sign-off gave
-0.300 ns. Sign-off extracts the slow corner with 1.12 times the capacitance
(its ``corners`` check says so), which the flow did not. The worst path runs
from ``u_table_port.fragment_select`` (134 fF on an ``sg13g2_sdfrbpq_1``,
0.91 ns) across the die to ``u_fragment.held_entry``::

    u_table_port.fragment_select$_SDFFE_PP0P_/Q  134 fF  slew 0.849  0.911 ns
    ...  wire16896/X (sg13g2_buf_8)  189 fF  0.227 ns
    slack (VIOLATED)  -0.29975

The hold misses are SRAM data pins of ``u_fragment_1``, whose clock came
later on the extracted routes than the global route's estimate. The clock
slew misses are three registers that the tree builder left on a buffer up to
750 um away. The flow's clock report on its own extraction read 0.722 ns of
skew and 2.704 ns of insertion: one quadrant's tree reached a band of
registers at the south edge through a buffer 450 um north of them.

Fixes for the next run: every stage now scales the slow corner's wire
capacitance by 1.12 and the fast corner's by 0.88, as sign-off does; a hold
and setup ECO on the extracted routes follows routing, with the clock network
firm and untouched, and buffers beside SRAM outputs with a far load; the
clock stage halves any ungated quadrant wider than 400 um and gives registers
far from their leaf buffer a buffer of their own. The crossing entry for the
scan outputs was also taken by the bridge's qualified entry and now comes
first.
