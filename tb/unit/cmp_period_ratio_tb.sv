`timescale 1ns/1ps

module cmp_period_ratio_tb;

  localparam int FRAME_BYTES = 1024;
  localparam int PAYLOAD_LIMIT = FRAME_BYTES / 4;
  localparam int RANDOM_FRAMES = 200;
  localparam int MIN_PERIOD = 19;
  localparam int MAX_PERIOD = 100;
  localparam int RESET_PERCENT = 25;
  localparam int SWEEP_END_CYCLES = 540;     // first word taken by then after a core release
  localparam int BATCH_TIMEOUT = 4000;       // core cycles after the last word
  localparam int IDLE_MAX = 1;               // idle cycles before a word, at most

  localparam logic [7:0] PATTERN_31[31] = '{
    8'h30, 8'hc1, 8'h4a, 8'hba, 8'hc7, 8'hf2, 8'h86, 8'hff, 8'h70, 8'hb9, 8'hec,
    8'hfa, 8'ha1, 8'h3c, 8'h22, 8'h95, 8'hb3, 8'h0f, 8'h36, 8'h9a, 8'h9a, 8'h21,
    8'hb5, 8'h42, 8'h3c, 8'h44, 8'h46, 8'h01, 8'he3, 8'h6b, 8'h48
  };

  // Two patterns whose strings at the period's distance end at the 22-byte maximum in every
  // period, with the new string's candidate at byte 2 or 3 of its history word.
  localparam logic [7:0] PATTERN_96[96] = '{
    8'had, 8'ha2, 8'h42, 8'hc2, 8'h96, 8'hf0, 8'h06, 8'h02, 8'h36, 8'h34, 8'h58,
    8'hb1, 8'h2d, 8'h65, 8'h00, 8'hf8, 8'h32, 8'h16, 8'he6, 8'hb2, 8'hd4, 8'h40,
    8'he7, 8'h58, 8'h78, 8'hef, 8'hb5, 8'h6b, 8'h93, 8'hcc, 8'h64, 8'h07, 8'hc5,
    8'h8d, 8'h28, 8'h72, 8'h12, 8'hbb, 8'h7d, 8'hf7, 8'h91, 8'h1e, 8'h9b, 8'h23,
    8'hda, 8'he0, 8'hf1, 8'hc5, 8'hf7, 8'h57, 8'hca, 8'h38, 8'h58, 8'hd4, 8'h23,
    8'hbd, 8'h58, 8'h10, 8'h94, 8'h4a, 8'he9, 8'h0b, 8'hb6, 8'h2a, 8'h1a, 8'h9e,
    8'h41, 8'he5, 8'h9b, 8'h89, 8'h37, 8'h87, 8'h12, 8'h3b, 8'hbb, 8'hd1, 8'h44,
    8'h81, 8'hd7, 8'h85, 8'hd5, 8'h63, 8'hd2, 8'h98, 8'h6e, 8'hb1, 8'ha7, 8'h5c,
    8'h5b, 8'hde, 8'h81, 8'ha2, 8'hc9, 8'h77, 8'hf9, 8'h8f
  };

  localparam logic [7:0] PATTERN_100[100] = '{
    8'h50, 8'h2d, 8'h71, 8'h37, 8'h9f, 8'hfb, 8'h29, 8'h80, 8'hd8, 8'h57, 8'h06,
    8'h47, 8'haf, 8'h7c, 8'h29, 8'he8, 8'h35, 8'hda, 8'h4e, 8'hc7, 8'h44, 8'h74,
    8'hde, 8'h41, 8'h58, 8'h64, 8'h06, 8'h6f, 8'h58, 8'hac, 8'h72, 8'hfa, 8'he9,
    8'h51, 8'h95, 8'h21, 8'haa, 8'hc7, 8'h06, 8'h94, 8'h7d, 8'h09, 8'h1b, 8'ha2,
    8'hfb, 8'h08, 8'hed, 8'h94, 8'h2e, 8'hd1, 8'h7f, 8'hb0, 8'hb7, 8'h3c, 8'hee,
    8'h3f, 8'h37, 8'h7c, 8'h95, 8'h5b, 8'h42, 8'hcb, 8'h9f, 8'h4c, 8'he4, 8'h85,
    8'h3a, 8'he9, 8'h3d, 8'hda, 8'hc2, 8'hd0, 8'h3b, 8'hca, 8'hbe, 8'hf4, 8'hcc,
    8'hfb, 8'h37, 8'h13, 8'hc7, 8'h5f, 8'hff, 8'h4e, 8'h71, 8'h10, 8'hca, 8'h5e,
    8'hea, 8'h5d, 8'hc1, 8'h04, 8'h6c, 8'h85, 8'h8f, 8'he0, 8'h52, 8'hf8, 8'hb0,
    8'h62
  };


  // A pattern of four byte values, where strings also end at the maximum on lane 0 alone.
  localparam logic [7:0] PATTERN_60[60] = '{
    8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h03, 8'h02, 8'h03, 8'h01, 8'h00,
    8'h02, 8'h00, 8'h02, 8'h03, 8'h00, 8'h01, 8'h01, 8'h00, 8'h02, 8'h03, 8'h03, 8'h00,
    8'h03, 8'h00, 8'h02, 8'h00, 8'h02, 8'h02, 8'h03, 8'h00, 8'h03, 8'h00, 8'h01, 8'h00,
    8'h02, 8'h00, 8'h01, 8'h00, 8'h02, 8'h02, 8'h02, 8'h03, 8'h02, 8'h00, 8'h00, 8'h02,
    8'h03, 8'h00, 8'h00, 8'h02, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00
  };

  // Four patterns of few byte values: two values at periods 28 and 20, three at period 36 and
  // sixteen at period 85. Their strings at the period are entered after strings from the register
  // copy and from far candidates whose look-ahead holds one lane or none. In the period-20 pattern
  // a read at the period must win over the register copy's string of an equal run.
  localparam logic [7:0] PATTERN_28[28] = '{
    8'h6a, 8'h6a, 8'h6a, 8'h28, 8'h6a, 8'h28, 8'h6a, 8'h6a, 8'h28, 8'h28, 8'h28, 8'h28,
    8'h28, 8'h28, 8'h28, 8'h28, 8'h6a, 8'h28, 8'h6a, 8'h6a, 8'h6a, 8'h6a, 8'h28, 8'h6a,
    8'h28, 8'h28, 8'h28, 8'h6a
  };

  localparam logic [7:0] PATTERN_36[36] = '{
    8'h07, 8'hf7, 8'hf7, 8'h64, 8'h64, 8'h64, 8'hf7, 8'hf7, 8'h64, 8'h07, 8'h64, 8'hf7,
    8'hf7, 8'hf7, 8'hf7, 8'hf7, 8'h07, 8'hf7, 8'hf7, 8'h07, 8'h07, 8'h07, 8'h64, 8'h07,
    8'h64, 8'hf7, 8'h64, 8'hf7, 8'h07, 8'hf7, 8'hf7, 8'h64, 8'h64, 8'hf7, 8'h64, 8'h64
  };

  localparam logic [7:0] PATTERN_85[85] = '{
    8'hf3, 8'hb9, 8'h29, 8'h60, 8'h4d, 8'h35, 8'hcf, 8'h07, 8'h82, 8'h4d, 8'h38, 8'h38,
    8'h60, 8'h65, 8'h4d, 8'hb9, 8'h38, 8'hb9, 8'h77, 8'h4f, 8'h4d, 8'h65, 8'hf7, 8'h4f,
    8'hb4, 8'h77, 8'h60, 8'h5f, 8'h35, 8'h29, 8'h35, 8'h29, 8'h4f, 8'h38, 8'h65, 8'hf7,
    8'h38, 8'h65, 8'hf7, 8'hf7, 8'h4d, 8'h65, 8'h82, 8'hb9, 8'h82, 8'hcf, 8'h82, 8'h5f,
    8'h29, 8'h77, 8'h60, 8'h4d, 8'h35, 8'hb9, 8'h07, 8'h4d, 8'h07, 8'h35, 8'h65, 8'h65,
    8'h29, 8'h07, 8'hf7, 8'hf3, 8'h5f, 8'h29, 8'h35, 8'hb9, 8'h07, 8'h38, 8'h29, 8'h65,
    8'h4d, 8'h82, 8'hb9, 8'h4f, 8'h35, 8'h07, 8'h4d, 8'h77, 8'h82, 8'h07, 8'h38, 8'h35,
    8'hb9
  };

  localparam logic [7:0] PATTERN_20[20] = '{
    8'hb2, 8'hb2, 8'hb2, 8'hb2, 8'h2f, 8'hb2, 8'hb2, 8'h2f, 8'h2f, 8'hb2, 8'hb2, 8'h2f,
    8'hb2, 8'hb2, 8'hb2, 8'hb2, 8'h2f, 8'h2f, 8'h2f, 8'hb2
  };

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'h0;
  logic [3:0]  in_keep = 4'h0;
  logic        in_last = 1'b0;
  logic        in_eoc = 1'b0;
  logic        eg_valid;
  logic        eg_ready = 1'b1;
  logic [63:0] eg_data;
  logic        eg_first;
  logic        eg_last;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [31:0] ack_data = 32'h0;
  logic [7:0]  ring_out;
  logic [7:0]  scan_out;

`ifdef CMP_W256
  cumbres_cmp_w256 dut (
`elsif CMP_P125
  cumbres_cmp_p125 dut (
`else
  cumbres_cmp dut (
`endif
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
    .ring_in    (8'h00),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #5 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #20;
      ring_clk = 1'b0;
      #20;
    end
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  // The idle cycles draw from a generator of their own, so the random frames stay as they were.
  logic [31:0] idle_state = 32'h2545_F491;

  function automatic int idle_cycles(int idle_max);
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return int'(idle_state % (idle_max + 1));
  endfunction

  // EXPECTED STREAM OF THE EPOCH
  logic [7:0] stream[$];
  int         frame_end[$];

  // DECODER
  logic [7:0] history[2048];
  int         decoded = 0;
  int         frames_decoded = 0;
  bit         decode_broken = 1'b0;
  string      decode_error = "";
  int         frame_payload = 0;
  bit         frame_done = 1'b0;

  function automatic void decode_fail(string message);
    if (!decode_broken) decode_error = $sformatf("byte %0d: %s", decoded, message);
    decode_broken = 1'b1;
  endfunction

  function automatic int take_bits(const ref logic [63:0] words[$], ref int position, input int width);
    int value = 0;
    for (int i = 0; i < width; i++) begin
      value = (value << 1) | int'(words[position / 64][63 - position % 64]);
      position++;
    end
    return value;
  endfunction

  function automatic int frame_limit();
    return frames_decoded < frame_end.size() ? frame_end[frames_decoded] : stream.size();
  endfunction

  function automatic void put_byte(logic [7:0] value);
    if (decoded >= frame_limit()) begin
      decode_fail("byte beyond the end of its frame");
    end else if (stream[decoded] !== value) begin
      decode_fail($sformatf("decoded %02h where %02h was sent", value, stream[decoded]));
    end
    history[decoded % 2048] = value;
    decoded++;
  endfunction

  function automatic int take_length(const ref logic [63:0] words[$], ref int position);
    int code = take_bits(words, position, 2);
    int length;
    if (code < 3) return code + 2;
    code = take_bits(words, position, 2);
    if (code < 3) return code + 5;
    length = 8;
    do begin
      code = take_bits(words, position, 4);
      length += code;
    end while (code == 15);
    return length;
  endfunction

  // One batch of LZS tokens. Every end marker closes a frame, except the last
  // one of a batch that the limit cut inside a frame.
  function automatic void decode_batch(const ref logic [63:0] words[$], input int payload_bytes,
                                       input logic [1:0] end_code);
    int total = 8 * payload_bytes;
    int position = 0;
    bit ended = 1'b0;
    if (words.size() * 64 < total) begin
      decode_fail($sformatf("%0d payload words for %0d bytes", words.size(), payload_bytes));
      return;
    end
    while (position < total && !decode_broken) begin
      ended = 1'b0;
      if (take_bits(words, position, 1) == 0) begin
        if (position + 8 > total) begin
          decode_fail("literal runs past the payload");
        end else begin
          put_byte(8'(take_bits(words, position, 8)));
        end
      end else begin
        bit short_offset = take_bits(words, position, 1) == 1;
        int offset = take_bits(words, position, short_offset ? 7 : 11);
        int length;
        if (short_offset && offset == 0) begin
          while (position % 8 != 0) begin
            if (take_bits(words, position, 1) != 0) decode_fail("pad bit is not zero");
          end
          ended = 1'b1;
          if (!(position == total && end_code == 2'b00)) begin
            if (decoded != frame_limit()) begin
              decode_fail($sformatf("frame ends at byte %0d, sent up to %0d", decoded, frame_limit()));
            end
            frames_decoded++;
          end
        end else begin
          length = take_length(words, position);
          if (position > total) begin
            decode_fail("string runs past the payload");
          end else if (offset == 0 || offset > decoded) begin
            decode_fail($sformatf("string offset %0d at byte %0d", offset, decoded));
          end else if (length > 22) begin
            decode_fail($sformatf("string of length %0d", length));
          end else begin
            for (int i = 0; i < length; i++) put_byte(history[(decoded - offset) % 2048]);
          end
        end
      end
    end
    if (!ended) decode_fail("payload does not end with an end marker");
  endfunction

  // After a failed decode the history is rebuilt from the bytes sent, so that
  // later frames of the epoch are still judged on their own.
  function automatic void resync_history();
    for (int i = 0; i < stream.size(); i++) history[i % 2048] = stream[i];
    decoded = stream.size();
    frames_decoded = frame_end.size();
  endfunction

  function automatic void reset_decoder();
    stream.delete();
    frame_end.delete();
    decoded = 0;
    frames_decoded = 0;
  endfunction

  // EGRESS AND ACKNOWLEDGMENT
  // Every batch is acknowledged cumulatively as soon as its trailer is taken.
  logic [63:0] header;
  logic [63:0] payload[$];
  bit          batch_open = 1'b0;

  always @(posedge core_clk) begin
    ack_valid <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      batch_open = 1'b0;
    end else if (eg_valid === 1'b1 && eg_ready) begin
      if (eg_first) begin
        header = eg_data;
        payload.delete();
        batch_open = 1'b1;
      end else if (batch_open && !eg_last) begin
        payload.push_back(eg_data);
      end else if (batch_open) begin
        batch_open = 1'b0;
        frame_payload += int'(eg_data[47:32]);
        decode_batch(payload, int'(eg_data[47:32]), eg_data[63:62]);
        if (eg_data[63:62] == 2'b10) frame_done = 1'b1;
        ack_valid <= 1'b1;
        ack_data <= {1'b0, 7'h0, header[55:48], header[47:32]};
      end
    end
  end

  // SOURCE
  // Words go back to back, or with up to idle_max idle cycles before each word after the first,
  // in_last and in_eoc together on the last word, so every frame is a chain and ends its own batch.
  task automatic send_frame(const ref logic [7:0] data[$], input int idle_max);
    for (int i = 0; i < data.size(); i += 4) begin
      int          left = data.size() - i;
      logic [31:0] word = 32'h0;
      if (i > 0 && idle_max > 0) begin
        int idle = idle_cycles(idle_max);
        if (idle > 0) begin
          in_valid <= 1'b0;
          repeat (idle) @(posedge core_clk);
        end
      end
      for (int k = 0; k < 4 && k < left; k++) word[8 * k +: 8] = data[i + k];
      in_valid <= 1'b1;
      in_data <= word;
      in_keep <= left >= 4 ? 4'b1111 : 4'((1 << left) - 1);
      in_last <= left <= 4;
      in_eoc <= left <= 4;
      @(posedge core_clk);
      while (in_ready !== 1'b1) @(posedge core_clk);
    end
    in_valid <= 1'b0;
    in_data <= 32'h0;
    in_keep <= 4'h0;
    in_last <= 1'b0;
    in_eoc <= 1'b0;
  endtask

  // RESETS
  task automatic core_reset();
    @(posedge core_clk);
    #2 core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #3 core_rst_n = 1'b1;
    reset_decoder();
    repeat (SWEEP_END_CYCLES) @(posedge core_clk);
  endtask

  // FRAMES
  int frames = 0;
  int failures = 0;

  task automatic run_frame(const ref logic [7:0] data[$], input int period, input bit after_reset,
                           input int idle_max = 0);
    bit    timed_out;
    string verdict;

    foreach (data[i]) stream.push_back(data[i]);
    frame_end.push_back(stream.size());
    frame_payload = 0;
    frame_done = 1'b0;
    decode_broken = 1'b0;
    decode_error = "";

    send_frame(data, idle_max);
    timed_out = 1'b1;
    for (int i = 0; i < BATCH_TIMEOUT; i++) begin
      @(posedge core_clk);
      if (frame_done) begin
        timed_out = 1'b0;
        break;
      end
    end

    verdict = "pass";
    if (timed_out) begin
      verdict = "FAIL, no chain end batch";
    end else if (decode_broken) begin
      verdict = {"FAIL, decode at ", decode_error};
    end else if (decoded != stream.size()) begin
      verdict = $sformatf("FAIL, decoded %0d of %0d bytes", decoded, stream.size());
    end else if (frame_payload > PAYLOAD_LIMIT) begin
      verdict = $sformatf("FAIL, more than %0d bytes", PAYLOAD_LIMIT);
    end
    if (verdict != "pass") begin
      failures++;
      resync_history();
    end
    $display("frame %0d period %0d %s%s payload %0d bytes (%0.2f:1) %s", frames, period,
             after_reset ? "after reset " : "with history", idle_max > 0 ? " idle" : "", frame_payload,
             real'(data.size()) / real'(frame_payload > 0 ? frame_payload : 1), verdict);
    frames++;
    repeat (20) @(posedge core_clk);
  endtask

  initial begin
    logic [7:0] data[$];
    logic [7:0] block[$];
    int         period;
    bit         after_reset;

    // Power-up with both resets together
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #3 ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #3 core_rst_n = 1'b1;
    repeat (SWEEP_END_CYCLES) @(posedge core_clk);

    // Pattern of 31 bytes
    for (int i = 0; i < FRAME_BYTES; i++) data.push_back(PATTERN_31[i % 31]);
    run_frame(data, 31, 1'b1);

    // Random periods
    for (int n = 0; n < RANDOM_FRAMES; n++) begin
      period = MIN_PERIOD + int'(random32() % (MAX_PERIOD - MIN_PERIOD + 1));
      block.delete();
      for (int i = 0; i < period; i++) block.push_back(8'(random32()));
      data.delete();
      for (int i = 0; i < FRAME_BYTES; i++) data.push_back(block[i % period]);
      after_reset = int'(random32() % 100) < RESET_PERCENT;
      if (after_reset) core_reset();
      run_frame(data, period, after_reset);
    end

    // Periods 96, 100, 60, 28, 36, 85 and 20, each after a core reset: back to back, with idle
    // cycles between the words, and after a frame of the 31-byte pattern in the history
    for (int variant = 0; variant < 3; variant++) begin
      for (int pattern = 0; pattern < 7; pattern++) begin
        core_reset();
        if (variant == 2) begin
          data.delete();
          for (int i = 0; i < FRAME_BYTES; i++) data.push_back(PATTERN_31[i % 31]);
          run_frame(data, 31, 1'b1);
        end
        data.delete();
        case (pattern)
          0:       period = 96;
          1:       period = 100;
          2:       period = 60;
          3:       period = 28;
          4:       period = 36;
          5:       period = 85;
          default: period = 20;
        endcase
        for (int i = 0; i < FRAME_BYTES; i++) begin
          case (pattern)
            0:       data.push_back(PATTERN_96[i % 96]);
            1:       data.push_back(PATTERN_100[i % 100]);
            2:       data.push_back(PATTERN_60[i % 60]);
            3:       data.push_back(PATTERN_28[i % 28]);
            4:       data.push_back(PATTERN_36[i % 36]);
            5:       data.push_back(PATTERN_85[i % 85]);
            default: data.push_back(PATTERN_20[i % 20]);
          endcase
        end
        run_frame(data, period, variant != 2, variant == 1 ? IDLE_MAX : 0);
      end
    end

    $display("%0d frames, %0d failed", frames, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d frames", failures, frames);
    end
    $finish;
  end

endmodule
