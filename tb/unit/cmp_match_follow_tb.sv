// Unit testbench of a repeat whose later positions hash to other copies of its text: the
// history reads that follow the decision loop must carry the string past its first two steps.
module cmp_match_follow_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cmp_pkg::*;

  localparam int BLOCK    = 24;     // bytes of the repeated block
  localparam int LEAD     = 8;      // random bytes before the block, a multiple of 4
  localparam int GAP      = 20;     // random bytes between the decoys and the repeat
  localparam int DECOYS   = BLOCK - 3;
  localparam int FIRST    = LEAD + BLOCK;     // first decoy slot, at an even position
  localparam int TOTAL    = FIRST + 4 * DECOYS + GAP + BLOCK + 8;
  localparam int REPEAT   = TOTAL - 8 - BLOCK;
  localparam int DISTANCE = REPEAT - LEAD;
  localparam int COVER    = 20;     // bytes that the repeat's first string must reach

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
  // The block is sent once, then each of its three-byte texts from the second on, every one
  // behind a random byte, then random bytes and the block again. Every decoy text starts at an
  // odd position, on lane 1, whose insert wins a head bank that both lanes select. The block and
  // its repeat start on lane 0 at the first byte of a history word, in steps whose lane 1 hashes
  // to the other bank, so the block's insert and the repeat's lookup are kept. Each text of the
  // repeat but the first was inserted last at its decoy, so only the first step of the repeat
  // finds the block through the heads. The second step meets the string through the look-ahead
  // and copy 1, whose word then holds neither of the third step's lanes, so the third step meets
  // it only through the reads that follow the string as the first step leaves it. No byte pair
  // repeats except inside these copies.
  byte unsigned stream[TOTAL];

  function automatic logic [9:0] hash3(input int position);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    byte0 = stream[position];
    byte1 = stream[position + 1];
    byte2 = stream[position + 2];
    return {byte0, byte0[7:6]} ^ {byte1[4:0], byte1[7:3]} ^ {byte2[1:0], byte2};
  endfunction

  function automatic bit fixed(input int position);
    return (position >= LEAD && position < LEAD + BLOCK)
        || (position >= REPEAT && position < REPEAT + BLOCK)
        || (position >= FIRST && position < FIRST + 4 * DECOYS && (position - FIRST) % 4 != 0);
  endfunction

  // Returns the number of draws, or 0 when none gave a clean stream.
  function automatic int make_stream();
    byte unsigned block[BLOCK];
    for (int draw = 1; draw <= 100; draw++) begin
      int  position;
      bit  clean;
      bit  stuck;
      int  passes;
      for (int i = 0; i < BLOCK; i++) block[i] = 8'($urandom % 256);
      // Bit 0 of the hash picks the bank: b0[6] ^ b1[3] ^ b2[0] for the bytes b0, b1 and b2.
      if ((block[0][6] ^ block[1][3] ^ block[2][0]) == (block[1][6] ^ block[2][3] ^ block[3][0])) begin
        block[3][0] = ~block[3][0];
      end
      for (int i = 0; i < TOTAL; i++) stream[i] = 8'($urandom % 256);
      for (int i = 0; i < BLOCK; i++) begin
        stream[LEAD + i] = block[i];
        stream[REPEAT + i] = block[i];
      end
      position = FIRST;
      for (int k = 1; k <= DECOYS; k++) begin
        for (int i = 0; i < 3; i++) stream[position + 1 + i] = block[k + i];
        position += 4;
      end
      // A random byte that forms a pair found elsewhere, or a text on the head of the block's
      // first text, is drawn again; a clash among the fixed bytes draws the whole stream again.
      passes = 0;
      stuck = 1'b0;
      do begin
        clean = 1'b1;
        passes++;
        for (int later = 1; later + 1 < TOTAL; later++) begin
          if (fixed(later)) continue;
          for (int earlier = 0; earlier < later; earlier++) begin
            if (stream[earlier] == stream[later] && stream[earlier + 1] == stream[later + 1]) begin
              stream[later] = 8'($urandom % 256);
              clean = 1'b0;
              break;
            end
          end
        end
        for (int q = 0; q + 2 < TOTAL; q++) begin
          if (q != LEAD && q != REPEAT && hash3(q) == hash3(LEAD)) begin
            int free;
            free = -1;
            for (int i = 2; i >= 0; i--) begin
              if (free < 0 && !fixed(q + i)) free = q + i;
            end
            if (free < 0) begin
              stuck = 1'b1;
            end else begin
              stream[free] = 8'($urandom % 256);
              clean = 1'b0;
            end
          end
        end
      end while (!clean && !stuck && passes < 100);
      if (clean && !stuck) return draw;
    end
    return 0;
  endfunction

  `include "cmp_compressor_decode.svh"

  // MAIN
  initial begin
    int seed;
    int waited;
    int first_length;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    payload_bytes = 0;
    batches = 0;
    if (make_stream() == 0) fail("no stream without clashes around the block");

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
    while (sweep_busy !== 1'b0) @(negedge clk);

    send(0, TOTAL, 1'b1);

    waited = 0;
    while ((markers.size() < 1 || cmp_busy) && waited < 2000) begin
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
    if (markers.size() != 1 || (markers.size() == 1 && markers[0] != TOTAL)) begin
      fail("the frame's end marker is missing or misplaced");
    end

    // THE REPEAT
    // The first string of the repeat starts on its first or second byte, at the block's offset,
    // and runs on for at least COVER bytes.
    $display("%0d bytes, %0d payload bytes in %0d batches, %0d strings", TOTAL, payload_bytes,
             batches, strings.size());
    first_length = 0;
    foreach (strings[s]) begin
      $display("  string at %0d, offset %0d, length %0d", strings[s].start, strings[s].offset,
               strings[s].length);
      if (strings[s].offset == DISTANCE && strings[s].start >= REPEAT
          && strings[s].start <= REPEAT + 1 && first_length == 0) begin
        first_length = strings[s].length;
      end
    end
    $display("  repeat at %0d of the block at %0d: first string at offset %0d of %0d bytes",
             REPEAT, LEAD, DISTANCE, first_length);
    if (first_length < COVER) begin
      fail($sformatf("repeat at offset %0d: first string of %0d bytes, want at least %0d", DISTANCE,
                     first_length, COVER));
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
