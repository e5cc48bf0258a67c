`timescale 1ns/1ps

module reg_port_tb;

  localparam logic [31:0] ID_VALUE = 32'h41544201;
  localparam logic [31:0] ONE = 32'h3f800000;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_SCALE_Q = 10'h008;
  localparam logic [9:0] REG_SCALE_K = 10'h009;
  localparam logic [9:0] REG_SCALE_V = 10'h00a;
  localparam logic [9:0] REG_SCALE_SOFTMAX = 10'h00c;
  localparam logic [9:0] REG_BIST_CTRL = 10'h010;
  localparam realtime RESET_NS = 40.0;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int passed = 0;
  int failed = 0;
  int bist_starts = 0;
  realtime reg_phase;

  always #0.5555 clk = ~clk;

  initial begin
    int seed_phase;
    if (!$value$plusargs("reg_phase=%d", seed_phase))
      seed_phase = $urandom_range(0, 99);
    reg_phase = seed_phase * 0.1;
    #(reg_phase);
    forever #5 clk_reg = ~clk_reg;
  end

  // design under test, wired as in the tile
  logic        core_rst_n;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        bist_select;
  logic        bist_start;
  logic [31:0] scale_q;
  logic [31:0] scale_k;
  logic [31:0] scale_v;
  logic [31:0] scale_do;
  logic [31:0] scale_softmax;

  atb_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (1'b0),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  logic core_req;
  logic core_write;
  logic [9:0] core_addr;
  logic [31:0] core_wdata;

  atb_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .test_mode  (1'b0),
    .rst_reg_n  (rst_reg_n),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  atb_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (1'b0),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .scale_q         (scale_q),
    .scale_k         (scale_k),
    .scale_v         (scale_v),
    .scale_do        (scale_do),
    .scale_softmax   (scale_softmax),
    .bist_select     (bist_select),
    .bist_start      (bist_start),
    .bist_running    (1'b0),
    .bist_done       (9'd0),
    .bist_all_done   (1'b0),
    .bist_fail_low   (32'd0),
    .bist_fail_high  (32'd0),
    .bist_cycles     (32'd0),
    .clear_busy      (1'b0),
    .block_loaded    (1'b0),
    .drain_busy      (1'b0),
    .flush_running   (1'b0),
    .row_finished    (1'b0),
    .block_sent      (1'b0),
    .row_committed   (1'b0),
    .perf_commit_max (8'd0)
  );

  always @(posedge clk)
    if (bist_start)
      bist_starts++;

  // results
  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endfunction

  // port rules, checked just after every change of the signals involved
  always @(reg_ack, reg_rdata, rst_n, rst_reg_n) begin
    #0.001;
    if (reg_ack && !rst_n) begin
      failed++;
      $error("reg_ack high while rst_n is low");
    end
    if (reg_ack && !rst_reg_n) begin
      failed++;
      $error("reg_ack high while rst_reg_n is low");
    end
    if (!reg_ack && reg_rdata != 32'd0) begin
      failed++;
      $error("reg_rdata %h while reg_ack is low", reg_rdata);
    end
  end

  // requester
  // A transfer is abandoned when rst_reg_n falls, as the requester shares
  // that reset. ack_time is when the requester first saw reg_ack high.
  task automatic transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit completed, output realtime ack_time);
    completed = 1'b0;
    ack_time = 0;
    rdata = 'x;
    @(posedge clk_reg);
    if (!rst_reg_n)
      return;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : 32'h0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack)
        break;
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    reg_req <= 1'b0;
    forever begin
      @(posedge clk_reg);
      if (!reg_ack)
        break;
    end
    reg_write <= 1'b0;
    completed = 1'b1;
  endtask

  task automatic write_word(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    transfer(1'b1, addr, data, rdata, completed, ack_time);
    check(completed, $sformatf("write of %h to %h did not complete", data, addr));
  endtask

  task automatic expect_word(input logic [9:0] addr, input logic [31:0] wanted, input string name);
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    transfer(1'b0, addr, 32'h0, rdata, completed, ack_time);
    check(completed && rdata === wanted,
          $sformatf("%s: address %h reads %h (completed %b), expected %h", name, addr, rdata, completed, wanted));
  endtask

  task automatic pulse_core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(input realtime length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // register map through the port
  task automatic test_map();
    expect_word(REG_ID, ID_VALUE, "ID");
    for (int i = 0; i < 5; i++)
      expect_word(REG_SCALE_Q + 10'(i), ONE, "scale reset value");
    for (int i = 0; i < 5; i++)
      write_word(REG_SCALE_Q + 10'(i), 32'h40000000 + 32'(i));
    for (int i = 0; i < 5; i++)
      expect_word(REG_SCALE_Q + 10'(i), 32'h40000000 + 32'(i), "scale written");
    write_word(REG_ID, 32'h12345678);
    expect_word(REG_ID, ID_VALUE, "ID after a write");
    write_word(10'h3ff, 32'hffffffff);
    expect_word(10'h3ff, 32'h0, "unmapped address");
    expect_word(10'h005, 32'h0, "unmapped address");

    write_word(REG_BIST_CTRL, 32'h2);
    expect_word(REG_BIST_CTRL, 32'h0, "start without select");
    check(bist_starts == 0, "BIST start while the select was clear");
    write_word(REG_BIST_CTRL, 32'h1);
    write_word(REG_BIST_CTRL, 32'h3);
    expect_word(REG_BIST_CTRL, 32'h1, "select after a start");
    check(bist_starts == 1, $sformatf("%0d BIST starts, expected 1", bist_starts));
    write_word(REG_BIST_CTRL, 32'h0);
  endtask

  // core reset at one offset into a write and a read
  task automatic test_core_reset_write(input realtime offset, input logic [31:0] pattern);
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    realtime reset_time;
    write_word(REG_SCALE_K, 32'h41000000);
    fork
      transfer(1'b1, REG_SCALE_K, pattern, rdata, completed, ack_time);
      begin
        @(posedge clk_reg);
        #(offset);
        reset_time = $realtime;
        pulse_core_reset(RESET_NS);
      end
    join
    check(completed, $sformatf("write with a core reset %.2f ns in did not complete", offset));
    // The write is lost only when it was acknowledged before the reset,
    // because the reset then clears the register after the write.
    if (ack_time != 0 && ack_time < reset_time)
      expect_word(REG_SCALE_K, ONE, $sformatf("write acknowledged before a core reset %.2f ns in", offset));
    else
      expect_word(REG_SCALE_K, pattern, $sformatf("write across a core reset %.2f ns in", offset));
  endtask

  task automatic test_core_reset_read(input realtime offset);
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    realtime reset_time;
    write_word(REG_SCALE_SOFTMAX, 32'h3e000000);
    fork
      transfer(1'b0, REG_SCALE_SOFTMAX, 32'h0, rdata, completed, ack_time);
      begin
        @(posedge clk_reg);
        #(offset);
        reset_time = $realtime;
        pulse_core_reset(RESET_NS);
      end
    join
    if (ack_time != 0 && ack_time < reset_time)
      check(completed && rdata === 32'h3e000000,
            $sformatf("read acknowledged before a core reset %.2f ns in returned %h", offset, rdata));
    else
      check(completed && rdata === ONE,
            $sformatf("read across a core reset %.2f ns in returned %h, expected the reset value", offset, rdata));
  endtask

  // port reset alone at one offset into a write
  task automatic test_port_reset(input realtime offset, input logic [31:0] pattern);
    logic [31:0] rdata;
    logic [31:0] previous;
    bit completed;
    realtime ack_time;
    previous = 32'h40400000;
    write_word(REG_SCALE_Q, previous);
    write_word(REG_SCALE_V, 32'h40800000);
    fork
      transfer(1'b1, REG_SCALE_Q, pattern, rdata, completed, ack_time);
      begin
        @(posedge clk_reg);
        #(offset);
        pulse_port_reset(RESET_NS);
      end
    join
    wait (rst_reg_n);
    transfer(1'b0, REG_SCALE_Q, 32'h0, rdata, completed, ack_time);
    check(completed && (rdata === previous || rdata === pattern),
          $sformatf("after a port reset %.2f ns into a write SCALE_Q reads %h", offset, rdata));
    // the core kept its state
    expect_word(REG_SCALE_V, 32'h40800000, "core register across a port reset");
  endtask

  // both resets, in either order, with a request waiting
  task automatic test_both_resets(input realtime gap, input bit core_first);
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    write_word(REG_SCALE_SOFTMAX, 32'h3f000000);
    fork
      begin
        if (core_first) begin
          rst_n = 1'b0;
          #(gap);
          rst_reg_n = 1'b0;
        end else begin
          rst_reg_n = 1'b0;
          #(gap);
          rst_n = 1'b0;
        end
        #(RESET_NS);
        if (core_first) begin
          rst_n = 1'b1;
          #(gap);
          rst_reg_n = 1'b1;
        end else begin
          rst_reg_n = 1'b1;
          #(gap);
          rst_n = 1'b1;
        end
      end
    join
    // the first access after the later release
    transfer(1'b0, REG_SCALE_SOFTMAX, 32'h0, rdata, completed, ack_time);
    check(completed && rdata === ONE,
          $sformatf("read after both resets (gap %.1f ns, core first %b) returned %h", gap, core_first, rdata));
  endtask

  // a request raised while the core is in reset
  task automatic test_request_in_reset();
    logic [31:0] rdata;
    bit completed;
    realtime ack_time;
    realtime release_time;
    write_word(REG_SCALE_K, 32'h3d000000);
    rst_n = 1'b0;
    fork
      transfer(1'b0, REG_SCALE_K, 32'h0, rdata, completed, ack_time);
      begin
        #(RESET_NS + 25.0);
        release_time = $realtime;
        rst_n = 1'b1;
      end
    join
    check(completed && ack_time > release_time && rdata === ONE,
          $sformatf("request made in reset: ack at %.1f ns, release at %.1f ns, data %h",
                    ack_time, release_time, rdata));
    write_word(REG_SCALE_K, 32'h3c000000);
    rst_n = 1'b0;
    fork
      transfer(1'b1, REG_SCALE_K, 32'h3b000000, rdata, completed, ack_time);
      #(RESET_NS + 25.0) rst_n = 1'b1;
    join
    check(completed, "write made in reset did not complete");
    expect_word(REG_SCALE_K, 32'h3b000000, "write made in reset");
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("clk_reg phase %.1f ns", reg_phase);

    test_map();

    for (int k = 0; k < 60; k++)
      test_core_reset_write(k * 0.83, 32'h42000000 + 32'(k));
    for (int k = 0; k < 60; k++)
      test_core_reset_read(k * 0.83);
    for (int k = 0; k < 40; k++)
      test_port_reset(k * 1.13, 32'h43000000 + 32'(k));
    for (int k = 0; k < 6; k++) begin
      test_both_resets(k * 3.7, 1'b0);
      test_both_resets(k * 3.7, 1'b1);
    end
    test_request_in_reset();

    $display("reg_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
