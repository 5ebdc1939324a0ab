// Configuration registers and read multiplexer of the register ring.
module cmp_regfile
  import cmp_pkg::*;
(
  input  logic             clk,              // core_clk, gated open only on an access
  input  logic             clk_free,         // core_clk, never gated, for WINDOW_FULL_SEEN
  input  logic             rst_n,

  input  logic             access_valid,
  input  logic [7:0]       access_addr,
  input  logic             access_write,
  input  logic [31:0]      access_data,
  output logic [31:0]      answer_value,

  output logic             cfg_enable,
  output logic [10:0]      cfg_batch_limit,
  output logic [15:0]      cfg_rtx_interval,

  input  logic [8:0]       st_outstanding,
  input  logic             st_replay,
  input  logic             st_cmp_idle,
  input  logic [7:0]       st_epoch,
  input  logic [15:0]      st_next_seq,
  input  logic [15:0]      st_tail,

  input  logic [5:0][31:0] counter_value,
  output logic [5:0]       counter_clear
);

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b1;
      cfg_batch_limit  <= 11'd1024;
      cfg_rtx_interval <= 16'd256;
    end else if (access_write) begin
      case (access_addr)
        REG_CONTROL: begin
          cfg_enable <= access_data[0];
        end
        REG_BATCH_LIMIT: begin
          cfg_batch_limit <= access_data[10:0];
        end
        REG_RTX_INTERVAL: begin
          cfg_rtx_interval <= access_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // WINDOW FULL SEEN
  // Sticky STATUS bit 18. It is set in every cycle in which the outstanding count
  // leaves fewer than the nine free slots that admission needs, and cleared by a
  // read of STATUS, and a set wins over the read's clear. The window stays full
  // while the replay side sleeps and clk is gated, so the flop takes the ungated
  // core clock: it must see an edge in each such cycle.
  logic window_full;
  logic window_full_seen;
  logic status_read;

  assign window_full = (st_outstanding >= 9'(WINDOW - 8));

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      window_full_seen <= 1'b0;
    end else if (window_full) begin
      window_full_seen <= 1'b1;
    end else if (status_read) begin
      window_full_seen <= 1'b0;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      REG_ID:           read_value = ID_VALUE;
      REG_CONTROL:      read_value = {31'd0, cfg_enable};
      REG_BATCH_LIMIT:  read_value = {21'd0, cfg_batch_limit};
      REG_RTX_INTERVAL: read_value = {16'd0, cfg_rtx_interval};
      REG_STATUS:       read_value = {st_epoch, 5'd0, window_full_seen, st_cmp_idle, st_replay, 7'd0, st_outstanding};
      REG_SEQUENCE:     read_value = {st_tail, st_next_seq};
      REG_CNT_IN_BYTES: read_value = counter_value[0];
      REG_CNT_EG_WORDS: read_value = counter_value[1];
      REG_CNT_BATCHES:  read_value = counter_value[2];
      REG_CNT_REPLAYS:  read_value = counter_value[3];
      REG_CNT_ACK_DROP: read_value = counter_value[4];
      REG_CNT_TIMEOUTS: read_value = counter_value[5];
      default:          read_value = 32'd0;
    endcase
  end

  // A write is answered with the data it carried.
  assign answer_value = access_write ? access_data : read_value;

  // CLEAR ON READ
  logic read_access;

  assign read_access = access_valid && !access_write;
  assign status_read = read_access && (access_addr == REG_STATUS);
  assign counter_clear[0] = read_access && (access_addr == REG_CNT_IN_BYTES);
  assign counter_clear[1] = read_access && (access_addr == REG_CNT_EG_WORDS);
  assign counter_clear[2] = read_access && (access_addr == REG_CNT_BATCHES);
  assign counter_clear[3] = read_access && (access_addr == REG_CNT_REPLAYS);
  assign counter_clear[4] = read_access && (access_addr == REG_CNT_ACK_DROP);
  assign counter_clear[5] = read_access && (access_addr == REG_CNT_TIMEOUTS);

endmodule
