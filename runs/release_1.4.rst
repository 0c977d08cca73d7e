Release 1.4
===========

Release 1.4 is release 1.3 with ECO 2, which adds ``gap_fill``, bit 8 of
``IDLE_CODE``, so that ``egr_data`` carries the frame copy of the idle code
between slots. It is a metal-only change on release 1.3's routed database,
made from release 1.3's spare cells. ``make signoff`` builds and signs off
both levels. Its layout is that of run e2b, a ``make signoff`` of commit
06b46da from a clean checkout.

Changes since release 1.3
-------------------------

* Function: ``IDLE_CODE`` bit 8, ``gap_fill`` (``doc/interface.rst``, Gaps
  between slots). ``rtl/``, ``tb/`` and ``model/`` are release 1.3's, and the
  ECO's changes are the patches in ``eco/eco2/``, which ``make`` applies to a
  copy under ``build/eco2/src/``.
* Layout: eight spares of clusters ``spare_4_4`` and ``spare_4_3`` connected,
  22 nets routed on Metal1 to Metal4, no cell added, removed, moved or
  resized. The masks of Metal1 to Metal4 and Via1 to Via3 change
  (``runs/e2_gap_fill_eco.rst``).
* Sign-off: a second level, ``signoff/tsi_eco2.toml``, with the locked
  ``signoff/tsi_eco2.limits.toml``, a ``[frozen]`` table on release 1.3's
  final database, and goals of no cell changed, 22 nets rerouted, and
  release 1.3's power goals.
* Hand-off: ``handoff/eco2/`` holds release 1.4's LEF, Liberty and SDC,
  beside release 1.3's in ``handoff/``. The pins and outline are unchanged
  (``doc/integration.rst``, Release 1.4).

How the release was run
-----------------------

* e2a, the candidate: the ECO level built with the flow of 2fe4ef2 on
  candidate p1k's final database (sha256 equal to p1l's), and ``make
  eco2-signoff-command SIGNOFF_ARGS=--record`` on it with release 1.4's views
  committed. Every check of the layout passed, and goals failed on
  ``bench_max_egress_extra_cycles: 10 (at most 8)``, which the testbench
  patch's new sweep misread across its longer frames. The testbench patch
  was corrected (the latency now counts the two frames in between as they
  ran), and the run's 17 figures went into ``runs/signoff.csv``. No flow file
  changed after 2fe4ef2, and the ECO stages built twice from the same start
  gave the same database and views byte for byte.
* e2b, the release run: ``make signoff`` in a clean clone of 06b46da, with
  ``build/`` an empty link and 8 threads (the ECO stages at 4), started at
  07:33. Release 1.3's final database came out at 09:19 with the sha256 of
  p1k and p1l (41a11338...), and the ECO's final database at 09:27 with that
  of e2a (8c7fa832...). Every built LEF, Liberty and SDC of both levels
  equals the committed one byte for byte. The run ended at 10:42, after 189
  minutes (release 1.3's stages 106, the ECO stages and both levels' views
  about 15, then release 1.3's sign-off and the ECO level's, one after the
  other, with two ``--release`` runs beside them). It printed::

      signoff-scripts: 7 passed, 0 failed
      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults
      signoff: release 1.3 passed
      signoff-scripts: 7 passed, 0 failed
      eco2-signoff-scripts: 2 passed, 0 failed
      SIGNOFF PASS tsi_eco2: 31 passed; not applicable: lock, levels, faults
      signoff: release 1.4 (ECO 2) passed

  with rebuilt (9 of 9), goals and record (19 of 19) passing on both levels,
  and frozen (14 of 14) and the goals of no cell changed and 22 nets
  rerouted on the ECO level.
* On e2b's databases, while its own sign-off ran, ``signoff run
  signoff/tsi.toml -j 7 --release`` printed::

      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults

  and ``signoff run signoff/tsi_eco2.toml -j 7 --release`` printed::

      SIGNOFF PASS tsi_eco2: 31 passed; not applicable: lock, levels, faults

The lock check was not applicable in the clone, which has no locked copy
beside it. In the project's own checkout, ``signoff run signoff/tsi.toml
--only lock`` and ``signoff run signoff/tsi_eco2.toml --only lock`` pass
(``make ci`` runs the latter in ``eco2-function``, and passed at 06b46da
from a clean clone with an empty ``HOME``: ``ci: 9 passed, 0 failed`` in 14
minutes, where the lock check was not applicable).

Release 1.3 against release 1.4
-------------------------------

Release 1.3 is its release run p1l, release 1.4 the release run e2b, whose
databases are p1l's and e2a's bit for bit. Figures at the slow corner with
5% OCV on the extracted databases, power on sign-off's workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (p1l)
     - Release 1.4 (e2b)
   * - Setup slack, clk_core
     - +0.069 ns
     - +0.066 ns
   * - Hold slack, every corner and mode
     - +0.055 ns
     - +0.055 ns
   * - clk_core insertion delay, skew (clock script)
     - 2.632 ns, 0.576 ns
     - 2.632 ns, 0.576 ns
   * - Regional gate clock pin spread
     - 124 ps
     - 124 ps
   * - clk_core flops behind the gates
     - 90.9% (6,607 of 7,272)
     - 90.8% (6,607 of 7,273)
   * - Power on the workload, of it the clock network
     - 10.24 mW, 3.61 mW
     - 10.25 mW, 3.61 mW
   * - Static IR drop
     - 0.050% (0.60 mV)
     - 0.050% (0.60 mV)
   * - Placed cells, cell area
     - 50,120, 864,972 um2
     - 50,120, 864,972 um2
   * - DRC, LVS
     - clean
     - clean
   * - Masks changed against release 1.3
     - none
     - Metal1 to Metal4, Via1 to Via3

What sign-off did not check
---------------------------

The ``--release`` runs printed release 1.3's notes on both levels
(``runs/release_1.3.rst``): in DRC the SRAMs are the kit's black boxes, the
kit's extra rules were not run at over 10,000 cells, and density was not
checked. Nets with a non-default rule were held to the LEF's spacing, gate
simulation did not compare the scan outputs, glitch power is left out, and
the crossing listed with a reason (``other/u_ring.*``) is not verified. For
the ECO level also:

* In a capture cycle the gap_fill flop, which is outside the chains, is an
  uncontrolled input of ``egr_data`` and ``bridge_rdata[8]``, since only
  ``scan_en`` blocks it. Nothing times or tests capture cycles.
* The 13 existing nets whose pins changed were routed again whole, and the
  new routes of the clock leaf and of nets near ``bridge_rdata[1]``'s path
  cost that endpoint 3 ps of setup.
* Equivalence holds the functional mode only, with ``scan_en`` and
  ``test_mode`` low. The scan shift simulation covers shift through the gap
  term.

So release 1.4 was signed off at both levels by one ``make signoff`` of a
clean checkout, in one go, with every project script passing on both.
