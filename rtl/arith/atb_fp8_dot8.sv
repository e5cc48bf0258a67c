module atb_fp8_dot8 (
  input  logic               clk,
  input  logic               enable,
  input  logic        [63:0] a,
  input  logic        [63:0] b,
  output logic signed [39:0] y
);

  // stage 1: eight exact products, shifted to units of 2^-18

  logic [3:0]  a_significand [8];
  logic [3:0]  b_significand [8];
  logic [4:0]  shift [8];
  logic [7:0]  product [8];

  logic        s1_negative [8];
  logic [35:0] s1_magnitude [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      a_significand[k] = {a[8*k+6 -: 4] != '0, a[8*k+2 -: 3]};
      b_significand[k] = {b[8*k+6 -: 4] != '0, b[8*k+2 -: 3]};

      // exponent fields of 0 and 1 both scale by 2^-6
      shift[k] = {1'b0, a[8*k+6 -: 4]} + {1'b0, b[8*k+6 -: 4]}
               - {4'd0, a[8*k+6 -: 4] != '0} - {4'd0, b[8*k+6 -: 4] != '0};
      product[k] = a_significand[k] * b_significand[k];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 8; k++) begin
        s1_negative[k] <= a[8*k+7] ^ b[8*k+7];
        s1_magnitude[k] <= {28'd0, product[k]} << shift[k];
      end
    end
  end

  // stage 2: signed sum

  logic signed [39:0] total;

  always_comb begin
    total = '0;
    for (int k = 0; k < 8; k++) begin
      if (s1_negative[k]) begin
        total = total - $signed({4'd0, s1_magnitude[k]});
      end else begin
        total = total + $signed({4'd0, s1_magnitude[k]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      y <= total;
    end
  end

endmodule
