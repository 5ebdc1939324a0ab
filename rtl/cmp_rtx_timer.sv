// Retransmission timer on the oldest outstanding batch, on the free-running clock.
module cmp_rtx_timer
  import cmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      cfg_rtx_interval,  // units of 64 cycles, 0 counts as 1
  input  logic             run,               // first-sent batches not yet freed
  input  logic [SEQ_W-1:0] tail,
  input  logic             record,            // the window takes the expiry at this edge
  output logic             expiry,
  output logic             expiry_next,
  output logic             inc_timeout
);

  logic [5:0]       prescale;
  logic [15:0]      units_left;
  logic [SEQ_W-1:0] tail_seen;
  logic [15:0]      interval_load;
  logic             tail_moved;
  logic             restart;
  logic             elapse;
  logic             prescale_load;

  // The units count down from a value loaded at each restart, so a new
  // interval takes effect at the next restart.
  assign interval_load = (cfg_rtx_interval == 16'd0) ? 16'd0 : cfg_rtx_interval - 16'd1;
  assign tail_moved    = tail != tail_seen;
  assign restart       = ~run | tail_moved;
  assign elapse        = ~restart & (prescale == 6'd63) & (units_left == 16'd0);
  assign expiry_next   = elapse | (expiry & ~record);

  // A restart clears a prescale that is already zero, so the prescale is
  // clocked only while it counts or has a count to clear.
  assign prescale_load = ~restart | (prescale != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale    <= '0;
      units_left  <= '0;
      tail_seen   <= '0;
      expiry      <= 1'b0;
      inc_timeout <= 1'b0;
    end else begin
      expiry      <= expiry_next;
      inc_timeout <= elapse;
      if (tail_moved) begin
        tail_seen <= tail;
      end
      if (prescale_load) begin
        prescale <= (restart | elapse) ? 6'd0 : prescale + 6'd1;
      end
      if (restart | elapse) begin
        units_left <= interval_load;
      end else if (prescale == 6'd63) begin
        units_left <= units_left - 16'd1;
      end
    end
  end

endmodule
