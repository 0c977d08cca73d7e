Release 1.5
===========

Release 1.5 is release 1.4's function with two reset faults mended, laid out
anew from synthesis (``runs/f1_reset_faults.rst``). ``make signoff`` builds
and signs off one level, ``signoff/tsi.toml``. Its layout is that of the
candidate f1d, and the release run f1e, a ``make signoff`` of commit 61cc518
from a clean checkout, built the same final database.

Changes since release 1.4
-------------------------

* Function: the ingress port strobes and the egress strobe stages take the
  core's synchronized reset, and the ring node reads the core reset through
  two more ``clk_ring`` flops (``eco/eco3/rtl.patch``). The first ingress
  sample that counts is at the third ``clk_core`` edge after ``rst_core_n``
  rises, and the node answers not ready from the third ring edge after the
  fall to the fourth after the rise (``doc/interface.rst``).
* Sources: ``rtl/``, ``tb/`` and ``model/`` stay release 1.2's. Every build
  applies ``eco/eco2/`` and then ``eco/eco3/`` to a copy in ``build/src/``.
* Layout: synthesis, placement, clock tree and routing again, on release
  1.3's floorplan, pins and clock plan, and an ECO stage that evens the
  regional gates on the extracted routes. The LEF abstract is release 1.3's
  byte for byte, and the Liberty and SDC views in ``handoff/`` are new.
* Sign-off: one level. ECO 2's level and its scripts stay in the tree and run
  at commit 06b46da.
* Checks: the reset strobe test, the reset-domain check and the
  constrained-endpoint check's one-endpoint input, each with a bad input that
  fails, in ``make ci``.

How the release was run
-----------------------

* f1d, the candidate: the ECO stage of 4507b27 on f1a's routed database, and
  ``make signoff SIGNOFF_ARGS=--record``. Every check but rebuilt passed, and
  rebuilt compared release 1.3's views. Its views and record were committed
  (61cc518). ``signoff run signoff/tsi.toml -j 6 --release`` on its
  database then printed::

      SIGNOFF PASS tsi: 31 passed; not applicable: frozen, levels, faults

* f1e, the release run: ``make signoff`` in a clean clone of 61cc518, with
  ``build/`` an empty link and 8 threads, from 19:05 to 20:38, 93 minutes
  (clock stage 9, routing 29, ECO stage 16, sign-off and the project scripts
  about 32, DRC the longest check at 28). It printed::

      signoff-scripts: 7 passed, 0 failed
      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults

  with rebuilt (9 of 9) and record (19 of 19) among the passes. Every stage's
  database from global placement on, the final one included (sha256
  be74220f...), is f1d's bit for bit, and so are the final netlist and every
  built LEF, Liberty and SDC. The SPEF files differ only in their date line,
  and the GDS was not compared byte for byte.

The lock check was not applicable in the clone, which has no locked copy
beside it to compare with. In the project's own checkout, the ``--release``
run on f1d's database passed the lock check, 3 of 3 items.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.4 (e2b)
     - Release 1.5 (f1d)
   * - Setup slack, slow corner
     - 0
     - +0.066 ns
     - +0.267 ns
   * - Hold slack, every corner and mode
     - 0
     - +0.055 ns
     - +0.058 ns
   * - clk_core insertion delay, skew
     - 2.7 ns, 0.6 ns
     - 2.632 ns, 0.576 ns
     - 2.674 ns, 0.543 ns
   * - Regional gate clock pin spread
     - 150 ps
     - 124 ps
     - 99 ps
   * - Power, of it the clock network
     - 11.0 mW, 4.0 mW (goals)
     - 10.25 mW, 3.61 mW
     - 10.17 mW, 3.54 mW
   * - Static IR drop
     - 3%
     - 0.050%
     - 0.047%
   * - DRC, LVS
     - no marker
     - clean
     - clean
