`timescale 1ns/1ps

module cmp_ring_reset_answer_tb;

  localparam logic [7:0]  CMD_READ = 8'hA1;
  localparam logic [7:0]  CMD_WRITE = 8'hA2;
  localparam logic [7:0]  ANS_READ = 8'hB1;
  localparam logic [7:0]  ANS_WRITE = 8'hB2;
  localparam logic [7:0]  ANS_NOT_READY = 8'hBE;
  localparam logic [7:0]  REG_BATCH_LIMIT = 8'h02;
  localparam logic [31:0] LIMIT_VALUE = 32'h0000_02B8;

  localparam int SWEEP_END_CYCLES = 540;     // first word taken by then after a core release
  localparam int NOT_READY_CYCLES = 16;      // ring cycles after a core reset
  localparam int ANSWER_TIMEOUT = 120;       // ring cycles
  localparam int STEP_NS = 4;
  localparam int LAST_DELAY_NS = 316;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        in_ready;
  logic        eg_valid;
  logic [63:0] eg_data;
  logic        eg_first;
  logic        eg_last;
  logic        ack_ready;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic [7:0]  scan_out;

`ifdef CMP_W256
  cumbres_cmp_w256 dut (
`elsif CMP_P125
  cumbres_cmp_p125 dut (
`else
  cumbres_cmp dut (
`endif
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (32'h0),
    .in_keep    (4'h0),
    .in_last    (1'b0),
    .in_eoc     (1'b0),
    .eg_valid   (eg_valid),
    .eg_ready   (1'b1),
    .eg_data    (eg_data),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .ack_valid  (1'b0),
    .ack_ready  (ack_ready),
    .ack_data   (32'h0),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #5 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #20;
      ring_clk = 1'b0;
      #20;
    end
  end

  // RING MASTER
  // Bytes change on the falling edge, so the edge after the last byte of a
  // request is the one that takes it.
  typedef struct {
    logic [7:0]  command;
    logic [7:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
  } packet_t;

  logic [7:0] tx_queue[$];
  packet_t    rx_packets[$];
  logic [7:0] rx_bytes[7];
  int         rx_position = 0;
  bit         last_byte_out = 1'b0;
  event       request_taken;

  always @(negedge ring_clk) begin
    if (tx_queue.size() != 0) begin
      ring_in <= tx_queue.pop_front();
      last_byte_out = tx_queue.size() == 0;
    end else begin
      ring_in <= 8'h00;
    end
  end

  always @(posedge ring_clk) begin
    if (last_byte_out) begin
      last_byte_out = 1'b0;
      -> request_taken;
    end
    if (!ring_rst_n) begin
      rx_position = 0;
    end else if (rx_position == 0) begin
      if (ring_out[7]) begin
        rx_bytes[0] = ring_out;
        rx_position = 1;
      end
    end else begin
      rx_bytes[rx_position] = ring_out;
      rx_position++;
      if (rx_position == 7) begin
        rx_packets.push_back('{command: rx_bytes[0], hop: rx_bytes[1], address: rx_bytes[2],
                               data: {rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3]}});
        rx_position = 0;
      end
    end
  end

  task automatic send_request(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    rx_packets.delete();
    tx_queue.push_back(command);
    tx_queue.push_back(8'h00);
    tx_queue.push_back(address);
    tx_queue.push_back(data[7:0]);
    tx_queue.push_back(data[15:8]);
    tx_queue.push_back(data[23:16]);
    tx_queue.push_back(data[31:24]);
  endtask

  task automatic take_answer(output bit found, output packet_t answer);
    found = 1'b0;
    for (int i = 0; i < ANSWER_TIMEOUT && rx_packets.size() == 0; i++) @(posedge ring_clk);
    if (rx_packets.size() != 0) begin
      answer = rx_packets.pop_front();
      found = 1'b1;
    end
  endtask

  function automatic string show(packet_t p);
    return $sformatf("%02h %02h %02h data %08h", p.command, p.hop, p.address, p.data);
  endfunction

  // RESETS AND SETUP
  int errors = 0;

  // The head sweep shows at no port while in_valid is low, so the bench
  // waits out the interface's bound on the first word instead.
  task automatic wait_core_ready();
    repeat (SWEEP_END_CYCLES) @(posedge core_clk);
    repeat (NOT_READY_CYCLES + 4) @(posedge ring_clk);   // synchronizer margin
  endtask

  task automatic write_limit(input string when);
    bit      found;
    packet_t answer;
    send_request(CMD_WRITE, REG_BATCH_LIMIT, LIMIT_VALUE);
    take_answer(found, answer);
    if (!found) begin
      errors++;
      $display("%s: no answer to the BATCH_LIMIT write", when);
    end else if (answer.command != ANS_WRITE || answer.hop != 8'h00 || answer.address != REG_BATCH_LIMIT
                 || answer.data != LIMIT_VALUE) begin
      errors++;
      $display("%s: BATCH_LIMIT write answered %s", when, show(answer));
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #13 ring_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #3 core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    wait_core_ready();
  endtask

  // SWEEP OF THE RESET DELAY
  int steps = 0;
  int not_ready_answers = 0;
  int value_answers = 0;

  initial begin
    power_up();
    write_limit("setup");

    for (int delay = 0; delay <= LAST_DELAY_NS; delay += STEP_NS) begin
      int      hold;
      bit      found;
      packet_t answer;

      hold = 2 + (steps * 13) % 29;

      send_request(CMD_READ, REG_BATCH_LIMIT, 32'h0);
      @(request_taken);
      #(delay);
      core_rst_n = 1'b0;
      repeat (hold) @(posedge core_clk);
      #3 core_rst_n = 1'b1;

      take_answer(found, answer);
      steps++;
      if (!found) begin
        errors++;
        $display("t %0d ns, reset %0d cycles: no answer", delay, hold);
      end else if (answer.command == ANS_NOT_READY && answer.hop == 8'h00 && answer.address == REG_BATCH_LIMIT) begin
        not_ready_answers++;
      end else if (answer.command == ANS_READ && answer.hop == 8'h00 && answer.address == REG_BATCH_LIMIT
                   && answer.data == LIMIT_VALUE) begin
        value_answers++;
      end else begin
        errors++;
        $display("t %0d ns, reset %0d cycles: answer %s", delay, hold, show(answer));
      end

      // The core reset returned BATCH_LIMIT to 1024.
      wait_core_ready();
      write_limit($sformatf("after t %0d ns", delay));
    end

    $display("%0d steps: %0d not-ready answers, %0d answers with %08h", steps, not_ready_answers, value_answers,
             LIMIT_VALUE);
    if (errors == 0 && steps == LAST_DELAY_NS / STEP_NS + 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
