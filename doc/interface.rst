Lebrija-TSI interface
=====================

Lebrija-TSI moves bits between time slots. Every 125 us frame it takes 2,048
input octets in slot order on the west edge, cuts each octet into fragments of
1, 2, 4 or 8 bits, writes each fragment to a programmed bit offset of a
programmed output slot, and sends the output octets on the east edge two frames
later, in the same slot timing. The maps live in two tables that you load over
the configuration ring on the north edge.

This document is what you see at the ports and registers. It is written so that
a testbench can be built from it without the RTL. It covers releases 1.1 to
1.5. Release 1.1 always sends 8'hFF where it has no input bits to send, and
release 1.2 sends a code that you program (see Idle octet). Release 1.3 has the
function of release 1.2. Release 1.4 can also send the code in the cycles
between slots (see Gaps between slots). Release 1.5 has the function of
release 1.4 with two reset faults mended: strobes presented during a core reset
no longer leave the egress after it (Egress timing), and the ring node takes
the core reset at one ``clk_ring`` edge for all its logic (Resets).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - 115 MHz core clock (period 8.6956 ns), southwest corner
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``clk_ring``
     - in
     - 
     - 25 MHz ring clock, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - async
     - Ring reset, active low
   * - ``ing_data[7:0]``
     - in
     - clk_core
     - Input octet
   * - ``ing_valid``
     - in
     - clk_core
     - High for one cycle for each input slot
   * - ``ing_sync``
     - in
     - clk_core
     - High with ``ing_valid`` on slot 0 of a frame
   * - ``egr_data[7:0]``
     - out
     - clk_core
     - Output octet, 8'hFF when ``egr_valid`` is low
   * - ``egr_valid``
     - out
     - clk_core
     - ``ing_valid`` delayed by L = 6 cycles
   * - ``egr_sync``
     - out
     - clk_core
     - ``ing_sync`` delayed by L = 6 cycles
   * - ``ring_in_data[7:0]``
     - in
     - clk_ring
     - Ring byte from the previous node
   * - ``ring_in_marker``
     - in
     - clk_ring
     - High on the first byte of a message
   * - ``ring_out_data[7:0]``
     - out
     - clk_ring
     - Ring byte to the next node
   * - ``ring_out_marker``
     - out
     - clk_ring
     - High on the first byte of a message
   * - ``clk_scan``
     - in
     - 
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - static
     - 1 selects ``clk_scan`` for both domains, forces every clock gate on,
       disables the SRAMs and holds the synchronized resets inactive
   * - ``scan_en``
     - in
     - clk_scan
     - Scan shift enable
   * - ``scan_in[7:0]``
     - in
     - clk_scan
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk_scan
     - Scan chain outputs, driven low until the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are low and ``clk_scan``
may be stopped.

Frame timing
------------

A frame is 2,048 slots, numbered 0 to 2,047, received in 14,375 cycles of
``clk_core``. ``ing_valid`` is high for exactly one cycle per slot, so slots can
arrive back to back or with gaps. ``ing_sync`` is high together with
``ing_valid`` on slot 0 and is ignored when ``ing_valid`` is low. Bit i of an
octet is ``ing_data[i]``.

Each slot must keep its cycle offset from ``ing_sync`` in every frame, as the
line framers give it. The block counts slots and not cycles, so it checks only
that a frame holds exactly 2,048 slots.

Egress timing
^^^^^^^^^^^^^

The egress strobes follow the ingress strobes: ``egr_valid`` and ``egr_sync``
equal ``ing_valid`` and ``ing_sync`` exactly L = 6 cycles earlier. ``ing_valid``
and ``ing_sync`` count as 0 while the core reset or its synchronizer is active.
Number the ``clk_core`` edges after ``rst_core_n`` rises from 1. The samples
taken at edges 1 and 2 count as 0, and the sample at edge 3 is the first that
counts, so a sync driven in the second whole cycle after the rise can start
frame 0. ``egr_valid`` and ``egr_sync`` are low from the reset until edge 8 and
follow the ingress from there on. A rise too close to edge 1 for the reset
synchronizer's recovery time can be taken one edge later, which moves every
edge above by one. In release 1.4 and earlier the sample at edge 2 counted,
and strobes presented during the reset could leave the egress 3 to 6 edges
after the rise.

The octet sent with the egress strobe of slot n
of frame m+2 is output octet n of input frame m. Because slot n arrives at the
same cycle offset in frames m and m+2, the latency of every octet is exactly two
frames plus 6 cycles.

``egr_data`` is 8'hFF in every cycle in which ``egr_valid`` is low, in both
releases. It carries the idle octet in every slot of a frame whose source frame
was not scattered (see below).

Scatter
-------

Input frame m is stored during frame m and scattered during frame m+1, starting
at the ``ing_sync`` that opens frame m+1. For each slot in order, the decoder
reads the slot's entry. A slot with ``enable`` clear, or with a zero boundary
mask, carries no fragment. Otherwise bit i of the boundary mask is set where a
fragment starts, and each fragment runs up to the bit below the next set bit, or
to bit 7. Input bits below the lowest set bit belong to no fragment. The k-th
fragment of a slot (k = 0 for the lowest) uses fragment table entry
``(pointer + k) mod 4096``.

A fragment whose entry has ``valid`` clear is dropped. Otherwise fragment bit j
(bit j = 0 is the fragment's lowest input bit) is written to bit
``offset + j`` of output slot ``destination``, and bits with ``offset + j > 7``
are dropped.

Output bits that no fragment of the frame writes are 1 in release 1.1. In
release 1.2 they carry the idle code's bit at that position (see Idle octet).
When several fragments write one output bit, the last one in decode order wins:
the later input slot, and within one slot the higher fragment.

At most 4,096 fragments of a frame are written. The fragments after the
4,096th (counting valid and invalid entries) are dropped, and ``fragment_limit``
is set in ``STATUS``.

Count the cycles of a scatter from the one in which its ``ing_sync`` is high, as
cycle 0. A scatter runs, for the overrun rule below, until the decoder has
passed every slot and every bank write has retired, and an ``ing_sync`` in any
cycle up to and including its last cycle sets ``overrun``. A map with F
fragments in the S slots that carry fragments finishes by cycle
2,048 + F - S + 16 + P + E + T, where:

* 2,048 + F - S covers the slots and fragments, one cycle for each slot and
  one more for each fragment after the first of a slot.
* 16 is the latency of the pipeline, so that a fragment of slot 0 is written
  in cycle 17 when nothing holds the scatter.
* P is the number of input words written during the walk, one for every 8
  slots of the new frame and at most 256. Each write holds the decoder for one
  cycle.
* E is the number of egress reads during the scatter, one for every 16 slots
  and at most 128. Each read holds every bank engine for one cycle.
* T is the number of table accesses and clear steps that take a table memory
  from the decoder or the fragment stage (see Requests that meet).

Without table accesses a scatter therefore ends by cycle 2,448 + F - S, which
is 6,032 for the worst map that fits the fragment table (4,096 fragments in 512
slots). A table clear has 2,048 steps, and since each table access over the
ring takes a message of at least 4 ``clk_ring`` cycles, at most 544 of them
meet a scatter of 10,000 cycles. Every map that fits the fragment table
therefore finishes within 10,000 cycles.

``LAST_SCATTER`` reads the cycle of the last bank write, which can come long
before the end. With eight 1-bit fragments in each of slots 0 to 511, and no
input slot after the sync slot and no table access during the scatter, it reads
4,112, and an ``ing_sync`` up to cycle 5,590 still sets ``overrun``.

Scatter enable
^^^^^^^^^^^^^^

``CONTROL.scatter_enable`` is cleared by the core reset. It is sampled at the
``ing_sync`` that would start a scatter. If it is clear there, or a table clear
is running, the page is not scattered and its output frame carries the idle
octet in every slot. The tables keep their contents through a core reset and
hold random bits at power-up, so clear them with ``table_clear`` (it takes
3,072 cycles when no scatter runs, and up to about 10,300 while one does) and
load them before you set the bit. A core reset stops a running clear.

Frame errors and overrun
^^^^^^^^^^^^^^^^^^^^^^^^

After a core reset no slot is counted and no error is flagged until the first
``ing_sync`` that counts (see Egress timing), which starts frame 0. Slots
before it are ignored.

An input frame is good when it holds exactly 2,048 slots between two syncs.

* An early sync (one that arrives while fewer than 2,048 slots of the frame have
  been counted) sets ``framing_error``, ends the frame and starts the next one.
  The short frame is not scattered. Frame numbering goes on, so the frame after
  it still carries the output of the frame two syncs earlier.
* A late slot (a valid without sync after 2,048 slots) sets ``framing_error``
  and is ignored. The frame is not scattered.
* A scatter still running at the next ``ing_sync`` sets ``overrun`` and adds
  one to ``OVERRUN_COUNT``. The scatter stops and its page is not sent.

An output frame whose source frame was not good, not scattered or overrun
carries the idle octet in all its slots. The egress reads and clears every word
of its output page in every frame, whether the page is sent or not, to all ones
in release 1.1 and to the frame's idle code in release 1.2. A page is scattered
only from a good input frame, whose own output frame has cleared that page, so
stale bits never reach a later frame, after a reset too. Output slots beyond
2,047 in a long frame carry the idle octet.

Idle octet
----------

The idle octet is what ``egr_data`` carries in a slot, or in the bits of a
slot, for which the block has no input bits to send. Cycles with ``egr_valid``
low carry 8'hFF in releases 1.1 to 1.3, and in release 1.4 while ``gap_fill``
is clear (see Gaps between slots). In release 1.1 the idle octet is always 8'hFF. Release 1.2 adds the register
``IDLE_CODE`` (see Address map), so that you can set it to the octet that your
packetizer and the far end expect. The core reset sets the code to 8'hFF, so
release 1.2 behaves exactly as release 1.1 until you write it. A table clear
leaves the code unchanged.

One code serves every slot of the block. A code for each line is not provided,
so lines that expect different idle octets cannot each be given their own.

The egress does not send ``IDLE_CODE`` directly. It copies the register at
every ``egr_sync``, at the ``clk_core`` edge before the one that raises it, and
uses that frame copy until the next copy is taken. The sync slot therefore
carries the new copy. A copy is taken at an ``egr_sync`` with ``egr_valid`` low
too, which follows an ``ing_sync`` with ``ing_valid`` low that the slot counter
ignores. Such a sync in mid-frame gives that frame two codes: its unsent slots
and gaps after the sync, and the clear code of the groups read after it, carry
the new copy.

.. list-table:: Idle octet in each release
   :header-rows: 1
   :widths: 52 12 36

   * - Octet
     - Release 1.1
     - Release 1.2
   * - Every slot of an unsent frame (source frame not good, not scattered or
       overrun, scatter disabled, table clear running)
     - 8'hFF
     - The frame copy
   * - Output slots beyond 2,047 of a long frame
     - 8'hFF
     - The frame copy
   * - Bits that no fragment writes in a sent frame
     - 1
     - The code's bit at that position, from the clear of that page
   * - From a core reset until the first ``egr_sync`` after it, which an
       ignored sync before frame 0 also gives
     - 8'hFF
     - 8'hFF

The unwritten bits of a sent frame are left from the clear of its page. While
the egress sends an output frame, it clears every octet of the page that it
reads to the frame copy. The page is scattered during the next frame and sent
during the one after, so the unwritten bits of a sent frame carry the code of
the frame two frames earlier. A written code therefore reaches unsent frames at
the next output frame, its first slot included, and the unwritten bits of sent
frames two frames later. For a write that reaches ``IDLE_CODE`` during output
frame m:

.. list-table:: Octets after a write of ``IDLE_CODE`` in output frame m
   :header-rows: 1
   :widths: 28 36 36

   * - Output frame
     - Unsent slots and slots beyond 2,047
     - Unwritten bits of a sent frame
   * - m, after the write
     - Old code
     - Old code
   * - m+1, from its first slot
     - New code
     - Old code
   * - m+2
     - New code
     - Old code
   * - m+3 and later
     - New code
     - New code

A partly written octet of a sent frame is a mix, with the fragments' bits where
they were written and the code's bits elsewhere.

The core reset sets both ``IDLE_CODE`` and the frame copy to 8'hFF. From the
reset until the first ``egr_sync`` after it, ``egr_data`` is 8'hFF in every
cycle, as in release 1.1, even if you have already written another code. That
code is copied at the first ``egr_sync``. The tables keep their contents
through a core reset but ``IDLE_CODE`` does not, so write it again after every
core reset. If you write it before the first ``ing_sync`` after the reset,
every output frame carries it. The ring reset leaves it unchanged.

Gaps between slots
------------------

Release 1.4 adds bit 8 of ``IDLE_CODE``, ``gap_fill``. While it is set,
``egr_data`` carries the frame copy of the idle code in every cycle with
``egr_valid`` low, so that a line monitor that samples ``egr_data`` in every
cycle sees the idle octet between slots as well. Slots themselves are sent
exactly as in release 1.3.

.. list-table:: ``egr_data`` in each cycle, release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Cycle
     - ``gap_fill`` 0 (as release 1.3)
     - ``gap_fill`` 1
   * - ``egr_valid`` high
     - As release 1.3
     - As release 1.3
   * - ``egr_valid`` low, core running
     - 8'hFF
     - The frame copy of the idle code
   * - Core reset, and until the first ``egr_sync`` after it
     - 8'hFF
     - 8'hFF (the frame copy resets to 8'hFF)

The core reset clears ``gap_fill``. The ring reset and a table clear leave it.
Release 1.4 therefore behaves exactly as release 1.3 for software that writes 0
in bits 15:8 of ``IDLE_CODE``, until that software sets the bit. Bits 15:9
read as 0 and ignore writes, and you must write them as 0. Note that software
written for release 1.2 or 1.3 that wrote ones in bits 15:8 sets ``gap_fill``
on release 1.4, and its gaps then carry the idle code.

``egr_data`` reads ``gap_fill`` directly in every cycle. The bit is not copied
at the frame start, because gaps carry no data, so a change in mid-frame only
changes which octet the following gaps carry. A write of ``IDLE_CODE`` takes
effect at the ``clk_core`` edge at which the core half of the bridge raises its
acknowledge (``bridge_ack``) for it. ``egr_data`` follows the new ``gap_fill``
from the next ``clk_core`` edge, so the first cycle that shows it is the
second cycle after the acknowledge edge. The idle code written in the same
access still follows the frame copy rule of Idle octet, so the gaps of the
running frame carry the old code until the next ``egr_sync``.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``clk_ring``. Each node passes every byte
from ``ring_in`` to ``ring_out`` one cycle later. Lebrija-TSI is node 1
(parameter ``NODE_ID``).

A message is 6 bytes on consecutive cycles, with the marker high on byte 0 only.
A byte with the marker low that does not belong to a message is idle and is
passed on.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[1:0], node[5:0]}``
   * - 1
     - status, 8'h00 when sent
   * - 2
     - address [15:8]
   * - 3
     - address [7:0]
   * - 4
     - data [15:8]
   * - 5
     - data [7:0]

A message addressed to this node whose status is 8'h00 is answered in place: the
node replaces byte 1 (status) as it passes it on, and for a fetch also bytes 4
and 5. Every other message is passed on unchanged.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Action
   * - 0
     - write
     - Write data to the address
   * - 1
     - read
     - Read the address; fetch the data later
   * - 2
     - fetch
     - Return the outcome of the last write or read
   * - 3
     - reserved
     - Answered with status 8'h05, nothing done

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 8'h01
     - accepted / done
     - write, read: taken for the core. fetch: the last request has completed;
       bytes 4 and 5 hold the data of the last completed read
   * - 8'h02
     - busy
     - write, read: an earlier request has not completed, nothing done. fetch:
       the last request has not completed
   * - 8'h03
     - not ready
     - The core is in reset, nothing done
   * - 8'h04
     - aborted
     - fetch: the last request was withdrawn by a core reset and may or may not
       have been carried out
   * - 8'h05
     - rejected
     - reserved op, nothing done

For write and read answers, bytes 4 and 5 pass unchanged. A fetch with no
request since the ring reset answers done, and until a read completes after
the ring reset a fetch answered done carries data 16'h0000. In a fetch answered busy, not
ready or aborted, bytes 4 and 5 carry no meaning (the node sends its last read
data, which can change between the two bytes). A request to an address outside
the map completes with no effect, and reads 16'h0000.

When the core is running, a request completes within 30 ``clk_ring`` cycles,
counted from the cycle in which its status byte passes the node, and a table
access waits at most 10 ``clk_core`` cycles of that for its memory. While a
table clear runs, a request for a table address waits for the clear to end.

While the node sees the core in reset (see Resets), every op but the reserved
one, fetch included, is answered not ready. The aborted record is kept until the next write or read is
accepted, so fetches after the reset answer aborted until then. A write or read
that arrives while the core half of the bridge is still returning to idle is
accepted and waits there.

A message is cut short when the marker of the next one arrives before its
byte 5. An accepted write cut before its byte 5, or an accepted read cut
before its byte 3, is dropped, and fetches answer aborted until the next write
or read is accepted. A read whose address bytes have arrived is carried out.
Other cut messages have no effect.

Address map
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 16'h0000 + s
     - ``SLOT_MASK[s]``
     - ``{boundary_mask[7:0], reserved[7:0]}`` of slot s, s < 2,048
   * - 16'h0800 + s
     - ``SLOT_POINTER[s]``
     - ``{enable, pointer[11:0], reserved[2:0]}`` of slot s
   * - 16'h1000 + e
     - ``FRAGMENT[e]``
     - ``{valid, destination[10:0], offset[2:0], reserved}`` of entry e,
       e < 4,096
   * - 16'h2000
     - ``CONTROL``
     - bit 0 ``scatter_enable`` (read and write); bit 1 ``table_clear``: write 1
       to clear every slot and fragment entry to 16'h0000, reads 1 until done.
       A 1 written while a clear runs is ignored, and that clear goes on
   * - 16'h2001
     - ``STATUS``
     - bit 0 ``framing_error``, bit 1 ``overrun``, bit 2 ``fragment_limit``;
       sticky, a written 1 clears the bit (see below)
   * - 16'h2002
     - ``FRAME_COUNT``
     - good input frames received, modulo 2^16
   * - 16'h2003
     - ``OVERRUN_COUNT``
     - overruns, modulo 2^16
   * - 16'h2004
     - ``LAST_FRAGMENTS``
     - fragments of the last finished scatter, including dropped ones,
       saturating at 8,191
   * - 16'h2005
     - ``LAST_SCATTER``
     - cycles from the sync that started the last finished scatter to its last
       bank write, or to the end of the decoder's walk if it wrote no bank
   * - 16'h2006
     - ``IDLE_CODE``
     - bits 7:0 the idle code (read and write, 8'hFF after a core reset),
       bit 8 ``gap_fill`` (read and write, 0 after a core reset, release 1.4
       only), bits 15:9 read as 0, ignore writes and must be written as 0.
       Releases 1.2 to 1.4. In releases 1.2 and 1.3 bits 15:8 read as 0

A scatter stopped by an overrun does not finish, so it leaves
``LAST_FRAGMENTS`` and ``LAST_SCATTER`` unchanged. Writes to ``FRAME_COUNT``,
``OVERRUN_COUNT``, ``LAST_FRAGMENTS`` and ``LAST_SCATTER``, and to the bits of
``CONTROL`` and ``STATUS`` that have no function, have no effect, and those
bits read 0.

Each ``STATUS`` bit is set once per event: ``framing_error`` at each early sync
and at each late slot, ``overrun`` at each overrun, and ``fragment_limit`` once
per frame, in the cycle in which the frame's 4,097th fragment is reached. The
fragments dropped after that do not set it again, so a clear written later in
the same frame leaves the bit clear. A bit set in the cycle of the write that
clears it stays set.

Table entries are stored with all 16 bits, reserved bits included, and read back
as written. ``CONTROL``, ``STATUS`` and the counters reset to 0 with the core,
and ``IDLE_CODE`` resets to 16'h00FF (``gap_fill`` clear). A table clear and
the ring reset leave ``IDLE_CODE`` unchanged. In release 1.1, 16'h2006 is outside the map, so a write there has no
effect and a read returns 16'h0000.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two bit writes to one bank word in consecutive cycles
     - Both take effect, in decode order
   * - Two fragments to one destination bit in one frame
     - The later one in decode order wins
   * - Table read or write and a decoder or fragment-stage read on one table
       memory in one cycle
     - The unit's read goes first. The table access waits for the next cycle
       in which the unit leaves that memory free, and neither access is lost.
   * - Table read or write while the owning unit reads that memory in every
       cycle
     - After 8 cycles of waiting, the unit skips one read for it, which
       delays the scatter by one cycle, and the table access goes ahead
   * - Table write against a decoder or fragment read of the same entry
     - The order is free: a write that completes during a scatter can be seen
       from any slot of that frame on; it is seen by every later frame
   * - Egress read or clear against an engine read or write on a bank port
     - Egress wins; the engine waits and loses no write
   * - ``IDLE_CODE`` write at the edge at which the egress copies it
     - The copy takes the old code, and the new code is copied at the next
       ``egr_sync``. In release 1.4 a new ``gap_fill`` applies from the next
       edge all the same, so the gaps of that frame carry the old code
   * - Ring request during a core reset, as the ring node sees it (Resets)
     - Answered not ready, nothing done
   * - Ring request outstanding when the ring node sees a core reset start,
       including one accepted in the two ``clk_ring`` edges before it does
     - Withdrawn; the next fetch answers aborted
   * - Ring message during a ring reset
     - Lost; ``ring_out`` is idle (marker 0, data 8'h00)

Resets
------

Both resets are asynchronous and active low. Each is synchronized to its own
clock, asserted at once and released after two edges. The ring node takes its
own copy of the core reset through a reset synchronizer on ``clk_ring`` and two
more ``clk_ring`` flops, so that all its logic sees the core reset change at
one edge. Counting the ``clk_ring`` edges after an edge of ``rst_core_n`` from
1, the node sees the core in reset from edge 2 after the fall until edge 4
after the rise. A status byte that it takes at edge 3 after the fall or later,
up to and including edge 4 after the rise, is answered not ready. A fall or
rise too close to edge 1 can be taken one edge later. In release 1.4 and
earlier the node saw the fall at once and the rise at edge 2.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 320 ns (8 ``clk_ring`` cycles)
     - core state, ``CONTROL``, ``STATUS``, counters, queues, and from
       release 1.2 ``IDLE_CODE`` and its frame copy (to 8'hFF), in release
       1.4 with ``gap_fill`` (to 0)
   * - ``rst_ring_n``
     - 160 ns (4 ``clk_ring`` cycles)
     - ring node state and its half of the bridge

Both clocks must run during a reset. Neither reset clears the tables. While
``rst_core_n`` is low, every clock gate is forced on so that each SRAM enable
is cleared at a clock edge, and the egress strobes ``egr_valid`` and
``egr_sync`` are low with ``egr_data`` at 8'hFF. The first ``ing_sync`` that
counts after the release starts frame 0 (see Egress timing).

The ring node leaves a ring reset at the third ``clk_ring`` edge after
``rst_ring_n`` rises. A marker taken at that edge or later starts a message
and is passed on, and bytes at edges 1 and 2 are lost.

Neither reset leaves the node busy. After either reset a write or read is
accepted as soon as the node takes it and sees the core running, and it is
answered busy only while an earlier request, accepted since the reset, is
outstanding. After a ring reset, the first request waits until the core half
has finished any request that it had sampled before the reset. A table access
that waits for a table clear holds it until the clear ends.

A ring reset alone resets only the ring node and its half of the bridge. A
request that the core had already sampled completes exactly once; one that it
had not sampled is not carried out.

A core reset alone clears the core half of the bridge. The ring node withdraws
an outstanding request and answers not ready while it sees the core in reset,
as given above.

With both resets together, each side starts idle.
