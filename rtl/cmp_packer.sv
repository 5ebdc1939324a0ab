// Token packer that codes LZS tokens into 64-bit payload words and closes batches.
module cmp_packer
  import cmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bundle_valid,
  input  logic [2:0]       token_valid,
  input  logic [2:0]       token_string,
  input  logic [2:0][7:0]  token_byte,
  input  logic [2:0][10:0] token_distance,
  input  logic [2:0][4:0]  token_length,
  input  logic             bundle_end,
  input  logic             bundle_chain,

  input  logic [10:0]      cfg_batch_limit,

  output logic             pk_valid,
  output logic [63:0]      pk_data,
  output logic             pk_close,
  output logic [1:0]       pk_kind,
  output logic [10:0]      pk_count,

  output logic             busy_next
);

  localparam logic [8:0] END_MARKER      = 9'b11_0000000;
  localparam logic [7:0] LIMIT_UNITS_MIN = 8'(BATCH_LIMIT_MIN / 8);
  localparam logic [7:0] LIMIT_UNITS_MAX = 8'(BATCH_LIMIT_MAX / 8);

  // The largest step is a string, two literals and an end marker with its pad
  // (21 + 18 + 9 + 7 bits).
  localparam int         STEP_BITS_MAX = 55;

  // TOKEN CODES
  function automatic logic [25:0] token_code(input logic        is_string,
                                             input logic [7:0]  literal,
                                             input logic [10:0] offset,
                                             input logic [4:0]  length);
    logic [12:0] offset_code;
    logic [3:0]  offset_bits;
    logic [7:0]  length_code;
    logic [3:0]  length_bits;
    logic [20:0] right;
    logic [4:0]  bits;
    if (!is_string) begin
      right = {12'd0, 1'b0, literal};
      bits  = 5'd9;
    end else begin
      if (offset[10:7] == 4'd0) begin
        offset_code = {4'd0, 2'b11, offset[6:0]};
        offset_bits = 4'd9;
      end else begin
        offset_code = {2'b10, offset};
        offset_bits = 4'd13;
      end
      if (length <= 5'd4) begin
        length_code = {6'd0, 2'(length - 5'd2)};
        length_bits = 4'd2;
      end else if (length <= 5'd7) begin
        length_code = {4'd0, 2'b11, 2'(length - 5'd5)};
        length_bits = 4'd4;
      end else begin
        length_code = {4'b1111, 4'(length - 5'd8)};
        length_bits = 4'd8;
      end
      right = (21'(offset_code) << length_bits) | 21'(length_code);
      bits  = 5'(offset_bits) + 5'(length_bits);
    end
    token_code = {right << (5'd21 - bits), bits};
  endfunction

  // STEP BITS
  logic [63:0] step_vector;
  logic [5:0]  step_bits;

  always_comb begin
    logic [25:0] code;
    logic [63:0] placed;
    step_vector = '0;
    step_bits   = '0;
    for (int s = 0; s < 3; s++) begin
      code   = token_code(token_string[s], token_byte[s], token_distance[s], token_length[s]);
      placed = {code[25:5], 43'd0} >> step_bits;
      if (token_valid[s]) begin
        step_vector = step_vector | placed;
        step_bits   = step_bits + {1'b0, code[4:0]};
      end
    end
    if (bundle_end) begin
      step_vector = step_vector | ({END_MARKER, 55'd0} >> step_bits);
      step_bits   = step_bits + 6'd9;
    end
  end

  logic        p1_valid;
  logic [63:0] p1_vector;
  logic [5:0]  p1_bits;
  logic        p1_end;
  logic        p1_chain;
  logic        p1_load;

  // A step without tokens has no bits and an empty vector. p1_vector is empty whenever p1_bits
  // is zero, so such a step is not loaded over an empty one.
  assign p1_load = bundle_valid & ((|token_valid) | bundle_end | (p1_bits != 6'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p1_vector <= '0;
      p1_bits   <= '0;
      p1_end    <= 1'b0;
      p1_chain  <= 1'b0;
    end else begin
      p1_valid <= bundle_valid;
      if (p1_load) begin
        p1_vector <= step_vector;
        p1_bits   <= step_bits;
      end
      if (bundle_valid) begin
        p1_end    <= bundle_end;
        p1_chain  <= bundle_chain;
      end
    end
  end

  // BATCH LIMIT
  // A batch closes once it holds more than the limit less the largest step, in bits. The
  // figure is taken from the register when the batch opens and held until it closes.
  logic [7:0]  limit_units;      // limit in units of 8 bytes
  logic        unused_limit;
  logic [7:0]  limit_clamped;
  logic [13:0] config_close_at;
  logic [13:0] batch_close_at;
  logic [13:0] close_at;
  logic [13:0] batch_bits;
  logic [5:0]  fill;
  logic [63:0] partial;

  assign limit_units   = cfg_batch_limit[10:3];
  assign unused_limit  = ^cfg_batch_limit[2:0];   // the limit is rounded down to 8 bytes
  assign limit_clamped = (limit_units < LIMIT_UNITS_MIN) ? LIMIT_UNITS_MIN
                       : (limit_units > LIMIT_UNITS_MAX) ? LIMIT_UNITS_MAX
                       : limit_units;
  assign close_at = (batch_bits == 14'd0) ? config_close_at : batch_close_at;

  // PACKING
  logic [2:0]   end_first;
  logic [2:0]   pad_first;
  logic [6:0]   step;          // p1_bits and the pad of a frame end
  logic [13:0]  batch_after;
  logic [14:0]  lead;          // batch_bits - close_at - 1, offset by 2^14
  logic         lead_carry;
  logic         over;
  logic         close_chain;
  logic         close;
  logic [6:0]   reach;         // fill plus p1_bits
  logic [7:0]   sum_open;
  logic [7:0]   sum_limit;
  logic         full_open;
  logic [2:0]   pad_second;
  logic [13:0]  batch_limit;
  logic         unused_limit_final;
  logic [127:0] window;
  logic [127:0] marker;

  assign end_first   = fill[2:0] + p1_bits[2:0];
  assign pad_first   = p1_end ? 3'(-end_first) : 3'd0;
  assign step        = 7'(p1_bits) + 7'(pad_first);
  assign batch_after = batch_bits + 14'(step);

  // The step is over the limit when batch_bits + ~close_at + step carries into bit 14. The first
  // sum comes from registers alone and forms while the step settles, so only a 7-bit carry waits
  // for the step. An empty batch needs no sum.
  assign lead        = (batch_bits == 14'd0) ? {1'b0, ~config_close_at}
                                             : {1'b0, batch_bits} + {1'b0, ~batch_close_at};
  assign lead_carry  = 8'(lead[6:0]) + 8'(step) >= 8'd128;
  assign over        = lead[14] | (&lead[13:7] & lead_carry);
  assign close_chain = p1_end & p1_chain;
  assign close       = p1_valid & (close_chain | over);

  // A batch closed inside a frame gets its own end marker and pad, which take the step to the
  // second byte boundary past it.
  assign reach              = 7'(fill) + 7'(p1_bits);
  assign sum_open           = 8'(reach) + 8'(pad_first);
  assign sum_limit          = (8'(reach) + 8'd16) & ~8'd7;
  assign full_open          = sum_open >= 8'd64;
  assign pad_second         = 3'(-(end_first + 3'd1));
  assign batch_limit        = batch_bits + 14'(p1_bits) + 14'd9 + 14'(pad_second);
  assign unused_limit_final = ^batch_limit[2:0];   // a closed batch ends on a byte

  // The limit marker is shifted into place on its own, so the compare only has to gate it in.
  // Its bits past the 64-bit step are dropped, as they would be in the step vector.
  assign window = {partial, 64'd0} | ({p1_vector, 64'd0} >> fill);
  assign marker = ({END_MARKER, 119'd0} >> reach) & ({128{1'b1}} << (7'd64 - 7'(fill)));

  // An empty step leaves the partial word, its fill and the batch count as they are, unless
  // the batch is already over its limit. With no step bits, over reduces to lead[14].
  logic pack_load;

  assign pack_load = p1_valid & ((p1_bits != 6'd0) | p1_end | lead[14]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial         <= '0;
      fill            <= '0;
      batch_bits      <= '0;
      config_close_at <= '0;
      batch_close_at  <= '0;
    end else begin
      config_close_at <= {limit_clamped, 6'd0} - 14'(STEP_BITS_MAX);
      batch_close_at  <= close_at;
      if (pack_load) begin
        if (close) begin
          partial    <= '0;
          fill       <= '0;
          batch_bits <= '0;
        end else begin
          partial    <= full_open ? window[63:0] : window[127:64];
          fill       <= 6'(sum_open);
          batch_bits <= batch_after;
        end
      end
    end
  end

  // OUTPUT QUEUE
  // Entry 0 drives the port. Only a closing step pushes two words. A cycle that leaves two
  // entries also leaves the partial word empty, so the next step pushes at most one word and
  // two entries suffice.
  logic [1:0]       queue_valid;
  logic [1:0][63:0] queue_data;
  logic [1:0]       queue_close;
  logic [1:0][1:0]  queue_kind;
  logic [1:0][10:0] queue_count;

  // The compare settles last, so the queue's next state is formed for both of its results and
  // over picks one just ahead of the registers.
  logic [1:0]             option_push_word;   // indexed by over
  logic [1:0]             option_push_last;
  logic [1:0][1:0][63:0]  option_data;
  logic [1:0][1:0]        option_close;
  logic [1:0][1:0][1:0]   option_kind;
  logic [1:0][1:0][10:0]  option_count;

  always_comb begin
    logic             close_limit;
    logic [7:0]       sum;
    logic             full;
    logic [127:0]     placed;
    logic [1:0]       arriving_valid;
    logic [1:0][63:0] arriving_data;
    logic [1:0]       arriving_close;
    logic [1:0]       last_kind;
    logic [10:0]      last_count;
    logic             slot;
    for (int o = 0; o < 2; o++) begin
      close_limit = (o == 1) && !p1_end;
      sum         = close_limit ? sum_limit : sum_open;
      full        = sum >= 8'd64;
      placed      = close_limit ? (window | marker) : window;

      option_push_last[o] = p1_valid & (close_chain | (o == 1));
      option_push_word[o] = p1_valid & full & !(option_push_last[o] & (sum == 8'd64));

      arriving_valid    = {option_push_last[o], option_push_word[o]};
      arriving_data[0]  = placed[127:64];
      arriving_data[1]  = (full && sum != 8'd64) ? placed[63:0] : placed[127:64];
      arriving_close    = 2'b10;
      last_kind         = close_chain ? END_CHAIN : ((o == 1) && p1_end) ? END_FRAME : END_LIMIT;
      last_count        = close_limit ? batch_limit[13:3] : batch_after[13:3];

      option_data[o]  = '0;
      option_close[o] = '0;
      option_kind[o]  = '0;
      option_count[o] = '0;
      slot            = 1'b0;
      if (queue_valid[1]) begin
        option_data[o][0]  = queue_data[1];
        option_close[o][0] = queue_close[1];
        option_kind[o][0]  = queue_kind[1];
        option_count[o][0] = queue_count[1];
        slot               = 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (arriving_valid[i]) begin
          option_data[o][slot]  = arriving_data[i];
          option_close[o][slot] = arriving_close[i];
          option_kind[o][slot]  = arriving_close[i] ? last_kind : 2'b00;
          option_count[o][slot] = arriving_close[i] ? last_count : 11'd0;
          slot                  = 1'b1;
        end
      end
    end
  end

  logic             push_word;  // a full word
  logic             push_last;  // the closing word of a batch
  logic [1:0]       next_valid;
  logic [1:0][63:0] next_data;
  logic [1:0]       next_close;
  logic [1:0][1:0]  next_kind;
  logic [1:0][10:0] next_count;

  assign push_word     = option_push_word[over];
  assign push_last     = option_push_last[over];
  assign next_valid[0] = queue_valid[1] | push_word | push_last;
  assign next_valid[1] = queue_valid[1] ? (push_word | push_last) : (push_word & push_last);
  assign next_data     = option_data[over];
  assign next_close    = option_close[over];
  assign next_kind     = option_kind[over];
  assign next_count    = option_count[over];

  // An empty entry holds zeros, so it is loaded only while it holds a word or may take one.
  // The enables use the register part of over, so the late compare stays off the gates.
  logic       over_early;
  logic       full_any;
  logic [1:0] queue_load;

  assign over_early    = lead[14] | (&lead[13:7]);
  assign full_any      = full_open | (sum_limit >= 8'd64);
  assign queue_load[0] = queue_valid[0] | queue_valid[1] | (p1_valid & (close_chain | over_early | full_open));
  assign queue_load[1] = queue_valid[1] | (p1_valid & (close_chain | over_early) & full_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_data  <= '0;
      queue_close <= '0;
      queue_kind  <= '0;
      queue_count <= '0;
    end else begin
      queue_valid <= next_valid;
      for (int i = 0; i < 2; i++) begin
        if (queue_load[i]) begin
          queue_data[i]  <= next_data[i];
          queue_close[i] <= next_close[i];
          queue_kind[i]  <= next_kind[i];
          queue_count[i] <= next_count[i];
        end
      end
    end
  end

  assign pk_valid = queue_valid[0];
  assign pk_data  = queue_data[0];
  assign pk_close = queue_close[0];
  assign pk_kind  = queue_kind[0];
  assign pk_count = queue_count[0];

  // ACTIVITY
  // A step pushes only while p1_valid is high, so queue_valid[1] and p1_valid cover the queue's
  // next entry 0 without waiting for the compare.
  assign busy_next = bundle_valid | p1_valid | queue_valid[1];

endmodule
