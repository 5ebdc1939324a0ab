// Register ring group: slave on ring_clk, crossing, register file and counters.
module cmp_ring
  import cmp_pkg::*;
(
  input  logic        ring_clk,
  input  logic        core_clk,
  // The far-side reset copies are taken from the synchronized resets, whose low
  // pulses are at least one cycle wide, so the raw pins and test_mode stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ring_rst_n_raw,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rst_ring_n,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output logic        cfg_enable,
  output logic [10:0] cfg_batch_limit,
  output logic [15:0] cfg_rtx_interval,

  // STATUS takes bits 8:0 of the count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  st_outstanding,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        st_replay,
  input  logic        st_cmp_idle,
  input  logic [7:0]  st_epoch,
  input  logic [15:0] st_next_seq,
  input  logic [15:0] st_tail,

  input  logic [2:0]  inc_in_bytes,
  input  logic        inc_eg_word,
  input  logic        inc_batch,
  input  logic        inc_replay,
  input  logic        inc_ack_dropped,
  input  logic        inc_timeout
);

  logic             launch;
  logic [7:0]       request_addr;
  logic             request_write;
  logic [31:0]      request_data;
  logic             core_ready_ring;
  logic             answer_event;
  logic [31:0]      answer_data;
  logic             access_valid;
  logic [31:0]      answer_value;
  logic [5:0][31:0] counter_value;
  logic [5:0]       counter_clear;
  logic             clk_access;
  logic             clk_answer;

  // RING SIDE
  cmp_ring_slave u_slave (
    .clk           (ring_clk),
    .rst_n         (rst_ring_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .core_ready    (core_ready_ring),
    .launch        (launch),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_data  (request_data),
    .answer_event  (answer_event),
    .answer_data   (answer_data)
  );

  // CROSSING
  cmp_ring_cross u_cross (
    .ring_clk        (ring_clk),
    .rst_ring_n      (rst_ring_n),
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .clk_access      (clk_access),
    .clk_answer      (clk_answer),
    .launch          (launch),
    .core_ready_ring (core_ready_ring),
    .answer_event    (answer_event),
    .answer_data     (answer_data),
    .access_valid    (access_valid),
    .answer_value    (answer_value)
  );

  // CORE CLOCK GATE
  // Open during the core reset, so the registers behind it are cleared even when
  // the reset net makes no edge. The counters have gates of their own.
  cmp_clock_gate u_gate_access (
    .clk_in      (core_clk),
    .enable      (access_valid | !rst_core_n),
    .test_enable (scan_en),
    .clk_out     (clk_access)
  );

  // The held answer word has a gate of its own, closed during the core reset.
  cmp_clock_gate u_gate_answer (
    .clk_in      (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .clk_out     (clk_answer)
  );

  // REGISTERS
  // The request word is read straight from the ring side's held flops, under the
  // access pulse of the request synchronizer.
  cmp_regfile u_regfile (
    .clk              (clk_access),
    .clk_free         (core_clk),
    .rst_n            (rst_core_n),
    .access_valid     (access_valid),
    .access_addr      (request_addr),
    .access_write     (request_write),
    .access_data      (request_data),
    .answer_value     (answer_value),
    .cfg_enable       (cfg_enable),
    .cfg_batch_limit  (cfg_batch_limit),
    .cfg_rtx_interval (cfg_rtx_interval),
    .st_outstanding   (st_outstanding[8:0]),
    .st_replay        (st_replay),
    .st_cmp_idle      (st_cmp_idle),
    .st_epoch         (st_epoch),
    .st_next_seq      (st_next_seq),
    .st_tail          (st_tail),
    .counter_value    (counter_value),
    .counter_clear    (counter_clear)
  );

  cmp_counters u_counters (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .inc_in_bytes    (inc_in_bytes),
    .inc_eg_word     (inc_eg_word),
    .inc_batch       (inc_batch),
    .inc_replay      (inc_replay),
    .inc_ack_dropped (inc_ack_dropped),
    .inc_timeout     (inc_timeout),
    .access_valid    (access_valid),
    .clear           (counter_clear),
    .count           (counter_value)
  );

endmodule
