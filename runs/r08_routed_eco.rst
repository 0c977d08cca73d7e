r08: timing ECO on the routed database
======================================

After r07 every stage timed the wires with sign-off's corner capacitance
(1.12 times nominal at the slow corner, 0.88 at the fast one), the clock
stage halved the wide ungated quadrants and buffered registers far from
their leaf buffer, and an ECO stage repaired setup by sizing and hold by
delay cells on the extracted routes, holding the clock network's cells firm
and untouched. ``signoff run signoff/tsi.toml`` ran on the database that the
flow built at commit 9eabafb.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup, slow corner
     - -0.300 ns, 12 endpoints
     - met
   * - Hold WNS, fast corner (ns)
     - -0.083
     - -0.052, 4 scan inputs (SCD) between bank regions
   * - Clock slew at the typical corner
     - 210 ps at 3 registers
     - met (clocks check passes)
   * - Open nets
     - none
     - 8 clock trunk and branch nets
   * - Router markers (Min_Area)
     - none
     - 10 on Metal4, 6 on Metal5, on the same nets
   * - SRAM input slew (limit 0.595 ns)
     - met
     - 0.681 ns at ``u_slot_pointer`` and ``u_slot_mask`` ``A_DIN[40]``
   * - SRAM output load (limit 64 fF)
     - 67.2 fF
     - 66.5 fF at ``u_bank_2`` ``B_DOUT[21]``
   * - DRC
     - clean
     - 16 markers (M4.d 10, M5.d 6) at the open ends
   * - Power, IR drop
     - 14.5 mW, 0.113%
     - 14.1 mW, 0.130%

The flow's own figures on the routed database before the ECO, with the
scaled capacitance, were -0.183 ns of setup slack on two table port
endpoints and -0.018 ns of hold at the fast corner. The ECO sized two cells
and added one hold buffer, so 178 nets were routed again. Sign-off then found
eight clock trunk nets open, none of which the ECO had changed::

    fail opens: 8 of 49142 signal nets open: clock_free_northwest_1_0_net
      (clock_free_northwest_1_0/X on Metal1 at 819.780 750.335 um does not
      reach clock_ring_feed/A), clock_bank0_1_net ...

The router's incremental round re-routes the neighbours of the nets that it
is given, and with them segments of the trunk, which carries a non-default
rule. That left the same kind of opens as r06, so an incremental detailed
route on the routed database is no longer used. The SRAM pin fixes, the
hold fixes and a wider setup margin (0.3 ns, the loss from global to
extracted routes seen here) move to the route stage, ahead of detailed
routing. The ECO's pin-by-pin hold fix, a delay cell in front of each pin
short of hold with a nanosecond of setup slack, goes with them. The
repair alone gave up on the scan inputs between bank regions (RSZ-0064).

The clock figures on the flow's extraction of the routed database, before
the ECO, were 2.597 ns of insertion and 0.542 ns of skew, both within the
limits, and the gates' clock pins spread over 298 ps, over the limit of 150.
``u_gate_bank2`` came last at 1.310 ns, 0.4 ns of it on the trunk branch
from the tap.
