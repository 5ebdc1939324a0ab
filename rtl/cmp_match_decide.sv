// Decision loop that extends or starts a string and chooses the tokens of each step.
module cmp_match_decide
  import cmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             step_valid,
  input  logic [1:0]       step_lane,
  input  logic [15:0]      step_bytes,
  input  logic [2:0]       step_frame_end,
  input  logic [1:0]       step_chain_end,

  input  logic [31:0]      copy0_data,
  input  logic [31:0]      copy0_expect,         // lane bytes where the word should hold them
  input  logic [3:0][3:0]  copy0_pick,           // one-hot byte of the word that lane j meets
  input  logic [10:0]      copy0_distance,
  input  logic [10:0]      copy0_distance_next,  // value of copy0_distance in the next cycle
  input  logic [3:0]       copy0_mask,
  input  logic             copy0_period,         // copy 0 was read at the period's distance
  input  logic [31:0]      copy1_data,
  input  logic [31:0]      copy1_expect,
  input  logic [3:0][3:0]  copy1_pick,
  input  logic [10:0]      copy1_distance,
  input  logic [10:0]      copy1_distance_next,
  input  logic [3:0]       copy1_mask,

  input  logic [15:0][3:0] near_equal,
  input  logic             near0_valid,
  input  logic [3:0]       near0_distance,
  input  logic [2:0]       near0_run,
  input  logic             near1_valid,
  input  logic [3:0]       near1_distance,
  input  logic [1:0]       near1_run,

  input  logic [1:0]       step_insert_valid,
  input  logic [1:0][8:0]  step_insert_row,
  input  logic [1:0][14:0] step_insert_position,

  output logic             follow_open,          // a string is open after the step now decided
  output logic             follow_extend,        // and it may take more bytes
  output logic [10:0]      follow_distance,
  output logic             period_valid,         // the period register holds a distance
  output logic [10:0]      period_distance,

  output logic             bundle_valid,
  output logic [2:0]       token_valid,
  output logic [2:0]       token_string,
  output logic [2:0][7:0]  token_byte,
  output logic [2:0][10:0] token_distance,
  output logic [2:0][4:0]  token_length,
  output logic             bundle_end,
  output logic             bundle_chain,

  output logic [1:0]       insert_valid,
  output logic [1:0][8:0]  insert_row,
  output logic [1:0][14:0] insert_position
);

  localparam logic [4:0] LENGTH_MAX = 5'(MATCH_MAX);

  // STATE
  logic        open;       // a string is open after the last step
  logic        extend;     // the open string may take more bytes
  logic [10:0] open_distance;
  logic [15:0] open_near;  // one-hot copy of a distance below 16
  logic        same0;      // copy0_distance equals open_distance
  logic        same1;
  logic [4:0]  length;
  logic [1:0]  ahead;      // lanes of the next step already checked
  logic [7:0]  pending;    // byte of a one-byte open string

  logic [1:0][7:0] lane_byte;
  logic [2:0]      frame_end;

  assign lane_byte = step_bytes;
  assign frame_end = step_frame_end;

  // HISTORY COMPARE
  // Each byte of a word is compared in place, so no byte mux stands ahead of the compare.
  logic [3:0] word0_equal;
  logic [3:0] word1_equal;
  logic [3:0] equal0;
  logic [3:0] equal1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word0_equal[i] = copy0_data[8*i +: 8] == copy0_expect[8*i +: 8];
      word1_equal[i] = copy1_data[8*i +: 8] == copy1_expect[8*i +: 8];
    end
    for (int j = 0; j < 4; j++) begin
      equal0[j] = copy0_mask[j] & |(copy0_pick[j] & word0_equal);
      equal1[j] = copy1_mask[j] & |(copy1_pick[j] & word1_equal);
    end
  end

  // NEW STRING AT LANE 0
  logic        copy0_start0;
  logic [2:0]  copy0_run0;
  logic        reach2_copy0;
  logic        reach3_copy0;
  logic        best0_valid;
  logic [10:0] best0_distance;
  logic [2:0]  best0_run;

  assign reach2_copy0 = equal0[2] & !frame_end[1];
  assign reach3_copy0 = reach2_copy0 & equal0[3] & !frame_end[2];
  assign copy0_start0 = equal0[0] & equal0[1] & !frame_end[0];
  assign copy0_run0   = copy0_start0 ? (3'd2 + 3'(reach2_copy0) + 3'(reach3_copy0)) : 3'd0;

  // A read at the period that meets every byte in its word, from lanes 0 and 1 on, wins over the
  // register copy once the period is sure, as the data is then expected to go on at that distance
  // beyond the word.
  logic period_sure;
  logic period_first;
  logic best0_near_source;

  assign period_first      = copy0_period & period_sure & copy0_start0 & (&(equal0 | ~copy0_mask));
  assign best0_near_source = near0_valid && near0_run >= copy0_run0 && !period_first;

  always_comb begin
    if (best0_near_source) begin
      best0_valid    = 1'b1;
      best0_distance = {7'd0, near0_distance};
      best0_run      = near0_run;
    end else begin
      best0_valid    = copy0_start0;
      best0_distance = copy0_distance;
      best0_run      = copy0_run0;
    end
  end

  // NEW STRING AT LANE 1
  logic        reach2_copy1;
  logic        reach3_copy1;
  logic [1:0]  copy0_run1;
  logic [1:0]  copy1_run1;
  logic        best1_valid;
  logic [10:0] best1_distance;
  logic [1:0]  best1_run;

  assign reach2_copy1 = equal1[2] & !frame_end[1];
  assign reach3_copy1 = reach2_copy1 & equal1[3] & !frame_end[2];
  assign copy0_run1   = equal0[1] ? (2'd1 + 2'(reach2_copy0) + 2'(reach3_copy0)) : 2'd0;
  assign copy1_run1   = equal1[1] ? (2'd1 + 2'(reach2_copy1) + 2'(reach3_copy1)) : 2'd0;

  logic best1_near_source;
  logic best1_copy1_source;
  logic best1_ends;          // a history copy read lane 2 at the chosen distance, and it misses

  assign best1_near_source  = near1_valid && near1_run >= copy1_run1 && near1_run >= copy0_run1;
  assign best1_copy1_source = copy1_run1 != 2'd0 && copy1_run1 >= copy0_run1;

  always_comb begin
    if (best1_near_source) begin
      best1_valid    = 1'b1;
      best1_distance = {7'd0, near1_distance};
      best1_run      = near1_run;
      best1_ends     = 1'b0;
    end else if (best1_copy1_source) begin
      best1_valid    = 1'b1;
      best1_distance = copy1_distance;
      best1_run      = copy1_run1;
      best1_ends     = copy1_run1 == 2'd1 & copy1_mask[2];
    end else begin
      best1_valid    = copy0_run1 != 2'd0;
      best1_distance = copy0_distance;
      best1_run      = copy0_run1;
      best1_ends     = copy0_run1 == 2'd1 & copy0_mask[2];
    end
  end

  // OPEN STRING
  logic [3:0] near_hit;
  logic [3:0] hit;
  logic       hit0;
  logic       hit1;
  logic       can0;
  logic       can1;
  logic [1:0] ahead_more;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] column;
      for (int d = 0; d < 16; d++) begin
        column[d] = near_equal[d][j];
      end
      near_hit[j] = |(open_near & column);
      hit[j]      = near_hit[j] | (same0 & equal0[j]) | (same1 & equal1[j]);
    end
  end

  assign hit0 = hit[0] | (ahead != 2'd0);
  assign hit1 = hit[1] | (ahead == 2'd2);
  assign can0 = open & extend & step_lane[0] & hit0;
  assign can1 = can0 & step_lane[1] & !frame_end[0] & hit1 & (length <= LENGTH_MAX - 5'd2);

  always_comb begin
    if (hit[2] & !frame_end[1] & hit[3] & !frame_end[2]) begin
      ahead_more = 2'd2;
    end else if (hit[2] & !frame_end[1]) begin
      ahead_more = 2'd1;
    end else begin
      ahead_more = 2'd0;
    end
  end

  // DISTANCE MATCH FOR THE NEXT STEP
  // The compare of the read distances with the open distance is made one cycle early against
  // each distance that the step may choose, so it stays out of the loop.
  logic [1:0][10:0] next_distance;
  logic [1:0]       next_same_open;
  logic [1:0]       next_same_best0;
  logic [1:0]       next_same_best1;

  assign next_distance[0] = copy0_distance_next;
  assign next_distance[1] = copy1_distance_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      next_same_open[k] = next_distance[k] == open_distance;
      if (best0_near_source) begin
        next_same_best0[k] = next_distance[k] == {7'd0, near0_distance};
      end else begin
        next_same_best0[k] = next_distance[k] == copy0_distance;
      end
      if (best1_near_source) begin
        next_same_best1[k] = next_distance[k] == {7'd0, near1_distance};
      end else if (best1_copy1_source) begin
        next_same_best1[k] = next_distance[k] == copy1_distance;
      end else begin
        next_same_best1[k] = next_distance[k] == copy0_distance;
      end
    end
  end

  // STEP DECISION
  function automatic logic [15:0] near_hot(input logic [10:0] distance);
    near_hot = (distance[10:4] == 7'd0) ? (16'd1 << distance[3:0]) : 16'd0;
  endfunction

  logic [15:0] best0_near;
  logic [15:0] best1_near;
  logic [15:0] open_near_next;

  assign best0_near = near_hot(best0_distance);
  assign best1_near = near_hot(best1_distance);

  logic             open_next;
  logic             extend_next;
  logic [10:0]      open_distance_next;
  logic [1:0]       same_next;
  logic [4:0]       length_next;
  logic [1:0]       ahead_next;
  logic [7:0]       pending_next;
  logic [2:0]       slot_valid;
  logic [2:0]       slot_string;
  logic [2:0][7:0]  slot_byte;
  logic [2:0][10:0] slot_distance;
  logic [2:0][4:0]  slot_length;
  logic             lane1_free;
  logic [4:0]       length_two;

  assign length_two = length + 5'd2;

  always_comb begin
    open_next          = open;
    extend_next        = extend;
    open_distance_next = open_distance;
    same_next          = next_same_open;
    open_near_next     = open_near;
    length_next        = length;
    ahead_next         = ahead;
    pending_next       = pending;
    slot_valid         = '0;
    slot_string        = '0;
    slot_byte          = '0;
    slot_distance      = '0;
    slot_length        = '0;
    lane1_free         = 1'b0;

    if (step_valid) begin
      if (can1) begin
        if (frame_end[1] || length_two == LENGTH_MAX) begin
          slot_valid[0]    = 1'b1;
          slot_string[0]   = 1'b1;
          slot_distance[0] = open_distance;
          slot_length[0]   = length_two;
          open_next        = 1'b0;
        end else begin
          length_next = length_two;
          ahead_next  = ahead_more;
        end
      end else begin
        open_next = 1'b0;
        if (can0) begin
          slot_valid[0]    = 1'b1;
          slot_string[0]   = 1'b1;
          slot_distance[0] = open_distance;
          slot_length[0]   = length + 5'd1;
          lane1_free       = 1'b1;
        end else begin
          if (open) begin
            slot_valid[0]    = 1'b1;
            slot_string[0]   = length != 5'd1;
            slot_byte[0]     = pending;
            slot_distance[0] = open_distance;
            slot_length[0]   = length;
          end
          if (step_lane[0] && best0_valid) begin
            if (frame_end[1]) begin
              slot_valid[1]    = 1'b1;
              slot_string[1]   = 1'b1;
              slot_distance[1] = best0_distance;
              slot_length[1]   = 5'd2;
            end else begin
              open_next          = 1'b1;
              extend_next        = 1'b1;
              open_distance_next = best0_distance;
              same_next          = next_same_best0;
              open_near_next     = best0_near;
              length_next        = 5'd2;
              ahead_next         = 2'(best0_run - 3'd2);
            end
          end else begin
            if (step_lane[0]) begin
              slot_valid[1] = 1'b1;
              slot_byte[1]  = lane_byte[0];
            end
            lane1_free = 1'b1;
          end
        end
      end

      // A byte in lane 1 is held as a one-byte string, so it costs no bits in this step
      // unless its frame ends here. A string that a history copy shows to miss at lane 2 cannot go
      // on, so it is not followed and the reads of the step after next stay on the heads.
      if (lane1_free && step_lane[1]) begin
        if (frame_end[1]) begin
          slot_valid[2] = 1'b1;
          slot_byte[2]  = lane_byte[1];
        end else begin
          open_next          = 1'b1;
          extend_next        = best1_valid & !best1_ends;
          open_distance_next = best1_distance;
          same_next          = next_same_best1;
          open_near_next     = best1_near;
          length_next        = 5'd1;
          ahead_next         = best1_valid ? best1_run - 2'd1 : 2'd0;
          pending_next       = lane_byte[1];
        end
      end
    end
  end

  // The next step's history read follows the string as this step leaves it, so a string that
  // this step opens is read at its own distance from the step after next. The step in between
  // meets it through copy 1, which reads the distance of this step's far candidate or period read
  // (see cmp_match), and through the look-ahead.
  assign follow_open     = open_next;
  assign follow_extend   = extend_next;
  assign follow_distance = open_distance_next;

  // PERIOD REGISTER
  // The register holds a far distance at which the data is expected to go on: that of a string of
  // distance 16 or more that reaches 8 bytes, which makes it sure at once, or, while no distance is
  // held and the open string is below 16, that of a far copy 1 read whose word meets lanes 1 to 3.
  // A later copy 0 read at the distance whose word meets lanes 0 and 1 and every other lane that it
  // holds makes it sure, and one that misses lane 0 or lane 1 within the frame empties it.
  localparam logic [4:0] PERIOD_LENGTH = 5'd8;

  logic [1:0] period_miss;
  logic       period_set;
  logic       period_clear;
  logic       period_meet;
  logic       period_learn;
  logic       near_open;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      period_miss[j] = copy0_mask[j] & !(|(copy0_pick[j] & word0_equal));
    end
  end

  assign near_open     = open & (open_distance[10:4] == 7'd0);
  assign period_set    = step_valid & can1 & (open_distance[10:4] != 7'd0)
                       & (length_two >= PERIOD_LENGTH);
  assign period_clear  = step_valid & copy0_period
                       & (period_miss[0] | (period_miss[1] & !frame_end[0]));
  assign period_meet   = step_valid & copy0_period & copy0_mask[0] & copy0_mask[1]
                       & (&(equal0 | ~copy0_mask));
  assign period_learn  = step_valid & !period_valid & near_open & !(|frame_end)
                       & (copy1_distance[10:4] != 7'd0) & (&copy1_mask[3:1]) & (&equal1[3:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid    <= 1'b0;
      period_distance <= '0;
      period_sure     <= 1'b0;
    end else if (period_set) begin
      period_valid    <= 1'b1;
      period_distance <= open_distance;
      period_sure     <= 1'b1;
    end else if (period_clear) begin
      period_valid    <= 1'b0;
      period_sure     <= 1'b0;
    end else if (period_learn) begin
      period_valid    <= 1'b1;
      period_distance <= copy1_distance;
      period_sure     <= 1'b0;
    end else if (period_meet) begin
      period_sure     <= 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      extend        <= 1'b0;
      open_distance <= '0;
      open_near     <= '0;
      same0         <= 1'b0;
      same1         <= 1'b0;
      length        <= '0;
      ahead         <= '0;
      pending       <= '0;
    end else begin
      open          <= open_next;
      extend        <= extend_next;
      open_distance <= open_distance_next;
      open_near     <= open_near_next;
      same0         <= same_next[0];
      same1         <= same_next[1];
      length        <= length_next;
      ahead         <= ahead_next;
      pending       <= pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_valid    <= 1'b0;
      token_valid     <= '0;
      token_string    <= '0;
      token_byte      <= '0;
      token_distance  <= '0;
      token_length    <= '0;
      bundle_end      <= 1'b0;
      bundle_chain    <= 1'b0;
      insert_valid    <= '0;
      insert_row      <= '0;
      insert_position <= '0;
    end else begin
      bundle_valid <= step_valid;
      insert_valid <= step_valid ? step_insert_valid : 2'b00;
      if (step_valid) begin
        token_valid     <= slot_valid;
        token_string    <= slot_string;
        token_byte      <= slot_byte;
        token_distance  <= slot_distance;
        token_length    <= slot_length;
        bundle_end      <= |(step_lane & frame_end[1:0]);
        bundle_chain    <= |(step_lane & step_chain_end[1:0]);
        insert_row      <= step_insert_row;
        insert_position <= step_insert_position;
      end
    end
  end

endmodule
