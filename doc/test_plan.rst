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
holds twelve runs at most. The twelve runs simulate for about 19 s together
(sign-off's ``rtl_simulation_s`` at commit e84a6f6), against sign-off's limit
of 40 s, and the runs ``core_reset`` and ``both_resets`` take about 12 s of
it.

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
     - fragment0
     - Ring writes and reads in the slot and fragment windows of three
       scatters, then a core reset in a scatter, in each cycle of a ring
       transfer during a scatter and during ``table_clear``, each reset alone
       at power-up
   * - ``ring_reset``
     - compact
     - Ring reset in each cycle of a ring transfer, each reset alone at power-up
   * - ``both_resets``
     - fragment0
     - Both resets at once from power-up and in each cycle of a ring transfer
       during a scatter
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
     - Idle output before the enable and after it is cleared, then a table
       clear during a scatter with a slot table read waiting for it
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

Table port
----------

A ring access to a table waits for a cycle in which the slot decoder or the
fragment stage leaves that SRAM free. After 8 cycles of waiting the owner
skips one read, so the access ends within 10 cycles and the request within 30
``clk_ring`` cycles. Most maps leave the table SRAMs free in most cycles, and
the dense and worst maps switch between ``u_fragment_0`` and ``u_fragment_1``
every 4 entries, so before case fragment0 no run made a fragment table access
wait long enough to stall the fragment stage.

Case fragment0 is the map of review finding R11. Its first 1,536 slots carry
no fragment, so the decoder reads the slot table in every cycle up to about
scatter cycle 1,540 (the slot window). Its other 512 slots carry two 4-bit
fragments each, all from entries in ``u_fragment_0``, so the fragment stage
reads that SRAM in every cycle from about scatter cycle 1,560 to 2,600 (the
fragment window). In ``core_reset`` three scatters of it get ring writes,
each read back, of spare slot mask and pointer entries between scatter cycles
200 and 1,300, and of spare entries of both fragment SRAMs between 1,750 and
2,350. The output of each frame is checked octet by octet, and a fetch that
answers busy more than 30 ``clk_ring`` cycles after a request was taken fails
the run. The reset sweeps of ``core_reset`` and ``both_resets`` use the same
windows (see Resets).

The run ``scatter_enable`` loads the second partial map, whose only entries
are slot pointers with ``enable`` clear in the last slot word, sets
``scatter_enable``, and sets ``table_clear`` right after the next frame sync,
while that map is scattered. The output
stays idle whatever the clear reaches first. The decoder reads the slot table
in every cycle while the fragment stage idles, so the slot half of the clear
ends last. A read of a slot pointer entry in the last slot word, sent right
after the clear, waits for it and must return 16'h0000. The testbench fetches
its outcome once, 10,600 core cycles after the clear was sent, past the
interface's bound of about 10,300.

The table port monitor of ``make gating`` (``tb/tsi_table_monitor.sv``)
counted the accesses of ring requests at commit 253b27e. It checks no rule.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Accesses (slot, fragment 0, fragment 1)
     - Owner stalls (slot, fragment 0)
     - Longest wait in cycles (slot, fragment 0)
   * - ``core_reset`` seed 5
     - 2,609, 713, 833
     - 180, 141
     - 8, 8
   * - ``both_resets`` seed 7
     - 1,635, 678, 18
     - 145, 130
     - 8, 8
   * - ``workload`` seed 1
     - 405, 403, 401
     - 0, 0
     - 0, 0
   * - ``worst_map`` seed 2
     - 1,035, 257, 258
     - 0, 0
     - 0, 0
   * - ``frame_errors`` seed 11
     - 779, 99, 96
     - 0, 0
     - 0, 0
   * - ``table_access`` seed 13
     - 187, 111, 106
     - 13, 0
     - 8, 2

No access to ``u_fragment_1`` waited in any run. The slot stalls of
``table_access`` come from the final read-back of its spare entries, which
meets a scatter.

Each of these changes makes a table access wait far past its bound, or
return the wrong word, and the testbench fails at the ports, with the RTL's
own assertions left out as sign-off's mutant runs leave them out. The first
and the last are run by ``make table-port-bad``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Change (``tests/cases``)
     - Run
     - Outcome
   * - The fragment stage is never stalled (``fragment_stall_removed``)
     - ``core_reset`` seed 5
     - An access to ``u_fragment_0`` in the fragment window waits for the
       window's end: "busy 31 ring cycles after the last request was taken"
   * - Mutant 99, a ``u_fragment_1`` read announced with every lookup
       (``mutant_99_fragment_1_read_announced``)
     - ``core_reset`` seed 5
     - As above, for an access to ``u_fragment_1``
   * - Mutant 106, the stall sent to the other fragment SRAM
       (``mutant_106_fragment_stall_swapped``)
     - ``core_reset`` seed 5
     - As above, for an access to ``u_fragment_0``
   * - Mutant 27, a slot table access still pending in its done cycle
       (``mutant_27_slot_pending_without_done``)
     - ``scatter_enable`` seed 10
     - The clear runs at two cycles a word and ends with an extra access,
       whose done completes the waiting read a cycle before its own SRAM
       read, so the read returns the pointer SRAM's previous output:
       "fetch data 6ced, expected 0000"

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
reset from the second ring edge after ``rst_core_n`` falls until the fourth
after it rises, so a status byte at the third edge after the fall answers not
ready and the first answered after the release meets the fifth edge.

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
       sweep, every step of the core reset and both-reset sweeps
     - The sync sampled at the third edge starts frame 0: ``FRAME_COUNT``
       counts it, and after the sweep that frame's octets are sent two frames
       later. In the sweeps the next step waits for that frame's scatter,
       which starts only if the sync counted.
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
     - At each of 100 ``clk_core`` offsets from a write's or a read's marker,
       once in each window of a scatter: refused or withdrawn requests change
       nothing, a write is done once or not at all, a read returns the entry,
       spare and live entries are untouched, a write sent right after the
       release is done, and the output stays idle
   * - Ring reset alone in each cycle of a ring transfer
     - ``ring_reset``, sweep
     - At each of 100 offsets: a fetch after the release answers 16'h0000, a
       write is done once or not at all and never late (a second write to the
       entry stays), spare entries are untouched
   * - Both resets in each cycle of a ring transfer
     - ``both_resets``, sweep
     - At each of 100 offsets, once in each window of a scatter, both asserted
       at once: each side starts idle, a write is done once or not at all and
       never late, a read returns the entry, spare and live entries are
       untouched, then three checked frames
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
lasts about two core cycles, so the sweeps meet every phase at least once. A
table access that waits for its SRAM adds up to 10 cycles, which the 100
offsets still hold.

The core reset and both-reset sweeps run with the scatter on. Each offset is
swept four times, a write and a read of a slot table entry in the slot window
and of a ``u_fragment_0`` entry in the fragment window, 400 requests in all.
The reset stops the scatter and clears ``scatter_enable``. After each release
the testbench starts a frame of 2,048 back-to-back slots at the first core
edge that counts, sets ``scatter_enable`` in it, checks the entries, and sends
the next request when the scatter of that frame reaches its window. A step
that finds the scatter more than 300 cycles past the window's start waits for
the next scatter. The ring reset sweep leaves ``scatter_enable`` set, and its
resets leave the core running.

The three sweeps below ran in sign-off's bench check at commit e84a6f6. Each
printed its own summary and ended with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Sweep
     - Summary printed by the run
     - Result
   * - Core reset, ``core_reset`` seed 5
     - 32 requests refused, 72 cut before their last byte, 56 of 100 writes
       in the slot window and 57 of 100 in the fragment window carried out;
       steps that waited for a later scatter: 1
     - passed
   * - Ring reset, ``ring_reset`` seed 6
     - 31 requests cut before their last byte, 79 of 100 writes carried out
     - passed
   * - Both resets, ``both_resets`` seed 7
     - 30 requests refused, 64 cut before their last byte, 58 of 100 writes
       in the slot window and 60 of 100 in the fragment window carried out;
       steps that waited for a later scatter: 1
     - passed

The table port monitor of ``make gating`` records the phase of each side's
access in the cycle in which the core reset falls. At commit 253b27e both
sweeps gave the same counts, for the slot table in the slot window and for
``u_fragment_0`` in the fragment window.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Phase of the access when the core reset falls
     - Slot table
     - ``u_fragment_0``
   * - Waiting, after 0 to 7 cycles
     - 16 (2, 2, 2, 2, 3, 2, 2, 1)
     - 16 (2, 3, 1, 3, 1, 3, 2, 1)
   * - Stalling the owner, the cycle in which it is taken
     - 3
     - 2
   * - SRAM access
     - 1
     - 3
   * - Done
     - 3
     - 2

Clock gates
-----------

The specification's gating rules are checked by a monitor bound inside the
block, which the testbench itself may not reach. You run it with
``make gating``, which CI runs as well, on the runs ``workload``,
``worst_map``, ``core_reset``, ``both_resets``, ``frame_errors`` and
``table_access``. Sign-off's coverage and mutant checks run the workload
again with a smaller check bound into the gate cells. "Lebrija-TSI clock
gating" gives the rules, the checks, each run's result and the closed share of
each gate.

The monitor fails on every decoder region edge outside a scatter, including
an edge that only serves a slot or fragment table access or the table clear.
It counts those edges by cause and prints the counts at the end of each run.
On the RTL of release 1.0 every run failed on such edges (run r12). Since
commit 83e8b82 the table port reaches the table SRAMs through its own
registers, and at commit 253b27e every run passes with no decoder region edge
outside a scatter, the reset sweeps' 800 requests during scatters and the
table clears included.

``make gating-bad`` holds a bank gate open and then the decoder gate open,
and expects the monitor's complaint for each.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs both benches (the twelve runs and the workload with
the gate cell check) on each. At commit e84a6f6 it catches 28 of 30 and 17 of
20, and five mutants survive it. The table port change of commit 83e8b82
removed mutant 97 with the decoder's own table access path and brought three
new survivors, which the table port tests above now catch: mutant 27 in
``scatter_enable``, 99 in ``core_reset`` and 106 in ``both_resets``, each at
the ports.

The five survivors cannot be caught by a test, because none changes an output
under the clocks, the functional mode and the reset rules of the
specification. Each is shown equivalent instead by a proof in
``tests/formal``, which you run with ``make mutant-proofs``. Every proof is
run on a copy of the RTL with the mutant applied by a sed script from
``tests/cases``, and starts from a state of zeros.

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
     - ``dispatch_idle``, with lemma ``bank_busy``
   * - 93
     - ``u_frame_control.flush`` is never reset
     - equivalent
     - ``frame_control`` miter, with lemmas ``region_flush`` and
       ``bank_flush``
   * - 108
     - ``u_ring.settled`` stays 1 while the core is ready
     - equivalent
     - ``bridge`` miter

The ``bridge`` miter holds the ring node, the table port and both reset
synchronizers twice, original and mutant, and compares ``ring_out`` and every
output of the table port in every step: its requests, stalls, SRAM access
flags, words, write data and lanes, and the idle code (since commit
a6d48f5). The read announcements of the decoder and the fragment stage are
free inputs. One step is half a ``clk_core`` period, and a ``clk_ring`` edge
falls on a ``clk_core`` falling edge at least two ``clk_core`` periods after
the previous one, which every 25 MHz edge does against a 115 MHz clock.
Mutant 0 needs that relation, because the ring node raises a request no
earlier than its third edge after a core reset ends, while the core's
synchronizer has let go after two ``clk_core`` edges. Mutant 108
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
lemma ``bank_busy`` proves on the bank. The table port's stalls are free
inputs, the same for both copies.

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

The proofs ran at commit 363fdbc, three at a time beside testbench runs, and
their bad inputs after them. Each bad input failed within 4 s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Proof
     - Result at commit 363fdbc
   * - ``bridge``, mutant 0
     - proved by pdr in 2,096 s
   * - ``bridge``, mutant 11
     - proved by pdr in 1,112 s
   * - ``bridge``, mutant 108
     - proved by pdr in 835 s
   * - ``dispatch_idle``, mutant 90
     - proved by induction in 5 s
   * - ``frame_control``, mutant 93
     - proved by pdr in 0 s
   * - Lemmas ``bank_busy``, ``region_flush``, ``bank_flush``
     - proved by induction, 10 s at most

The ``bridge`` proofs took two to four times as long as at commit 071bb3a.
The table port now holds its own wait counters and SRAM access flags, and the
proofs ran beside testbench runs. Lemma ``table_port_hold`` is
gone, because the decoder region no longer sees the table port's requests.

The proofs assume the functional mode (``test_mode`` and ``scan_en`` low),
which the mutant check's own proof does not. The decoder region harnesses copy
the decoder gate enable of ``tsi`` (``scatter_running || flush``) and must
follow it when it changes. Lemma ``bank_busy`` assumes the
bank's own assertion that no push meets a full queue, which the testbench
checks in every run but no proof covers. Neither the proofs nor the bad
inputs run in CI or in sign-off. The results above are release 1.1's. The
results on the RTL with the idle code are given under Unit benches and proofs
with the idle code, below.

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
- A reset in the cycle in which a waiting table access is taken without a
  stall. In both windows the owner reads in every cycle, so every access
  that waits is taken in its stall cycle.

Release 1.2: programmable idle code
-----------------------------------

Release 1.2 adds ``IDLE_CODE`` (16'h2006), whose bits 7:0 are the starting
content of every output octet. In release 1.2 the idle code checks were a
patch to a copy of release 1.1's testbench, built beside the patched RTL as
the ECO level. ``tb/`` and ``rtl/`` now hold the patched sources, and
``design.json`` lists the idle masks (``tests/cases/idle``) and the
``fragment0`` case in the bench data, so ``make function`` runs sign-off's
bench, coverage and mutant checks on them. The bench still has twelve runs,
so the checks go into existing runs.

The testbench follows the code as the ring last wrote it and keeps a frame
copy for each frame that it tracks, taken when the frame's sync is sampled.
Every code write is placed in the quiet part of a frame, far from any sync, so
the copy that the egress takes one edge ahead of the sync slot is the same.
The model (``model/gen_cases.py``) writes the bits that each case's maps
write into ``tests/cases/idle/CASE.hex``, one mask per output slot and map,
and the testbench builds each expected octet from them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Output
     - Expected ``egr_data``
   * - A cycle with ``egr_valid`` low, and every octet before the first
       frame sync after a core reset
     - 8'hFF
   * - Every slot of an unsent frame, and every slot past 2,047
     - The frame's copy
   * - A slot of a sent frame
     - The model's bit where a fragment writes it, else the bit of the copy
       of the frame two syncs earlier, whose egress cleared the page

The register check of every run reads ``IDLE_CODE`` once a frame with the
other registers and expects 8'h00 in bits 15:8 and the code in bits 7:0.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Check
     - Run and phase
     - Outcome checked
   * - Reset value on an unsent frame
     - ``scatter_enable``, frames before the enable; ``frame_errors``, after
       the core reset at its end
     - Every slot 8'hFF and ``IDLE_CODE`` 16'h00FF, in ``frame_errors``
       after a code of 8'h69
   * - Written code on every slot of an unsent frame (R24)
     - ``scatter_enable``, 16'hA55A written with the scatter off
     - The rest of the frame keeps 8'hFF, the next frame carries 8'h5A from
       slot 0 on, and the register reads 16'h005A
   * - Every unsent reason
     - ``frame_errors`` with 8'h69 (short frame, late slot, overrun);
       ``scatter_enable`` with 8'hC3 (scatter off, table clear running)
     - Every slot of the output frame carries the frame's copy
   * - Slots past 2,047
     - ``frame_errors``, the long frames of 2,049 and 2,050 slots
     - Slots 2,048 and 2,049 carry 8'h69
   * - Unassigned and partly written slots of sent frames (R26)
     - ``scatter_enable``, partial map, 8'hC3 written with the scatter on
     - The two sent frames after the write keep 8'h5A in their unwritten
       bits and the third carries 8'hC3, in the unassigned slots and in
       slots 5, 6, 1,500, 2,040 and 2,047
   * - Sent frames with a code, under a busy map
     - ``frame_errors``, dense map, 8'h69
     - Every octet of every sent frame
   * - Core reset in mid-frame (R27)
     - ``core_reset``, 8'h96 written, a core reset during a scatter, then
       8'hD5 written before the first frame sync
     - ``IDLE_CODE`` reads 16'h00FF after the reset, every octet up to the
       first sync is 8'hFF, the unsent frames after it carry 8'hD5, and the
       sent frames after the enable carry it in their unwritten bits
   * - Ring access to 16'h2006 in the first cycle after a core reset
     - ``ring_traffic``, after the requests during a long core reset
     - A write of 16'hE781 whose status byte meets the first ring edge that
       sees the release is accepted. The first frame took its copy before
       the write arrived and stays 8'hFF, the next ones carry 8'h81.
   * - Ring traffic to the register addresses
     - ``ring_traffic``
     - A write of 16'hFFFF to 16'h2006 keeps the reset value, and the read
       returns 16'h00FF

Bad RTL inputs
^^^^^^^^^^^^^^

``make bad-rtl`` (``flow/checks.mk``) copies ``rtl/`` and ``tb/`` to a folder
of their own under ``build/bad/`` for each of two patches in ``tests/cases``,
applies the patch and runs ``scatter_enable`` through the gating script, with
the RTL's assertions left out. It passes only when the run fails with the
message named below. The patches were written against release 1.2's patched
RTL and apply to ``rtl/`` as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change (``tests/cases``)
     - Outcome
   * - Frame copy loaded one cycle late, at the edge at which ``egr_data``
       takes the sync slot (``idle_copy_late.patch``)
     - Caught: "frame 3 slot 0: egr_data ff, expected 5a (unsent frame,
       frame copy 5a)"
   * - Banks cleared with all ones (``idle_clear_ones.patch``)
     - Caught: "frame 6 slot 0: egr_data ff, expected 5a (sent frame,
       unwritten bits from the page's clear code 5a)"

Results and open faults
^^^^^^^^^^^^^^^^^^^^^^^

A first RTL patch drove the frame copy on ``egr_data`` in every cycle with
``egr_valid`` low, where the interface requires 8'hFF, and four runs failed on
it ("egr_data 5a while egr_valid is low"). The RTL patch of release 1.2 keeps
8'hFF in those cycles, and every run passes. The table below is release 1.2's
ECO level, on the patched copies of the sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check (sign-off of run e1d, commit f2dfce7)
     - Result
   * - bench
     - 12 of 12 runs pass
   * - coverage
     - 98.9% of lines and 99.1% of branches, by the design's own bench
   * - mutants
     - 28 of 30 (93.3%) and 17 of 20 in control logic (85%). The survivors
       are release 1.1's five (0, 11, 90, 93 and 108). No mutant was drawn
       in the idle code logic.
   * - gatesim
     - 24 of 24, every run on the synthesized patched netlist and on the
       ECO's final netlist

In release 1.2 the four-state reset check and the gate monitor passed on the
patched RTL with the same closed shares as release 1.1, and the proofs of the
five survivors had been run on release 1.1's RTL only.

Results on the main level
^^^^^^^^^^^^^^^^^^^^^^^^^

These ran on ``rtl/`` and ``tb/`` as they now are, at commit 07373e9, one at a
time with at most four threads. ``make function`` was run as its
``signoff run`` command with ``-j 4`` in place of ``-j 8``. Sign-off's lock
check had no locked copies to compare with in this checkout and is not
applicable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (commit 07373e9)
     - Result
   * - ``make unit``
     - Fails, "unit: 1 passed, 3 failed". The bank bench (3,651 errors,
       "egress read of word 98: 00000000, expected ffffffff"), the egress
       bench (700 errors, "data 00, expected idle") and the control bench
       (2 errors, "read 2006 gave 00ff, expected 0000") fail. Only the
       control bench's stalled owner case passes.
   * - ``make function``
     - ``SIGNOFF PARTIAL``, 4 passed and lock not applicable. Bench 12 of 12
       runs, coverage 98.9% of lines and 99.1% of branches, mutants 28 of 30
       (93.3%) and 17 of 20 in control logic (85%), with release 1.1's five
       survivors (0, 11, 90, 93 and 108). The longest scatter is 5,884
       cycles.
   * - ``make gating``
     - "gating: PASS", six runs with no gate violation and no decoder edge
       outside a scatter. The closed shares are release 1.1's: banks 94.9%,
       93.5%, 93.5% and 94.1%, decoder 86.1% and egress 82.2%.
   * - ``make bad-rtl``
     - "bad-rtl: 0 cases not caught", each patch failing with the message
       in the table above
   * - ``make xcheck``
     - "xcheck: PASS", 4,033 core and 877 ring cycles with no unknown output
   * - ``make mutant-proofs``
     - Fails, "formal: FAIL 1 of 8 proofs did not pass". The ``bridge``
       proofs of mutants 0, 11 and 108 passed by pdr in 1,045 s, 832 s and
       5,883 s, ``dispatch_idle`` (mutant 90) in 8 s, ``frame_control``
       (mutant 93) in 1 s, and lemmas ``bank_busy`` and ``region_flush`` in
       3 s at most. Lemma ``bank_flush`` failed at step 0.
   * - ``make mutant-proofs-bad``
     - Every harness fails on its bad input, as it must. The ``bank_flush``
       case proved nothing, because that harness failed on the unchanged
       RTL too.

The unit benches had been written for release 1.1's units. The bank and
egress benches left the new clear code and idle code inputs
(``egress_clear_data``, ``idle_code``) unconnected, which the bench build did
not report because it ran with lint warnings off, so the banks cleared to
zeros and the egress idled with 8'h00. The control bench expected no register
at 16'h2006.

Lemma ``bank_flush`` failed on the assertion that both banks write the same
SRAM data. Its harness left ``egress_clear_data`` undriven in each of its two
bank copies, so the solver gave the copies different clear codes, and the
proof of mutant 93, which rests on this lemma, was incomplete.

The ``bridge`` proof of mutant 108 took 5,883 s here, and 1,114 s in an
earlier run on the same RTL and harness. Its pdr search timed out on one
output and started a new pass, so its time varies from run to run, and it
came within 1,317 s of the proofs' time-out of 7,200 s.

Unit benches and proofs with the idle code
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The unit benches and two proof harnesses were brought up to release 1.2 in
commits 956ef22 to a6d48f5.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bench or harness
     - Release 1.2 content
   * - Bank bench
     - The bank's clear code is bits 3:2 of a frame copy that steps through
       8'hFF, 8'h5A, 8'hC3, 8'h96, 8'h00 and 8'h69 every 700 cycles of the
       random traffic. Every egress clear must write the bank's two bits of
       that copy in each lane, where release 1.1 wrote all ones, and each of
       the four clear codes must be written at least once.
   * - Egress bench
     - The bench writes ``idle_code`` and keeps its own frame copy, taken at
       the edge before the one that sends the sync slot, and checks
       ``frame_idle_code`` against it in every cycle. Unsent slots and
       uncounted slots past the frame must carry the copy, cycles with
       ``egr_valid`` low 8'hFF, and a page that is read out is cleared to the
       copy. A code written in mid-frame stays out of that frame, and one
       written at the copy edge reaches only the next frame.
   * - Control bench
     - Every register check reads ``IDLE_CODE`` and compares the table port's
       ``idle_code`` output. A phase of its own writes 16'hA55A, 16'hFF00 and
       16'h0069, writes the code while a table clear runs, and sees it kept
       through the clear and a ring reset and set to 8'hFF by a core reset.
   * - Bench build
     - ``tests/unit/run.sh`` builds every bench with Verilator's PINMISSING
       warning as an error, so a unit input that a bench leaves unconnected
       stops the build. The three benches of release 1.1 stop on it.
   * - ``bank_flush``, ``bank_busy``
     - Both bank copies of ``bank_flush`` share one clear code input, and
       ``bank_busy`` drives it as a free input.
   * - ``bridge``
     - The miter compares the table port's ``idle_code``. Before, the slice
       left that output unconnected, synthesis dropped the register, and the
       proofs of mutants 0, 11 and 108 did not cover it.

Two changes are to the benches' timing rather than to a release. The egress
bench gives ``frame_send`` one cycle after the sync slot, as the
frame control registers it, because a frame that followed a sent frame back
to back otherwise marked the last slot of the sent frame unsent. The bank
bench takes the expected word of an egress read at the read edge. Its egress
can read a word again at the edge at which the clear of the first read lands,
and the SRAM then returns the word before the clear, which the constant clear
of release 1.1 never showed.

The results below ran at commit a6d48f5 with at most four threads, the
proofs three at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (commit a6d48f5)
     - Result
   * - ``make unit``
     - "unit: 5 passed, 0 failed" in 30 s. The bank bench checked 3,522
       egress reads, with 896, 458, 1,374 and 794 clears with codes 00, 01,
       10 and 11, the egress bench 7,146 octets and 447 clears. The bank
       bench without its clear code connection
       (``tests/cases/unit_clear_data_unconnected.sed``) fails Verilator's
       lint ("Instance has missing pin: 'egress_clear_data'"), and the
       stalled owner case fails as before.
   * - ``make mutant-proofs``
     - "formal: PASS, 8 proofs"
   * - ``make mutant-proofs-bad``
     - Every harness fails on its bad input within 3 s. ``bank_flush``
       fails on the storage comparison at step 1 from reset, and since the
       lemma now proves on the unchanged RTL, that failure comes from the
       change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Proof
     - Result at commit a6d48f5
   * - ``bridge``, mutant 0
     - proved by pdr in 892 s
   * - ``bridge``, mutant 11
     - proved by pdr in 782 s
   * - ``bridge``, mutant 108
     - proved by pdr in 1,715 s
   * - ``dispatch_idle``, mutant 90
     - proved by induction in 6 s
   * - ``frame_control``, mutant 93
     - proved by pdr in 0 s
   * - Lemma ``bank_busy``
     - proved by induction in 0 s
   * - Lemma ``region_flush``
     - proved by induction in 3 s
   * - Lemma ``bank_flush``
     - proved by induction in 7 s

The new ``bridge`` comparison fails on a copy whose ``IDLE_CODE`` resets to
8'h00 (``tests/cases/bridge_idle_code_reset_zero.sed``), with a counterexample
in 1 s on that assertion, when you run
``FORMAL_PROOFS=bridge:bridge_idle_code_reset_zero tests/formal/run.sh``. The
miter before commit a6d48f5 found no counterexample for it in 600 s, where
pdr stopped at the time-out. ``make mutant-proofs-bad`` does not run this case.

The changed benches were also run once by hand on copies of ``rtl/`` with a
release 1.2 fault, and each failed. The bank bench on ``idle_clear_ones.patch``
gave 2,826 errors ("egress read of word fd: ffffffff, expected aaaaaaaa"), the
egress bench on ``idle_copy_late.patch`` 3,597 ("frame copy 3c, expected 96",
and an unsent sync slot with the old copy), and the control bench with
``IDLE_CODE`` reset to 8'h00 gave 15 ("read 2006 gave 0000, expected 00ff").
``make unit`` does not run these.

Release 1.4: idle code in the gaps
----------------------------------

Release 1.4 adds ``gap_fill``, bit 8 of ``IDLE_CODE`` (16'h2006). While it is
set, ``egr_data`` carries the frame copy of the idle code in every cycle with
``egr_valid`` low, where release 1.3 sends 8'hFF. The change is a metal-only
ECO on release 1.3's database, so ``rtl/``, ``tb/`` and ``model/`` stay as
release 1.3 left them. The ECO's RTL, testbench and model changes are the
patches ``eco/eco2/rtl.patch``, ``tb.patch`` and ``model.patch``. At
commit 06b46da, which this section describes, ``make eco2-source`` applied
them to a copy under ``build/eco2/src/``, and ``make eco2-function`` ran
sign-off's function checks on it through ``signoff/tsi_eco2.toml`` and
``eco/eco2/design.json``. From release 1.5 on, every build applies them with
``eco/eco3``'s patches under ``build/src`` (Checks on the patched sources).
The bench keeps its twelve runs with their names and
plusargs, so the gap checks go into existing runs. No case file is added,
because a gap carries either 8'hFF or the frame copy, which the testbench
already follows.

Gaps in the testbench
^^^^^^^^^^^^^^^^^^^^^

The testbench keeps the value of ``gap_fill`` as the ring last wrote it, and a
frame copy for every egress cycle, taken at each sync that the egress repeats,
a sync without ``ing_valid`` included. Every cycle with ``egr_valid`` low is
checked.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cycle with ``egr_valid`` low
     - Expected ``egr_data``
   * - ``gap_fill`` clear
     - 8'hFF
   * - ``gap_fill`` set
     - The frame copy, which changes at the ``egr_sync`` cycle
   * - ``gap_fill`` set, from a core reset to the first ``egr_sync``
     - 8'hFF, the reset value of the frame copy
   * - A write that changes ``gap_fill`` is in flight
     - The old or the new value. Once the new value has shown, the old one
       must not come back, and once a fetch has seen the write done, only the
       new one is allowed.

A ring write reaches the register at a core edge that the bridge's
synchronizers decide, and the ports do not show that edge. The testbench
therefore pins it against the frame copy, which the egress takes at the edge
before the one that raises ``egr_sync``. One write sets ``gap_fill`` and a new
code near a frame start. The scatter is off, and the running frame copy holds
a code other than 8'hFF, so that the first filled gap shows. If the write
lands at edge W, the first filled gap comes in the cycle after edge W+1, and
the sync slot carries the new code exactly when W is at least two edges ahead
of ``egr_sync``. So the sync slot must carry the new code exactly when the
first filled gap comes at or before the cycle ahead of ``egr_sync``. Each
frame of this sweep is two cycles longer than a normal frame, which moves its
end by about half a ring cycle against ``clk_ring``, and the sweep goes on
until the first filled gap has come 3, 2 and 1 cycles ahead of ``egr_sync``
and once after it. The write has then landed at each edge around the copy. A
sweep that cannot reach all four within 24 frames fails the run as a testbench
problem. Run by hand through the gating script with seeds 1 to 32 of
``scatter_enable``, it took 4 to 8 frames. The latency figure
``egress_extra_cycles`` takes the two frames between an octet's arrival and
its departure from sync slot to sync slot, so the sweep's longer frames leave
it at 6 cycles, as in ``workload`` (``scatter_enable`` seed 10 through the
gating script).

Checks
^^^^^^

Each check below is in the run named, with the message of the bad input that
it catches. The bad inputs are patches in ``tests/cases``. For each of them
``make eco2-bad-rtl`` copies the patched sources to a folder of their own under
``build/eco2/bad/``, applies the patch, and runs the run named through the
gating script with the RTL's assertions left out. It passes only when every
run fails with its message.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Run and phase
     - Bad input and message
   * - Gaps at 8'hFF with ``gap_fill`` clear after a core reset, while the
       unsent slots and unwritten bits carry a code
     - ``core_reset``, 16'h003C written after the reset during
       ``table_clear``, three frames with the scatter on. The run fails if no
       such gap was checked.
     - ``eco2_gap_always_filled.patch``: "egr_data 3c in a gap with gap_fill
       clear, expected ff"
   * - ``gap_fill`` set with a written code: every gap carries the frame copy,
       which stays 8'hFF until the next frame start (R37, 16'hFF5A)
     - ``scatter_enable``, 16'hFF5A written with the scatter off, then
       frames with the scatter on. ``frame_errors`` (16'h0169),
       ``octet_latency`` (16'h01E1, between slot bursts) and ``ring_reset``
       (16'h01B4) fill their gaps too.
     - ``eco2_gap_from_register.patch``: "egr_data 5a in a gap with gap_fill
       set, expected the frame copy ff"
   * - The frame copy's change at a frame start: a code written in mid-frame
       reaches the gaps at the next ``egr_sync``
     - ``scatter_enable``, 16'h01C3 written with the scatter on. The run fails
       if no change of the copy between two filled gaps was seen.
     - ``eco2_gap_from_register.patch``, the same message with the new code
   * - A write of ``gap_fill`` in mid-frame, at its exact cycle
     - ``scatter_enable``, the sweep near frame starts. Each sweep frame also
       clears ``gap_fill`` in mid-frame, where the gaps must turn to 8'hFF
       within the write's window.
     - ``eco2_gap_fill_late.patch`` (``gap_fill`` reaches ``egr_data`` one
       edge late): "gap_fill filled the gaps from 1 cycles off egr_sync, but
       the sync slot carries the new code c4"
   * - Read-back of bits 8:0 with zeros in 15:9
     - ``scatter_enable``, 16'hFE5A read back as 16'h005A and 16'hFF5A as
       16'h015A. Every run reads ``IDLE_CODE`` once a frame.
     - ``eco2_gap_fill_unread.patch``: "IDLE_CODE reads 005a after a write of
       ff5a, expected 015a"
   * - A core reset in mid-frame with ``gap_fill`` set
     - ``core_reset``, 16'h0196 written, a core reset during a scatter. The
       register reads 16'h00FF after it. 16'h01D5 written before the first
       frame sync leaves every gap and octet up to the first ``egr_sync`` at
       8'hFF, and the frames after it carry 8'hD5 in the gaps.
     - ``eco2_gap_fill_reset_one.patch``: "IDLE_CODE reads 01ff after a core
       reset, expected 00ff"
   * - A table clear leaves ``gap_fill``
     - ``scatter_enable``, the table clear during a scatter, with
       ``gap_fill`` set by the sweep. The gaps keep the copy and the register
       is read back after the clear.
     - ``eco2_gap_fill_cleared.patch``: "egr_data ff in a gap with gap_fill
       set, expected the frame copy c4"
   * - Ring resets leave ``gap_fill``
     - ``ring_reset``, 16'h01B4 written before the 200 ring resets of its
       sweep, whose gaps carry 8'hB4, and read back after it
     - None of its own, because no core-side fault of the RTL ties
       ``gap_fill`` to the ring reset
   * - A ring access in the first cycle after a core reset
     - ``ring_traffic``, 16'hE781 written in the first ring cycle that sees
       the release (R37). The first frame took its copy before the write, so
       its gaps stay 8'hFF, and the next frames carry 8'h81 in them.
     - None of its own. The read-back and gap rules that it uses fail on the
       inputs above.
   * - Writes of 16'hFFFF to ``IDLE_CODE`` during ring traffic
     - ``ring_traffic``. The code stays 8'hFF and ``gap_fill`` is set, so the
       register reads 16'h01FF.
     - None of its own

The gaps of sent frames, which R33 is about, are checked against the frame
copy in ``scatter_enable``, ``frame_errors`` and ``octet_latency``, whose
gaps lie between sent slots with ``gap_fill`` set.

``make eco2-gating`` and ``make eco2-xcheck`` run the gate monitor and the
four-state reset check on the patched copy.

Model and cases
^^^^^^^^^^^^^^^

``eco/eco2/model.patch`` teaches the reference model ``gap_fill``: bit 8 of
``IDLE_CODE``, cleared by the core reset and read back, and the octet of a gap
(``Egress.gap``). The generator checks a hand-worked table of gaps before it
writes anything. ``make eco2-cases`` runs the patched generator into
``build/eco2/cases`` and compares every file that it writes, byte for byte,
with ``tests/cases``, and fails on any difference or on a file that one side
lacks. ``make eco2-cases-bad`` gives it a model that sets ``gap_fill`` by
default (``eco2_model_gap_fill_set.patch``), which the generator's own check
stops with "model check: gap table gave", and a reference with one octet
changed (``eco2_cases_one_octet.sed``), which fails with "partial/expect.hex
differs".

Results
^^^^^^^

These ran in this checkout one at a time, ``make eco2-function`` with
``-j 8``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (commit)
     - Result
   * - ``make eco2-function`` (3e4ecdd)
     - ``SIGNOFF PARTIAL``, 4 passed and lock not applicable, in 4 min 7 s.
       Bench 12 of 12 runs (33 s of simulation together), coverage 98.9% of
       lines and 99.1% of branches, mutants 28 of 30 (93.3%) and 17 of 20 in
       control logic (85%). The survivors are release 1.1's five (0, 11, 90,
       93 and 108). No mutant was drawn in the ``gap_fill`` logic.
   * - ``make eco2-bad-rtl`` (fa2d1aa)
     - "eco2-bad-rtl: 0 cases not caught", each of the six patches failing
       with the message in the table above, in 1 min 42 s from an empty
       ``build/eco2/bad``
   * - ``make eco2-cases`` and ``make eco2-cases-bad`` (eafe600)
     - "44 files compared, 0 differ", and both bad inputs fail as they must
   * - ``make eco2-gating`` (eafe600)
     - "gating: PASS", six runs with no gate violation, and release 1.3's
       closed shares: banks 94.9%, 93.5%, 93.5% and 94.1%, decoder 86.1% and
       egress 82.2%
   * - ``make eco2-xcheck`` (eafe600)
     - "xcheck: PASS", 4,033 core and 877 ring cycles with no unknown output
   * - ``make eco2-synth`` (eafe600)
     - 32,612 cells in ``synth_stat.txt`` with the nine SRAMs, 7,351 of them
       flops
   * - ``make ci`` (fa2d1aa)
     - "ci: 9 passed, 0 failed" in 12 min 35 s, with the bench builds of
       ``eco2-bad-rtl`` left from an earlier run, which save about a minute

The patched testbench also failed on release 1.3's RTL, as it must: in
``core_reset`` with "IDLE_CODE reads 0096 after a write of 0196, expected
0196" and "egr_data ff in a gap with gap_fill set, expected the frame copy
96", and in ``scatter_enable`` on its read-back of 16'hFF5A.

Sign-off's gate-level runs and equivalence were not run on the ECO level,
because they need the ECO's final netlist. The unit benches in ``tests/unit``
test release 1.3's units and were not extended to ``gap_fill``. The proofs in
``tests/formal`` were not run on the patched copy, and their ``bridge`` miter
does not compare ``gap_fill``, so the proofs of the five survivors rest on
the unpatched RTL.

Checks on the patched sources
-----------------------------

The block is now built and tested from ``build/src``, which ``make source``
writes from ``rtl/``, ``tb/`` and ``model/`` with the patches of
``eco/eco2`` (``gap_fill``) and then ``eco/eco3``, in that order. The second
change order resets the ingress port strobes and the egress slot-strobe
stages, and gives the ring node its copy of the core reset through two more
``clk_ring`` flops. Every project check of the function reads the patched
copy, so it tests what is laid out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Sources
   * - ``make unit`` (``tests/unit/run.sh``)
     - ``build/src/rtl``, or ``UNIT_RTL``
   * - ``make gating`` and the gating script's bad inputs
     - ``build/src/rtl`` and ``build/src/tb``, or ``GATING_RTL`` and
       ``GATING_TB``. The script takes only the file names from
       ``design.json``.
   * - ``make xcheck``
     - ``build/src/rtl``, or ``XCHECK_RTL``
   * - ``make mutant-proofs``
     - ``build/src/rtl``, or ``FORMAL_RTL``, for the original and the
       mutant copy of every proof
   * - ``make eco2-cases``
     - The patched model in ``build/src/model``
   * - ``make bad-rtl``, ``make eco2-bad-rtl``, ``make xcheck-bad``,
       ``make gating-bad``, ``make reset-cases-bad``, ``make table-port-bad``
     - A copy of ``build/src`` with one bad change, under ``build/bad``,
       ``build/eco2_tests/bad`` and ``build/scripts/cases``

``make eco2-gating`` and ``make eco2-xcheck`` are now other names for ``make
gating`` and ``make xcheck``. ``tests/scan`` reads the final netlist and no
RTL, so it is unchanged.

Unit benches
^^^^^^^^^^^^

The egress and control benches connect ``gap_fill``, which the build's
missing-pin check requires, and each new check has a bad copy of its unit
in ``tests/cases`` that ``make unit`` builds and runs and that must fail
with the message below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Bench and phase
     - Bad unit and message
   * - Every cycle with ``egr_valid`` low carries the frame copy while
       ``gap_fill`` is set, and 8'hFF while it is clear
     - Egress, a sent frame with gaps and code 8'hA5, with ``gap_fill``
       cleared and set again in mid-frame, and an unsent frame
     - ``unit_gap_fill_ignored.sed``: "data ff in a gap with gap_fill set,
       expected the frame copy a5"
   * - Slot strobes taken during a core reset never reach ``egr_valid`` or
       ``egr_sync``
     - Egress, ``slot_valid`` high through a reset of 37 cycles and for 3
       cycles after it, with ``slot_sync`` in every fifth cycle
     - ``unit_egress_strobes_unreset.sed``: "strobes 10, expected 00"
   * - ``IDLE_CODE`` bit 8 is written, read back and cleared by the core
       reset, and kept by a table clear and a ring reset
     - Control, writes of 16'hA55A, 16'hFE5A, 16'hFF00, 16'h0000 and
       16'h0169
     - None of its own. The bridge proof below compares ``gap_fill``.
   * - A status byte at the 3rd ``clk_ring`` edge after ``rst_core_n``
       falls answers not ready, one at the 2nd is accepted and its request
       is withdrawn (the next fetch answers aborted, the table is not
       written). A status byte at the 5th edge after the release is
       answered, one at the 4th answers not ready.
     - Control, both edges of the core reset at 19 phases of ``clk_ring``
       (2 to 38 ns after a ring edge), each at both status edges
     - ``unit_core_ready_unsynchronized.sed``: "write at ring edge 2 of a
       core reset (phase 2 ns) answered 03, expected done"

The control bench's reset sweep sends its first request after a core reset,
or after both resets, so that the status byte meets the 5th ring edge after
the release, the first at which the node sees it.

Bridge proof
^^^^^^^^^^^^

The ``bridge`` miter now compares ``gap_fill`` as well. It also holds every
core reset over at least 8 ``clk_ring`` rising edges, which the interface's
minimum length of 320 ns gives at 25 MHz. Without that assumption the proof
of mutant 0 failed on the patched RTL, with core resets of about ten
``clk_core`` cycles that ended before the ring node, which sees a core reset
only at its third ring edge, had withdrawn its request. Release 1.4's ring
node saw the reset at once, so the miter needed no minimum length. ``make
mutant-proofs-bad`` has a case that never writes ``gap_fill``
(``bridge_gap_fill_unwritten.sed``). Its counterexample releases the core
reset after exactly 8 ring edges and then writes ``IDLE_CODE``, so the
assumption still lets the core leave its reset.

The reset strobe test
^^^^^^^^^^^^^^^^^^^^^

``eco/eco3/tb.patch`` adds the test of the ingress strobes through a core
reset to the ``core_reset`` run, since the bench already has the twelve runs
that sign-off allows. During a scatter, ``ing_valid`` is held high in every
cycle of a 320 ns core reset, with ``ing_sync`` in every other cycle, and
high alone in the cycle of the release. ``egr_valid`` and ``egr_sync`` must
stay low until the first slot after the traffic resumes. A second core reset
drives a frame sync at the second core edge after the release, which must be
ignored, and slot 0 with its sync at the third, which must start frame 0.
A ``CONTROL`` read whose status byte meets the fourth ring edge after that
release must answer not ready. The tracker takes the sample at the third
edge as the first that counts, and the bench's view of the core reset on the
ring follows the ring node's two extra flops.

``make eco3-reset-strobes`` runs ``core_reset`` on ``build/src`` and checks
that both resets of the test ran. ``make eco3-reset-strobes-bad`` builds a
copy with the testbench patch but without ``eco/eco3/rtl.patch`` and expects
"egr_valid 1 egr_sync 1 egr_data ff at core edge 3 after a core reset
release". The strobes are checked this way only in the test's own window.
Every other reset of every run still judges the egress before the fifth
edge by ``egr_data`` alone. The ``core_reset`` sweep now meets no refused
request, since the node sees the reset two ring edges late, and refusals are
exercised by ``ring_traffic`` (13 requests during a core reset) and the
``both_resets`` sweep (30).

Reset-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

A zero-delay simulation cannot show two ring flops taking different values
of the core reset at one edge, so ``make reset-domains`` checks the RTL's
structure instead (``flow/checks/reset_domains.py``). A flop cleared by one
asynchronous reset must feed, through logic, no flop cleared by another,
except the first stage of a synchronizer. On ``build/src`` it finds no such
pair in 7,475 flop bits. ``make reset-domains-bad`` runs it on release 1.4's
RTL, where it fails with six pairs from ``u_ring.u_core_reset_sync.stages[1]``
into ``bridge_req``, ``bridge_state``, ``outcome``, ``read_data``,
``ring_out_data`` and ``settled``. Flops with no reset are not judged by the
rule, and the check lists the 19 of them that read sources of two resets.

Scatter time
^^^^^^^^^^^^

``make scatter-bound`` holds the RTL to the scatter bound of the interface
(Scatter): a scatter ends by cycle 2,048 + F - S + 16 + P + E + T. Its bench
(``tests/scatter_bound``) writes each map straight into the table macros,
forces ``scatter_enable``, and sends two frames in one slot timing, so that the
first is scattered during the second. It counts the cycles that actually held
the scatter: input words written while the decoder asked for the page, egress
reads while a bank queue held an entry, and table stalls while the decoder or
the fragment stage had work. The scatter's end is the later of its last bank
write and the last cycle in which a sync would set ``overrun``, read from the
frame control's state. A case fails if the end lies more than 16 cycles
beyond 2,048 + F - S and the counted cycles, if ``LAST_SCATTER`` differs from
the cycle of the last bank write, or if more than 256 words or 128 reads are
counted.

The 13 maps are one 8-bit fragment in every slot, the worst map (eight 1-bit
fragments in each of the last 512 slots, aimed at bank 0), its mirror with
those slots first, bursts of 8 and of 16 such full slots, two 4-bit fragments
in every slot, a mix of full, single-fragment and empty slots, one full slot in
every 8, four 2-bit fragments in each of the last 1,024 slots, random masks in
the last 600 slots, one 8-bit fragment in every slot with every other entry
invalid and the rest aimed at one output word, random masks in about three
slots of four, and one and two fragments in turn. The 7 timings put the slots
of each frame at its end (only the sync slot falls in the scatter), evenly
spaced, back to back from the sync, in bursts of 8, 2 cycles apart from cycle
3,000, and twice at random, the second with table stalls forced on the stall
nets in about one cycle of 30. Each of three seeds runs the 91 cases. ``make
scatter-bound-bad`` judges the same cases against a pipeline of 15 cycles and
must fail on the single-fragment map.

The bench tests the bound on these cases and does not prove it for every map
and timing. Its table stalls are forced on the nets, not made by ring
messages, and it does not check the octets, which the testbench does.

Results
^^^^^^^

The unit benches, the proofs and the bad inputs ran at commit 439d777, with
at most three threads, and the rest on the merged sources with the
testbench patch, where the commit is given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make unit``
     - "unit: 8 passed, 0 failed" in 2 min on one core. The egress bench
       sent 11,762 octets and 735 clears and checked 6,052 gaps with
       ``gap_fill`` set, and the three new bad units and the two earlier
       bad inputs failed with the messages above.
   * - ``make gating`` (d4d9dd1)
     - "gating: PASS", six runs with no gate violation and no decoder edge
       outside a scatter. The closed shares of ``workload`` are release
       1.3's: banks 94.9%, 93.5%, 93.5% and 94.1%, decoder 86.1% and egress
       82.2%.
   * - ``make eco3-reset-strobes``, ``make eco3-reset-strobes-bad`` (d4d9dd1)
     - "eco3-reset-strobes: PASS", and the unmended copy "failed as it
       should" with the message above
   * - ``make reset-domains``, ``make reset-domains-bad`` (d4d9dd1)
     - "PASS no reset-domain crossing outside a synchronizer's first stage
       in 7475 flop bits", and "FAIL 6 flop pairs cross from one
       asynchronous reset to another" on release 1.4's RTL
   * - ``make scatter-bound``, ``make scatter-bound-bad`` (185827f)
     - "scatter-bound: every case within the bound", 273 cases. The most
       cycles beyond 2,048 + F - S and the counted cycles were 16, reached
       wherever nothing held the scatter (for example one fragment in every
       slot and the slots at the frame's end, ``LAST_SCATTER`` 2,064). The
       longest scatter was the worst map with slots back to back, 5,884. The
       bad input failed with "FAIL map 0 timing 0: 16 cycles beyond 2,048 + F
       - S and the counted waits, limit 15"
   * - ``make endpoints-bad`` (d4d9dd1)
     - "FAIL no unconstrained endpoint (1: q)" on the bad input, after the
       good input passed
   * - ``make xcheck``
     - "xcheck: PASS", 4,033 core and 877 ring cycles with no unknown output
   * - ``make mutant-proofs``
     - "formal: PASS, 8 proofs". The ``bridge`` proofs of mutants 0, 11 and
       108 passed by pdr in 2,434 s, 2,996 s and 3,055 s, ``dispatch_idle``
       (mutant 90) in 9 s, ``frame_control`` (mutant 93) in 1 s, and lemmas
       ``bank_busy``, ``region_flush`` and ``bank_flush`` in 10 s at most.
   * - ``make mutant-proofs-bad``
     - Every harness fails on its bad input, the ``gap_fill`` case included
   * - ``make bad-rtl``, ``make eco2-bad-rtl``
     - "bad-rtl: 0 cases not caught", "eco2-bad-rtl: 0 cases not caught"
   * - ``make eco2-cases``, ``make eco2-cases-bad``
     - "eco2-cases: 44 files compared, 0 differ", and both bad inputs fail
       as they must
   * - ``make xcheck-bad``, ``make gating-bad``, ``make reset-cases-bad``,
       ``make table-port-bad``
     - Each fails on its bad input with its message
   * - Sign-off's function checks, in candidate f1d's ``make signoff``
       (4507b27)
     - design 14 of 14, bench 17 of 17 items (twelve runs), coverage 98.9%
       of lines and 99.1% of branches, mutants 28 of 30 (93.3%) and 17 of
       20 in control logic (85%), with release 1.4's five survivors. Gate
       simulation 24 of 24 and equivalence passed on f1d's netlists.

``make signoff-scripts-bad`` ran on candidate f1d's databases at commit
d1c3a3d, with the testbench patch, and gave "signoff-scripts-bad: 0 cases not
caught", the layout cases, ``reset-cases-bad``, ``table-port-bad``,
``endpoints-bad``, ``reset-domains-bad`` and ``eco3-reset-strobes-bad``
included. ``eco2-reset-one-bad``, whose run is ``core_reset`` too, ran at
439d777 only, before the testbench patch, in a run that also failed without a
bad change.
