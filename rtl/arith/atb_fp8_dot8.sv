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

  // stage 2: pairwise signed sums

  logic signed [37:0] pair_sum [4];
  logic signed [37:0] s2_pair [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pair_sum[m] = (s1_negative[2*m] ? -$signed({2'd0, s1_magnitude[2*m]}) : $signed({2'd0, s1_magnitude[2*m]}))
                  + (s1_negative[2*m+1] ? -$signed({2'd0, s1_magnitude[2*m+1]}) : $signed({2'd0, s1_magnitude[2*m+1]}));
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int m = 0; m < 4; m++) begin
        s2_pair[m] <= pair_sum[m];
      end
    end
  end

  // stage 3: sum of the four pairs

  logic signed [39:0] total;

  assign total = ({{2{s2_pair[0][37]}}, s2_pair[0]} + {{2{s2_pair[1][37]}}, s2_pair[1]})
               + ({{2{s2_pair[2][37]}}, s2_pair[2]} + {{2{s2_pair[3][37]}}, s2_pair[3]});

  always_ff @(posedge clk) begin
    if (enable) begin
      y <= total;
    end
  end

endmodule
