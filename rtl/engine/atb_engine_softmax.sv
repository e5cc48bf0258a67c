module atb_engine_softmax (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_is_dp,
  input  logic [31:0] in_value,
  input  logic [31:0] scale_s,
  input  logic [31:0] scale_dp,
  input  logic [31:0] lse,
  input  logic [31:0] delta,
  output logic        out_valid,
  output logic [31:0] out_p,
  output logic [31:0] out_ds,
  output logic        row_done
);

  localparam int EXP_LATENCY = 6;
  localparam logic [31:0] SIGN = 32'h8000_0000;

  // cycles after the dO.V sum arrives
  localparam int SCORE_ISSUE = 1;
  localparam int GRADIENT_ISSUE = 2;
  localparam int SHIFT_ISSUE = SCORE_ISSUE + 3;
  localparam int CENTER_ISSUE = GRADIENT_ISSUE + 3;
  localparam int EXP_ISSUE = SHIFT_ISSUE + 3;
  localparam int CENTER_READY = CENTER_ISSUE + 3;
  localparam int PRODUCT_ISSUE = EXP_ISSUE + EXP_LATENCY + 1;
  localparam int RESULT_READY = PRODUCT_ISSUE + 3;

  logic [RESULT_READY:1] stage_q;
  logic [31:0] score_q;
  logic [31:0] gradient_q;
  logic [31:0] centered_q;
  logic [31:0] p_q;

  logic [31:0] mul_a_q;
  logic [31:0] mul_b_q;
  logic [31:0] mul_y;
  logic [31:0] add_b_q;
  logic [31:0] add_y;
  logic [31:0] exp_y;
  logic [3:0]  key_q;

  always_ff @(posedge clk) begin
    if (reset)
      stage_q <= '0;
    else
      stage_q <= {stage_q[RESULT_READY-1:1], in_valid && in_is_dp};
  end

  // the q.K sum waits for the dO.V sum of the same key
  always_ff @(posedge clk) begin
    if (in_valid && !in_is_dp)
      score_q <= in_value;
    if (in_valid && in_is_dp)
      gradient_q <= in_value;
  end

  // multiplier operands: c * x, then t * y, then P * (dPs - D)
  always_ff @(posedge clk) begin
    if (in_valid && in_is_dp) begin
      mul_a_q <= scale_s;
      mul_b_q <= score_q;
    end else if (stage_q[SCORE_ISSUE]) begin
      mul_a_q <= scale_dp;
      mul_b_q <= gradient_q;
    end else if (stage_q[PRODUCT_ISSUE-1]) begin
      mul_a_q <= exp_y;
      mul_b_q <= centered_q;
    end
  end

  atb_fp32_mul u_multiply (
    .clk    (clk),
    .enable (1'b1),
    .a      (mul_a_q),
    .b      (mul_b_q),
    .y      (mul_y)
  );

  // adder: S - L, then dPs - D
  always_ff @(posedge clk) begin
    if (stage_q[SHIFT_ISSUE-1])
      add_b_q <= lse ^ SIGN;
    else if (stage_q[CENTER_ISSUE-1])
      add_b_q <= delta ^ SIGN;
  end

  atb_fp32_add u_add (
    .clk    (clk),
    .enable (1'b1),
    .a      (mul_y),
    .b      (add_b_q),
    .y      (add_y)
  );

  always_ff @(posedge clk) begin
    if (stage_q[CENTER_READY])
      centered_q <= add_y;
    if (stage_q[PRODUCT_ISSUE-1])
      p_q <= exp_y;
  end

  atb_fp32_exp u_exp (
    .clk    (clk),
    .enable (1'b1),
    .z      (add_y),
    .y      (exp_y)
  );

  // results in key order
  always_ff @(posedge clk) begin
    if (reset)
      key_q <= 4'd0;
    else if (stage_q[RESULT_READY])
      key_q <= key_q + 4'd1;
  end

  assign out_valid = stage_q[RESULT_READY];
  assign out_p = p_q;
  assign out_ds = mul_y;
  assign row_done = stage_q[RESULT_READY] && key_q == 4'd15;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // the schedule above needs the sums of two keys at least this far apart
  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q)
      assert (!(in_valid && in_is_dp && |stage_q[PRODUCT_ISSUE:1]))
      else $error("%m: next key arrived while the multiplier schedule was busy");
  end

endmodule
