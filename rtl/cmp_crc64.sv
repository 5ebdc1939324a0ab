// CRC-32 of IEEE 802.3 advanced over one 64-bit word, first byte in bits 63:56.
module cmp_crc64 (
  input  logic [31:0] state_in,    // reflected register, not inverted
  input  logic [63:0] data,
  input  logic        upper_only,  // advance over bits 63:32 only
  output logic [31:0] state_out
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // SERIAL REFERENCE
  // Bit-serial advance over the first `bytes` bytes of the word, used only to build the matrices.
  function automatic logic [31:0] advance(input logic [31:0] state_start, input logic [63:0] word,
                                          input int bytes);
    logic [31:0] state;
    logic        feedback;
    state = state_start;
    for (int byte_index = 0; byte_index < bytes; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ word[63 - 8 * byte_index - 7 + bit_index];
        state = {1'b0, state[31:1]} ^ (feedback ? POLY_REFLECTED : 32'h0);
      end
    end
    return state;
  endfunction

  // MATRICES
  // The advance is linear over GF(2), so each output bit is the parity of the state and data bits
  // in its row. Written as masks, each bit becomes a balanced XOR tree instead of 64 serial steps.
  function automatic logic [31:0][31:0] state_rows(input int bytes);
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = advance(32'd1 << k, 64'd0, bytes);
      for (int i = 0; i < 32; i++) begin
        state_rows[i][k] = column[i];
      end
    end
  endfunction

  function automatic logic [31:0][63:0] data_rows(input int bytes);
    logic [31:0] column;
    for (int k = 0; k < 64; k++) begin
      column = advance(32'd0, 64'd1 << k, bytes);
      for (int i = 0; i < 32; i++) begin
        data_rows[i][k] = column[i];
      end
    end
  endfunction

  localparam logic [31:0][31:0] WORD_STATE  = state_rows(8);
  localparam logic [31:0][63:0] WORD_DATA   = data_rows(8);
  localparam logic [31:0][31:0] UPPER_STATE = state_rows(4);
  localparam logic [31:0][63:0] UPPER_DATA  = data_rows(4);

  // ADVANCE
  logic [31:0] after_upper;
  logic [31:0] after_word;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      after_word[i]  = ^(state_in & WORD_STATE[i]) ^ ^(data & WORD_DATA[i]);
      after_upper[i] = ^(state_in & UPPER_STATE[i]) ^ ^(data & UPPER_DATA[i]);
    end
  end

  assign state_out = upper_only ? after_upper : after_word;

endmodule
