f1: reset faults mended, laid out anew
=======================================

Release 1.5 mends two reset faults of release 1.4 and is laid out once more
from synthesis, because the mends add resets to six flops and two flops to
the ring node, which release 1.3's spares could not give in metal alone. The
runs below are f1a to f1d, and the release run f1e is in
``runs/release_1.5.rst``.

The faults and their mends
--------------------------

Strobes presented during a core reset left the egress after it. The ingress
port registers ``slot_valid`` and ``slot_sync`` and the egress delay stages
``valid_stage`` and ``sync_stage`` had no reset, so after the core's reset
synchronizer let go, the stages sent what they had taken during the reset:
``egr_valid`` high after the third to sixth ``clk_core`` edge after the rise,
with ``egr_sync`` where the source had it. ``eco/eco3/rtl.patch`` gives the
four registers the core's synchronized reset. The first ingress sample that
counts moves from the second edge after the rise to the third.

The ring node read its copy of the core reset as data straight from its reset
synchronizer, which clears at once. A fall of ``rst_core_n`` inside a
``clk_ring`` capture window could split ``bridge_state``, ``bridge_req``,
``settled``, ``outcome`` and ``read_data`` at one edge, and leave the bridge
hung or a withdrawn request reported done. The patch passes the
synchronizer's output through two more ring flops (``u_core_ready_sync``, a
``tsi_sync_bit`` with its reset tied off), so every ring flop sees one value
at each edge. The node now answers not ready from the third ring edge after
the fall to the fourth after the rise.

The checks that show them
-------------------------

* ``make eco3-reset-strobes-bad``: the ``core_reset`` run on the RTL without
  the mend fails with "egr_valid 1 egr_sync 1 egr_data ff at core edge 3
  after a core reset release". ``make eco3-reset-strobes`` passes on
  ``build/src``.
* ``make reset-domains-bad``: the structural reset-domain check
  (``flow/checks/reset_domains.py``) fails on release 1.4's RTL with six
  pairs from ``u_ring.u_core_reset_sync.stages[1]`` into the ring flops, and
  passes on ``build/src`` with none.
* ``make endpoints-bad``: the floorplan check's constrained-endpoint item
  matched only OpenROAD's plural warning, so one unconstrained endpoint
  passed. It now judges ``check_setup``'s result, and a one-flop netlist with
  no output delay fails with "FAIL no unconstrained endpoint (1: q)".
* ``make unit``: the egress bench holds the slot strobes through a core reset
  and the control bench finds the ring edges of the not-ready answer, each
  with its own bad unit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Run
     - Flow
     - Result
   * - f1a
     - commit db1eda2, ``make final``, 8 threads
     - Synthesis 32,643 cells with buffers and ties. Placement +0.023 ns.
       The clock stage put bank 1's gate at its flops' centroid, 358 um from
       its tree's root, and bank 1 came out late. The route stage's global
       route left bank 3's gate 85 ps early after the balance stage had evened
       the gates on its own global route, and extraction of the routed
       database gave insertion 2.630 ns and skew 0.507 ns, but the gates
       within 191 ps (bank 3 at 1.040 ns, bank 1 at 1.231 ns) against 150 ps.
       Setup -0.073 ns before the ECO stage. The ECO stage was stopped.
   * - f1b
     - ECO stage of 47f89bd on f1a's routed database
     - The ECO stage now evens the gates on the extracted routes. Bank 3's
       gate has no delay chain, so the stage put a ``sg13g2_buf_1`` beside it
       (0.118 ns). Clock targets met, but sign-off found the new cell without
       supply pins and its output net open, because the cell was left
       dont_touch with the clock drivers. Hold -0.001 ns at an SRAM input at
       the fast corner, which the flow had read at +0.003 ns before its full
       route and left alone.
   * - f1c
     - ECO stage of c893ace
     - The cell released from dont_touch, hold repaired below 30 ps. Supplies
       connected, slack met, but the new net still had no guides: it was made
       before the incremental global route was opened, so sign-off's
       parasitics check failed on it.
   * - f1d
     - ECO stage of 4507b27, which opens the incremental global route
       before the first edit
     - The candidate. ``make signoff SIGNOFF_ARGS=--record`` printed
       ``SIGNOFF FAIL tsi (not signed off): 29 passed; failed: rebuilt``,
       rebuilt failing on release 1.3's views alone, and ``signoff-scripts:
       7 passed, 0 failed``. Its views and record were committed at 61cc518.
       Then ``signoff run signoff/tsi.toml -j 6 --release`` on its database
       in the project's checkout printed ``SIGNOFF PASS tsi: 31 passed; not
       applicable: frozen, levels, faults``, lock, rebuilt (9 of 9) and
       record (19 of 19) included.

Candidate f1d
-------------

The ECO stage found the gates as f1a's extraction had them and gave bank 3's
gate a ``sg13g2_buf_1`` of 0.118 ns, repaired setup by resizing two cells
(-0.073 to +0.235 ns in its own timing) and hold below 30 ps, and routed
every net again. Sign-off's figures and the clock script's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.4 (e2b)
     - f1d
   * - Setup slack, slow corner
     - 0
     - +0.066 ns
     - +0.267 ns
   * - Hold slack, every corner and mode
     - 0
     - +0.055 ns
     - +0.058 ns (fast, shift)
   * - clk_core insertion delay
     - 2.7 ns
     - 2.632 ns
     - 2.674 ns
   * - clk_core skew
     - 0.6 ns
     - 0.576 ns
     - 0.543 ns
   * - Regional gate clock pin spread
     - 150 ps
     - 124 ps
     - 99 ps
   * - Register clock pin slew, typical corner
     - 150 ps
     - 99 ps
     - 99 ps
   * - Power, of it the clock network
     - 11.0 mW, 4.0 mW
     - 10.25 mW, 3.61 mW
     - 10.17 mW, 3.54 mW
   * - Static IR drop
     - 3%
     - 0.050%
     - 0.047%
   * - Logic cells at synthesis, with buffers and ties
     - 45,000 logic cells
     - 32,603 with buffers and ties
     - 29,542, 32,634
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The bench, coverage (98.9% of lines, 99.1% of branches) and mutants are
sign-off's on ``build/src``. The survivors are release 1.4's five (0, 11, 90,
93 and 108), whose proofs ``make mutant-proofs`` ran on the patched RTL. A
first draw on the patched copy also left mutant 103 (the ring node's new
synchronizer's first stage stuck at 1, ready one ring edge early), and a read
whose status byte meets the fourth ring edge after a release now catches it.

Figures from a probe
--------------------

The interface's figures for ``LAST_SCATTER``, the pipeline and the ring's
answers after each reset come from a probe bench of the patched RTL (not a
check, and not kept), with slots every seven cycles and frames of 14,375
cycles: ``LAST_SCATTER`` 2,090 after a scatter with no fragment, 2,101 with
one 8-bit fragment in slot 2,047 and 17 with one in slot 0; writes started
three or more ring edges after a core reset's release answered done and none
was answered busy; after a ring reset, a write whose marker met the third edge
was accepted and waited 650 ring cycles behind a table write that the core
had sampled during a table clear.

What was run after, and what stays open
---------------------------------------

* The balance stage's global route still overestimates the Metal4 clock
  wires (``runs/p1k_margins.rst``), so the gates move between it and
  extraction. The ECO stage corrects them on the extracted routes instead.
* Insertion is 26 ps under its limit, set by bank 3 behind its new delay
  cell.
* ``make handoff-compare`` on f1d's views: "all 108 figures agree, largest
  difference 6.1 ps" (``doc/handoff_timing.rst``), and ``make handoff-check``:
  "every view reads back".
* ``make signoff-scripts-bad`` on f1d's databases (commit d1c3a3d) gave
  "signoff-scripts-bad: 0 cases not caught", the layout cases, the
  one-endpoint input, the reset-domain check's input and the unmended reset
  strobe test included.
