module atb_reg_port (
  input  logic        clk_reg,
  input  logic        test_mode,
  input  logic        rst_reg_n,
  input  logic        rst_n,

  // core side, held stable while core_ack is high
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // resets
  // either reset clears the acknowledge path and cuts reg_ack at once
  logic port_rst_n;
  logic core_rst_n;
  logic path_rst_n;

  atb_reset_sync u_port_reset (
    .clk         (clk_reg),
    .test_mode   (test_mode),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (port_rst_n)
  );

  atb_reset_sync u_core_reset (
    .clk         (clk_reg),
    .test_mode   (test_mode),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  assign path_rst_n = port_rst_n & core_rst_n;

  // acknowledge
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  atb_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (path_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // read data is taken as the synchronized acknowledge rises
  always_ff @(posedge clk_reg) begin
    if (!path_rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= ack_sync;
      if (!ack_sync)
        rdata_q <= 32'd0;
      else if (!ack_q)
        rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q & path_rst_n;
  assign reg_rdata = rdata_q & {32{reg_ack}};

endmodule
