Cumbres-CMP specification
=========================

Cumbres-CMP is one channel-extension engine of the extender chip, hardened as one block on IHP SG13G2 at 100 MHz. The chip carries two copies of the same GDS, one for each 2 Gb/s FICON channel port. Nothing in the block may depend on which copy it is.

The engine takes chained channel frames from the channel adapter, compresses them in the LZS format over a 2 KB history at two bytes a cycle (200 MB/s), cuts the compressed stream into sequenced batches with a header and a CRC-32 trailer, and sends them to the TCP offload engine. Each batch stays in a 32 KB replay buffer until an acknowledgment frees it. A batch that the acknowledgments or the retransmission timer show missing is read out again exactly as stored, never recompressed. A byte-wide register ring at 25 MHz gives access to configuration, status and counters.

What is seen at the ports and registers (formats, port rules, register map, the outcome of requests that meet) is fixed in the interface note, *Cumbres-CMP interface*. This document covers how the block is built to meet it, and derives its sizes and margins. Figures come from the runs r01 to r03, from the final timing report and the other reports of the layout flow, and from the testbenches. A figure that no run has measured yet is marked as an estimate.

Data flow
---------

A word of up to four bytes enters on the west edge in each cycle that ``in_valid`` and ``in_ready`` are high. From there the data moves east through the block:

* The ingress framer packs the bytes across word boundaries into steps of two bytes, tags each byte with frame-end and chain-end bits, and writes each byte into both history copies.
* The match search hashes the two positions of each step, looks up a candidate for each in the hash heads, reads both candidates from the two history copies in the same cycle, and decides in one cycle what the step emits.
* The token packer encodes literals, strings and end markers and packs them into 64-bit words, most significant bit first.
* The batch sequencer writes each batch into the replay buffer in wire order (header, payload, trailer with CRC-32) and posts a descriptor for it.
* The replay manager reads every batch out of the buffer for its first transmission and for each replay, drives the egress register on the east edge, and applies the acknowledgments that return on the east edge.

The register-ring slave sits under the north edge, on ``ring_clk``, and reaches the core-side register file and counters through a toggle-qualified crossing.

Level, clocks and modes
-----------------------

We harden one level, ``cumbres_cmp``, flat. The synthesized netlist of release 1.1 has 27,565 cells (26,259 logic cells) and 5,428 flops besides the nine macros, the layout adds 57 spare flops (see Spare cells), and the layout runs from floorplan to GDS in 2 min 35 s on eight threads (run r10). The RTL of release 1.2 synthesizes to 27,688 cells (26,271 logic cells), and the release 1.2 layout is a metal-only patch of the release 1.1 layout (see Release 1.2 patch). A hierarchy would only add budgets and views. With one level there is no flat-timing script across levels. The derivative ``cumbres_cmp_w256`` is the same level at ``WINDOW`` = 256, built from the same sources (see Derivative W256).

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - clocks
   * - ``core_clk``
     - 10.0 ns
     - 40.0 ns
     - everything except the ring side of the register ring
   * - ``ring_clk``
     - 40.0 ns
     - 40.0 ns
     - ring slave, its side of the crossing, scan chain 7

The two clocks are asynchronous. There are no generated clocks, and clock gates are the only cells on the clock nets besides the tree. Each crossing between the clocks is a synchronizer or a held word qualified by one. Each is constrained with a maximum delay of 10 ns that ignores clock latency, and has no hold check.

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on both clocks. Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV derates, and hold at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 40 ns, reset synchronizers bypassed so that the tester owns reset

Ports
-----

The port list and the port rules are in *Cumbres-CMP interface*, section Ports. The edges follow the data flow.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - clock
     - budget in ``func``
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_keep``, ``in_last``, ``in_eoc``
     - ``core_clk``
     - 4.0 ns input and output delay, adapter adjacent
   * - east
     - ``eg_valid``, ``eg_ready``, ``eg_data``, ``eg_first``, ``eg_last``
     - ``core_clk``
     - 5.5 ns output delay, 5.0 ns input delay
   * - east
     - ``ack_valid``, ``ack_ready``, ``ack_data``
     - ``core_clk``
     - 5.0 ns input delay, 5.5 ns output delay
   * - north
     - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 18 ns both ways
   * - north
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - scan ports 10 ns in ``shift``

Every input is driven by ``sg13g2_buf_4``. Outputs carry 10 fF on the west and north edges and 20 fF on the east edge. Every output is driven straight from a register, and ``in_ready`` and ``ack_ready`` are registered. Because ``eg_ready`` arrives 5.0 ns into the cycle, it drives only the egress register and its skid buffer, which stand at the east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
   * - ingress framer
     - ``u_compressor/u_framer``
     - compressor branch
   * - match search
     - ``u_compressor/u_match``
     - compressor branch
   * - token packer
     - ``u_compressor/u_packer``
     - compressor branch
   * - batch sequencer
     - ``u_sequencer``
     - compressor branch
   * - replay manager
     - ``u_replay``
     - replay branch, ack gate and ungated ``core_clk``
   * - register-ring slave and counters
     - ``u_ring``
     - ``ring_clk`` and ``core_clk``

The top holds the reset synchronizers, the root clock gates, the wake logic and the epoch register (``u_epoch``, with its own gate).

Ingress framer
~~~~~~~~~~~~~~

The input register stands at the west edge beside the ``in_`` pins. Behind it a byte queue holds a few words and issues at most one step a cycle to the match search. A step carries the two bytes at positions *p* and *p*\ +1 (*p* even) and the two bytes after them as lookahead. The queue works across word boundaries and across frames and chains. Stream positions are 15 bits and run on without a gap from one core reset to the next. Each byte carries a frame-end and a chain-end tag, so a step may hold a boundary between *p* and *p*\ +1.

Frames start on a new word, and the last word of a frame carries one to four bytes (``in_keep``). A frame end at an even position is issued alone, as a one-byte step, when:

* the next frame's first byte is present but its two lookahead bytes are not,
* the next byte is itself a one-byte frame, or
* the next byte is not there.

The next byte is then consumed alone at the odd position, which restores the step alignment. A chain end therefore never waits for later input, and the last batch of a chain leaves on its own.

The framer writes each byte pair into both history copies on their write ports, with byte masks, in the cycle that it issues the step. It also keeps a 16-byte register copy of the most recent input for the match search.

Words are taken only while ``CONTROL.ENABLE`` is 1, the head sweep has ended and the sequencer reports room (see Batch sequencer). The framer takes chain ends three cycles apart at the closest, so ``in_ready`` is low for two cycles after a word with ``in_eoc``. Every chain end closes a batch, and a batch takes at least three buffer writes (header, payload, trailer). ``in_ready`` is high only while the framer is clocked and will be clocked at the next edge. It drops once ``in_valid`` has been low for two cycles, which lets the compressor gate close.

The queue takes a word only when four bytes fit for it and for a word taken the cycle before, so it never overflows. In sustained flow a word is taken every other cycle, because the port delivers up to four bytes a cycle against two a step. Note that the port itself limits traffic of very short frames (a word of one byte gives one byte a cycle). The two-bytes-a-cycle figure applies to input words that average two bytes or more. The ``workload`` run measures 2.000 bytes a cycle.

The compressor's busy flag comes out of reset high, so that the root gate gives the head sweep its clock. ``CNT_IN_BYTES`` counts a transfer one cycle after it.

Match search
~~~~~~~~~~~~

One step a cycle consumes the bytes at *p* and *p*\ +1. A hash of the three bytes at each position gives 10 bits, {*b0*, *b0*\ [7:6]} ⊕ {*b1*\ [4:0], *b1*\ [7:3]} ⊕ {*b2*\ [1:0], *b2*} for the bytes *b0*, *b1* and *b2* in stream order. Bit 0 selects the head bank and bits 9:1 its row. Each head bank does one lookup (port A) and one insert (port B) a cycle. When both positions of a step select the same bank, the lookup and insert of *p*\ +1 win and those of *p* are dropped. A lookup of the row that is being inserted in the same cycle is dropped too, since the macro gives no defined data for it.

A head word holds a valid bit and the 15-bit position of the last insert for its hash. The candidate distance *d* is the position being matched minus the head word, modulo 2\ :sup:`15`. A candidate is accepted when 1 ≤ *d* ≤ min(2,042, stream bytes before its position).

Each history copy reads one 32-bit word a cycle on port A, copy 0 for lane 0 (*p*) and copy 1 for lane 1 (*p*\ +1). The reads of the step in S2 follow the match state that the decision loop computes for the step in S4 (``follow_open``, ``follow_extend`` and ``follow_distance``, the loop's next state). While that state holds an open string of distance 16 or more that may take more bytes, the two reads fetch the continuation positions *p*\ −\ *d* and *p*\ +1−\ *d* in place of the head candidates, and copy 1 reads only when its word is the one after copy 0's. Otherwise copy 0 reads the period register's distance while the register holds one, else the head candidate of *p*; and copy 1 reads the distance of copy 0's read in the step before (the step in S3), where that read was a head candidate of distance 16 or more or at the period register's distance and its word ends at byte 1 or 2 of the step before's lanes, else the head candidate of *p*\ +1. Copy 1 compares lane 0 as well where its word holds the byte before lane 1's. A string that the step in S4 opens is thus read at its own distance from the step after next, and the step in between meets it through copy 1's read and the look-ahead. A one-byte string of lane 1 whose lane 2 a history copy read at its distance and found different cannot go on, and it is not followed.

The period register in the decision loop holds a distance at which the data is expected to go on. A string of distance 16 or more that reaches 8 bytes writes its distance and makes it sure. While the register is empty and the open string's distance is below 16, a copy 1 read of distance 16 or more whose word meets lanes 1 to 3 writes its distance, not yet sure. A copy 0 read at the distance that meets lanes 0 and 1 and every other lane of its word makes it sure; one that misses lane 0, or lane 1 within the frame, empties it. The register copy's string wins lane 0's new string on an equal or longer run, except against a copy 0 read at a sure period that meets lanes 0 and 1 and every other lane of its word, where the data is expected to go on beyond the word. Shorter distances are served by the 16-byte register copy, so those steps keep their head lookups. Inserts reach the heads 12 bytes late, and distances below 16 are therefore found only through the register copy.

The decision loop is the only single-cycle loop of the design. From the registered history words, the lookahead bytes, the register-copy compares and the registered match state it compares both candidates, extends the open string, chooses what the step emits, and registers the next match state, the tokens and the insert decision. The inserts are written to the heads in the cycle after the loop. Because the reads of S2 follow the loop's next state, their address path starts at the loop's registered inputs and runs through the loop into the history address, the collision compare and the read masks. In the grade's layout at 8 ns this is the worst data path class (``s4_history`` to ``s3_read0_mask`` and to the history address). Synthesis of the compressor group alone gives about 10,400 cells and about 6.2 ns for the loop.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - step from the framer, hashes of *p* and *p*\ +1, head lookups and inserts presented to the head banks, history write presented to both copies
   * - S1
     - head banks read
   * - S2
     - head words captured at the bank pins, distances formed and bounded, candidate or continuation reads presented to the history copies, collision check
   * - S3
     - history copies read, register-copy compares, expected bytes formed
   * - S4
     - history words captured at the pins, the decision loop

Correctness never depends on finding a match. Every string is checked byte for byte against history that is still inside the window. Dropped lookups, missed recent positions and unaligned candidates only cost compression. Four rules protect the data itself:

* The two-port macros have no collision logic. A read of the word that is written in the same cycle is detected in logic and its result is discarded.
* The history write side runs five bytes ahead of the reads, so the largest accepted distance is 2,042 (see Largest accepted distance). A byte that the wrap has overwritten is never compared.
* A candidate or continuation is accepted only if its distance is at most the number of stream bytes before the position being matched (*p* or *p*\ +1). The count is cleared at core reset and saturates at 2,047, and the compare is made outside the loop. This keeps offsets from pointing before the first byte of the epoch, and keeps stale heads, stale history and the zeroed register copy out of use.
* No string crosses a frame end. At a frame or chain end the missing lookahead is treated as absent and never waited for.

Strings are 2 to 22 bytes long. We stop at 22 because it is the longest length whose code needs no continuation group (1111 followed by *L*\ −8 = 14 in four bits). A string token then fits in 21 bits.

The byte at the odd position of a step is held as a one-byte string until the next step, unless its frame ends there, because it may still start a string with the next step's bytes. A step therefore hands the packer at most three tokens and an end marker.

After a core reset both head banks are swept on their write ports, one row a cycle in each bank, which takes 512 cycles with ``in_ready`` low. The sweep writes 0, so a swept row has its valid bit clear and is never a candidate, and no unknown reaches the four-state simulation.

On the compressor unit bench, frames of zeros compress 9.95:1, repeated patterns 4.3:1 to 10:1, and incompressible data 0.89:1 (an expansion of 1.125 with the end markers). The top-level bench sees 10.24:1 on repeated data and 0.887:1 on random data.

Token packer
~~~~~~~~~~~~

The packer codes the tokens of each step and packs them into 64-bit words, first stream bit in bit 63. At a frame end and at each batch end it adds an end marker and zero bits up to the next byte boundary. The largest step is a string, two literals and an end marker with its pad, 21 + 18 + 9 + 7 = 55 bits. That is less than a word, so an ordinary step completes at most one word and only a closing step can complete two. The packer keeps a partial word of up to 63 bits and a two-entry output queue.

The packer closes a batch at a chain end, at once. It also closes a batch after any step that leaves it above limit × 8 − 55 bits, where the limit is ``BATCH_LIMIT`` rounded down to a multiple of 8 and held within 64 to 1,024 bytes. The limit is sampled when a batch opens and held until it closes. So the payload *P* never exceeds the limit, and a batch closed by the limit (end kinds 2'b00 and 2'b01) holds at least limit − 7 bytes. The end kind is 2'b01 (limit at a frame end) when no bits of the next frame are in the batch yet. A frame cut by the limit goes on in the next batch. With each closing word the packer gives the sequencer the end kind and *P*.

Batch sequencer
~~~~~~~~~~~~~~~

The sequencer writes each batch into the replay buffer in wire order. The header goes first, with the fields known when the batch opens (format, epoch, sequence number, new-space flag). The payload words follow, then the trailer with the close-time fields (end kind, *P*) and the CRC-32. The CRC is computed in wire order, 64 bits a cycle, with a final 32-bit step over the first half of the trailer. The descriptor (start word, word count) is posted once the trailer has entered the write buffer, so that the replay side can order the batch's reads behind its writes.

The buffer is a ring of 4,096 words. The sequencer keeps the write pointer, and the replay manager returns the release point (the first word still held). The sequencer reports room to the framer only while:

* more than 2 × 130 words are free beyond what is in use (see Buffer reservation),
* at least nine window slots are free (see Window reservation), and
* its four-entry payload queue holds at most one word.

The payload queue is part of the rule because the packer cannot be stalled, and a run of one-word batches needs three write slots for every packer word. The sequencer writes at most one word a cycle, through the two-entry write buffer at the replay channel's west mouth.

The sequence number is 16 bits, the write pointer 12 bits, the word count 8 bits (at most 130) and the CRC 32 bits.

Replay manager
~~~~~~~~~~~~~~

The replay manager holds the window state, applies the acknowledgments, runs the retransmission timer, schedules first transmissions and replays, and drives the read pipeline and the egress register. ``WINDOW`` is 128 in the base and 256 in the derivative (see WINDOW and the descriptor depth, and Derivative W256).

The descriptor macro is indexed by sequence number modulo ``WINDOW``. A row holds the start word in bits 11:0 and the word count in bits 19:12, with the rest zero. At ``WINDOW`` = 128 only half of the 256x32 macro's rows are used, and at 256 all of them. Descriptor fetches, posts and the read-back of the tail row for the release point share its one port, in that order of priority.

The window state is in flops, also indexed by sequence number modulo ``WINDOW``. Each slot holds an acknowledged bit, a missing bit and the slot *r* of the newest first-sent batch at the batch's last replay, which is the slot itself while the batch has not been replayed. A slot is cleared at the batch's first transmission. Around the slots are the tail (oldest batch not freed), the end of the first-sent batches and the next batch to fetch and to post. An acknowledgment is stored at the edge after it is taken as two slot masks (the slots it acknowledges and the slots it marks missing) and, apart from them, the result of its range check, so the window's bits in the next cycle are the stored bits ORed with the masks whose check passed. This state is the part of the design that grows with ``WINDOW``.

The acknowledgment input register has a separate clock gate, enabled by ``ack_valid``. The placer puts the register by its fanout, west of the ``ack_`` pins near the manager in the release 1.1 layout, and the gate stands at its middle. It keeps bits 31 and 23:0 of the word. Its valid bit is on the ungated clock (see Changes from the architecture plan). An acknowledgment taken on the port at edge *a* is applied to the window at edge *a*\ +1, and the registered acknowledgment wakes the replay gate. One acknowledgment a cycle is sustained.

The acknowledgment masks start from the tail of the cycle before, through a registered decode (r03); from release 3.1 the tail slot of the cycle before is registered and decoded where it is used, in place of the 128 flops of the registered decode. The slots between that tail and the current one are acknowledged already, and with nine slots kept free none of them can be posted again within the cycle, so the outcome is the same. The drop decision (another epoch, or outside the range from the tail to the newest batch sent) is taken one cycle later, against the tail that all earlier acknowledgments have moved. The check lags by one cycle, but the count in ``CNT_ACK_DROPPED`` is exact.

A selective acknowledgment of *n* marks missing every unacknowledged batch *m* from the tail up to *n*\ −1 for which *n* comes after *r*, counted as distances from the tail (the distance of *r* is the *D* of releases 1.x and 2.0 plus that of *m*). A batch whose last replay went out after *n* was first sent has *r* at or after *n* and is left alone.

Missing batches are resent oldest first, ahead of any first transmission, one whole batch at a time. The scheduler has two descriptor entries. It picks on registered state in any cycle in which an entry is free, at most one pick a cycle, and excludes from the search the batches in both entries, in the read issue's waiting register and in a commit. Each entry fetches its row through the descriptor macro in three cycles and then waits. The entries are handed to the read issue in the order of their picks, so first transmissions keep their sequence order. With the waiting register of the read issue the scheduler decides up to three descriptors ahead.

An entry that is handed over in cycle *h* picks again in *h*\ +1 and is ready in *h*\ +5. With three-word batches the header reads come every third cycle and each entry serves every other hand-over, six cycles apart, so the smallest batches follow each other at one word a cycle with one cycle to spare. The first descriptor after an idle period takes the same path as before, so the latency from a selective acknowledgment to the header is unchanged. A replay marked behind first transmissions already in the entries and the waiting register waits for at most those three batches, after the words already read into the egress register and the skid buffer.

A batch is held from the cycle its descriptor is picked, in either entry, until its last read has been issued, or until its read is cancelled at the hand-over. A batch is freed when it is acknowledged, every older batch is freed and it is not held. The tail, and with it the release point given to the sequencer (the start of the tail batch, read back from its descriptor row), stop at the first batch that is not freed. A picked batch is thus in the tail's stop mask from the pick on, and a cumulative acknowledgment applied in the pick cycle can neither free it nor let a post reuse its row. This is the case that the pipeline model found (see Protocol model findings). The assertions ``a_pick_outstanding`` and ``a_replay_commit_outstanding`` state it.

A replay is committed at its header read, and only while its batch is outstanding and unacknowledged. An acknowledgment applied at edge *a*\ +1 cancels a header read issued at edge *a*\ +2 or later. A committed replay is sent to its end whatever acknowledgment arrives meanwhile. The commit clears the missing bit and records *r* one cycle after the header read, before that cycle's acknowledgments and expiry are applied. A batch first counts as sent one cycle after its first header read. ``STATUS`` bits 8:0 show the posted batches that are not freed.

The per-word read issue (address counter, bank enables, credit counter) stands at the replay channel's west mouth beside the write buffer, because nothing reaches the channel from behind the banks. The manager hands it one registered descriptor (start, length) per batch. ``eg_first`` and ``eg_last`` are made by the read issue from the descriptor and travel down the read pipeline beside the data.

.. list-table::
   :header-rows: 1

   * - cycle
     - replay read stage
   * - 1
     - address and bank enables registered beside the banks
   * - 2
     - the bank samples the address
   * - 3
     - data registered at the bank's pins
   * - 4
     - bank select, 4:1 mux and the wire from the farthest bank into the egress register

Reads are issued against credits from the six-word skid buffer behind the egress register at the channel's east mouth. Banks interleave on the word address (``addr[1:0]`` selects the bank), and a sequential read visits each bank every fourth cycle. A buffer write that meets a read on the same bank waits in the two-entry write buffer. Two entries are enough because a sequential write stream that collides once is shifted by one cycle and then misses the read stream. A post waits until the buffer writes queued ahead of it have reached the banks, so a read of the batch never overtakes its words.

The replay unit bench measures four cycles from the registered replay address to the egress register, 8.0 bytes a cycle over a replay of 23 batches, and 11 to 12 cycles from a selective acknowledgment on the port to the replayed header.

Register-ring slave and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side runs on ``ring_clk`` and is not gated. A byte on ``ring_in`` in ring cycle *k* leaves on ``ring_out`` in cycle *k*\ +3. It passes an entry register, a look-ahead register that lets the slave see the hop count behind a command byte before it forwards the command, and the output register. The slave decrements the hop count of passing requests, takes off requests whose hop count is zero, turns a request that arrives while an access is in progress or while the core is not ready into a busy or not-ready answer in place, and inserts answers in idle cycles. Addressing comes from the hop count only, never from a parameter, because both engines share one GDS. The rest of its behaviour follows:

* Not-ready takes priority over busy.
* A write is answered with the data it carried.
* Non-idle bytes between packets are passed on, and an unknown command byte with bit 7 set passes as a seven-byte packet.
* The insertion buffer has eight entries and never holds more than six bytes.
* On a quiet ring the first answer byte leaves 8 ring cycles after the request's last byte, or 9 when the toggle lands on a ring edge (ring unit bench), against the 40 of the interface.

A request crosses to the core as a held word (address, write flag and data, 41 bits) qualified by a request toggle, and the answer returns as a held 32-bit word and an answer toggle. The toggles cross through three-stage synchronizers and each side's ready flag through two. The held words (``u_slave.request_addr``, ``request_write``, ``request_data`` and ``u_cross.answer_value_held``) are not reset, because a reset of one side must not change a word that the other side may be reading. The answer word is loaded only on an access, through a clock gate of its own (``u_ring.u_gate_answer``, enabled by ``access_valid`` alone). It cannot share the access gate ``u_ring.u_gate_access``, because that gate also opens while the core reset is asserted. The resets of the crossing are under Resets. The crossing assumes that ``core_clk`` is at least as fast as ``ring_clk``.

The register file and the counters live in the core domain behind their own clock gates. Counters are 32 bits, saturate, and are sampled on a read. ``STATUS`` bit 17 (compressor idle) is high while neither the compressor nor the sequencer is busy.

``STATUS`` bit 18, ``WINDOW_FULL_SEEN`` (from release 1.2, with ``ID`` at 32'h434D_5002), is one flop in the register file, ``u_regfile.window_full_seen``. Its next state is set while the registered count of ``STATUS`` bits 8:0 is ``WINDOW`` − 8 or more, else cleared by a read access of ``STATUS``, else held, so a set wins over the read's clear. The read and the flop see the same count in the same cycle, so the count that a read returns tells whether that read's clear was overridden. The core reset clears the flop asynchronously.

The window is full at ``WINDOW`` − 8 and not at ``WINDOW``. One slot always stays free, and admission keeps eight more for the batches inside the compressor (Window reservation), so the count never reaches ``WINDOW``: with every acknowledgment held back the ``wrap`` bench run stops the input with at most 124 batches outstanding at 128 and 252 at 256 (sign-off's bench runs). A bit set only at ``WINDOW`` would never be set. From ``WINDOW`` − 8 on, the window alone holds input back, whatever the buffer holds. Admission counts the batch being assembled as well, so for the cycles in which 119 batches are outstanding and a batch is open the input is held and the bit is not yet set. The bit is set only once that batch is posted.

The flop takes ``core_clk`` before every gate. The bit must be set in every cycle in which the window is full, and the window fills and stays full while no acknowledgment arrives, which is when the replay side's gate is closed. Its clear comes with a register access, but its set comes without one, when the register file's gate is closed. On either gated clock the bit would be lost: on the register file's it is never set unless firmware reads while the window is full, and on the replay side's a read while the replay side sleeps does not clear it. The ``ring`` bench run has a case for each (Verification). Synthesis puts no clock gate on it, and in the release 1.2 patch it is a spare flop moved to the ungated tree (Spare cells).

LZS token format
----------------

The payload follows the compressed data stream of ANSI X3.241-1994, *Data Compression Method — Adaptive Coding with Sliding Window for Information Interchange*, in its definition of raw bytes, compressed strings with 7-bit and 11-bit offsets, the length code and the end marker, with a 2,048-byte sliding window. The same encoding is restated in RFC 2395, *IP Payload Compression Using LZS*, section 2.2. The bit-level table, the zero pad after each end marker and the rules on offsets are in *Cumbres-CMP interface*, section LZS stream.

Three rules of ours narrow the format, and the testbench holds the decoded stream to them:

* Every frame ends with an end marker and pad, and so does every batch.
* No offset points before the first byte of the epoch.
* No string crosses a frame end.

Batch format
------------

A batch on the egress is one header word, one or more payload words and one trailer word, back to back. ``eg_first`` marks the header and ``eg_last`` the trailer. The field layout is in *Cumbres-CMP interface*, section Egress stream and batch format. In short:

* The header holds the format byte 8'hC5, the 8-bit epoch, the 16-bit sequence number and the new-space flag, which is set only on sequence 0 of an epoch.
* The payload holds the LZS stream, *P* bytes in ceil(*P*/8) words, with zero bytes after the last one.
* The trailer holds the end kind (limit inside a frame, limit at a frame end, chain end), *P* and the CRC-32.

The CRC is the one of IEEE Std 802.3, clause 3.2.9 (frame check sequence), computed over the header, the payload words and the first four trailer bytes in wire order. With the header first and the close-time fields in the trailer, the CRC is built in one pass as the words are written.

Acknowledgments and replay
--------------------------

The acknowledgment word carries a kind bit (cumulative or selective), the epoch and the 16-bit sequence number. Its layout is in *Cumbres-CMP interface*, section Acknowledgments. The rules are:

* An acknowledgment whose epoch is not the current one, or whose number lies outside the outstanding range (from the tail to the newest batch sent), changes nothing and adds one to ``CNT_ACK_DROPPED``.
* A cumulative acknowledgment of *n* acknowledges every batch from the tail to *n*.
* A selective acknowledgment of *n* acknowledges *n* and marks missing every older unacknowledged batch, except a batch whose last replay went out after *n* was first sent, since that replay may still be on its way (the rule on *r* under Replay manager).
* A batch is freed once it and every older batch are acknowledged and it is not held for a read, and its buffer space and window slot are then reused.

The retransmission timer watches the oldest unacknowledged batch. It runs on the ungated clock only while batches are outstanding, and counts down ``RTX_INTERVAL`` × 64 cycles from each restart. It restarts whenever the tail moves, and a new ``RTX_INTERVAL`` takes effect at the next restart. An expiry is recorded only in a cycle with no acknowledgment pending, so an acknowledgment that meets an expiry is applied first. The expiry marks the tail batch missing, whatever its replay history, and waits while the tail batch is acknowledged but still being read. A lost last batch or a lost replay is therefore resent within one interval. An expiry wakes the replay gate and is held until the window state has recorded it.

The outcome of every pair of requests that can meet (acknowledgments against queued or running replays, expiry against an acknowledgment, bank conflicts) is tabled in *Cumbres-CMP interface*, section Requests that meet.

Protocol model findings
~~~~~~~~~~~~~~~~~~~~~~~

The acknowledgment and replay protocol was model-checked before the replay manager's RTL, in a model of the messages and a model of the acknowledgment and scheduling pipeline (*Replay protocol model checks*). What they found, and what had to be decided for them, is:

* **Commit rule.** With only the acknowledged bit checked at commit, the pipeline model found this case. An expiry marks batch 0 missing in the cycle in which a cumulative acknowledgment of 0 is taken on the port. The window update moves the tail to 1, while the scheduler, on registered state, still sees 0 missing and picks it. The sequencer writes batch 4 into the words of batch 0 and posts it into row 0, which clears the row's acknowledged bit, and the replay of 0 commits and sends batch 4's words. A replay therefore commits only while its batch is outstanding and unacknowledged, and the RTL holds a picked batch from the pick on (see Replay manager).
* **Hold.** Every batch being read is held, first transmissions included.
* **Free rows.** Free window rows, for admission and for posts, are counted from the release point, which never moves back.
* **Wrap.** Selective comparisons are sequence distances from the tail, which hold across the 16-bit wrap, and ``WINDOW`` divides the sequence space.

The RTL makes two choices that the models do not share. The pipeline model lets the tail pass an acknowledged batch that is still being read and bounds reuse by a separate release point. The RTL stops the tail itself at a held batch. An acknowledgment of that batch is therefore in range and not counted as dropped, and the batch is freed after its replay, as *Cumbres-CMP interface*, section Replay, states. The model also applies a cycle's window update and expiry before its commit, while the RTL applies the commit first, so an expiry in that cycle can mark the batch again and cost one more replay. The models have not been run with these two choices.

Register ring and registers
---------------------------

The ring carries one byte a ``ring_clk`` cycle with 8'h00 as the idle symbol. A packet is seven bytes (command, hop count, address, four data bytes). The packet format, the commands, the insertion rules and the register map are in *Cumbres-CMP interface*, sections Register ring and Registers.

The registers are ``ID``, ``CONTROL``, ``BATCH_LIMIT``, ``RTX_INTERVAL``, ``STATUS``, ``SEQUENCE`` and six clear-on-read counters. ``BATCH_LIMIT`` and ``CONTROL`` take effect at the next batch that opens and the next input word. A write does not change a batch or a word in progress.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage synchronizer in its own domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after release
   * - ``core_rst_n`` alone
     - ``in_ready``, ``ack_ready`` and ``eg_valid`` are low. A batch on the egress is cut short and is not completed. The ring keeps passing packets, and requests for this engine are answered not-ready.
     - Window, buffer contents, history, heads, counters and registers are discarded (registers return to their reset values). The heads are swept for 512 cycles, then input is taken again, within 540 cycles of the release. The epoch advances by one. The first batch has sequence 0 and the new-space flag. Acknowledgments of the old epoch are dropped and counted. Requests stay answered not-ready until the core's ready flag has crossed, about 11 ring cycles after the release and at most 16.
   * - ``ring_rst_n`` alone
     - ``ring_out`` carries idle symbols. The core runs on with its configuration unchanged. A register write that has already crossed completes in the core with its own data, and no answer is sent for it.
     - The ring slave is between packets. Bytes at the first two ring edges after the release are dropped, and the slave takes bytes from the third edge on.
   * - both together
     - as for each alone
     - The epoch is cleared to 0 and becomes 1 when the core reset ends. The first epoch after power-up is therefore 1.

Every clock gate except the acknowledgment gate and the answer gate (both root gates and the register file, counter and epoch gates) is open while its reset is asserted, so every register behind them sees clock edges during reset even when its reset net makes no edge. The acknowledgment gate is enabled by ``ack_valid`` alone, and the word behind it is used only when the ungated valid bit flags it. The answer gate clocks only the held answer word of the ring crossing, which is never reset and must not be loaded during a reset. A reset that is low from time zero makes no edge, and in the first top-level simulation the registers behind a closed gate were never cleared. The register file came up with ``CONTROL.ENABLE`` at 0.

The epoch register (8 bits) has a clock gate of its own that opens only for the advance. Its reset is the combination of both reset pins, asserted only while both are low, however they overlap. It advances by one in the first cycle after each core reset ends, and steps from 255 to 1, which keeps 0 out of all headers. Because the peer starts a new sequence space and an empty history only on a header with a new epoch, a replayed batch 0 cannot be taken for another reset.

The register crossing is where a reset of one domain alone could fire a request or an answer. The rules are:

* The held words are not reset, and the answer word's gate stays closed during a core reset, so no reset can change a word while the other side is reading it.
* The toggle, synchronizer and last-seen flops of each side are reset only by that side's own synchronized reset.
* Each side keeps a ready flag that is low during its reset. The ring side raises its flag one ring cycle after its reset ends, and the core side 32 core cycles after its reset ends. The flags come from the synchronized resets, so a very short reset pulse is still seen.
* Each side detects a toggle change only while the other side's flag reads high, and otherwise tracks the toggle, so a toggle cleared by a reset is absorbed.
* The ready flag crosses in two stages and the toggles in three. A flag lowered by a reset therefore reaches the other side before the toggle cleared by the same reset.
* In its wait state the ring slave abandons the access when the core's flag reads low, and answers not-ready.

After the core reset pin is released, the two core cycles of the reset synchronizer, the 32 of the flag and the two ring stages of the flag synchronizer keep requests answered not-ready for about 11 ring cycles. *Cumbres-CMP interface* bounds this at 16. A write that crossed before a ring reset completes in the core with its own data, because its held word is not reset and a new request needs at least seven ring cycles to arrive.

Clock gating and wake-up
------------------------

Standard-cell idle power must stay within 15% of full load, with at least 90% of flops behind clock gates. Most ports sit quiet most of the day. The gates stand near the clock root, where they also stop the long trunks.

.. list-table::
   :header-rows: 1

   * - gate
     - place
     - clocks
     - enable
   * - ``u_gate_cmp``
     - beside the root buffer, north middle
     - framer, match search, packer, sequencer, history and head macros
     - ``in_valid``, compressor busy, sequencer busy, core reset
   * - ``u_gate_rep``
     - beside the root buffer, north middle
     - write buffer, read issue and pipeline, egress and skid, scheduler, window state, replay banks, descriptor macro
     - replay wake (registered), sequencer wake, core reset
   * - ``u_gate_ack``
     - at the middle of the acknowledgment input register
     - the data bits of the acknowledgment input register
     - ``ack_valid``
   * - ``u_ring.u_gate_access``
     - in ``u_ring``
     - register file
     - register access pending, core reset
   * - ``u_ring.u_gate_answer``
     - in ``u_ring``
     - the held answer word of the ring crossing
     - register access pending only
   * - ``u_ring.u_counters.g_counter[0..5].u_gate_low``, ``g_counter[0].g_bytes.u_gate_high`` (S125 grade from release 3.1)
     - in ``u_ring.u_counters``, on ``core_clk``
     - each counter; the upper three bytes of the input byte count on a gate of their own
     - register access, that counter's increment (the byte count's upper bytes: a carry out of its low byte), core reset
   * - ``u_epoch.u_gate``
     - in ``u_epoch``
     - epoch register
     - advance, reset

Synthesis infers further gates on enable groups below these, up to eight registers a gate (the fanout limit), and the final layout holds 560 gate cells in all (918 at release 1.0, with three to five registers a gate). All gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``.

Every register behind a port that can transfer is clocked in every cycle in which the port can transfer. The wake sources are:

.. list-table::
   :header-rows: 1

   * - source
     - gate woken
     - effect
   * - ``in_valid``
     - compressor
     - one cycle of wake-up, during which ``in_ready`` stays low
   * - bytes held, steps in flight, bits held in the packer, head sweep, sequencer busy
     - compressor
     - keeps the gate open
   * - registered acknowledgment (ungated valid bit)
     - replay
     - window update one cycle after capture
   * - pending buffer write or descriptor post
     - replay
     - the write or post is taken at the next edge
   * - timer expiry
     - replay
     - held until the window state has recorded the missing batch
   * - replay or first transmission to do, reads in flight, egress register holding a word
     - replay
     - keeps the gate open

Ungated flops are only the reset synchronizers, the wake logic, the acknowledgment valid bits, the retransmission timer, the crossing's synchronizers and ready flags, the epoch's reset and advance flops, and the ring slave. The power check of the synthesized netlist counted 208 of them (153 in the ring slave, 24 in the timer, 20 in the crossing), so 6,466 of 6,674 flops (96.9%) are behind gates. That netlist was synthesized at ``WINDOW`` = 256, before ``WINDOW`` was set to 128. The ungated flops do not depend on ``WINDOW``, which puts the share at 128 (5,396 flops) near 96% (estimate). The same check gives an idle power of 3.7% of full load, from the activity of the ``workload`` run at the typical corner without parasitics (estimate).

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - kit macro
     - count
     - size (um)
     - instances
   * - history copy
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 × 219.77
     - ``u_compressor/u_match/u_hist0``, ``u_hist1``
   * - hash heads
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - 402.61 × 219.77
     - ``u_compressor/u_match/u_head0``, ``u_head1``
   * - replay buffer
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4
     - 784.48 × 336.46
     - ``u_replay/u_bank0`` to ``u_bank3``
   * - descriptors
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 × 118.78
     - ``u_replay/u_desc``

The two-port macros read on port A and write on port B. The history copies take two bytes a cycle with byte masks. The replay banks hold 4,096 words of 64 bits, interleaved on ``addr[1:0]``. At ``WINDOW`` = 128 the descriptor macro is the 256x32 shape with half of its rows in use. Only at ``WINDOW`` = 512 would it become ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 × 191.34 um).

Every macro sits behind a wrapper (``cmp_sram_2p_512x32``, ``cmp_sram_2p_512x16``, ``cmp_sram_1p_1024x64``, ``cmp_sram_1p_desc``) with ``A_DLY`` and ``B_DLY`` tied to 1 and the BIST ports tied inactive. Memory test is not part of this block. The macro inside each wrapper is ``u_macro``, which the floorplan scripts find by query.

The memory release withdrew ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, which the replay buffer used as two banks. It must never appear. The kit set-up script builds a run-time copy of the flow's IHP platform outside the checkout, with a memory list that holds only the shapes above. It removes the withdrawn shape's LEF, Liberty and GDS from the copy, and takes the two-port shapes and the 256x32 and 512x32 single-port shapes from the kit's SRAM library, because the flow's platform ships only some single-port shapes. The flow reads only that copy, and the kit's DRC and LVS decks still apply. The withdrawn-shape check reads the synthesized and final netlists, the GDS and the platform copy, and the hand-off record quotes it.

The kit's SRAM Liberty comes at slow (1.08 V, 125 C), typical and fast (1.32 V, −55 C). The standard cells' fast view is at −40 C, and our fast corner pairs the cells at −40 C with the macros at −55 C. The input setup and hold tables are the same for all shapes in the kit, so we treat the SRAM input margins as estimates until sign-off timing confirms them.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west. The floorplan script sizes it from the synthesized netlist so that standard cells, with the extra area of their scan flops, and macros fill 52% of the core (see Macro and core area). In the final layout the core is 2,492.16 × 1,663.20 um and the die 2,512.32 × 1,685.88 um (4.235 mm²), at 51.95% at the floorplan. In r02 the netlist of that time gave a core of 2,486.88 × 1,659.42 um. The outline is frozen at RTL freeze.

Every macro has its signal pins on one long edge (Metal2) and blocks Metal1 to Metal4. Only Metal5 crosses it, and no signal can cross a macro north-south. The macros therefore stand in facing pairs across horizontal channels, pin edges toward the channel, and each channel opens toward the logic that feeds it. In R0 the pins face south, and in MX they face north.

.. list-table::
   :header-rows: 1

   * - macro (wrapper instance)
     - orientation
     - lower-left corner in the core (um)
   * - ``u_replay/u_bank0``
     - MX
     - (903.20, 0)
   * - ``u_replay/u_bank1``
     - MX
     - (1707.68, 0)
   * - ``u_replay/u_bank2``
     - R0
     - (903.20, 496.46)
   * - ``u_replay/u_bank3``
     - R0
     - (1707.68, 496.46)
   * - ``u_compressor/u_match/u_head0``
     - R0
     - (0, 1443.43)
   * - ``u_compressor/u_match/u_hist0``
     - R0
     - (422.61, 1443.43)
   * - ``u_compressor/u_match/u_head1``
     - MX
     - (0, 1103.66)
   * - ``u_compressor/u_match/u_hist1``
     - MX
     - (422.61, 1103.66)
   * - ``u_replay/u_desc``
     - R0
     - (2075.52, 1544.42)

The layout follows from the data flow:

* The replay block lies in the south-east, flush with the south and east core edges. Banks 0 and 1 form the bottom row and banks 2 and 3 the top row, with a 160 um channel between. The channel holds the bank address registers, the capture flops under each bank's pins and the 4:1 mux. At its east mouth stand the egress register, the skid buffer and the ``eg_`` pins, and at its west mouth the write buffer and the read issue.
* The compressor block lies in the north-west, flush with the west and north core edges. The head banks are at the west end, the history copies east of them, with a 120 um channel between the rows and the ``in_`` pins at its west mouth.
* The descriptor macro is flush with the north-east corner, pins facing south, above the ``ack_`` pins.
* The token packer and the batch sequencer sit in the middle between the two blocks, close to the replay channel's west mouth. The replay manager and the window registers sit north of banks 2 and 3, below the descriptor macro, and the ring slave under the ``ring_`` pins on the north edge.
* The placer puts the compressor logic south of the compressor macros, and the compressor channel holds little besides the nets to the macro pins (see Changes from the architecture plan).

.. figure:: figures/placement.png
   :width: 100%

   Cells after detailed placement, with the macros and the TopMetal1 stripes.

Macros in one row stand 20 um apart, so that no cell row is left between them, and every macro carries a 10 um halo. Cells are held to 50% density in both channels during global placement, which keeps room for the wide buses along them and for any delay cells that SRAM input hold might need. The blockages are removed after global placement because the legalizer treats a partial blockage as a full one. The placement density is 0.60.

Pins are placed by script on Metal3 on the east and west edges and on Metal2 on the north edge. The ``in_`` pins (40) are spread over the mouth of the compressor channel and the ``eg_`` pins (68) over that of the replay channel. The ``ack_`` pins (34) sit on the east edge just below the descriptor macro, 4 um apart. ``core_clk`` enters at the middle of the north edge, with ``core_rst_n`` and the test pins west of it and ``ring_clk``, ``ring_rst_n`` and the ring pins east of it. Macro placement, pin placement, channel blockages and the grid are Python and Tcl that find the macros by their wrapper instance names.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

* Repairs after the tree and after global routing keep 0.6 ns of setup slack and 25% of capacitance in hand, and 0.1 ns of hold slack, because sign-off extracts the slow corner with 12% more capacitance than the flow's rules give and routed nets come out above their estimates.
* The port buffers are put back after the repair that follows the tree.
* Global routing runs with no derating on any layer (see Changes from the architecture plan). In the final layout it ends with no overflow, and detailed routing ends with no violations.
* Fill cells are placed before detailed routing. Decap cells are left out because they break rule M1.b.
* After detailed routing one repair round runs on extracted parasitics, keeping 0.2 ns of setup and 0.05 ns of hold slack.
* The extracted capacitance is scaled by 1.12 at slow, 1.0 at typical and 0.88 at fast, as sign-off does.
* The GDS needs no copy of the pins on IHP.

Power grid
----------

Signals use Metal1 to Metal5. The block grid is on Metal5 and TopMetal1, and TopMetal2 belongs to the chip. The grid has three parts:

* Metal1 rails along the standard-cell rows, connected straight up to TopMetal1 by via stacks.
* Vertical TopMetal1 stripes, 4 um wide, at a pitch of 75.6 um for each net across the whole core. These are the block's supply pins.
* Over every macro, horizontal Metal5 straps 2 um wide at a pitch of 20 um for each net (a strap every 10 um, nets alternating), connected down to the macro's vertical Metal4 supply bars (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and up to TopMetal1. Every bar then has a strap of its net within 20 um, including the short ``VDD!`` bars of the periphery band next to the pin edge.

Static IR drop must stay within 3% of the supply on each rail. This is the block's share from its TopMetal1 pins down, and the chip's drop down to those pins adds to it. The block is fed where the chip's TopMetal2 straps cross the TopMetal1 stripes. *Cumbres-CMP integration notes* assume TopMetal2 straps of each net every 150 um, and sign-off's IR check uses those feed points. The pitch is an assumption until the chip fixes it (see Open points).

Clock tree
----------

``core_clk`` enters at the middle of the north edge. One buffer below the port drives the two root gates beside it, the ungated tree, the net of the local gates and the trunk to the acknowledgment gate. Each root gate drives one ``sg13g2_buf_16``. Trunks are ``sg13g2_buf_16`` cells, one every 700 um. Clock nets that reach no register or macro clock pin are routed on Metal4 and Metal5.

* The compressor trunk runs straight down from the root to the height of the compressor registers.
* The replay branch has two trunks. One runs down to the band between the top bank row and the compressor macros, west to the replay channel's west mouth and into the channel. The other runs down to the height of the manager and window registers north of the banks.
* Each of these three groups has a tree of its own below its trunk (see Group trees). The tree builder is not used there.
* The ungated registers hang on a net of their own near the root. The gates on the ungated clock (epoch, register file, counters) hang on another, so that their trees can take a delay of their own. The tree builder builds these small trees, the acknowledgment gate's and the ring clock's.
* Each macro takes its clock from a trunk of its own, ahead of the leaf level of the registers that drive its inputs. Macros that face each other across a channel share one trunk, which ends between their pins.

After the trees every group, every tile of the group trees and every macro trunk is padded to one target with ``sg13g2_buf_2`` cells at the head of its tree (``sg13g2_buf_8`` at the nodes of the group trees), the macro trunks at a lead of 1.0 ns. ``ring_clk`` has its own small tree from the north edge to the ring slave, at about 0.65 ns at slow.

Group trees
~~~~~~~~~~~

The sinks of a group are the clock pins of its gates of synthesis and of its registers on no such gate. Before the trees are built, each gate moves to the middle of its registers, so that its drive-1 output has a short net. The sinks are then halved at the median along the longer side of their box until each part holds at most 32 sinks within 150 um. A node of trunk cells at the median of its sinks drives up to four parts (the halves halved once more), and a part that is small enough is a tile. The tile's tap, a ``sg13g2_buf_8`` at the median of the tile, drives one ``sg13g2_buf_4`` leaf for each cluster of up to eight sinks.

A node at the median can lie far to one side of some of its parts, whose clock would then go out to the node and come back. Each part therefore hangs on the nearest of its own node, the point where the node's net comes in and, outside the portrait outline, the points above that (anchors), measured from the part's middle. A net above takes a part only within the Liberty fanout limit of 8, counted as the parts are given out, and a node that no part takes is not built. In the grade's first layout with the present RTL the compressor's east quarter, which holds the sequencer's write registers beside the banks, came back 0.8 mm past the trunk through its node and set the register target 0.07 ns over release 3.1's. In the portrait outline the anchors drew more branches through the manager's region than global routing could carry, so a part there hangs only on its node or the incoming net (run record r58).

Every path from a tap to a register thus has the same cells: leaf, gate, cluster buffer (``sg13g2_buf_4``). Registers on no gate get a ``sg13g2_buf_1`` and a ``sg13g2_buf_4`` behind their leaf in place of the gate and its cluster buffer. A gate's registers form clusters of at most eight within 150 um, cut along the longer side of their whole box and then, where a cluster is wider, along the other side. A gate whose registers lie more than 150 um apart, as on both sides of a macro, drives one ``sg13g2_buf_8`` beside it that carries the wire to its cluster buffers, and hangs on the tap rather than on a leaf where the tap can drive it, which makes up for that level. With the cut along one side only, six registers of the portrait derivative's read issue formed a cluster of 134 by 397 um, whose buffer gave them 132 ps of clock slew at typical, over the derivative's 120 ps (run r75). The groups are thus built alike, and the padding evens out only what the distances leave.

Synthesis gives a gate up to eight registers, the fanout limit, and layout gives it one cluster buffer (see Clock gating and wake-up). Each of the 177 tiles is a group of the balance after the tree. Delay that every tile below a node needs goes in once at the node (``sg13g2_buf_8``), and each tile then takes the rest at its head (``sg13g2_buf_2``). The tiles below a node are found by tracing the built tree's buffers down from it, since a part may hang above its node.

The cells shrink toward the registers: trunks and nodes are ``sg13g2_buf_16``, taps ``sg13g2_buf_8``, and leaves and the buffers behind the gates ``sg13g2_buf_4``, each of which drives at most eight pins within 150 um. With ``sg13g2_buf_16`` taps and ``sg13g2_buf_8`` below them, the clock network took 15.9 mW over the workload window; with these it takes 12.3 mW (typical corner, estimate), and the port registers see the clock at the same time within 10 ps.

Insertion delay of the release 1.0 tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.0 (run r08) the port registers see a mean clock arrival of 3.74 ns at slow, 2.36 ns at typical and 1.59 ns at fast (sign-off clocks check), 2.15 ns of spread between the corners, where the plan estimated 1.6 to 1.9 ns at slow. We measured the tree of that layout, rebuilt from the release commit, with ``make clock-survey`` (every clock sink, extracted wires, one corner a session) and with the tree stage's own reports (placement estimates, slow corner). The cause lies below the trunks:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks (behind gates)
     - levels, port to gate, min / mean / max
     - trunk / builder / pad cells on the mean path
     - builder's tree below the trunk end, slow
     - group before padding, slow
     - registers, slow / typ / fast (mean)
   * - compressor
     - 2,229 (1,842)
     - 22 / 26.9 / 29
     - 6 / 10.9 / 9.0
     - 8 to 13 levels, 1.51 to 1.68 ns
     - 2.71 ns
     - 3.81 / 2.42 / 1.64 ns
   * - replay channel
     - 741 (733)
     - 21 / 27.5 / 30
     - 7 / 17.5 / 2.0
     - 13 to 20 levels, 2.07 to 2.23 ns
     - 3.43 ns
     - 3.85 / 2.46 / 1.67 ns
   * - manager and window
     - 1,948 (1,479)
     - 15 / 24.8 / 27
     - 5 / 18.8 / 0
     - 11 to 22 levels, 2.43 to 2.77 ns
     - 3.71 ns
     - 3.82 / 2.43 / 1.63 ns
   * - acknowledgment
     - 25
     - 38
     - 5 / 8 / 24
     - 8 levels
     - 1.48 ns
     - 3.97 / 2.51 / 1.72 ns
   * - ungated
     - 45
     - 38
     - 2 / 6 / 30
     - 6 levels, 0.48 ns
     - 0.77 ns
     - 3.94 / 2.48 / 1.70 ns

* Each of the three large groups had one trunk, ending at one tap at the middle of its registers, and the tree builder had to span the whole group from there. Its cells stood up to 1,384 um apart (CTS-0945), at most 151 um from each other along a branch (the least that it takes), mostly in pairs and single-fanout chains, so that the trees were 8 to 22 levels deep and took 1.5 to 2.8 ns. The builder also made trees end up to 449 ps later than they could, so that paths into later trees keep hold (CTS-0957).
* The root took 0.61 ns to the output of the buffer behind each root gate, and the trunks about 0.13 ns for each ``sg13g2_buf_16`` every 400 um, priced at the flow's average clock wire (2.49 ohm/um).
* Below the trunk end every gate of synthesis (914 ``sg13g2_slgcp_1`` below the root gates, of three to five registers each) added its own delay and that of its cluster buffer (1,126 ``sg13g2_buf_8``), about 0.45 ns at slow. The placer had left some gates far from their registers (one 400 um away), which cost up to 0.5 ns more on the gate's drive-1 output.
* The slowest group before padding, the manager at 3.71 ns, set the target, and every other group and macro trunk was padded up to it: 317 ``sg13g2_buf_2`` in total, 30 levels on the ungated registers and 24 on the acknowledgment register. (An earlier text here gave 781 padding cells and a 3.34 ns target; those came from an earlier layout.)
* The clock network had 3,139 cells and 232 mm of wire: 44 trunk cells, 728 cells of the builder, 921 gates, 1,126 cluster buffers and 317 pads. Over the workload window it took 13.8 mW of the 51.3 mW (r08, typical, estimate).

The delay thus came from building the groups' trees from one far tap and then padding every other group to the slowest one, not from the trunks.

Rebuilding the tree for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was judged at the tree stage, on the same placement, by the target of the balance (the latest group's mean arrival before padding, or a macro trunk's plus the lead) at slow on placement estimates. These are estimates; the routed figures follow below.

.. list-table::
   :header-rows: 1

   * - step
     - target, slow
     - what limited it
   * - release 1.0 tree
     - 3.71 ns
     - one tap per group, the builder's trees 8 to 22 levels deep
   * - the builder's settings alone: buffers 300 um apart, drive 4 to 16 with a drive-16 root, trunk nets priced on Metal4 and Metal5
     - 3.11 ns
     - the builder still spans up to 1,384 um from one tap, 8 to 11 levels
   * - tapped trunks: 26 tiles on a 250 um grid, a binary tree of trunk cells to their middles, the builder in each tile
     - 3.34 ns
     - the builder's tile trees took 1.0 to 1.4 ns in single-fanout chains and waited for later trees (449 ps, CTS-0957); each binary level cost a trunk cell
   * - four-way nodes, the builder not waiting, trunks on Metal4 and Metal5 every 700 um, 130 um tiles
     - 2.74 ns
     - still the builder's chains in the tiles, and small tiles merged across 500 um
   * - own tile trees (one leaf per eight sinks, registers on no gate matched to a gate), tiles split at medians
     - 2.57 ns
     - gates of synthesis far from their registers (one 400 um, 0.5 ns)
   * - gates at the middle of their registers
     - 2.36 ns
     - the replay odd-bank macro trunk plus the 1.0 ns lead
   * - synthesis gates of eight registers, spare cells, gates with registers apart on a driver, shared padding, acknowledgment gate at its registers
     - 2.36 ns
     - the same macro trunk (1.36 ns) plus the lead
   * - cells shrunk toward the registers, for clock power (release 1.1)
     - 2.36 ns
     - the same

In release 1.1 no group sets the target. Before padding the group tiles arrive at 1.70 to 2.26 ns, the acknowledgment register at 1.34 ns and the ungated registers at 1.10 ns, but the odd replay banks take their clock at 1.36 ns over 2.8 mm of trunk (down the middle, west to the channel's west mouth and east along the channel), and their address registers must come 1.0 ns later. Every group is padded to 2.36 ns. The shared padding puts 73 ``sg13g2_buf_8`` at nodes of the group trees and 183 ``sg13g2_buf_2`` at the heads of tiles and small trees, 256 cells, where the release 1.0 tree had 317.

The routed layout of release 1.1 (run r10) has the following tree. Arrivals are sign-off's clocks check at the port registers; the rest comes from ``make clock-survey`` on the final database (extracted wires).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08)
     - release 1.1 (r10)
   * - mean arrival at the port registers, slow / typical / fast
     - 3.74 / 2.36 / 1.59 ns
     - 2.44 / 1.55 / 1.05 ns
   * - spread between slow and fast
     - 2.15 ns
     - 1.39 ns
   * - port skew at slow
     - 0.198 ns
     - 0.212 ns
   * - levels from the port to a gate of synthesis, mean, compressor / channel / manager
     - 26.9 / 27.5 / 24.8
     - 13.5 / 12.2 / 13.2
   * - levels to the ungated and acknowledgment registers
     - 38 / 38
     - 21 / 21
   * - clock cells
     - 3,139
     - 2,884
   * - of which gates of synthesis / cluster buffers / padding
     - 921 / 1,126 / 317
     - 557 / 889 / 256
   * - of which trunk and node cells / builder's cells / leaves and matching cells
     - 44 / 728 / 0
     - 294 / 107 / 778
   * - clock wire
     - 232 mm
     - 209 mm
   * - clock network power over the workload window (typical, estimate)
     - 13.8 mW
     - 12.26 mW
   * - block power over the workload window (typical, estimate)
     - 51.3 mW
     - 49.63 mW
   * - idle power against full load, flops behind gates (typical, estimate)
     - 5.5%, 96.2%
     - 4.9%, 96.2%


SRAM reads bind the clock, and SRAM inputs need more hold than a nearby flop gives. The macro clock pins are therefore clocked early by design, and their capture flops sit at their pins and are clocked no earlier than the macro. In the final timing report of release 1.1 the macro clocks lead the registers that drive them by 1.00 to 1.11 ns at slow and 0.41 to 0.46 ns at fast. The worst hold slack into any SRAM input is +0.32 ns at slow and +0.11 ns at fast, on the descriptor macro, then replay banks 0 and 2.

The hold needs from the kit's Liberty, at a clock slew of 0.19 ns and the smallest data slew, are:

.. list-table::
   :header-rows: 1

   * - macro inputs
     - hold at slow
     - hold at fast
   * - address
     - 1.02 ns
     - 0.43 ns
   * - data and mask, ``1P_1024x64``
     - 1.11 ns
     - 0.43 ns
   * - data and mask, ``2P_512x32``
     - 1.09 ns
     - 0.42 ns
   * - enables
     - 0.57 ns
     - 0.28 ns

At an 8 ps clock slew the address hold is only 0.85 ns, and the real clock slew must be used. About 630 macro inputs carry these constraints. The clock-to-output of a launching ``sg13g2_sdfrbpq_1`` is about 0.27 ns at slow and 0.12 ns at fast.

Scan
----

The block has full scan. Every flop becomes ``sg13g2_sdfrbpq_1`` after the floorplan, and each clock gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, which keeps the gated clocks running during shift. The crossing's held words use the same flop with its reset tied inactive. In ``test_mode`` the reset synchronizers are bypassed, and ``scan_en`` gets its own buffer tree.

There are eight chains, stitched by placement after the first global placement. Chains 0 to 6 are on ``core_clk``, cut into strips of equal count from west to east, with 760 or 761 flops each, the 57 spare flops among them. Chain 7 is on ``ring_clk`` with 163. A load takes 761 cycles at 40 ns, about 30 us. No chain ends on a synchronizer's first stage.

Spare cells
-----------

The layout holds spare cells, so that a later change of function can be made in the metal layers alone. Right after global placement, the core is cut into squares of 200 um. Every square that holds at least 60 standard cells gets one group at the median of those cells, unless a macro or its halo covers that point. Squares cut short at the north and east core edges count too. A group has eight cells:

* ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_2``, named ``spare_<group>_<kind>``, with every input on the group's ``sg13g2_tielo`` and the outputs open;
* one ``sg13g2_sdfrbpq_1`` (``spare_<group>_flop``), with its data input tied low, its reset on the group's ``sg13g2_tiehi`` and its scan enable on ``scan_en``.

The logic cells and the tie cells are ``dont_touch``, so that no repair removes or resizes them. The spare flops are not, so that the clock tree reaches them. Scan stitching takes each spare flop into the chain of its strip. The clock tree script hangs it on the group tree of its region (the channel's inside the replay channel, else the compressor's or the replay's, whichever has its middle nearer), so that a change finds a gated clock beside it. A change that uses a spare flop reconnects its data input and, if needed, its reset, and leaves it in its chain.

The release 1.1 layout has 57 groups, listed with their places in the layout report ``spares.rpt`` and by region in *Cumbres-CMP integration notes*. Equivalence with the RTL, scan shift, gate simulation and LVS run with them in.

Release 1.2 patch
~~~~~~~~~~~~~~~~~

Release 1.2 adds ``WINDOW_FULL_SEEN`` and steps ``ID`` in the metal layers of the release 1.1 layout. ``make release-1.1`` rebuilds that layout from its commit (1a27de1) with eight layout threads and stops unless the DEF has the pinned hash. ``make patch`` then runs three scripts on it:

* ``eco/patch.tcl`` reconnects 16 spare logic cells and one spare flop from a table, cuts their inputs from the tie cells they need no more, and checks that no cell was added, removed, moved or resized. Every net whose pins change loses its wires, and the script stops if one of them had a wire on Via4 or above.
* ``eco/route.tcl`` routes those nets alone, within Metal1 to Metal4, in a scratch session in which every other net is held as special wires, and stops on any routing or antenna violation. Antennas are not repaired, so no diode is added.
* ``eco/splice.py`` puts their wires into the patched DEF and stops unless every other net, every cell and the supply grid are those of release 1.1 to the character.

The result becomes the fill stage of a flow folder of its own, from which the final report, the SPEF, the GDS and the views are made as for any layout. The new RTL's own layout (``make gds``) stays buildable as the start of the next change of the base layers.

The patch uses five groups, all in the middle of the die:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - function
   * - 34
     - ``a21oi`` (B1 tied low), ``nand2``, ``nor2``
     - outstanding count bits 6 to 3 all set
   * - 28
     - ``mux2`` (A1 tied high), ``a21oi`` (A2 tied high); ``inv``, ``nand2``
     - count bit 8 or 7, and the window not full; ``ID`` bit 1 set on an ``ID`` read
   * - 35
     - ``nand2``, ``a21oi`` (B1 tied low), ``sdfrbpq`` flop
     - next state of ``WINDOW_FULL_SEEN`` and its register
   * - 29
     - ``a21oi`` (B1 tied low), ``nand2``, ``nor2``, ``mux2`` (A1 tied high)
     - read access of ``STATUS``, and bit 18 of the answer word
   * - 24
     - ``nor2``, ``a21oi`` (B1 tied low), ``mux2`` (A0 tied low)
     - read of ``ID``, and ``ID`` bit 0 cleared

The logic reuses nets of the release 1.1 netlist: the outstanding count bits 8 to 3, the read access (access valid and not a write), the decode of address 8'h04, the decode of addresses 8'h00 to 8'h03 and of address bits 1:0, the write flag, and the answer word's next value for bits 0, 1 and 18, whose answer registers take the new nets on their D pins. The flop ``spare_35_flop`` keeps its scan connections, takes the synchronized core reset (``net5686``, a buffer of ``u_rst_core``'s output) on its reset pin, and moves its clock pin from its region's gated tree (``clock_tile_manager_b_b_a_local0``) to the ungated leaf ``clknet_leaf_5_clock_ungated``, 170 um south. That leaf and the old one have no wire above Metal4, so both are routed again within Metal4. The table in ``eco/patch.tcl`` gives every connection.

Sizes and margins
-----------------

Macro and core area
~~~~~~~~~~~~~~~~~~~

From the kit LEF sizes:

.. list-table::
   :header-rows: 1

   * - macro
     - area each (um²)
     - count
     - area (um²)
   * - ``2P_512x32``
     - 685.49 × 219.77 = 150,650
     - 2
     - 301,300
   * - ``2P_512x16``
     - 402.61 × 219.77 = 88,482
     - 2
     - 176,963
   * - ``1P_1024x64``
     - 784.48 × 336.46 = 263,946
     - 4
     - 1,055,785
   * - ``1P_256x32``
     - 416.64 × 118.78 = 49,488
     - 1
     - 49,488
   * - total
     - 
     - 9
     - 1,583,537

At the RTL freeze the synthesized netlist had 27,856 cells with 491,470 um², and the swap to scan flops added 78,324 um². The outline was sized for 52% then and is frozen since:

* core area (1,583,537 + 491,470 + 78,324) / 0.52 = 4.141 mm²,
* width √(1.5 × 4.141 mm²) = 2,492.3 um, snapped to whole sites of 0.48 um as 2,492.16 um,
* height 2,492.16 / 1.5 = 1,661.4 um, snapped to 440 rows of 3.78 um as 1,663.20 um,
* margins of 10 um rounded up to whole sites and rows, 10.08 um across and 11.34 um upward, which gives the die of 2,512.32 × 1,685.88 um.

The utilization was 51.95% at the floorplan then, and the macros take 38% of the core. The frozen outline is 2,512.80 × 1,685.88 um. In release 1.1 (run r10) the utilization is 52.04% at the floorplan, and the standard cells cover 0.665 mm² after the tree, the repairs and the spare cells, 54.2% in the final layout.

Channels and distances
~~~~~~~~~~~~~~~~~~~~~~

The replay block is 2 × 784.48 + 20 = 1,589 um wide and 2 × 336.46 + 160 = 833 um tall. The compressor block is 402.61 + 20 + 685.49 = 1,108 um wide and 2 × 219.77 + 120 = 560 um tall. Between them, where they overlap east-west, 1,663.20 − 560 − 833 = 271 um remain.

About 220 nets cross the middle of the replay channel eastward (estimate from net counts). They are the 128 data bits of the two west banks, about 80 write-data, address and enable bits for the two east banks, and a few credit and control nets. The horizontal layers Metal3 and Metal5 have a 0.48 um track pitch, which gives 333 tracks on each across 160 um. In the final layout global routing uses 11% of Metal3 and Metal5 over the whole block and ends without overflow.

From the clock root the replay channel's west mouth is about 1.6 mm along its trunk and the channel's east end another 1.57 mm east. The compressor channel's west mouth is about 1.5 mm from the root.

Timing budgets
~~~~~~~~~~~~~~

All figures are at slow with 0.3 ns of setup uncertainty. Port budgets count from the mean clock arrival at the port registers. SRAM access times are the kit's at a 0.19 ns clock slew and about 5 fF of load, with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - what is left
   * - ``in_`` inputs to their register
     - 10 − 4.0 − 0.3
     - 5.7 ns
   * - ``in_ready`` out of its register
     - 10 − 4.0 − 0.3
     - 5.7 ns
   * - ``in_valid`` to the compressor root gate
     - 5.7 − 3.2 earlier clock at the gate − 0.15 gate setup
     - about 2.4 ns for 1.5 mm of wire
   * - ``eg_`` outputs and ``ack_ready``
     - 10 − 5.5 − 0.3
     - 4.2 ns
   * - ``eg_ready``, ``ack_valid``, ``ack_data`` to registers or the ack gate
     - 10 − 5.0 − 0.3
     - 4.7 ns
   * - ``ring_`` in and out
     - 40 − 18 − 0.3
     - 21.7 ns
   * - scan ports in ``shift``
     - 40 − 10 − 0.3
     - 29.7 ns
   * - crossings
     - maximum delay
     - 10 ns
   * - replay bank to capture flop
     - 10 − 0.3 − 7.35 × 1.05 + 1.0 early clock
     - 1.98 + 1.0 ns
   * - history copy to capture flop
     - 10 − 0.3 − 6.62 × 1.05 + 1.0
     - 2.75 + 1.0 ns
   * - head bank to capture flop
     - 10 − 0.3 − 6.42 × 1.05 + 1.0
     - 2.96 + 1.0 ns
   * - descriptor (256x32) to capture flop
     - 10 − 0.3 − 5.20 × 1.05 + 1.0
     - 4.24 + 1.0 ns
   * - into SRAM inputs, setup
     - 10 − 0.3 − 1.0 early clock − 0.33 largest setup
     - 8.37 ns
   * - into SRAM inputs, hold at slow
     - 1.11 + 0.05 − 0.27 clock to output + 0.06 derate on the split clock paths
     - needs a lead of 0.95 ns, so the target is 1.0 ns
   * - into SRAM inputs, hold at fast
     - 0.43 + 0.05 − 0.12 + 0.03
     - needs about 0.39 ns
   * - bank select, 4:1 mux and up to 1.7 mm of wire
     - 10 − 0.3 − 0.4 clock to output − 0.1 setup
     - about 9.2 ns
   * - decision loop
     - about 6.2 ns at synthesis of the compressor group
     - 3.5 ns for routing and skew

The largest SRAM input setup at our slews (0.19 ns clock, up to 0.06 ns data) is 0.33 ns, on the enables. Address, data and mask setups are negative. The hold and setup tables are the kit's generic ones, and these SRAM margins are estimates.

The final timing report of the layout flow meets every budget on extracted parasitics: setup WNS +0.22 ns at slow and +3.13 ns at fast, hold WNS +0.21 ns at slow and +0.10 ns at fast, with no slew, capacitance or fanout violation. Sign-off timing has not yet run on this layout. At placement, before the tree, r02 missed the −0.5 ns target by 0.06 ns on the window's tail decode, and r03 brought the worst slack to −0.49 ns by building the acknowledgment masks from the tail of the cycle before.

Skid buffer
~~~~~~~~~~~

A read issued at the west mouth reaches the egress register four cycles later. When ``eg_ready`` falls, one cycle registers the new credit state at the east mouth and one more carries it back along the channel to the read issue. Up to 4 + 2 = 6 words can therefore arrive after the egress stops, and the read issue may hold no more credits than there are free skid entries. With six entries each credit also returns in time to keep one read a cycle going. Six words is both the least that is safe and the least that keeps eight bytes a cycle.

Replay latency
~~~~~~~~~~~~~~

From the registered replay address to the first word in the egress register is four cycles (the read stages above), as the replay unit bench measures. The interface allows 16 cycles from a selective acknowledgment on the port to the header on ``eg_data`` when the egress is idle. That covers the acknowledgment register, the window update, the pick of the oldest missing batch, the descriptor fetch (three cycles), the hand-over to the read issue and the four read stages. The ``workload`` run measures 12 cycles, which leaves four spare.

WINDOW and the descriptor depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WINDOW`` is the one sizing parameter, in the RTL package, and may be 128, 256 or 512. The first synthesis (r01) counted the logic cells of the synthesized netlist, buffers and ties aside, at each value:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - logic cells
     - descriptor macro
   * - 128
     - 26,430
     - 256x32, half used
   * - 256
     - 36,441
     - 256x32
   * - 512
     - 58,071
     - 512x32

The window costs about 75 cells a slot, half again as much as the 50 that we first estimated. 128 comes nearest the planned 31,000 cells (4,570 under, against 5,441 over at 256), so ``WINDOW`` is 128 rather than the 256 of the plan. The kit has no 128-deep single-port shape, so the descriptor macro stays the 256x32 shape with half of its rows unused. A descriptor row uses 20 of its 32 bits (start 12, word count 8).

Buffer reservation
~~~~~~~~~~~~~~~~~~

The largest batch is 130 words (header, 1,024 / 8 = 128 payload words, trailer). The room signal is registered and the compressor pipeline holds bytes already taken, and an input byte once taken must not stall inside the engine, because the decision loop cannot wait. When room falls, the open batch may still grow to 130 words, and the bytes in flight may close it on the limit and open one more. The sequencer therefore keeps 2 × 130 = 260 words free beyond what is in use, which is 6% of the buffer.

Window reservation
~~~~~~~~~~~~~~~~~~

Every chain end that the framer has taken closes a batch, and each batch takes a window slot when it is posted. When room falls, the compressor pipeline may still hold about 20 cycles of input, and with chain ends taken three cycles apart at the closest that is at most seven batches. We keep eight slots for them, and one more that always stays free so that a full window never looks empty. Admission therefore needs nine free slots, and the input stops once 120 slots are in use.

With 260 words and nine slots reserved, the buffer bounds the outstanding data before the window does whenever batches average more than (4,096 − 260) / (128 − 9) = 32 words. At full input rate with incompressible data (2.25 bytes a cycle on the egress, batches at the 1 KB limit), the usable 3,836 words (30,688 bytes) cover about 13,600 cycles (136 us) of acknowledgment round trip before the input stops. Short chains stop the input at 120 batches first.

Sequence space and the power of two
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 16 bits. An acknowledgment is in range when (*n* − tail) modulo 65,536 is below the number of batches outstanding, which is unambiguous because ``WINDOW`` is far below 32,768. The space wraps no sooner than once in 65,536 × 3 = 196,608 cycles (about 2 ms, at the smallest batch of three words sent at one word a cycle). An acknowledgment would have to be about 2 ms late to be taken for a current one.

Descriptors and window bits are indexed by sequence number modulo ``WINDOW``. Slots stay continuous across the wrap only if 65,536 modulo ``WINDOW`` is 0, that is if ``WINDOW`` is a power of two. With 384, for example, 65,536 modulo 384 is 256, and batches 65,408 and 128 share slot 128 while both are outstanding.

Largest accepted distance
~~~~~~~~~~~~~~~~~~~~~~~~~

A history row is overwritten when the write side reaches a position 2,048 bytes later. Let the lead be the number of positions after *p* that are already written when the macro samples the read for *p*. A byte at *p* − *d* is intact at that moment if *p* − *d* + 2,048 lies beyond the written positions, that is if *d* ≤ 2,047 − lead. The words of step *p* are read in the cycle that writes the bytes at *p*\ +4 and *p*\ +5, so the lead is 5 and the largest accepted distance is 2,042. A write to the same word in the same cycle is caught by the collision rule. The window loses 5 of its 2,047 positions.

Other figures
~~~~~~~~~~~~~

* The retransmission timer is 22 bits (16-bit interval × 64). Its default is 256 × 64 = 16,384 cycles (164 us) and its longest 4,194,240 cycles (41.9 ms).
* The head sweep takes 512 cycles. With 2 cycles of synchronizer and one of wake-up, the four-state simulation takes the first word 515 cycles after the release, inside the 540 that the interface states.
* A register answer leaves 8 or 9 ring cycles after the request's last byte on a quiet ring, well inside the 40 ``ring_clk`` cycles of the interface.

Changes from the architecture plan
----------------------------------

We depart from *Cumbres-CMP architecture plan* in the following, each with the case or run that shows it:

* **WINDOW.** The plan puts ``WINDOW`` at 256. At 256 the first synthesis has 36,441 logic cells against the planned 31,000, and at 128 it has 26,430 (r01), so ``WINDOW`` is 128 and half of the descriptor macro is unused. The derivative ``cumbres_cmp_w256`` holds 256 (see Derivative W256), with 36,504 logic cells at its first synthesis, so the plan's 31,000 cells at 256 are about 5,500 short.
* **Derivative outline.** The plan sizes the derivative at 52% of its first synthesis. We size it at 52% of the netlist at its RTL freeze, which includes the timing fix of Timing at 256 slots and is 0.2% smaller in area. The die is 3.4 um narrower than the first synthesis would give.
* **Replay read access.** The plan takes 7.64 ns, which is the kit's figure at an 8 ps clock slew. At a real clock slew of 0.19 ns the access is 7.35 ns, or 7.72 ns with the late derate. We budget 1.98 ns plus the early clock.
* **Early clock lead.** The plan asks for at least 0.9 ns. The case of data hold into a ``1P_1024x64`` (1.11 ns at an 8 ps data slew, plus 0.05 ns of uncertainty, less 0.27 ns of clock to output, plus about 0.06 ns of derate on the clock paths after they split) needs 0.95 ns, so we aim at 1.0 ns. The final timing report shows 0.94 to 1.16 ns, with the history copies at 0.94 ns, and every macro input meets hold at both corners.
* **SRAM input setup.** The plan quotes up to 0.85 ns, the kit table's value at 0.6 ns slews. At our slews it is at most 0.33 ns, which leaves the setup side of the early clock ample margin.
* **Acknowledgment valid bit.** The plan puts the acknowledgment input register behind a gate enabled by ``ack_valid``. If its valid bit sat there too, it would stay 1 after the last acknowledgment and the same acknowledgment would be applied again in each cycle, keeping the replay gate open. The valid bit is on the ungated clock.
* **Register crossing.** The plan resets the crossing's flops in both domains by both resets. An asynchronous clear of a held word during a register write could corrupt the configuration. Each side's flops are reset only by its own reset, and the other side's reset reaches it as a synchronized ready flag that blocks requests and answers (see Resets).
* **Not-ready after a core reset.** The plan answers not-ready until the synchronized core reset clears. The core's ready flag must also cross back, and the first top-level run stopped at the first register access after reset. Requests are now answered not-ready for about 11 ring cycles after the release, and *Cumbres-CMP interface* allows 16.
* **Ring pass-through.** The plan does not count the slave's delay on the ring. The slave must see the hop count behind a command byte before it forwards the command, so a byte leaves three ring cycles after it arrives, and each engine adds three cycles to the ring's round trip.
* **Admission and chain ends.** The plan bounds the input by buffer space. A run of one-byte chains closes a batch for every input word, so up to seven batches can be inside the compressor when room falls, and each needs three buffer writes for its one payload word. Room therefore also needs nine free window slots and a nearly empty payload queue, and the framer takes chain ends three cycles apart, which *Cumbres-CMP interface* states at the port.
* **Insertion delay.** From the plan's distances we estimated 1.6 to 1.9 ns at slow. At release 1.0 (run r08) the port registers saw a mean clock arrival of 3.74 ns at slow, because the groups' trees were built from one far tap each and every other group was padded to the slowest (see Insertion delay of the release 1.0 tree). Release 1.1 builds the groups' trees by script and brings it to 2.44 ns at slow, 1.55 ns at typical and 1.05 ns at fast (run r10). That is still above the plan: the groups reach their tiles by 2.26 ns before padding, but the odd replay banks take their clock 1.36 ns after the pin, over 2.8 mm of trunk by the channel's west mouth, and their address registers need 1.0 ns of lead for hold, so every group is padded to 2.36 ns. A clock entering the replay channel from the east, or a hold margin at the SRAM address pins taken by delay cells on about 630 inputs instead of by clock lead, would bring it nearer the plan; we did neither in this release.
* **Compressor logic.** The plan places the framer at the compressor channel's west mouth and the decision loop at its east mouth. The placer puts the compressor logic south of the compressor macros and leaves the channel nearly empty (see the figure under Floorplan). Timing closes this way, so we have not forced the logic into the channel. The compressor trunk ends at the middle of the compressor registers instead of at the channel's mouth.
* **Window full at release 1.2.** The change of function of release 1.2 asks for ``WINDOW_FULL_SEEN`` to be set when the outstanding count equals the window. Admission keeps nine slots free, so the count never gets there (the ``wrap`` run holds the input at no more than 124 outstanding batches with every acknowledgment held back), and the bit would never be set. We set it from ``WINDOW`` − 8, where the window alone holds input back (see Register-ring slave and counters).
* **Global-route derating.** We kept the plan's channel widths and route with no derating on any layer. With the derating of the kit notes (0.65, 0.5 and 0.15) the first global route overflowed by 5,255 tracks, in the channels, the bank gap and the strips beside the compressor macros. Any derating left a few tracks over in the 20 um gap between the replay banks, which carries the manager's nets into the channel. Without derating the final layout routes with no overflow and no detailed-routing violations.
* **North pin order of the derivative P125.** The plan keeps the same order along each edge and also puts ``core_clk`` at the west end of the north pin stretch, and the two cannot both hold, because the grade has ``core_clk`` between ``core_rst_n`` and ``ring_clk``. ``core_clk`` takes the west end, nearest the compressor block and the replay column's north-west corner where the trunks turn, and the other 37 north pins keep the grade's order east of it (see Pin places and order). A root at the east end would lengthen the trunk to the replay banks past the 2.5 ns arrival bar (review row N1).
* **Clock tree of the derivative P125.** The plan keeps the grade's tree and moves only its trunks, with the lead of 1.0 ns for every macro. On the portrait floorplan that tree set the register target at 2.601 to 3.108 ns at slow (runs r47 and r49 in run record r47), because its group trees span the tall west band. The target of 2.352 ns needs trunks by area, copies of gates whose registers stand in two areas of the column, repeaters 1,000 um apart, a second root buffer for the fanout limit, and the plan's fallback for banks 0 and 1 from the start (lead 0.6 ns, capture lag 0.8 ns), since with the grade's lead their 2.78 mm trunk alone set the target at 2.394 ns (run r51).
* **Clock power of the derivative P125.** The plan estimates the cost of release 3.0's clock cells at most 3.0 mW. The portrait tree's clock network draws 4.6 mW more than release 3.1's (14.93 against 10.33 mW, run r54), with the extra trunks and gate copies, and ``power_mw`` is 57.26 mW, 0.74 mW under the bar.
* **Placement regions of the derivative P125.** The placer keeps other cells out of a placement region, so a region is not a guide: the ring unit's region is a strip at the corner's west side and the descriptor's capture flops stay out of the manager's region (run r50).

Derivative W256
---------------

``cumbres_cmp_w256`` is the same design at ``WINDOW`` = 256, for channel programs of short chained frames, whose batches of three to five words fill a window of 128 long before they fill the buffer. It keeps the nine macros, the ports, clocks, modes, port prefixes, pin edges and pin order of ``cumbres_cmp``, and it gets an outline of its own. Release 1.2 of the base stays as released: the base and the derivative build from the same RTL files, and up to release 2.0 every change for the derivative sat under a ``generate`` on ``WINDOW`` whose 128 arm was the release 1.2 code. The timing changes of the S125 grade apply to every design (see Speed grade S125). Releases 1.2 and 2.0 are rebuilt from their own commits, and release 2.1 from release 2.0's with the mends of the shared RTL (see What each design builds at this commit).

Building each design
~~~~~~~~~~~~~~~~~~~~

Each design has a make include in ``designs/`` and a design JSON. The make include names the top, the design JSON, the build folder, the frozen outline and the layout that sign-off judges, and ``make DESIGN=cumbres_cmp_w256 TARGET`` builds the derivative. The design JSON gives the sources, the bench and the defines, which synthesis, the equivalence reference, the simulations and sign-off all read.

.. list-table::
   :header-rows: 1

   * - item
     - ``cumbres_cmp``
     - ``cumbres_cmp_w256``
   * - design file
     - ``designs/cumbres_cmp.mk``, ``design.json``
     - ``designs/cumbres_cmp_w256.mk``, ``designs/cumbres_cmp_w256.json``
   * - defines
     - none (``CMP_WINDOW`` defaults to 128)
     - ``CMP_W256`` and ``CMP_WINDOW=256`` for the RTL, ``CMP_TOP=cumbres_cmp_w256`` and ``CMP_WINDOW=256`` for the bench
   * - build folder
     - ``build``
     - ``build/w256``
   * - sign-off configuration
     - ``signoff/cumbres_cmp.toml``
     - ``signoff/cumbres_cmp_w256.toml``
   * - layout judged by sign-off
     - the S125 grade's layout in ``build/s125``, under the base's constraints (see What each design builds at this commit)
     - the design's own layout (``make DESIGN=cumbres_cmp_w256 gds``), release 2.1's in ``build/release_2_1``

``rtl/cumbres_cmp.sv`` names its module ``cumbres_cmp_w256`` under ``CMP_W256`` and stops elaboration unless the window is then 256, so the netlist, DEF, GDS, LEF and Liberty cell of the derivative are ``cumbres_cmp_w256`` and one chip library can hold both. Both sign-off configurations include ``signoff/cumbres_cmp_common.toml``, which holds the modes, macros, scan ports, crossings and power window that the two designs share.

Window, sequence and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules are those of Window reservation and Sequence space and the power of two, at the derivative's window:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cumbres_cmp``
     - ``cumbres_cmp_w256``
   * - ``WINDOW``
     - 128
     - 256
   * - free slots needed for input, input stopped at
     - 9, 120 in use
     - 9, 248 in use
   * - ``WINDOW_FULL_SEEN`` set at
     - 120 or more
     - 248 or more
   * - the window binds before the buffer below
     - (4,096 − 260) / 119 = 32 words a batch
     - (4,096 − 260) / 247 = 15.5 words a batch
   * - sequence numbers
     - 16 bits, 128 slots
     - 16 bits, 256 slots
   * - descriptor rows written
     - 128 of 256
     - 256 of 256
   * - ``ID``
     - 32'h434D_5002
     - 32'h434D_6002

The sequence space stays 16 bits. At most 256 batches are outstanding, far fewer than the 32,768 at which a range check modulo 65,536 would become ambiguous, and 256 divides 65,536, so slots stay continuous across the wrap. The descriptor macro is indexed by sequence number modulo ``WINDOW`` as before, and at 256 every row holds a batch. The row format (start in bits 11:0, word count in bits 19:12) and the port's priority order do not change. The window state in flops doubles, to 256 acknowledged bits, 256 missing bits and 256 replay distances of 8 bits.

Firmware tells the designs apart by ``ID`` bits 15:12, which give log2(``WINDOW``) − 2 (*Cumbres-CMP interface*, Registers). Both designs carry version 12'h002.

Timing at 256 slots
~~~~~~~~~~~~~~~~~~~

The first placement of the derivative (slow corner, scan flops and clock gates in, OCV derates and 0.3 ns of uncertainty, before any timing repair) missed by 0.88 ns. Three groups of paths failed:

.. list-table::
   :header-rows: 1

   * - path
     - endpoints
     - placed slack, RTL of release 1.2
     - placed slack, with the fix
   * - ``u_sequencer.batch_open`` to ``u_sequencer.crc_state`` (the CRC step)
     - 32
     - −0.88 ns
     - −0.53 ns
   * - ``u_replay.u_ack_in.ack_seq`` to ``u_replay.u_manager.next_acked``
     - 1
     - −0.67 ns
     - above +0.2 ns
   * - ``u_window.tail`` to ``u_window.missing``
     - 192
     - −0.62 ns
     - above +0.2 ns

The second and third are the window. ``next_acked`` takes ``watch_acked``, whose cumulative case ANDed the 256-bit mask from the registered tail to the acknowledged slot with a one-hot decode of the watched slot and ORed the 256 bits. The timer's path took ``tail_acked`` through a 256-bit one-hot decode of the tail and a 256-bit OR, and then fanned ``timer_mark`` out to every missing bit. At 256 slots the derivative reads both bits by slot number (``acked[watch_slot]``, ``acked[tail_slot]``) and checks the cumulative range as (watch − registered tail) mod ``WINDOW`` ≤ (acknowledged − registered tail) mod ``WINDOW``, which selects exactly the slots of the mask. The fix costs nothing at the ports (no cycle, no latency) and nothing in area: the derivative's netlist has 685 fewer logic cells and 5,436 um² less cell area than with the 128 code. Up to release 2.0 the 128 arm kept the release 1.2 code. The S125 grade's window change serves both windows and replaces both arms.

The CRC step is the base's own worst path, at −0.70 ns in the base's placement with the same flow, and 0.18 ns longer in the larger outline. Repair after the tree closes it in both designs, so it has no fix in the RTL. After the fix the derivative's placement misses by 0.53 ns, 5.3% of the period, with a total of −7.9 ns over 45 endpoints; the next path is the read issue's ``current_seq`` into the manager's ``entry_seq`` at −0.20 ns.

Cell count and outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's first synthesis, with the release 1.2 RTL at ``WINDOW`` = 256, has 38,585 cells, 36,504 of them logic cells, and 6,972 flops. With the timing fix it has 37,884 cells, 35,819 logic cells. That is 9,548 logic cells (36%) and 1,543 flops more than the base's 26,271 and 5,429, mostly the window state. The planned size of 31,000 cells, which the plan set for a window of 256, is corrected to 36,000 logic cells for the derivative. Sign-off's ceiling of 62,000 cells holds for both designs.

The outline is sized from the netlist at the RTL freeze as for the base (see Macro and core area):

* core area (1,583,537 + 639,552 + 101,200) / 0.52 = 4.470 mm², with the cell area of the netlist and the extra area of its scan flops,
* width √(1.5 × 4.470 mm²) = 2,589.3 um, snapped to whole sites as 2,589.12 um,
* height 2,589.12 / 1.5 = 1,726.1 um, snapped to 457 rows as 1,727.46 um,
* the same margins of 10.08 and 11.34 um, which give the die of 2,609.28 × 1,750.14 um (4.567 mm²).

The utilization is 51.97% at the floorplan. In the base's outline the derivative would start at 56.1%. The first synthesis, before the fix, would have given a die of 2,612.64 × 1,750.14 um. The macros are placed by the base's script, flush with the core edges as in Floorplan, and the pins stand on the same edges in the same order.

Placement and routing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: figures/w256_placement.png
   :width: 100%

   ``cumbres_cmp_w256`` after detailed placement, with the macros and the TopMetal1 stripes.

The window state forms the large cluster north of banks 2 and 3 and west of the ``ack_`` pins. The 10th to 90th percentiles of the window's 2,841 named cells span x 1,720 to 2,336 um and y 1,009 to 1,527 um, against 1,878 to 2,347 and 1,074 to 1,399 um for the base's 1,304. The cluster grew west and south. Its north-east corner lies about 270 um west of the ``ack_`` pins (x 2,609 um, y 1,478 to 1,610 um) and about 90 um below the descriptor macro (x 2,182.56 to 2,599.20 um, y 1,620.02 to 1,738.80 um). The acknowledgment input register, whose 28 named cells centre at (1,839, 1,518) um, sits along the top of the window at the height of the pins. The rest of the manager sits west of the window, toward the replay channel's west mouth.

.. figure:: figures/w256_congestion.png
   :width: 100%

   Routing congestion of the derivative after the tree, drawn by the open layout tool from its own global route of ``4_cts.def`` (colour relative, red fullest). The flow's global route is the one that the layout uses.

The flow's global route ends with no overflow. It uses 14.6% of the routing resources, against 11.4% in the base, and 1.4% of the die is above what detailed routing can fill. The fullest gcell (122%) lies at (1,771 to 1,800, 619 to 648) um, in the 20 um gap between banks 2 and 3, where the manager's nets from the window cluster go down into the replay channel. The picture shows the same places: the window cluster, the replay channel and the compressor channel's mouth. Detailed routing ends with no violation.

First full pass
~~~~~~~~~~~~~~~

From a clean checkout of commit 8b7c275, ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--record`` synthesized the derivative, laid it out with the base's flow (scan in eight chains, clock gating, the project's own clock tree, routing, GDS, spare cell groups by the base's rule) and ran the whole sign-off in both modes at every corner: **SIGNOFF PASS**, 30 passed, with ``frozen``, ``rebuilt`` and ``levels`` not applicable and ``record`` written (run r14). No item failed, so the derivative has no pending row. The project's own four-state, power-ratio and figures runs stopped on the bench's default top name in that run. With the bench's defines passed to the simulator they pass, and run r17 repeated the whole run from a clean checkout of commit 94eaf4e against the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - bar of the base's release
     - ``cumbres_cmp_w256`` (r14)
     - ``cumbres_cmp`` release 1.2 (r12)
   * - setup slack at slow
     - not negative
     - +0.462 ns
     - +0.521 ns
   * - hold slack at fast
     - at least +0.05 ns
     - +0.087 ns
     - +0.059 ns
   * - mean clock arrival at the port registers, slow / typical / fast
     - at most 2.5 ns at slow
     - 2.453 / 1.565 / 1.063 ns
     - 2.437 / 1.550 / 1.048 ns
   * - port skew
     - at most 0.25 ns
     - 0.167 ns
     - 0.212 ns
   * - idle against full load, flops behind gates (typical, estimate)
     - at most 15%, at least 90%
     - 4.4%, 97.0% (``make power-ratio``)
     - 5.0%, 96.2%
   * - static IR drop
     - 3%
     - 0.06%
     - 0.06%
   * - block power, workload window (typical, estimate)
     - 
     - 52.91 mW
     - 49.64 mW
   * - logic cells, placed cells
     - 62,000 at most
     - 35,819, 49,945
     - 26,271
   * - outstanding batches with acknowledgments held back
     - at least ``WINDOW`` − 8
     - 252 (bar 248)
     - 124 (bar 120)

The insertion delay is 47 ps under the release bar of 2.5 ns, against 63 ps in the base, because the die is 96 um wider and 64 um taller and the tree's trunks are longer. Register skew inside the replay branch is 0.739 ns at slow in the flow's report, against the port registers' 0.167 ns, which the port skew bar judges.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 5b66969, with the outline 2,609.28 × 1,750.14 um (``FROZEN_OUTLINE`` in ``designs/cumbres_cmp_w256.mk``). A later change of the RTL needs a reason from a report, a review or a failing test. One has been made since: the top's module name is written out under the define ``CMP_W256`` instead of taken from a macro (commit bfd27af), because sign-off's mutant build finds the top by its name in the text and caught no mutant with the macro. The netlists of both designs have the same cell counts as before.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the derivative of the frozen RTL and outline, as its own cell beside the base. Its limits hold the die area as a goal (4,565,600 to 4,567,600 um²), and its sign-off target makes the hand-off views by the base's rules, reads them back, and then runs the whole sign-off and the own checks, the library check among them. The base's release views and the derivative's are read as one library by ``make library-check`` (see *Cumbres-CMP integration notes*, Two cells in one chip library).

From a clean checkout of commit 55513ae, ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--release`` ended in **SIGNOFF PASS** with nothing open (run r22), and the base's release run from a clean checkout of the same commit passed as well, with its patched DEF equal to run r12's (run r23). The kit's extra DRC rules were run on run r22's routed layout with ``--only drc`` and a folder of their own (run r24). The first release run of the derivative, r18 at commit 4c637e2, made the same DEF and passed sign-off, but its library check failed on a fault of the make rules, fixed in commit 55513ae (see the run record of release 2.0). The release bars of the base hold on the derivative:

.. list-table::
   :header-rows: 1

   * - bar
     - limit
     - ``cumbres_cmp_w256`` (r22)
   * - mean clock arrival at the port registers, slow
     - at most 2.5 ns
     - 2.453 ns (1.565 typical, 1.063 fast)
   * - port skew at slow
     - at most 0.25 ns
     - 0.167 ns
   * - hold slack at fast
     - at least +0.05 ns
     - +0.087 ns
   * - idle against full load, flops behind gates (typical, estimate)
     - at most 15%, at least 90%
     - 4.4%, 97.0%

The release record of the derivative, from run r22's own checks, is the same as the base's: the withdrawn 2048x64 shape is absent from the synthesized and final netlists, the GDS and the platform copy (``make DESIGN=cumbres_cmp_w256 withdrawn-shape``), the replay read latency is 4 cycles in the replay read bench, and the idle standard-cell power is 4.4% of the full load of the sustained workload (1.46 against 33.44 mW). Nothing in the tree or its buffers changed for the release, so the insertion delay keeps its 47 ps under the bar.

Speed grade S125
----------------

The S125 grade is the base design, ``WINDOW`` = 128 with release 1.2's function and ``ID``, closed with ``core_clk`` at 8.0 ns (125 MHz) in a new base layer. It is a drop-in for release 1.2: the cell is ``cumbres_cmp``, with release 1.2's ports, pin places, pin order, outline and TopMetal1 supply pins. The rates in bytes a cycle stay, so sustained input is 250 MB/s and replay 1,000 MB/s. The ring clock and the shift mode stay at 40 ns, and the port budgets keep their share of the cycle.

Building the grade
~~~~~~~~~~~~~~~~~~

``make DESIGN=cumbres_cmp_s125 TARGET`` builds the grade in ``build/s125``. Its design file names the grade's SDC files, which take their numbers from ``constraints/budgets_s125.tcl``, and runs the top-level testbench with ``+period_ns=8 +ring_period_ns=40``, so that the bench crosses the ring at the new ratio of 5:1.

.. list-table::
   :header-rows: 1

   * - item
     - 100 MHz (releases 1.2, 2.0, 2.1, 3.2)
     - S125
   * - ``core_clk`` in ``func``
     - 10.0 ns
     - 8.0 ns
   * - ``in_`` in and out
     - 4.0 ns
     - 3.2 ns
   * - ``eg_``, ``ack_`` in, out
     - 5.0 ns, 5.5 ns
     - 4.0 ns, 4.4 ns
   * - crossings and reset release
     - 10 ns
     - 8 ns
   * - ``ring_clk``, shift mode, ``ring_`` budgets
     - 40 ns, 40 ns, 18 ns
     - the same
   * - sign-off configuration
     - ``signoff/cumbres_cmp.toml``
     - ``signoff/cumbres_cmp_s125.toml``, with ports, pins, pin order and outline frozen against release 1.2's DEF

First placement at 8 ns
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 was placed at 8 ns with scan flops, clock gates, 5% OCV and 0.3 ns of setup uncertainty (run r26, commit b53f4c1). ``make placed-timing`` reads the placement's estimated wires at slow, before any timing repair, with ideal clocks and the macros' planned lead of 1.0 ns as ideal latency. The testbench passes at 8 ns as it stands (16 of 16, window peak 124).

.. list-table:: r26, setup slack at slow at placement, by unit
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack
   * - ``u_sequencer``
     - 32
     - −1.354 ns
   * - ``u_compressor``
     - 148
     - −0.738 ns
   * - ``u_replay``
     - 2
     - −0.277 ns

.. list-table:: r26, path classes under +0.5 ns
   :header-rows: 1

   * - class (start → end)
     - worst
     - ends under 0
     - cause
   * - sequencer ``batch_open`` → ``crc_state``
     - −1.354
     - 32
     - ``cmp_crc64`` is written as 64 serial bit steps, and synthesis keeps about 25 levels of XOR behind the data select
   * - packer ``p1_bits`` → ``cmp_busy``, ``queue_data``, ``queue_valid``, ``partial``
     - −0.738
     - 146
     - the batch-limit compare sits ahead of the end marker, the window shift, the fill sum and the queue slot select in one cycle, and the wake term ``busy_next`` waits for the queue's next state
   * - match ``s3_lane`` → near ``near0_distance``, ``near1_distance``
     - −0.545
     - 2
     - the lane select of the 16-byte copy fans out to 60 byte compares, followed by the run reach and a linear priority over 15 distances
   * - ``ack_seq`` → manager ``next_acked``
     - −0.277
     - 1
     - the acknowledgment register drives the window compare and a 128-way select of the acknowledged bits with a 0.65 ns slew
   * - manager ``sent_end`` → window ``tail``
     - −0.051
     - 1
     - the tail's advance compares against the sent range
   * - window ``tail`` → ``missing``
     - +0.059
     - 0
     - the mask from the tail is decoded in the same cycle as the update of 128 missing bits
   * - ``s2_head`` → history copy 1 enable
     - +0.118
     - 0
     - the candidate checks on the captured head word gate the history read enable and address
   * - ``current_seq`` → ``entry_seq``
     - +0.191
     - 0
     - the read issue's sequence number is compared across the scheduler's entries

The macros' read paths cannot be judged at placement. With ideal clocks and no lead the replay banks' capture is −0.968 ns (banks 1 and 3) and the history capture −0.200 ns, and with the lead as ideal latency the banks' capture is +0.032 ns. The clock gates' enables do not show before the tree either, since a gate's clock comes earlier than its registers' only once the tree is built.

The trial went on through the tree and the global route with the stock repair (run r26). After the tree's repair the slack at slow is +0.190 ns on the estimated wires, and at the global route it is −0.390 ns, with 7 tracks of overflow. The worst path there is not one of the classes above: the history capture flops stand on the far side of history copy 1 from its pins, where global placement pulled them toward the decision logic, and each read bit runs round the macro (0.263 pF behind a drive-1 buffer, −0.453 ns). The other macro paths pass at the global route: the replay capture at +0.34 ns and the head bank enable at +0.16 ns.

RTL timing changes
~~~~~~~~~~~~~~~~~~

Each class was fixed at its cause, and none needed a stage. Every change keeps each port-visible cycle: the equivalence tool proves the changed CRC, packer, near compare and whole compressor equal to release 2.0's at their ports and macro pins, the compressor from reset (``make unit-equiv-cmp_crc64``, ``unit-equiv-cmp_packer``, ``unit-equiv-cmp_match_near``, ``unit-equiv-cmp_compressor``, run r35; ``make unit-equiv-selftest`` plants a changed CRC polynomial bit, which is found). The match unit alone is not equal with free inputs: its lane-1 continuation address takes the lane-0 position as even, which the framer always gives, so it is proved inside the compressor. The replay window was run in lockstep with the code before through the replay unit benches at both windows, and the locked testbench passes at 8 ns as it stands. The equivalence tool did not decide the replay side against release 2.0's from reset: ``make unit-equiv-cmp_replay`` ended inconclusive when its search used up its share of the hour (2,437 s), with no relation between the registers found and no difference seen at the ports in its random runs (run r35). The replay changes therefore rest on the lockstep run, the replay unit benches and the locked bench, not on a proof.

.. list-table:: Setup slack at slow at placement, r26 (release 2.0's RTL) against r28 (the grade's RTL)
   :header-rows: 1

   * - class
     - r26
     - change
     - r28
   * - ``batch_open`` → ``crc_state``
     - −1.354
     - The CRC-32 over a word is written as a matrix: each state bit is the parity of its row of state and data bits, built at elaboration from the serial form, so synthesis makes balanced XOR trees.
     - +0.500
   * - packer → ``queue_data``, ``partial``, ``cmp_busy``
     - −0.738
     - The batch-limit compare is the carry of ``batch_bits`` + ~``close_at`` + step, the limit's end marker is shifted into the window by its own shifter, and the sum, word, kind, count and queue state are formed for both outcomes and selected last. The wake term is an OR of registers.
     - +0.485, +0.896, +1.118
   * - ``s3_lane`` → ``near0_distance``, ``near1_distance``
     - −0.457, −0.545
     - Each copy byte is compared with each lane, and the lane's alignment then picks one bit per distance. The nearest distance of each run length is found by a tree.
     - +1.147, +1.422
   * - ``s2_head`` → history read enable
     - +0.118
     - The first stage registers each lane's lowest accepted position and whether that window wraps, so the head check is 11-bit tree compares on both banks in parallel with the bank selected last.
     - +1.105
   * - ``ack_seq`` → ``next_acked``, window ``tail``, ``missing``
     - −0.277, −0.051, +0.059
     - An acknowledgment is stored as its slot masks and, apart, its range check, and the window's bits are the stored bits ORed with the masks that passed (from release 3.1 one mask register holds either the range of a cumulative acknowledgment or the marks of a selective one, see Power and area recovery, release 3.1). Each slot keeps the slot *r* of Replay manager, so a selective mark is a plain comparison, and lookups read by slot number.
     - +1.922, +0.924, +2.382

The grade's base netlist has 28,503 logic cells against 26,271 in release 1.2 (r28), mostly the replay window's stored masks (about 300 flops) and the parallel outcomes of the packer.

The three internal budgets are met without a stage:

* Window reservation. No stage is added between the input register and the descriptor post, so the span of input in flight when room falls stays about 20 cycles (at most 24 with chain ends three cycles apart), and the eight reserved slots still cover it. The ``wrap`` run stops the input at exactly 120 outstanding batches on the RTL and on the synthesized and final netlists (sign-off's ``bench`` and ``gatesim``, r28).
* History lead. No stage is added in the match search. The history read still samples in the cycle that writes *p*\ +4 and *p*\ +5, so the lead is 5 and the largest accepted distance 2,042. The unit bench ``cmp_match_bound_tb`` puts head hits at 2,042 and 2,043 on both lanes across the history wrap, and fails on a copy with the bound one too large.
* Acknowledgment timing. No stage is added on the acknowledgment, window or scheduler path, so the cycle rules of Replay manager stand as written: an acknowledgment taken at edge *a* applies at *a*\ +1 and cancels a header read issued at *a*\ +2 or later, an expiry is recorded only with no acknowledgment pending, and a commit checks the acknowledged bit again. The pipeline model needs no change and passes (12 of 12), and so does the replay read bench, which catches a commit one cycle late.

Floorplan, capture flops and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We keep the macro places of release 1.2. The ports and pin places are release 1.2's, so the compressor block stays at the channel whose west mouth holds the ``in_`` pins and the replay block at the channel whose east mouth holds the ``eg_`` pins. The south-west quadrant stays empty of cells at 8 ns as at 10 ns. The congestion map of the trial's clocked placement (r27) is hot in the replay manager's window logic north of the banks and in the two channels, and nowhere near that quadrant, so moving a macro block into it would lengthen the paths from the frozen pins without relieving either hot spot. The routed trial met 8 ns without overflow at the global route.

Two placement rules are new, and both serve every design:

* A register that takes a macro output on its D pin is placed beside that pin on the channel side after global placement (392 flops). In the first trial the placer had pulled the history capture flops to the far side of history copy 1, and each read bit ran round the macro.
* Each port's buffer stands beside its pin, and the port nets are kept from later repairs. In the grade, a buffer whose pin had more gate or diffusion area in release 1.2's LEF is sized up to reach it. This keeps the pin antenna data of *Cumbres-CMP integration notes* from growing against release 1.2 (see Open points).

Clock tree and SRAM clocks at 8 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro lead stays at 1.0 ns. The replay banks' data reaches their capture flops 7.7 ns after the macro's edge at slow, so that lead leaves the capture about 0.2 ns short at 8 ns, and each 0.1 ns more of lead would add 0.1 ns at the port registers. The capture flops therefore get tiles of their own on the channel trunk, and the balance after the tree pads them to the common target plus 0.4 ns (``CLOCK_CAPTURE_LAG`` in the grade's design file, 0 elsewhere). The stage from the capture flops through the 4:1 mux to the egress register gives up those 0.4 ns of its 7.2 ns. The routed trial (r28) has the port registers' mean insertion at 2.428 ns at slow, the leads at 1.05 to 1.19 ns at slow and 0.41 to 0.49 ns at fast, and hold into every macro input at least +0.30 ns at slow and +0.11 ns at fast. In the release run r33 the port registers' mean insertion is 2.469 ns at slow, 1.577 ns at typical and 1.071 ns at fast, with a port skew of 0.207 ns; the leads are 1.077 to 1.140 ns at slow and 0.452 to 0.509 ns at fast; hold into every macro input is at least +0.310 ns at slow and +0.158 ns at fast. The replay capture flops' setup from the banks is +1.067 ns at slow and their worst hold +0.161 ns at fast (``make final-timing``, the flow's extraction).

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench runs at 8 ns for ``core_clk`` and 40 ns for ``ring_clk`` and passes as it stands on the RTL and on the synthesized and final netlists (sign-off's ``bench`` and ``gatesim``, 16 of 16 and 24 of 24 in run r33): window peak 124, stop at exactly 120, replay latency 12 cycles, 2.0, 8.0 and 8.0 bytes a cycle. Two new unit benches stand in files of their own:

* ``cmp_match_bound_tb`` plants head hits at distances 2,042 and 2,043 on both lanes across the history wrap and requires the first taken and the second refused, with every token checked byte for byte against the input (review row G3). It fails on a copy with the bound one too large (``tb/mutants/distance_bound_plus_one.patch``), and on sign-off's surviving mutant 92, which drops lane-0 candidates in a window that does not wrap (``tb/mutants/match_take0_lost.patch``).
* ``cmp_window_tail_tb`` lets the timer expire with the window's tail at slot 100 and requires batch 100 marked missing. It fails on sign-off's surviving mutant 8, the tail decode's level-7 term stuck at 1 (``tb/mutants/thermo_level7_stuck.patch``).

Sign-off's fault table for the grade (``signoff/cumbres_cmp_s125_faults.toml``) requires each of these benches to fail on its mutant, and passes 8 of 8. Sign-off's own draw catches 28 of 30 mutants and 18 of 20 in control logic with the locked bench; the survivors are 8 and 92 above and 27 and 104, argued equivalent in run r07. The pipeline model passes 12 of 12 with no change, and the replay read bench passes on the grade's RTL (review row G4).

Utilization in the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements set a 52% starting utilization, and the base's outline was sized to it at the base's RTL freeze (52.04%). The grade keeps that outline, as a drop-in must, and its netlist has 8.5% more logic cells, so it fills 53.07% of the core at the floorplan and 55.15% after routing (run r33). The plan foresees this (utilization rises with the grade's cells). The own clock report holds every floorplan to 52% within half a point, and failed on release 3.0; release 3.1 recovers the area and passes at 52.19% (see Power and area recovery, release 3.1). The grade routes without overflow and with no router violation, so the extra share costs nothing that the layout shows.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of commit 70a1198, ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` ends in SIGNOFF PASS (32 passed; not applicable: rebuilt, levels) with setup +0.471 ns at slow and hold +0.085 ns at fast (run r33). The own checks pass but for the two items of ``signoff/pending``: the clock report's utilization (above) and the LEF comparison with release 1.2 (Open points). Run record ``runs/r26_speed_grade_s125.rst`` gives the figures before and after.

What each design builds at this commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is shared by every design. The base at 100 MHz is signed off on the grade's layout (release 3.2): sign-off of ``cumbres_cmp`` (``signoff/cumbres_cmp.toml``) reads the layout and synthesized netlist of ``build/s125`` under the base's constraints and limits at 10 ns, and its drop-in check (ports, pins, pin order, outline) starts from release 1.2's DEF. Release 1.2, the metal patch of release 1.1 (``make release-1.2`` or ``make patch``), is built only as that reference and for the grade's port buffers (``PORT_GATE_LEF``). Release 3.0 is built from its commit only for the grade's LEF comparison.

``make DESIGN=cumbres_cmp_w256`` builds the shared RTL, which is neither release of the derivative. With it the derivative's netlist fills 52.96% of its frozen outline, over the 52% within half a point that the own clock report holds it to. Release 2.1 is therefore release 2.0's commit with ``designs/cumbres_cmp_w256_2_1.patch`` applied (the two mends of the shared RTL, their benches and their planted faults), which ``make release-2.1-TARGET`` builds in ``build/release_2_1`` (``make release-2.1-signoff`` for sign-off). Release 2.0 stays buildable from its commit (see *Cumbres-CMP release notes*, section Release history).

CI runs the top-level bench of the base, the derivative and the grade, the fault benches (see Mends of the shared RTL), the base's placement and floorplan check, and the floorplan checks of the grade, of release 2.1 and of the derivative P125.

Power and area recovery, release 3.1
------------------------------------

Release 3.1 is the S125 grade with less power and less area, as the same drop-in as release 3.0: the cell, ports, pin places and order, outline, TopMetal1 supply pins, function, ``ID`` and the clock arrival at the port registers stay. Its targets are sign-off's ``power_mw`` of the sustained workload at most 58.0 mW (a goal of ``signoff/cumbres_cmp_s125.toml``) and the utilization at the floorplan within the own clock report's 52% and half a point. The workload, its window (12,476 to 78,012 ns of the locked bench's ``workload`` run at 8 ns), the typical corner and the activity of the gate-level run are those of release 3.0, so power falls only by the design.

Where the power went in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance power of release 3.0's layout (run r33, typical corner, sustained window), summed by group with ``scripts/power_groups.py``, reconciles with the 63.88 mW total:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - detail
   * - history copies (two 512x32 two-port)
     - 17.24
     - copy 1 9.78, copy 0 7.45; writes on every cycle 10.6 of it
   * - head banks (two 512x16 two-port)
     - 6.03
     - 3.06 and 2.97; reads and writes on about 75% of cycles
   * - replay banks and descriptor
     - 1.12
     - writes only in this window
   * - flops (5,817)
     - 18.18
     - match search 7.85 (1,109 flops), replay manager 2.93 (1,895), packer 2.03 (343), framer 1.83 (263), sequencer 0.77, ring counters 0.63, the rest 2.14
   * - clock cells (2,896)
     - 15.35
     - nodes and taps of the group trees 3.70, tile leaves 2.21, leaf chains of registers on no gate 2.23, buffers and drivers behind the gates 2.43, gates 1.63, padding 1.51, the tree builder's trees 0.92, root, trunks and macro trunks 0.72
   * - logic
     - 2.75
     -
   * - data buffers and inverters
     - 3.24
     - repair, hold and port buffers
   * - total
     - 63.88
     -

A flop draws about 5.0 uW for each clock edge per cycle that reaches it, 7.2 uW per output toggle per cycle and 0.25 uW at rest (a fit over the 5,817 flops of the table). The window's five slot vectors (640 flops) took a clock edge on 80% of cycles without changing, and the ring counters' 192 flops on 61%.

History copy 1 drew 2.33 mW more than copy 0 because it read more often. Lane 1 takes the head bank when both lanes hash to the same one, so in the window's 8,192 cycles lane 1 looked up a candidate in 8,102 cycles and lane 0 in 4,007, and a continuation (2,253 cycles) read both copies. Copy 1 therefore read in 7,716 cycles (94.2%) and copy 0 in 4,973 (60.7%). Sign-off's power tool takes a read's 36.0 pJ (typical Liberty) when ``A_MEN`` and ``A_REN`` are both high and treats the two pins, one net here, as independent, so a port's read power goes with the square of its duty: 4.5 mW × (0.942² − 0.607²) = 2.33 mW.

The same independence undercounts the macros' reads against their clock edges. Counted edge by edge with each state's Liberty energy, release 3.0's window draws about 71.1 mW, not 63.88 mW (head banks 7.99 mW, replay banks 5.66 mW). The target is set in sign-off's terms, so releases 3.0 and 3.1 compare on the same footing, but a saving in macro reads shows smaller there than it is (see Open points).

Levers, estimated before layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lever was estimated from the table above before any layout work, and is ranked by its estimate. The measured column comes from sign-off's power step on a layout with the lever alone where one was made (run r36 on release 3.0's netlist for the clock tree and for sizing), and otherwise from the change of the lever's groups between release 3.0 (run r33) and release 3.1 (run r37), which also holds part of the tree's saving.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate, mW
     - basis
     - measured, mW
   * - register enables on the replay window's slot vectors
     - 3.4
     - 640 flops at 80% and their leaf chains, less 81 gates
     - 4.09 (manager flops 2.93 to 0.19, leaf chains of registers on no gate 2.23 to 0.87)
   * - clock tree at the same arrival
     - 3.2
     - the flow's load model at the tree stage (15.6 to 12.5 mW)
     - 3.04 (release 3.0's netlist, run r36 trial t8)
   * - history copy 1 read only when its word is needed
     - 1.6
     - duty 0.942 to 0.730 by an RTL run, 4.5 mW × the change of the square
     - 1.59 (copy 1 9.78 to 8.19)
   * - packer and framer queue enables, seen counts, insert positions
     - 2.2
     - flop model on the RTL run's enable duties
     - 1.98 (flops of the match search 0.81, packer 0.72, framer 0.45)
   * - ring counter and timer enables
     - 0.9
     - per-counter gates, 160 flops kept still
     - 0.66 (counters 0.63 to 0.07, timer 0.19 to 0.09)
   * - sizing after routing, for power
     - 0.3
     - about 2,400 data cells above drive 1 with slack
     - 0.08 (release 3.0's layout)

Retargeting the tree was not a lever: the latest group arrives at 2.26 ns before padding against the odd-bank trunk plus lead of 2.36 ns, and a lower target would move the port registers (review rows P2 and P3). The history writes (10.6 mW) are fixed by the input rate and the history lead. The head banks read and write only for lookups and inserts: 1,140 of their 12,110 reads feed steps that become continuations, but that is known only two cycles after the read.

Clock tree at the same arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunks, the macro trunks, the root and the group structure stay as in release 3.0. The balance after the tree sets its target with the full cells, as before (2.354 ns at slow in release 3.1's layout), and then takes delay out of the group trees' capacitance rather than adding pads:

* Each node, and then each tile, takes the smallest buffers whose rated load (the load at which each size gives about 0.1 ns of output slew at typical) covers its pins and its wire by half-perimeter, and keeps them only where every tile below stays within its aim. In release 3.0 a tap drove 2.1 pins on average and a leaf 2.1 gates, and 1,229 cells came out smaller in release 3.1.
* The padding that is still needed goes ahead of the cell that drives a node or a tile, where the fanout is one, as one sg13g2_buf_1 at a time. Release 3.0 padded on the node's or tap's own net, with sg13g2_buf_8 and sg13g2_buf_2 cells that drove every load of that net.
* The tiles that clock port registers (9), and the nodes above them (15), keep release 3.0's cells and padding, because smaller cells and sg13g2_buf_1 pads carry more of their delay at slow than the cells that they replace.
* The chip's clock branch is balanced to release 3.0's port registers. A step at the end of the tree stage (``flow/clock_ports.tcl``) pads the earliest port tile of an edge until the edge's mean arrival, with parasitics by placement, is within 5 ps of release 3.0's (``CLOCK_PORT_ARRIVAL``, west 2.370 ns and east 2.417 ns at slow there). Release 3.0 had padded some egress tiles past the target, which this reproduces.
* The other groups aim 22 ps after the target (``CLOCK_MEAN_OFFSET``), so that the mean arrival over every register, from which the port budgets count, stays with release 3.0's at every corner. With the target alone it came 9 ps early at slow and 25 ps early at fast.

The SRAM lead stays at about 1.0 ns and the replay capture flops' lag at 0.4 ns (review row G1). On release 3.0's own netlist, the tree alone took sign-off's power from 63.88 to 60.84 mW.

Register and macro enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that took a clock edge in a cycle whose new value was not used now has an enable that synthesis turns into a clock gate, and a macro port is enabled only in a cycle whose data is used. No stage was added, and the window reservation, history lead and acknowledgment timing budgets of section Speed grade S125 stand as they were. Every latency at the ports stays.

.. list-table::
   :header-rows: 1

   * - unit
     - registers or port and their enable
     - gates
     - proof against release 3.0
   * - replay window
     - slot masks on an acknowledgment word (marks on a selective one), acknowledged bits after an applied acknowledgment (a flop one cycle after the word) or a commit, missing bits after those or an expiry, the tail slot of the cycle before when the tail moves
     - 81
     - ``make unit-equiv-cmp_replay_manager`` (the manager with the window inside): equivalent from reset
   * - ring counters
     - each counter on a gate of its own, opened by a register access or that counter's increment; the input byte count's upper three bytes on a carry out of its low byte
     - 7 in the RTL, ``u_gate_count`` removed
     - ``make unit-equiv-cmp_ring``: equivalent, the clock gates taken as enables
   * - retransmission timer
     - ``tail_seen`` when the tail moves, the prescaler while it counts
     - 3
     - ``make unit-equiv-cmp_rtx_timer``: equivalent
   * - packer
     - output queue entries while they hold a word or may take one; ``p1_vector``, ``partial`` and their counts skip an empty step
     - 24
     - ``make unit-equiv-cmp_packer`` and ``cmp_compressor``: equivalent
   * - framer
     - queue slots 8 to 11, the frame and chain end flags, the saturated seen count
     - 10
     - ``make unit-equiv-cmp_framer`` and ``cmp_compressor``: equivalent
   * - match search
     - the saturated seen counts; the insert positions ride the pipeline as the step position and one bit a bank (82 flops fewer)
     - about −5
     - ``make unit-equiv-cmp_compressor``: equivalent
   * - match search, history copy 1
     - a continuation reads copy 1 only when its bytes lie in the next word; the expected words and byte picks of S4 load only for a copy that was read
     - −4
     - not proved: the proof of the whole compressor, which compares the macro pins as outputs, stopped without a verdict after 1,987 s, and with a budget of two hours (run r46) it found the change itself: copy 1's ``A_REN`` and ``A_MEN`` differ from release 3.0's (``make unit-equiv-cmp_compressor`` fails, with 391 points that differ, the registers of S4 that now load only for a copy that was read among them). Equality at the compressor's ports is therefore not proved by the checker. The change is covered by ``make unit-lockstep-cmp_compressor`` (``cmp_compressor_lockstep_tb``: the compressor beside its release 3.0 form, every port in every cycle, three seeds, continuations at all four byte offsets; its self-test plants a continuation that never reads copy 1 and must fail), the locked testbench, ``cmp_compressor_tb`` and ``cmp_match_bound_tb``

Copy 1's read duty in the window falls from 94.2% to 73.0% (RTL run of the workload), copy 0's stays at 60.7%. The head banks read and write only for lookups and inserts, and stay as they were.

Sizing after routing
~~~~~~~~~~~~~~~~~~~~

A stage on the routed database (``flow/power_sizing.tcl``, between the route and the final report) sizes down the cells with more than 0.2 ns of setup slack at slow (``repair_timing -recover_power``), gives the slew and capacitance margins back with ``repair_design`` and routes the changed nets again incrementally. The clock network, every cell on a port's net (the port buffers and the ``core_clk`` buffer, whose gate area is part of the LEF's antenna data) and the spare cells are kept out of it. After the reroute the stage repairs, on the extracted parasitics and with the same cells kept, what the reroute broke: nets over a slew or capacitance limit (``repair_design``), paths under the setup floor (``repair_timing -setup``, up to twice) and the reset's recovery (the buffers of its chain take the next size), and routes the touched nets again each time. In the portrait derivative's first layout with the match search's hold (run r74) the reroute took the history address path from ``s4_history`` from 0.21 ns in the sizing's estimate to 0.02 ns; the setup round routed 9 nets again and left +0.20 ns. The stage fails if the result has less than +0.1 ns of setup at slow or +0.06 ns of hold at fast, a limit violation, a resized kept cell or an unrouted net, and then prints the paths under its floors. On release 3.0's layout it resized 858 cells and saved 0.08 mW (63.88 to 63.80 mW): most data cells are already the smallest size, and the larger buffers that stay are held by the slew and capacitance limits, not by timing.

Port cells at release 3.0's places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout of release 3.1 (run r37) gave 8 pin antenna partial areas on 7 pins larger than the larger of release 1.2's and release 3.0's (``make dropin-lef-compare-3.0``). Read from both DEFs, the port cells and their wires had moved with the new placement: the detailed placer flipped the buffers of ``eg_data[30]`` and ``ring_out[2]`` and moved those of ``eg_data[62]`` and ``test_mode`` by 1.92 and 0.96 um, ``in_last``'s buffer was a sg13g2_buf_1 3.84 um nearer the pin in place of a sg13g2_buf_2, ``ack_data[22]``'s pin drove a hold buffer at the input buffer's place, flipped, and ``in_data[15]``'s buffer stood where it stood while the router jogged on Metal3 round a hold buffer's net that ran 1.1 mm along that track.

A stage on the routed database after the sizing (``flow/port_places.tcl``) puts the cell on each of those pins' nets back to release 3.0's master, place and orientation, from a committed table (``flow/port_places_3_0.tsv``, read from release 3.0's DEF with ``scripts/port_places.py``). Release 3.0's place for ``test_mode`` now overlaps the sg13g2_buf_8 that drives ``scan_en``'s net, which moved off its row when tried and then made ``scan_en``'s Metal2 area larger than both releases'; that cell is turned over in its own place instead, which puts its input 0.48 um from the pin's column against 1.44 um in release 3.0. A cell that a put-back cell covers slides along its row. The wires of each pin's net, of the nets of every moved cell and of every other signal net within 1 um of the path from a pin to its cell (66 nets) are taken off and routed again, clock nets excepted. ``in_last``'s sg13g2_buf_2 is faster than the sg13g2_buf_1 that it replaces, and hold at fast on ``in_last`` → ``u_compressor.u_framer.word_last`` fell from above +0.09 to +0.064 ns in the flow's extraction, so the stage puts one sg13g2_buf_1 ahead of that register input, on the net after the port cell, and holds each pin's net to its one cell. The stage stops on a table line that it cannot read, a pin whose net reaches more than one cell, a port whose hold fell, or setup, hold or limits under the floors of the sizing stage.

Area
~~~~

The utilization is taken at the floorplan of the scan-inserted netlist, so only synthesis and the floorplan move it. Going from 53.07% to at most 52.5% takes about 23,500 um² less cell area, net of the gates and enable logic that the enables add (77 more gates of synthesis, 2,372 um²). Sizing after routing does not move this figure.

.. list-table::
   :header-rows: 1

   * - step
     - synthesized standard-cell area, um²
     - cells at the floorplan, um²
     - utilization
   * - release 3.0 (synthesis at medium effort)
     - 519,592
     - 616,470
     - 53.07%
   * - the enables and the match's insert positions, synthesis at high effort (``SYNTH_EFFORT`` in the grade's design file)
     - 507,870
     - 603,551
     - 52.75%
   * - the window's masks: the tail decode where it is used (128 flops fewer) and one mask register for a cumulative or a selective acknowledgment (104 fewer)
     - 498,389
     - not built alone
     -
   * - the macros' tied pins share tie cells, eight pins of one macro a cell at most (``flow/tie_groups.tcl``): 219 tie cells in place of 1,678
     - 498,389
     - 580,124
     - 52.19%

By unit at the floorplan (``scripts/unit_area.py`` on both floorplan DEFs, release 3.0's rebuilt from its commit, run r40). Synthesis is flat, so only the flops keep their unit's name; the logic, the tie and tap cells and the port buffers stand together in one row:

.. list-table::
   :header-rows: 1

   * - unit
     - release 3.0, um² (flops)
     - release 3.1, um² (flops)
     - change, um²
   * - logic, ties, taps and port buffers (flat)
     - 237,454
     - 231,331
     - −6,124
   * - replay manager with the window
     - 120,447 (1,895)
     - 105,832 (1,665)
     - −14,615
   * - match search
     - 75,956 (1,109)
     - 66,104 (1,027)
     - −9,852
   * - sequencer
     - 34,363 (541)
     - 34,363 (541)
     - 0
   * - egress, bank interface, packer, framer, write buffer, read issue, timer
     - 110,625 (1,741)
     - 110,622 (1,741)
     - −3
   * - ring counters, slave, crossing
     - 25,812 (398)
     - 26,028 (398)
     - +216
   * - the rest
     - 11,814 (74)
     - 5,844 (74)
     - −5,970
   * - total
     - 616,470 (5,758 flops)
     - 580,124 (5,446)
     - −36,346

Of the 36,346 um², the replay window's 230 fewer flops give 14,608 um² and the match search's 82 fewer 5,207 um²; the macros' shared tie cells (1,678 to 219) give 10,590 um², which the table counts under each macro's unit (the replay banks and the descriptor macro in the last rows, the head and history macros in the match search's row); and the flat logic row, which holds the gates and enable logic that the enables add, fell by 6,124 um² with synthesis at high effort.

At high effort synthesis also builds at medium and keeps the build that rates better by period times area. On release 3.1's RTL the high build stands (0.6% better); on a trial with the tail decode alone the medium build stood, 6,800 um² larger than the netlist before that change. A change of the RTL can therefore move the area by a few thousand um² through that choice, and the floorplan check shows it.

The second power case
~~~~~~~~~~~~~~~~~~~~~

The sustained window holds no replay. A new bench, ``tb/cmp_replay_load_tb.sv``, keeps input at two bytes a cycle while replays fill the egress: its peer leaves every odd batch missing and acknowledges every even batch selectively at its first copy, which marks the odd ones missing again, with ``eg_ready`` high. In its window (102,580 to 233,652 ns, 16,384 cycles at 8 ns) the egress carries one word a cycle, 0.776 of them replays and 0.224 first copies, since first copies share the egress. The bench checks headers, trailers, CRC, each replay against its first copy, the input stop after a chain end, the rates and the registers at the end, and prints its window as ``FIGURE replay_load_start_ns`` and ``replay_load_end_ns``.

``make DESIGN=cumbres_cmp_s125 case-power CASE_NETLIST=... CASE_SPEF=...`` runs the bench on a routed netlist, dumps its window and gives the typical-corner power by group with the layout's SPEF, beside the macros counted from their clock edges by enable state. Run on the locked bench's workload window of release 3.0's layout, the same script gives 64.28 mW against sign-off's 63.88 mW (64.05 mW with sign-off's own typical SPEF). The case is not held to 58 mW.

.. list-table:: Replay while input runs, typical corner, estimates (``make case-power``, run r36)
   :header-rows: 1

   * - group
     - release 3.0, mW
     - release 3.1, mW
   * - history copies
     - 17.42
     - 15.63
   * - head banks
     - 6.08
     - 6.08
   * - replay banks
     - 4.91
     - 4.91
   * - flops
     - 21.50
     - 15.28
   * - clock cells
     - 17.69
     - 12.09
   * - logic and data buffers
     - 6.83
     - 6.77
   * - total
     - 74.42
     - 60.76
   * - total with the macros counted from their clock edges
     - 86.29
     - 73.34

Run on release 3.1's final layout, with the port stage (run r45), the script gives 60.76 and 73.34 mW as well. The replay banks read on every cycle of this window (16,380 reads) and draw 11.48 mW of reads and 3.04 mW of writes when counted from their clock edges, where the power tool gives 4.91 mW.

Results
~~~~~~~

Sign-off of release 3.1's layout with ``--record`` (run r42, with the port stage) ends in SIGNOFF PASS with power_mw 51.72 mW against 63.88 mW. By group:

.. list-table::
   :header-rows: 1

   * - group
     - release 3.0, mW
     - release 3.1, mW
   * - history copies
     - 17.24
     - 15.65
   * - head banks
     - 6.03
     - 6.03
   * - replay banks and descriptor
     - 1.12
     - 1.12
   * - flops
     - 18.18 (5,817)
     - 12.75 (5,501)
   * - clock cells
     - 15.35 (2,896 cells)
     - 10.33 (2,827 cells)
   * - logic
     - 2.75
     - 2.63
   * - data buffers and inverters
     - 3.24
     - 3.22
   * - total
     - 63.88
     - 51.72

The mean ``core_clk`` arrival over every register is 2.484 / 1.573 / 1.054 ns at slow / typical / fast (release 3.0: 2.469 / 1.577 / 1.071 ns) and the port skew 0.163 ns (0.207 ns); the 143 port registers' mean was 2.495 / 1.592 / 1.085 ns in the first layout (run r37; release 3.0: 2.495 / 1.593 / 1.086 ns), and the port stage moves no clock cell and takes off no clock wire (the mean over every register moved by less than 1 ps, and the clock wire by 6 um, where the router redid wires beside it). Setup is +0.322 ns at slow and hold +0.084 ns at fast (``scan_in[4]`` → ``u_replay.u_manager.sent_end[10]``, whose wire the port stage routed again; +0.092 ns in run r37). The SRAM leads are 1.10 to 1.15 ns at slow and 0.47 to 0.51 ns at fast, and hold into every macro input is at least +0.378 ns at slow and +0.156 ns at fast. Idle power is 6.1% of full load (1.80 against 29.26 mW of standard cells, estimate) with 96.6% of flops behind gates (5,314 of 5,501). The floorplan holds 52.19% of the core, and the routed layout 54.2%. The clock wire is 236,554 um against release 3.0's 217,017 um (``make clock-survey``, run r40): the 83 new gates at the registers open branches of their own and the pads stand on wires of their own, so clock power fell by cell and flop capacitance, not by wire. The clock slew at the flops rose from 71 to 130 ps at typical with the smaller cells, under sign-off's 150 ps.

From a clean clone of the commit of that record, ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` (run r43) rebuilt the layout to r42's DEF, byte for byte, and ended in SIGNOFF PASS cumbres_cmp_s125 with 32 passed (faults 9 of 9, record 28 of 28); the own checks failed only on the comparison with release 1.2's LEF, the one row of ``signoff/pending``. The kit's extra DRC rules (``signoff/cumbres_cmp_s125_extra.toml``, ``--only drc``, run r44) passed 3 of 3 on r42's layout; density is not checked by that run. Release 3.1's first layout, without the port stage, signed off as well (run r37 with ``--record``, run r38 from a clean clone, run r39 with the extra rules), and its own checks failed on both LEF comparisons.

Verification of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench (release 3.0's files, the two unit benches of release 3.0 among them) passes as it stands on the RTL and on the synthesized and final netlists (sign-off's ``bench`` 16 of 16 and ``gatesim`` 24 of 24, runs r37 and r42), with the same figures as release 3.0: window peak 124, replay latency 12 cycles, 2.0, 8.0 and 8.0 bytes a cycle. The replay read bench, the replay unit benches and ``cmp_window_tail_tb`` pass. Sign-off's mutants catch 27 of 30 and 18 of 20 in control logic. The survivors are 9 (the tail decode's level 7, the kind of release 3.0's mutant 8, which ``cmp_window_tail_tb`` fails on), 93 (a lane-0 take term, the kind of release 3.0's mutant 92, which ``cmp_match_bound_tb`` fails on), 27 and 104 (argued equivalent in run r07), and 20, new: a bit of a saturated timeout count stuck at 0, which the locked bench never drives to its limit. A new unit bench, ``cmp_counters_saturation_tb``, saturates every counter and clears it on read, passes on the RTL and fails on that mutant (``tb/mutants/counter_saturation_bit8.patch``, a row of sign-off's fault table).

Derivative P125, portrait outline
---------------------------------

``cumbres_cmp_p125`` (release 4.0) is release 3.1 laid out again in a portrait outline. The chip's next revision stacks its two engines in a column along the chip's west side, between the channel adapters to the west and the TCP offload engine to the east. Each engine's slot is a 2:3 rectangle with its long side north-south, which release 3.1's landscape outline of 2,512.80 × 1,685.88 um does not fit. The landscape outline of the requirements stays the outline of ``cumbres_cmp``, and the portrait outline is the chip revision's slot for ``cumbres_cmp_p125`` only. Releases 1.2, 2.0, 3.0 and 3.1 stay as released.

The derivative keeps release 3.1's RTL, function, ``ID``, netlist settings, clocks (``core_clk`` at 8.0 ns, ``ring_clk`` at 40 ns, 0.3 ns of setup and 50 ps of hold uncertainty), modes (``func`` and ``shift``), port names and budgets. Its power bar is release 3.1's, sign-off's ``power_mw`` at most 58.0 mW. The floorplan, the power grid and the clock tree are its own.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=cumbres_cmp_p125 TARGET`` builds the derivative in ``build/p125``. Its design JSON defines ``CMP_P125``, under which ``rtl/cumbres_cmp.sv`` names its module ``cumbres_cmp_p125``, as ``CMP_W256`` does for the derivative W256. No other RTL text changes. The netlist, DEF, GDS, LEF and Liberty cell therefore carry the cell's name.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1 (``cumbres_cmp_s125``)
     - ``cumbres_cmp_p125``
   * - cell and top module
     - ``cumbres_cmp``
     - ``cumbres_cmp_p125``
   * - design file
     - ``designs/cumbres_cmp_s125.mk``, ``designs/cumbres_cmp_s125.json``
     - ``designs/cumbres_cmp_p125.mk``, ``designs/cumbres_cmp_p125.json``
   * - defines
     - none
     - ``CMP_P125`` for the RTL, ``CMP_TOP=cumbres_cmp_p125`` for the bench
   * - build folder
     - ``build/s125``
     - ``build/p125``
   * - sign-off configuration and locked limits
     - ``signoff/cumbres_cmp_s125.toml``, ``signoff/cumbres_cmp_s125.limits.toml``
     - ``signoff/cumbres_cmp_p125.toml``, ``signoff/cumbres_cmp_p125.limits.toml``
   * - constraints, synthesis
     - ``constraints/s125``, high effort
     - the same
   * - outline
     - 2,512.80 × 1,685.88 um, release 1.2's
     - 1,684.80 × 2,521.26 um, sized from the netlist (see Outline from the netlist)
   * - macro and pin places
     - ``flow/macros.tcl``, ``flow/pins.tcl``
     - ``flow/portrait/macros.tcl``, ``flow/portrait/pins.tcl``
   * - clock tree
     - ``flow/cts.tcl``, smaller cells in the group trees, port registers balanced to release 3.0's
     - ``flow/cts.tcl`` with ``CLOCK_FLOORPLAN=portrait`` and ``CLOCK_SMALLER_CELLS=0``
   * - replay capture lag
     - 0.4 ns
     - 0.4 ns

The synthesized netlist equals release 3.1's but for the module name: with the name changed back, its md5 is release 3.1's. It has 28,526 cells, 5,446 flops and 652 clock gates.

Some settings of the grade's design file tie it to earlier views, and the derivative leaves them out:

* ``PORT_GATE_LEF`` sizes the port buffers to release 1.2's antenna areas, ``PORT_PLACES`` puts seven port cells back at release 3.0's places, and the own checks compare the LEF with those releases' LEFs. Every pin of the derivative has a new place, so no such comparison applies.
* ``CLOCK_PORT_ARRIVAL`` and ``CLOCK_MEAN_OFFSET`` balance release 3.1's port registers to release 3.0's, because the chip's clock branch was balanced to them. The chip revision sets its branch for this cell, so the derivative's tree aims at its own target alone.

Outline from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` sized the outline once, from the synthesized netlist at the derivative's first floorplan, with the core's width over height at 2:3, and the result is written into the design file (``FROZEN_OUTLINE``). The netlist is frozen, so the outline does not change after. As for every design, the cells are counted at their LEF sizes and each flop at the size of the scan flop that replaces it (see Macro and core area), with the grade's core margins.

.. list-table::
   :header-rows: 1

   * - figure
     - arithmetic
     - value
   * - standard cells of the netlist (28,526)
     - LEF sizes
     - 498,512 um²
   * - scan flops in place of the 5,446 flops
     - extra area
     - 79,050 um²
   * - macros (nine)
     - see Macro and core area
     - 1,583,537 um²
   * - placed area
     - sum
     - 2,161,098 um²
   * - core area at 52%
     - 2,161,098 / 0.52
     - 4.156 mm²
   * - core width
     - √(4.156 mm² × 2 / 3) = 1,664.5 um, snapped to 3,468 sites of 0.48 um
     - 1,664.64 um
   * - core height
     - 1,664.64 × 3 / 2 = 2,496.96 um, snapped to 661 rows of 3.78 um
     - 2,498.58 um
   * - utilization at sizing
     - 2,161,098 / (1,664.64 × 2,498.58)
     - 51.96%
   * - die
     - core margins of 10.08 um east and west and 11.34 um north and south
     - 1,684.80 × 2,521.26 um, 4.2478 mm²
   * - die width over height
     - 1,684.80 / 2,521.26
     - 0.6682, 0.24% off 2:3

The die area is within the locked band of 4.20 to 4.30 mm². It is nearly release 3.1's die turned by a quarter (1.08 um narrower than that die is tall, 8.46 um taller than it is wide) and 0.3% larger.

The clock report takes the utilization from the floorplan DEF, which also holds the tap cells, the shared tie cells and the port buffers. From release 3.1's netlist the script counts 577,562 um² of cells, where release 3.1's floorplan holds 580,124 um² (see Area). The derivative's floorplan holds the same 580,124 um² of cells (29,012 cells) and 1,583,536 um² of macros in its core of 4,159,236 um², 52.02% by the clock report (run r54).

Floorplan of the portrait outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep the grade's orientation classes. Every macro has its pins on a long horizontal edge and none is turned by 90 degrees, so no signal crosses a macro north-south (see Floorplan). A replay block of two by two banks is 1,588.96 um wide and would leave 76 um of the 1,664.64 um core beside it for every wire into its channel. The four replay banks therefore stand in one column on the east edge, two facing pairs around channels of their own.

.. list-table::
   :header-rows: 1

   * - macro (wrapper instance)
     - orientation
     - lower-left corner in the core (um)
   * - ``u_replay/u_bank0``
     - MX
     - (880.16, 0)
   * - ``u_replay/u_bank1``
     - R0
     - (880.16, 496.46)
   * - ``u_replay/u_bank2``
     - MX
     - (880.16, 852.92)
   * - ``u_replay/u_bank3``
     - R0
     - (880.16, 1349.38)
   * - ``u_compressor/u_match/u_head0``
     - R0
     - (0, 2278.81)
   * - ``u_compressor/u_match/u_hist0``
     - R0
     - (422.61, 2278.81)
   * - ``u_compressor/u_match/u_head1``
     - MX
     - (0, 1939.04)
   * - ``u_compressor/u_match/u_hist1``
     - MX
     - (422.61, 1939.04)
   * - ``u_replay/u_desc``
     - R0
     - (1248.00, 2379.80)

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - place
   * - replay column
     - 784.48 × 1,685.84 (4 × 336.46 + 2 × 160 + 20)
     - flush with the east and south core edges
   * - south replay channel, banks 0 and 1
     - 160 tall
     - core y 336.46 to 496.46
   * - north replay channel, banks 2 and 3
     - 160 tall
     - core y 1,189.38 to 1,349.38
   * - compressor block
     - 1,108.10 × 559.54
     - flush with the west and north core edges
   * - descriptor macro
     - 416.64 × 118.78
     - flush with the north-east corner, pins facing south
   * - west band, west of the column
     - 880.16 wide, 870.16 clear of the halo
     - from the south core edge to the compressor block
   * - band between the column and the compressor block
     - 253.20 tall
     - core y 1,685.84 to 1,939.04

Banks 1 and 2 stand back to back at two halos (20 um), so that no cell row is left between them. Every macro keeps its 10 um halo, and cells in the three channels are held to 50% density during global placement, as in the grade.

The data flows from the north-west corner to the south-east corner, and the layout follows it:

* The ``in_`` pins stand at the compressor channel's west mouth. The ingress framer, the match search, the token packer and the batch sequencer sit down the west band, south of the compressor block and west of the column.
* The write buffer and the read issue stand at the column's west face, between the west mouths of the two replay channels, which both open into the west band. Each channel holds its banks' address registers and the capture flops under their pins.
* The egress register, the skid buffer and the ``eg_`` pins stand at the south channel's east mouth, in the south-east corner of the die.
* The replay manager's window and scheduler take a placement region that reaches west of the column's north pair toward the read issue, with a density cap. Only the acknowledgment input register and the descriptor's capture flops stay in the north-east corner, beside the ``ack_`` pins and under the descriptor macro's pins. That corner, north of the column and east of the compressor block, also holds the clock root and the ring slave, and it is too small for the window logic, which was the grade's congestion hot spot in a larger area (review row N3).
* The ring slave sits under the ``ring_`` pins on the north edge.

As built, the regions are two ``dbRegion`` boxes with their groups, written by ``flow/portrait/macros.tcl``:

.. list-table:: placement regions (core coordinates, um)
   :header-rows: 1

   * - region
     - box
     - members
     - density
   * - ``replay_manager``
     - 400.24, 864.26 to 880.24, 1,697.18 (480 wide, west of banks 2 and 3)
     - the flops of ``u_replay.u_manager`` (the window and the scheduler) but the descriptor's capture flops ``entry_start``, ``entry_words`` and ``rel_addr``
     - 50% during global placement
   * - ``ring``
     - 1,128.18, 1,707.18 to 1,308.18, 2,381.14 (a 180 um strip at the corner's west side)
     - the cells of ``u_ring``
     - the placer's

The placer keeps other cells out of a region, so both are sized to their members. With the whole corner as the ring unit's region, the descriptor's output buffers stood too far from its pins (run r50), and with the descriptor's capture flops in the manager's region its read data ran about 1 mm behind the macro's output (setup +0.07 ns after routing, run r50). Regions of another shape were judged at placement and global route (runs r47 and r48 in run record r47): without a region the window sat in the corner and made it the congestion hot spot, half the height pulled the decision loop south of the compressor block, and an L round the column's north-west corner overflowed by 2,331 tracks.

Pin places and order
~~~~~~~~~~~~~~~~~~~~

The pins keep the grade's edges, layers and groups. ``flow/portrait/pins.tcl`` places them at the channel mouths and macros of the portrait floorplan (die coordinates):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place (um)
     - spacing
   * - west, Metal3
     - ``in_`` (40)
     - y 2,180 to 2,280, the compressor channel's west mouth
     - spread over the mouth, as in the grade
   * - east, Metal3
     - ``eg_`` (68)
     - y 358 to 498, the south replay channel's east mouth, between banks 0 and 1
     - spread over the mouth, as in the grade
   * - east, Metal3
     - ``ack_`` (34)
     - y 2,249 to 2,381, below the descriptor macro and north of the column
     - 4 um
   * - north, Metal2
     - the other 38
     - x 1,128 to 1,235, between the compressor block and the descriptor macro
     - 2.88 um

The stretch of the north edge between the halos of the compressor block and the descriptor macro is 119.90 um. The script takes the widest multiple of the 0.48 um Metal2 track pitch, at most the grade's 4 um, that fits the 38 pins into it, which is 2.88 um. On the west and east edges each group keeps the grade's order from south to north, and the ``eg_`` group stays south of the ``ack_`` group.

.. list-table:: North pins from west to east
   :header-rows: 1

   * - cell
     - order
   * - ``cumbres_cmp`` (all releases)
     - ``scan_out[7]`` to ``[0]``, ``scan_in[7]`` to ``[0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``core_clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in[0]`` to ``[7]``, ``ring_out[0]`` to ``[7]``
   * - ``cumbres_cmp_p125``
     - ``core_clk``, ``scan_out[7]`` to ``[0]``, ``scan_in[7]`` to ``[0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[0]`` to ``[7]``, ``ring_out[0]`` to ``[7]``

This is the one departure from the grade's order along each edge. ``core_clk`` moves from between ``core_rst_n`` and ``ring_clk`` to the west end of the stretch, so that the clock root stands nearest the compressor block and the replay column's north-west corner, where the trunks turn. With the root at the east end, the trunk to the replay banks would run longer and the registers would arrive after the 2.5 ns bar (review row N1).

Clock tree of the portrait outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the grade's structure (see Clock tree, Group trees and Clock tree at the same arrival). One buffer below the port drives the root gates of the compressor and replay trees beside it, the group trees are cut into tiles of at most 32 sinks within 150 um, the macro trunks run ahead of the registers by the SRAM lead of 1.0 ns, the replay capture flops take their clock 0.4 ns after the target, and release 3.1's padding goes ahead of the driver where the fanout is one. The grade's tree on the portrait floorplan set a register target of 2.601 ns, and on the adopted floorplan 3.108 ns (runs r47 and r49 in run record r47), because its group trees span the tall west band five node levels deep. The portrait branch of ``flow/cts.tcl`` (``CLOCK_FLOORPLAN=portrait``) therefore changes the trunks and the root:

* The root stands three gate pitches (36 um) east of the compressor block's halo, 36 um east of the ``core_clk`` pin, so that the root gates beside it stand on rows.
* Each replay channel takes a trunk of its own, from the root straight south to two halos above the column's top, west to the line of the channels' west mouths, down the column's west face and into its channel. The macro clocks of banks 0 and 1 (south channel) and of banks 2 and 3 (north channel) take trunks of their own along the same paths, each ending between the pins of its pair. The trunk to banks 0 and 1 is about 2.78 mm.
* The registers of each root gate take trunks by area: those in each replay channel, those north of the column, and the rest, and the widest area over 0.5 mm is halved until the gate's trunks number eight. Each trunk's end serves as the first node of its tree. A trunk that reaches below the column's top turns west above it, because no repeater can stand on a macro.
* Each root gate drives a second ``sg13g2_buf_16`` for these register trunks beside the one for the macro and channel trunks, so that no root buffer drives more than eight pins (the fanout limit; run r50 had 12 and 10).
* A gate of synthesis whose registers stand in more than one area of the column (both channels, or a channel and the west band) is copied with the same clock, enable and test enable, and each copy clocks one area's registers. The bank write data's gate clocked registers 0.85 mm apart across the column and set the target 0.45 ns above every other group (run r49). The adopted layout has 46 such copies.
* Trunk repeaters stand 1,000 um apart, not 700 um, since a repeater costs about 0.13 ns and the wire between two little (target 2.398 to 2.340 ns, run r49).
* Banks 0 and 1 take the plan's fallback. With the second root buffer their trunk arrives at 1.394 ns at slow and with the lead of 1.0 ns set the target at 2.394 ns, so they lead by 0.6 ns (``CLOCK_MACRO_LEADS``), their inputs take their hold from the tree stage's delay cells, and their capture flops lag by 0.8 ns (``CLOCK_CAPTURE_LAGS``), which the capture stage to the egress register gives up.
* The compressor and descriptor macro trunks, the acknowledgment gate's trunk, the ungated and local gate nets and the ``ring_clk`` tree are built as in the grade.

The register target is 2.352 ns at slow, under release 3.1's 2.354 ns, which its port registers need to stay under the 2.5 ns bar (review row N1). The trunk to banks 0 and 1 is 2.78 mm from the replay root buffer to the banks' clock pins, 0.03 mm over the plan's 2.75 mm, because the root stands 36 um east of the ``core_clk`` pin for its gates to sit on rows and the replay root buffer 24 um east of it. It was built once that way; with the fallback its delay no longer sets the target.

The group trees keep release 3.0's clock cells (``CLOCK_SMALLER_CELLS=0``). Release 3.1's smaller cells gave 130 ps of clock slew at the flops at typical (run r42), and the derivative holds it to 120 ps (review row N4). The power that this costs is at most the 3.0 mW that the smaller cells saved (see Levers, estimated before layout), against 6.28 mW between release 3.1's 51.72 mW and the bar.

Power grid of the portrait outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` is unchanged (see Power grid). Metal1 follow-pins run along the rows, TopMetal1 stripes 4.0 um wide at a pitch of 75.6 um for each net cover the core as the block's supply pins, and Metal5 straps 2.0 um wide at a pitch of 20 um cross every macro. In the portrait outline the stripes run north-south along the long side, 22 for each net, and the chip's straps feed each VDD stripe at 17 points and each VSS stripe at 16 (374 and 352 feed points).

The chip's TopMetal2 straps of each net run east-west 150 um apart and feed the block where they cross the TopMetal1 pins. Sign-off reads those feed points from a power sources file that ``scripts/power_sources.py`` writes from the final DEF. Each stripe is fed every 150 um as in the landscape outline, so every feed point serves the same area as before, and static IR drop must stay within 3% on each rail.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

The port budgets and the macros' access times are the grade's, and the column makes some internal paths longer than in the grade. All figures are at slow with 0.3 ns of setup uncertainty, counted as in Timing budgets.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - what is left
   * - replay select, 4:1 mux and wire from bank 3's farthest bit to the egress register, about 2.4 mm (up to 1.7 mm in the grade)
     - 8 − 0.3 − 0.4 clock to output − 0.1 setup − 0.4 capture lag
     - about 6.8 ns, the stage's 7.2 ns less the lag
   * - sequencer to the write buffer, about 1.5 mm north-south, registered at each end
     - 8 − 0.3 − 0.4 − 0.1
     - about 7.2 ns
   * - write buffer and read issue into the banks' inputs, setup
     - 8 − 0.3 − 1.0 early clock − 0.33 largest setup
     - 6.37 ns
   * - replay manager to the read issue, about 1.2 mm, one registered descriptor a batch
     - 8 − 0.3 − 0.4 − 0.1
     - about 7.2 ns
   * - ``ack_valid``, ``ack_data`` to the acknowledgment input register or its gate
     - 8 − 4.0 − 0.3
     - 3.7 ns, with the register beside the pins
   * - ``eg_ready`` to the egress register and the skid buffer
     - 8 − 4.0 − 0.3
     - 3.7 ns, at the south-east corner

The acknowledgment register reaches the window in the manager's region one cycle later. The netlist is release 3.1's, so these paths are closed by the floorplan and the tree alone.

Checks of the outline and the stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two own checks serve the derivative:

* The clock report holds the die's width over height at 2:3 within 1% and the utilization at the floorplan at 52% within half a point (review row N5). Its self-test plants a landscape die of 2,512.80 × 1,685.88 um and a floorplan at 53.00%, requires the check to fail on each, and requires a portrait die at 52.30% to pass.
* The views check reads the LEF back as the chip's column, two copies with no gap and the lower one mirrored north-south (MX), and requires every signal pin of both copies on the outline of the pair and none on the edge between them (review row N2). Its self-test places the lower copy unmirrored, which must fail on that copy's ``core_clk``.

Placement, global route and tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan was judged at placement and global route before any tree (run record r47). ``make DESIGN=cumbres_cmp_p125 placed-timing`` reads setup at slow on the placement's estimated wires with scan flops, clock gates, 5% OCV and 0.3 ns of uncertainty, and with ``PLACED_REPAIR=1`` after the tree stage's kind of repair; ``make placed-route`` global-routes the placement at the route stage's adjustment and fails on any overflow.

.. list-table:: floorplans at placement (run record r47)
   :header-rows: 1

   * - run
     - floorplan
     - setup at slow before, after repair
     - global route
   * - r47
     - the plan's macros and pins, no regions
     - −1.773, +0.419 ns
     - the window in the north-east corner is the congestion map's hot spot
   * - r48
     - manager region 480 um wide west of banks 2 and 3, ring region the whole corner
     - −1.977, +0.209 ns
     - no overflow, 5.53 m of wire
   * - r48 t2
     - manager region of half that height
     - not run, −0.168 ns (decision loop pulled south)
     - no overflow, 5.22 m
   * - r48 t3
     - manager region as an L round the column's north-west corner
     - not judged
     - 2,331 tracks of overflow
   * - r53
     - as r48, with the descriptor's capture flops out of the manager's region and the ring unit's region a 180 um strip
     - −2.036, −0.034 ns
     - no overflow, 5.28 m, 3.2% of the die above what detailed routing can fill

The worst paths before repair are long wires behind drive-1 cells (the replay mux, the ring counters' event inputs, the window's wide fanouts), which the tree stage's repair buffers. After repair the one path under zero, −0.034 ns, runs from the framer's ``step_present`` into head bank 1, with the macro's planned lead as ideal latency. The routed layout closes every such class (see Results of the derivative).

The tree (see Clock tree of the portrait outline) reaches the register target of 2.352 ns at slow with the fallback for banks 0 and 1; the five variants on the way are in run record r47. Routing, the repair on the extracted layout, the sizing stage (1,320 cells resized) and the final report follow the grade's flow unchanged, without the port stage, which only a drop-in needs.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``--record`` run on the layout of commit 3c9d4ee (run r54) ends in SIGNOFF PASS cumbres_cmp_p125 with 30 passed, and the own checks pass. Run r55 is the release run from a clean checkout.

.. list-table:: P125 against release 3.1 (sign-off runs r54 and r42; typical corner for power, estimates)
   :header-rows: 1

   * - figure
     - release 3.1
     - P125
   * - die, utilization at the floorplan
     - 2,512.80 x 1,685.88 um, 52.19%
     - 1,684.80 x 2,521.26 um (0.6682), 52.02%
   * - setup at slow (recovery, data), hold at fast
     - +0.322 ns, +0.084 ns
     - +0.104 ns, +0.185 ns, +0.079 ns
   * - register target, slow
     - 2.354 ns
     - 2.352 ns
   * - mean arrival at the port registers, slow, typical, fast
     - 2.484, 1.573, 1.054 ns
     - 2.453, 1.587, 1.086 ns
   * - port skew, slow
     - 0.163 ns
     - 0.196 ns
   * - clock slew at the flops, typical
     - 130 ps
     - 82 ps
   * - ``power_mw``: clock, sequential, combinational, macros
     - 51.72 mW: 10.33, 12.75, 5.85, 22.80
     - 57.26 mW: 14.93, 12.73, 6.80, 22.80
   * - idle share, gated flops
     - 6.1%, 96.6%
     - 6.6%, 96.6%
   * - clock wire (survey at slow)
     - 236,548 um
     - 276,491 um
   * - placed cells, cell area
     - 38,242, 663,918 um2
     - 40,345, 693,277 um2
   * - signal wire
     - 3.02 m
     - 4.38 m
   * - static IR drop, VDD and VSS
     - 0.08%
     - 0.13%, 0.07%

The portrait outline costs wire and clock: the replay column makes the west band and the manager's region reach 2.5 mm from the root, the signal wire grows by 45%, and the clock network draws 4.6 mW more, of which release 3.0's cells (at most 3.0 mW, review row N4) are only part. The rest is two more channel trunks, the trunks by area and 46 copies of gates. The power stays under the bar by 0.74 mW. The recovery path from the core reset synchronizer to the window's flops, 2.2 mm away in the manager's region, is the worst setup path at +0.104 ns.

Verification
------------

The reference model (Python, 177 tests, each window rule at both windows) and the self-checking top-level testbench are written from this document and *Cumbres-CMP interface*, the testbench independently of the RTL. The testbench drives the engine only at its ports. It decodes the egress stream (LZS, frame and chain ends, CRC, sequence, epoch and replay rules) against the input, models the peer, the window and the registers, and masters the ring. Its runs are selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - sustained input at two bytes a cycle, eight lost batches found by one selective acknowledgment, replay rate, replay latency from an idle egress, then an idle stretch for the power ratio
   * - ``frames``
     - frames of 1 to 2,112 bytes and every length modulo four, an odd-length chain followed by silence, repeats across chains, batches at the 1 KB limit and other limits, the compression floor (also with every head lookup in bank 1), backpressure
   * - ``loss``
     - losses found by selective acknowledgments, replay bursts under random ``eg_ready``
   * - ``late_ack``
     - late cumulative acknowledgments with a full buffer, while replays run behind a closed or random ``eg_ready`` and new input reaches the freed words
   * - ``acks``
     - stale and foreign acknowledgments, a repeated selective acknowledgment, cumulative acknowledgments 1 to 17 cycles behind a selective one, single acknowledgments after idle gaps of 70 to 1,200 cycles
   * - ``wrap``
     - a full window across the slot and descriptor wrap (at least 2 × ``WINDOW`` batches, first copies lost on both sides and replayed in order), a selective acknowledgment just past it, many missing batches at once, every replay lost once; with every acknowledgment held back the input stops at exactly ``WINDOW`` − 8 outstanding (``window_threshold``); ``WINDOW_FULL_SEEN`` set when the window fills, held while it drains, cleared by a read, kept by a read while full and by a ring reset, cleared by a core reset, set and cleared with the replay side and the register file asleep, and an acknowledgment swept across a read of ``STATUS`` at the end of a full window (set wins). The only run that prints ``FIGURE window_peak_batches``
   * - ``timer``
     - lost last batch with the port quiet, lost replay, an interval of 0, repeated expiries, no expiry with nothing outstanding, lost last batch with the tail in the upper half of the window
   * - ``core_reset``
     - core reset alone in mid-batch with ring accesses in flight, an access right after the release, a one-cycle pulse, old-epoch acknowledgments, both resets together
   * - ``reset_wrap``
     - core reset shortly after the stream position wraps, with the same frames before and after
   * - ``ring``
     - the register map, forwarding, busy answers, answers beside passing packets, a ring reset alone after an odd number of accesses and around a write, requests at the first three edges after a ring reset; ``ID`` against the value that the window gives
   * - ``random``
     - random frames, limits, ``eg_ready`` patterns, losses and acknowledgment delays (seed 1; seed 2 runs by hand, because the sign-off takes at most twelve runs)
   * - ``replay_short``
     - 24 lost three-word batches replayed back to back with ``eg_ready`` high for the short-batch rate, then 20 lost batches and 7 whose acknowledgments were lost, with a cumulative acknowledgment over queued replays and ``eg_ready`` low for one cycle

All twelve runs pass at both windows. The runs take 3.8 s at 128 and 6.7 s at 256, and the sign-off's bench check about 75 s with its build. They measure 2.000 bytes a cycle of input, 8.000 bytes a cycle of replay, 8.000 bytes a cycle of replay across three-word batches and a replay latency of 12 cycles. Line and branch coverage are above 90%. Of 30 mutants over all modules the bench catches 29, and 19 of 20 in control logic, within the bars. The two survivors cannot change any output (run r07, *Cases for the surviving mutants*).

Unit benches cover the compressor group (``cmp_compressor_tb``, with its own LZS decoder), the replay side fed through the sequencer (``cmp_replay_read_tb``, with the cumulative acknowledgment around the replay pick), the register ring group (``cmp_ring_tb``, which also drives the outstanding count across ``WINDOW`` − 8 for ``WINDOW_FULL_SEEN``, one full cycle at a time) and the replay priority search (``cmp_replay_first_tb``). ``cmp_replay_wrap_tb`` sends about 66,000 batches through the replay side and crosses the 16-bit sequence wrap with batches outstanding (57 at 128, 121 at 256), with out-of-range acknowledgments on both sides, cumulative and selective acknowledgments, replays and timer resends across it, and every replayed batch compared word for word. ``make -f tools/unit.mk unit-NAME DESIGN=...`` runs each unit bench at either window.

The wraps that each bench crosses, from the benches' own counts:

.. list-table::
   :header-rows: 1

   * - wrap
     - at 128
     - at 256
   * - slot wrap (sequence modulo ``WINDOW``), which is also the descriptor wrap
     - ``wrap``: 18 wraps, 15 with older batches outstanding
     - ``wrap``: 16 wraps, 14 with older batches outstanding
   * - 16-bit sequence wrap
     - ``cmp_replay_wrap_tb`` (batches 0 to 65,975); no top-level run, whose longest epoch is 1,930 batches
     - ``cmp_replay_wrap_tb`` (batches 0 to 66,423); no top-level run, whose longest epoch is 3,786 batches

The two protocol models pass. The message model (``WINDOW`` 3, sequence space 12) checks ownership, data, order and liveness over 1,262,088 states in 36 s. The pipeline model (``WINDOW`` 4, sequence space 8, batches of two words, two descriptor entries, the fetch shortened to two stages) checks ownership and order over 1,673,530 states in 226 s. Each protection switched off is caught. The counterexamples have their cases in the runs ``acks``, ``late_ack``, ``timer``, ``core_reset`` and ``wrap`` and in the replay unit bench.

The project's own checks cover the rest. The four-state simulation passes on the RTL and on the synthesized netlist. The power check gives the figures under Clock gating and wake-up. The figures check holds the bench's throughput and latency to their targets. The scan shift simulation through every chain, the clock report (utilization, clock arrival by group, hold into every macro input) and the withdrawn-shape check run on the final layout as part of the sign-off run.

Mends of the shared RTL (releases 3.4, 2.3 and 4.3)
---------------------------------------------------

Release 3.4 of the S125 grade, whose layout is also signed off as the base at 100 MHz, release 2.3 of the derivative W256 and release 4.3 of the derivative P125 carry three mends of the RTL that every cell shares:

* The held answer word of the register crossing has a clock gate of its own, ``u_ring.u_gate_answer``, which opens only on an access and stays closed during a core reset, so a core reset cannot load the reset value of the addressed register into a word whose answer toggle is still crossing (see Register-ring slave and counters).
* The history reads of the step in S2 follow the match state as the decision loop leaves the step in S4, so a string that the loop opens is read at its own distance from the step after next (see Match search).
* The period register, copy 0's read at its distance, copy 1's read for the step after a new far string and the register copy's loss of precedence to a sure period keep the reads on the distance at which periodic data goes on (see Match search). They take the place of the hold after a string at the 22-byte maximum of releases 3.3, 2.2 and 4.2, which made the same reads: with and without the hold every probe frame took the same payload.

Four unit benches stand in files of their own beside the locked benches:

* ``tb/unit/cmp_ring_reset_answer_tb.sv`` reads ``BATCH_LIMIT`` over the ring and asserts the core reset 0 to 316 ns after the request's last byte, in 4 ns steps. Each read must be answered not-ready (8'hBE) or with the written value 32'h0000_02B8.
* ``tb/unit/cmp_period_ratio_tb.sv`` sends 1,024-byte frames of a 31-byte pattern and of 200 random periods from 19 to 100 bytes, then seven fixed patterns, each after a core reset with the words back to back, with up to one idle cycle before each word, and after a frame of the 31-byte pattern. It requires each frame decoded and coded in at most 256 payload bytes. In the patterns of periods 96 and 100 (random bytes) the strings at the period end at 22 bytes with both lanes, and in the pattern of period 60 (four byte values) also on lane 0 alone. The patterns of periods 28 and 20 (two byte values), 36 (three) and 85 (sixteen) are entered after strings from the register copy and from far candidates whose look-ahead holds one lane or none.
* ``tb/unit/cmp_match_follow_tb.sv`` drives the compressor with a 24-byte block, then each of its three-byte texts but the first behind a random byte, then the block again, so that only the repeat's first step finds the block through the heads and its third step meets the string only through the reads that follow the decision loop. It requires the repeat's first string at the block's offset to run at least 20 bytes.
* ``tb/unit/cmp_hash_rows_tb.sv`` drives the compressor with two 3-byte repeats whose hashes have bit 1 clear, one from lane 1 to lane 0 and one from lane 0 to lane 1, and requires the decoded data and a string for each repeat. Its LZS decoder and stimulus stand in ``tb/unit/cmp_compressor_decode.svh``, which the follow bench includes too.

Sign-off's fault table plants each fault again and names the bench that must fail on it: the answer gate opened during a core reset, the S2 reads on the registered match state (follow bench), the period register never read, never written from a copy 1 read, copy 1's read for the step between lost (period bench), the sure period's precedence inverted (sign-off's surviving mutant 99, period bench), and lane 0's hash bit 1 stuck at 1 (hash-rows bench). All stand in the base's and W256's tables, and the S125 grade and P125 include the base's. ``make fault-benches`` runs the four benches at the design's defines, and CI runs them for the base. The layouts and their figures are in *Cumbres-CMP release notes*, section Releases 3.4, 2.3 and 4.3.

Open points
-----------

* **Periodic data of few byte values.** *Cumbres-CMP interface* asks for 4:1 on any data with a period of 100 bytes or less over a 1,024-byte frame. With the period register and copy 1's read for the step between (run record r88), random bytes at every period from 10 to 100 and patterns of sixteen byte values meet it in the probes (none of 909 frames each over 256 payload bytes), and the period bench's patterns of two, three, four and sixteen values take 113 to 196 bytes. Patterns of two or three byte values with long periods still miss it: 3 of 909 probe frames of four values (up to 271 bytes), 10 of 200 frames of 2 to 16 values (all of two or three values, up to 408 bytes at period 28) and 4 of 120 frames of such a stream with idle cycles in every other frame (up to 417 bytes). In each of those frames the heads point one period back at no more than 7% of the positions, since every three-byte text recurs within the period and the head holds its last insert, and the period register learns a distance only from reads that the heads, the register itself or the step before give. A read that stepped through the distances 16 to 100 while the register was empty, in place of lane 0's head, made random-byte frames fail and text grow by 21%; taken only where lane 0 had no far candidate and the open string was below 16, it brought the few-value failures from 14 to 11 of 200 and made the text frames grow by 1.2% (run record r88). It was not adopted. Not mended.
* **Release 4.3, port skew.** Sign-off's port skew at slow is 0.268 ns, over the project's bar of 0.25 ns: the compressor's busy register ``u_compressor.cmp_busy`` takes its clock at 2.163 ns against the port registers' mean of 2.430 ns (run r95). One layout was made. Release 2.3 has 0.239 ns, so release 2.2's 0.280 ns is gone with it.
* **Derivative P125, release 4.0.** The trunk to banks 0 and 1 is 2.78 mm against the plan's 2.75 mm (one layout, see Clock tree of the portrait outline). ``power_mw`` is 57.26 mW, 0.74 mW under the bar, with the clock network 4.6 mW above release 3.1's, and the worst setup path is the reset recovery into the replay window at +0.104 ns (run r54). The south-west of the core, about 0.8 mm2, holds almost no cells.
* **Sign-off of release 1.2.** The whole sign-off run passes on the release 1.2 patch of the release 1.1 layout, and so do the project's own checks (run r12). The kit's extra DRC rules were run once on the release 1.1 layout in a run of their own and found no marker (run r10), but not on the patch, and the density rules were not run.
* **Idle power ratio (estimate).** 5.0% idle against full load and 96.2% of flops gated (run r12; 4.9% and 96.2% at release 1.1, 5.5% and 96.2% at release 1.0), on the final netlist with its parasitics, at the typical corner only.
* **IR drop and the TopMetal2 pitch.** The feed points every 150 um are an assumption of *Cumbres-CMP integration notes* until the chip fixes its TopMetal2 straps. The flow's own analysis in its final report, with supply points that it sets itself rather than those feed points, gives a worst static drop of 12.8% on VDD and 13.7% on VSS. Sign-off, fed at those points, reads 0.06% (r12).
* **SRAM margins (estimate).** They rest on the kit's generic SRAM input tables.
* **Derivative W256.** Release 2.0 signs off with nothing open (run r22), its views are read back, and the kit's extra DRC rules were run on its layout in a run of their own (run r24). Its power and idle figures are typical-corner estimates, the density rules belong to the chip's fill (see *Cumbres-CMP integration notes*, Metal fill and density), and its insertion delay leaves 47 ps under the release bar of 2.5 ns.
* **Oldest-missing search across the slot wrap.** No bench check sees a dropped wrap carry in ``candidate_seq``, and only the RTL's assertion ``a_candidate_in_window`` states the property. The carry reaches only the sequence's upper bits, and the replay path uses the slot bits alone, so no port can show it: the equivalence check proves the RTL with the mutant equal at the ports to the derivative's synthesized netlist (``make DESIGN=cumbres_cmp_w256 mutant-equiv-candidate_carry``, run r25), and finds a control mutant that drops ``ack_ready`` after each acknowledgment different at ``ack_ready`` (``make mutant-equiv-selftest``). Only an assertion can therefore catch it, and no stronger bench test exists.
* **Commit seen at the ports.** The top-level bench now accepts a replay after an acknowledgment that covers it only within 8 egress words of the acknowledgment, in every run (it was 32 outside the short-batch case). A cancel one cycle late still passes: the late header comes about six words after the acknowledgment, because with ``eg_ready`` high only about five words are in flight ahead of it. Catching it at the ports needs a check in cycles against the skid buffer's fill, which the interface does not give the bench. The replay read bench catches it (``batch 291 replayed after a cumulative ack of it``).
* **Window peak.** The window's peak alone would pass an admission that stops up to about five slots early, because batches inside the compressor are still posted. The ``window_threshold`` case of the ``wrap`` run catches it, at both windows, by requiring the stop at exactly ``WINDOW`` − 8, and the ring unit bench drives the count across that threshold one batch at a time. The replay read bench prints the same results at both windows and never fills the window toward ``WINDOW`` − 8.
* **S125 grade, pin antenna data.** The grade's LEF has 34 antenna partial areas on 32 pins larger than release 1.2's (run r33): on Metal2 and Metal3 by at most 2.69 um2, and ``ring_clk`` on Metal4 by 14.5 um2, where the pin feeds the clock tree's root. Gate and diffusion areas are equal or larger at every pin. Three attempts lowered the count from 309 to 31 and 28; the adopted one puts each port buffer beside its pin. The chip must run its antenna check again on those nets (*Cumbres-CMP integration notes*, section Speed grade S125, release 3.0). Release 3.1 has 29 such values (run r42; 33 in its first layout, run r37). Listed in ``signoff/pending``.
* **S125 grade, utilization.** Release 3.0 filled 53.07% of release 1.2's outline at the floorplan, against the 52% that the clock report holds. Release 3.1 passes at 52.19% (runs r37, r42 and r43), and the row left ``signoff/pending``.
* **S125 grade, mutant 8.** The equivalence tool left the tail decode's level-7 term stuck at 1 undecided at the ports, so it is neither proved equivalent nor shown different there; ``cmp_window_tail_tb`` fails on it.
* **S125 grade, CRC proof.** Sign-off's ``rtl`` check proves all but 30 of 19,568 compare points; 30 ``crc_state`` bits of the matrix form rest on 20,000 random cycles. The equivalence tool proved the matrix form equal to the serial form at the unit's ports when it was written.
* **Release 3.1, LEF against release 3.0.** Closed. The first layout (run r37) had 8 partial areas on 7 pins larger than the larger of release 1.2's and release 3.0's; the port stage (section Port cells at release 3.0's places) leaves none (run r42), and the comparison with release 1.2 finds 29 larger values in place of 33 (34 in release 3.0), which stay in ``signoff/pending``.
* **Release 3.1, history copy 1 proof.** The read enable of copy 1 is not proved against release 3.0. The checker compares the compressor with its macros' pins as outputs, so it finds the intended difference at copy 1's ``A_REN`` and ``A_MEN`` (run r46, after 2 hours) and cannot state equality at the ports; the lockstep bench, the locked testbench and two unit benches cover it (section Register and macro enables).
* **Release 3.1, power measure.** Sign-off's power tool takes a macro's enables as independent, so it undercounts reads against the clock edges: release 3.0's window counted edge by edge is about 71.1 mW, release 3.1's second case 73.3 mW against the tool's 60.8 mW. The 58 mW target is read in the tool's terms for both releases.
* **Release 3.1, clock-to-output.** The clock arrivals are held, but the paths from the port registers to the pins are routed anew: in the fast Liberty view the earliest clock-to-output of the outputs is 1.245 ns against 1.255 ns, and single pins moved by −0.25 to +0.20 ns (``eg_data[24]`` 1.532 to 1.279 ns, ``eg_first`` 1.289 to 1.491 ns).
* **Release 3.1, clock wire and slew.** The clock wire grew by 9% where the plan aimed at shorter clock wire, and the clock slew at the flops is 130 ps at typical, 20 ps under sign-off's limit (run r42), so a later change of the tree has little room for smaller cells.
* **Release 3.1, hold at fast.** Hold at fast is +0.084 ns (run r42), on ``scan_in[4]`` → ``u_replay.u_manager.sent_end[10]``, whose wire the port stage routed again; the first layout had +0.092 ns. The flow's extraction reads that path at +0.101 ns, 17 ps better than sign-off, where the sizing stage's floor of +0.06 ns assumed 5 ps.
* **Release 3.1, synthesis draw.** At high effort synthesis keeps the better-rated of its high and medium builds, and on a trial RTL the medium build stood with 6,800 um2 more. The floorplan check in CI shows such a change.
* **Derivative at this commit.** The shared RTL does not fit the derivative's frozen outline within the clock report's half point, so the derivative's release 2.1 is built from release 2.0's commit with the mends (see What each design builds at this commit).
