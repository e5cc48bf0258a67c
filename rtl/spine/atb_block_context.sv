module atb_block_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sample,
  input  logic [31:0] scale_q,
  input  logic [31:0] scale_k,
  input  logic [31:0] scale_v,
  input  logic [31:0] scale_do,
  input  logic [31:0] scale_softmax,

  output logic        ready,
  output logic [31:0] c,
  output logic [31:0] t,
  output logic [31:0] dk_scale,
  output logic [31:0] dv_scale,
  output logic [31:0] dq_scale
);

  // the context registers take the sampled scales and then the products in
  // place: softmax x q, dO x v, softmax x k and dk_scale x k
  // The operands are registered one step ahead of each multiply, so the step counter
  // never reaches the multiplier. The last multiply waits one step for the first product.

  logic [2:0]  step_q;
  logic        busy_q;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
      ready <= 1'b0;
    end else begin
      ready <= busy_q && step_q == 3'd7;
      if (sample) begin
        busy_q <= 1'b1;
        step_q <= 3'd0;
      end else if (busy_q) begin
        busy_q <= step_q != 3'd7;
        step_q <= step_q + 3'd1;
      end
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (sample) begin
      operand_a_q <= scale_softmax;
      operand_b_q <= scale_q;
    end else if (busy_q) begin
      case (step_q)
        3'd0: begin
          operand_a_q <= dv_scale;
          operand_b_q <= t;
        end
        3'd1: begin
          operand_a_q <= c;
          operand_b_q <= dq_scale;
        end
        3'd3: begin
          operand_a_q <= product;
          operand_b_q <= dq_scale;
        end
        default: ;
      endcase
    end
  end

  atb_fp32_mul u_multiplier (
    .clk    (clk),
    .enable (busy_q),
    .a      (operand_a_q),
    .b      (operand_b_q),
    .y      (product)
  );

  // context registers
  logic context_clk;
  logic context_enable;

  assign context_enable = sample | busy_q | ~rst_n;

  atb_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      c <= 32'h3f800000;
      t <= 32'h3f800000;
      dk_scale <= 32'h3f800000;
      dv_scale <= 32'h3f800000;
      dq_scale <= 32'h3f800000;
    end else if (sample) begin
      c <= scale_softmax;
      t <= scale_v;
      dk_scale <= scale_q;
      dv_scale <= scale_do;
      dq_scale <= scale_k;
    end else if (busy_q) begin
      if (step_q == 3'd3)
        dk_scale <= product;
      if (step_q == 3'd4)
        t <= product;
      if (step_q == 3'd5)
        dq_scale <= product;
      if (step_q == 3'd7)
        c <= product;
    end
  end

endmodule
