Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, a programmable idle code, made as a
functional ECO on release 1.1's routed database (``runs/e1_idle_code_eco.rst``).
Its layout is that of run e1e, a ``make signoff`` of commit 290e418.

Changes since release 1.1
-------------------------

* Function: register ``IDLE_CODE`` at 16'h2006 (bits 7:0, 8'hFF after a core
  reset), a frame copy in the egress taken one edge ahead of the sync slot,
  and the banks cleared with the copy's two bits in every lane
  (``eco/eco1/rtl.patch``, "Lebrija-TSI interface", section Idle octet).
* Tests: the testbench patch ``eco/eco1/tb.patch`` checks the code in four of
  the twelve runs, and ``make eco1-bad-rtl`` shows those checks failing on a
  copy loaded a cycle late and on a clear with all ones
  (``doc/test_plan.rst``, Release 1.2).
* Layout: 252 logic cells and 16 scan flops added by the edits, 313 cells
  swept, the changed nets repaired and routed with every other net held.
  Release 1.1's cells, ports, pins, outline and clock tree are unchanged, but
  for the 11 leaf clock nets that gained the new flops.
* Hand-off: release 1.2's LEF, Liberty and SDC in ``handoff/eco1/``, beside
  release 1.1's, which are unchanged.

How the release was run
-----------------------

* e1d: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f2dfce7,
  8 threads. The clone's ``build/`` began with release 1.1's stages and
  hand-off views from the earlier clean build of the same stage files (r12g's
  flow), whose keys matched, so make rebuilt release 1.1's views and built
  the ECO level from the patched RTL on. Release 1.1's sign-off printed
  ``SIGNOFF PASS tsi: 29 passed; not applicable: lock, frozen, levels,
  faults, record`` and recorded the same figures as r12g. The ECO level
  passed every check but rebuilt, since no views of it were committed yet,
  and recorded its figures. ``make eco1-changes`` failed: one clock leaf net
  had lost its wires in the repair and was routed again (fixed in 360b91d).
  Its hand-off views and recorded figures were committed (290e418).
* e1e: ``make signoff`` in a clean clone of 290e418, ``build/`` begun as
  for e1d, 8 threads. Release 1.1 printed
  ``SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels,
  faults`` with r12g's recorded figures, and every project script passed on
  both levels (``signoff-scripts: 7 passed, 0 failed`` twice, and
  ``make eco1-changes`` PASS). The ECO level printed ``SIGNOFF FAIL tsi_eco1
  (not signed off): 30 passed; failed: rebuilt``: e1e keeps the start wiring
  of the clock leaf net that e1d routed again, which moved the reset pin's
  Liberty constraints by up to 3 ps (over the 1% bar at 0.012 to 0.134 ns)
  and the SDC's clock arrival by 0.1 ps against the views committed from e1d.
  e1e's views were committed (383d7a7), and on e1e's database
  ``signoff run signoff/tsi_eco1.toml -j 8 --record`` printed::

      SIGNOFF PASS tsi_eco1: 30 passed; not applicable: lock, levels, faults, record

  and wrote ``runs/signoff.csv``. With the release bars,
  ``signoff run signoff/tsi_eco1.toml -j 8 --release`` printed::

      SIGNOFF PASS tsi_eco1: 31 passed; not applicable: lock, levels, faults

  and ``signoff run signoff/tsi.toml -j 8 --release`` printed::

      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults

So release 1.2 was not signed off by one ``make signoff`` in one go: the
release run's own sign-off of the ECO level failed the rebuilt check, and the
level was signed off by two runs of the command on the same database once
its views were committed, as release 1.1 was.

Before and after
----------------

Figures at the slow corner with 5% OCV on each level's extracted final
database, from sign-off and the project's scripts in run e1e (release 1.1's
figures are also r12g's).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack (func, slow corner)
     - +0.448 ns
     - +0.447 ns
   * - Hold slack (every mode, fast corner)
     - +0.057 ns
     - +0.057 ns
   * - clk_core insertion delay
     - 2.598 ns
     - 2.596 ns
   * - clk_core skew
     - 0.442 ns
     - 0.445 ns
   * - Regional gate clock pin spread
     - 101 ps
     - 103 ps
   * - Flops behind the six gates
     - 91.1% (6,607 of 7,256)
     - 90.9% (6,607 of 7,272)
   * - Power on the workload
     - 14.82 mW
     - 14.93 mW
   * - Static IR drop
     - 0.089% (1.07 mV)
     - 0.087% (1.05 mV)
   * - Cells at synthesis (``synth_cells``, logic cells)
     - 32,591, 29,520
     - 32,652, 29,562
   * - Placed cells (``placed_cells``)
     - 49,357
     - 49,538
   * - Signal wire length
     - 3,553,700 um
     - 3,587,231 um
   * - DRC, LVS
     - clean
     - clean
   * - Starting utilization
     - 51.86%
     - 51.88%
