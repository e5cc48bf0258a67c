module atb_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [31:0] padded;
    logic [4:0]  count;
    padded = {value, 4'hf};
    count = '0;
    if (padded[31:16] == '0) begin
      count[4] = 1'b1;
      padded = padded << 16;
    end
    if (padded[31:24] == '0) begin
      count[3] = 1'b1;
      padded = padded << 8;
    end
    if (padded[31:28] == '0) begin
      count[2] = 1'b1;
      padded = padded << 4;
    end
    if (padded[31:30] == '0) begin
      count[1] = 1'b1;
      padded = padded << 2;
    end
    if (padded[31] == 1'b0) begin
      count[0] = 1'b1;
    end
    return count;
  endfunction

  // stage 1: order by magnitude, align the smaller operand

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [49:0] smaller_wide;

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_larger;
  logic [26:0] s1_smaller;

  always_comb begin
    a_zero = a[30:23] == '0;
    b_zero = b[30:23] == '0;
    a_inf = a[30:23] == 8'hff && a[22:0] == '0;
    b_inf = b[30:23] == 8'hff && b[22:0] == '0;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_nan = b[30:23] == 8'hff && b[22:0] != '0;

    // subnormals read as zero
    a_magnitude = a_zero ? '0 : a[30:0];
    b_magnitude = b_zero ? '0 : b[30:0];

    swap = b_magnitude > a_magnitude;
    a_minus_b = {1'b0, a_magnitude[30:23]} - {1'b0, b_magnitude[30:23]};
    b_minus_a = {1'b0, b_magnitude[30:23]} - {1'b0, a_magnitude[30:23]};
    distance = swap ? b_minus_a[7:0] : a_minus_b[7:0];
    larger = swap ? b_magnitude : a_magnitude;
    smaller = swap ? a_magnitude : b_magnitude;

    // the hidden bit always stays inside the window, so the sticky bit is exact
    shift = distance > 8'd31 ? 5'd31 : distance[4:0];
    smaller_wide = {smaller[30:23] != '0, smaller[22:0], 26'd0} >> shift;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
      s1_inf <= a_inf || b_inf;
      s1_sign <= a_inf ? a[31] : b_inf ? b[31] : swap ? b[31] : a[31];
      s1_subtract <= a[31] != b[31];
      s1_exponent <= larger[30:23];
      s1_larger <= {larger[30:23] != '0, larger[22:0]};
      s1_smaller <= {smaller_wide[49:24], smaller_wide[23:0] != '0};
    end
  end

  // stage 2: add or subtract, count leading zeros

  logic [27:0] sum;

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic [4:0]  s2_zeros;

  always_comb begin
    if (s1_subtract) begin
      sum = {1'b0, s1_larger, 3'd0} - {1'b0, s1_smaller};
    end else begin
      sum = {1'b0, s1_larger, 3'd0} + {1'b0, s1_smaller};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_sum <= sum;
      s2_zeros <= leading_zeros(sum);
    end
  end

  // stage 3: normalize, round, pack

  logic [27:0] normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    normalized = s2_sum << s2_zeros;
    round_up = normalized[3] && (normalized[2:0] != '0 || normalized[4]);
    rounded = {1'b0, normalized[27:4]} + 25'(round_up);
    exponent = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_zeros} + {9'd0, rounded[24]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (s2_nan) begin
        y <= 32'h7fc00000;
      end else if (s2_inf) begin
        y <= {s2_sign, 8'hff, 23'd0};
      end else if (s2_sum == '0 || $signed(exponent) <= 0) begin
        y <= '0;
      end else if ($signed(exponent) >= 255) begin
        y <= {s2_sign, 8'hff, 23'd0};
      end else begin
        y <= {s2_sign, exponent[7:0], rounded[22:0]};
      end
    end
  end

endmodule
