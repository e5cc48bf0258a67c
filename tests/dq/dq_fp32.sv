package dq_fp32;

  localparam int WIDE = 300;

  function automatic bit is_nan(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != '0;
  endfunction

  function automatic bit is_inf(logic [31:0] a);
    return a[30:0] == 31'h7F800000;
  endfunction

  // value = significand * 2**(exponent - 150), subnormals read as zero
  function automatic logic [23:0] significand(logic [31:0] a);
    if (a[30:23] == 8'd0)
      return '0;
    return {1'b1, a[22:0]};
  endfunction

  function automatic logic [31:0] round_pack(bit sign, logic [WIDE-1:0] magnitude, int scale);
    int width;
    int shift;
    int biased;
    logic [WIDE-1:0] kept;
    logic [WIDE-1:0] rest;
    logic [WIDE-1:0] half;
    if (magnitude == '0)
      return '0;
    width = 0;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (magnitude[i] && width == 0)
        width = i + 1;
    end
    if (width > 24) begin
      shift = width - 24;
      kept = magnitude >> shift;
      rest = magnitude - (kept << shift);
      half = WIDE'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1'b1;
      if (kept == (WIDE'(1) << 24)) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
      magnitude = kept;
      scale = scale + shift;
    end else begin
      magnitude = magnitude << (24 - width);
      scale = scale - (24 - width);
    end
    biased = scale + 23 + 127;
    if (biased >= 255)
      return {sign, 31'h7F800000};
    if (biased <= 0)
      return '0;
    return {sign, 8'(biased), magnitude[22:0]};
  endfunction

  function automatic logic [31:0] add(logic [31:0] a, logic [31:0] b);
    logic [WIDE-1:0] mag_a;
    logic [WIDE-1:0] mag_b;
    int exp_a;
    int exp_b;
    int low;
    if (is_nan(a) || is_nan(b))
      return 32'h7FC00000;
    if (is_inf(a) && is_inf(b))
      return (a == b) ? a : 32'h7FC00000;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;
    exp_a = (a[30:23] == 8'd0) ? 0 : int'(a[30:23]);
    exp_b = (b[30:23] == 8'd0) ? 0 : int'(b[30:23]);
    low = (exp_a < exp_b) ? exp_a : exp_b;
    mag_a = WIDE'(significand(a)) << (exp_a - low);
    mag_b = WIDE'(significand(b)) << (exp_b - low);
    if (a[31] == b[31])
      return round_pack(a[31], mag_a + mag_b, low - 150);
    if (mag_a >= mag_b)
      return round_pack(a[31], mag_a - mag_b, low - 150);
    return round_pack(b[31], mag_b - mag_a, low - 150);
  endfunction

  function automatic logic [31:0] mul(logic [31:0] a, logic [31:0] b);
    bit sign;
    int exp_a;
    int exp_b;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return 32'h7FC00000;
    if ((is_inf(a) && b[30:23] == 8'd0) || (is_inf(b) && a[30:23] == 8'd0))
      return 32'h7FC00000;
    if (is_inf(a) || is_inf(b))
      return {sign, 31'h7F800000};
    exp_a = int'(a[30:23]);
    exp_b = int'(b[30:23]);
    return round_pack(sign, WIDE'(significand(a)) * WIDE'(significand(b)), exp_a + exp_b - 300);
  endfunction

endpackage
