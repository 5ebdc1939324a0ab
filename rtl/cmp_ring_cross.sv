// Toggle handshake of the register ring between ring_clk and core_clk.
module cmp_ring_cross (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        clk_access,        // core_clk, gated open on an access and in a core reset
  input  logic        clk_answer,        // core_clk, gated open on an access only

  // RING SIDE
  input  logic        launch,
  output logic        core_ready_ring,
  output logic        answer_event,
  output logic [31:0] answer_data,

  // CORE SIDE
  output logic        access_valid,
  input  logic [31:0] answer_value
);

  logic        request_toggle;
  logic        ring_ready;
  logic        answer_toggle;
  logic        answer_sync;
  logic        answer_seen;
  logic        request_sync;
  logic        request_seen;
  logic        ring_ready_core;
  logic        core_ready;
  logic [4:0]  ready_count;
  logic [31:0] answer_value_held;

  // RING SIDE
  // ring_ready tells the core that the ring side is out of reset. It rises one
  // cycle after the reset, so its low pulse spans at least two ring cycles and
  // always reaches the core ahead of a cleared request toggle.
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      ring_ready     <= 1'b0;
      answer_seen    <= 1'b0;
    end else begin
      if (launch) begin
        request_toggle <= ~request_toggle;
      end
      ring_ready  <= 1'b1;
      answer_seen <= answer_sync;
    end
  end

  cmp_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_answer_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  cmp_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  // A change that arrives while the core is seen in reset is only tracked. The
  // slave ignores changes outside its wait state, which covers the catch-up of
  // the answer synchronizer after a ring reset.
  assign answer_event = (answer_sync != answer_seen) && core_ready_ring;
  assign answer_data = answer_value_held;

  // CORE SIDE
  cmp_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  cmp_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_ready_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (ring_ready),
    .q     (ring_ready_core)
  );

  // core_ready stays low for 32 core cycles after the core reset. That covers the
  // catch-up of the request synchronizer and keeps the pulse wide enough for the
  // ring side to sample before the cleared answer toggle arrives.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      ready_count  <= 5'd0;
      core_ready   <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (!core_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      if (ready_count == 5'd31) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign access_valid = (request_sync != request_seen) && core_ready && ring_ready_core;

  // ANSWER WORD
  always_ff @(posedge clk_access or negedge rst_core_n) begin
    if (!rst_core_n) begin
      answer_toggle <= 1'b0;
    end else begin
      answer_toggle <= ~answer_toggle;
    end
  end

  // The word is never reset, and its clock is closed during a core reset, so a reset
  // cannot change a word that the ring side may be loading.
  always_ff @(posedge clk_answer) begin
    answer_value_held <= answer_value;
  end

endmodule
