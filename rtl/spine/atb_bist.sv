module atb_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        engine_start,
  output logic        spine_start,

  input  logic [7:0]  engine_done,
  input  logic [55:0] engine_fail,
  input  logic        spine_done,
  input  logic [3:0]  spine_fail,

  output logic        running,
  output logic [8:0]  done,
  output logic        all_done,
  output logic [31:0] fail_low,
  output logic [31:0] fail_high,
  output logic [31:0] cycles
);

  logic [8:0]  done_in;
  logic [59:0] fail_in;
  logic [59:0] fail_q;
  logic [59:0] fail_capture;

  assign done_in = {spine_done, engine_done};
  assign fail_in = {spine_fail, engine_fail};

  // the spine's four banks take the unit index 8 in the capture mask
  always_comb begin
    for (int e = 0; e < 8; e++)
      fail_capture[7*e +: 7] = {7{done_in[e] & ~done[e]}};
    fail_capture[59:56] = {4{done_in[8] & ~done[8]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
      spine_start <= 1'b0;
      running <= 1'b0;
      done <= 9'd0;
      fail_q <= 60'd0;
      cycles <= 32'd0;
    end else begin
      engine_start <= start;
      spine_start <= start;
      if (start) begin
        running <= 1'b1;
        done <= 9'd0;
        fail_q <= 60'd0;
        cycles <= 32'd0;
      end else if (running) begin
        cycles <= cycles + 32'd1;
        done <= done | done_in;
        fail_q <= (fail_q & ~fail_capture) | (fail_in & fail_capture);
        if (&(done | done_in))
          running <= 1'b0;
      end
    end
  end

  assign all_done = &done;
  assign fail_low = {4'd0, fail_q[27:0]};
  assign fail_high = {fail_q[59:56], fail_q[55:28]};

endmodule
