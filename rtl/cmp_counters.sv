// Saturating event counters of the register ring, cleared on read.
module cmp_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [2:0]       inc_in_bytes,
  input  logic             inc_eg_word,
  input  logic             inc_batch,
  input  logic             inc_replay,
  input  logic             inc_ack_dropped,
  input  logic             inc_timeout,

  input  logic             access_valid,     // a register access at this edge, with every clear
  input  logic [5:0]       clear,
  output logic [5:0][31:0] count
);

  logic [5:0][2:0] increment;

  assign increment[0] = inc_in_bytes;
  assign increment[1] = {2'd0, inc_eg_word};
  assign increment[2] = {2'd0, inc_batch};
  assign increment[3] = {2'd0, inc_replay};
  assign increment[4] = {2'd0, inc_ack_dropped};
  assign increment[5] = {2'd0, inc_timeout};

  // A read returns the old count and keeps the increment of its own cycle.
  // Each counter is clocked on an increment or an access, and access_valid
  // comes with every clear. The gates are placed here because the clear
  // decodes an address held on the ring side, whose crossing exception would
  // keep an inferred enable as a multiplexer.
  for (genvar i = 0; i < 6; i++) begin : g_counter
    // The byte count's two parts are on gates of their own.
    /* verilator lint_off MULTIDRIVEN */
    logic [31:0] value;
    /* verilator lint_on MULTIDRIVEN */
    logic [31:0] value_next;
    logic [31:0] sum;
    logic        step_carry;
    logic        low_carry;
    logic        saturate;
    logic        clk_value;

    // Carries are decoded from the count, so the saturation is a short path.
    assign sum        = value + {29'd0, increment[i]};
    assign step_carry = ({1'b0, value[2:0]} + {1'b0, increment[i]}) > 4'd7;
    assign low_carry  = step_carry & (&value[7:3]);
    assign saturate   = low_carry & (&value[31:8]);

    always_comb begin
      if (clear[i]) begin
        value_next = {29'd0, increment[i]};
      end else if (saturate) begin
        value_next = 32'hFFFF_FFFF;
      end else begin
        value_next = sum;
      end
    end

    // Open during the reset, as the ring's own gate is.
    cmp_clock_gate u_gate_low (
      .clk_in      (clk),
      .enable      (access_valid | (increment[i] != 3'd0) | !rst_n),
      .test_enable (scan_en),
      .clk_out     (clk_value)
    );

    if (i == 0) begin : g_bytes
      // The byte count leaves its low byte about once in 128 cycles of input,
      // so the upper bytes have a gate of their own on that carry.
      logic clk_high;

      cmp_clock_gate u_gate_high (
        .clk_in      (clk),
        .enable      (access_valid | low_carry | !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_high)
      );

      always_ff @(posedge clk_value or negedge rst_n) begin
        if (!rst_n) begin
          value[7:0] <= '0;
        end else begin
          value[7:0] <= value_next[7:0];
        end
      end

      always_ff @(posedge clk_high or negedge rst_n) begin
        if (!rst_n) begin
          value[31:8] <= '0;
        end else begin
          value[31:8] <= value_next[31:8];
        end
      end
    end else begin : g_events
      always_ff @(posedge clk_value or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value_next;
        end
      end
    end

    assign count[i] = value;
  end

endmodule
