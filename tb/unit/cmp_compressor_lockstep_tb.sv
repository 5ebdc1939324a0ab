// Lockstep testbench of the compressor against its earlier form, port by port and cycle by cycle.
module cmp_compressor_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // PORTS
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_last;
  logic        in_eoc;
  logic        room;
  logic        cfg_enable;
  logic [10:0] cfg_batch_limit;

  typedef struct packed {
    logic        in_ready;
    logic        pk_valid;
    logic [63:0] pk_data;
    logic        pk_close;
    logic [1:0]  pk_kind;
    logic [10:0] pk_count;
    logic        cmp_busy;
    logic        sweep_busy;
    logic [2:0]  inc_in_bytes;
  } outputs_t;

  outputs_t current;
  outputs_t earlier;

  cmp_compressor dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (current.in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_eoc          (in_eoc),
    .room            (room),
    .cfg_enable      (cfg_enable),
    .cfg_batch_limit (cfg_batch_limit),
    .pk_valid        (current.pk_valid),
    .pk_data         (current.pk_data),
    .pk_close        (current.pk_close),
    .pk_kind         (current.pk_kind),
    .pk_count        (current.pk_count),
    .cmp_busy        (current.cmp_busy),
    .sweep_busy      (current.sweep_busy),
    .inc_in_bytes    (current.inc_in_bytes)
  );

  cmp_compressor_earlier reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (earlier.in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_eoc          (in_eoc),
    .room            (room),
    .cfg_enable      (cfg_enable),
    .cfg_batch_limit (cfg_batch_limit),
    .pk_valid        (earlier.pk_valid),
    .pk_data         (earlier.pk_data),
    .pk_close        (earlier.pk_close),
    .pk_kind         (earlier.pk_kind),
    .pk_count        (earlier.pk_count),
    .cmp_busy        (earlier.cmp_busy),
    .sweep_busy      (earlier.sweep_busy),
    .inc_in_bytes    (earlier.inc_in_bytes)
  );

  // COMPARE
  int cycles;
  int words;
  int differences;

  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      if (current.pk_valid) words++;
      if (current !== earlier) begin
        differences++;
        if (differences <= 10) begin
          $display("DIFFERENCE at cycle %0d: current %h, earlier %h", cycles, current, earlier);
        end
      end
    end
  end

  // CONTINUATION READS BY BYTE OFFSET
  // The history copies serve a continuation by offset within the word, so every offset must occur.
  int continuation_reads[4];

  always @(posedge clk) begin
    if (rst_n && dut.u_match.s2_valid && dut.u_match.continuation) begin
      continuation_reads[dut.u_match.addr0[1:0]]++;
    end
  end

  // STIMULUS
  byte unsigned sent[$];

  function automatic byte unsigned next_byte(inout int copy_left, inout int copy_distance);
    byte unsigned value;
    if (copy_left == 0 && sent.size() > 8 && $urandom_range(99) < 70) begin
      copy_left     = $urandom_range(40, 3);
      copy_distance = $urandom_range(sent.size() < 2100 ? sent.size() : 2100, 1);
    end
    if (copy_left > 0) begin
      copy_left--;
      value = sent[sent.size() - copy_distance];
    end else if ($urandom_range(99) < 80) begin
      value = 8'h61 + 8'($urandom_range(5));
    end else begin
      value = 8'($urandom);
    end
    sent.push_back(value);
    return value;
  endfunction

  task automatic send_frame(input int length, input bit chain_end);
    int copy_left = 0;
    int copy_distance = 0;
    int index = 0;
    while (index < length) begin
      int count = (length - index < 4) ? length - index : 4;
      for (int b = 0; b < 4; b++) begin
        in_data[8*b +: 8] = (b < count) ? next_byte(copy_left, copy_distance) : 8'h00;
      end
      in_keep  = 4'((1 << count) - 1);
      in_last  = index + count == length;
      in_eoc   = chain_end & (index + count == length);
      in_valid = 1'b1;
      do @(posedge clk); while (!current.in_ready);
      #1;
      in_valid = 1'b0;
      index += count;
      if ($urandom_range(99) < 5) repeat ($urandom_range(3, 1)) @(posedge clk);
      #1;
    end
  endtask

  always @(posedge clk) begin
    room <= $urandom_range(99) < 97;
  end

  initial begin
    automatic int limits[4] = '{64, 200, 512, 1024};
    rst_n           = 1'b0;
    in_valid        = 1'b0;
    in_data         = '0;
    in_keep         = '0;
    in_last         = 1'b0;
    in_eoc          = 1'b0;
    cfg_enable      = 1'b1;
    cfg_batch_limit = 11'd1024;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    while (current.sweep_busy) @(posedge clk);
    #1;

    for (int chain = 0; chain < 24; chain++) begin
      automatic int frames = $urandom_range(3, 1);
      cfg_batch_limit = 11'(limits[chain % 4]);
      for (int f = 0; f < frames; f++) begin
        send_frame($urandom_range(1500, 1), f == frames - 1);
      end
    end
    repeat (400) @(posedge clk);

    $display("lockstep: %0d cycles, %0d payload words, continuation reads by offset %0d %0d %0d %0d",
             cycles, words, continuation_reads[0], continuation_reads[1], continuation_reads[2],
             continuation_reads[3]);
    if (differences != 0) begin
      $display("lockstep: %0d cycles differ", differences);
      $display("BENCH FAIL");
    end else if (words == 0 || continuation_reads[0] == 0 || continuation_reads[1] == 0
                 || continuation_reads[2] == 0 || continuation_reads[3] == 0) begin
      $display("lockstep: the stimulus missed a case");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
