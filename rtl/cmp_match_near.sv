// Register copy of the last sixteen stream bytes, compared at distances 1 to 15.
module cmp_match_near (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             step_valid,
  input  logic [1:0]       step_lane,
  input  logic [3:0]       step_present,
  input  logic [31:0]      step_bytes,
  input  logic [2:0]       step_frame_end,
  input  logic [10:0]      step_seen,

  output logic [15:0][3:0] near_equal,     // lane j equals the byte d positions back
  output logic             near0_valid,    // best string from lane 0
  output logic [3:0]       near0_distance,
  output logic [2:0]       near0_run,
  output logic             near1_valid,    // best string from lane 1
  output logic [3:0]       near1_distance,
  output logic [1:0]       near1_run
);

  // COPY
  logic [15:0][7:0] recent;  // recent[i] is the byte i+1 before the next one

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (step_valid) begin
      case (step_lane)
        2'b11:   recent <= {recent[13:0], step_bytes[7:0], step_bytes[15:8]};
        2'b01:   recent <= {recent[14:0], step_bytes[7:0]};
        2'b10:   recent <= {recent[14:0], step_bytes[15:8]};
        default: recent <= recent;
      endcase
    end
  end

  // COMPARE
  // The copy is compared with each lane at both alignments and lane 0 of the step picks the
  // result, which keeps the lane select off the byte compares. With lane 0 present recent[0]
  // is the byte before it, else the byte at its position.
  logic [3:0][7:0]  lane_byte;
  logic [15:0][3:0] copy_equal;  // recent[m] equals lane j
  logic [15:0][3:0] equal;

  assign lane_byte = step_bytes;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int j = 0; j < 4; j++) begin
        copy_equal[m][j] = recent[m] == lane_byte[j];
      end
    end

    equal[0] = 4'b0000;
    for (int d = 1; d <= 15; d++) begin
      for (int j = 0; j < 4; j++) begin
        logic same;
        if (d > j) begin
          same = step_lane[0] ? copy_equal[d-j-1][j] : copy_equal[d-j][j];
        end else if (d == j) begin
          same = step_lane[0] ? (lane_byte[0] == lane_byte[j]) : copy_equal[0][j];
        end else begin
          same = lane_byte[j-d] == lane_byte[j];
        end
        equal[d][j] = step_present[j] & same;
      end
    end
  end

  // REACH
  // A candidate may not reach before the first byte since reset, and a run stops at a frame end.
  logic [15:0] start0;
  logic [15:0] start1;
  logic [15:0] reach2;
  logic [15:0] reach3;
  logic [11:0] seen_lane1;

  assign seen_lane1 = {1'b0, step_seen} + 12'd1;

  always_comb begin
    start0[0] = 1'b0;
    start1[0] = 1'b0;
    reach2[0] = 1'b0;
    reach3[0] = 1'b0;
    for (int d = 1; d <= 15; d++) begin
      start0[d] = equal[d][0] & equal[d][1] & !step_frame_end[0] & (11'(d) <= step_seen);
      start1[d] = equal[d][1] & (12'(d) <= seen_lane1);
      reach2[d] = equal[d][2] & !step_frame_end[1];
      reach3[d] = reach2[d] & equal[d][3] & !step_frame_end[2];
    end
  end

  // BEST CANDIDATES
  // The longest run wins, then the shortest distance. The nearest distance of each run length
  // is found by a tree, all in parallel, and the run length picks one at the end.
  function automatic logic [4:0] nearest(input logic [15:0] mask);  // {any, lowest set bit}
    logic [7:0]      any2;
    logic [7:0]      pick2;
    logic [3:0]      any4;
    logic [3:0][1:0] pick4;
    logic [1:0]      any8;
    logic [1:0][2:0] pick8;
    for (int i = 0; i < 8; i++) begin
      any2[i]  = mask[2*i] | mask[2*i+1];
      pick2[i] = !mask[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      any4[i]  = any2[2*i] | any2[2*i+1];
      pick4[i] = any2[2*i] ? {1'b0, pick2[2*i]} : {1'b1, pick2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      any8[i]  = any4[2*i] | any4[2*i+1];
      pick8[i] = any4[2*i] ? {1'b0, pick4[2*i]} : {1'b1, pick4[2*i+1]};
    end
    nearest = {|any8, any8[0] ? {1'b0, pick8[0]} : {1'b1, pick8[1]}};
  endfunction

  logic [4:0] best4_at0;
  logic [4:0] best3_at0;
  logic [4:0] best2_at0;
  logic [4:0] best3_at1;
  logic [4:0] best2_at1;
  logic [4:0] best1_at1;
  logic       found0;
  logic [3:0] distance0;
  logic [2:0] run0;
  logic       found1;
  logic [3:0] distance1;
  logic [1:0] run1;

  assign best4_at0 = nearest(start0 & reach3);
  assign best3_at0 = nearest(start0 & reach2);
  assign best2_at0 = nearest(start0);
  assign best3_at1 = nearest(start1 & reach3);
  assign best2_at1 = nearest(start1 & reach2);
  assign best1_at1 = nearest(start1);

  always_comb begin
    found0 = best2_at0[4];
    if (best4_at0[4]) begin
      distance0 = best4_at0[3:0];
      run0      = 3'd4;
    end else if (best3_at0[4]) begin
      distance0 = best3_at0[3:0];
      run0      = 3'd3;
    end else if (found0) begin
      distance0 = best2_at0[3:0];
      run0      = 3'd2;
    end else begin
      distance0 = 4'd0;
      run0      = 3'd0;
    end
  end

  always_comb begin
    found1 = best1_at1[4];
    if (best3_at1[4]) begin
      distance1 = best3_at1[3:0];
      run1      = 2'd3;
    end else if (best2_at1[4]) begin
      distance1 = best2_at1[3:0];
      run1      = 2'd2;
    end else if (found1) begin
      distance1 = best1_at1[3:0];
      run1      = 2'd1;
    end else begin
      distance1 = 4'd0;
      run1      = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_equal     <= '0;
      near0_valid    <= 1'b0;
      near0_distance <= '0;
      near0_run      <= '0;
      near1_valid    <= 1'b0;
      near1_distance <= '0;
      near1_run      <= '0;
    end else if (step_valid) begin
      near_equal     <= equal;
      near0_valid    <= found0;
      near0_distance <= distance0;
      near0_run      <= run0;
      near1_valid    <= found1;
      near1_distance <= distance1;
      near1_run      <= run1;
    end
  end

endmodule
