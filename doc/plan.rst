Lebrija-TSI plan
================

Lebrija-TSI is the subrate time-slot interchange of a cell-site backhaul chip.
The chip aggregates 64 E1/T1 lines, which gives 2,048 time slots in every
125 us frame, and it has one such block. Each input octet is cut into
fragments of 1, 2, 4 or 8 bits (8, 16, 32 or 64 kbit/s), and each fragment is
written to a programmed bit offset of a programmed output slot. Two frames later
the output octets leave in slot order. The block is hardened flat as one level,
``tsi``, in IHP SG13G2 at 115 MHz, with about 30,000 cells and nine SRAMs.

This plan is the specification of the block as it is built: its data flow,
clocking, floorplan, power grid and budgets. What you see at the ports and
registers is given in "Lebrija-TSI interface", which this plan does not repeat.
Figures marked as estimates come before layout and will be replaced by the runs
named in `Verification figures`_.

Data flow
---------

A frame is exactly 14,375 cycles of ``clk_core``, so a slot arrives every 7.02
cycles on average. Each frame passes through three pages:

1. During frame m the page writer packs the incoming octets into input page
   m mod 2.
2. During frame m+1 the decoder and dispatcher scatter that page into output
   page m mod 2 of the four banks.
3. During frame m+2 the egress assembler reads output page m mod 2, sends its
   octets and clears each word behind it, so the page is empty before the
   scatter of frame m+2 writes it again.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 16 44 12 12

   * - Unit
     - Module
     - Function
     - Clock region
     - Flops (estimate)
   * - Page writer
     - ``tsi_ingress``
     - Captures the octet, slot valid and frame sync, counts slots, packs
       8 octets into a 64-bit word and writes the input page
     - ungated
     - 110
   * - Slot decoder
     - ``tsi_decoder``
     - Reads one octet a cycle from the input page and the slot's 32-bit entry
       from the slot table, and pushes a record {octet, mask, pointer} into an
       8-entry FIFO
     - decoder
     - 480
   * - Fragment stage
     - ``tsi_fragment``
     - Pops records, shifts out one fragment a cycle and looks up its 16-bit
       entry in the fragment table
     - decoder
     - 200
   * - Dispatcher
     - ``tsi_dispatch``
     - Splits a fragment into at most one bit write per bank and pushes them
       all in the same cycle
     - decoder
     - 90
   * - Bank (4)
     - ``tsi_bank``
     - Write queue of ``QUEUE_DEPTH`` entries in flops, read-modify-write
       engine and port arbitration for its SRAM
     - bank k
     - 1,175 each
   * - Egress assembler
     - ``tsi_egress``
     - Reads one word from each bank every 16 slots, shift-merges 16 output
       octets, drives the output and clears the word
     - egress
     - 310
   * - Table port
     - ``tsi_table_port``
     - Core half of the ring bridge, registers, counters and table clear.
       Reads and writes the slot and fragment tables from its own registers,
       through a port mux at each table macro
     - ungated
     - 360
   * - Ring node
     - ``tsi_ring``
     - Parses ring messages, passes the others on and holds one request for
       the core
     - ``clk_ring``
     - 200

This comes to about 6,100 ``clk_core`` flops and 30,000 cells.
``QUEUE_DEPTH`` is the only sizing parameter. It is planned at 64 and accepted
from 48 to 80, and it is set once, after the first synthesis, to the value that
brings the cell count nearest 30,000. The first synthesis gave 29,834 cells at
a depth of 72, buffers and ties aside (26,996 at 64 and 32,292 at 80), so
``QUEUE_DEPTH`` is 72. It is not changed after the outline is fixed (see
`Floorplan`_).

Decoder and fragment stage
^^^^^^^^^^^^^^^^^^^^^^^^^^

A slot's entry is split over two memories that share one address: 16 bits in
the mask memory and 16 bits in the pointer memory, four slots to a 64-bit word.
The fragment table holds 4,096 entries of 16 bits, four to a word, with the
even words in ``u_fragment_0`` and the odd words in ``u_fragment_1``. The entry
formats are those of the address map in
"Lebrija-TSI interface".

The slot decoder handles one slot a cycle and the fragment stage one fragment a
cycle, with the record FIFO between them. The fragment stage counts the fragments of a frame and stops
at 4,096 with a sticky error, and a pointer that runs past entry 4,095 wraps to
entry 0. The datapath carries any run of 1 to 8 bits, although only widths of
1, 2, 4 and 8 are specified.

The scatter time follows from these rates. Each slot costs one cycle, or one
cycle for each fragment where it has more than one. With F fragments in the S
slots that carry any, the last fragment therefore leaves no later than cycle
(2,048 - S) + F. The pipeline from the sync through the slot read and the
fragment lookup to the bank write adds 16 cycles. Each input word written
during the walk holds the decoder for one cycle (one word per 8 slots, so at
most 256 a frame), and each egress read holds the bank engines for one cycle
(one per 16 slots, at most 128 a frame). Each table access that takes a table
memory from its owner adds one cycle more.

The worst map that fits the fragment table has 1,536 empty slots followed by
512 slots of eight 1-bit fragments, all aimed at bank 0:

.. list-table:: Worst-case scatter time, without table accesses
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Cycles
   * - 2,048 + F - S with F = 4,096 and S = 512
     - 5,632
   * - Pipeline
     - 16
   * - Input words written during the walk
     - 256
   * - Egress reads
     - 128
   * - Total, against the specification's bound of 10,000
     - 6,032

A table clear adds at most its 2,048 steps, and the ring carries at most 544
table accesses in 10,000 cycles, so the bound holds with both.

Each bank receives at most one write a cycle and retires one a cycle, so its
queue only has to absorb the cycles that the egress takes. A full queue stalls
the dispatcher only for cycles that are already counted as egress reads, and the
bound therefore holds at every queue depth from 48 to 80.

Banks
^^^^^

Bank k holds bits 2k and 2k+1 of every output slot. The word address is
{page, slot[10:4]}, and slot[3:0] selects a 2-bit lane of the 32-bit word. A
queue entry is {page, word[6:0], lane[3:0], data[1:0], mask[1:0]}, 16 bits.

The engine reads a word on port B at edge t, registers the read data at t+1,
merges the lane, and writes the whole word on port A at t+2 (``BM`` tied high).
Two earlier writes are therefore in flight at every read. One is written at the
read's own edge, where the macro gives no defined read data, and one at the
next edge. The merge compares its word address with both and takes the newer
match from two bypass registers. This loop (registered read data, address
compare, bypass mux, merge, write port) closes in one cycle, so back-to-back
writes to one word never lose an update. Writes to one output bit take effect
in decode order.

Port B serves both the engine's reads and the egress reads, and port A both the
engine's writes and the egress clears. The egress drives both through a
combinational port mux whose select comes from an egress flop. It reads a word
at edge t and clears it at edge t+2, and it announces the pair early enough for
the engine to skip its own read at edge t. Port B is then free for the egress
read, and the port A slot at t+2, where that skipped read would have written,
is free for the clear. No engine write that is already in flight is displaced.
A clear never meets an engine write to the same page, because the engine writes
the page that the egress does not read.

Queue ready is registered from a free-entry count that covers the dispatcher's
pipeline, so no combinational ready crosses the die. The queue's read pointer
is one-hot, with one register bit for each entry, so the 72-way read
multiplexer is an AND-OR tree without a decoder. With a binary pointer the
decode's buffer trees set the worst setup paths of the block (run r06). The queues follow the
valid/ready contract of the reference document "Ready/valid and one-entry
elastic buffer".

Egress and latency
^^^^^^^^^^^^^^^^^^

The egress strobes are the ingress strobes delayed by a fixed L cycles. The RTL
uses L = 6 against the specification's limit of 8, so every octet leaves
exactly two frames plus 6 cycles after it arrived, provided each slot keeps its
cycle position in every frame (a requirement on the line framers).

The egress reads the four bank words of a group of 16 slots when the group's
first slot arrives at the ingress. The six cycles of L hide the read, so a
burst of back-to-back slots is served at one octet a cycle. Because no word of a
page is read before that page's own frame sync, the read of word 0 can never
overtake the scatter into the page: by that sync the scatter has finished or has
been stopped as an overrun. A prefetch 16 slots ahead, as first planned, would
have read word 0 of the next page near cycle 2,040 of a frame whose slots all
arrive at its start, while the scatter into that page runs to about cycle 5,900.
Bits that no fragment wrote read as 1.

Start-up and errors
^^^^^^^^^^^^^^^^^^^

The tables keep their contents through a core reset and hold random bits at
power-up. A scatter enable bit, cleared by the core reset, holds the decoder off
until software has cleared and loaded the tables. The egress reads and clears
every word of its page in every frame, sent or not, so the bank pages are clean
after a reset without a separate sweep. No slot is counted and no
framing error is flagged until the first ``ing_sync`` after reset, which starts
frame 0. Frames with the wrong slot count, overruns and pages that were not
scattered are sent as idle octets.
"Lebrija-TSI interface" gives every such outcome.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 24 20

   * - Instance
     - Macro
     - Contents
     - Port use
   * - ``u_input_page``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Two pages of 256 words, 8 octets a word
     - Page writer writes, decoder reads, the write wins
   * - ``u_slot_mask``, ``u_slot_pointer``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2,048 x 16 bits each, 4 slots a word
     - Decoder reads, table port reads and writes with a bit mask
   * - ``u_fragment_0``, ``u_fragment_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4,096 x 16 bits, 4 entries a word, words interleaved
     - Fragment stage reads, table port reads and writes with a bit mask
   * - ``u_bank_0`` to ``u_bank_3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Two pages of 128 words
     - Port A writes and clears, port B reads

Each macro sits behind a wrapper (``tsi_sram_1p``, ``tsi_sram_2p``) that ties
the BIST pins off, ties ``A_DLY`` and ``B_DLY`` to 1 as the datasheet requires,
and forces ``MEN`` low while ``test_mode`` is high.

Every ``DOUT`` goes straight to a flop, because the slow-corner access takes
most of the cycle (see `Timing budgets`_). The inputs need the opposite care.
At the slow corner and with fast input edges, ``DIN`` and ``BM`` must hold for
about 1.03 ns and ``ADDR`` for 0.85 ns after the clock (0.41 and 0.34 ns at the
fast corner), against about 0.4 ns of flop clock-to-output. Every driven data,
mask and address pin therefore gets hold delay cells, which are counted in the
cell area, and ``BM`` is tied high wherever whole words are written.

The flops that drive SRAM inputs take no asynchronous reset, and the enables are
cleared at a clock edge, so a reset never cuts a write inside the hold window.

The two-port macro has no conflict handling. A read that meets a write to the
same word at one edge returns undefined data in silicon, while the kit's
behavioural model returns the old word. The design never uses that read data
without forwarding, so a missing compare shows as a lost update in simulation
as well.

The table port drives enable, write, address, data and bit mask of the four
table macros from its own ungated registers, through a port mux in front of
each wrapper, so a table access needs no edge of the decoder region. The
owning unit (the slot decoder for the slot table, the fragment stage for the
fragment table) reads from its own registers and tells the table port one cycle
ahead which macro it will read. The table port takes a macro only for a cycle
that its owner leaves free, and after 8 cycles of waiting it stalls the owner
for one cycle, so every access ends within 10 cycles. The table port captures
all four ``DOUT`` words in every cycle (256 flops), because picking the 16 bits
that a read returns would put a multiplexer between ``DOUT`` and the flop.

A unit's SRAM enable flop holds its value while the decoder region is closed.
The region therefore closes only after an edge at which the unit issues no
read (the end of a scatter, or the flush edge of an overrun), so every such
flop is low while the region is closed. An RTL assertion checks this, and
another checks that a table access never meets a unit read.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Clock
     - Entry
     - Period
     - Setup uncertainty
     - Drives
   * - ``clk_core``
     - southwest corner, beside the chip's network-timed clock unit
     - 8.6956 ns (115 MHz)
     - 0.261 ns
     - everything but the ring node
   * - ``clk_ring``
     - north edge
     - 40 ns (25 MHz)
     - 1.2 ns
     - the ring node
   * - ``clk_scan``
     - south edge, beside ``clk_core``
     - 40 ns (25 MHz)
     - 1.2 ns
     - both domains in shift mode

Setup uncertainty is 3% of each period, hold uncertainty is 50 ps, and every
timing figure includes 5% OCV (early 0.95, late 1.05 on cells and nets).
``clk_core`` and ``clk_ring`` are asynchronous. Every crossing between them
goes through a two-flop synchronizer or is held stable by the bridge handshake,
and the constraints bound those paths with a maximum delay rather than cutting
them.

A clock mux wrapper (``tsi_clock_mux``) at each domain's root selects
``clk_scan`` when ``test_mode`` is high. There are two modes:

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and ``clk_ring``, gates by their enables
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` in both domains, every clock gate forced on through its test
       enable, SRAMs disabled, synchronized resets held inactive

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each has its
own synchronizer, which asserts at once and releases after two edges of its
clock. While the core reset is active every clock gate is forced on, because
the SRAM enable flops have no asynchronous reset and need a clock edge to
clear. The SRAM clocks are ungated, so if a gate closed first, its SRAM would
write an old word on every edge of the reset. Both clocks must therefore run during a reset. The minimum reset
lengths in "Lebrija-TSI interface" cover these edges, the synchronizers and the
bridge handshake.

The ring-to-core bridge carries one request at a time with a four-phase request
and acknowledge, each through a two-flop synchronizer, and the request and
response data are held stable. A reset of one domain clears only its own
request or acknowledge and its handshake state, never the held data, so a
request that the other side has already sampled completes exactly once. After
its own reset, each side ignores the other's handshake signal until it has
returned low. The core reset is also synchronized into ``clk_ring``, by a
reset synchronizer whose output passes two more ``clk_ring`` flops, so that its
assertion as well as its release reaches every ring flop at one edge. A reset
synchronizer alone would not do, because it clears at once, and flops that
read it as data could take different values at one edge. While the ring node
sees the core reset it loads nothing into the bridge and answers not ready.
When the ring node sees a core reset with a request outstanding, it withdraws
the request, answers aborted at the next fetch, and waits for the acknowledge
to return low before it sends another.

Clock tree
----------

Six regional gates clock about 91% of the ``clk_core`` flops, against the
specification's 85% (6,607 of 7,256 in the synthesized netlist after the
table port change). Each is a ``tsi_clock_gate`` wrapper around
``sg13g2_slgcp_1``.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 26 24 50

   * - Gate
     - Region
     - Enabled while
   * - ``u_gate_bank0`` to ``u_gate_bank3``
     - bank k (1,175 flops each)
     - its queue holds an entry, a push is arriving, or its engine is busy
   * - ``u_gate_decoder``
     - decoder, fragment stage, dispatcher (770 flops)
     - from the frame sync until the last fragment of the page is dispatched,
       and in the flush cycle of an overrun
   * - ``u_gate_egress``
     - egress (310 flops)
     - in the cycles around each slot strobe, read, clear and sweep

The page writer, table port and root buffers stay ungated. Egress reads, clears
and sweeps reach a bank through the egress port mux, so a bank region clocks
only for its own queue work.

Trunk and insertion delay
^^^^^^^^^^^^^^^^^^^^^^^^^

The trunk starts at the root mux in the southwest corner, runs east along
channel D0 to the channel between the decks, and north to the central tap.
The tap sits in the deck channel level with the joint of ``u_input_page`` and
``u_slot_mask`` (about y 360 um), between the mouths of D0 and D1. From there
every gate but ``u_gate_bank0`` lies north or east, so no branch doubles back,
and the tap is clear of the D1 pin band and the decoder's links, which filled
the channel at release 1.0's tap (y 752 um). Balanced branches run from the
tap to the six gates. Trunk and branch wires use Metal4 and Metal5 at double
width and spacing, and so do the regional trees' inner nets. The SRAM clock
pins hang from the ungated part of the trunk, 0.15 ns ahead of the flops,
which helps the SRAM read paths and the SRAM input hold. Ungated flops are
balanced to the same latency as gated ones.

The SRAMs block every layer but Metal5, so a tree net between two channels
of one deck must cross an SRAM upright on Metal5, which runs across. A region
whose registers lie in several channels is therefore fed along a spine, with
one leaf tree per channel, each from a buffer where the channel meets the
spine. A channel's share that spreads over 500 um is halved. The egress
registers gather at the west ends of E0 and E1, where the banks' outputs
leave, and in the deck channel beside them, so the egress spine runs in the
deck channel rather than in the east strip:

.. list-table:: Spines
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Spine
     - Leaf trees
   * - Decoder
     - deck channel, gate beside it
     - D0, D1, D2 and the deck channel
   * - Egress
     - deck channel, gate beside the west ends of E0 and E1
     - E0 and E1 (the banks' pin rows), the deck channel and the east strip
   * - SRAM clock pins
     - deck channel
     - one per channel that the pins face
   * - Ungated flops
     - none, a branch per channel
     - one per channel, halved where its flops spread over 900 um

A branch runs up or down the deck channel from the tap and then across to
its target. A target beyond the east deck is reached across channel E0 at
the tap's height and then along the deck's east side. A branch buffer that
would land on an SRAM slides along its path until clear of it. The balance
and route stages report each planned clock net that leaves the box of its
pins by over 50 um.

The clock stage estimates clock wires at 0.8e-3 kohm/um and 1.6e-4 pF/um,
with the capacitance scaled per corner as sign-off scales it (1.12 slow, 0.88
fast). Those are release 1.0's extracted tree nets, which came 0.1 to 0.24 ns
later than the platform's Metal4 and Metal5 figures at the regional trees.
The balance stage then resizes the delay cells in front of the early gates
and above each register group on the global routes, and the trunk plan gives
the drift that is left between the stages.

After detailed routing and extraction, the ECO stage (``flow/eco.tcl``)
repairs setup by sizing and hold by delay cells, only where a check fails,
and then routes every net again from its guides. An incremental detailed
route is not used, because it re-routes the clock trunk's neighbours and
left trunk nets with their non-default rule open.

The specification limits the insertion delay to 2.7 ns at every flop and SRAM
clock pin, read at the slow corner with OCV. With the 5% late derate this leaves
2.7 / 1.05 = 2.57 ns of nominal delay, which is split as follows (estimates
before the tree is built):

.. list-table:: Insertion budget (nominal, slow corner)
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - ns
   * - Root mux, trunk to the tap and branch to the gate
     - 1.35
   * - Regional gate
     - 0.25
   * - Regional tree to the flops
     - 0.80
   * - Margin
     - 0.17
   * - Total (2.70 ns derated)
     - 2.57

Skew
^^^^

Skew is read between the launch and capture clock pins of each timing path, at
the slow corner with OCV and with the common path's pessimism removed. The
gates' clock pins must also arrive within 150 ps of each other. The 0.6 ns limit
is split as follows:

.. list-table:: Skew budget (slow corner, with OCV)
   :header-rows: 1
   :widths: 60 20

   * - Share
     - ns
   * - SRAM clock offset
     - 0.15
   * - Spread of the gates' clock pins (limit 0.15)
     - 0.10
   * - OCV on the clock path that two pins do not share
     - 0.10
   * - Mismatch between regional trees
     - 0.20
   * - Margin
     - 0.05
   * - Total
     - 0.60

Note that the OCV share is 5% each way on the unshared clock path. For two
pins in different regions that path is the branch from the tap, the gate and
the regional tree. The gate and tree alone (1.05 ns) take 0.105 ns, and each
0.1 ns of branch adds 10 ps more, which the margin absorbs up to a branch of
0.45 ns. Keep the branches short, and read the figure on the routed database.

Enable paths
^^^^^^^^^^^^

A gate sees the clock at the end of its branch, while the flops that compute its
enable see it after the gate and the regional tree. An enable launched in the
gate's own region therefore loses (0.25 + 0.80) x 1.05 = 1.10 ns of its cycle,
and one launched in another region loses another 10% of its branch. The enable
logic has about 8.43 - 1.10 = 7.3 ns, less the gate's setup, and is computed
from queue and page state in registers.

Sizing for power (release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 builds the tree as release 1.1 did and then sizes each clock
buffer for its load. The trunk path, tap, branches, spines and gates stay
where release 1.1 put them, so a change in the result comes from the cell
sizes. In release 1.2 almost every clock buffer is an ``sg13g2_buf_16``. One
that switches in every cycle costs about 25 uW, most of it the cell's own
internal power, while the net that it drives costs about 5 uW.

Two rules of sign-off bound the tree. The Liberty fanout limit of 8 holds on
clock nets too, so a buffer drives at most eight loads, and the number of
leaves is fixed by the number of sinks. Sign-off also limits the slew at every
register clock pin to 150 ps at the typical corner. The kit's Liberty gives
these figures for the buffers, read at an input slew of 0.1 ns, with the
energy at a 30 fF load:

.. list-table:: Clock buffers
   :header-rows: 1
   :widths: 20 14 18 16 16 16

   * - Cell
     - Input pin (fF, typical)
     - Internal energy per rising output (pJ, typical)
     - Load for a 150 ps output slew, typical (fF)
     - Load for a 150 ps output slew, slow (fF)
     - Delay per fF, slow (ps)
   * - ``sg13g2_buf_2``
     - 2.6
     - 0.010
     - 69
     - 43
     - 2.3
   * - ``sg13g2_buf_4``
     - 3.7
     - 0.018
     - 136
     - 83
     - 1.3
   * - ``sg13g2_buf_8``
     - 8.6
     - 0.037
     - 277
     - 171
     - 0.6
   * - ``sg13g2_buf_16``
     - 17.0
     - 0.073
     - 549
     - 340
     - 0.3

A leaf of eight flops has 8 x 2.9 = 24 fF of clock pins
(``sg13g2_sdfrbpq_1``), and 60 um of clock wire adds about 10 fF at the
clock stage's 1.6e-4 pF/um. A ``buf_2`` drives that 34 fF well inside the
typical corner's limit. Leaves should therefore hold seven or eight sinks
within about 60 um, driven by a ``buf_2``, or by a ``buf_4`` where the load is
higher. The saving comes from the size of each cell and from full leaves, not
from larger clusters. An inner level drives at most eight buffers and their
wire, which a ``buf_4`` or a ``buf_8`` covers. A ``buf_16`` stays only where a
stage's slew or delay needs it, on the trunk, the tap and the branch chains to
the gates, whose stages carry up to 800 um of double-width wire.

The clock stage sizes every buffer by its load at the slow corner, leaves
first, so that each parent sees its children's new input pins. Each buffer
takes the first cell whose limit covers its load:

.. list-table:: Sizing by load (slow corner)
   :header-rows: 1
   :widths: 34 33 33

   * - Tree
     - Leaves
     - Inner levels
   * - Ungated flops, SRAM clock pins, their heads and branch chains, and the
       ring tree
     - ``buf_2`` up to 45 fF, ``buf_4`` up to 90 fF, ``buf_8`` up to 180 fF,
       then ``buf_16``
     - ``buf_4`` up to 60 fF, ``buf_8`` up to 180 fF, then ``buf_16``
   * - Behind the gates
     - ``buf_4`` up to 90 fF, ``buf_8`` up to 180 fF, then ``buf_16``
     - ``buf_8`` up to 120 fF, then ``buf_16``

The trees behind the gates are sized for delay rather than power. The far
bank regions set the insertion delay, and on the workload window the gates
are closed for 93.5 to 94.9% of the cycles in the bank regions, 86.1% in the
decoder and 82.2% in the egress ("Lebrija-TSI clock gating", Closed share). In
release 1.2 the 1,354 cells behind the gates take 2.45 mW, under 2 uW each.
After sizing, the clock stage takes the slowest gated groups up one size at a
time, first the leaves, then the inner levels, then the leaves again, until
each group's mean arrival at the clock stage is at most 2.45 ns.

Uneven leaves widen a region's spread, because a ``buf_2`` moves about 2.3 ps
per fF at the slow corner. Leaves of 24 and 34 fF side by side differ by about
23 ps. A ``buf_2`` leaf whose load lies more than 10 fF above the median of its
group therefore gets a ``buf_4``, which keeps each regional tree within its
0.2 ns share of the skew.

Each gate drives exactly one cell beside it, as in release 1.1, and that cell
is sized by its load. ``sg13g2_slgcp_1`` comes in one size only, and driving
90 fF it would take about 0.55 ns at the slow corner against the 0.25 ns in
the insertion budget. A register group is padded with delay cells and buffers
no larger than ``buf_4``, and a gate with cells from ``buf_8`` down, never with
extra full-size buffers.

You split sign-off's per-instance power by clock region with ``make
power-split`` (``flow/power_split.py``). It walks the clock network in the
netlist of the same database, from the root mux and the ring mux through
buffers, delay cells and the gates, and it fails unless both files list the
same cells and the groups add up to the file's total within 0.01 mW. Name the
run with ``POWER_RUN``. This is release 1.2's split, from run e1e:

.. include:: power_split_release_1_2.rst

The clock network's total equals sign-off's ``clock_power_mw`` of the same
run. Release 1.1, signed off in the same run, differs only by ECO 1's 16
ungated flops and the logic around them, and draws 14.82 mW, of which the
clock network takes 8.20 mW.

The estimate for release 1.3 starts from that split, cell by cell. Each
buffer's load is taken from its switching power in run e1e (C = P / V\
:sup:`2` f a, where a is 1 for a cell that switches in every cycle and its
gate's open share behind a gate). The buffer is then sized by the rules above,
its internal power scaled by the energy of its new cell, and its switching
power by its loads' new input pins. The tree keeps release 1.2's structure,
and the step that takes slow gated groups up a size is not included.

.. list-table:: Release 1.3 estimate on sign-off's workload (mW)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Release 1.2, run e1e
     - Release 1.3, estimate
   * - Root mux, trunk and tap
     - 0.105
     - 0.10
   * - Heads of the ungated and SRAM branches
     - 0.059
     - 0.02
   * - Branch chains
     - 0.820
     - 0.64
   * - Trees of the ungated flops
     - 4.165
     - 1.52
   * - Trees of the SRAM clock pins
     - 0.354
     - 0.11
   * - Padding and the feed of ``clk_scan`` to the ring mux
     - 0.165
     - 0.16
   * - Clock network behind the gates
     - 2.449
     - 1.23
   * - Ring tree
     - 0.101
     - 0.03
   * - **Clock network**
     - **8.218**
     - **3.80**
   * - Flops
     - 5.521
     - 5.52
   * - SRAMs and other logic
     - 1.197
     - 1.20
   * - **Block**
     - **14.935**
     - **10.52**

The trees of the ungated flops keep the largest share. In run e1e they have
145 leaves of 4.6 sinks on average (the bank leaves hold 7.8), because those
flops lie sparsely and the tree builder's clusters span at most 60 um.
About 1.0 mW of their 1.52 mW is the switching of their nets (flop clock pins
and wire), which does not fall with the cell size. A gated region whose
tree is taken up a size adds about 0.05 to 0.10 mW at its leaves and 0.02 to
0.06 mW at its inner levels, so two to four such steps use up the margin under
the clock network's goal. The flops keep their 5.52 mW, because
``sg13g2_sdfrbpq_1`` draws the same internal energy per clock edge, within 4%,
for clock slews from 0.02 to 0.33 ns.

The release 1.3 goals stand in ``signoff/tsi.toml`` beside the locked limits.
Sign-off's power check measures them on the workload window (run
``workload``, typical corner, mode func), where ``clock_power_mw`` is the
clock network's total in the tables above and ``power_mw`` the block's.

.. list-table:: Power goals of release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``clock_power_mw``
     - ``power_mw``
   * - Goal
     - 4.0 mW or less
     - 11.0 mW or less
   * - Release 1.3, candidate run p1k (commit 5abe469)
     - 3.61 mW
     - 10.24 mW
   * - Release 1.3, release run p1l (commit 0e3ec87)
     - 3.61 mW
     - 10.24 mW

Sign-off's split of run p1l by the same groups follows. The trees of the
ungated flops keep 1.38 mW, with 171 cells, and the regions behind the gates
1.25 mW. The flops draw 5.45 mW, more than the whole clock network, and 3.14 mW
of it is the 665 ungated flops, which clock in every cycle.

.. include:: power_split_release_1_3.rst

Shift mode
^^^^^^^^^^

In shift mode ``clk_scan`` drives both domains. If it entered each root mux from
its pin, the two trees would sit about 2 ns apart, and every functional path
between the domains would become a same-clock path that fails hold. The ring
root mux therefore takes ``clk_scan`` from the core trunk at the point whose
remaining depth matches the ring tree, so the two domains agree within 0.3 ns.
A chain that passes between the domains gets a lockup latch
(``sg13g2_dllrq_1``) at the crossing.

Pins and scan
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Edge
     - Ports
     - Budget
   * - West
     - ``ing_data[7:0]``, ``ing_valid``, ``ing_sync``
     - input delay 3.9 ns to ``clk_core``
   * - East
     - ``egr_data[7:0]``, ``egr_valid``, ``egr_sync``
     - output delay 4.3 ns to ``clk_core``, 20 fF load
   * - North
     - ``ring_in_data[7:0]``, ``ring_in_marker``, ``ring_out_data[7:0]``,
       ``ring_out_marker``, ``clk_ring``, ``rst_ring_n``
     - 16 ns each way to ``clk_ring``
   * - South, west part
     - ``clk_core`` (at the corner), ``clk_scan``, ``rst_core_n``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - shift mode on ``clk_scan``

Inputs are driven by ``sg13g2_buf_2`` in the constraints. Port delays count
from the mean clock arrival at the block's registers.

There are eight scan chains, stitched after global placement. The stitching
script finds each scan flop's clock region from the net on its clock pin: the
GCLK output of one of the six regional gates, the core root mux for the ungated
flops, or the ring root mux. It lays the regions end to end in a fixed order
(ungated, decoder, egress, bank 0 to bank 3), orders the flops of each region
along a serpentine of 30 um bands, and cuts the sequence into eight chains of
equal length. The ring flops come last, on chain 7 behind the lockup latch. A
chain therefore changes region only where one region's flops run out, which
gives seven hops. They are listed in comment lines at the head of the chain
report (``build/flow/reports/scan_chains.txt``).

Each of the six hops between core regions gets a delay cell
(``sg13g2_dlygate4sd3_1``, named ``scan_hop_<n>``) beside the capturing flop,
about 0.28 ns at the fast corner. The regions' clock arrivals differ by up to
0.27 ns, and in r09 (commit 4b4d7fc) they moved by another 0.12 ns between the
global routes and the extracted ones, which the hold repair on estimated wires
cannot see. The hop into the ring
has the lockup latch.

The cuts depend only on the region sizes, so every chain ends in the same
region in every build. The flop that ends it is chosen by name, not by place:
it is the last scan flop of that region in dictionary order, or the one before
it where two chains end in one region. The script stops with an error if an end
is a synchronizer's first stage, that is, if the fan-in cone of its data input
starts at no register or at a register of the other clock domain. You can see
that error with ``make scan-end-bad``. With the netlist of r09 the chains end
as follows.

.. list-table:: Chain ends
   :header-rows: 1
   :widths: 10 14 76

   * - Chain
     - Region
     - Last flop
   * - 0
     - decoder
     - ``u_fragment.table_write[1]``
   * - 1
     - bank 0
     - ``u_bank_queue_0.write_pointer[6]``
   * - 2
     - bank 0
     - ``u_bank_queue_0.write_strobe``
   * - 3
     - bank 1
     - ``u_bank_queue_1.write_strobe``
   * - 4
     - bank 2
     - ``u_bank_queue_2.write_pointer[6]``
   * - 5
     - bank 2
     - ``u_bank_queue_2.write_strobe``
   * - 6
     - bank 3
     - ``u_bank_queue_3.write_strobe``
   * - 7
     - ring
     - ``u_ring.u_core_reset_sync.stages[1]``

Floorplan
---------

The outline is a rectangle of aspect ratio 1.5:1 at 52% starting utilization.
It is fixed at RTL freeze, and the floorplan script lays it out from the
numbers below instead of sizing it from each synthesis. The areas are those of
the frozen netlist as the floorplan stage of run r09 (commit 4b4d7fc) reports
them, after one tie cell per tie load and the removal of the synthesis
buffers. The core is rounded up to whole rows (3.78 um) and sites (0.48 um),
and the die adds ten sites left and right and one row below and above for the
pins.

.. list-table:: Fixed outline
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Value
   * - Five 512x64 and four 256x32 macros
     - 1,135,579 um\ :sup:`2`
   * - 38,046 standard cells at the floorplan
     - 610,388 um\ :sup:`2`
   * - Cells and macros
     - 1,745,966 um\ :sup:`2`
   * - Core area at 52%, 1,745,966 / 0.52
     - 3,357,627 um\ :sup:`2`
   * - Height at 1.5:1, sqrt(3,357,627 / 1.5) = 1,496.13 um, up to 396 rows
     - 1,496.88 um
   * - Width, 1.5 x 1,496.88 = 2,245.32 um, up to 4,678 sites
     - 2,245.44 um
   * - Starting utilization, 1,745,966 / (2,245.44 x 1,496.88)
     - 51.95%
   * - Die, 2,245.44 + 2 x 4.80 by 1,496.88 + 2 x 3.78
     - 2,255.04 x 1,504.44 um
   * - Die area
     - 3,392,572 um\ :sup:`2`

The core then spans x 4.80 to 2,250.24 um and y 3.78 to 1,500.66 um. The
sign-off limits hold the die area between 3,392,000 and 3,393,000 um\ :sup:`2`,
and the CI floorplan check compares both boxes with these numbers. The first
synthesis at a depth of 72 (run r01, 606,822 um\ :sup:`2` of cells) gave the
same outline at 51.8%.

A step of 16 in ``QUEUE_DEPTH`` moves the cell area by about 0.08 mm\ :sup:`2`
(1,024 queue flops), which is 2.5 points of utilization. The depth is therefore
never changed once the outline is fixed. Clock buffers, hold cells, scan and
repair add a further 15 to 20% of cell area after sizing, and the cells then
fill about a third of the area outside the macros.

The macros have their pins on one long edge, on Metal2, and they block Metal1 to
Metal4. They are never rotated: R0 faces the pins south and MX north. Each
channel holds the logic that the pins on both sides of it serve. The tables list
each deck from south to north. Macro heights are the kit's, and the channel
heights are the first estimate. The floorplan script derives the positions from
the core size, with halos and clearance on the manufacturing grid, and the
channels absorb the difference.

.. list-table:: West deck, x from 0 to about 830 um
   :header-rows: 1
   :widths: 70 30

   * - Object
     - Height (um)
   * - Channel D0: root mux and buffer, page writer, ingress pins
     - about 172
   * - ``u_input_page``, R0
     - 191.34
   * - ``u_slot_mask``, MX
     - 191.34
   * - Channel D1: slot decoder
     - about 178
   * - ``u_slot_pointer``, R0
     - 191.34
   * - ``u_fragment_0``, MX
     - 191.34
   * - Channel D2: fragment stage, dispatcher
     - about 176
   * - ``u_fragment_1``, R0
     - 191.34

.. list-table:: East deck, macros at x from about 1,004 to 1,707 um
   :header-rows: 1
   :widths: 70 30

   * - Object
     - Height (um)
   * - ``u_bank_0``, MX
     - 136.97
   * - Channel E0: banks 0 and 1
     - about 370
   * - ``u_bank_1``, R0
     - 136.97
   * - ``u_bank_2``, MX
     - 136.97
   * - Channel E1: banks 2 and 3
     - about 370
   * - ``u_bank_3``, R0
     - 136.97
   * - North strip: ring node, table port, bridge
     - about 195

The banks' logic that does not fit in E0 and E1 is placed east of the macros,
and the egress sits at the east edge between E0 and E1. The channel between
the decks carries the decoder's links between D0, D1 and D2, the trunk's
north leg, the central tap and the decoder's clock spine. At 80 um it was
full on Metal4 at release 1.0's tap (167 global-route guides against about
177 tracks), so the east deck sits 120 um further east (``deck_gap`` of
200 um in ``flow/floorplan.tcl``), and the channel is 220.2 um from SRAM edge
to SRAM edge, 200.2 um between the halos. The outline, the pin sides and the
macro orientations are unchanged. The cells then fill 39.6% of the rows east
of the deck channel after placement (run r12a, against 41.9% in release 1.0),
and the placement check holds the channel to at least 200 um and that share
to at most 50%. The dispatcher's bank writes travel up to about 1.9 mm, so
they get a register stage on the way, and the credit return gets one as
well. Placement density is capped with soft blockages in the channel mouths,
because logic packed there overflows the routing at the macro pins.

Power grid
----------

Signals route on Metal1 to Metal5. The block grid has Metal1 followpins, Metal5
horizontal straps and TopMetal1 vertical straps. The Metal5 straps also cross
the SRAMs' supply pins, which run upright on Metal4 (``VDD!``, ``VDDARRAY!``,
``VSS!``). The TopMetal1 straps are the block's supply pins. There is no ring
and nothing on TopMetal2, which belongs to the chip.

The specification allows 3% of static drop per rail, and the levels' drops add.
This plan gives the block 1.5%, counted from the points where the chip's
TopMetal2 straps meet the TopMetal1 pins, and leaves 1.5% to the chip.
"Lebrija-TSI integration notes" gives the strap plan and its derivation.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, so a ``clk_core`` cycle leaves 8.6956 - 0.261 = 8.43 ns. SRAM
access times are the kit's Liberty tables at the lightest load and fastest
clock slew. A realistic load and slew add about 0.1 ns, so the SRAM figures are
estimates until timing is read on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Derivation
     - Budget
   * - 512x64 ``DOUT`` to flop
     - 8.43 - 6.42 x 1.05, plus 0.15 from the early SRAM clock
     - 1.69 + 0.15 ns
   * - 256x32 ``DOUT`` to flop
     - 8.43 - 5.25 x 1.05, plus 0.15 from the early SRAM clock
     - 2.92 + 0.15 ns
   * - Forwarding loop to port A
     - 8.43 - 0.15 (early SRAM clock) - 0.60 (``DIN`` setup), for clock to
       output, logic and hold cells. About 2.5 ns of logic is expected
       (estimate).
     - 7.7 ns
   * - Gate enable
     - 8.43 - 1.10 latency difference, less the gate's setup
     - 7.3 ns
   * - Table access take, from the table port's wait count through the
       decoder's read request and the page writer's grant back to the table
       port's access flops
     - 8.43, over about 2 to 3 mm of wire and about 10 gate levels (3.5 to
       4.5 ns, estimate)
     - 8.43 ns
   * - ``ing_*`` to first flop
     - 8.43 - 3.9
     - 4.53 ns
   * - Last flop to ``egr_*``
     - 8.43 - 4.3
     - 4.13 ns
   * - Ring ports
     - 40 - 1.2 - 16
     - 22.8 ns

Verification figures
--------------------

No result exists yet. Each figure below comes from the run named beside it.
The testbench prints ``FIGURE scatter_cycles N`` (cycles from the frame sync to
the last bank write retired, in the worst frame of the run) and
``FIGURE egress_extra_cycles N`` (for every octet, its egress strobe cycle less
its own ingress strobe cycle less 2 x 14,375, the maximum).

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - Figure
     - Limit
     - Plan (estimate)
     - Run that gives it
   * - Scatter cycles, maximum over the runs
     - 10,000
     - about 5,910
     - testbench runs ``worst_map``, ``front_bursts`` and ``workload``
   * - Egress extra cycles, maximum over the runs
     - 8
     - 6
     - testbench runs ``octet_latency`` and ``workload``
   * - ``clk_core`` insertion delay
     - 2.7 ns
     - 2.70 ns derated
     - the project's clock script, on the clocked and the routed database
   * - ``clk_core`` skew
     - 0.6 ns
     - 0.60 ns
     - the project's clock script
   * - Spread of the gates' clock pins
     - 0.15 ns
     - 0.10 ns
     - the project's clock script, which also lists the latency at each gate
   * - Flops behind the regional gates
     - 85% at least
     - 91%
     - the project's gating count on the final netlist
   * - Table access time
     - 10 cycles
     - at most 10 cycles
     - RTL assertion, in every testbench run
   * - Bank gate closed while its bank is idle
     - always
     - always
     - RTL assertion, in every testbench run
   * - Bank region clocks only with queue work, decoder region only with
       slots to scatter
     - always
     - always
     - gate monitor bound in the block, ``make gating`` in CI
   * - Static drop per rail
     - 3%, of which the block's share is 1.5%
     - below 1.5%
     - ``signoff`` drop check at the workload's power
   * - Setup and hold, both modes, slow and fast corners
     - 0 ns slack
     - positive slack
     - ``signoff`` timing on the extracted layout
   * - Starting utilization
     - 52%
     - 52%
     - CI floorplan check
