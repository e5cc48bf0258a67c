module atb_fp32_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // three rows in, sum and carry rows out, modulo 2^48
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] z, input logic [47:0] w);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ z ^ w;
    carry = ((x & z) | (x & w) | (z & w)) << 1;
    return {carry, sum};
  endfunction

  // stage 1: classify, partial products reduced to four rows

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [47:0] rows [24];
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_sign;
  logic [9:0]  s1_exponent;
  logic [46:0] s1_row0;
  logic [38:6] s1_row1;
  logic [46:15] s1_row2;
  logic [45:22] s1_row3;

  always_comb begin
    a_zero = a[30:23] == '0;
    b_zero = b[30:23] == '0;
    a_inf = a[30:23] == 8'hff && a[22:0] == '0;
    b_inf = b[30:23] == 8'hff && b[22:0] == '0;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_nan = b[30:23] == 8'hff && b[22:0] != '0;
    a_significand = {1'b1, a[22:0]};
    b_significand = {1'b1, b[22:0]};

    for (int i = 0; i < 24; i++) begin
      rows[i] = {24'd0, a_significand & {24{b_significand[i]}}} << i;
    end

    // wallace tree, five of its seven levels
    for (int i = 0; i < 8; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end

    for (int i = 0; i < 5; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[10] = level1[15];

    for (int i = 0; i < 3; i++) begin
      {level3[2 * i + 1], level3[2 * i]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];

    for (int i = 0; i < 2; i++) begin
      {level4[2 * i + 1], level4[2 * i]} = compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];

    for (int i = 0; i < 2; i++) begin
      {level5[2 * i + 1], level5[2 * i]} = compress(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
      s1_inf <= a_inf || b_inf;
      s1_zero <= a_zero || b_zero;
      s1_sign <= a[31] ^ b[31];
      s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
      // the rows are zero outside these spans
      s1_row0 <= level5[0][46:0];
      s1_row1 <= level5[1][38:6];
      s1_row2 <= level5[2][46:15];
      s1_row3 <= level5[3][45:22];
    end
  end

  // stage 2: last two levels, carry-propagate add, normalize by one

  logic [47:0] level6 [3];
  logic [47:0] level7 [2];
  logic [47:0] product;

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic        s2_sign;
  logic [9:0]  s2_exponent;
  logic [23:0] s2_kept;
  logic        s2_guard;
  logic        s2_sticky;

  always_comb begin
    {level6[1], level6[0]} = compress({1'd0, s1_row0}, {9'd0, s1_row1, 6'd0}, {1'd0, s1_row2, 15'd0});
    level6[2] = {2'd0, s1_row3, 22'd0};

    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
    product = level7[0] + level7[1];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_zero <= s1_zero;
      s2_sign <= s1_sign;
      if (product[47]) begin
        s2_exponent <= s1_exponent + 10'd1;
        s2_kept <= product[47:24];
        s2_guard <= product[23];
        s2_sticky <= product[22:0] != '0;
      end else begin
        s2_exponent <= s1_exponent;
        s2_kept <= product[46:23];
        s2_guard <= product[22];
        s2_sticky <= product[21:0] != '0;
      end
    end
  end

  // stage 3: round, pack

  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    round_up = s2_guard && (s2_sticky || s2_kept[0]);
    rounded = {1'b0, s2_kept} + 25'(round_up);
    exponent = s2_exponent + {9'd0, rounded[24]};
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
