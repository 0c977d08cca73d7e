s1: scatter time bound
======================

The interface gave the scatter time as 2,048 + F - S cycles "plus about 55
cycles of pipeline and of the decoder's waits for the input page, plus up to
256 cycles of egress port use per bank". The 55 was read from one simulation
with evenly spaced slots. It was no bound: with the slots back to back from the
sync, one 8-bit fragment in every slot ended in cycle 2,320, 272 cycles past
2,048.

Reading the pipeline gave the terms of a bound. A fragment of slot 0 is
written 17 cycles after the sync, so the pipeline adds 16. An input word is
written for every 8 slots, and it holds the decoder for one cycle if the
decoder asks for the page at that time. Each egress group read holds all four
bank engines for the same cycle, so the banks lose 128 cycles a frame
together, not 256 each. Each table access that takes a memory from its owner
adds one cycle. The interface (Scatter) and the plan now give the bound as
2,048 + F - S + 16 + P + E + T, which is 6,032 for the worst map without table
accesses.

``make scatter-bound`` (``tests/scatter_bound``, commit 185827f) tests the bound
on 91 cases of map and slot timing for each of three seeds. Lines from seed 1,
in the CI run of dbc508a:

.. code-block:: text

   map 0 timing 0: F 2048 S 2048, page waits 0, egress reads 0, table stalls 0, last write 2064, LAST_SCATTER 2064, last overrunning sync 2064, pipeline 16
   map 0 timing 2: F 2048 S 2048, page waits 256, egress reads 127, table stalls 0, last write 2320, LAST_SCATTER 2320, last overrunning sync 2320, pipeline -111
   map 1 timing 2: F 4096 S 512, page waits 220, egress reads 17, table stalls 0, last write 5884, LAST_SCATTER 5884, last overrunning sync 5884, pipeline 15
   map 2 timing 0: F 4096 S 512, page waits 0, egress reads 0, table stalls 0, last write 4112, LAST_SCATTER 4112, last overrunning sync 5590, pipeline -42
   most cycles beyond 2,048 + F - S and the counted waits: 16, longest scatter 5884

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pipeline term
     - about 55, with the page waits
     - 16, reached exactly wherever nothing holds the scatter
   * - Page waits
     - in the 55
     - at most 256, one per input word
   * - Egress term
     - up to 256 per bank
     - at most 128, shared by the banks
   * - Worst map without table accesses
     - about 5,910 (plan)
     - at most 6,032; 5,884 in the bench

``make scatter-bound-bad`` judges the same cases against 15 cycles of pipeline
and fails on map 0 in timing 0. The bound is tested on these cases and not
proven for every map and timing. The bench forces its table stalls on the
stall nets instead of sending ring messages, and it does not check octets.
