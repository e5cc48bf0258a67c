module atb_engine_results (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             shift,
  input  logic             shift_bank,
  input  logic [31:0]      shift_p,
  input  logic [31:0]      shift_ds,
  input  logic [1:0]       p_rotate,
  input  logic [1:0]       ds_rotate,
  output logic [1:0][31:0] p_head,
  output logic [1:0][31:0] ds_head
);

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // two banks of P and dS, one a row; the softmax shifts a new row in at the tail while the
  // lanes rotate the other bank, so the value in use is always at the head
  for (genvar b = 0; b < 2; b++) begin : bank
    logic             p_clk;
    logic             ds_clk;
    logic             fill;
    logic [15:0][31:0] p_q;
    logic [15:0][31:0] ds_q;

    assign fill = shift && shift_bank == b;

    atb_clock_gate u_p_gate (
      .clk         (clk),
      .enable      (fill || p_rotate[b]),
      .test_enable (test_mode),
      .gated_clk   (p_clk)
    );

    atb_clock_gate u_ds_gate (
      .clk         (clk),
      .enable      (fill || ds_rotate[b]),
      .test_enable (test_mode),
      .gated_clk   (ds_clk)
    );

    always_ff @(posedge p_clk) begin
      p_q <= {fill ? shift_p : p_q[0], p_q[15:1]};
    end

    always_ff @(posedge ds_clk) begin
      ds_q <= {fill ? shift_ds : ds_q[0], ds_q[15:1]};
    end

    assign p_head[b] = p_q[0];
    assign ds_head[b] = ds_q[0];

    always_ff @(posedge clk) begin
      if (!reset && reset_seen_q)
        assert (!(fill && (p_rotate[b] || ds_rotate[b])))
        else $error("%m: softmax wrote a bank that the lanes are reading");
    end
  end

endmodule
