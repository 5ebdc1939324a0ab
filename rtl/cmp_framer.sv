// Ingress framer with the west-edge input register, a byte queue and two-byte steps.
module cmp_framer
  import cmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_last,
  input  logic        in_eoc,

  input  logic        room,
  input  logic        cfg_enable,
  input  logic        sweep_busy,

  output logic        step_valid,
  output logic [1:0]  step_lane,       // bit 0 even position, bit 1 odd position
  output logic [3:0]  step_present,    // lanes 2 and 3 are lookahead
  output logic [31:0] step_bytes,      // lane j in bits 8j+7:8j
  output logic [2:0]  step_frame_end,
  output logic [1:0]  step_chain_end,
  output logic [14:0] step_position,   // position of lane 0, even
  output logic [10:0] step_seen,       // stream bytes before lane 0, saturating

  output logic        busy_next,
  output logic [2:0]  inc_in_bytes
);

  localparam int QUEUE_DEPTH       = 12;
  localparam int QUEUE_W           = QUEUE_DEPTH * 8;
  localparam logic [10:0] SEEN_MAX = 11'h7FF;

  // INPUT REGISTER
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_count;
  logic        word_last;
  logic        word_eoc;
  logic        valid_before;  // in_valid one cycle ago
  logic        take_word;
  logic [2:0]  keep_count;

  assign take_word = in_ready & in_valid;

  always_comb begin
    casez (in_keep)
      4'b1???: keep_count = 3'd4;
      4'b01??: keep_count = 3'd3;
      4'b001?: keep_count = 3'd2;
      4'b0001: keep_count = 3'd1;
      default: keep_count = 3'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_data    <= '0;
      word_count   <= '0;
      word_last    <= 1'b0;
      word_eoc     <= 1'b0;
      valid_before <= 1'b0;
    end else begin
      word_valid   <= take_word;
      valid_before <= in_valid;
      if (take_word) begin
        word_data  <= in_data;
        word_count <= keep_count;
        word_last  <= in_last;
        word_eoc   <= in_last & in_eoc;
      end
    end
  end

  assign inc_in_bytes = word_valid ? word_count : 3'd0;

  // BYTE QUEUE STATE
  logic [QUEUE_W-1:0]     queue_bytes;
  logic [QUEUE_DEPTH-1:0] queue_frame_end;
  logic [QUEUE_DEPTH-1:0] queue_chain_end;
  logic [3:0]             queue_count;
  logic                   odd;              // next byte sits at an odd position
  logic [14:0]            position;         // position of the queue head
  logic [10:0]            seen;             // bytes issued since reset, saturating

  // STEP ISSUE
  logic [2:0] have;
  logic [2:0] end_at;
  logic [2:0] need_two;
  logic [2:0] need_odd;
  logic       issue_one_even;
  logic       issue_two;
  logic       issue_odd;
  logic       issue;
  logic [1:0] take;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      have[i]   = queue_count > 4'(i);
      end_at[i] = have[i] & queue_frame_end[i];
    end
  end

  assign need_two = end_at[1] ? 3'd2 : (end_at[2] ? 3'd3 : 3'd4);
  assign need_odd = end_at[0] ? 3'd1 : (end_at[1] ? 3'd2 : 3'd3);

  // A frame end in lane 0 is issued alone when the next frame cannot yet fill lane 1 with its
  // lookahead, or when lane 1 ends a frame too, so a chain end never waits for later input.
  assign issue_one_even = !odd & end_at[0] & (end_at[1] | (queue_count < 4'(need_two)));
  assign issue_two      = !odd & !issue_one_even & (queue_count >= 4'(need_two));
  assign issue_odd      = odd & (queue_count >= 4'(need_odd));
  assign issue          = issue_one_even | issue_two | issue_odd;
  assign take           = issue_two ? 2'd2 : (issue ? 2'd1 : 2'd0);

  logic [1:0]  next_lane;
  logic [3:0]  next_present;
  logic [31:0] next_bytes;
  logic [2:0]  next_frame_end;
  logic [1:0]  next_chain_end;

  always_comb begin
    if (odd) begin
      next_lane      = 2'b10;
      next_bytes     = {queue_bytes[23:0], 8'h00};
      next_present   = {!end_at[0] & !end_at[1], !end_at[0], 2'b10};
      next_frame_end = {queue_frame_end[1:0], 1'b0};
      next_chain_end = {queue_chain_end[0], 1'b0};
    end else begin
      next_lane      = issue_two ? 2'b11 : 2'b01;
      next_bytes     = queue_bytes[31:0];
      next_present   = issue_two ? {!end_at[1] & !end_at[2], !end_at[1], 2'b11} : 4'b0001;
      next_frame_end = queue_frame_end[2:0];
      next_chain_end = queue_chain_end[1:0];
    end
  end

  // Once seen has saturated, an even step gives step_seen the value that it already holds.
  logic seen_held;

  assign seen_held = (seen == SEEN_MAX) & !odd & (step_seen == SEEN_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid     <= 1'b0;
      step_lane      <= '0;
      step_present   <= '0;
      step_bytes     <= '0;
      step_frame_end <= '0;
      step_chain_end <= '0;
      step_position  <= '0;
      step_seen      <= '0;
    end else begin
      step_valid <= issue;
      if (issue) begin
        step_lane      <= next_lane;
        step_present   <= next_present;
        step_bytes     <= next_bytes;
        step_frame_end <= next_frame_end & next_present[2:0];
        step_chain_end <= next_chain_end & next_present[1:0];
        step_position  <= {position[14:1], 1'b0};
      end
      if (issue & !seen_held) begin
        step_seen <= odd ? seen - 11'd1 : seen;
      end
    end
  end

  // QUEUE UPDATE
  logic [3:0]             remain;
  logic [3:0]             count_next;
  logic [QUEUE_W-1:0]     shifted_bytes;
  logic [QUEUE_DEPTH-1:0] shifted_frame_end;
  logic [QUEUE_DEPTH-1:0] shifted_chain_end;
  logic [QUEUE_W-1:0]     bytes_next;
  logic [QUEUE_DEPTH-1:0] frame_end_next;
  logic [QUEUE_DEPTH-1:0] chain_end_next;
  logic [2:0]             push;

  assign push       = word_valid ? word_count : 3'd0;
  assign remain     = queue_count - 4'(take);
  assign count_next = remain + 4'(push);

  assign shifted_bytes     = queue_bytes >> (8 * take);
  assign shifted_frame_end = queue_frame_end >> take;
  assign shifted_chain_end = queue_chain_end >> take;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [3:0] slot;
      slot = 4'(i) - remain;
      if (4'(i) < remain) begin
        bytes_next[8*i +: 8] = shifted_bytes[8*i +: 8];
        frame_end_next[i]    = shifted_frame_end[i];
        chain_end_next[i]    = shifted_chain_end[i];
      end else if (slot < 4'(push)) begin
        bytes_next[8*i +: 8] = word_data[8*slot[1:0] +: 8];
        frame_end_next[i]    = word_last & (slot == 4'(word_count) - 4'd1);
        chain_end_next[i]    = word_eoc & (slot == 4'(word_count) - 4'd1);
      end else begin
        bytes_next[8*i +: 8] = 8'h00;
        frame_end_next[i]    = 1'b0;
        chain_end_next[i]    = 1'b0;
      end
    end
  end

  logic        odd_next;
  logic [11:0] seen_sum;

  assign odd_next = odd ? !issue_odd : issue_one_even;
  assign seen_sum = {1'b0, seen} + 12'(take);

  // QUEUE ENABLES
  // Slots at and past the count hold zeros. Steady input keeps at most eight bytes queued,
  // so the top slots are clocked only in the cycles that hold or take a byte there. The end
  // flags are clocked only while one is queued or arriving, about once a frame.
  localparam int QUEUE_HIGH = 8;

  logic [QUEUE_DEPTH-1:QUEUE_HIGH] slot_load;
  logic                            end_load;

  always_comb begin
    for (int i = QUEUE_HIGH; i < QUEUE_DEPTH; i++) begin
      slot_load[i] = (queue_count > 4'(i)) | (count_next > 4'(i));
    end
  end

  assign end_load = (|queue_frame_end) | (|queue_chain_end) | (word_valid & (word_last | word_eoc));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bytes     <= '0;
      queue_frame_end <= '0;
      queue_chain_end <= '0;
      queue_count     <= '0;
      odd             <= 1'b0;
      position        <= '0;
      seen            <= '0;
    end else begin
      queue_bytes[8*QUEUE_HIGH-1:0] <= bytes_next[8*QUEUE_HIGH-1:0];
      for (int i = QUEUE_HIGH; i < QUEUE_DEPTH; i++) begin
        if (slot_load[i]) begin
          queue_bytes[8*i +: 8] <= bytes_next[8*i +: 8];
        end
      end
      if (end_load) begin
        queue_frame_end <= frame_end_next;
        queue_chain_end <= chain_end_next;
      end
      queue_count     <= count_next;
      odd             <= odd_next;
      position        <= position + 15'(take);
      if (seen != SEEN_MAX) begin
        seen <= seen_sum[11] ? SEEN_MAX : seen_sum[10:0];
      end
    end
  end

  // READY
  // A word taken in the next cycle reaches the queue a cycle after that. The check counts four
  // bytes for it and for a word taken now, and only one byte issued meanwhile once four are
  // queued, so the queue never overflows. In steady state a word is taken every other cycle.
  logic       lower;
  logic [3:0] held;
  logic       fits;
  logic       ready_next;

  assign lower = count_next >= 4'd4;
  assign held  = count_next - 4'(lower);
  assign fits  = take_word ? (held <= 4'(QUEUE_DEPTH - 8)) : (held <= 4'(QUEUE_DEPTH - 4));

  // CHAIN-END SPACING
  // Every chain end closes a batch, and a batch takes at least three buffer
  // writes, so chain ends are taken three cycles apart at the closest.
  logic       take_chain_end;
  logic [1:0] chain_hold;

  assign take_chain_end = take_word & in_last & in_eoc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_hold <= 2'd0;
    end else if (take_chain_end) begin
      chain_hold <= 2'd2;
    end else if (chain_hold != 2'd0) begin
      chain_hold <= chain_hold - 2'd1;
    end
  end

  assign ready_next = cfg_enable & room & !sweep_busy & (in_valid | valid_before) & fits & !take_chain_end & (chain_hold != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // ACTIVITY
  logic [2:0] end_next;
  logic [2:0] need_two_next;
  logic [2:0] need_odd_next;
  logic       issue_ready_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      end_next[i] = (count_next > 4'(i)) & frame_end_next[i];
    end
  end

  assign need_two_next    = end_next[1] ? 3'd2 : (end_next[2] ? 3'd3 : 3'd4);
  assign need_odd_next    = end_next[0] ? 3'd1 : (end_next[1] ? 3'd2 : 3'd3);
  assign issue_ready_next = odd_next ? (count_next >= 4'(need_odd_next))
                                     : (end_next[0] | (count_next >= 4'(need_two_next)));

  assign busy_next = ready_next | take_word | issue | issue_ready_next;

endmodule
