r09: first recorded sign-off run
================================

For r09 the SRAM pin buffers, the setup margin of 0.3 ns and the pin-by-pin
hold fix ran in the route stage, ahead of detailed routing, and nothing was
routed again afterwards. ``make route final``, ``signoff run
signoff/tsi.toml --record`` and ``make signoff-scripts`` ran at commit
4b4d7fc, and the figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup WNS, slow corner (ns)
     - +0.134
     - +0.290
   * - Hold WNS, fast corner (ns)
     - -0.052, 4 scan inputs
     - -0.024, 6 scan inputs
   * - Routing, DRC, LVS
     - 8 open trunk nets
     - clean
   * - Electrical (SRAM pin slew and load, fanout)
     - 0.681 ns, 66.5 fF
     - clean
   * - Clock insertion, clock script (ns)
     - 
     - 2.517
   * - Clock skew, clock script (ns)
     - 
     - 0.512
   * - Gate clock pin spread, clock script (ps)
     - 
     - 268 (limit 150)
   * - Power, IR drop
     - 14.1 mW, 0.130%
     - 14.2 mW, 0.142% (1.71 mV)

Sign-off passed 27 checks. It failed ``slack`` on hold at the fast corner in
both modes, and ``electrical`` and ``record`` only on their pending rows,
which the run made obsolete and which are now removed::

    fail hold/func/fast_1p32V_m40C: -0.024105 ns (at least 0),
      u_egress.send_stage[5]$_DFF_P_/Q to u_bank_queue_1.read_word[2]$_DFF_P_/SCD;
      6 of 15629 endpoints miss, by 0.05788 ns in all

All six are scan inputs at the end of a hop from the egress region into a
bank region. At global route they had about 0.1 ns of hold, and the clock
skew between the two regions moved by about 0.12 ns on the extracted routes.

The clock script passed insertion, skew and the gated share (91.3%), and
failed the gates' spread: ``u_gate_bank2`` sees its clock at 1.257 ns and the
other five between 0.989 and 1.075 ns. The global router took that gate's
branch, which carries the trunk's double width and spacing, about 2 mm round
the east deck instead of across it. The other five project scripts passed
(clock slew, scan shift through all eight chains, four-state reset,
TopMetal2, starting utilization 51.95%).

Two changes were tried on r09's database afterwards (r09a and r09b in the
table of runs), each through the route
stage only, and neither was kept. Leaving the branches after the tap at the
default rule, with the trunk alone at double width and spacing, made
``u_gate_bank2`` later still at global route (1.362 ns, a spread of 330 ps).
A delay cell in front of each of the 38 scan inputs more than 150 um from
their driver left the fast corner's hold at -0.043 ns after extraction, now
on scan inputs inside bank 2's region, whose late gate sets their capture
clock. The flow's extraction of r09b read::

    u_bank_queue_2.storage[19][15]$_DFFE_PP_/SCD  1.140  1.096  -0.043 (VIOLATED)
    u_bank_queue_1.read_word[2]$_DFF_P_/SCD       1.032  1.006  -0.027 (VIOLATED)

Both point at the bank 2 branch's route as the cause to fix next. Neither
variant went through sign-off.
