module atb_fp32_mul_fp8 (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [7:0]  b,
  output logic [31:0] y
);

  // stage 1: classify, normalize the E4M3 operand, multiply

  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_zero;
  logic [3:0]  b_significand;
  logic [9:0]  b_exponent;

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_sign;
  logic [9:0]  s1_exponent;
  logic [27:0] s1_product;

  always_comb begin
    a_zero = a[30:23] == '0;
    a_inf = a[30:23] == 8'hff && a[22:0] == '0;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_zero = b[6:0] == '0;

    // unbiased exponent, with 0x7f and 0xff read as +-480
    if (b[6:3] != '0) begin
      b_significand = {1'b1, b[2:0]};
      b_exponent = {6'd0, b[6:3]} - 10'd7;
    end else if (b[2]) begin
      b_significand = {1'b1, b[1:0], 1'b0};
      b_exponent = -10'sd7;
    end else if (b[1]) begin
      b_significand = {1'b1, b[0], 2'b00};
      b_exponent = -10'sd8;
    end else begin
      b_significand = 4'b1000;
      b_exponent = -10'sd9;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan <= a_nan || (a_inf && b_zero);
      s1_inf <= a_inf;
      s1_zero <= a_zero || b_zero;
      s1_sign <= a[31] ^ b[7];
      s1_exponent <= {2'b00, a[30:23]} + b_exponent;
      s1_product <= {1'b1, a[22:0]} * b_significand;
    end
  end

  // stage 2: normalize, round, pack

  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    if (s1_product[27]) begin
      kept = s1_product[27:4];
      guard = s1_product[3];
      sticky = s1_product[2:0] != '0;
    end else begin
      kept = s1_product[26:3];
      guard = s1_product[2];
      sticky = s1_product[1:0] != '0;
    end
    rounded = {1'b0, kept} + 25'(guard && (sticky || kept[0]));
    exponent = s1_exponent + {9'd0, s1_product[27]} + {9'd0, rounded[24]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (s1_nan) begin
        y <= 32'h7fc00000;
      end else if (s1_inf) begin
        y <= {s1_sign, 8'hff, 23'd0};
      end else if (s1_zero || $signed(exponent) <= 0) begin
        y <= '0;
      end else if ($signed(exponent) >= 255) begin
        y <= {s1_sign, 8'hff, 23'd0};
      end else begin
        y <= {s1_sign, exponent[7:0], rounded[22:0]};
      end
    end
  end

endmodule
