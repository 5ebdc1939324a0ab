// Cumbres-CMP top: reset synchronizers, root clock gates, epoch and the four units.
// The derivative W256's design file defines CMP_W256 and the portrait derivative P125's defines
// CMP_P125, which builds this top under the cell name of its own outline. Each module name is
// written out, because the sign-off's mutant build finds the top by its name in the text.
`ifdef CMP_W256
module cumbres_cmp_w256 (
`elsif CMP_P125
module cumbres_cmp_p125 (
`else
module cumbres_cmp (
`endif
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_last,
  input  logic        in_eoc,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [63:0] eg_data,
  output logic        eg_first,
  output logic        eg_last,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [31:0] ack_data,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched into the netlist after placement, which connects
  // scan_in and drives scan_out.
  assign scan_out = 8'b0;

`ifdef CMP_W256
  if (cmp_pkg::WINDOW != 256) begin : g_w256_window
    $error("cumbres_cmp_w256 is built at WINDOW 256");
  end
`endif

  // RESETS
  logic rst_core_n;
  logic rst_ring_n;

  cmp_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  cmp_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n)
  );

  // UNIT SIGNALS
  logic        room;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        pk_close;
  logic [1:0]  pk_kind;
  logic [10:0] pk_count;
  logic        cmp_busy;
  logic [2:0]  inc_in_bytes;

  logic        wr_valid;
  logic [11:0] wr_addr;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        post_valid;
  logic [15:0] post_seq;
  logic [11:0] post_start;
  logic [7:0]  post_words;
  logic        post_ready;
  logic [11:0] rel_addr;
  logic [15:0] tail_seq;
  logic        seq_busy;
  logic        seq_rep_wake;
  logic        inc_batch;
  logic [15:0] st_next_seq;

  logic        rep_wake;
  logic        inc_eg_word;
  logic        inc_replay;
  logic        inc_ack_dropped;
  logic        inc_timeout;
  logic [9:0]  st_outstanding;
  logic        st_replay;
  logic [15:0] st_tail;

  logic        cfg_enable;
  logic [10:0] cfg_batch_limit;
  logic [15:0] cfg_rtx_interval;
  logic [7:0]  epoch;

  // ROOT CLOCK GATES
  // The root gates are open while the core reset is asserted, so that each
  // register behind them sees clock edges during reset even when its reset net
  // makes no edge. The ack gate holds only the ack word, which the ungated
  // valid flop qualifies, and takes ack_valid alone for its timing at the east
  // edge.
  logic clk_cmp;
  logic clk_rep;
  logic clk_ack;

  cmp_clock_gate u_gate_cmp (
    .clk_in      (core_clk),
    .enable      (in_valid | cmp_busy | seq_busy | !rst_core_n),
    .test_enable (scan_en),
    .clk_out     (clk_cmp)
  );

  cmp_clock_gate u_gate_rep (
    .clk_in      (core_clk),
    .enable      (rep_wake | seq_rep_wake | !rst_core_n),
    .test_enable (scan_en),
    .clk_out     (clk_rep)
  );

  cmp_clock_gate u_gate_ack (
    .clk_in      (core_clk),
    .enable      (ack_valid),
    .test_enable (scan_en),
    .clk_out     (clk_ack)
  );

  // EPOCH
  cmp_epoch u_epoch (
    .clk            (core_clk),
    .core_rst_n_raw (core_rst_n),
    .ring_rst_n_raw (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .epoch          (epoch)
  );

  // COMPRESSOR
  // The head sweep already holds cmp_busy and in_ready, so sweep_busy has no
  // reader at this level.
  /* verilator lint_off PINCONNECTEMPTY */
  cmp_compressor u_compressor (
    .clk             (clk_cmp),
    .rst_n           (rst_core_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_eoc          (in_eoc),
    .in_ready        (in_ready),
    .room            (room),
    .cfg_enable      (cfg_enable),
    .cfg_batch_limit (cfg_batch_limit),
    .pk_valid        (pk_valid),
    .pk_data         (pk_data),
    .pk_close        (pk_close),
    .pk_kind         (pk_kind),
    .pk_count        (pk_count),
    .cmp_busy        (cmp_busy),
    .sweep_busy      (),
    .inc_in_bytes    (inc_in_bytes)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SEQUENCER
  cmp_sequencer u_sequencer (
    .clk          (clk_cmp),
    .rst_n        (rst_core_n),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_close     (pk_close),
    .pk_kind      (pk_kind),
    .pk_count     (pk_count),
    .room         (room),
    .epoch        (epoch),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .post_valid   (post_valid),
    .post_seq     (post_seq),
    .post_start   (post_start),
    .post_words   (post_words),
    .post_ready   (post_ready),
    .rel_addr     (rel_addr),
    .tail_seq     (tail_seq),
    .seq_busy     (seq_busy),
    .seq_rep_wake (seq_rep_wake),
    .inc_batch    (inc_batch),
    .st_next_seq  (st_next_seq)
  );

  // REPLAY
  cmp_replay u_replay (
    .clk_rep          (clk_rep),
    .clk_ack          (clk_ack),
    .clk              (core_clk),
    .rst_n            (rst_core_n),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .ack_ready        (ack_ready),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_ready         (eg_ready),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .post_valid       (post_valid),
    .post_seq         (post_seq),
    .post_start       (post_start),
    .post_words       (post_words),
    .post_ready       (post_ready),
    .rel_addr         (rel_addr),
    .tail_seq         (tail_seq),
    .epoch            (epoch),
    .cfg_rtx_interval (cfg_rtx_interval),
    .rep_wake         (rep_wake),
    .inc_eg_word      (inc_eg_word),
    .inc_replay       (inc_replay),
    .inc_ack_dropped  (inc_ack_dropped),
    .inc_timeout      (inc_timeout),
    .st_outstanding   (st_outstanding),
    .st_replay        (st_replay),
    .st_tail          (st_tail)
  );

  // REGISTER RING
  cmp_ring u_ring (
    .ring_clk         (ring_clk),
    .core_clk         (core_clk),
    .ring_rst_n_raw   (ring_rst_n),
    .core_rst_n_raw   (core_rst_n),
    .test_mode        (test_mode),
    .rst_ring_n       (rst_ring_n),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .cfg_enable       (cfg_enable),
    .cfg_batch_limit  (cfg_batch_limit),
    .cfg_rtx_interval (cfg_rtx_interval),
    .st_outstanding   (st_outstanding),
    .st_replay        (st_replay),
    .st_cmp_idle      (!cmp_busy && !seq_busy),
    .st_epoch         (epoch),
    .st_next_seq      (st_next_seq),
    .st_tail          (st_tail),
    .inc_in_bytes     (inc_in_bytes),
    .inc_eg_word      (inc_eg_word),
    .inc_batch        (inc_batch),
    .inc_replay       (inc_replay),
    .inc_ack_dropped  (inc_ack_dropped),
    .inc_timeout      (inc_timeout)
  );

endmodule
