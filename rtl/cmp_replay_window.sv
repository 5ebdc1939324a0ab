// Window of outstanding batches: acknowledged and missing bits, replay records and the tail.
module cmp_replay_window
  import cmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ack_pending = 1'b1,  // acknowledgment word at this edge; open, the masks load at every edge
  input  logic                ack_apply,
  input  logic                ack_selective,
  input  logic [WINDOW_W-1:0] ack_slot,

  input  logic                commit,           // header read of the current batch issued
  input  logic                commit_replay,
  input  logic [WINDOW_W-1:0] commit_newest,    // slot of the newest first-sent batch

  input  logic                timer_due,        // expiry to record while batches are outstanding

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

  input  logic                watch_hand,       // the waiting register takes hand_slot at this edge
  input  logic [WINDOW_W-1:0] hand_slot,
  output logic                watch_acked,      // the waiting register's batch for the next cycle acknowledged
  output logic                watch_covered,    // and covered by the acknowledgment of this edge, if in range
  output logic                sets_in_range,    // the acknowledgment of the last edge was applied

  output logic [SEQ_W-1:0]          tail,
  output logic [SEQ_W-WINDOW_W-1:0] tail_high_next,  // tail[SEQ_W-1:WINDOW_W] + 1
  output logic                      tail_acked,
  output logic                      candidate_found,
  output logic [SEQ_W-1:0]          candidate_seq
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
  //
  // The acknowledgment of each edge is stored as its masks and its range check
  // apart, and the bits of the slots are their stored value ORed with the masks
  // that passed the check. The range check thus drives a few flops instead of
  // every slot, and the slot bits in each cycle are those of a direct update.
  //
  // A cumulative acknowledgment sets a range and marks nothing, and a
  // selective one sets a single slot, so one mask register holds either the
  // range or the marks. The selective slot is kept decoded in two halves, and
  // each of its bits is a single gate behind them. Its upper half takes the
  // range check when it loads and is cleared at the next edge. Gated by the
  // marks' range flop instead, it put the slot bits on that flop as well, and
  // the candidate search missed the clock at placement.
  localparam int LOW        = (WW + 1) / 2;
  localparam int LOW_LINES  = 2**LOW;
  localparam int HIGH_LINES = 2**(WW - LOW);

  logic [W-1:0]          acked;            // before the acknowledgment of the last edge
  logic [W-1:0]          missing;
  logic [W-1:0]          taken;            // range of a cumulative acknowledgment, marks of a selective one
  logic [HIGH_LINES-1:0] set_high_one;     // slot of an applied selective acknowledgment, zero if a commit cleared it
  logic [LOW_LINES-1:0]  set_low_one;
  logic                  range_in_range;   // the last acknowledgment was applied and cumulative
  logic                  marks_in_range;   // applied and selective
  logic [WW-1:0]         newest [W];       // newest first-sent batch at the last replay, else the slot itself

  logic [W-1:0]          set_one;
  logic [W-1:0]          acked_now;
  logic [W-1:0]          missing_now;
  logic [W-1:0]          acked_next;
  logic [W-1:0]          missing_next;
  logic [W-1:0]          taken_next;
  logic [W-1:0]          marks_next;

  for (genvar g = 0; g < HIGH_LINES; g++) begin : g_set_one
    assign set_one[g*LOW_LINES +: LOW_LINES] = set_high_one[g] ? set_low_one : '0;
  end

  assign acked_now   = acked   | (range_in_range ? taken : '0) | set_one;
  assign missing_now = missing | (marks_in_range ? taken : '0);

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
  // tail's search stays off the ack's one-cycle path. The extra slots between
  // the two tails are acknowledged already, and admission keeps them from
  // being posted again within a cycle, so the masks change nothing there.
  // The stored slot is decoded beside the ack slot's own decode.
  logic [WW-1:0] mask_tail_slot;
  logic [W-1:0]  mask_from_tail;

  // Loaded only when the tail has moved, from a compare of two flops, so the
  // clock gates stay closed while the tail waits.
  logic tail_moved;

  assign tail_moved = tail_slot != mask_tail_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_tail_slot <= '0;
    end else if (tail_moved) begin
      mask_tail_slot <= tail_slot;
    end
  end

  cmp_replay_thermo #(.WIDTH(WW)) u_mask_from_tail (.value(mask_tail_slot), .at_least(mask_from_tail));

  assign ack_wraps   = mask_tail_slot > ack_slot;
  assign through_ack = ack_wraps ? (mask_from_tail | ~above_ack) : (mask_from_tail & ~above_ack);
  assign before_ack  = ack_wraps ? (mask_from_tail | ~from_ack)  : (mask_from_tail & ~from_ack);

  // SLOT UPDATE

  // In the cycle of a commit the waiting register still holds the batch that
  // has just moved on to the current one, so the commit and its exclusion from
  // the search decode next_slot, and current_slot stays off the search's path.
  // The expiry marks the tail only when it is not acknowledged, and the tail's
  // own bit is tested here, so the slot read of tail_acked stays off the path.
  logic [W-1:0] next_one;
  logic [W-1:0] current_one;
  logic [W-1:0] commit_one;
  logic [W-1:0] timer_one;

  // The waiting register takes hand_slot exactly when watch_hand is set, so
  // its slot is decoded in two halves into flops of its own at that edge, and
  // each bit of next_one is a single gate behind them.
  logic [HIGH_LINES-1:0] next_high_one;
  logic [LOW_LINES-1:0]  next_low_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_high_one <= HIGH_LINES'(1);
      next_low_one  <= LOW_LINES'(1);
    end else if (watch_hand) begin
      next_high_one <= HIGH_LINES'(1) << hand_slot[WW-1:LOW];
      next_low_one  <= LOW_LINES'(1) << hand_slot[LOW-1:0];
    end
  end

  for (genvar g = 0; g < HIGH_LINES; g++) begin : g_next_one
    assign next_one[g*LOW_LINES +: LOW_LINES] = next_high_one[g] ? next_low_one : '0;
  end

  assign current_one = one_hot(current_slot);
  assign commit_one  = commit ? next_one : '0;
  assign timer_one   = timer_due ? (tail_one & ~acked_now) : '0;

  // A selective acknowledgment of n marks batch m when n was first sent after
  // the last replay of m, that is when n comes after the newest batch r that
  // the slot recorded. The slot keeps r itself rather than its distance from m,
  // and the order is taken from the tail of the cycle before, so no per-slot
  // subtraction and no decode of n lies on the path. Counting from that tail,
  // m lies at or before r, so a batch after r is also after m. A slot outside
  // the window is acknowledged, or unused with r = m, which lies beyond n.
  for (genvar i = 0; i < W; i++) begin : g_slot
    logic newest_wrapped;
    logic ack_later;

    if (i == 0) begin : g_first
      assign newest_wrapped = ~mask_from_tail[i];
    end else begin : g_later
      assign newest_wrapped = ~mask_from_tail[i] | (newest[i] < WW'(i));
    end

    assign ack_later = ack_wraps ? (~newest_wrapped | (ack_slot > newest[i]))
                                 : (~newest_wrapped & (ack_slot > newest[i]));

    // A commit comes before the acknowledgment of its cycle: a first
    // transmission clears the slot whatever the acknowledgment says, and a
    // replay keeps the acknowledged bit and clears the missing one.
    always_comb begin
      marks_next[i] = ack_selective & ~acked_now[i] & ack_later;
      taken_next[i] = ack_selective ? marks_next[i] : through_ack[i];
      if (commit_one[i]) begin
        acked_next[i]   = commit_replay & acked_now[i];
        missing_next[i] = timer_one[i];
        marks_next[i]   = 1'b0;
        taken_next[i]   = ~ack_selective & commit_replay & through_ack[i];
      end else begin
        acked_next[i]   = acked_now[i];
        missing_next[i] = missing_now[i] | timer_one[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        newest[i] <= WW'(i);
      end else if (commit_one[i]) begin
        newest[i] <= commit_replay ? commit_newest : WW'(i);
      end
    end

    a_marks_by_distance : assert property (@(posedge clk) disable iff (!rst_n)
      (ack_apply && ack_selective && !commit_one[i])
      |-> marks_next[i] == (before_ack[i] & ~acked_now[i] & ((ack_slot - WW'(i)) > (newest[i] - WW'(i)))));
  end

  // SELECTIVE SLOT

  // A first transmission committed in the same cycle clears the slot, as it
  // clears the range of a cumulative acknowledgment.
  logic set_cleared;

  assign set_cleared = commit & ~commit_replay
                     & next_high_one[ack_slot[WW-1:LOW]] & next_low_one[ack_slot[LOW-1:0]];

  // SLOT REGISTER ENABLES

  // The stored masks are read only behind the range flops, so they load on
  // every acknowledgment word, and ack_apply, which is late, stays off the
  // gates. The slot bits change only after an applied acknowledgment, on a
  // commit or on an expiry. A flop of their own stands for the range flops in
  // their enables, because the range flops start the tail's search.
  logic ack_last;       // an acknowledgment word at the last edge
  logic taken_load;
  logic set_high_load;
  logic set_low_load;
  logic acked_load;
  logic missing_load;

  assign taken_load    = ack_pending;
  assign set_high_load = ack_pending | ack_last;
  assign set_low_load  = ack_pending & ack_selective;
  assign acked_load    = ack_last | commit;
  assign missing_load  = ack_last | commit | timer_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked          <= '0;
      missing        <= '0;
      taken          <= '0;
      set_high_one   <= '0;
      set_low_one    <= '0;
      sets_in_range  <= 1'b0;
      range_in_range <= 1'b0;
      marks_in_range <= 1'b0;
      ack_last       <= 1'b0;
    end else begin
      if (acked_load) begin
        acked <= acked_next;
      end
      if (missing_load) begin
        missing <= missing_next;
      end
      if (taken_load) begin
        taken <= taken_next;
      end
      if (set_high_load) begin
        set_high_one <= (ack_apply & ack_selective & ~set_cleared) ? HIGH_LINES'(1) << ack_slot[WW-1:LOW] : '0;
      end
      if (set_low_load) begin
        set_low_one <= LOW_LINES'(1) << ack_slot[LOW-1:0];
      end
      sets_in_range  <= ack_apply;
      range_in_range <= ack_apply & ~ack_selective;
      marks_in_range <= ack_apply & ack_selective;
      ack_last       <= ack_pending;
    end
  end

  // ACKNOWLEDGED AFTER THIS EDGE

  // The waiting register's batch for the next cycle is looked up twice, for
  // a hand-over and for the batch already waiting, and the hand-over picks
  // one at the end. Each lookup reads its bit by slot number and checks the
  // cumulative range by comparing the slot with both ends of the masks. The
  // acknowledgment's range check joins the result only behind the manager's
  // register, as for the slots.
  logic [WW-1:0] lookup_slot [2];
  logic [1:0]    lookup_acked;
  logic [1:0]    lookup_covered;

  assign lookup_slot[0] = next_slot;
  assign lookup_slot[1] = hand_slot;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic from_tail_on;
    logic up_to_ack;

    assign from_tail_on      = lookup_slot[k] >= mask_tail_slot;
    assign up_to_ack         = lookup_slot[k] <= ack_slot;
    assign lookup_covered[k] = ack_selective ? (lookup_slot[k] == ack_slot)
                             : ack_wraps     ? (from_tail_on | up_to_ack)
                                             : (from_tail_on & up_to_ack);
    assign lookup_acked[k]   = acked_now[lookup_slot[k]];

    a_lookup_as_masks : assert property (@(posedge clk) disable iff (!rst_n)
      lookup_covered[k] == (ack_selective ? ack_one[lookup_slot[k]] : through_ack[lookup_slot[k]]));
  end

  assign watch_acked   = watch_hand ? lookup_acked[1]   : lookup_acked[0];
  assign watch_covered = watch_hand ? lookup_covered[1] : lookup_covered[0];
  assign tail_acked    = acked_now[tail_slot];

  // OLDEST MISSING BATCH

  logic [W-1:0]  entries;
  logic [W-1:0]  excluded;
  logic [W-1:0]  candidates;
  logic          candidate_wrapped;
  logic [WW-1:0] candidate_index;

  assign entries    = (hold_entry0 ? one_hot(entry0_slot) : '0)
                    | (hold_entry1 ? one_hot(entry1_slot) : '0);
  assign excluded   = entries | ((hold_next | exclude_current) ? next_one : '0);
  assign candidates = missing_now & ~acked_now & ~excluded;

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
              | (hold_next    ? next_one    : '0)
              | (hold_current ? current_one : '0);
  assign stop = ~(acked_now & ~held) | end_one;

  cmp_replay_first #(.WIDTH(WW)) u_first_stop (
    .request    (stop),
    .start      (tail_slot),
    .found      (stop_found),
    .wrapped    (stop_wrapped),
    .index      (stop_index)
  );

  // The upper part of the tail plus one is kept beside the tail, for the wrap
  // here and for the manager's range check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail           <= '0;
      tail_high_next <= (SEQ_W-WW)'(1);
    end else begin
      tail <= {stop_wrapped ? tail_high_next : tail[SEQ_W-1:WW], stop_index};
      if (stop_wrapped) begin
        tail_high_next <= tail_high_next + 1'b1;
      end
    end
  end

  // CHECKS

  a_window_not_full : assert property (@(posedge clk) disable iff (!rst_n)
    (sent_end - tail) < SEQ_W'(W));

  a_tail_high_next : assert property (@(posedge clk) disable iff (!rst_n)
    tail_high_next == tail[SEQ_W-1:WW] + 1'b1);

  a_next_decode : assert property (@(posedge clk) disable iff (!rst_n)
    next_one == one_hot(next_slot));

  a_commit_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> next_slot == current_slot);

  a_tail_stops : assert property (@(posedge clk) disable iff (!rst_n) stop_found);

  a_candidate_in_window : assert property (@(posedge clk) disable iff (!rst_n)
    candidate_found |-> (candidate_seq - tail) < (sent_end - tail));

endmodule
