// Match search with the hash heads, the history copies and the decision loop.
module cmp_match
  import cmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             step_valid,
  input  logic [1:0]       step_lane,
  input  logic [3:0]       step_present,
  input  logic [31:0]      step_bytes,
  input  logic [2:0]       step_frame_end,
  input  logic [1:0]       step_chain_end,
  input  logic [14:0]      step_position,
  input  logic [10:0]      step_seen,

  output logic             bundle_valid,
  output logic [2:0]       token_valid,
  output logic [2:0]       token_string,
  output logic [2:0][7:0]  token_byte,
  output logic [2:0][10:0] token_distance,
  output logic [2:0][4:0]  token_length,
  output logic             bundle_end,
  output logic             bundle_chain,

  output logic             sweep_busy,
  output logic             busy_next
);

  // The words of step p are read in the cycle that writes bytes p+4 and p+5, so the history
  // runs five bytes ahead and a distance of 2042 never meets a byte that the wrap has
  // overwritten. A read of the very word being written is still discarded.
  localparam int          WRITE_LEAD   = 5;
  localparam logic [14:0] MAX_DISTANCE = 15'(OFFSET_MAX - WRITE_LEAD);

  // HEAD SWEEP
  localparam logic [HEAD_ADDR_W-1:0] SWEEP_LAST = HEAD_ADDR_W'(SWEEP_CYCLES - 1);

  logic                   sweeping;
  logic [HEAD_ADDR_W-1:0] sweep_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      sweeping  <= sweep_row != SWEEP_LAST;
    end
  end

  assign sweep_busy = sweeping;

  // S0 HASH AND LOOKUP
  logic [3:0][7:0] lane_byte;
  logic [9:0]      hash0;
  logic [9:0]      hash1;
  logic            hash0_ok;
  logic            hash1_ok;

  assign lane_byte = step_bytes;

  cmp_hash u_hash0 (
    .byte0 (lane_byte[0]),
    .byte1 (lane_byte[1]),
    .byte2 (lane_byte[2]),
    .hash  (hash0)
  );

  cmp_hash u_hash1 (
    .byte0 (lane_byte[1]),
    .byte1 (lane_byte[2]),
    .byte2 (lane_byte[3]),
    .hash  (hash1)
  );

  assign hash0_ok = step_valid & step_lane[0] & step_present[1] & step_present[2]
                  & !step_frame_end[0] & !step_frame_end[1];
  assign hash1_ok = step_valid & step_lane[1] & step_present[2] & step_present[3]
                  & !step_frame_end[1] & !step_frame_end[2];

  logic [1:0]       bank_pick0;
  logic [1:0]       bank_pick1;
  logic [1:0]       lookup_en;
  logic [1:0][8:0]  lookup_row;
  logic [1:0]       lookup_drop;

  logic [1:0]       insert_valid;
  logic [1:0][8:0]  insert_row;
  logic [1:0][14:0] insert_position;

  // Lane 1 takes the lookup and the insert of a bank that both lanes hash to. A lookup of
  // the row being inserted in the same cycle is dropped, as the macro gives no defined data.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_pick1[k]      = hash1_ok & (hash1[0] == k[0]);
      bank_pick0[k]      = hash0_ok & (hash0[0] == k[0]) & !bank_pick1[k];
      lookup_en[k]       = bank_pick0[k] | bank_pick1[k];
      lookup_row[k]      = bank_pick1[k] ? hash1[9:1] : hash0[9:1];
      lookup_drop[k]     = insert_valid[k] & (insert_row[k] == lookup_row[k]);
    end
  end

  // HEAD BANKS
  // A head word holds a valid bit and the 15-bit position last inserted for its hash.
  logic [1:0]       head_rd_en;
  logic [1:0]       head_wr_en;
  logic [1:0][8:0]  head_wr_row;
  logic [1:0][15:0] head_wr_data;
  logic [1:0][15:0] head_rd_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_rd_en[k]   = lookup_en[k] & !lookup_drop[k];
      head_wr_en[k]   = sweeping | insert_valid[k];
      head_wr_row[k]  = sweeping ? sweep_row : insert_row[k];
      head_wr_data[k] = sweeping ? 16'h0000 : {1'b1, insert_position[k]};
    end
  end

  cmp_sram_2p_512x16 u_head0 (
    .clk     (clk),
    .rd_en   (head_rd_en[0]),
    .rd_addr (lookup_row[0]),
    .rd_data (head_rd_data[0]),
    .wr_en   (head_wr_en[0]),
    .wr_addr (head_wr_row[0]),
    .wr_data (head_wr_data[0]),
    .wr_mask (16'hFFFF)
  );

  cmp_sram_2p_512x16 u_head1 (
    .clk     (clk),
    .rd_en   (head_rd_en[1]),
    .rd_addr (lookup_row[1]),
    .rd_data (head_rd_data[1]),
    .wr_en   (head_wr_en[1]),
    .wr_addr (head_wr_row[1]),
    .wr_data (head_wr_data[1]),
    .wr_mask (16'hFFFF)
  );

  // S0 HISTORY WRITE
  logic        history_wr_en;
  logic [8:0]  history_wr_addr;
  logic [31:0] history_wr_data;
  logic [31:0] history_wr_mask;
  logic [15:0] pair_mask;

  assign pair_mask       = {{8{step_lane[1]}}, {8{step_lane[0]}}};
  assign history_wr_en   = step_valid;
  assign history_wr_addr = step_position[10:2];
  assign history_wr_data = step_position[1] ? {step_bytes[15:0], 16'h0000}
                                            : {16'h0000, step_bytes[15:0]};
  assign history_wr_mask = step_position[1] ? {pair_mask, 16'h0000} : {16'h0000, pair_mask};

  // S1
  // The seen count saturates, and a stage whose count and input both hold the saturated value
  // is not loaded again.
  logic [3:0]       seen_full;   // step, S1, S2 and S3 counts saturated

  logic             s1_valid;
  logic [1:0]       s1_lane;
  logic [3:0]       s1_present;
  logic [31:0]      s1_bytes;
  logic [2:0]       s1_frame_end;
  logic [1:0]       s1_chain_end;
  logic [14:0]      s1_position;
  logic [10:0]      s1_seen;
  logic             s1_lookup0;
  logic             s1_bank0;
  logic             s1_lookup1;
  logic             s1_bank1;
  logic [1:0]       s1_read;
  logic [1:0]       s1_insert_valid;
  logic [1:0][8:0]  s1_insert_row;
  logic [1:0]       s1_insert_odd;       // the insert of bank k is lane 1's

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid           <= 1'b0;
      s1_lane            <= '0;
      s1_present         <= '0;
      s1_bytes           <= '0;
      s1_frame_end       <= '0;
      s1_chain_end       <= '0;
      s1_position        <= '0;
      s1_seen            <= '0;
      s1_lookup0         <= 1'b0;
      s1_bank0           <= 1'b0;
      s1_lookup1         <= 1'b0;
      s1_bank1           <= 1'b0;
      s1_read            <= '0;
      s1_insert_valid    <= '0;
      s1_insert_row      <= '0;
      s1_insert_odd      <= '0;
    end else begin
      s1_valid <= step_valid;
      s1_read  <= head_rd_en;
      if (step_valid & !(seen_full[0] & seen_full[1])) begin
        s1_seen <= step_seen;
      end
      if (step_valid) begin
        s1_lane            <= step_lane;
        s1_present         <= step_present;
        s1_bytes           <= step_bytes;
        s1_frame_end       <= step_frame_end;
        s1_chain_end       <= step_chain_end;
        s1_position        <= step_position;
        s1_lookup0         <= bank_pick0[hash0[0]] & !lookup_drop[hash0[0]];
        s1_bank0           <= hash0[0];
        s1_lookup1         <= bank_pick1[hash1[0]] & !lookup_drop[hash1[0]];
        s1_bank1           <= hash1[0];
        s1_insert_valid    <= lookup_en;
        s1_insert_row      <= lookup_row;
        s1_insert_odd      <= bank_pick1;
      end
    end
  end

  // S1 CANDIDATE BOUNDS
  // The bound is below 2048, so a head is taken when its low 11 bits lie in the window that
  // ends at its lane and its upper bits equal the lane's, or are one less where the window
  // wraps. The window's low end needs no head word, so it is registered ahead of S2.
  logic [10:0] bound0;
  logic [11:0] bound1;
  logic [11:0] low0_sum;
  logic [11:0] low1_sum;

  assign bound0   = (15'(s1_seen) < MAX_DISTANCE) ? s1_seen : 11'(MAX_DISTANCE);
  assign bound1   = (15'(s1_seen) + 15'd1 < MAX_DISTANCE) ? 12'(s1_seen) + 12'd1
                                                          : 12'(MAX_DISTANCE);
  assign low0_sum = {1'b0, s1_position[10:0]} - 12'(bound0);
  assign low1_sum = {1'b0, s1_position[10:0]} + 12'd1 - bound1;

  // S2 HEAD CAPTURE
  logic             s2_valid;
  logic [1:0]       s2_lane;
  logic [3:0]       s2_present;
  logic [31:0]      s2_bytes;
  logic [2:0]       s2_frame_end;
  logic [1:0]       s2_chain_end;
  logic [14:0]      s2_position;
  logic [10:0]      s2_seen;
  logic             s2_lookup0;
  logic             s2_bank0;
  logic             s2_lookup1;
  logic             s2_bank1;
  logic [1:0][15:0] s2_head;
  logic [1:0]       s2_insert_valid;
  logic [1:0][8:0]  s2_insert_row;
  logic [1:0]       s2_insert_odd;
  logic [10:0]      s2_low0;
  logic             s2_wrap0;        // the window of lane 0 wraps below a multiple of 2048
  logic [10:0]      s2_low1;
  logic             s2_wrap1;
  logic [3:0]       s2_high_before;  // upper position bits less one

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_head <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (s1_read[k]) begin
          s2_head[k] <= head_rd_data[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid           <= 1'b0;
      s2_lane            <= '0;
      s2_present         <= '0;
      s2_bytes           <= '0;
      s2_frame_end       <= '0;
      s2_chain_end       <= '0;
      s2_position        <= '0;
      s2_seen            <= '0;
      s2_lookup0         <= 1'b0;
      s2_bank0           <= 1'b0;
      s2_lookup1         <= 1'b0;
      s2_bank1           <= 1'b0;
      s2_insert_valid    <= '0;
      s2_insert_row      <= '0;
      s2_insert_odd      <= '0;
      s2_low0            <= '0;
      s2_wrap0           <= 1'b0;
      s2_low1            <= '0;
      s2_wrap1           <= 1'b0;
      s2_high_before     <= 4'hF;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid & !(seen_full[1] & seen_full[2])) begin
        s2_seen <= s1_seen;
      end
      if (s1_valid) begin
        s2_lane            <= s1_lane;
        s2_present         <= s1_present;
        s2_bytes           <= s1_bytes;
        s2_frame_end       <= s1_frame_end;
        s2_chain_end       <= s1_chain_end;
        s2_position        <= s1_position;
        s2_lookup0         <= s1_lookup0;
        s2_bank0           <= s1_bank0;
        s2_lookup1         <= s1_lookup1;
        s2_bank1           <= s1_bank1;
        s2_insert_valid    <= s1_insert_valid;
        s2_insert_row      <= s1_insert_row;
        s2_insert_odd      <= s1_insert_odd;
        s2_low0            <= low0_sum[10:0];
        s2_wrap0           <= low0_sum[11];
        s2_low1            <= low1_sum[10:0];
        s2_wrap1           <= low1_sum[11];
        s2_high_before     <= s1_position[14:11] - 4'd1;
      end
    end
  end

  // S2 CANDIDATES AND HISTORY READS
  logic        follow_open;
  logic        follow_extend;
  logic [10:0] follow_distance;
  logic        period_valid;
  logic [10:0] period_distance;

  logic [10:0]      head0;
  logic [10:0]      head1;
  logic [10:0]      candidate0_distance;
  logic [10:0]      candidate1_distance;
  logic [1:0]       take0;
  logic [1:0]       take1;
  logic             candidate0_ok;
  logic             candidate1_ok;
  logic             continuation;
  logic [10:0]      addr0;
  logic [10:0]      addr1;
  logic [1:0]       history_rd_en;
  logic [1:0]       collide;
  logic [10:0]      read0_distance;
  logic [10:0]      read1_distance;
  logic [3:0]       read0_mask;
  logic [3:0]       read1_mask;

  // Unsigned compare of two 11-bit words, {a > b, a == b}. It is spelled out as a tree
  // because synthesis makes a ripple comparator of >= here, where the macro clock is early.
  function automatic logic [1:0] order(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {5'b00000, a & ~b};
    equal   = {5'b11111, ~(a ^ b)};
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i += 2 << level) begin
        greater[i] = greater[i + (1 << level)] | (equal[i + (1 << level)] & greater[i]);
        equal[i]   = equal[i + (1 << level)] & equal[i];
      end
    end
    order = {greater[0], equal[0]};
  endfunction

  // A candidate is taken only within the stream bytes before its position, counted since
  // reset, so no string reaches before the first byte and no unwritten word is compared.
  // Both head words are checked and the bank picks the result, so the bank select and the
  // distance subtraction stay off the read enable.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [10:0] low_bits;
      logic [1:0]  to_low0;
      logic [1:0]  to_low1;
      logic [1:0]  to_step;
      logic        same_high;
      logic        high_before;
      logic        above0;
      logic        below0;
      logic        above1;
      logic        below1;
      low_bits    = s2_head[k][10:0];
      to_low0     = order(low_bits, s2_low0);
      to_low1     = order(low_bits, s2_low1);
      to_step     = order(low_bits, s2_position[10:0]);
      same_high   = s2_head[k][14:11] == s2_position[14:11];
      high_before = s2_head[k][14:11] == s2_high_before;
      above0      = |to_low0;
      below0      = !(|to_step);
      above1      = |to_low1;
      below1      = !to_step[1];
      if (s2_wrap0) begin
        take0[k] = s2_head[k][15] & ((high_before & above0) | (same_high & below0));
      end else begin
        take0[k] = s2_head[k][15] & same_high & above0 & below0;
      end
      if (s2_wrap1) begin
        take1[k] = s2_head[k][15] & ((high_before & above1) | (same_high & below1));
      end else begin
        take1[k] = s2_head[k][15] & same_high & above1 & below1;
      end
    end
  end

  assign candidate0_ok = s2_lookup0 & take0[s2_bank0];
  assign candidate1_ok = s2_lookup1 & take1[s2_bank1];

  assign head0               = s2_bank0 ? s2_head[1][10:0] : s2_head[0][10:0];
  assign head1               = s2_bank1 ? s2_head[1][10:0] : s2_head[0][10:0];
  assign candidate0_distance = s2_position[10:0] - head0;
  assign candidate1_distance = s2_position[10:0] + 11'd1 - head1;

  // A string of distance 16 or more that is open once the step in S4 is decided reads its
  // continuation in place of the head candidates. Shorter distances are served by the register
  // copy.
  assign continuation = follow_open & follow_extend & (follow_distance[10:4] != 7'd0);

  // Continuation address a - b, with the carries by a prefix tree, for the same reason as in
  // order(). The lane 0 position is even, so lane 1 only sets bit 0 of a.
  function automatic logic [10:0] minus(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] pass;
    logic [10:0] make;
    pass    = a ^ ~b;
    make    = a & ~b;
    make[0] = make[0] | pass[0];
    for (int level = 0; level < 4; level++) begin
      for (int i = 10; i >= (1 << level); i--) begin
        make[i] = make[i] | (pass[i] & make[i - (1 << level)]);
        pass[i] = pass[i] & pass[i - (1 << level)];
      end
    end
    minus = (a ^ ~b) ^ {make[9:0], 1'b1};
  endfunction

  // A step that does not continue a far string reads the period register's distance with copy 0,
  // in place of lane 0's head, while the register holds one.
  // Copy 1 of such a step reads the distance of copy 0's read in the step before (in S3), in place
  // of lane 1's head, where that read was a head candidate of distance 16 or more or at the period's
  // distance and its word ends before the step before's lane 3 (byte 1 or 2 for lane 0). A string
  // that the step before opens there is then compared on both lanes of this step, which its
  // look-ahead does not hold and the reads that follow the loop reach only from the step after.
  logic        period_read;
  logic        far_read;         // copy 0 reads a head candidate of distance 16 or more, or the period
  logic        between_read;
  logic        s3_far_read;
  logic        s3_valid;
  logic [10:0] s3_read0_distance;
  logic [10:0] s3_read1_distance;
  logic [1:0]  s3_read;
  logic        s3_read0_period;    // copy 0 of the step in S3 was read at the period's distance
  logic [1:0]  s3_read0_offset;
  logic [1:0]  s3_read1_offset;

  assign period_read = period_valid;

  assign far_read = !continuation
                  & (period_read | (candidate0_ok & (candidate0_distance[10:4] != 7'd0)));

  assign s3_read0_period = s3_read[0] & period_valid & (s3_read0_distance == period_distance);
  assign between_read    = s3_valid & (s3_read0_period | s3_far_read)
                         & (s3_read0_offset[1] ^ s3_read0_offset[0]);

  assign addr0 = continuation ? minus(s2_position[10:0], follow_distance)
               : period_read  ? minus(s2_position[10:0], period_distance) : head0;
  assign addr1 = continuation  ? minus({s2_position[10:1], 1'b1}, follow_distance)
               : between_read ? minus({s2_position[10:1], 1'b1}, s3_read0_distance) : head1;

  // A continuation reads copy 1 only when its word is the one after copy 0's. Otherwise both
  // copies would return the same word, and copy 0 already gives every byte that lanes 1 to 3
  // compare at the same distance, so copy 1 stays idle and its mask stays empty.
  logic continuation_next_word;

  assign continuation_next_word = addr1[1:0] == 2'd0;

  assign history_rd_en[0] = s2_valid & (continuation | period_read | candidate0_ok);
  assign history_rd_en[1] = s2_valid & (continuation ? continuation_next_word
                                                     : (between_read | candidate1_ok));

  // The macros have no collision logic, so a read of the word being written is discarded.
  assign collide[0] = history_wr_en & (history_wr_addr == addr0[10:2]);
  assign collide[1] = history_wr_en & (history_wr_addr == addr1[10:2]);

  assign read0_distance = continuation ? follow_distance
                        : period_read  ? period_distance : candidate0_distance;
  assign read1_distance = continuation  ? follow_distance
                        : between_read ? s3_read0_distance : candidate1_distance;

  // Copy 1 compares lane 0 too where its word holds the byte before lane 1's.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read0_mask[j] = history_rd_en[0] & !collide[0] & s2_present[j]
                    & ({1'b0, addr0[1:0]} <= 3'(3 - j));
      read1_mask[j] = history_rd_en[1] & !collide[1] & s2_present[j]
                    & ((j != 0) | (addr1[1:0] != 2'd0))
                    & ({1'b0, addr1[1:0]} <= 3'(4 - j));
    end
  end

  // HISTORY COPIES
  logic [1:0][31:0] history_rd_data;

  cmp_sram_2p_512x32 u_hist0 (
    .clk     (clk),
    .rd_en   (history_rd_en[0]),
    .rd_addr (addr0[10:2]),
    .rd_data (history_rd_data[0]),
    .wr_en   (history_wr_en),
    .wr_addr (history_wr_addr),
    .wr_data (history_wr_data),
    .wr_mask (history_wr_mask)
  );

  cmp_sram_2p_512x32 u_hist1 (
    .clk     (clk),
    .rd_en   (history_rd_en[1]),
    .rd_addr (addr1[10:2]),
    .rd_data (history_rd_data[1]),
    .wr_en   (history_wr_en),
    .wr_addr (history_wr_addr),
    .wr_data (history_wr_data),
    .wr_mask (history_wr_mask)
  );

  // S3
  logic [1:0]       s3_lane;
  logic [3:0]       s3_present;
  logic [31:0]      s3_bytes;
  logic [2:0]       s3_frame_end;
  logic [1:0]       s3_chain_end;
  logic [10:0]      s3_seen;
  logic [3:0]       s3_read0_mask;
  logic [3:0]       s3_read1_mask;
  logic [1:0]       s3_insert_valid;
  logic [1:0][8:0]  s3_insert_row;
  logic [14:0]      s3_position;
  logic [1:0]       s3_insert_odd;

  assign seen_full = {&s3_seen, &s2_seen, &s1_seen, &step_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid           <= 1'b0;
      s3_lane            <= '0;
      s3_present         <= '0;
      s3_bytes           <= '0;
      s3_frame_end       <= '0;
      s3_chain_end       <= '0;
      s3_seen            <= '0;
      s3_read            <= '0;
      s3_read0_distance  <= '0;
      s3_read1_distance  <= '0;
      s3_read0_mask      <= '0;
      s3_read1_mask      <= '0;
      s3_read0_offset    <= '0;
      s3_read1_offset    <= '0;
      s3_insert_valid    <= '0;
      s3_insert_row      <= '0;
      s3_position        <= '0;
      s3_insert_odd      <= '0;
      s3_far_read        <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_read  <= history_rd_en;
      if (s2_valid & !(seen_full[2] & seen_full[3])) begin
        s3_seen <= s2_seen;
      end
      if (s2_valid) begin
        s3_lane            <= s2_lane;
        s3_present         <= s2_present;
        s3_bytes           <= s2_bytes;
        s3_frame_end       <= s2_frame_end;
        s3_chain_end       <= s2_chain_end;
        s3_read0_distance  <= read0_distance;
        s3_read1_distance  <= read1_distance;
        s3_read0_mask      <= read0_mask;
        s3_read1_mask      <= read1_mask;
        s3_read0_offset    <= addr0[1:0];
        s3_read1_offset    <= addr1[1:0];
        s3_insert_valid    <= s2_insert_valid;
        s3_insert_row      <= s2_insert_row;
        s3_position        <= s2_position;
        s3_insert_odd      <= s2_insert_odd;
        s3_far_read        <= far_read;
      end
    end
  end

  // S3 REGISTER COPY
  logic [15:0][3:0] near_equal;
  logic             near0_valid;
  logic [3:0]       near0_distance;
  logic [2:0]       near0_run;
  logic             near1_valid;
  logic [3:0]       near1_distance;
  logic [1:0]       near1_run;

  cmp_match_near u_near (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_valid     (s3_valid),
    .step_lane      (s3_lane),
    .step_present   (s3_present),
    .step_bytes     (s3_bytes),
    .step_frame_end (s3_frame_end),
    .step_seen      (s3_seen),
    .near_equal     (near_equal),
    .near0_valid    (near0_valid),
    .near0_distance (near0_distance),
    .near0_run      (near0_run),
    .near1_valid    (near1_valid),
    .near1_distance (near1_distance),
    .near1_run      (near1_run)
  );

  // S3 EXPECTED WORDS
  // Lane j meets byte offset+j of the copy 0 word and byte offset+j-1 of the copy 1 word.
  logic [3:0][7:0] s3_lane_byte;
  logic [31:0]     expect0;
  logic [31:0]     expect1;
  logic [3:0][3:0] word_pick0;
  logic [3:0][3:0] word_pick1;

  assign s3_lane_byte = s3_bytes;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] lane0;
      logic [1:0] lane1;
      lane0             = 2'(i) - s3_read0_offset;
      lane1             = 2'(i) - s3_read1_offset + 2'd1;
      expect0[8*i +: 8] = s3_lane_byte[lane0];
      expect1[8*i +: 8] = s3_lane_byte[lane1];
    end
    for (int j = 0; j < 4; j++) begin
      word_pick0[j] = 4'b0001 << (s3_read0_offset + 2'(j));
      word_pick1[j] = 4'b0001 << (s3_read1_offset + 2'(j) - 2'd1);
    end
  end

  // S4 HISTORY CAPTURE
  logic             s4_valid;
  logic [1:0]       s4_lane;
  logic [15:0]      s4_bytes;
  logic [2:0]       s4_frame_end;
  logic [1:0]       s4_chain_end;
  logic [1:0][31:0] s4_history;
  logic [10:0]      s4_read0_distance;
  logic [10:0]      s4_read1_distance;
  logic [3:0]       s4_read0_mask;
  logic [3:0]       s4_read1_mask;
  logic [31:0]      s4_expect0;
  logic [31:0]      s4_expect1;
  logic [3:0][3:0]  s4_pick0;
  logic [3:0][3:0]  s4_pick1;
  logic [1:0]       s4_insert_valid;
  logic [1:0][8:0]  s4_insert_row;
  logic [14:0]      s4_position;
  logic [1:0]       s4_insert_odd;
  logic [1:0][14:0] s4_insert_position;
  logic             s4_read0_period;     // copy 0 was read at the period register's distance

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_history <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (s3_read[k]) begin
          s4_history[k] <= history_rd_data[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid           <= 1'b0;
      s4_lane            <= '0;
      s4_bytes           <= '0;
      s4_frame_end       <= '0;
      s4_chain_end       <= '0;
      s4_read0_distance  <= '0;
      s4_read1_distance  <= '0;
      s4_read0_mask      <= '0;
      s4_read1_mask      <= '0;
      s4_insert_valid    <= '0;
      s4_insert_row      <= '0;
      s4_position        <= '0;
      s4_insert_odd      <= '0;
      s4_read0_period    <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_lane            <= s3_lane;
        s4_bytes           <= s3_bytes[15:0];
        s4_frame_end       <= s3_frame_end;
        s4_chain_end       <= s3_chain_end;
        s4_read0_distance  <= s3_read0_distance;
        s4_read1_distance  <= s3_read1_distance;
        s4_read0_mask      <= s3_read0_mask;
        s4_read1_mask      <= s3_read1_mask;
        s4_insert_valid    <= s3_insert_valid;
        s4_insert_row      <= s3_insert_row;
        s4_position        <= s3_position;
        s4_insert_odd      <= s3_insert_odd;
        s4_read0_period    <= s3_read0_period;
      end
    end
  end

  // A copy that was not read has an empty mask, and the decision loop then compares nothing
  // against its expected word and byte picks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_expect0 <= '0;
      s4_expect1 <= '0;
      s4_pick0   <= '0;
      s4_pick1   <= '0;
    end else begin
      if (s3_read[0]) begin
        s4_expect0 <= expect0;
        s4_pick0   <= word_pick0;
      end
      if (s3_read[1]) begin
        s4_expect1 <= expect1;
        s4_pick1   <= word_pick1;
      end
    end
  end

  // S4 INSERT POSITIONS
  // The pipeline carries the step position and one bit a bank in place of both insert
  // positions. The lane 0 position is even, so lane 1's is the same with bit 0 set.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      s4_insert_position[k] = {s4_position[14:1], s4_position[0] | s4_insert_odd[k]};
    end
  end

  // S4 DECISION LOOP
  cmp_match_decide u_decide (
    .clk                  (clk),
    .rst_n                (rst_n),
    .step_valid           (s4_valid),
    .step_lane            (s4_lane),
    .step_bytes           (s4_bytes),
    .step_frame_end       (s4_frame_end),
    .step_chain_end       (s4_chain_end),
    .copy0_data           (s4_history[0]),
    .copy0_expect         (s4_expect0),
    .copy0_pick           (s4_pick0),
    .copy0_distance       (s4_read0_distance),
    .copy0_distance_next  (s3_valid ? s3_read0_distance : s4_read0_distance),
    .copy0_mask           (s4_read0_mask),
    .copy0_period         (s4_read0_period),
    .copy1_data           (s4_history[1]),
    .copy1_expect         (s4_expect1),
    .copy1_pick           (s4_pick1),
    .copy1_distance       (s4_read1_distance),
    .copy1_distance_next  (s3_valid ? s3_read1_distance : s4_read1_distance),
    .copy1_mask           (s4_read1_mask),
    .near_equal           (near_equal),
    .near0_valid          (near0_valid),
    .near0_distance       (near0_distance),
    .near0_run            (near0_run),
    .near1_valid          (near1_valid),
    .near1_distance       (near1_distance),
    .near1_run            (near1_run),
    .step_insert_valid    (s4_insert_valid),
    .step_insert_row      (s4_insert_row),
    .step_insert_position (s4_insert_position),
    .follow_open          (follow_open),
    .follow_extend        (follow_extend),
    .follow_distance      (follow_distance),
    .period_valid         (period_valid),
    .period_distance      (period_distance),
    .bundle_valid         (bundle_valid),
    .token_valid          (token_valid),
    .token_string         (token_string),
    .token_byte           (token_byte),
    .token_distance       (token_distance),
    .token_length         (token_length),
    .bundle_end           (bundle_end),
    .bundle_chain         (bundle_chain),
    .insert_valid         (insert_valid),
    .insert_row           (insert_row),
    .insert_position      (insert_position)
  );

  // ACTIVITY
  assign busy_next = step_valid | s1_valid | s2_valid | s3_valid | s4_valid
                   | (sweeping & (sweep_row != SWEEP_LAST));

endmodule
