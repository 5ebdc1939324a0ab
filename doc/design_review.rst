Cumbres-CMP design review
=========================

The cases below were worked against the Cumbres-CMP architecture plan before design work, from the requirements and the plan alone. Each case was worked step by step through the plan: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults shown by a concrete case are kept. R1 to R11 are the faults of the plan as first written, and S1 to S6 are cases against the plan as fixed for R1 to R11. M1 came from the pipeline model and B1 from the first top-level simulation, after the review. C1 to C6 are findings of a later review of the signed-off design as handed off, and V1 to V3 are cases worked cycle by cycle through the changed scheduler of C1. E1 to E5 are cases against the metal-only change of release 1.2. D1 to D5 are findings of a reading of the W256 derivative's plan against the specification, interface, model, bench and flow of release 1.2, and W1 to W5 are cases against the derivative. L1 is a case against holding both cells in one chip library at release 2.0. G1 to G4 are findings of a reading of the S125 grade's plan against its 8 ns budgets, P1 to P5 of a reading of the plan for its power and area recovery (release 3.1), and N1 to N5 of a reading of the plan for the portrait derivative P125 (release 4.0). Every fix is in *Cumbres-CMP specification*.

The coverage column names runs of the top-level testbench (``+test=NAME``), the unit benches, the two protocol models and the reports of the layout flow. Passing means that the named runs pass on the current RTL or layout. Open means that a named check has not run yet, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - The framer packed bytes across frame ends and dropped ``in_last`` and ``in_eoc``. In a chain of 1,024-byte frames with repeated 24-byte headers, a string at distance 1,024 ran from one frame's zeros into the next frame's header, and the peer saw one long string with no frame ends. The last bytes of a chain also waited for lookahead that might never come.
     - high
     - Frame-end and chain-end tags on each byte, no string across a frame end, an end marker and pad at each frame end, missing lookahead at an end treated as absent.
     - ``frames`` (frames of 1 to 2,112 bytes, repeated headers, repeats across chains), ``random``, ``cmp_compressor_tb``
     - passing
   * - R2
     - Reset cleared neither heads nor history. After a core reset at position 65,400, a stale head gave *d* = 436 at *p* = 200 against old bytes still in history, and the offset pointed 236 bytes before the peer's first byte. Unwritten heads also made control outputs unknown in four-state simulation.
     - high
     - Heads swept for 512 cycles after a core reset, with a valid bit in each head word, and each distance bounded by the stream bytes before its position (as amended by S5).
     - ``reset_wrap`` and ``core_reset``, each decoded from the new epoch by a fresh decoder, and the four-state check on the RTL and the synthesized netlist (first word at cycle 515)
     - passing
   * - R3
     - A batch became missing only when a selective acknowledgment named a newer one. A lost last batch of a chain, or a lost batch whose replay was lost too, was never resent, and the window filled.
     - high
     - A retransmission timer on the oldest unacknowledged batch, and a replayed batch marked again only by a selective acknowledgment of a batch first sent after that replay.
     - ``replay_messages`` (any message lost, liveness), ``timer``, ``cmp_replay_read_tb`` (lost last batch and lost replay with the port quiet)
     - passing
   * - R4
     - With the buffer full, selective 101 queued batch 100. A late cumulative 101 freed it, new input overwrote its words, and the replay sent header 100 with another batch's payload. ``eg_ready`` low in mid-replay did the same, and a later post could overwrite descriptor row 100.
     - high
     - A batch is held from its pick until its last read, and a replay commits only while its batch is outstanding and unacknowledged.
     - ``replay_pipeline`` (the acknowledgment in every cycle of a queued or running replay), ``late_ack``, ``cmp_replay_read_tb`` (late cumulative acknowledgment with the egress stalled and the buffer refilled)
     - passing
   * - R5
     - After an odd number of ring accesses both the request toggle and the core's last-seen copy are 1. A ring reset alone cleared the toggle and the core executed the stale request word. A core reset alone cleared the answer toggle, which the ring side took for an answer.
     - high
     - First fixed by resetting the crossing by both resets. S4 replaces that fix.
     - ``ring`` (ring reset alone after an odd number of accesses, the last one a counter clear), ``core_reset`` (read in flight, access right after the release), ``cmp_ring_tb``
     - passing
   * - R6
     - The acknowledgment register sat behind the replay root gate, which needs a cycle to wake. A single selective acknowledgment after the replay side went idle was never clocked in, and the lost batch was never marked.
     - high
     - The acknowledgment register on its own gate enabled by ``ack_valid``, its valid bit ungated. The registered acknowledgment, pending writes and posts wake the replay gate.
     - ``acks`` (single acknowledgments after gaps of 70 to 1,200 cycles), ``cmp_replay_read_tb`` (acknowledgment in the first cycle the gate is closed, dropped acknowledgments after long gaps)
     - passing
   * - R7
     - With ``WINDOW`` = 384, 65,536 modulo 384 is 256, so batches 65,408 and 128 shared descriptor row 128 and a replay of 65,408 sent batch 128.
     - medium
     - ``WINDOW`` is 128, 256 or 512. It is 128.
     - ``wrap`` (full window across the wrap, a selective acknowledgment just past it), the ``replay_messages`` variant with a window that does not divide the sequence space
     - passing
   * - R8
     - At slow, address hold is 0.85 ns only at an 8 ps clock slew. At 0.19 ns it is 1.02 ns, and data and mask need up to 1.11 ns. A launching flop beside the pins gives about 0.3 ns, so about 630 macro inputs missed hold.
     - medium
     - Macro clocks early by design, aimed at 1.0 ns ahead of the launching registers at slow, with delay cells as the fallback.
     - The final timing report (leads of 0.94 to 1.16 ns at slow and 0.37 to 0.46 ns at fast, worst hold into any macro input +0.41 ns at slow and +0.14 ns at fast), the clock report of the own checks, sign-off hold at both corners
     - passing: own clock report r06 (macro clocks 0.93 to 1.14 ns ahead at slow, worst hold into a macro input +0.48 ns at slow and +0.19 ns at fast), sign-off r05 and r06 (hold +0.065 ns)
   * - R9
     - The replay channel opens only to the west, and its egress end is about 3.1 mm of trunk from the root against 1.5 mm for the compressor. The replay branch landed about 0.7 ns late at slow, the sequencer-to-write-buffer hold needed about 1.5 ns, and the port registers fell outside the port-skew window.
     - medium
     - One insertion-delay target through both root gates and the ungated branch, repeated trunks, and registers that feed the other branch's macros placed on that branch.
     - The final timing report (branch means 3.27 to 3.40 ns at slow, hold met at both corners), sign-off's clocks check (port skew)
     - passing: sign-off r05 and r06 (clocks check, port skew 0.29 ns), own clock report r06
   * - R10
     - The replay manager sat north of banks 2 and 3, facing their backs. The registered replay address travelled 3.15 mm around the banks and the credit return about 3.5 mm, longer than the budgeted wire.
     - low
     - The per-word read issue at the channel's west mouth, fed one descriptor per batch, and a six-word skid buffer.
     - Placed timing (r02, r03) and the final timing report, ``loss`` (eight bytes in every ready cycle under random ``eg_ready``), ``workload`` (8.000 bytes a cycle), ``cmp_replay_read_tb`` (8.0 bytes a cycle over 23 batches)
     - passing
   * - R11
     - The sequencer wrote the header last, but a wire-order IEEE 802.3 CRC needs the header before the payload, which left a second pass over the single-port banks.
     - low
     - Header first, the close-time fields in the trailer beside the CRC, ``eg_last`` delimiting batches.
     - Every bench run checks each batch with a wire-order CRC-32, and ``frames`` has batches at the 1 KB limit.
     - passing
   * - S1
     - After a core reset, acknowledgments of the old sequence space still in flight freed new batches that the peer had not received, and a replayed batch 0 looked like another reset.
     - high
     - An 8-bit epoch in every header and acknowledgment, advanced at each core reset, cleared only by both resets together. Acknowledgments of other epochs are dropped and counted.
     - ``core_reset`` (old-epoch acknowledgments, both resets together give epoch 1), the ``replay_messages`` variant without the epoch check
     - passing
   * - S2
     - A core reset in mid-batch left the offload engine with an open batch, which it merged with the first batch of the new epoch.
     - medium
     - ``eg_first`` on each header word, and the receiver discards an unfinished batch when ``eg_first`` arrives.
     - ``core_reset`` (reset while a batch is on the egress, the cut batch discarded)
     - passing
   * - S3
     - A chain ending at an even position kept its last byte waiting for a partner, so the chain's last batch stayed in the engine until the next chain.
     - high
     - A one-byte step when the next byte cannot follow, and the next byte consumed alone at the odd position.
     - ``frames`` (an odd-length chain followed by silence, a one-byte chain, every length modulo four)
     - passing
   * - S4
     - With the R5 fix, a ring reset during a register write cleared held words asynchronously, and a configuration register could take a corrupted value.
     - high
     - Held words not reset. Each side's crossing flops reset by its own reset only, and the other side's reset seen as a synchronized ready flag that arrives before the cleared toggle.
     - ``ring`` (ring reset placed around a write, read-back), ``core_reset`` (one-cycle pulse with a read in flight), ``cmp_ring_tb``
     - passing
   * - S5
     - The start-of-stream check compared each distance with the bytes written to history, which run ahead of the reads. A stream starting 00 00 could match at distance 2 against the zeroed register copy.
     - high
     - Each distance compared with the stream bytes before the position being matched, saturating.
     - ``frames`` and ``core_reset`` (streams starting with zeros), the decoder checking every offset against the start of the epoch
     - passing
   * - S6
     - Timer expiry did not wake the replay gate. With the replay side asleep, the expiry for a lost last batch was never recorded.
     - high
     - Expiry is a wake source, held until the window has recorded it.
     - ``timer`` (lost last batch, port quiet), ``cmp_replay_read_tb``
     - passing
   * - M1
     - Pipeline model. An expiry marks batch 0 missing in the cycle a cumulative acknowledgment of 0 is taken. The scheduler, on registered state, still picks 0, batch 4 is written into its words and posted into row 0, clearing the acknowledged bit, and the replay of 0 sends batch 4's words.
     - high
     - A replay commits only while its batch is outstanding and unacknowledged. A picked batch stays in the tail's stop mask from the pick on, stated by two assertions.
     - ``replay_pipeline`` (the variant checking the bit alone fails), ``cmp_replay_read_tb`` (cumulative acknowledgment 0 to 3 cycles after the pick), ``acks`` (cumulative 1 to 17 cycles behind a selective one)
     - passing
   * - B1
     - A reset held low from time zero makes no edge. Registers behind a closed clock gate saw neither a reset edge nor a clock edge, and in simulation the register file came up with ``CONTROL.ENABLE`` at 0, so no input was taken.
     - medium
     - Every clock gate except the acknowledgment gate is open while its reset is asserted. The acknowledgment word is used only when its ungated valid bit flags it.
     - Every top-level run starts from a power-up reset, ``ring`` reads the whole register map, the four-state check
     - passing
   * - C1
     - Three-word batches (header, one payload word, trailer), which short chains make, left gaps on the egress. The scheduler decided two descriptors ahead and picked again only after each hand-over, one descriptor every five cycles. Twenty-four such replays took 118 cycles for 72 words (4.88 bytes a cycle) against one word a cycle across batch boundaries in *Cumbres-CMP interface*, section Replay.
     - high
     - Two descriptor entries, each with its own fetch, handed over in the order of their picks. The window holds both entries and the candidate search excludes them. Pipeline model updated first.
     - ``replay_short`` (8.000 bytes a cycle, cumulative acknowledgment over queued replays, ``eg_ready`` low for one cycle), ``cmp_replay_read_tb`` (8.000, read latency 4 cycles), ``replay_pipeline`` with three new removal variants
     - passing
   * - C2
     - Four mutants survived: the tail decode's top level, head bank 1's read enable, the reset term of the compressor gate's enable and the low bit of the chain-end spacing counter.
     - medium
     - Two new cases. The other two cannot change any output, argued in run r07.
     - ``timer`` (lost last batch with the tail in the upper half), ``frames`` (frames whose every lookup is in bank 1, against the 4:1 floor)
     - passing, two survivors argued equivalent
   * - C3
     - The block's LEF view had no antenna data that the project had checked, so the chip's long wires into the input pins could break the antenna rule in the chip's GDS while the block passes its own checks.
     - medium
     - Antenna gate, diffusion and partial metal areas for every signal pin, written from the final database into the LEF view. No diodes were added.
     - ``make views-check`` (hand count of pins against the cell LEF, read-back and placement of the LEF, a planted pin without antenna data stops the stage)
     - passing
   * - C4
     - CI linked build/ to a fixed folder, so a run on the same machine could start from an earlier run's results.
     - low
     - A new, empty folder under /var/cache for each CI run, removed when the run passes.
     - ``.ci/run``
     - passing
   * - C5
     - No run record showed the sign-off's worst paths.
     - low
     - The closing run's record lists the five worst setup paths at slow and hold paths at fast in the functional mode, and the worst of each in the shift mode.
     - run record of the closing run
     - passing
   * - C6
     - The kit's extra DRC rules had never been run on the layout, because a release over 10,000 cells leaves them out.
     - low
     - A second sign-off configuration with the extra rules, run with ``--only drc``.
     - ``signoff/cumbres_cmp_extra.toml`` on the closing layout
     - passing
   * - V1
     - With ``eg_ready`` low, batches 7, 8 and 9 were scheduled (one waiting in the read issue, two in the entries) when a selective acknowledgment marked 0 to 2 missing. All three went out ahead of the replay of 0, while the interface said replays go ahead of any first transmission. Words already read into the egress register and the skid buffer also go first.
     - medium
     - The interface states that a replay waits behind the seven words read ahead and then at most three scheduled first transmissions. The entries keep the order of their picks, so first transmissions stay in sequence.
     - ``acks`` (six short first transmissions behind a closed ``eg_ready``: three read ahead, three scheduled)
     - passing
   * - V2
     - In a burst of three-word replays, a cumulative acknowledgment covered the replays in the read issue and the older entry. Each was handed over and then cancelled, and the egress was idle for four cycles with later replays still missing.
     - low
     - The interface states that a scheduled replay cancelled by an acknowledgment costs up to two cycles, and an acknowledgment that cancels all three scheduled batches at once up to seven. The data stays correct.
     - ``replay_short`` (second burst: 4 idle cycles for 5 cancelled replays, at most two each)
     - passing
   * - V3
     - With the egress idle, a 130-word first transmission was posted one cycle before a selective acknowledgment. The pick on registered state took the first transmission, and the replay's header left about 141 cycles after the acknowledgment, against 16 in the interface. The design before C1 did the same.
     - medium
     - The interface gives the 16-cycle bound with no first transmission scheduled before the acknowledgment is applied, and adds the length of one that is.
     - ``acks`` (129-word first transmission, acknowledgment 1, 17 and 18 cycles after its chain end: 12, 12 and 140 cycles against 16, 16 and 145), ``workload`` (12 cycles from an idle egress)
     - passing
   * - E1
     - The window holds input back from ``WINDOW`` − 8 outstanding batches (one slot always free, eight kept for the batches inside the compressor), so with every acknowledgment held back the input stopped at 122 to 124. A ``WINDOW_FULL_SEEN`` set only at a count of ``WINDOW`` was never set.
     - high
     - The bit is set from ``WINDOW`` − 8 outstanding batches on, the count at which the window alone holds input back. *Cumbres-CMP interface* states it.
     - ``wrap`` (case full_set: bit read 1 with the window full; case window_threshold: input stopped at exactly ``WINDOW`` − 8), ``cmp_ring_tb`` (count driven across ``WINDOW`` − 8; fails at ``WINDOW`` − 7, sign-off fault full_seen_threshold_minus_7)
     - passing
   * - E2
     - The window fills while no acknowledgment arrives, so the replay side's gate is closed, and firmware may not read while it is full, so the register file's gate is closed too. A flop on the register file's gated clock was never set, and on the replay side's a read while the replay side slept did not clear it.
     - high
     - The flop takes ``core_clk`` before every gate. In the patch, the spare flop's clock pin moves from its region's gated tree to the ungated leaf ``clknet_leaf_5_clock_ungated``, which ``[frozen]`` lists as its one change to the clock tree.
     - ``wrap`` (case full_seen_while_gated; sign-off faults full_seen_regfile_clock and full_seen_replay_clock), gate simulation of the patched netlist, sign-off ``frozen`` (run r12)
     - passing
   * - E3
     - A read of ``STATUS`` in the last cycle of a full window returns a count that shows the window full. If its clear won, the bit was 0 at the next read although no later read had seen the window not full.
     - medium
     - A set wins over the read's clear, as increments do for the counters.
     - ``wrap`` (case full_set_wins: an acknowledgment swept across the read; sign-off fault full_seen_clear_wins), ``cmp_ring_tb`` (read in the last full cycle)
     - passing
   * - E4
     - Rerouted nets can break antenna rules or hold, and diodes or hold buffers would change the base layers.
     - medium
     - The routing of the touched nets stops on any antenna or routing violation, and no diode or buffer is added. Hold needed no repair: the new paths start at registers of the same clock and pass two to four cells.
     - sign-off ``antenna``, ``slack`` (hold +0.059 ns at fast, as in release 1.1) and ``frozen`` placement and base layers (run r12)
     - passing
   * - E5
     - The router rips up neighbours and clock trunks when it routes on a whole database, which would change Metal5 and its vias.
     - medium
     - The touched nets are routed alone, with every other net held as special wires, and only their wires are spliced in. The splice stops if any other net or cell differs from release 1.1, and the patch stops if a touched net had a wire above Metal4.
     - sign-off ``frozen`` (Via4, Metal5, TopVia1, TopMetal1: 0 changes), the layer-by-layer XOR of the release 1.1 and 1.2 GDS, ``make patch-selftest`` (run r12)
     - passing
   * - D1
     - At ``WINDOW`` = 256 synthesis adds about 10,000 logic cells and 1,500 flops, so the derivative would start at 56.1% in the base's outline, against the 52% of the requirements, and the floorplan script stops a frozen outline more than a point over 52%.
     - high
     - The derivative gets its own outline, 3:2 with the long side east-west, at 52% of its own netlist at the RTL freeze: 2,609.28 × 1,750.14 um, 51.97% at the floorplan (*Cumbres-CMP specification*, Cell count and outline). Each design's make include gives its outline, and the floorplan check holds the placed layout to it.
     - ``make w256-check-floorplan`` (53.5% after placement; its self-test fails a die wider than the design's outline), sign-off ``placement`` and ``size`` of ``cumbres_cmp_w256`` (run r14)
     - passing
   * - D2
     - ``SEQUENCE`` is read-only and the testbench cannot reach inside the design, so the 16-bit wrap takes at least 196,608 cycles in a top-level run, far over the bench's budget. The verification table claimed a sequence wrap for the ``wrap`` run, which reaches at most 1,930 batches in one epoch at 128 and 3,786 at 256.
     - high
     - The ``wrap`` run crosses the slot and descriptor wrap (18 wraps at 128 and 16 at 256, with batches outstanding in 15 and 14 of them), and the replay unit bench ``cmp_replay_wrap_tb`` crosses the 16-bit wrap with batches outstanding, acknowledges and replays across it. The table says which bench covers which wrap.
     - ``wrap`` at both windows (its ``WRAPS`` line), ``cmp_replay_wrap_tb`` at both windows (batches 0 to 65,975 at 128 and 0 to 66,423 at 256; fails on four planted sequence-wrap faults)
     - passing
   * - D3
     - Release 1.2 is a metal-only patch of release 1.1, and sign-off's ``rtl`` check proves that layout against the current RTL. A timing fix for 256 slots made in the shared code would change the base's logic, fail release 1.2 and could not be made in metal.
     - high
     - Every change for the derivative sits under a ``generate`` on ``WINDOW`` (the window's slot lookups) or under the derivative's define (its module name), and the 128 arm is the release 1.2 code. No cost reaches the ports: the interface gives the same latencies for both designs.
     - base synthesis unchanged at 26,271 logic cells; the base's release sign-off beside the derivative, with ``rtl``, ``equiv`` and ``frozen`` (run r16)
     - passing
   * - D4
     - The reference model held ``WINDOW`` = 256 as a literal, reserved two slots where the design keeps nine, and set ``WINDOW_FULL_SEEN`` only at a count equal to the window. Its tests ran at a window of 4 without admission and passed either way.
     - high
     - The model reads ``WINDOW`` from each design JSON, keeps the nine-slot reserve and the ``WINDOW`` − 8 threshold, and counts posted batches that are not freed, as ``STATUS`` does. Its tests run at 128 and 256.
     - ``make model-tests`` (177 tests; input admitted at ``WINDOW`` − 9 and refused at ``WINDOW`` − 8, the bit set at ``WINDOW`` − 8 and not at ``WINDOW`` − 9; each of 21 broken copies of the model fails)
     - passing
   * - D5
     - The mutants of the release 1.2 logic (the flop on a gated clock, clear wins, the old ``ID``, the threshold one off) were run by hand, one in a copy that was not kept, and an ``ID`` mutant of the base does not touch the derivative's ``ID``.
     - medium
     - Each is a sign-off ``[[fault]]`` of both designs, the ``ID`` fault with each design's own value, and the threshold fault as a command that runs the ring unit bench at the design's window.
     - sign-off ``faults`` of both configurations (five of five each: the ``wrap`` run fails the clock and clear faults, ``ring`` and ``core_reset`` the ``ID`` faults, ``cmp_ring_tb`` the threshold; runs r14 and r16)
     - passing
   * - W1
     - At 256 the window fills at 248 batches. A bench or model that kept a window of 128, or an admission rule other than nine free slots, would pass the base and miss the derivative.
     - high
     - The benches take ``WINDOW`` from the design's package, and the ``wrap`` run's case ``window_threshold`` feeds chains one at a time and requires the input to stop at exactly ``WINDOW`` − 8 outstanding. The run prints ``FIGURE window_peak_batches``, which the derivative's limits hold to at least 248.
     - ``wrap`` (peak 124 at 128 and 252 at 256 in sign-off's bench runs; fails on admission at ``WINDOW`` − 13 and at 128 − 9 at 256, and on the threshold at 128 − 8 at 256), ``cmp_ring_tb`` at 256, sign-off ``goals`` (run r14)
     - passing
   * - W2
     - A range check modulo 65,536 is ambiguous once the window reaches half the sequence space, and slots stay continuous across the wrap only when the window divides it.
     - medium
     - The sequence stays 16 bits. 256 outstanding batches are far below 32,768, and 256 divides 65,536.
     - model tests (the range over all 65,536 sequences, slots across the wrap, at both windows), ``cmp_replay_wrap_tb`` at 256
     - passing
   * - W3
     - At 256 slots the window's one-hot decodes and 256-bit ORs missed the cycle at placement: −0.62 ns from the tail into the missing bits through ``tail_acked`` and the timer, −0.67 ns from the acknowledgment into ``next_acked`` through ``watch_acked``.
     - high
     - At 256 the window reads both bits by slot number and checks the cumulative range by distance from the registered tail, which selects the same slots. 685 fewer logic cells, no cycle and no latency at the ports. The placed slack is then −0.53 ns, on the CRC step that the base also has at −0.70 ns.
     - placed timing (both window paths above +0.2 ns), ``cmp_replay_read_tb`` case across the hand-over (fails with the range check's ``<=`` turned to ``<``), sign-off ``slack`` of ``cumbres_cmp_w256`` (run r14)
     - passing
   * - W4
     - The plan set 31,000 cells for a window of 256, and the project sized the base by it. The derivative's first synthesis has 36,504 logic cells.
     - low
     - The specification corrects the derivative's planned size to 36,000 logic cells. Sign-off's ceiling of 62,000 cells holds.
     - ``make DESIGN=cumbres_cmp_w256 synth count``, sign-off ``size`` (run r14)
     - passing
   * - W5
     - The plan sizes the derivative's outline at 52% of its first synthesis. The netlist that is laid out is the one at the RTL freeze, with the window-search fix of W3, whose cell area is 0.2% smaller. Sized by the first synthesis, the die would be 2,612.64 um wide, 3.4 um wider than the layout needs, and its utilization would start below 52%.
     - low
     - The outline is sized at 52% of the netlist at the RTL freeze: die 2,609.28 × 1,750.14 um, 51.97% at the floorplan. The derivative's limits hold the die area as a goal of 4,565,600 to 4,567,600 um2, and the floorplan takes the frozen outline.
     - sign-off ``goals`` (``die_area_um2`` 4,566,605 um2, run r22), ``make DESIGN=cumbres_cmp_w256 check-floorplan`` in CI
     - passing
   * - L1
     - The chip reads both cells' views into one library. Their GDS files share 494 cell names, the kit's standard cells and SRAM macros and the via cells that the flow writes from their layers and sizes (``VIA_Via1_XY``, ``VIA_via4_5_4420_1590_3_9_480_480``). A via of one cell drawn otherwise under the same name, or two Liberty libraries of one corner with one name, would be merged into one, and the other cell's wires or timing would change silently.
     - medium
     - ``make library-check`` reads both cells' release views and fails on any name that both define with different content: modules, GDS cells and the database unit, LEF blocks, Liberty libraries and cells per corner. Every shared GDS cell has equal content and no other name is shared, so nothing had to be renamed. A clash found later is renamed at its source in the derivative.
     - ``make library-check`` (run r22; PASS), ``make library-check-selftest`` (fails on a supply-grid via cell with one shape moved by 5 nm, on the top module, the LEF macro and the slow library each named as the base's)
     - passing
   * - G1
     - The plan asked for a replay-bank lead of about 1.4 ns. Every group of the tree is padded to the odd banks' trunk plus the lead, so the port registers would land at about 2.84 ns at slow, over the 2.5 ns bar.
     - high
     - The lead stays at 1.0 ns. The replay capture flops get tiles of their own, clocked 0.4 ns after the common target, and the stage from them to the egress register gives up those 0.4 ns. Capture flops of every macro stand beside its pins, and no scan chain ends on one.
     - sign-off ``clocks`` and ``slack`` and the own clock report on the grade's layout: mean port-register insertion 2.469 ns at slow (1.577 typical, 1.071 fast), port skew 0.207 ns, setup +0.471 ns at slow and hold +0.085 ns at fast (runs r31 and r33); leads 1.077 to 1.140 ns at slow, hold into every macro input at least +0.158 ns at fast; the replay capture flops' setup +1.067 ns at slow and hold +0.161 ns at fast, 0.4 ns after the common target (``make final-timing``, run r35)
     - passing
   * - G2
     - A stage in each of the history-enable, near-compare, packer and CRC fixes would make the span of input in flight about 24 cycles, and a fifth would let nine batches post after room falls and take the always-free slot.
     - high
     - Each class was closed without a stage, so the span stays about 20 cycles (at most 24 with chain ends three cycles apart), as restated in the specification.
     - ``wrap`` on the grade's RTL and on its synthesized and final netlists (sign-off ``bench`` and ``gatesim``): window peak 124, the ``window_threshold`` case stopping the input at exactly 120 (runs r28, r31, r33)
     - passing
   * - G3
     - A register between the captured head word and the history read would move the read a cycle later, cut the lead's margin and make candidates at 2,041 and 2,042 read overwritten bytes.
     - high
     - The history enable was closed without a stage (head checks against bounds registered a stage earlier), so the lead stays 5 and the largest accepted distance 2,042.
     - ``cmp_match_bound_tb`` (hits at 2,042 taken and at 2,043 refused on both lanes across the history wrap; fails with the bound one too large, sign-off fault ``distance_bound_plus_one``); the compressor proved equal from reset to release 2.0's at its ports and macro pins (``make unit-equiv-cmp_compressor``, run r35)
     - passing
   * - G4
     - A stage on the acknowledgment path would move a cancel to *a*\ +3, and the top bench passes a cancel one cycle late.
     - high
     - The acknowledgment and window paths were closed without a stage: an acknowledgment is stored as its slot masks with its range check apart, so every cycle rule stands as written.
     - the pipeline model (12 of 12), ``cmp_replay_read_tb``, ``cmp_replay_first_tb`` and ``cmp_replay_wrap_tb`` at both windows with the same logs as before, and the replay window run in lockstep with the code before (about 350,000 cycles)
     - passing
   * - P1
     - The sustained power window holds no replay, so a 58 mW result says nothing of replay while input runs, which the interface allows and which reads the replay banks on every cycle.
     - high
     - The 58 mW target names the sustained case. A new bench, ``cmp_replay_load_tb``, keeps input at two bytes a cycle with the egress full of replays and prints its own window, and ``make case-power`` measures it on a routed netlist with the same script for both releases.
     - ``make DESIGN=cumbres_cmp_s125 case-power`` on release 3.0's layout (rebuilt from its commit) and on release 3.1's, run record r36; ``make case-power-selftest`` (fails on a failing bench and on a log without its window)
     - passing
   * - P2
     - Retargeting the tree gives only about 0.1 ns, since the latest group arrives at 2.26 ns before padding against a target of 2.36 ns, so a lever ranked by it was overstated.
     - medium
     - Each lever is estimated from sign-off's per-instance power of release 3.0 before layout work and ranked, with the groups reconciled with the 63.88 mW total. The tree keeps its target and loses capacitance instead (smaller cells in place of padding, pads ahead of the driver). Macro places stay.
     - the estimate table beside the measured results in *Cumbres-CMP specification*, section Power and area recovery, release 3.1; sign-off's power step on the tree alone (run r36)
     - passing
   * - P3
     - A lower insertion delay moves the port registers against the chip's clock branch, which is balanced to release 3.0's: an ``in_`` path near its budget fails setup, and the ``eg_`` outputs come early against the chip's hold.
     - medium
     - Port tiles and the nodes above them keep release 3.0's cells and padding, a step at the end of the tree stage holds each edge's port registers to release 3.0's, and the other registers aim 22 ps after the target so that the mean over every register stays within 20 ps of 2.469, 1.577 and 1.071 ns.
     - sign-off ``clocks`` (mean arrival and port skew) and the own clock report, runs r37, r42 and r43, against release 3.0's figures
     - passing
   * - P4
     - Sizing after routing cannot move the utilization at the floorplan, and new clock gates raise it (200 gates add about 6,200 um²).
     - medium
     - The area is recovered before the floorplan and budgeted net of the new gates: synthesis at high effort, 232 fewer flops in the replay window, 82 fewer in the match search, and tie cells shared by the macros' tied pins. It is checked at the floorplan before layout.
     - the own clock report's utilization at the floorplan (runs r37, r42 and r43) and ``make DESIGN=cumbres_cmp_s125 check-floorplan`` in CI
     - passing
   * - P5
     - A count of larger LEF values lets a listed value grow further, and ignores gate area: sizing an input's port buffer down raises the chip's metal-to-gate ratio on that net, and a moved root takes the ``core_clk`` buffer from its pin.
     - medium
     - ``make dropin-lef-compare-3.0`` holds each pin's partial metal and cut areas, layer by layer, to the larger of release 1.2's and release 3.0's, and its gate and diffusion areas to release 1.2's. Port buffers and the ``core_clk`` buffer are kept out of the sizing after routing, and the root stays.
     - ``make DESIGN=cumbres_cmp_s125 dropin-lef-compare-3.0`` in the own checks (runs r37, r42 and r43); ``dropin-lef-compare-3.0-selftest`` (fails on a planted larger value at a pin that release 3.0 already lists, on a planted smaller gate area, a dropped pin and a missing release 3.0 LEF)
     - passing: the first layout failed the comparison on 8 values on 7 pins (run r37); the port stage puts those pins' cells back to release 3.0's places and the comparison passes (runs r42 and r43). The sizing and the root hold as written
   * - N1
     - Release 3.1's register target is 2.354 ns at slow and its port registers arrive 5 to 16 ps under the 2.5 ns bar, and a trunk costs about 0.27 ns a millimetre, so a longer trunk to banks 0 and 1 or a root at the east end of the north pins breaks the bar.
     - high
     - ``core_clk`` is the westmost north pin and the trunks to the replay channels turn at the column's north-west corner (2.78 mm to banks 0 and 1). The tree on the portrait floorplan needed more than the grade's: trunks by area, copies of gates whose registers stand in two areas of the column, repeaters 1,000 um apart, and the plan's fallback for banks 0 and 1 (lead 0.6 ns, delay cells for their input hold, capture lag 0.8 ns). The target is 2.352 ns.
     - the tree stage's register target and macro leads (runs r49, r51 and r53); sign-off ``clocks`` and the own clock report at each corner (run r54)
     - passing for the target and the arrival: target 2.352 ns, port registers at 2.453 ns mean and 0.196 ns skew at slow, where the grade's tree and lead gave 2.601 to 3.108 ns (runs r47 and r49). Open: the trunk to banks 0 and 1 is 2.78 mm against 2.75 mm
   * - N2
     - In the chip's column of two copies, the lower copy's 38 north pins face the upper copy's south edge, which the LEF obstructs from Metal1 to TopMetal1.
     - medium
     - The lower copy is placed mirrored north-south. The LEF allows it (``SYMMETRY X``), and the integration notes state it.
     - the views check's stack read-back (two copies, the lower in MX, every pin on the pair's outline) and its planted cases (the lower copy in R0, no symmetry), runs r54 and r55
     - passing: 180 pins a copy, all on the pair's outline
   * - N3
     - North of the column and east of the compressor block there are about 0.46 mm2, too little for the replay manager beside the ring unit, the decision loop and the clock root.
     - medium
     - The window's and the scheduler's flops take a placement region west of the column's north pair at 50% density. The descriptor's capture flops stay by its pins, and the ring unit takes a strip at the corner's west side near the root.
     - the first placement's congestion map without the region (hot spot in the corner, run r47) and with it, the placement's global route (no overflow, runs r48 and r53), placed timing after repair (runs r47, r48 and r53); ``make DESIGN=cumbres_cmp_p125 check-floorplan`` and ``placed-route`` in CI
     - passing: no overflow, placed setup −0.034 ns after repair, routed setup +0.104 ns (run r54)
   * - N4
     - The plan kept release 3.1's smaller clock cells, which gave 130 ps of clock slew at the flops at typical, and also asked for 120 ps.
     - medium
     - 120 ps wins: the portrait tree keeps release 3.0's cells (``CLOCK_SMALLER_CELLS=0``). The power that this costs is at most the 3.0 mW that the smaller cells saved.
     - sign-off's clock slew at typical and ``power_mw`` (run r54), beside release 3.1's
     - passing: 82 ps at typical (release 3.1, 130 ps); the clock network draws 4.6 mW more than release 3.1's, more than the 3.0 mW estimated, and ``power_mw`` is 57.26 mW against 58.0
   * - N5
     - The portrait outline departs from the requirements' outline, and its locked band (4.20 to 4.30 mm2) is wider than the derivative W256's.
     - low
     - The specification records the outline as the chip revision's slot for ``cumbres_cmp_p125`` alone. It was computed once from release 3.1's netlist at the first floorplan and frozen in the design file, and the own checks hold the die to 2:3 within 1% and the utilization to 52% within half a point.
     - the own clock report's aspect and utilization (run r54) and ``clock-report-selftest`` (fails on a 3:2 die and on 53% utilization)
     - passing: 0.6682 (0.24% over 2:3) and 52.02%
