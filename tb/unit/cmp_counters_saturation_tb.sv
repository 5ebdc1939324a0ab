// Unit bench: every event counter holds at FFFF_FFFF and restarts from its own cycle's increment when cleared.
module cmp_counters_saturation_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       inc_in_bytes = '0;
  logic             inc_eg_word = 1'b0;
  logic             inc_batch = 1'b0;
  logic             inc_replay = 1'b0;
  logic             inc_ack_dropped = 1'b0;
  logic             inc_timeout = 1'b0;
  logic             access_valid = 1'b0;
  logic [5:0]       clear = '0;
  logic [5:0][31:0] count;
  int               errors = 0;

  always #4 clk = ~clk;

  cmp_counters dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .inc_in_bytes    (inc_in_bytes),
    .inc_eg_word     (inc_eg_word),
    .inc_batch       (inc_batch),
    .inc_replay      (inc_replay),
    .inc_ack_dropped (inc_ack_dropped),
    .inc_timeout     (inc_timeout),
    .access_valid    (access_valid),
    .clear           (clear),
    .count           (count)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // One counter's increment, the byte count by two a cycle as the input gives it.
  task automatic increment(input int index, input bit on);
    case (index)
      0: inc_in_bytes = on ? 3'd2 : 3'd0;
      1: inc_eg_word = on;
      2: inc_batch = on;
      3: inc_replay = on;
      4: inc_ack_dropped = on;
      5: inc_timeout = on;
    endcase
  endtask

  // The counter is set just below its limit, counts past it, and then is read and cleared.
  task automatic saturate(input int index);
    @(negedge clk);
    case (index)
      0: force dut.g_counter[0].value = 32'hFFFF_FFF0;
      1: force dut.g_counter[1].value = 32'hFFFF_FFF0;
      2: force dut.g_counter[2].value = 32'hFFFF_FFF0;
      3: force dut.g_counter[3].value = 32'hFFFF_FFF0;
      4: force dut.g_counter[4].value = 32'hFFFF_FFF0;
      5: force dut.g_counter[5].value = 32'hFFFF_FFF0;
    endcase
    @(negedge clk);
    case (index)
      0: release dut.g_counter[0].value;
      1: release dut.g_counter[1].value;
      2: release dut.g_counter[2].value;
      3: release dut.g_counter[3].value;
      4: release dut.g_counter[4].value;
      5: release dut.g_counter[5].value;
    endcase
    increment(index, 1'b1);
    repeat (24) @(negedge clk);
    check(count[index] == 32'hFFFF_FFFF, $sformatf("counter %0d holds %08h, not FFFF_FFFF", index, count[index]));

    // A read clears the count and keeps the increment of its own cycle.
    access_valid = 1'b1;
    clear[index] = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    clear = '0;
    increment(index, 1'b0);
    check(count[index] == (index == 0 ? 32'd2 : 32'd1),
          $sformatf("counter %0d reads %08h after the clear", index, count[index]));
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int index = 0; index < 6; index++) begin
      saturate(index);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
