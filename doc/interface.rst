Cumbres-CMP interface
=====================

Cumbres-CMP takes chained channel frames on a 32-bit input stream, compresses them in the LZS format, cuts the result into sequenced batches and sends them on a 64-bit egress stream. Every batch is kept in the replay buffer until an acknowledgment frees it, and a batch that the acknowledgments show missing is sent again exactly as it was sent the first time. A byte-wide register ring gives access to the configuration, status and counters.

This note gives everything that is seen at the ports and registers. The testbench and the reference model are written from it. All numbers that verification needs are given here once.

Two designs are built from the same sources. They have the same ports, clocks, modes, formats, registers and latencies, and differ only in the window, as the table shows. Where this note gives a figure that depends on the window, it gives it for both.

.. list-table::
   :header-rows: 1

   * - design
     - ``WINDOW``
     - input stops at
     - ``ID``
   * - ``cumbres_cmp``
     - 128 outstanding batches
     - 120 batches in use
     - 32'h434D_5002
   * - ``cumbres_cmp_w256``
     - 256 outstanding batches
     - 248 batches in use
     - 32'h434D_6002

Ports
-----

All ports except the ring and the two ring-side resets are synchronous to ``core_clk``. Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 100 MHz (125 MHz in the speed grade S125, release 3.0)
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - north
     - register ring clock, 25 MHz, asynchronous to ``core_clk``. It may stop between ring accesses while the core runs, and the core is unaffected
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - west
     - input word valid
   * - ``in_ready``
     - out
     - 1
     - west
     - input word accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 32
     - west
     - input bytes, first byte in bits 7:0
   * - ``in_keep``
     - in
     - 4
     - west
     - byte enables, contiguous from bit 0
   * - ``in_last``
     - in
     - 1
     - west
     - last word of a frame
   * - ``in_eoc``
     - in
     - 1
     - west
     - last frame of a chain, valid with ``in_last``
   * - ``eg_valid``
     - out
     - 1
     - east
     - egress word valid
   * - ``eg_ready``
     - in
     - 1
     - east
     - egress word taken when high with ``eg_valid``
   * - ``eg_data``
     - out
     - 64
     - east
     - egress word
   * - ``eg_first``
     - out
     - 1
     - east
     - header word of a batch
   * - ``eg_last``
     - out
     - 1
     - east
     - trailer word of a batch
   * - ``ack_valid``
     - in
     - 1
     - east
     - acknowledgment word valid
   * - ``ack_ready``
     - out
     - 1
     - east
     - high whenever the core is out of reset
   * - ``ack_data``
     - in
     - 32
     - east
     - acknowledgment word
   * - ``ring_in``
     - in
     - 8
     - north
     - ring symbols from the previous node, on ``ring_clk``
   * - ``ring_out``
     - out
     - 8
     - north
     - ring symbols to the next node, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - north
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs

A transfer takes place on a rising edge of ``core_clk`` at which both valid and ready are high. A source never withdraws ``in_valid`` or ``eg_valid`` once raised until the transfer, and never changes the word meanwhile. The engine meets this on the egress stream, and the testbench meets it on the input stream. ``eg_ready`` and ``ack_valid`` may change in any cycle.

Input stream
------------

A frame is a sequence of bytes carried in whole words, first byte in ``in_data[7:0]``. Every word of a frame but the last has ``in_keep`` = 4'b1111. The last word of a frame has ``in_last`` high and ``in_keep`` one of 4'b0001, 4'b0011, 4'b0111 or 4'b1111, so a frame is at least one byte long and each frame starts on a new word. A chain is a sequence of frames, and its last frame has ``in_eoc`` high on its last word. ``in_eoc`` is ignored on words without ``in_last``.

The engine sustains two input bytes a cycle at any compression ratio. ``in_ready`` is low:

* while ``core_rst_n`` is asserted and for the 512-cycle head sweep after it ends, so the first word is taken within 540 cycles of the release;
* for one cycle while the compressor wakes from idle;
* when the replay buffer or the window cannot hold the bytes that the engine has taken (admission control, see Replay buffer and window);
* for two cycles after a word with ``in_eoc``, because every chain end closes a batch and a batch needs at least three buffer writes;
* when ``CONTROL.ENABLE`` is 0.

Egress stream and batch format
------------------------------

Each batch is one header word, one or more payload words and one trailer word, sent back to back in that order whenever ``eg_ready`` allows. ``eg_first`` is high on the header word only and ``eg_last`` on the trailer word only. A receiver that sees ``eg_first`` while a batch is still open discards the open batch, which happens only when a core reset cut a batch short.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:56
     - format
     - 8'hC5
   * - 55:48
     - epoch
     - epoch of the sequence space (see Resets)
   * - 47:32
     - sequence
     - sequence number, 0 for the first batch of an epoch, then +1 modulo 65,536
   * - 31
     - new space
     - 1 on the first batch of an epoch (sequence 0), else 0
   * - 30:0
     - reserved
     - 0

Payload words hold the LZS bit stream of the batch, most significant bit first: the first bit of the batch is ``eg_data[63]`` of the first payload word, and byte *k* of the payload is bits 63−8(*k* mod 8) down to 56−8(*k* mod 8) of payload word *k* div 8. The payload is *P* bytes long, the count in the trailer, and occupies ceil(*P*/8) words. Bytes after the *P*-th in the last payload word are zero.

Trailer word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:62
     - end
     - 2'b00 limit reached inside a frame, 2'b01 limit reached at a frame end, 2'b10 chain end
   * - 61:48
     - reserved
     - 0
   * - 47:32
     - payload bytes
     - *P*, from 3 to the limit
   * - 31:0
     - CRC
     - CRC-32 of the batch

The CRC is the CRC-32 of IEEE 802.3 (polynomial 04C11DB7, reflected input and output, initial value FFFFFFFF, final inversion), as computed by zlib's ``crc32``. It covers, in wire order, the eight header bytes (bits 63:56 first), the payload words whole (8 bytes each, pad bytes included) and the first four trailer bytes (bits 63:32). The CRC field holds the CRC value as a number, bit 31 in ``eg_data[31]``.

A batch closes at the end of a chain or when its payload reaches the limit in ``BATCH_LIMIT``. The payload never exceeds the limit, and a batch closed by the limit holds more than limit − 16 bytes. A chain end always closes its batch at once, so the last batch of a chain leaves without any later input.

LZS stream
----------

The payload follows the compressed data format of ANSI X3.241-1994, *Data Compression Method — Adaptive Coding with Sliding Window for Information Interchange*, with a 2,048-byte sliding window:

.. list-table::
   :header-rows: 1

   * - token
     - bits
   * - literal byte *b*
     - 0, then *b* (8 bits)
   * - string, offset 1 to 127
     - 1, 1, offset (7 bits), length
   * - string, offset 1 to 2,047
     - 1, 0, offset (11 bits), length
   * - end marker
     - 1, 1, 0000000
   * - length 2, 3, 4
     - 00, 01, 10
   * - length 5, 6, 7
     - 1100, 1101, 1110
   * - length *L* of 8 or more
     - 1111, then (*L* − 8) div 15 groups 1111, then (*L* − 8) mod 15 in 4 bits

After every end marker the stream is padded with zero bits to a byte boundary. The engine writes an end marker and pad at every frame end and at every batch end. So every end marker of a batch ends a frame, except the last one of a batch whose trailer says 2'b00. A frame cut by the limit goes on in the next batch.

The history is continuous across frames, chains and batches within one epoch. A string at stream position *q* with offset *d* and length *L* copies bytes *q*−*d* to *q*−*d*+*L*−1 one at a time, so *d* < *L* repeats bytes. The engine's strings always satisfy:

* 1 ≤ *d* ≤ 2,047 and 2 ≤ *L* ≤ 22;
* *d* ≤ *q* − *q*\ :sub:`0`, where *q*\ :sub:`0` is the first position of the epoch, so no offset points before the first byte of the epoch;
* the string lies inside one frame.

A decoder that keeps the last 2,047 bytes of the epoch and decodes batches in sequence order rebuilds every frame, its length (and so ``in_keep`` of its last word), its frame end and its chain end. The token choice is otherwise free. Data that repeats with a period of 100 bytes or less compresses at least 4:1 over a frame of 1,024 bytes, and incompressible data grows by at most 1/8 plus the end markers and pads.

Acknowledgments
---------------

The offload engine returns one 32-bit word a transfer. ``ack_ready`` is high whenever the core is out of reset, so an acknowledgment can be given in every cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31
     - kind
     - 0 cumulative, 1 selective
   * - 30:24
     - reserved
     - ignored
   * - 23:16
     - epoch
     - epoch of the batch acknowledged
   * - 15:0
     - sequence
     - sequence number of the batch acknowledged

A batch counts as sent from its first header read, which can come up to seven words before its header reaches ``eg_data``. An acknowledgment whose epoch differs from the current one, or whose sequence number lies outside the range of batches sent and not freed (from the tail to the newest batch sent), has no effect on the window and adds one to ``CNT_ACK_DROPPED``. Within the range:

* a cumulative acknowledgment of *n* acknowledges every batch from the tail to *n*;
* a selective acknowledgment of *n* acknowledges batch *n*, and marks missing every unacknowledged batch older than *n*, except a batch whose last replay went out after *n* was first sent (that replay may still be on its way).

The tail moves past every acknowledged batch, so a batch is freed once it and every older batch are acknowledged. A freed batch's buffer space and window slot are reused.

Sequence numbers are 16 bits in both designs. The range check is taken modulo 65,536, and it is unambiguous because at most ``WINDOW`` batches (256 at the most) are outstanding, far fewer than half the sequence space. The space wraps no sooner than once in 196,608 cycles (three-word batches sent back to back), and the window slot of a batch is its sequence number modulo ``WINDOW``, which stays continuous across the wrap.

Replay
------

Missing batches are resent oldest first, ahead of any first transmission whose header has not yet been scheduled, one whole batch at a time, word for word as first sent (header, payload and trailer with the same CRC). A replay is committed when its header word is read from the buffer. At that moment the batch must still be outstanding and unacknowledged, otherwise it is not sent. Checking the acknowledged bit alone is not enough, because a cumulative acknowledgment in the cycle of the pick can free the batch and a new post can reuse its window row. Once committed, a replay is sent to its end, whatever acknowledgment arrives meanwhile, and its buffer space is kept until its last word has been read. A batch acknowledged during its own replay is freed after the replay.

A retransmission timer watches the oldest unacknowledged batch. It runs while any batch is sent and not freed, even one whose header ``eg_ready`` still holds back, and is held at its full interval while there is none. It restarts whenever the tail moves and expires after ``RTX_INTERVAL`` × 64 cycles, and a new ``RTX_INTERVAL`` takes effect at the next restart. On expiry the oldest unacknowledged batch is marked missing, whatever its replay history, and the timer restarts. So a lost last batch, or a lost replay, is always resent within one interval.

The engine reads up to seven words ahead of ``eg_data`` (the egress register and a six-word skid buffer) and schedules up to three batches beyond those words. A first transmission already read or scheduled goes ahead of a replay marked later. So, after the seven words that were already read when its batch was marked missing, a replay waits behind at most three first transmissions.

Replay runs at one word (eight bytes) a cycle while ``eg_ready`` is high, across batch boundaries too, for batches of any length. A scheduled replay that an acknowledgment cancels before its header leaves costs up to two cycles on the egress, and an acknowledgment that cancels all three scheduled batches at once costs up to seven. From a selective acknowledgment taken on the ack port to the header of the batch that it marks missing on ``eg_data`` is at most 16 cycles, when the egress is idle, ``eg_ready`` is high and no first transmission is scheduled before the acknowledgment is applied. A first transmission scheduled in that window is sent first, which adds its length to the bound.

Replay buffer and window
------------------------

The replay buffer holds 4,096 words of 64 bits (32 KB) in both designs, and the window holds ``WINDOW`` outstanding batches (posted and not yet freed), 128 in ``cumbres_cmp`` and 256 in ``cumbres_cmp_w256``. The engine takes input only while the buffer has room for two batches of the largest size (130 words each) beyond what is in use and the window has nine free slots (one always stays free, and eight cover batches still inside the compressor). The input therefore stops once ``WINDOW`` − 8 slots are in use, 120 or 248, and batches already inside the compressor may still be posted after that. So an input byte, once taken, is never stalled inside the engine, and the egress can always drain. With no acknowledgments the input stops after at most ``WINDOW`` − 1 batches or when the buffer is full, and goes on when acknowledgments free space.

Which of the two holds the input back depends on the batches. With 260 words and nine slots kept in reserve, the window binds first when batches average fewer than (4,096 − 260) / (``WINDOW`` − 9) words: 32 words at 128 and about 15.5 words at 256. Channel programs of short chained frames, such as command and status frames of a few bytes, make batches of three to five words, so the derivative holds twice as many of them outstanding.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - cumulative ack that covers a batch queued for replay
     - the batch is freed and not sent, unless its replay was already committed
   * - ack of any kind that covers a batch whose replay is running
     - the replay is sent to its end, then the batch is freed
   * - selective ack of *n* while a replay of an older batch *m* runs
     - *m* is not marked again unless *n* was first sent after the replay of *m* went out
   * - timer expiry in the same cycle as an ack
     - the ack is applied first, then the expiry marks the oldest batch that is still unacknowledged
   * - sequencer write and replay read on one bank in one cycle
     - the read goes first, the write waits in a two-entry buffer. Both are internal and not seen at the ports
   * - head lookup and insert on one row in one cycle
     - the lookup result is discarded (the step may emit literals). Not seen at the ports except as compression
   * - two ring requests to this engine while one is in progress
     - the second is answered busy and has no effect
   * - ring access during or shortly after a core reset
     - answered not-ready and has no effect until the core's ready flag has crossed back, at most 16 ``ring_clk`` cycles after the reset ends
   * - core reset during a ring access
     - the access completes once or not at all, and the answer may be not-ready
   * - ring reset during a ring access
     - the access completes in the core once or not at all, and no answer is sent

Register ring
-------------

The ring carries one byte a ``ring_clk`` cycle. The idle symbol is 8'h00. A packet is seven bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - command: 8'hA1 read request, 8'hA2 write request, 8'hB1 read answer, 8'hB2 write answer, 8'hBE not-ready answer, 8'hBF busy answer
   * - 1
     - hop count
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first (0 in a read request)

A packet starts with a byte that has bit 7 set while the node is between packets. The engine passes every byte on three ``ring_clk`` cycles later (an entry register, one register to see the hop count behind a command byte, and the output register), except as follows. A request with a hop count above zero is passed on with the hop count less one. A request with hop count zero is for this engine: it is taken off the ring (idle bytes are sent in its place) and executed, and an answer packet is later put on the ring with the hop count 0, the same address and the data (the register value for a read, the written value for a write). A request with hop count zero that arrives while this engine still has an access in progress, or while the core is in reset or its ready flag has not yet crossed back (at most 16 ``ring_clk`` cycles after the reset ends), is turned into a busy or not-ready answer in place and has no effect. An access is in progress from its request's command byte until its answer's last byte has been put on the ring. An answer made in place is the request with only its command byte replaced, so its hop count is 0 and its address and data bytes are the request's. Answers are passed on unchanged.

An answer is put on the ring in a cycle in which the engine would send idle. Bytes that arrive while an answer goes out are held in an eight-byte insertion buffer and sent after it, and the buffer empties by dropping idle bytes that arrive while it holds data. A ring master that keeps one request in flight on the ring never fills the buffer. An answer leaves within 40 ``ring_clk`` cycles of the request's last byte while the core runs, plus the cycles in which the engine passes non-idle bytes.

Registers
---------

All registers are 32 bits and live in the core domain. Reserved bits read 0, writes to them are ignored. Reads of unlisted addresses give 0, and writes to them or to read-only registers have no effect but are answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 8'h00
     - ``ID``
     - RO
     - 32'h434D_5002 in ``cumbres_cmp``, 32'h434D_6002 in ``cumbres_cmp_w256``
     - block identity and version: bits 31:16 32'h434D (``CM``), bits 15:12 the window as log2(``WINDOW``) − 2 (4'h5 for 128, 4'h6 for 256), bits 11:0 the version, which steps with each revision of the function (12'h001 at release 1.0 and 1.1, 12'h002 from release 1.2 and in the derivative). Firmware tells the designs apart by bits 15:12
   * - 8'h01
     - ``CONTROL``
     - RW
     - 32'h1
     - bit 0 ``ENABLE``: input taken when 1
   * - 8'h02
     - ``BATCH_LIMIT``
     - RW
     - 1024
     - bits 10:0, payload limit in bytes. Used rounded down to a multiple of 8 and held within 64 to 1,024
   * - 8'h03
     - ``RTX_INTERVAL``
     - RW
     - 256
     - bits 15:0, timer interval in units of 64 cycles. 0 counts as 1
   * - 8'h04
     - ``STATUS``
     - RO
     - 
     - bits 8:0 outstanding batches, bit 16 replay pending or running, bit 17 compressor idle, bit 18 ``WINDOW_FULL_SEEN`` (sticky, see below), bits 31:24 epoch
   * - 8'h05
     - ``SEQUENCE``
     - RO
     - 0
     - bits 15:0 next sequence number to post, bits 31:16 tail
   * - 8'h08
     - ``CNT_IN_BYTES``
     - RC
     - 0
     - input bytes taken
   * - 8'h09
     - ``CNT_EG_WORDS``
     - RC
     - 0
     - egress words sent
   * - 8'h0A
     - ``CNT_BATCHES``
     - RC
     - 0
     - batches posted
   * - 8'h0B
     - ``CNT_REPLAYS``
     - RC
     - 0
     - batches resent
   * - 8'h0C
     - ``CNT_ACK_DROPPED``
     - RC
     - 0
     - acknowledgments of another epoch or outside the window
   * - 8'h0D
     - ``CNT_TIMEOUTS``
     - RC
     - 0
     - retransmission timer expiries

``STATUS`` bit 18, ``WINDOW_FULL_SEEN``, is sticky. It is set in every ``core_clk`` cycle in which the window is full, that is, in which the count in ``STATUS`` bits 8:0 is ``WINDOW`` − 8 or more (120 in ``cumbres_cmp``, 248 in ``cumbres_cmp_w256``). The window then has fewer than the nine free slots that the engine needs to take input (see Replay buffer and window), so no new batch can be started, whether or not input is waiting. A read of ``STATUS`` returns the bit as it was before the read and clears it, except that if the window is full in the cycle in which the read is executed, which the count returned by that read shows, the bit stays set: a set wins over the read's clear, as increments do for the RC counters. A core reset clears it; a ring reset does not. Firmware learns from it whether the window, rather than the channel, held input back since its last read of ``STATUS``, which a sampled outstanding count cannot show. The bit is kept while the replay side and the register file are asleep (see Clock gating and wake-up).

RC counters saturate at 32'hFFFF_FFFF and clear on read: the read returns the count, and increments in the cycle of the read are kept in the new count. A write to an RC counter has no effect. ``BATCH_LIMIT`` and ``CONTROL`` take effect at the next batch that opens and the next input word. A batch opens when its first payload bits are coded, a few cycles after the word with its first byte is taken.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. In ``test_mode`` the synchronizers are bypassed.

While ``core_rst_n`` is asserted, ``in_ready``, ``ack_ready`` and ``eg_valid`` are low. A core reset discards every batch, the window, the history, the hash heads, the counters and the registers (which return to their reset values). After the reset ends the heads are swept for 512 cycles, then input is taken again. The epoch then advances by one, and the first batch after the reset has sequence number 0 and the new-space flag. A batch cut short on the egress by the reset is never completed. The peer starts a new sequence space and an empty history only on a header with a new epoch, and the engine drops acknowledgments of other epochs, so old acknowledgments never free new batches. The epoch is 0 only after both resets have been asserted together, so the first epoch after power-up is 1, and it steps from 255 to 1.

While ``ring_rst_n`` is asserted, ``ring_out`` carries idle symbols, and the core keeps running with its configuration unchanged. After the ring reset ends the engine is between packets. Bytes on ``ring_in`` at the first two ``ring_clk`` edges after the release are dropped (they reach the slave while its reset synchronizer still holds it), and bytes from the third edge on are taken.

A reset of one domain alone never fires a request or an answer across the crossing. The crossing's held words are not reset. Each domain clears its own crossing state synchronously when the other domain's reset, synchronized into it, is asserted, and this reaches it before the other domain's cleared toggle can. A register write that has crossed completes with its own data, and a read answer always carries the register's value, never other data.

Clock gating and wake-up
------------------------

The compressor pipeline and the replay datapath each stand behind a root clock gate. The compressor wakes on ``in_valid``, in one cycle during which ``in_ready`` stays low. The replay side wakes on a registered acknowledgment, on a pending buffer write or descriptor post, and on a timer expiry. The acknowledgment input register has a gate of its own, enabled by ``ack_valid``, so no acknowledgment is lost while the replay side sleeps. The register file's clock is gated open only for a register access. ``WINDOW_FULL_SEEN`` is the one register bit on the ungated ``core_clk``: it is set while the window is full even when the replay side sleeps (the window fills and stays full while no acknowledgment arrives) and the register file is idle.
