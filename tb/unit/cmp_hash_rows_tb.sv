// Unit testbench of three-byte repeats that the two lanes of the match search must find in each other's inserts.
module cmp_hash_rows_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cmp_pkg::*;

  localparam int FRAME_LENGTH = 64;
  localparam int FRAMES       = 2;
  localparam int TOTAL        = FRAME_LENGTH * FRAMES;

  // CLOCK AND DUT
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_last;
  logic        in_eoc;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        pk_close;
  logic [1:0]  pk_kind;
  logic [10:0] pk_count;
  logic        cmp_busy;
  logic        sweep_busy;
  logic [2:0]  inc_in_bytes;

  cmp_compressor dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_eoc          (in_eoc),
    .room            (1'b1),
    .cfg_enable      (1'b1),
    .cfg_batch_limit (11'd1024),
    .pk_valid        (pk_valid),
    .pk_data         (pk_data),
    .pk_close        (pk_close),
    .pk_kind         (pk_kind),
    .pk_count        (pk_count),
    .cmp_busy        (cmp_busy),
    .sweep_busy      (sweep_busy),
    .inc_in_bytes    (inc_in_bytes)
  );

  // BOOKKEEPING
  int errors;
  int cycle;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM
  // Hash bits 9:8 always equal bits 1:0, so every row that a correct hash selects has its
  // bits 8 and 0 equal. A fault on bit 1 of one lane alone therefore moves that lane to rows
  // that the other lane never uses, and a repeat is lost only where its two copies sit on
  // different lanes. Each pair below puts its copies on opposite lanes, with text whose hash
  // has bit 1 clear.
  typedef struct {
    string        name;
    int           first;
    int           second;
    byte unsigned text[3];
  } pair_t;

  pair_t        pairs[2];
  byte unsigned stream[TOTAL];
  bit           fixed[TOTAL];

  function automatic logic [9:0] hash3(input int position);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    byte0 = stream[position];
    byte1 = stream[position + 1];
    byte2 = stream[position + 2];
    return {byte0, byte0[7:6]} ^ {byte1[4:0], byte1[7:3]} ^ {byte2[1:0], byte2};
  endfunction

  function automatic logic [9:0] text_hash(input byte unsigned text[3]);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    byte0 = text[0];
    byte1 = text[1];
    byte2 = text[2];
    return {byte0, byte0[7:6]} ^ {byte1[4:0], byte1[7:3]} ^ {byte2[1:0], byte2};
  endfunction

  // The last free byte of the span is drawn again.
  function automatic void redraw(input int position, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      if (position + i < TOTAL && !fixed[position + i]) begin
        stream[position + i] = 8'($urandom % 256);
        return;
      end
    end
  endfunction

  function automatic bit planted(input int earlier, input int later);
    foreach (pairs[x]) begin
      if (later - earlier == pairs[x].second - pairs[x].first
          && earlier >= pairs[x].first && earlier <= pairs[x].first + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int make_stream();
    int passes;
    bit clean;

    for (int i = 0; i < TOTAL; i++) begin
      stream[i] = 8'($urandom % 256);
      fixed[i]  = 1'b0;
    end
    foreach (pairs[x]) begin
      for (int i = 0; i < 3; i++) begin
        stream[pairs[x].first + i]  = pairs[x].text[i];
        stream[pairs[x].second + i] = pairs[x].text[i];
        fixed[pairs[x].first + i]   = 1'b1;
        fixed[pairs[x].second + i]  = 1'b1;
      end
    end

    passes = 0;
    do begin
      clean = 1'b1;
      passes++;

      // No repeated byte pair outside the plants, so no other string can open
      for (int later = 1; later + 1 < TOTAL; later++) begin
        for (int earlier = 0; earlier < later; earlier++) begin
          if (stream[earlier] == stream[later] && stream[earlier + 1] == stream[later + 1]
              && !planted(earlier, later)) begin
            redraw(later, 2);
            clean = 1'b0;
            break;
          end
        end
      end

      // No other position on a plant's head
      foreach (pairs[x]) begin
        logic [9:0] target;
        target = text_hash(pairs[x].text);
        for (int q = 0; q + 2 < TOTAL; q++) begin
          if (q != pairs[x].first && q != pairs[x].second && hash3(q) == target) begin
            redraw(q, 3);
            clean = 1'b0;
          end
        end

        // A plant at an even position keeps its bank only if the odd position of its step
        // hashes to the other bank, as lane 1 wins a shared bank.
        for (int copy = 0; copy < 2; copy++) begin
          int position;
          position = copy == 0 ? pairs[x].first : pairs[x].second;
          if (position % 2 == 0 && hash3(position + 1)[0] == target[0]) begin
            redraw(position + 1, 3);
            clean = 1'b0;
          end
        end
      end
    end while (!clean && passes < 100);
    return passes;
  endfunction

  `include "cmp_compressor_decode.svh"

  // MAIN
  initial begin
    int seed;
    int passes;
    int waited;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    payload_bytes = 0;
    batches = 0;

    pairs[0] = '{name: "lane 1 then lane 0", first: 13, second: 54,
                 text: '{8'h3C, 8'h91, 8'hD6}};
    pairs[1] = '{name: "lane 0 then lane 1", first: FRAME_LENGTH + 16, second: FRAME_LENGTH + 53,
                 text: '{8'h5A, 8'h0E, 8'h21}};

    foreach (pairs[x]) begin
      if (text_hash(pairs[x].text)[1] != 1'b0) begin
        fail($sformatf("%s: text hash %03x has bit 1 set", pairs[x].name,
                       text_hash(pairs[x].text)));
      end
    end
    passes = make_stream();
    if (passes >= 100) begin
      fail("no stream without clashes around the plants");
    end

    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    in_keep = 'x;
    in_last = 'x;
    in_eoc = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int f = 0; f < FRAMES; f++) begin
      send(f * FRAME_LENGTH, FRAME_LENGTH, f == FRAMES - 1);
    end

    waited = 0;
    while ((markers.size() < FRAMES || cmp_busy) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);

    // DECODED STREAM
    if (decoded.size() != TOTAL) begin
      fail($sformatf("%0d bytes decoded, %0d sent", decoded.size(), TOTAL));
    end
    for (int i = 0; i < TOTAL && i < decoded.size(); i++) begin
      if (decoded[i] != stream[i]) begin
        fail($sformatf("decoded byte %0d is %02x, sent %02x", i, decoded[i], stream[i]));
        break;
      end
    end
    if (markers.size() != FRAMES) begin
      fail($sformatf("%0d end markers for %0d frames", markers.size(), FRAMES));
    end else begin
      foreach (markers[m]) begin
        if (markers[m] != (m + 1) * FRAME_LENGTH) begin
          fail($sformatf("end marker %0d after byte %0d, frame ends at %0d", m, markers[m],
                         (m + 1) * FRAME_LENGTH));
        end
      end
    end

    // REPEATS CODED AS STRINGS
    $display("%0d bytes in %0d frames, %0d payload bytes in %0d batches, %0d strings", TOTAL,
             FRAMES, payload_bytes, batches, strings.size());
    foreach (strings[s]) begin
      $display("  string at %0d, offset %0d, length %0d", strings[s].start, strings[s].offset,
               strings[s].length);
    end
    foreach (pairs[x]) begin
      bit found;
      found = 1'b0;
      foreach (strings[s]) begin
        if (strings[s].start <= pairs[x].second
            && pairs[x].second < strings[s].start + strings[s].length
            && strings[s].offset == pairs[x].second - pairs[x].first) begin
          found = 1'b1;
        end
      end
      $display("  %s: copies at %0d and %0d, hash %03x, %s", pairs[x].name, pairs[x].first,
               pairs[x].second, text_hash(pairs[x].text), found ? "string" : "literals");
      if (!found) begin
        fail($sformatf("%s: no string for the repeat at %0d of the text at %0d (offset %0d)",
                       pairs[x].name, pairs[x].second, pairs[x].first,
                       pairs[x].second - pairs[x].first));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
