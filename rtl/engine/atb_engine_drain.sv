module atb_engine_drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         start,
  input  logic         credit,
  output logic         busy,
  output logic [1:0]   dk_rd_en,
  output logic [1:0]   dv_rd_en,
  output logic [5:0]   rd_addr,
  input  logic [255:0] dk_even_data,
  input  logic [255:0] dk_odd_data,
  input  logic [255:0] dv_even_data,
  input  logic [255:0] dv_odd_data,
  output logic         dbus_valid,
  output logic [63:0]  dbus_data
);

  localparam int READ_LATENCY = 3;

  logic        active_q;
  logic [7:0]  read_word_q;
  logic        reads_done_q;
  logic [7:0]  send_word_q;
  logic [1:0]  beat_q;
  logic [1:0]  ready_q;
  logic [READ_LATENCY-1:1] flight_q;
  logic [5:0]  credits_q;

  logic        read;
  logic        send;
  logic        word_done;
  logic [1:0]  held;
  logic [255:0] word;

  logic        beat_clk;
  logic        dbus_valid_q;
  logic [63:0] dbus_data_q;

  // word w is dK (w < 128) or dV word w mod 128, key w[6:3], dimensions 8 w[2:0] and up;
  // words alternate between the even and the odd macro, so the next word is read while the
  // current one is sent, and a macro is read again only after its word has gone
  assign held = ready_q + {1'b0, flight_q[1]} + {1'b0, flight_q[2]};
  assign read = active_q && !reads_done_q && held < 2'd2;
  assign dk_rd_en = {2{read && !read_word_q[7]}} & {read_word_q[0], !read_word_q[0]};
  assign dv_rd_en = {2{read && read_word_q[7]}} & {read_word_q[0], !read_word_q[0]};
  assign rd_addr = {read_word_q[6:3], read_word_q[2:1]};

  assign send = active_q && ready_q != 2'd0 && credits_q != 6'd0;
  assign word_done = send && beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      reads_done_q <= 1'b0;
      read_word_q <= 8'd0;
      send_word_q <= 8'd0;
      beat_q <= 2'd0;
      ready_q <= 2'd0;
      flight_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      reads_done_q <= 1'b0;
      read_word_q <= 8'd0;
      send_word_q <= 8'd0;
      beat_q <= 2'd0;
      ready_q <= 2'd0;
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[READ_LATENCY-2:1], read};
      if (read) begin
        read_word_q <= read_word_q + 8'd1;
        if (read_word_q == 8'd255)
          reads_done_q <= 1'b1;
      end
      ready_q <= ready_q + {1'b0, flight_q[READ_LATENCY-1]} - {1'b0, word_done};
      if (send)
        beat_q <= beat_q + 2'd1;
      if (word_done) begin
        send_word_q <= send_word_q + 8'd1;
        if (send_word_q == 8'd255)
          active_q <= 1'b0;
      end
    end
  end

  // credits may arrive before the drain starts
  always_ff @(posedge clk) begin
    if (reset)
      credits_q <= 6'd0;
    else
      credits_q <= credits_q + {5'd0, credit} - {5'd0, send};
  end

  always_comb begin
    case ({send_word_q[7], send_word_q[0]})
      2'b00:   word = dk_even_data;
      2'b01:   word = dk_odd_data;
      2'b10:   word = dv_even_data;
      default: word = dv_odd_data;
    endcase
  end

  // output registers
  atb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    dbus_data_q <= word[64*beat_q +: 64];
  end

  always_ff @(posedge clk) begin
    if (reset)
      dbus_valid_q <= 1'b0;
    else
      dbus_valid_q <= send;
  end

  assign busy = active_q;
  assign dbus_valid = dbus_valid_q;
  assign dbus_data = dbus_data_q;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q) begin
      assert (!(credit && credits_q == 6'h3f))
      else $error("%m: drain credit counter overflow");
      assert (!(start && active_q))
      else $error("%m: drain started while draining");
    end
  end

endmodule
