module atb_fix_to_fp32 (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [42:0] x,
  output logic        [31:0] y
);

  function automatic logic [5:0] leading_zeros(input logic [42:0] value);
    logic [63:0] padded;
    logic [5:0]  count;
    padded = {value, 21'h1fffff};
    count = '0;
    if (padded[63:32] == '0) begin
      count[5] = 1'b1;
      padded = padded << 32;
    end
    if (padded[63:48] == '0) begin
      count[4] = 1'b1;
      padded = padded << 16;
    end
    if (padded[63:56] == '0) begin
      count[3] = 1'b1;
      padded = padded << 8;
    end
    if (padded[63:60] == '0) begin
      count[2] = 1'b1;
      padded = padded << 4;
    end
    if (padded[63:62] == '0) begin
      count[1] = 1'b1;
      padded = padded << 2;
    end
    if (padded[63] == 1'b0) begin
      count[0] = 1'b1;
    end
    return count;
  endfunction

  // stage 1: magnitude and its leading zeros

  logic [42:0] magnitude;

  logic        s1_sign;
  logic [42:0] s1_magnitude;
  logic [5:0]  s1_zeros;

  always_comb begin
    magnitude = x[42] ? 43'(-x) : 43'(x);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_sign <= x[42];
      s1_magnitude <= magnitude;
      s1_zeros <= leading_zeros(magnitude);
    end
  end

  // stage 2: normalize, round, pack

  logic [42:0] normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  always_comb begin
    normalized = s1_magnitude << s1_zeros;
    round_up = normalized[18] && (normalized[17:0] != '0 || normalized[19]);
    rounded = {1'b0, normalized[42:19]} + 25'(round_up);
    exponent = 8'd151 - {2'd0, s1_zeros} + {7'd0, rounded[24]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (s1_magnitude == '0) begin
        y <= '0;
      end else begin
        y <= {s1_sign, exponent, rounded[22:0]};
      end
    end
  end

endmodule
