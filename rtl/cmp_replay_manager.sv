// Replay manager: descriptors, acknowledgments, scheduling and the release of buffer space.
module cmp_replay_manager
  import cmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [EPOCH_W-1:0]     epoch,

  input  logic                   post_valid,
  input  logic [SEQ_W-1:0]       post_seq,
  input  logic [BUF_ADDR_W-1:0]  post_start,
  input  logic [7:0]             post_words,
  output logic                   post_ready,

  output logic [BUF_ADDR_W-1:0]  rel_addr,
  output logic [SEQ_W-1:0]       tail_seq,

  input  logic [1:0]             buffer_level_next,
  input  logic                   buffer_taken,

  input  logic                   ack_pending,
  input  logic                   ack_selective,
  input  logic [EPOCH_W-1:0]     ack_epoch,
  input  logic [SEQ_W-1:0]       ack_seq,

  input  logic                   expiry,
  output logic                   expiry_record,
  output logic                   timer_run,

  output logic                   desc_en,
  output logic                   desc_we,
  output logic [DESC_ADDR_W-1:0] desc_addr,
  output logic [31:0]            desc_wr_data,
  input  logic [19:0]            desc_rd_data,

  output logic                   hand_valid,
  output logic [BUF_ADDR_W-1:0]  hand_start,
  output logic [7:0]             hand_words,
  output logic [SEQ_W-1:0]       hand_seq,
  output logic                   hand_replay,
  output logic                   next_acked,
  input  logic                   next_valid,
  input  logic [WINDOW_W-1:0]    next_slot,
  input  logic                   next_replay,
  input  logic                   current_valid,
  input  logic [SEQ_W-1:0]       current_seq,
  input  logic                   current_replay,
  input  logic                   commit,

  output logic                   inc_replay,
  output logic                   inc_ack_dropped,
  output logic [9:0]             st_outstanding,
  output logic                   st_replay,
  output logic                   busy
);

  localparam int WW = WINDOW_W;

  typedef enum logic [1:0] {
    FETCH_SELECTED = 2'd0,
    FETCH_PORT     = 2'd1,
    FETCH_MACRO    = 2'd2,
    FETCH_READY    = 2'd3
  } fetch_stage_t;

  function automatic logic [DESC_ADDR_W-1:0] row(input logic [WW-1:0] slot);
    return DESC_ADDR_W'(slot);
  endfunction

  // SEQUENCE POINTERS

  logic [SEQ_W-1:0]      head_seq;   // next batch to post
  logic [SEQ_W-1:0]      send_seq;   // next batch to fetch for its first transmission
  logic [SEQ_W-1:0]      sent_end;   // one past the newest first-sent batch
  logic [BUF_ADDR_W-1:0] post_end;   // buffer word after the newest posted batch
  logic [SEQ_W-1:0]      tail;

  assign tail_seq = tail;

  // ACKNOWLEDGMENT DECODE

  logic             epoch_match;
  logic             ack_in_range;
  logic             ack_apply;

  // At most WINDOW batches lie between tail and sent_end, so the range check
  // compares the high parts for equality and only the slot bits for order.
  logic [SEQ_W-WW-1:0] tail_high;
  logic [SEQ_W-WW-1:0] tail_high_next;   // tail_high + 1, kept beside the tail
  logic [SEQ_W-WW-1:0] end_high;
  logic [SEQ_W-WW-1:0] end_high_prev;    // end_high - 1, kept beside sent_end
  logic [SEQ_W-WW-1:0] ack_high;
  logic [WW-1:0]       ack_low;
  logic                from_tail_on;
  logic                before_end;

  assign tail_high    = tail[SEQ_W-1:WW];
  assign end_high     = sent_end[SEQ_W-1:WW];
  assign ack_high     = ack_seq[SEQ_W-1:WW];
  assign ack_low      = ack_seq[WW-1:0];
  assign from_tail_on = (ack_high == tail_high) ? (ack_low >= tail[WW-1:0])
                                                : ((ack_high == tail_high_next) & (ack_low < tail[WW-1:0]));
  assign before_end   = (ack_high == end_high) ? (ack_low < sent_end[WW-1:0])
                                               : ((ack_high == end_high_prev) & (ack_low >= sent_end[WW-1:0]));

  assign epoch_match   = ack_epoch == epoch;
  assign ack_in_range  = from_tail_on & before_end;
  assign ack_apply     = ack_pending & epoch_match & ack_in_range;

  // The drop decision is taken one cycle later against the tail that the
  // previous acknowledgments have moved; applying an acknowledgment of an
  // already freed batch changes nothing.
  logic             check_valid;
  logic             check_epoch_match;
  logic [SEQ_W-1:0] check_seq;
  logic [SEQ_W-1:0] check_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid       <= 1'b0;
      check_epoch_match <= 1'b0;
      check_seq         <= '0;
      check_end         <= '0;
      inc_ack_dropped   <= 1'b0;
    end else begin
      check_valid <= ack_pending;
      if (ack_pending) begin
        check_epoch_match <= epoch_match;
        check_seq         <= ack_seq;
        check_end         <= sent_end;
      end
      inc_ack_dropped <= check_valid
                       & (~check_epoch_match | ((check_seq - tail) >= (check_end - tail)));
    end
  end

  // TIMER

  logic tail_acked;
  logic timer_due;
  logic mark_seen;

  assign timer_run     = sent_end != tail;
  assign expiry_record = expiry & ~ack_pending & (~timer_run | ~tail_acked);
  assign timer_due     = expiry & ~ack_pending & timer_run;

  // POSTS

  // A post waits until the buffer writes that were queued ahead of it have
  // reached the banks, so a read of the batch can never overtake its words.
  logic                  held_valid;
  logic [SEQ_W-1:0]      held_seq;
  logic [BUF_ADDR_W-1:0] held_start;
  logic [7:0]            held_words;
  logic [1:0]            held_ahead;
  logic                  post_take;
  logic                  post_write;
  logic                  held_valid_next;

  logic                  fetch_port;
  logic [SEQ_W-1:0]      fetch_port_seq;

  assign post_take       = post_valid & post_ready;
  assign post_write      = held_valid & (held_ahead == 2'd0) & ~fetch_port;
  assign held_valid_next = (held_valid & ~post_write) | post_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_seq   <= '0;
      held_start <= '0;
      held_words <= '0;
      held_ahead <= '0;
      post_ready <= 1'b1;
      head_seq   <= '0;
      post_end   <= '0;
    end else begin
      held_valid <= held_valid_next;
      post_ready <= ~held_valid_next;
      if (post_take) begin
        held_seq   <= post_seq;
        held_start <= post_start;
        held_words <= post_words;
        held_ahead <= buffer_level_next;
      end else if (buffer_taken && held_ahead != 2'd0) begin
        held_ahead <= held_ahead - 2'd1;
      end
      if (post_write) begin
        head_seq <= head_seq + 1'b1;
        post_end <= held_start + BUF_ADDR_W'(held_words);
      end
    end
  end

  // SCHEDULER

  // Replays of missing batches, oldest first, go ahead of first transmissions.
  // Two descriptor entries are fetched and handed to the read issue in the
  // order of their picks. A free entry picks again in the cycle after its
  // hand-over, so three-word batches follow each other without a gap.
  logic                  candidate_found;
  logic [SEQ_W-1:0]      candidate_seq;
  logic                  select;
  logic                  hand_take;
  logic                  oldest;        // entry handed over next; holds the older of two
  logic                  pick_entry;

  logic [1:0]            entry_valid;
  fetch_stage_t          entry_stage  [2];
  logic [SEQ_W-1:0]      entry_seq    [2];
  logic [1:0]            entry_replay;
  logic [BUF_ADDR_W-1:0] entry_start  [2];
  logic [7:0]            entry_words  [2];

  assign select     = ~(entry_valid[0] & entry_valid[1]) & (candidate_found | (send_seq != head_seq));
  assign pick_entry = entry_valid[oldest] ? ~oldest : oldest;
  assign hand_valid = entry_valid[oldest] & (entry_stage[oldest] == FETCH_READY);
  assign hand_take  = hand_valid & ~next_valid;

  assign hand_seq    = entry_seq[oldest];
  assign hand_replay = entry_replay[oldest];
  assign hand_start  = entry_start[oldest];
  assign hand_words  = entry_words[oldest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest   <= 1'b0;
      send_seq <= '0;
    end else begin
      if (hand_take) begin
        oldest <= ~oldest;
      end
      if (select && !candidate_found) begin
        send_seq <= send_seq + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic picked;
    logic handed;

    assign picked = select & (pick_entry == 1'(e));
    assign handed = hand_take & (oldest == 1'(e));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e]  <= 1'b0;
        entry_stage[e]  <= FETCH_SELECTED;
        entry_seq[e]    <= '0;
        entry_replay[e] <= 1'b0;
      end else if (picked) begin
        entry_valid[e]  <= 1'b1;
        entry_stage[e]  <= FETCH_SELECTED;
        entry_seq[e]    <= candidate_found ? candidate_seq : send_seq;
        entry_replay[e] <= candidate_found;
      end else if (entry_valid[e]) begin
        case (entry_stage[e])
          FETCH_SELECTED : entry_stage[e] <= FETCH_PORT;
          FETCH_PORT     : entry_stage[e] <= FETCH_MACRO;
          FETCH_MACRO    : entry_stage[e] <= FETCH_READY;
          FETCH_READY    : entry_valid[e] <= ~handed;
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_start[e] <= '0;
        entry_words[e] <= '0;
      end else if (entry_valid[e] && entry_stage[e] == FETCH_MACRO) begin
        entry_start[e] <= desc_rd_data[11:0];
        entry_words[e] <= desc_rd_data[19:12];
      end
    end

    a_pick_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
      entry_valid[e] |-> (entry_seq[e] - tail) < (head_seq - tail));
  end

  // Picks come in different cycles, so one entry at most reads the port.
  assign fetch_port     = (entry_valid[0] & (entry_stage[0] == FETCH_SELECTED))
                        | (entry_valid[1] & (entry_stage[1] == FETCH_SELECTED));
  assign fetch_port_seq = (entry_valid[1] & (entry_stage[1] == FETCH_SELECTED)) ? entry_seq[1] : entry_seq[0];

  // DESCRIPTOR PORT

  // Row layout: start in bits 11:0, words in bits 19:12, the rest zero.
  logic                  rel_want;
  logic                  rel_read;
  logic                  port_rel;
  logic                  macro_rel;
  logic [SEQ_W-1:0]      rel_read_seq;
  logic [SEQ_W-1:0]      rel_tag;    // batch whose start rel_addr holds

  assign rel_read = rel_want & ~fetch_port & ~post_write & ~port_rel & ~macro_rel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_en      <= 1'b0;
      desc_we      <= 1'b0;
      desc_addr    <= '0;
      desc_wr_data <= '0;
      port_rel     <= 1'b0;
      macro_rel    <= 1'b0;
      rel_read_seq <= '0;
    end else begin
      desc_en   <= fetch_port | post_write | rel_read;
      desc_we   <= ~fetch_port & post_write;
      port_rel  <= rel_read;
      macro_rel <= port_rel;
      if (fetch_port) begin
        desc_addr <= row(fetch_port_seq[WW-1:0]);
      end else if (post_write) begin
        desc_addr    <= row(held_seq[WW-1:0]);
        desc_wr_data <= {12'b0, held_words, held_start};
      end else if (rel_read) begin
        desc_addr    <= row(tail[WW-1:0]);
        rel_read_seq <= tail;
      end
    end
  end

  // RELEASE POINT

  // rel_addr is the start of the tail batch. With every posted batch freed it
  // is the end of the newest post; otherwise the tail row is read back.
  assign rel_want = (rel_tag != tail) & (tail != head_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_addr <= '0;
      rel_tag  <= '0;
    end else if (rel_tag != tail && tail == head_seq) begin
      rel_addr <= post_end;
      rel_tag  <= tail;
    end else if (macro_rel) begin
      rel_addr <= desc_rd_data[BUF_ADDR_W-1:0];
      rel_tag  <= rel_read_seq;
    end
  end

  // COMMIT REPORTS

  logic          commit_replay;
  logic [WW-1:0] commit_newest;

  assign commit_replay = commit & current_replay;
  assign commit_newest = sent_end[WW-1:0] - WW'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_end      <= '0;
      end_high_prev <= '1;
      inc_replay    <= 1'b0;
    end else begin
      inc_replay <= commit_replay;
      if (commit && !current_replay) begin
        sent_end <= sent_end + 1'b1;
        if (sent_end[WW-1:0] == '1) begin
          end_high_prev <= end_high;
        end
      end
    end
  end

  // WINDOW

  logic watch_replay;
  logic watch_acked;
  logic watch_covered;
  logic ack_applied;

  assign watch_replay = hand_take ? hand_replay : next_replay;

  cmp_replay_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .ack_pending     (ack_pending),
    .ack_apply       (ack_apply),
    .ack_selective   (ack_selective),
    .ack_slot        (ack_seq[WW-1:0]),
    .commit          (commit),
    .commit_replay   (current_replay),
    .commit_newest   (commit_newest),
    .timer_due       (timer_due),
    .sent_end        (sent_end),
    .hold_entry0     (entry_valid[0]),
    .entry0_slot     (entry_seq[0][WW-1:0]),
    .hold_entry1     (entry_valid[1]),
    .entry1_slot     (entry_seq[1][WW-1:0]),
    .hold_next       (next_valid),
    .next_slot       (next_slot),
    .hold_current    (current_valid),
    .current_slot    (current_seq[WW-1:0]),
    .exclude_current (commit),
    .watch_hand      (hand_take),
    .hand_slot       (hand_seq[WW-1:0]),
    .watch_acked     (watch_acked),
    .watch_covered   (watch_covered),
    .sets_in_range   (ack_applied),
    .tail            (tail),
    .tail_high_next  (tail_high_next),
    .tail_acked      (tail_acked),
    .candidate_found (candidate_found),
    .candidate_seq   (candidate_seq)
  );

  // WAITING BATCH ACKNOWLEDGED

  // next_acked is held as the bit read from the window and the cover by the
  // acknowledgment of this edge, and the window's flop of that acknowledgment's
  // range check joins them. The read issue sees the same value in the same
  // cycle, and the range check stays off the lookups.
  logic next_acked_read;
  logic next_acked_cover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_acked_read  <= 1'b0;
      next_acked_cover <= 1'b0;
    end else begin
      next_acked_read  <= watch_acked & watch_replay;
      next_acked_cover <= watch_covered & watch_replay;
    end
  end

  assign next_acked = next_acked_read | (ack_applied & next_acked_cover);

  // STATUS AND WAKE

  logic candidate_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_outstanding <= '0;
      st_replay      <= 1'b0;
      candidate_seen <= 1'b0;
      mark_seen      <= 1'b0;
    end else begin
      st_outstanding <= 10'(head_seq - tail);
      st_replay      <= candidate_found | (entry_valid[0] & entry_replay[0]) | (entry_valid[1] & entry_replay[1])
                      | (next_valid & next_replay) | (current_valid & current_replay);
      candidate_seen <= candidate_found;
      mark_seen      <= expiry_record;
    end
  end

  assign busy = held_valid | (entry_valid != 2'b00) | desc_en | port_rel | macro_rel | (rel_tag != tail)
              | (send_seq != head_seq) | candidate_seen | check_valid | inc_replay
              | inc_ack_dropped | commit | mark_seen;

  // CHECKS

  a_post_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    post_take |-> post_seq == head_seq);

  a_post_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    post_write |-> (held_seq - tail) < SEQ_W'(WINDOW));

  a_first_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (commit && !current_replay) |-> current_seq == sent_end);

  a_entries_apart : assert property (@(posedge clk) disable iff (!rst_n)
    (entry_valid == 2'b11) |-> entry_seq[0] != entry_seq[1]);

  a_end_high_prev : assert property (@(posedge clk) disable iff (!rst_n)
    end_high_prev == end_high - 1'b1);

  a_replay_commit_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
    commit_replay |-> (current_seq - tail) < (sent_end - tail));

endmodule
