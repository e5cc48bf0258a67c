`timescale 1ns/1ps

module atb_cells_tb;

  logic       clk = 1'b0;
  logic       clk_slow = 1'b0;
  logic       rst_n = 1'b0;
  int         errors = 0;

  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         gated_edges = 0;

  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  logic       test_mode = 1'b0;
  logic       rst_async_n = 1'b0;
  logic       rst_sync_n;

  logic       select = 1'b0;
  logic       clk_out;

  always #0.5555 clk = ~clk;
  always #5 clk_slow = ~clk_slow;

  atb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  atb_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  atb_reset_sync u_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  atb_clock_mux u_mux (
    .clk_a   (clk_slow),
    .clk_b   (clk),
    .select  (select),
    .clk_out (clk_out)
  );

  task automatic fail_with(string message);
    errors++;
    $display("BENCH FAIL: %0t %s", $realtime, message);
  endtask

  // gated clock pulses are whole clock pulses
  always @(posedge gated_clk) begin
    gated_edges++;
    if (clk !== 1'b1)
      fail_with("gated clock rose without clk");
  end

  always @(negedge gated_clk) begin
    if (clk !== 1'b0)
      fail_with("gated clock pulse cut short");
  end

  task automatic count_gated(int cycles, int expected, string label);
    int edges_at_start;
    edges_at_start = gated_edges;
    repeat (cycles) @(posedge clk);
    #0.1;
    if (gated_edges - edges_at_start != expected)
      fail_with($sformatf("%s: %0d gated edges, expected %0d", label, gated_edges - edges_at_start, expected));
  endtask

  task automatic check_gate();
    @(negedge clk);
    count_gated(8, 0, "disabled");
    @(negedge clk);
    enable = 1'b1;
    count_gated(8, 8, "enabled");
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    count_gated(8, 8, "test enable");
    @(negedge clk);
    test_enable = 1'b0;
    @(posedge clk);
    #0.1;
    enable = 1'b1;
    #0.2;
    enable = 1'b0;
    count_gated(4, 0, "enable pulse while clk high");
    $display("clock gate checked, %0d gated edges", gated_edges);
  endtask

  task automatic check_sync();
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #0.1;
    if (sync_q !== 3'b000)
      fail_with("synchronizer passed data after one edge");
    @(posedge clk);
    #0.1;
    if (sync_q !== 3'b101)
      fail_with("synchronizer missed data after two edges");
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (sync_q !== 3'b000)
      fail_with("synchronizer not cleared by reset");
    rst_n = 1'b1;
    $display("synchronizer checked");
  endtask

  task automatic check_reset_sync();
    rst_async_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b0)
      fail_with("reset released after one edge");
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b1)
      fail_with("reset not released after two edges");

    // assertion needs no clock edge
    #0.1;
    rst_async_n = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0)
      fail_with("reset not asserted at once");
    #0.1;
    rst_async_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b1)
      fail_with("reset not released after a short pulse");

    // test mode passes the raw reset both ways
    test_mode = 1'b1;
    #0.01;
    rst_async_n = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0)
      fail_with("test mode did not pass the reset assertion");
    rst_async_n = 1'b1;
    #0.01;
    if (rst_sync_n !== 1'b1)
      fail_with("test mode did not pass the reset release");
    test_mode = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0)
      fail_with("synchronizer stages not cleared by the test mode reset");
    repeat (2) @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b1)
      fail_with("reset not released after test mode");
    $display("reset synchronizer checked");
  endtask

  task automatic check_mux();
    for (int sample = 0; sample < 40; sample++) begin
      #0.37;
      if (clk_out !== clk_slow)
        fail_with("clock mux did not pass clk_a");
    end
    select = 1'b1;
    for (int sample = 0; sample < 40; sample++) begin
      #0.37;
      if (clk_out !== clk)
        fail_with("clock mux did not pass clk_b");
    end
    select = 1'b0;
    $display("clock mux checked");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    if (rst_sync_n !== 1'b0)
      fail_with("reset synchronizer released during reset");
    @(negedge clk);
    rst_n = 1'b1;
    check_gate();
    check_sync();
    check_reset_sync();
    check_mux();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
