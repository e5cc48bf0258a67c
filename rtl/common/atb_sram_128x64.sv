module atb_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        ce_next;
  logic        we_next;
  logic [6:0]  addr_next;
  logic [63:0] data_next;

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] data_q;
  logic        capture_q;
  logic [63:0] rd_out;
  logic [63:0] rd_data_q;
  logic        error_q;

  // bist multiplexer
  always_comb begin
    if (bist_mode) begin
      ce_next = bist_ce;
      we_next = bist_ce & bist_we;
      addr_next = bist_addr;
      data_next = {64{bist_data}};
    end else begin
      ce_next = rd_en | wr_en;
      we_next = wr_en;
      addr_next = wr_en ? wr_addr : rd_addr;
      data_next = wr_data;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_next;
    data_q <= data_next;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (data_q),
    .rd_out  (rd_out)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_q <= 1'b0;
    else
      capture_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (capture_q)
      rd_data_q <= rd_out;
  end

  assign rd_data = rd_data_q;

  // bist compare
  // reduce the word first so that bist_expect drives one gate and not every bit
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_q <= 1'b0;
    else
      error_q <= bist_mode & bist_check & (bist_expect ? ~&rd_data_q : |rd_data_q);
  end

  assign bist_error = error_q;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // port conflict
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q && !bist_mode)
      assert (!(rd_en && wr_en))
      else $error("%m: read and write requested in one cycle");
  end

endmodule
