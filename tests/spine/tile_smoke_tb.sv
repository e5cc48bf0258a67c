`timescale 1ns/1ps

module tile_smoke_tb;

  localparam int KV_BEATS = 2048;
  localparam int ROW_BEATS = 17;
  localparam int DRAIN_BEATS = 8192;
  localparam int DQ_ROW_BEATS = 32;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ROW_COUNT = 10'h002;
  localparam logic [9:0] REG_BLOCK_COUNT = 10'h003;
  localparam logic [9:0] REG_SCALE_Q = 10'h008;
  localparam logic [9:0] REG_PERF_ROWS = 10'h019;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        row_tvalid = 1'b0;
  logic        row_tready;
  logic [63:0] row_tdata = '0;
  logic        row_tlast = 1'b0;
  logic        kv_tvalid = 1'b0;
  logic        kv_tready;
  logic [63:0] kv_tdata = '0;
  logic        kv_tlast = 1'b0;
  logic        drain_tvalid;
  logic        drain_tready = 1'b0;
  logic [63:0] drain_tdata;
  logic        drain_tlast;
  logic        dq_tvalid;
  logic        dq_tready = 1'b0;
  logic [63:0] dq_tdata;
  logic        dq_tlast;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  int stall_percent = 0;

  always #0.5555 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  atb_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .row_tvalid   (row_tvalid),
    .row_tready   (row_tready),
    .row_tdata    (row_tdata),
    .row_tlast    (row_tlast),
    .kv_tvalid    (kv_tvalid),
    .kv_tready    (kv_tready),
    .kv_tdata     (kv_tdata),
    .kv_tlast     (kv_tlast),
    .drain_tvalid (drain_tvalid),
    .drain_tready (drain_tready),
    .drain_tdata  (drain_tdata),
    .drain_tlast  (drain_tlast),
    .dq_tvalid    (dq_tvalid),
    .dq_tready    (dq_tready),
    .dq_tdata     (dq_tdata),
    .dq_tlast     (dq_tlast),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endfunction

  // output counters and ready generators
  int drain_beats = 0;
  int drain_lasts = 0;
  int drain_unknown = 0;
  int dq_beats = 0;
  int dq_lasts = 0;
  int dq_unknown = 0;
  int dq_last_at [$];
  longint drain_start_cycle = -1;
  longint drain_cycles [$];
  int row_gap_violations = 0;
  longint last_row_cycle = -10;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (drain_tvalid && drain_tready) begin
      if ($isunknown(drain_tdata) || $isunknown(drain_tlast))
        drain_unknown++;
      if (drain_beats % DRAIN_BEATS == 0)
        drain_start_cycle = cycle;
      if (drain_tlast) begin
        drain_lasts++;
        drain_cycles.push_back(cycle - drain_start_cycle + 1);
        check((drain_beats + 1) % DRAIN_BEATS == 0,
              $sformatf("drain_tlast on beat %0d", drain_beats));
      end
      drain_beats++;
    end
    if (dq_tvalid && dq_tready) begin
      if ($isunknown(dq_tdata) || $isunknown(dq_tlast))
        dq_unknown++;
      dq_beats++;
      if (dq_tlast) begin
        dq_lasts++;
        dq_last_at.push_back(dq_beats);
      end
    end
    if (row_tvalid && row_tready) begin
      if (cycle - last_row_cycle < 2)
        row_gap_violations++;
      last_row_cycle = cycle;
    end
    drain_tready <= $urandom_range(0, 99) >= stall_percent;
    dq_tready <= $urandom_range(0, 99) >= stall_percent;
  end

  // register port
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge clk_reg); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] wanted, input string name);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'h0, rdata);
    check(rdata === wanted, $sformatf("%s reads %h, expected %h", name, rdata, wanted));
  endtask

  // streams
  // Inputs change and tready is sampled on the falling edge, away from the
  // rising edge at which the tile takes a beat.
  // FP8 codes stay below 0x30 in magnitude so that every sum is finite.
  function automatic logic [63:0] small_codes();
    logic [63:0] beat;
    for (int k = 0; k < 8; k++)
      beat[8*k +: 8] = {$urandom_range(0, 1) == 1, 7'($urandom_range(0, 8'h2f))};
    return beat;
  endfunction

  task automatic send_block();
    bit taken;
    @(negedge clk);
    for (int sent = 0; sent < KV_BEATS; sent++) begin
      kv_tvalid = 1'b1;
      kv_tdata = small_codes();
      kv_tlast = sent == KV_BEATS - 1;
      do begin
        taken = kv_tready;
        @(negedge clk);
      end while (!taken);
    end
    kv_tvalid = 1'b0;
    kv_tlast = 1'b0;
  endtask

  task automatic send_rows(input int rows);
    bit taken;
    @(negedge clk);
    for (int r = 0; r < rows; r++) begin
      for (int b = 0; b < ROW_BEATS; b++) begin
        row_tvalid = 1'b1;
        if (b < 16)
          row_tdata = small_codes();
        else
          row_tdata = {32'h3c23d70a, 32'h40000000};
        row_tlast = b == 16 && r == rows - 1;
        do begin
          taken = row_tready;
          @(negedge clk);
        end while (!taken);
      end
    end
    row_tvalid = 1'b0;
    row_tlast = 1'b0;
  endtask

  task automatic wait_outputs(input int drain_wanted, input int dq_wanted, input int limit);
    int waited = 0;
    while ((drain_beats < drain_wanted || dq_beats < dq_wanted) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(drain_beats == drain_wanted && dq_beats == dq_wanted,
          $sformatf("%0d drain and %0d dq beats after %0d cycles, expected %0d and %0d",
                    drain_beats, dq_beats, waited, drain_wanted, dq_wanted));
  endtask

  int rows_a;
  int rows_b;

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    rows_a = 3;
    rows_b = 34;
    #40;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!$isunknown({row_tready, kv_tready, drain_tvalid, drain_tlast, dq_tvalid, dq_tlast, reg_ack, reg_rdata}),
          "control output unknown after reset");

    reg_expect(REG_ID, 32'h41544201, "ID");
    reg_access(1'b1, REG_SCALE_Q, 32'h40000000, rdata);

    // block A, then block B loaded while A drains
    send_block();
    $display("[%0d] block A loaded", cycle);
    send_rows(rows_a);
    $display("[%0d] block A rows sent", cycle);
    send_block();
    $display("[%0d] block B loaded", cycle);
    send_rows(rows_b);
    $display("[%0d] block B rows sent", cycle);

    wait_outputs(2 * DRAIN_BEATS, (rows_a + rows_b) * DQ_ROW_BEATS, 200000);
    repeat (200) @(posedge clk);

    check(drain_lasts == 2, $sformatf("%0d drain_tlast beats, expected 2", drain_lasts));
    check(dq_last_at.size() == 3, $sformatf("%0d dq_tlast beats, expected 3", dq_last_at.size()));
    if (dq_last_at.size() == 3) begin
      check(dq_last_at[0] == rows_a * DQ_ROW_BEATS, $sformatf("first dq tile ends at beat %0d", dq_last_at[0]));
      check(dq_last_at[1] == (rows_a + 32) * DQ_ROW_BEATS, $sformatf("second dq tile ends at beat %0d", dq_last_at[1]));
      check(dq_last_at[2] == (rows_a + rows_b) * DQ_ROW_BEATS, $sformatf("third dq tile ends at beat %0d", dq_last_at[2]));
    end
    check(drain_unknown == 0 && dq_unknown == 0,
          $sformatf("%0d drain and %0d dq beats with unknown bits", drain_unknown, dq_unknown));
    check(row_gap_violations == 0, $sformatf("%0d row_ beats one cycle apart", row_gap_violations));
    // a drain runs at one beat a cycle but for a round trip at each engine change
    foreach (drain_cycles[i]) begin
      $display("drain %0d: %0d cycles", i, drain_cycles[i]);
      if (stall_percent == 0)
        check(drain_cycles[i] <= DRAIN_BEATS + 8 * 16,
              $sformatf("drain %0d took %0d cycles", i, drain_cycles[i]));
    end
    reg_expect(REG_ROW_COUNT, 32'(rows_a + rows_b), "ROW_COUNT");
    reg_expect(REG_BLOCK_COUNT, 32'd2, "BLOCK_COUNT");
    reg_expect(REG_PERF_ROWS, 32'(rows_a + rows_b), "PERF_ROWS");
    reg_expect(REG_STATUS, 32'h0, "STATUS");

    $display("tile_smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog at cycle %0d: %0d drain and %0d dq beats", cycle, drain_beats, dq_beats);
    $finish;
  end

endmodule
