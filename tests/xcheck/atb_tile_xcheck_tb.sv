module atb_tile_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 1.111;
  localparam real CLK_REG_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int RUN_CYCLES = 2000;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic row_tvalid = 1'b0;
  logic [63:0] row_tdata = '0;
  logic row_tlast = 1'b0;
  logic kv_tvalid = 1'b0;
  logic [63:0] kv_tdata = '0;
  logic kv_tlast = 1'b0;
  logic drain_tready = 1'b1;
  logic dq_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire row_tready;
  wire kv_tready;
  wire drain_tvalid;
  wire [63:0] drain_tdata;
  wire drain_tlast;
  wire dq_tvalid;
  wire [63:0] dq_tdata;
  wire dq_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  atb_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .row_tvalid(row_tvalid),
    .row_tready(row_tready),
    .row_tdata(row_tdata),
    .row_tlast(row_tlast),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tlast(kv_tlast),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tlast(drain_tlast),
    .dq_tvalid(dq_tvalid),
    .dq_tready(dq_tready),
    .dq_tdata(dq_tdata),
    .dq_tlast(dq_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [4:0] gated = {row_tready, kv_tready, drain_tvalid, dq_tvalid, reg_ack};
  wire [6:0] control = {gated, drain_tlast, dq_tlast};

  bit in_reset = 1'b0;
  bit released = 1'b0;
  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $error("%t %s (row_tready %b kv_tready %b drain_tvalid %b dq_tvalid %b reg_ack %b drain_tlast %b dq_tlast %b)",
             $realtime, message, row_tready, kv_tready, drain_tvalid, dq_tvalid, reg_ack, drain_tlast, dq_tlast);
  endfunction

  // clocks, asynchronous to each other
  initial
    forever begin
      #(CLK_NS / 2.0) clk = ~clk;
    end

  initial begin
    #(3.3);
    forever begin
      clk_reg = ~clk_reg;
      #(CLK_REG_NS / 2.0);
    end
  end

  // checks at every change and at every edge of both clocks
  always @(control or clk or clk_reg) begin
    if (in_reset && gated !== 5'b0)
      report("handshake output not low during reset");
    if (released && $isunknown(control))
      report("control output unknown after reset");
  end

  task automatic read_register(logic [9:0] address);
    @(posedge clk_reg);
    reg_addr <= address;
    reg_req <= 1'b1;
    repeat (200) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1)
        break;
    end
    if (reg_ack !== 1'b1)
      report($sformatf("no acknowledge for address %h", address));
    $display("%t read %h: %h", $realtime, address, reg_rdata);
    reg_req <= 1'b0;
    repeat (200) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b0)
        break;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets from time zero for their minimum length; the gates are judged once clk_reg has ticked
    #(5.0);
    in_reset = 1'b1;
    #(RESET_NS - 5.0);
    in_reset = 1'b0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
    $display("%t resets released", $realtime);

    read_register(10'h000);
    read_register(10'h001);
    repeat (RUN_CYCLES) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS: no control output unknown after %0d cycles", RUN_CYCLES);
    else
      $error("XCHECK FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
