`timescale 1ns/1ps

module atb_bist_tb;

  localparam int ENGINE_MACROS = 7;
  localparam int SPINE_MACROS = 4;
  localparam int ENGINE_LIMIT = 1300;
  localparam int SPINE_LIMIT = 2600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_mode = 1'b0;
  logic         start = 1'b0;

  logic [6:0]   engine_rd_en = '0;
  logic [3:0]   spine_rd_en = '0;
  logic [7:0]   rd_addr = '0;

  logic         engine_ce_full;
  logic         engine_ce_half;
  logic         engine_we;
  logic [6:0]   engine_addr;
  logic         engine_data;
  logic         engine_check;
  logic         engine_expect;
  logic [6:0]   engine_error;
  logic         engine_done;
  logic [6:0]   engine_fail;

  logic         spine_ce;
  logic         spine_ce_half;
  logic         spine_we;
  logic [7:0]   spine_addr;
  logic         spine_data;
  logic         spine_check;
  logic         spine_expect;
  logic [3:0]   spine_error;
  logic         spine_done;
  logic [3:0]   spine_fail;

  logic [63:0]  k_data;
  logic [63:0]  v_data;
  logic [63:0]  staging_data;
  logic [255:0] dk_even_data;
  logic [255:0] dk_odd_data;
  logic [255:0] dv_even_data;
  logic [255:0] dv_odd_data;
  logic [63:0]  bank_data [SPINE_MACROS];

  int           cycle = 0;
  int           errors = 0;
  logic [6:0]   engine_expected = '0;
  logic [3:0]   spine_expected = '0;

  always #0.5555 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // engine
  atb_bist_ctrl #(
    .ADDR_WIDTH      (7),
    .NUM_MACROS      (ENGINE_MACROS),
    .HALF_DEPTH_MASK (7'b1111000)
  ) u_engine_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .start        (start),
    .bist_ce_full (engine_ce_full),
    .bist_ce_half (engine_ce_half),
    .bist_we      (engine_we),
    .bist_addr    (engine_addr),
    .bist_data    (engine_data),
    .bist_check   (engine_check),
    .bist_expect  (engine_expect),
    .error_in     (engine_error),
    .done         (engine_done),
    .fail         (engine_fail)
  );

  atb_sram_128x64 u_k (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (engine_rd_en[0]),
    .rd_addr     (rd_addr[6:0]),
    .wr_en       (1'b0),
    .wr_addr     (7'd0),
    .wr_data     (64'd0),
    .rd_data     (k_data),
    .bist_ce     (engine_ce_full),
    .bist_we     (engine_we),
    .bist_addr   (engine_addr),
    .bist_data   (engine_data),
    .bist_check  (engine_check),
    .bist_expect (engine_expect),
    .bist_error  (engine_error[0])
  );

  atb_sram_128x64 u_v (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (engine_rd_en[1]),
    .rd_addr     (rd_addr[6:0]),
    .wr_en       (1'b0),
    .wr_addr     (7'd0),
    .wr_data     (64'd0),
    .rd_data     (v_data),
    .bist_ce     (engine_ce_full),
    .bist_we     (engine_we),
    .bist_addr   (engine_addr),
    .bist_data   (engine_data),
    .bist_check  (engine_check),
    .bist_expect (engine_expect),
    .bist_error  (engine_error[1])
  );

  atb_sram_128x64 u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (engine_rd_en[2]),
    .rd_addr     (rd_addr[6:0]),
    .wr_en       (1'b0),
    .wr_addr     (7'd0),
    .wr_data     (64'd0),
    .rd_data     (staging_data),
    .bist_ce     (engine_ce_full),
    .bist_we     (engine_we),
    .bist_addr   (engine_addr),
    .bist_data   (engine_data),
    .bist_check  (engine_check),
    .bist_expect (engine_expect),
    .bist_error  (engine_error[2])
  );

  atb_sram_pair_64x256 u_dk (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .rd_en        (engine_rd_en[4:3]),
    .rd_addr_even (rd_addr[5:0]),
    .rd_addr_odd  (rd_addr[5:0]),
    .wr_en        (2'b00),
    .wr_addr      (6'd0),
    .wr_data      (256'd0),
    .rd_data_even (dk_even_data),
    .rd_data_odd  (dk_odd_data),
    .bist_ce      (engine_ce_half),
    .bist_we      (engine_we),
    .bist_addr    (engine_addr[5:0]),
    .bist_data    (engine_data),
    .bist_check   (engine_check),
    .bist_expect  (engine_expect),
    .bist_error   (engine_error[4:3])
  );

  atb_sram_pair_64x256 u_dv (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .rd_en        (engine_rd_en[6:5]),
    .rd_addr_even (rd_addr[5:0]),
    .rd_addr_odd  (rd_addr[5:0]),
    .wr_en        (2'b00),
    .wr_addr      (6'd0),
    .wr_data      (256'd0),
    .rd_data_even (dv_even_data),
    .rd_data_odd  (dv_odd_data),
    .bist_ce      (engine_ce_half),
    .bist_we      (engine_we),
    .bist_addr    (engine_addr[5:0]),
    .bist_data    (engine_data),
    .bist_check   (engine_check),
    .bist_expect  (engine_expect),
    .bist_error   (engine_error[6:5])
  );

  // spine
  atb_bist_ctrl #(
    .ADDR_WIDTH      (8),
    .NUM_MACROS      (SPINE_MACROS),
    .HALF_DEPTH_MASK (4'b0000)
  ) u_spine_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .start        (start),
    .bist_ce_full (spine_ce),
    .bist_ce_half (spine_ce_half),
    .bist_we      (spine_we),
    .bist_addr    (spine_addr),
    .bist_data    (spine_data),
    .bist_check   (spine_check),
    .bist_expect  (spine_expect),
    .error_in     (spine_error),
    .done         (spine_done),
    .fail         (spine_fail)
  );

  for (genvar bank = 0; bank < SPINE_MACROS; bank++) begin : g_bank
    atb_sram_256x64 u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .bist_mode   (bist_mode),
      .rd_en       (spine_rd_en[bank]),
      .rd_addr     (rd_addr),
      .wr_en       (1'b0),
      .wr_addr     (8'd0),
      .wr_data     (64'd0),
      .rd_data     (bank_data[bank]),
      .bist_ce     (spine_ce),
      .bist_we     (spine_we),
      .bist_addr   (spine_addr),
      .bist_data   (spine_data),
      .bist_check  (spine_check),
      .bist_expect (spine_expect),
      .bist_error  (spine_error[bank])
    );
  end

  task automatic fail_with(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d %s", cycle, message);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // run both controllers from one start and time them
  task automatic run_bist(string label);
    int started;
    int engine_cycles;
    int spine_cycles;
    engine_cycles = 0;
    spine_cycles = 0;
    @(negedge clk);
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    if (engine_done || spine_done || engine_fail != '0 || spine_fail != '0)
      fail_with("start did not clear done and fail");
    while ((engine_cycles == 0 || spine_cycles == 0) && cycle < started + 3000) begin
      if (engine_done && engine_cycles == 0)
        engine_cycles = cycle - started;
      if (spine_done && spine_cycles == 0)
        spine_cycles = cycle - started;
      @(negedge clk);
    end
    $display("%s: engine done after %0d cycles, fail %b", label, engine_cycles, engine_fail);
    $display("%s: spine done after %0d cycles, fail %b", label, spine_cycles, spine_fail);
    if (engine_cycles == 0 || engine_cycles > ENGINE_LIMIT)
      fail_with($sformatf("engine took %0d cycles", engine_cycles));
    if (spine_cycles == 0 || spine_cycles > SPINE_LIMIT)
      fail_with($sformatf("spine took %0d cycles", spine_cycles));
    if (engine_fail !== engine_expected)
      fail_with($sformatf("engine fail %b, expected %b", engine_fail, engine_expected));
    if (spine_fail !== spine_expected)
      fail_with($sformatf("spine fail %b, expected %b", spine_fail, spine_expected));
  endtask

  // march c- leaves every word at zero, apart from a stuck bit
  task automatic read_back(int address);
    logic [255:0] expected_word [ENGINE_MACROS + SPINE_MACROS];
    logic [255:0] actual_word [ENGINE_MACROS + SPINE_MACROS];
    @(negedge clk);
    rd_addr = 8'(address);
    engine_rd_en = (address < 64) ? 7'h7f : 7'h07;
    spine_rd_en = 4'hf;
    @(negedge clk);
    engine_rd_en = '0;
    spine_rd_en = '0;
    repeat (3) @(negedge clk);
    actual_word[0] = 256'(k_data);
    actual_word[1] = 256'(v_data);
    actual_word[2] = 256'(staging_data);
    actual_word[3] = dk_even_data;
    actual_word[4] = dk_odd_data;
    actual_word[5] = dv_even_data;
    actual_word[6] = dv_odd_data;
    for (int bank = 0; bank < SPINE_MACROS; bank++)
      actual_word[ENGINE_MACROS + bank] = 256'(bank_data[bank]);
    for (int macro = 0; macro < ENGINE_MACROS; macro++)
      expected_word[macro] = 256'(engine_expected[macro]);
    for (int bank = 0; bank < SPINE_MACROS; bank++)
      expected_word[ENGINE_MACROS + bank] = 256'(spine_expected[bank]);
    for (int macro = 0; macro < ENGINE_MACROS + SPINE_MACROS; macro++) begin
      if (macro >= 3 && macro < ENGINE_MACROS && address >= 64)
        continue;
      if (actual_word[macro] !== expected_word[macro])
        fail_with($sformatf("macro %0d word %0d reads %h", macro, address, actual_word[macro]));
    end
  endtask

  initial begin
    void'($value$plusargs("expect_engine=%h", engine_expected));
    void'($value$plusargs("expect_spine=%h", spine_expected));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (engine_done !== 1'b0 || spine_done !== 1'b0 || engine_fail !== '0 || spine_fail !== '0)
      fail_with("results not clear after reset");

    // start is ignored outside bist mode
    pulse_start();
    repeat (20) @(negedge clk);
    if (engine_ce_full || spine_ce || engine_done || spine_done)
      fail_with("controller ran outside bist mode");

    bist_mode = 1'b1;
    @(negedge clk);
    run_bist("first run");

    // results hold until the next start
    repeat (50) @(negedge clk);
    if (!engine_done || !spine_done || engine_fail !== engine_expected || spine_fail !== spine_expected)
      fail_with("results did not hold");

    // leaving bist mode part way stops the test without done
    pulse_start();
    repeat (300) @(negedge clk);
    bist_mode = 1'b0;
    repeat (10) @(negedge clk);
    bist_mode = 1'b1;
    repeat (3000) @(negedge clk);
    if (engine_done || spine_done)
      fail_with("an interrupted test reported done");

    run_bist("second run");

    bist_mode = 1'b0;
    @(negedge clk);
    for (int address = 0; address < 256; address += 37)
      read_back(address);
    read_back(63);
    read_back(127);
    read_back(255);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #30us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
