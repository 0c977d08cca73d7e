r12: decoder gate rule
======================

The specification lets the decoder region clock only while unscattered slots
remain. Up to commit 8f8d513 the gate monitor excused a decoder region edge
outside a scatter whenever the table port had a slot or fragment table access
pending, and only counted those edges over the workload window, where there
were none. The RTL opens the decoder gate for every table access, because
``decoder_gate_enable`` includes ``slot_request`` and ``fragment_request``: the
slot decoder and the fragment stage drive the table SRAMs for the table port,
and the table clear runs through them too.

From commit 615f871 the monitor fails on every decoder region edge outside the
scatter span (scatter start to the 2,048th slot read, then at most 80 edges of
tail). The only other edge it accepts is the flush of an overrun that cuts a
scatter that still runs. Each edge outside the rule is counted by what held the
gate open, and the counts are printed at the end of every run. A new run,
``table_access`` (case compact), writes and reads spare entries and reads live
map entries of both tables over the ring before the scatter enable is set, and
then in the quiet part of three frames after their scatters. ``make gating``
runs it with the four runs it had before.

``make gating`` ran at commit 615f871 on the RTL of release 1.0. Every run fails,
and every failing edge is a table access or the table clear::

    gating: test=table_access,seed=13 FAILED (exit 0, BENCH PASS)
    gating: run of 115072 cycles judged, 0 bank violations, 4221 decoder violations,
      4221 decoder edges outside a scatter (3072 in table_clear, 1149 for ring table
      accesses, 522 slot and 627 fragment, 0 in a flush, 0 idle), 174 of them with
      scatter_enable set
    %Error: tsi_gate_monitor.sv:87: ... gate monitor: decoder region clocks for a slot
      table access outside a scatter
    gating: FAIL 5 runs failed

.. list-table:: Decoder region edges outside a scatter
   :header-rows: 1

   * - Run
     - Before (8f8d513)
     - After (615f871)
     - table_clear
     - Ring table accesses
   * - ``workload`` seed 1
     - passed, 0 counted in the window
     - failed, 6,699
     - 3,072
     - 3,627
   * - ``worst_map`` seed 2
     - passed
     - failed, 7,722
     - 3,072
     - 4,650
   * - ``core_reset`` seed 5
     - passed
     - failed, 11,081
     - 7,212
     - 3,869
   * - ``frame_errors`` seed 11
     - passed
     - failed, 5,994
     - 3,072
     - 2,922
   * - ``table_access`` seed 13
     - (new run)
     - failed, 4,221
     - 3,072
     - 1,149

In ``table_access``, 174 of the edges fall after the scatter enable was set,
which are the accesses between scatters and the final read-back of the spare
entries. No run has an edge for a flush without a running scatter or one with
nothing pending, so the table accesses are the only cause. Every run still
ends with ``BENCH PASS``: the accesses themselves are done correctly.

The fix belongs in the RTL. The table port must reach the slot and fragment
table SRAMs through its own ungated registers, so that neither a ring access nor
the table clear needs a decoder region edge, and ``decoder_gate_enable`` can
drop the two request terms. Until that change lands, ``make gating`` and the CI
step that runs it fail, and the miss stands in ``signoff/pending``.

``make gating-bad`` now also holds the decoder gate open and expects the
monitor's complaint about an edge with no slot left to scatter, which none of
the runs above gives on the unchanged RTL.

Result on the table port's own access path
------------------------------------------

Commit 83e8b82 serves table accesses and the table clear from the table
port's own registers through a port mux at each table SRAM, and
``decoder_gate_enable`` is ``scatter_running || flush``. ``make gating`` ran at
commit 253b27e on that RTL, with ``both_resets`` added to its runs, and every
run passes with no decoder region edge outside a scatter::

    gating: test=core_reset,seed=5 passed with no gate violation, run of 2021285
      cycles judged, 0 bank violations, 0 decoder violations, 0 decoder edges
      outside a scatter (0 in table_clear, 0 for ring table accesses, 0 slot and
      0 fragment, 0 in a flush, 0 idle), 0 of them with scatter_enable set
    gating: PASS, figures in build/scripts/gating/gating.rst

.. list-table:: Decoder region edges outside a scatter, commit 253b27e
   :header-rows: 1

   * - Run
     - Cycles judged
     - Edges outside a scatter
   * - ``workload`` seed 1
     - 157,545
     - 0
   * - ``worst_map`` seed 2
     - 158,633
     - 0
   * - ``core_reset`` seed 5
     - 2,021,285
     - 0
   * - ``both_resets`` seed 7
     - 1,762,465
     - 0
   * - ``frame_errors`` seed 11
     - 467,666
     - 0
   * - ``table_access`` seed 13
     - 115,072
     - 0

The ``core_reset`` and ``both_resets`` runs now sweep their resets across 400
ring requests each, sent while the decoder or the fragment stage reads its
table in every cycle. The closed share of ``u_gate_decoder`` over the workload
window stays at 86.1%.
The miss is removed from ``signoff/pending``, and "Lebrija-TSI clock gating"
is written again from this run.
