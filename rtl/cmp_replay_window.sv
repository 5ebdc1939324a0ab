// Window of outstanding batches: acknowledged and missing bits, replay records and the tail.
module cmp_replay_window
  import cmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ack_apply,
  input  logic                ack_selective,
  input  logic [WINDOW_W-1:0] ack_slot,

  input  logic                commit,           // header read of the current batch issued
  input  logic                commit_replay,
  input  logic [WINDOW_W-1:0] commit_distance,  // newest first-sent batch less this one

  input  logic                timer_mark,       // mark the tail batch missing

  input  logic [SEQ_W-1:0]    sent_end,         // one past the newest first-sent batch

  input  logic                hold_entry0,      // picked, in fetch or waiting for the read issue
  input  logic [WINDOW_W-1:0] entry0_slot,
  input  logic                hold_entry1,
  input  logic [WINDOW_W-1:0] entry1_slot,
  input  logic                hold_next,
  input  logic [WINDOW_W-1:0] next_slot,
  input  logic                hold_current,
  input  logic [WINDOW_W-1:0] current_slot,
  input  logic                exclude_current,  // commit of the current batch not yet applied

  input  logic [WINDOW_W-1:0] watch_slot,
  output logic                watch_acked,      // acknowledged after this edge

  output logic [SEQ_W-1:0]    tail,
  output logic                tail_acked,
  output logic                candidate_found,
  output logic [SEQ_W-1:0]    candidate_seq
);

  localparam int W  = WINDOW;
  localparam int WW = WINDOW_W;

  function automatic logic [W-1:0] one_hot(input logic [WW-1:0] slot);
    return W'(1) << slot;
  endfunction

  // SLOT STATE

  // A slot is cleared when its batch is first sent. Outside the window every
  // slot is either acknowledged (freed) or neither acknowledged nor missing
  // (unused since reset), so the masks below need no window bound.
  logic [W-1:0]  acked;
  logic [W-1:0]  missing;
  logic [WW-1:0] distance [W];        // newest first-sent batch at the last replay, less the batch
  logic [W-1:0]  acked_next;
  logic [W-1:0]  missing_next;

  // POSITIONS IN THE WINDOW

  logic [WW-1:0]    tail_slot;
  logic [W-1:0]     from_tail;
  logic [W-1:0]     from_ack;
  logic [W-1:0]     above_ack;
  logic [W-1:0]     tail_one;
  logic [W-1:0]     ack_one;
  logic [W-1:0]     end_one;
  logic             ack_wraps;
  logic [W-1:0]     through_ack;      // tail to the acknowledged batch, inclusive
  logic [W-1:0]     before_ack;       // tail to the acknowledged batch, exclusive

  assign tail_slot = tail[WW-1:0];

  cmp_replay_thermo #(.WIDTH(WW)) u_from_tail (.value(tail_slot), .at_least(from_tail));
  cmp_replay_thermo #(.WIDTH(WW)) u_from_ack  (.value(ack_slot),  .at_least(from_ack));

  assign above_ack = {from_ack[W-2:0], 1'b0};
  assign tail_one  = from_tail & ~{from_tail[W-2:0], 1'b0};
  assign ack_one   = from_ack & ~above_ack;
  assign end_one   = one_hot(sent_end[WW-1:0]);

  // The acknowledgment masks start at the tail of the cycle before, so the
  // tail's decode is registered and leaves the ack's one-cycle path. The extra
  // slots between the two tails are acknowledged already, and admission keeps
  // them from being posted again within a cycle, so the masks change nothing
  // there.
  logic [WW-1:0] mask_tail_slot;
  logic [W-1:0]  mask_from_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_tail_slot <= '0;
      mask_from_tail <= '1;
    end else begin
      mask_tail_slot <= tail_slot;
      mask_from_tail <= from_tail;
    end
  end

  assign ack_wraps   = mask_tail_slot > ack_slot;
  assign through_ack = ack_wraps ? (mask_from_tail | ~above_ack) : (mask_from_tail & ~above_ack);
  assign before_ack  = ack_wraps ? (mask_from_tail | ~from_ack)  : (mask_from_tail & ~from_ack);

  // SLOT UPDATE

  logic [W-1:0]  current_one;
  logic [W-1:0]  commit_one;
  logic [W-1:0]  timer_one;
  logic [WW-1:0] commit_value;

  assign current_one  = one_hot(current_slot);
  assign commit_one   = commit ? current_one : '0;
  assign timer_one    = timer_mark ? tail_one : '0;
  assign commit_value = commit_replay ? commit_distance : '0;

  // A selective acknowledgment of n marks batch m when n was first sent after
  // the last replay of m, that is when n - m exceeds the recorded distance.
  for (genvar i = 0; i < W; i++) begin : g_slot
    logic [WW-1:0] ack_distance;
    logic          ack_later;
    logic          ack_sets;
    logic          ack_marks;

    assign ack_distance = ack_slot - WW'(i);
    assign ack_later    = ack_distance > distance[i];
    assign ack_sets     = ack_apply & (ack_selective ? ack_one[i] : through_ack[i]);
    assign ack_marks    = ack_apply & ack_selective & before_ack[i] & ~acked[i] & ack_later;

    always_comb begin
      if (commit_one[i]) begin
        acked_next[i]   = commit_replay & (acked[i] | ack_sets);
        missing_next[i] = timer_one[i];
      end else begin
        acked_next[i]   = acked[i] | ack_sets;
        missing_next[i] = missing[i] | timer_one[i] | ack_marks;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        distance[i] <= '0;
      end else if (commit_one[i]) begin
        distance[i] <= commit_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked   <= '0;
      missing <= '0;
    end else begin
      acked   <= acked_next;
      missing <= missing_next;
    end
  end

  // Gathered from the registered bits and from the acknowledgment of this edge
  // apart, so the range check is not in series with the wide OR.
  logic ack_covers;

  if (W <= 128) begin : g_lookup_masks
    logic [W-1:0] watch_one;

    assign watch_one   = one_hot(watch_slot);
    assign ack_covers  = ack_selective ? (ack_slot == watch_slot) : ((through_ack & watch_one) != '0);
    assign watch_acked = ((acked & watch_one) != '0) | (ack_apply & ack_covers);
    assign tail_acked  = (acked & tail_one) != '0;
  end else begin : g_lookup_slots
    // From 256 slots the one-hot decodes and wide ORs miss the cycle at placement, on the
    // timer's path through tail_acked and the acknowledgment's through watch_acked. The bits are
    // read by slot number instead, and the cumulative range check becomes a comparison of
    // distances from the registered tail, which selects the same slots as through_ack.
    logic [WW-1:0] watch_distance;
    logic [WW-1:0] ack_reach;

    assign watch_distance = watch_slot - mask_tail_slot;
    assign ack_reach      = ack_slot - mask_tail_slot;
    assign ack_covers     = ack_selective ? (ack_slot == watch_slot) : (watch_distance <= ack_reach);
    assign watch_acked    = acked[watch_slot] | (ack_apply & ack_covers);
    assign tail_acked     = acked[tail_slot];
  end

  // OLDEST MISSING BATCH

  logic [W-1:0]  entries;
  logic [W-1:0]  excluded;
  logic [W-1:0]  candidates;
  logic          candidate_wrapped;
  logic [WW-1:0] candidate_index;

  assign entries    = (hold_entry0 ? one_hot(entry0_slot) : '0)
                    | (hold_entry1 ? one_hot(entry1_slot) : '0);
  assign excluded   = entries
                    | (hold_next ? one_hot(next_slot) : '0)
                    | (exclude_current ? current_one : '0);
  assign candidates = missing & ~acked & ~excluded;

  cmp_replay_first #(.WIDTH(WW)) u_oldest_missing (
    .request    (candidates),
    .start      (tail_slot),
    .found      (candidate_found),
    .wrapped    (candidate_wrapped),
    .index      (candidate_index)
  );

  assign candidate_seq = {tail[SEQ_W-1:WW] + (SEQ_W-WW)'(candidate_wrapped), candidate_index};

  // TAIL

  // The tail stops at the first batch that is not acknowledged, at the first
  // batch not yet sent, or at a batch held by the read path (in a descriptor
  // entry, handed over, or being read). Admission keeps one slot free, so the
  // first batch not yet sent always lies in another slot than the tail and
  // ends the search.
  logic [W-1:0]     held;
  logic [W-1:0]     stop;
  logic             stop_found;
  logic             stop_wrapped;
  logic [WW-1:0]    stop_index;

  assign held = entries
              | (hold_next    ? one_hot(next_slot)    : '0)
              | (hold_current ? current_one : '0);
  assign stop = ~(acked & ~held) | end_one;

  cmp_replay_first #(.WIDTH(WW)) u_first_stop (
    .request    (stop),
    .start      (tail_slot),
    .found      (stop_found),
    .wrapped    (stop_wrapped),
    .index      (stop_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= {tail[SEQ_W-1:WW] + (SEQ_W-WW)'(stop_wrapped), stop_index};
    end
  end

  a_window_not_full : assert property (@(posedge clk) disable iff (!rst_n)
    (sent_end - tail) < SEQ_W'(W));

  a_tail_stops : assert property (@(posedge clk) disable iff (!rst_n) stop_found);

  a_candidate_in_window : assert property (@(posedge clk) disable iff (!rst_n)
    candidate_found |-> (candidate_seq - tail) < (sent_end - tail));

endmodule
