module atb_sram_pair_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic [1:0]   rd_en,
  input  logic [5:0]   rd_addr_even,
  input  logic [5:0]   rd_addr_odd,
  input  logic [1:0]   wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data_even,
  output logic [255:0] rd_data_odd,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_error
);

  logic [1:0]   ce_next;
  logic [1:0]   we_next;
  logic [5:0]   addr_even_next;
  logic [5:0]   addr_odd_next;
  logic [255:0] data_next;

  logic [1:0]   ce_q;
  logic [1:0]   we_q;
  logic [5:0]   addr_even_q;
  logic [5:0]   addr_odd_q;
  logic [255:0] data_q;
  logic [1:0]   capture_q;
  logic [255:0] rd_out_even;
  logic [255:0] rd_out_odd;
  logic [255:0] rd_data_even_q;
  logic [255:0] rd_data_odd_q;
  logic [1:0]   error_q;

  // bist multiplexer
  always_comb begin
    if (bist_mode) begin
      ce_next = {2{bist_ce}};
      we_next = {2{bist_ce & bist_we}};
      addr_even_next = bist_addr;
      addr_odd_next = bist_addr;
      data_next = {256{bist_data}};
    end else begin
      ce_next = rd_en | wr_en;
      we_next = wr_en;
      addr_even_next = wr_en[0] ? wr_addr : rd_addr_even;
      addr_odd_next = wr_en[1] ? wr_addr : rd_addr_odd;
      data_next = wr_data;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 2'b00;
      we_q <= 2'b00;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  // one write data register serves both macros
  always_ff @(posedge clk) begin
    addr_even_q <= addr_even_next;
    addr_odd_q <= addr_odd_next;
    data_q <= data_next;
  end

  fakeram7_64x256 u_even (
    .clk     (clk),
    .ce_in   (ce_q[0]),
    .we_in   (we_q[0]),
    .addr_in (addr_even_q),
    .wd_in   (data_q),
    .rd_out  (rd_out_even)
  );

  fakeram7_64x256 u_odd (
    .clk     (clk),
    .ce_in   (ce_q[1]),
    .we_in   (we_q[1]),
    .addr_in (addr_odd_q),
    .wd_in   (data_q),
    .rd_out  (rd_out_odd)
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_q <= 2'b00;
    else
      capture_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (capture_q[0])
      rd_data_even_q <= rd_out_even;
  end

  always_ff @(posedge clk) begin
    if (capture_q[1])
      rd_data_odd_q <= rd_out_odd;
  end

  assign rd_data_even = rd_data_even_q;
  assign rd_data_odd = rd_data_odd_q;

  // bist compare
  // reduce the word first so that bist_expect drives one gate and not every bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 2'b00;
    end else begin
      error_q[0] <= bist_mode & bist_check & (bist_expect ? ~&rd_data_even_q : |rd_data_even_q);
      error_q[1] <= bist_mode & bist_check & (bist_expect ? ~&rd_data_odd_q : |rd_data_odd_q);
    end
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

  // port conflicts
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q && !bist_mode) begin
      assert (!(rd_en[0] && wr_en[0]))
      else $error("%m: even macro read and written in one cycle");
      assert (!(rd_en[1] && wr_en[1]))
      else $error("%m: odd macro read and written in one cycle");
      assert (!(wr_en[0] && wr_en[1]))
      else $error("%m: both macros written in one cycle");
    end
  end

endmodule
