// Shared sizes and constants of Cumbres-CMP.
`ifndef CMP_WINDOW
`define CMP_WINDOW 128
`endif

package cmp_pkg;

  // SIZING
  // The design file of each build sets CMP_WINDOW: 128 for cumbres_cmp, 256 for cumbres_cmp_w256.
  localparam int WINDOW        = `CMP_WINDOW;     // outstanding batches, 128, 256 or 512
  localparam int WINDOW_W      = $clog2(WINDOW);
  localparam int DESC_DEPTH    = (WINDOW < 256) ? 256 : WINDOW;
  localparam int DESC_ADDR_W   = $clog2(DESC_DEPTH);

  // SEQUENCE SPACE
  localparam int SEQ_W         = 16;
  localparam int EPOCH_W       = 8;

  // REPLAY BUFFER
  localparam int BUF_WORDS     = 4096;
  localparam int BUF_ADDR_W    = 12;
  localparam int BANK_ADDR_W   = 10;
  localparam int BATCH_WORDS_MAX = 130;           // header, 128 payload words, trailer
  localparam int BATCH_LIMIT_MAX = 1024;          // payload bytes
  localparam int BATCH_LIMIT_MIN = 64;

  // HISTORY AND HEADS
  localparam int HEAD_ADDR_W   = 9;               // 512 rows in each of two banks
  localparam int MATCH_MAX     = 22;
  localparam int OFFSET_MAX    = 2047;

  // BATCH FORMAT
  localparam logic [7:0] FORMAT_ID   = 8'hC5;
  localparam logic [1:0] END_LIMIT   = 2'b00;
  localparam logic [1:0] END_FRAME   = 2'b01;
  localparam logic [1:0] END_CHAIN   = 2'b10;

  // RING
  localparam logic [7:0] RING_IDLE      = 8'h00;
  localparam logic [7:0] RING_READ      = 8'hA1;
  localparam logic [7:0] RING_WRITE     = 8'hA2;
  localparam logic [7:0] RING_READ_ANS  = 8'hB1;
  localparam logic [7:0] RING_WRITE_ANS = 8'hB2;
  localparam logic [7:0] RING_NOT_READY = 8'hBE;
  localparam logic [7:0] RING_BUSY      = 8'hBF;
  localparam int RING_PACKET_BYTES      = 7;

  // REGISTER MAP
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_BATCH_LIMIT  = 8'h02;
  localparam logic [7:0] REG_RTX_INTERVAL = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_SEQUENCE     = 8'h05;
  localparam logic [7:0] REG_CNT_IN_BYTES = 8'h08;
  localparam logic [7:0] REG_CNT_EG_WORDS = 8'h09;
  localparam logic [7:0] REG_CNT_BATCHES  = 8'h0A;
  localparam logic [7:0] REG_CNT_REPLAYS  = 8'h0B;
  localparam logic [7:0] REG_CNT_ACK_DROP = 8'h0C;
  localparam logic [7:0] REG_CNT_TIMEOUTS = 8'h0D;
  localparam logic [3:0]  ID_WINDOW       = 4'(WINDOW_W - 2);   // 4'h5 at 128, 4'h6 at 256
  localparam logic [31:0] ID_VALUE        = {16'h434D, ID_WINDOW, 12'h002};

  // HEAD SWEEP
  localparam int SWEEP_CYCLES  = 512;

endpackage
