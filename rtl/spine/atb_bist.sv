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

  // A done input shows the previous run until the start has reached its controller and the
  // cleared done has come back, which takes at most 14 cycles for an engine (see the
  // specification, Spine, BIST). Done and fail inputs count from the 16th cycle after the
  // start, when every one belongs to the run that the start began.
  localparam int WINDOW = 16;

  logic [8:0]  done_in;
  logic [59:0] fail_in;
  logic [59:0] fail_q;
  logic [59:0] fail_capture;
  logic [3:0]  window_q;
  logic        counting;

  assign done_in = {spine_done, engine_done};
  assign fail_in = {spine_fail, engine_fail};
  assign counting = running && window_q == 4'd0;

  // the spine's four banks take the unit index 8 in the capture mask
  always_comb begin
    for (int e = 0; e < 8; e++)
      fail_capture[7*e +: 7] = {7{counting & done_in[e] & ~done[e]}};
    fail_capture[59:56] = {4{counting & done_in[8] & ~done[8]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
      spine_start <= 1'b0;
      running <= 1'b0;
      done <= 9'd0;
      fail_q <= 60'd0;
      cycles <= 32'd0;
      window_q <= 4'd0;
    end else begin
      engine_start <= start;
      spine_start <= start;
      if (start) begin
        running <= 1'b1;
        done <= 9'd0;
        fail_q <= 60'd0;
        cycles <= 32'd0;
        window_q <= 4'(WINDOW - 1);
      end else if (running) begin
        cycles <= cycles + 32'd1;
        if (window_q != 4'd0)
          window_q <= window_q - 4'd1;
        else begin
          done <= done | done_in;
          fail_q <= (fail_q & ~fail_capture) | (fail_in & fail_capture);
          if (&(done | done_in))
            running <= 1'b0;
        end
      end
    end
  end

  assign all_done = &done;
  assign fail_low = {4'd0, fail_q[27:0]};
  assign fail_high = {fail_q[59:56], fail_q[55:28]};

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // no controller finishes within the window, so every done input must be low at its end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({running, window_q, done_in}))
      (running && !start && window_q == 4'd1) |-> done_in == 9'd0)
    else $error("BIST done input still high at the end of the start window");

endmodule
