module atb_reg_port (
  input  logic        clk_reg,
  input  logic        test_mode,
  input  logic        rst_reg_n,
  input  logic        rst_n,

  // request and its fields, forwarded to the core
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        core_req,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,

  // core side, held stable while core_ack is high
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // resets
  // either reset cuts reg_ack at once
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

  // request and acknowledge
  // The request is forwarded to the core as core_req, whose own handshake always completes:
  // core_req falls only after the synchronized core acknowledge has risen, and rises again only
  // after it has fallen, so every core acknowledge answers the request forwarded last. A
  // request that the requester lowers before its acknowledge, which only a reset allows, is
  // marked withdrawn, gets no reg_ack, and the next request is forwarded once the withdrawn
  // one's handshake has ended. These registers follow only the core reset, in which the core
  // holds its acknowledge low, so a request held through a port reset keeps its one access and
  // is acknowledged after the release.
  //
  // answered_q records on this side that the request still up has had reg_ack high at an edge.
  // It follows only the port reset and clears once reg_req is low at an edge, so a request
  // answered before a core reset is not forwarded again after it, whatever its fields then are.
  logic        ack_sync;
  logic        withdrawn_q;
  logic        ack_q;
  logic        answered_q;
  logic [31:0] rdata_q;

  atb_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (core_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  logic forward;

  assign forward = !core_req && reg_req && !ack_sync && !answered_q;

  always_ff @(posedge clk_reg) begin
    if (!port_rst_n)
      answered_q <= 1'b0;
    else
      answered_q <= reg_req && (answered_q || reg_ack);
  end

  always_ff @(posedge clk_reg) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
      withdrawn_q <= 1'b0;
    end else begin
      if (forward)
        core_req <= 1'b1;
      else if (ack_sync && (!reg_req || withdrawn_q))
        core_req <= 1'b0;
      withdrawn_q <= core_req && (withdrawn_q || !reg_req);
    end
  end

  // the fields are taken with the request they belong to and held until the next one, so the
  // core reads them only from this domain's flip-flops
  always_ff @(posedge clk_reg) begin
    if (forward) begin
      core_write <= reg_write;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // read data is taken as the acknowledge rises
  always_ff @(posedge clk_reg) begin
    if (!path_rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= ack_sync && (ack_q || (core_req && reg_req && !withdrawn_q));
      if (!ack_sync)
        rdata_q <= 32'd0;
      else if (!ack_q)
        rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q & path_rst_n;
  assign reg_rdata = rdata_q & {32{reg_ack}};

endmodule
