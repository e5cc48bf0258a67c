module atb_fp32_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: classify, partial products

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_sign;
  logic [8:0]  s1_exponent;
  logic [31:0] s1_low;
  logic [31:0] s1_middle;
  logic [31:0] s1_high;

  always_comb begin
    a_zero = a[30:23] == '0;
    b_zero = b[30:23] == '0;
    a_inf = a[30:23] == 8'hff && a[22:0] == '0;
    b_inf = b[30:23] == 8'hff && b[22:0] == '0;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_nan = b[30:23] == 8'hff && b[22:0] != '0;
    a_significand = {1'b1, a[22:0]};
    b_significand = {1'b1, b[22:0]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
      s1_inf <= a_inf || b_inf;
      s1_zero <= a_zero || b_zero;
      s1_sign <= a[31] ^ b[31];
      s1_exponent <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
      s1_low <= a_significand * b_significand[7:0];
      s1_middle <= a_significand * b_significand[15:8];
      s1_high <= a_significand * b_significand[23:16];
    end
  end

  // stage 2: sum the partial products

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic        s2_sign;
  logic [8:0]  s2_exponent;
  logic [47:0] s2_product;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_zero <= s1_zero;
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_product <= {16'd0, s1_low} + {8'd0, s1_middle, 8'd0} + {s1_high, 16'd0};
    end
  end

  // stage 3: normalize, round, pack

  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    if (s2_product[47]) begin
      kept = s2_product[47:24];
      guard = s2_product[23];
      sticky = s2_product[22:0] != '0;
    end else begin
      kept = s2_product[46:23];
      guard = s2_product[22];
      sticky = s2_product[21:0] != '0;
    end
    rounded = {1'b0, kept} + 25'(guard && (sticky || kept[0]));
    exponent = {1'b0, s2_exponent} - 10'd127 + {9'd0, s2_product[47]} + {9'd0, rounded[24]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (s2_nan) begin
        y <= 32'h7fc00000;
      end else if (s2_inf) begin
        y <= {s2_sign, 8'hff, 23'd0};
      end else if (s2_zero || $signed(exponent) <= 0) begin
        y <= '0;
      end else if ($signed(exponent) >= 255) begin
        y <= {s2_sign, 8'hff, 23'd0};
      end else begin
        y <= {s2_sign, exponent[7:0], rounded[22:0]};
      end
    end
  end

endmodule
