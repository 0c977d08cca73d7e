Release 1.3
===========

Release 1.3 builds release 1.2's function again as one level, with the clock
network sized for power and 77 spare clusters for later metal-only ECOs. Its
layout is that of run p1l, a ``make signoff`` of commit 0e3ec87 from a clean
checkout.

Changes since release 1.2
-------------------------

* Function: unchanged. ``rtl/`` and ``tb/`` are release 1.1's sources with
  ECO 1's changes, and the idle code checks and their two bad RTL inputs run
  on the main level (``make bad-rtl``).
* Clock network: every clock buffer but the trunk, tap, gates and gate branch
  chains is sized by its load at the slow corner (``flow/cts.tcl``,
  ``doc/plan.rst``, ``runs/p1_clock_power.rst``). The clock cells went from
  1,411 sg13g2_buf_16 of 1,693 to 85 of 1,631.
* Spares: 77 clusters of nine cells, with their tie cells, one in every
  200 um grid cell of standard-cell area (``doc/spares.tsv``).
* Floorplan, outline, pins, macro places, power grid, scan chain rules,
  constraints, trunk path, tap, spines and gates: as in release 1.1.
* Hand-off: ``handoff/`` holds release 1.3's LEF, Liberty and SDC. The pins
  and outline are unchanged (``doc/integration.rst``, Release 1.3).

How the release was run
-----------------------

* p1k, the candidate: ``make signoff SIGNOFF_ARGS=--record`` of the flow of
  5abe469, 8 threads. Every check passed but rebuilt, which compared release
  1.1's views. Its views and record were committed (de00c4b), and no flow
  file has changed since.
* p1l, the release run: ``make signoff`` in a clean clone of 0e3ec87, with
  ``build/`` an empty link and 8 threads, in 116 minutes (clock stage 9,
  routing 42, ECO stage 21, sign-off and the project scripts about 23). It
  printed::

      signoff-scripts: 7 passed, 0 failed
      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults

  with rebuilt (9 of 9) and record (19 of 19) among the passes. Its final
  database has the same sha256 as p1k's (41a11338...), and every built
  LEF, Liberty and SDC equals the committed one byte for byte.
* On p1l's database, ``signoff run signoff/tsi.toml -j 7 --release`` printed::

      SIGNOFF PASS tsi: 30 passed; not applicable: lock, frozen, levels, faults

  and ``signoff run signoff/tsi.toml -j 7 --record`` printed
  ``SIGNOFF PASS tsi: 29 passed; not applicable: lock, frozen, levels,
  faults, record`` and wrote ``runs/signoff.csv`` again. Its figures equal
  p1k's to the last digit, so the committed file did not change.

The lock check was not applicable in the clone, which has no locked copy
beside it to compare with. In the project's own checkout, ``signoff run
signoff/tsi.toml --only lock`` at 52b8d95 passed 3 of 3 items. ``make ci``
runs it with the function checks, and in a clean clone it is not applicable
there either.

So release 1.3 was signed off by one ``make signoff`` of a clean checkout in
one go, which neither release 1.1 nor release 1.2 was.

The documents were written from p1l by ``make docs RUN='p1l, commit
0e3ec87'`` (0 of 9 targets failed). Since the database is p1k's, their
figures did not move, and only the run and commit in their tables changed.

What sign-off did not check
---------------------------

The ``--release`` run printed these notes, which the release stands with:

* DRC: the SRAMs are black boxes (the kit's), the kit's extra rules were
  not run at over 10,000 cells, and density was not checked.
* Routing: nets with a non-default rule, the clock trunk's among them, were
  held to the LEF's spacing, not to their rule's.
* Gate-level simulation did not compare the scan outputs, and the power
  check's activity comes from a run without cell delays, so glitch power is
  left out.
* A crossing listed with a reason (``other/u_ring.*``) is not verified, and
  mode shift was searched only for its chains.

Release 1.2 against release 1.3
-------------------------------

Figures at the slow corner with 5% OCV on the extracted final database, from
sign-off and the project's scripts. Power is sign-off's on its workload at
the typical corner. The split by group and the clock cells by master are in
``runs/p1_clock_power.rst``, whose p1k column holds p1l's figures too.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 1.2 (e1e)
     - Release 1.3 (p1l)
   * - Clock network power (``clock_power_mw``)
     - 4.0 mW
     - 8.22 mW
     - 3.61 mW
   * - Power on the workload (``power_mw``)
     - 11.0 mW
     - 14.93 mW
     - 10.24 mW
   * - Flops, SRAMs, other logic
     -
     - 5.52, 0.56, 0.63 mW
     - 5.45, 0.56, 0.62 mW
   * - Setup slack, clk_core
     - 0 ns
     - +0.447 ns
     - +0.069 ns
   * - Hold slack, every corner and mode
     - 0 ns
     - +0.057 ns
     - +0.055 ns
   * - Insertion delay
     - 2.7 ns
     - 2.596 ns
     - 2.632 ns
   * - Skew (project script)
     - 0.6 ns
     - 0.445 ns
     - 0.576 ns (2.056 to 2.632 ns)
   * - Regional gate clock pin spread, global route and extracted
     - 134 ps, 150 ps
     - 103 ps extracted
     - 91 ps, 124 ps
   * - clk_core flops behind the six gates
     - 85%
     - 90.9%
     - 90.9% (6,607 of 7,272)
   * - Slowest register clock pin slew, typical corner
     - 150 ps
     - 61 ps
     - 99 ps
   * - Static IR drop
     - 3%
     - 0.087% (1.05 mV)
     - 0.050% (0.60 mV)
   * - Placed cells, cell area, utilization
     -
     - 49,538, 898,658 um2, 60.5%
     - 50,120, 864,972 um2, 59.5%
   * - Signal wire length
     -
     - 3,587,231 um
     - 3,542,064 um
   * - DRC, LVS
     - no marker
     - clean
     - clean

Left open
---------

* The skew leaves 24 ps to the limit, and setup 69 ps to the period.
  ``runs/p1k_margins.rst`` traces both on p1k's databases, which p1l repeats,
  and proposes fixes that have not been run.
* The ungated groups' leaves hold four to five sinks, not seven or eight.
* One decoder leaf buffer drives no load after the evening step.
* ``signoff/pending`` is empty.
