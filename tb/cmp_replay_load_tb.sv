// Replay at one word a cycle on the egress while input runs at two bytes a cycle, judged at the ports.
`timescale 1ns/1ps

`ifndef CMP_TOP
`define CMP_TOP cumbres_cmp
`endif

module cmp_replay_load_tb;

  import cmp_tb_pkg::*;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [3:0]  in_keep = '0;
  logic        in_last = 1'b0;
  logic        in_eoc = 1'b0;
  logic        eg_valid;
  logic        eg_ready = 1'b0;
  logic [63:0] eg_data;
  logic        eg_first;
  logic        eg_last;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [31:0] ack_data = '0;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `CMP_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_eoc     (in_eoc),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  cmp_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_rst_n (core_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // RUN SETTINGS
  real core_period = 10.0;
  real ring_period = 40.0;
  real ring_offset = 3.7;
  int unsigned seed = 1;
  int cycle = 0;
  int cycle_limit = 120000;
  bit checking = 0;
  bit trace = 0;                         // +trace lists every batch and idle egress cycle

  // TRAFFIC AND WINDOW
  // Frames of text and random bytes as in the sustained workload. The window starts at the first word
  // of frame LEAD_FRAMES, when the replays run steadily, and ends at the first word of the frame
  // WINDOW_FRAMES later.
  localparam int FRAME_BYTES = 1024;
  localparam int LEAD_FRAMES = 24;
  localparam int WINDOW_FRAMES = 32;
  localparam int TRAIL_FRAMES = 4;
  localparam int FRAMES = LEAD_FRAMES + WINDOW_FRAMES + TRAIL_FRAMES;

  // The peer leaves every odd batch missing until the first copy of the batch held_span places later
  // arrives, and acknowledges every even batch selectively at its first copy. That acknowledgment
  // marks the odd batches behind it missing once more, so each new batch sends about held_span / 2
  // replays, which fills the egress with room for the first copies at two input bytes a cycle.
  int held_span = 20;

  localparam real INPUT_FLOOR = 2.0;     // bytes a cycle
  localparam real EGRESS_FLOOR = 0.98;   // words a cycle
  localparam real REPLAY_FLOOR = 0.75;   // words a cycle
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 200;

  // SOURCE
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        first;
    logic        last;
    logic        eoc;
    logic [15:0] frame;
  } in_word_t;

  in_word_t source_q[$];
  in_word_t source_word;
  bit source_valid = 0;
  longint input_bytes = 0;
  int chain_end_cycle = -1000;
  int frame_first_cycle[FRAMES];
  real frame_first_ns[FRAMES];
  int frames_started = 0;

  // EGRESS RECEIVER
  logic [63:0] rx_words[$];
  bit rx_open = 0;
  bit rx_replay = 0;
  int rx_seq = 0;
  longint egress_words = 0;
  int replay_batches = 0;

  // BATCHES, INDEXED BY SEQUENCE NUMBER
  localparam int MAX_BATCHES = 1024;
  logic [63:0] copies[$];                // first copy of every batch, word for word
  int first_start[MAX_BATCHES];
  int first_len[MAX_BATCHES];
  bit held[MAX_BATCHES];                 // left missing by the peer
  int replays_seen[MAX_BATCHES];
  int first_sent = 0;                    // first copies received

  // PEER
  logic [31:0] ack_q[$];
  bit marking = 1;
  int acks_taken = 0;
  int last_ack_cycle = 0;

  // WINDOW MEASUREMENT
  bit in_window = 0;
  int window_start_cycle = 0;
  int window_end_cycle = 0;
  longint window_words = 0;
  longint window_replay_words = 0;

  // CLOCKS
  // verilator lint_off ZERODLY
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_offset);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  endtask
  // verilator lint_on ZERODLY

  // EVERY CORE CYCLE
  // Outputs are sampled at the rising edge and inputs change at the falling edge. The egress is
  // taken before the source moves, so a window counts the edges after its first word up to and
  // including the edge that takes the first word of its last frame.
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      end_run();
    end
    if (errors >= error_limit) end_run();
    if (checking) begin
      egress_step();
      ack_step();
      source_step();
    end
  end

  always @(negedge core_clk) begin
    in_valid <= source_valid;
    in_data <= source_valid ? source_word.data : '0;
    in_keep <= source_valid ? source_word.keep : '0;
    in_last <= source_valid && source_word.last;
    in_eoc <= source_valid && source_word.eoc;
    eg_ready <= checking;
    ack_valid <= ack_q.size() != 0;
    ack_data <= ack_q.size() != 0 ? ack_q[0] : '0;
  end

  // SOURCE
  function automatic void queue_frames();
    for (int f = 0; f < FRAMES; f++) begin
      byte_q data;
      if (f % 3 == 2) fill_random(data, FRAME_BYTES);
      else fill_text(data, FRAME_BYTES);
      for (int i = 0; i < FRAME_BYTES; i += 4) begin
        in_word_t word;
        int left = FRAME_BYTES - i;
        word.data = '0;
        word.keep = left >= 4 ? 4'b1111 : 4'((1 << left) - 1);
        for (int k = 0; k < 4 && k < left; k++) word.data[8 * k +: 8] = data[i + k];
        word.first = i == 0;
        word.last = left <= 4;
        word.eoc = word.last && (f % 4 == 3 || f == FRAMES - 1);
        word.frame = 16'(f);
        source_q.push_back(word);
      end
    end
  endfunction

  function automatic void source_step();
    if ($isunknown(in_ready)) fail("in_ready unknown out of reset");
    if (in_ready === 1'b1 && cycle - chain_end_cycle <= 2) begin
      fail($sformatf("in_ready high %0d cycles after a word with in_eoc", cycle - chain_end_cycle));
    end
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      accept(source_word);
      source_valid = 0;
    end
    if (!source_valid && source_q.size() != 0) begin
      source_word = source_q.pop_front();
      source_valid = 1;
    end
  endfunction

  function automatic void accept(in_word_t word);
    int frame = int'(word.frame);
    input_bytes += word.keep[3] ? 4 : word.keep[2] ? 3 : word.keep[1] ? 2 : 1;
    if (word.last && word.eoc) chain_end_cycle = cycle;
    if (!word.first) return;
    frame_first_cycle[frame] = cycle;
    frame_first_ns[frame] = $realtime;
    frames_started++;
    if (frame == LEAD_FRAMES) begin
      in_window = 1;
      window_start_cycle = cycle;
    end else if (frame == LEAD_FRAMES + WINDOW_FRAMES) begin
      in_window = 0;
      window_end_cycle = cycle;
      report_window();
    end
  endfunction

  // EGRESS
  function automatic void egress_step();
    if ($isunknown(eg_valid)) fail("eg_valid unknown out of reset");
    if (eg_valid !== 1'b1 || eg_ready !== 1'b1) begin
      if (trace) $display("TRACE %0d idle", cycle);
      return;
    end
    egress_words++;
    if ($isunknown({eg_data, eg_first, eg_last})) begin
      fail("egress word unknown while eg_valid is high");
      return;
    end
    receive_word(eg_data, eg_first, eg_last);
    if (in_window) begin
      window_words++;
      if (rx_replay) window_replay_words++;
    end
  endfunction

  function automatic void receive_word(logic [63:0] data, logic first, logic last);
    if (first && last) fail("eg_first and eg_last on one word");
    if (first) begin
      if (rx_open) fail($sformatf("eg_first while batch %0d is still open", rx_seq));
      rx_words.delete();
      rx_open = 1;
      header_seen(data);
    end else if (!rx_open) begin
      fail("egress word outside a batch");
      return;
    end
    rx_words.push_back(data);
    if (last) begin
      if (trace) $display("TRACE %0d %s %0d words %0d first_sent %0d", cycle, rx_replay ? "replay" : "first", rx_seq, rx_words.size(), first_sent);
      rx_open = 0;
      if (rx_replay) replay_done();
      else first_copy_done();
    end
  endfunction

  // The epoch after a power-up with both resets asserted together is 1.
  function automatic void header_seen(logic [63:0] header);
    rx_seq = int'(header[47:32]);
    if (header[63:56] !== FORMAT || header[55:48] !== 8'd1 || header[30:0] !== '0 || header[31] !== (rx_seq == 0)) begin
      fail($sformatf("bad header %016h", header));
    end
    if (rx_seq == first_sent) begin
      rx_replay = 0;
    end else if (rx_seq < first_sent) begin
      rx_replay = 1;
      if (!held[rx_seq]) fail($sformatf("replay of batch %0d, which the peer acknowledged at its first copy", rx_seq));
    end else begin
      rx_replay = 0;
      fail($sformatf("first copy of batch %0d, expected %0d", rx_seq, first_sent));
    end
  endfunction

  // The CRC covers the header, the payload words whole and the first half of the trailer.
  function automatic void first_copy_done();
    logic [63:0] trailer = rx_words[rx_words.size() - 1];
    int payload = int'(trailer[47:32]);
    int words = rx_words.size();
    logic [31:0] crc = 32'hFFFF_FFFF;
    if (rx_seq >= MAX_BATCHES) begin
      fail($sformatf("batch %0d beyond the bench's table", rx_seq));
      return;
    end
    if (trailer[63:62] == 2'b11 || trailer[61:48] != '0) fail($sformatf("batch %0d: bad trailer %016h", rx_seq, trailer));
    if (payload < 3 || payload > 1024 || words != (payload + 7) / 8 + 2) begin
      fail($sformatf("batch %0d: %0d payload bytes in %0d words", rx_seq, payload, words));
    end else if (payload % 8 != 0 && (rx_words[words - 2] & ({64{1'b1}} >> (8 * (payload % 8)))) != '0) begin
      fail($sformatf("batch %0d: pad bytes not zero", rx_seq));
    end
    for (int i = 0; i < words - 1; i++) crc = crc32_word(crc, rx_words[i], 8);
    crc = ~crc32_word(crc, trailer, 4);
    if (crc !== trailer[31:0]) fail($sformatf("batch %0d: CRC %08h, computed %08h", rx_seq, trailer[31:0], crc));
    first_start[rx_seq] = copies.size();
    first_len[rx_seq] = words;
    foreach (rx_words[i]) copies.push_back(rx_words[i]);
    first_sent++;
    peer_first_copy(rx_seq);
  endfunction

  function automatic void replay_done();
    replays_seen[rx_seq]++;
    replay_batches++;
    if (rx_words.size() != first_len[rx_seq]) begin
      fail($sformatf("replay of batch %0d has %0d words, its first copy %0d", rx_seq, rx_words.size(), first_len[rx_seq]));
      return;
    end
    foreach (rx_words[i]) begin
      if (rx_words[i] !== copies[first_start[rx_seq] + i]) begin
        fail($sformatf("replay of batch %0d differs from its first copy at word %0d", rx_seq, i));
        return;
      end
    end
  endfunction

  // PEER
  // A release is acknowledged before the selective acknowledgment, which would otherwise mark it too.
  // Only held batches are released, since a cumulative acknowledgment of a freed batch is dropped.
  function automatic void peer_first_copy(int seq);
    if (!marking) begin
      ack_q.push_back(ack_word(0, 8'd1, 16'(seq)));
      return;
    end
    if (seq >= held_span && held[seq - held_span]) ack_q.push_back(ack_word(0, 8'd1, 16'(seq - held_span)));
    if (seq % 2 == 1) held[seq] = 1;
    else ack_q.push_back(ack_word(1, 8'd1, 16'(seq)));
  endfunction

  function automatic void stop_marking();
    marking = 0;
    if (first_sent != 0) ack_q.push_back(ack_word(0, 8'd1, 16'(first_sent - 1)));
  endfunction

  function automatic void ack_step();
    if (ack_ready !== 1'b1) fail("ack_ready low out of reset");
    if (ack_valid === 1'b1 && ack_ready === 1'b1) begin
      void'(ack_q.pop_front());
      acks_taken++;
      last_ack_cycle = cycle;
    end
  endfunction

  // WINDOW FIGURES
  function automatic void report_window();
    int cycles = window_end_cycle - window_start_cycle;
    real input_rate = real'(WINDOW_FRAMES * FRAME_BYTES) / real'(cycles);
    real egress_rate = real'(window_words) / real'(cycles);
    real replay_rate = real'(window_replay_words) / real'(cycles);
    $display("FIGURE replay_load_start_ns %0.1f", frame_first_ns[LEAD_FRAMES]);
    $display("FIGURE replay_load_end_ns %0.1f", frame_first_ns[LEAD_FRAMES + WINDOW_FRAMES]);
    $display("FIGURE replay_load_cycles %0d", cycles);
    $display("FIGURE input_bytes_per_cycle %0.3f", input_rate);
    $display("FIGURE egress_words_per_cycle %0.3f", egress_rate);
    $display("FIGURE replay_words_per_cycle %0.3f", replay_rate);
    $display("FIGURE first_words_per_cycle %0.3f", egress_rate - replay_rate);
    if (input_rate < INPUT_FLOOR) fail($sformatf("input rate %0.3f bytes a cycle, below %0.1f", input_rate, INPUT_FLOOR));
    if (egress_rate < EGRESS_FLOOR) fail($sformatf("egress rate %0.3f words a cycle, below %0.2f", egress_rate, EGRESS_FLOOR));
    if (replay_rate < REPLAY_FLOOR) fail($sformatf("replay rate %0.3f words a cycle, below %0.2f", replay_rate, REPLAY_FLOOR));
  endfunction

  // REGISTERS AT THE END
  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [7:0] answer;
    logic [31:0] value;
    bit excused;
    ring.access(CMD_READ, address, 32'h0, 1, answer, value, excused);
    if (answer != ANS_READ) fail($sformatf("read of %s answered %02h", name, answer));
    else if ((value & mask) !== expected) fail($sformatf("%s reads %0d (%08h), expected %0d", name, value & mask, value, expected));
  endtask

  task automatic check_registers();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'hFF01_01FF, 32'h0100_0000, "STATUS epoch, replay and outstanding bits");
    expect_register(REG_SEQUENCE, 32'hFFFF_FFFF, {16'(first_sent), 16'(first_sent)}, "SEQUENCE");
    expect_register(REG_CNT_IN_BYTES, 32'hFFFF_FFFF, 32'(input_bytes), "CNT_IN_BYTES");
    expect_register(REG_CNT_EG_WORDS, 32'hFFFF_FFFF, 32'(egress_words), "CNT_EG_WORDS");
    expect_register(REG_CNT_BATCHES, 32'hFFFF_FFFF, 32'(first_sent), "CNT_BATCHES");
    expect_register(REG_CNT_REPLAYS, 32'hFFFF_FFFF, 32'(replay_batches), "CNT_REPLAYS");
    expect_register(REG_CNT_ACK_DROPPED, 32'hFFFF_FFFF, 32'h0, "CNT_ACK_DROPPED");
    expect_register(REG_CNT_TIMEOUTS, 32'hFFFF_FFFF, 32'h0, "CNT_TIMEOUTS");
  endtask

  // RUN
  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    ring.checking = 1;
    repeat (12) @(negedge core_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    #(core_period * 0.13);
    core_rst_n = 1'b1;
    ring.wait_release();
    checking = 1;
  endtask

  task automatic drain();
    int limit = cycle + DRAIN_CYCLES;
    int quiet_since = cycle;
    while (cycle < limit) begin
      if (eg_valid === 1'b1 || ack_q.size() != 0 || rx_open) quiet_since = cycle;
      if (cycle - quiet_since >= QUIET_CYCLES) return;
      @(negedge core_clk);
    end
    fail($sformatf("egress still busy %0d cycles after the input ended", DRAIN_CYCLES));
  endtask

  function automatic void end_run();
    $display("SUMMARY replay load: %0d bytes in, %0d batches, %0d replays, %0d words out, %0d acks, %0d cycles",
             input_bytes, first_sent, replay_batches, egress_words, acks_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("ring_period_ns=%f", period)) ring_period = period;
    if ($value$plusargs("ring_offset_ns=%f", period)) ring_offset = period;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("held_span=%d", held_span) && held_span < 2) held_span = 2;
    trace = $test$plusargs("trace");
    seed_random(seed, "replay_load");
    $display("RUN test replay_load seed %0d core %0.3f ns ring %0.3f ns offset %0.3f ns held span %0d", seed,
             core_period, ring_period, ring_offset, held_span);
    for (int s = 0; s < MAX_BATCHES; s++) begin
      held[s] = 0;
      replays_seen[s] = 0;
    end
    queue_frames();
    run_clocks();
    power_up();

    while (source_q.size() != 0 || source_valid) @(negedge core_clk);
    if (frames_started != FRAMES) fail($sformatf("%0d of %0d frames started", frames_started, FRAMES));
    stop_marking();
    drain();
    for (int s = 1; s < first_sent; s += 2) begin
      if (held[s] && s < first_sent - held_span && replays_seen[s] == 0) fail($sformatf("held batch %0d was never replayed", s));
    end
    check_registers();
    end_run();
  end

endmodule
