Lebrija-TSI test plan
=====================

The top-level testbench (``tb/tsi_tb.sv``) drives only the block's ports and
judges every output against "Lebrija-TSI interface". Each frame's octets come
from the reference model (``model/gen_cases.py``, cases in ``tests/cases/``),
and the testbench follows the frame, scatter and register rules itself. Ring
requests go through one host process that knows which answers the interface
allows at each ring edge. Sign-off runs the testbench on the RTL and on both
netlists, twelve runs selected by ``+test=NAME +seed=N``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Case
     - Content
   * - ``workload``
     - workload
     - Sustained traffic for six frames, the power window and the gate figures
   * - ``worst_map``
     - worst
     - The worst map of the plan with evenly spaced slots
   * - ``front_bursts``
     - worst
     - The worst map with all 2,048 slots back to back at the frame start
   * - ``same_word``
     - sameword
     - Back-to-back bit writes to one bank word, then a map change
   * - ``core_reset``
     - compact
     - Core reset in a scatter, in each cycle of a ring transfer and during
       ``table_clear``, each reset alone at power-up
   * - ``ring_reset``
     - compact
     - Ring reset in each cycle of a ring transfer, each reset alone at power-up
   * - ``both_resets``
     - workload
     - Both resets at once from power-up and in each cycle of a ring transfer
   * - ``ring_traffic``
     - dense
     - Requests during scatter, messages for other nodes, requests during a
       long core reset
   * - ``oversized_map``
     - worst
     - More than 4,096 fragments, and a clear of ``fragment_limit`` while
       fragments are dropped
   * - ``scatter_enable``
     - partial
     - Idle output before the enable and after it is cleared
   * - ``frame_errors``
     - dense
     - Early sync, late slots, a sync without valid, two overruns
   * - ``octet_latency``
     - compact
     - Latency of every octet with the case's own slot timing

Resets
------

The interface gives 320 ns for ``rst_core_n`` and 160 ns for ``rst_ring_n``.
Every case below holds a reset for exactly its minimum length unless the table
says otherwise, and releases it clear of the clock edges, so the testbench
knows at which edge each synchronizer lets go. A reset released within 1 ns of
a ring edge is judged with either count allowed.

A synchronizer releases its domain at the second edge after the reset input
rises. A sample taken at the third core edge is the first that counts, and the
testbench starts frame 0 there when it drives slot 0 with its sync in that
cycle. Egress strobes are judged from the eighth cycle after the release, as
the interface states. On the ring, the bytes of the first two edges after a
ring reset are dropped and the third is parsed. The ring node sees a core
reset's release at the third ring edge after it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Run and phase
     - Outcome checked
   * - Core reset alone, in mid-traffic
     - ``core_reset``, reset during a scatter
     - Egress idle during the reset, registers cleared, two frames of idle
       output (no stale bank write), a table write after it reads back
   * - Ring reset alone, in mid-traffic
     - ``ring_reset``, sweep
     - Every octet of the running scatter stays correct through 200 ring
       resets; ``ring_out`` idle during each
   * - Core reset, ingress in the first cycle after it
     - ``core_reset`` and ``ring_reset`` power-up, ``core_reset`` after the
       sweep
     - The sync sampled at the third edge starts frame 0: ``FRAME_COUNT``
       counts it, and after the sweep that frame's octets are sent two frames
       later
   * - Core reset, egress in the first cycles after it
     - every run
     - Strobes low and ``egr_data`` 8'hFF during the reset; strobes follow the
       ingress from the eighth cycle, data 8'hFF until a scattered frame
   * - Core reset, ring in the first cycle after it
     - ``core_reset`` power-up and after the sweep
     - A request whose status byte meets the first ring edge that sees the
       release is accepted and done once: a ``CONTROL`` read returns 0, a
       write of ``scatter_enable`` sends the next frame
   * - Ring reset, ring in the first cycle after it
     - ``core_reset`` and ``ring_reset`` power-up
     - A message whose marker meets the first edge after the release is
       answered: a fetch answers done with 16'h0000, a ``CONTROL`` read is
       accepted and returns 0
   * - Core reset alone at its minimum length, from a random start
     - ``core_reset`` power-up (ring reset first), ``ring_reset`` power-up
       (core reset first)
     - As above; stray ring bytes and line traffic run from power-up, and each
       domain's first reset meets a state that no reset has set
   * - Ring reset alone at its minimum length, from a random start
     - ``core_reset`` and ``ring_reset`` power-up
     - As above
   * - Both resets together at their minimum lengths, from a random start
     - ``both_resets``, start
     - After 600 random ring bytes and line traffic with no reset, asserted
       together; a fetch, a table clear, a map load and four checked frames
   * - Core reset alone in each cycle of a ring transfer
     - ``core_reset``, sweep
     - At each of 100 ``clk_core`` offsets from a write's or a read's marker:
       refused or withdrawn requests change nothing, a write is done once or
       not at all, a read returns the entry, spare entries are untouched, and
       a write sent right after the release is done
   * - Ring reset alone in each cycle of a ring transfer
     - ``ring_reset``, sweep
     - At each of 100 offsets: a fetch after the release answers 16'h0000, a
       write is done once or not at all and never late (a second write to the
       entry stays), spare entries are untouched
   * - Both resets in each cycle of a ring transfer
     - ``both_resets``, sweep
     - At each of 100 offsets, both asserted at once: each side starts idle, a
       write is done once or not at all and never late, a read returns the
       entry, spare entries are untouched, then three checked frames
   * - Core reset during ``table_clear``
     - ``core_reset``, last phase
     - The clear stops and ``CONTROL`` reads 0
   * - Core reset in the flush cycle of an overrun
     - ``frame_errors``, last phase
     - Registers cleared, then three checked frames; the gate monitor
       (``make gating``) sees the decoder region closed after it
   * - Ring requests during a long core reset
     - ``ring_traffic``
     - Answered not ready, nothing written

The sweeps step the reset by one ``clk_core`` cycle from 0 to 99 cycles after
the request's marker is sent. A trace of the bridge's request and acknowledge
in run ``core_reset`` (seed 5, RTL of commit d56da0a) shows a write's
four-phase handshake back at idle about 62 core cycles after the marker. Its
shortest phase, from the fall of the request to the fall of the acknowledge,
lasts about two core cycles, so the sweeps meet every phase at least once.

Clock gates
-----------

The specification's gating rules are checked by a monitor bound inside the
block, which the testbench itself may not reach. You run it with
``make gating``, which CI runs as well. Sign-off's coverage and mutant checks
run the workload again with a smaller check bound into the gate cells.
"Lebrija-TSI clock gating" gives the rules, the checks and the closed share of
each gate.

Not covered
-----------

- A frame sync sampled at the second core edge after the release, where the
  synchronizer lets go. The interface does not say whether it counts, so the
  testbench never drives one there.
- A ring request that reaches the core in its first cycle after a core reset.
  It cannot happen, because the ring node answers not ready until it sees the
  release two ring edges later.
- A start from random flop contents in the RTL runs, where the simulator
  starts every flop at 0. The random start there is the state that stray ring
  bytes and line traffic leave. Sign-off's gate-level runs start the netlists
  from random contents and from all ones.
- Scan shift, which ``tests/scan`` covers on the final netlist.
