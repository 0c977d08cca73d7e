Release 1.1
===========

Release 1.1 closes release 1.0's two clock misses at their common cause,
the full deck channel, and holds the decoder gate to the specification's
rule. It is the layout of run r12g, the flow of commit ca55eb3.

Changes since release 1.0
-------------------------

* Floorplan: the east deck's column sits 120 um further east, so the channel
  between the decks is 220 um between the SRAMs. The outline, pin sides and
  macro orientations are unchanged.
* Clock structure: the central tap sits between the mouths of D0 and D1, on
  a monotone path to the far gates. The decoder, the egress and the SRAM
  clock pins are fed along deck-channel spines with one leaf tree per
  channel, and the ungated flops get a branch per channel. The clock stage
  estimates clock wires from release 1.0's extraction with sign-off's corner
  scaling, the inner tree nets take the trunk's double width and spacing, and
  the balance stage sizes a delay cell in front of each gate and register
  group on the global routes (``runs/r12_clock_structure.rst``).
* RTL: the table port serves ring table accesses from its own ungated
  registers through a port mux at each table SRAM, so the decoder region no
  longer clocks for them (``runs/r12_decoder_gate_rule.rst``). The gate
  monitor now fails on any decoder-region edge outside a scatter.
* Tests: the fragment-stage stall, the reset sweeps across every cycle of a
  table access and mutants 27, 99 and 106 are caught at the ports, and the
  five survivors that cannot change an output are proved equivalent
  (``make mutant-proofs``).

How the release was run
-----------------------

The release was built by ``make signoff`` from a clean checkout, in three
runs, because the first two found sign-off faults that the flow then fixed
(``runs/r12_clock_structure.rst``):

* r12e: ``make signoff`` in a clean clone of 47aeb76, ``build/`` an empty
  link, 8 threads, 74 minutes. Every project script passed, and sign-off
  failed fanout at one clock driver, input slew at two SRAM data pins, and
  the rebuilt and record checks.
* r12f: ``make signoff`` of 7fa825f in a second clean clone, whose
  ``build/`` started from r12e's synthesis and placement with matching stage
  keys, so the flow rebuilt from the clock stage. The fanout was met and the
  two pins still failed.
* r12g: ``make signoff SIGNOFF_ARGS=--record`` of ca55eb3 in the same clone,
  rebuilt from the route stage. Every project script passed
  (``signoff-scripts: 7 passed, 0 failed``), with the clock script's
  insertion 2.598 ns, skew 0.442 ns, gate spread 101 ps and 91.1% of the
  flops gated. Its sign-off step began with the hand-off views of r12f in
  ``handoff/`` and failed the rebuilt check (``1 of 9 items passed``), since
  the route stage had changed the Liberty models, so it was stopped there.
  ``make handoff-update`` then copied r12g's views (commit 95ec63e), and
  ``signoff run signoff/tsi.toml -j 8 --record`` on the same database
  printed::

      SIGNOFF PASS tsi: 30 passed; not applicable: frozen, levels, faults, record

  and wrote ``runs/signoff.csv``. Then
  ``signoff run signoff/tsi.toml -j 8 --release``, which applies the release
  bars and compares the figures with that record, printed::

      SIGNOFF PASS tsi: 31 passed; not applicable: frozen, levels, faults

The path excerpts of the recorded run are in ``runs/r12g_paths.txt``. The
trunk plan, clock gating notes, integration tables, timing model comparison
(108 figures within 2.4 ps) and both pictures were regenerated from r12g.

Release 1.0 against release 1.1
-------------------------------

Figures at the slow corner with 5% OCV on the extracted final database,
from the sign-off command's recorded run and the project's clock script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (r11h, 91d1cab)
     - Release 1.1 (r12g, ca55eb3)
   * - clk_core setup slack
     - 0 ns
     - +0.173 ns
     - +0.448 ns (func, slow corner)
   * - Hold slack, every corner and mode
     - 0 ns
     - +0.051 ns
     - +0.057 ns (func and shift, fast corner)
   * - Insertion delay, latest sink
     - 2.7 ns
     - 2.660 ns
     - 2.598 ns
   * - Skew
     - 0.6 ns
     - 0.619 ns (missed)
     - 0.442 ns
   * - Gate clock pin spread
     - 150 ps
     - 165 ps (missed)
     - 101 ps
   * - Decoder region, earliest to latest
     - 0.2 ns (plan)
     - 2.041 to 2.660 ns
     - 2.418 to 2.598 ns
   * - Egress region
     - 0.2 ns (plan)
     - 2.059 to 2.549 ns
     - 2.319 to 2.481 ns
   * - Ungated flops
     - 0.2 ns (plan)
     - 0.47 ns wide
     - 2.294 to 2.504 ns (0.210 ns, one register over)
   * - SRAM clock pins
     - 0.2 ns (plan)
     - 2.089 to 2.329 ns
     - 2.156 to 2.314 ns
   * - Widest bank region
     - 0.2 ns (plan)
     - 2.245 to 2.424 ns
     - 2.371 to 2.523 ns
   * - Flops behind the gates
     - 85%
     - 91.3%
     - 91.1%
   * - Decoder region edges outside a scatter
     - none (specification)
     - 3,153 to 11,081 per run
     - 0 in every run
   * - Static IR drop
     - 3%
     - 0.147%
     - 0.089% (1.07 mV)
   * - Mutants caught, all and control
     - 85%, 70%
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20, the rest proved equivalent
   * - Deck channel between the SRAMs
     -
     - 100.2 um
     - 220.2 um

The regional figures are the plan's 0.2 ns share of the skew budget, not
the specification's limits. The ungated flops miss it by 10 ps because of
one register, ``u_egress.egr_data[1]``, which sits beside its output pin at
the east edge, over 200 um from any leaf buffer with room, and has a buffer
of its own. Without it the ungated flops span 2.294 to 2.479 ns.
