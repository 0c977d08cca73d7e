Lebrija-TSI test plan
=====================

The top-level testbench (``tb/tsi_tb.sv``) drives only the block's ports and
judges every output against "Lebrija-TSI interface". Each frame's octets come
from the reference model (``model/gen_cases.py``, cases in ``tests/cases/``),
and the testbench follows the frame, scatter and register rules itself. Ring
requests go through one host process that knows which answers the interface
allows at each ring edge. Sign-off runs the testbench on the RTL and on both
netlists, twelve runs selected by ``+test=NAME +seed=N``. A thirteenth run,
``table_access``, runs only under ``make gating``, because sign-off's bench
holds twelve runs at most.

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
   * - ``table_access``
     - compact
     - Ring reads and writes of both tables before the scatter enable is set
       and in the quiet part of three frames between scatters, with the
       spare entries read back at the end (``make gating`` only)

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

The three sweeps below ran in sign-off's bench check at commit 071bb3a, on
the RTL of release 1.0. Each printed its own summary and ended with
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Sweep
     - Summary printed by the run
     - Result
   * - Core reset, ``core_reset`` seed 5
     - 16 requests refused, 36 cut before their last byte, 65 of 100 writes
       carried out
     - passed
   * - Ring reset, ``ring_reset`` seed 6
     - 32 requests cut before their last byte, 78 of 100 writes carried out
     - passed
   * - Both resets, ``both_resets`` seed 7
     - 48 requests cut before their last byte, 67 of 100 writes carried out
     - passed

Clock gates
-----------

The specification's gating rules are checked by a monitor bound inside the
block, which the testbench itself may not reach. You run it with
``make gating``, which CI runs as well, on the runs ``workload``,
``worst_map``, ``core_reset``, ``frame_errors`` and ``table_access``.
Sign-off's coverage and mutant checks run the workload again with a smaller
check bound into the gate cells. "Lebrija-TSI clock gating" gives the rules,
the checks and the closed share of each gate.

The monitor fails on every decoder region edge outside a scatter, including
an edge that only serves a slot or fragment table access or the table clear.
It counts those edges by cause and prints the counts at the end of each run.
On the RTL of release 1.0 every run of ``make gating`` fails on such edges
and on nothing else (run r12, from 4,221 edges in ``table_access`` to 11,081
in ``core_reset``), because the decoder and the fragment stage serve the
table port's accesses. The miss stands in ``signoff/pending`` until the table
port reaches the table SRAMs through its own registers. Note that
"Lebrija-TSI clock gating" is written by ``make gating-doc`` from a passing
run, so it still describes the monitor of commit 83a32a1 until then.

``make gating-bad`` holds a bank gate open and then the decoder gate open,
and expects the monitor's complaint for each.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs both benches (the twelve runs and the workload with
the gate cell check) on each. Six mutants survive it, the same six at release
1.0 and at commit 071bb3a. Five of them cannot be caught by a test, because
none changes an output under the clocks, the functional mode and the reset
rules of the specification. Each of the five is shown equivalent instead by a
proof in ``tests/formal``, which you run with ``make mutant-proofs``. Every proof is run on a copy of the RTL with the
mutant applied by a sed script from ``tests/cases``, and starts from a state
of zeros.

.. list-table::
   :header-rows: 1
   :widths: 8 34 18 40

   * - Mutant
     - Change
     - Outcome
     - Proof
   * - 0
     - ``u_table_port.u_req_sync`` never sees the core reset
     - equivalent
     - ``bridge`` miter
   * - 11
     - The second flop of ``u_table_port.u_req_sync`` is never reset
     - equivalent
     - ``bridge`` miter
   * - 90
     - ``u_dispatch.idle`` ignores ``push_valid``
     - equivalent
     - ``dispatch_idle``, with lemmas ``bank_busy`` and ``table_port_hold``
   * - 93
     - ``u_frame_control.flush`` is never reset
     - equivalent
     - ``frame_control`` miter, with lemmas ``region_flush`` and
       ``bank_flush``
   * - 97
     - ``u_decoder.table_read`` ignores ``!slot_write``
     - not answered
     - The table accesses are leaving the decoder, which removes or moves
       ``u_decoder.table_read``, so this mutant is left until that change
   * - 108
     - ``u_ring.settled`` stays 1 while the core is ready
     - equivalent
     - ``bridge`` miter

The ``bridge`` miter holds the ring node, the table port and both reset
synchronizers twice, original and mutant, and compares ``ring_out`` and every
output of the table port in every step. One step is half a ``clk_core``
period, and a ``clk_ring`` edge falls on a ``clk_core`` falling edge at least
two ``clk_core`` periods after the previous one, which every 25 MHz edge does
against a 115 MHz clock. Mutant 0 needs that relation, because the ring node
raises a request no earlier than its third edge after a core reset ends, while
the core's synchronizer has let go after two ``clk_core`` edges. Mutant 108
needs it because the core drops its acknowledge within three ``clk_core``
edges, so a ring request can never reach its pending state while the old
acknowledge is still seen. Mutant 11 needs only the core reset synchronizer,
which holds the reset for two ``clk_core`` edges, and the unreset flop takes
the reset value at the first of them.

Mutant 90 lets the frame control end ``scatter_running`` one edge early, so
that the decoder region misses one edge at the end of a scatter. The
``dispatch_idle`` harness holds the frame control and the decoder region
twice, with the original and the mutant dispatcher, and proves by induction
that every output stays equal. Its invariants state the one cycle in which
``scatter_running`` may differ and allow a data register of the region to
differ only while its valid bit is low. ``LAST_SCATTER`` stays equal because
the banks never all report idle between a push and the next bank write, which
lemma ``bank_busy`` proves on the bank. A table request stays up until its
done has been seen, which lemma ``table_port_hold`` proves on the table port.

Mutant 93 keeps ``flush`` high from the start of a core reset until the next
``clk_core`` edge. The ``frame_control`` miter proves that ``flush`` is the
only output that differs and only while the core reset is asserted. Lemma
``region_flush`` proves that the decoder region, with its clock gate, ignores
a flush in reset and gives no push there, and lemma ``bank_flush`` proves the
same for a bank without a push. The flush reaches nothing else.

``make mutant-proofs-bad`` gives every harness a change that does reach an
output or breaks a lemma, and expects each proof to fail. All of them fail
with a counterexample from reset except ``dispatch_idle``, which fails in its
induction step, because a trace from reset to the end of a scatter would take
2,048 slot reads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Proof
     - Result at commit 071bb3a
   * - ``bridge``, mutant 0
     - proved by pdr in 550 s
   * - ``bridge``, mutant 11
     - proved by pdr in 495 s
   * - ``bridge``, mutant 108
     - proved by pdr in 440 s
   * - ``dispatch_idle``, mutant 90
     - proved by induction in 10 s
   * - ``frame_control``, mutant 93
     - proved by pdr in 1 s
   * - Lemmas ``bank_busy``, ``table_port_hold``, ``region_flush``,
       ``bank_flush``
     - proved by induction, 11 s at most

The proofs assume the functional mode (``test_mode`` and ``scan_en`` low),
which the mutant check's own proof does not. The decoder slices copy the decoder gate enable of
``tsi`` and must follow it when it changes. Lemma ``bank_busy`` assumes the
bank's own assertion that no push meets a full queue, which the testbench
checks in every run but no proof covers. Neither the proofs nor the bad
inputs run in CI or in sign-off.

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
- Mutant 97, which waits for the table port change (see Mutants).
