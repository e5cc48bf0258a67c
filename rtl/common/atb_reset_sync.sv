module atb_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // scan drives the reset directly
  // The bypass is one kit cell so that synthesis cannot merge it into the logic behind it,
  // which would let the raw reset reach every flip-flop with test_mode low.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_async_n),
    .A2 (test_mode),
    .B1 (second_q),
    .B2 (test_mode_n),
    .Y  (rst_sync_n)
  );

endmodule
