module atb_drain #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic [31:0] dk_scale,
  input  logic [31:0] dv_scale,
  output logic        active,
  output logic        busy,
  output logic        engines_done,
  output logic        block_sent,

  // DRAIN operations and credits
  output logic        drain_request,
  output logic [2:0]  drain_engine,
  input  logic        drain_sent,
  output logic [7:0]  credit,

  // merged drain bus from the band
  input  logic        dbus_valid,
  input  logic [63:0] dbus_data,

  output logic        drain_tvalid,
  input  logic        drain_tready,
  output logic [63:0] drain_tdata,
  output logic        drain_tlast
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  // head register
  // the merged bus comes from the far band pairs, so it is registered before the multipliers
  logic        beat_valid_q;
  logic [63:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= dbus_valid;
  end

  always_ff @(posedge clk)
    beat_data_q <= dbus_data;

  // engine order
  // an engine's credits start only when all beats of the engine before it
  // have arrived, because the engines share the bus and their first-beat
  // latency is not fixed
  logic [3:0] sent_q;
  logic [3:0] credited_q;
  logic [3:0] arrived_q;
  logic       request_waiting_q;
  logic [9:0] credits_issued_q;
  logic [9:0] arrivals_q;
  logic       credits_running;
  logic       credit_issue;
  logic       engine_arrived;
  logic [COUNT_BITS-1:0] reserved_q;
  logic       fifo_pop;

  assign drain_request = active && !request_waiting_q && !sent_q[3] && sent_q == credited_q;
  assign drain_engine = sent_q[2:0];
  assign credits_running = active && !credited_q[3] && sent_q > credited_q && arrived_q == credited_q;
  assign credit_issue = credits_running && reserved_q != COUNT_BITS'(DEPTH);
  assign engine_arrived = beat_valid_q && arrivals_q == 10'd1023;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      engines_done <= 1'b0;
      sent_q <= 4'd0;
      credited_q <= 4'd0;
      arrived_q <= 4'd0;
      request_waiting_q <= 1'b0;
      credits_issued_q <= 10'd0;
      arrivals_q <= 10'd0;
    end else begin
      engines_done <= engine_arrived && arrived_q == 4'd7;

      if (start) begin
        active <= 1'b1;
        sent_q <= 4'd0;
        credited_q <= 4'd0;
        arrived_q <= 4'd0;
      end else if (engine_arrived && arrived_q == 4'd7) begin
        active <= 1'b0;
      end

      if (drain_request)
        request_waiting_q <= 1'b1;
      else if (drain_sent)
        request_waiting_q <= 1'b0;
      if (drain_sent)
        sent_q <= sent_q + 4'd1;

      if (credit_issue) begin
        credits_issued_q <= credits_issued_q + 10'd1;
        if (credits_issued_q == 10'd1023)
          credited_q <= credited_q + 4'd1;
      end

      if (beat_valid_q)
        arrivals_q <= arrivals_q + 10'd1;
      if (engine_arrived)
        arrived_q <= arrived_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 8'd0;
    else
      for (int e = 0; e < 8; e++)
        credit[e] <= credit_issue && credited_q[2:0] == 3'(e);
  end

  // scaling, dK for beats 0 to 511 of an engine and dV after
  // the operand registers switch after beats 511 and 1023 to keep the select out of the
  // multipliers' first stage, and each multiplier has its own copy to halve the fan-out
  logic [31:0] scale_dk_q;
  logic [31:0] scale_dv_q;
  logic [31:0] scale_low_q;
  logic [31:0] scale_high_q;
  logic [31:0] scale_next;
  logic [2:0]  product_valid_q;
  logic [63:0] product;
  logic        block_clk;
  logic        switch_enable;
  logic        switch_clk;
  logic        multiply_enable;

  assign switch_enable = start | (beat_valid_q && arrivals_q[8:0] == 9'h1ff);
  assign multiply_enable = active | (|product_valid_q);

  atb_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  atb_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_enable),
    .test_enable (test_mode),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge block_clk) begin
    scale_dk_q <= dk_scale;
    scale_dv_q <= dv_scale;
  end

  always_comb begin
    if (start)
      scale_next = dk_scale;
    else if (arrivals_q[9])
      scale_next = scale_dk_q;
    else
      scale_next = scale_dv_q;
  end

  always_ff @(posedge switch_clk) begin
    scale_low_q <= scale_next;
    scale_high_q <= scale_next;
  end

  atb_fp32_mul u_low (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (beat_data_q[31:0]),
    .b      (scale_low_q),
    .y      (product[31:0])
  );

  atb_fp32_mul u_high (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (beat_data_q[63:32]),
    .b      (scale_high_q),
    .y      (product[63:32])
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid_q <= 3'd0;
    else
      product_valid_q <= {product_valid_q[1:0], beat_valid_q & active};
  end

  // fifo, one clock gate per entry
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   fill_q;
  logic [63:0]             entry_data [DEPTH];
  logic                    fifo_push;

  assign fifo_push = product_valid_q[2];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    atb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && write_pointer_q == POINTER_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= product;

    assign entry_data[i] = entry_q;
  end

  // output pair
  // drain_tready goes only to the pop counter and the block count. The pair is filled from
  // registered state, and the port shows the entry that the pop counter points at, so a beat
  // leaves every cycle.
  logic [1:0]  push_count_q;
  logic [1:0]  pop_count_q;
  logic [1:0]  used;
  logic [63:0] pair_data_q [2];
  logic        pair_last_q [2];
  logic [12:0] output_count_q;

  assign used = push_count_q - pop_count_q;
  assign fifo_pop = fill_q != '0 && used != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
      reserved_q <= '0;
      push_count_q <= 2'd0;
      pair_last_q[0] <= 1'b0;
      pair_last_q[1] <= 1'b0;
      output_count_q <= 13'd0;
      block_sent <= 1'b0;
    end else begin
      if (fifo_push)
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      if (fifo_pop)
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      fill_q <= fill_q + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
      reserved_q <= reserved_q + COUNT_BITS'(credit_issue) - COUNT_BITS'(fifo_pop);
      if (fifo_pop) begin
        push_count_q <= push_count_q + 2'd1;
        pair_last_q[push_count_q[0]] <= output_count_q == 13'd8191;
        output_count_q <= output_count_q + 13'd1;
      end
      // a block counts on the transfer of its beat 8,191, whatever follows it
      block_sent <= drain_tvalid && drain_tready && drain_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      pair_data_q[push_count_q[0]] <= entry_data[read_pointer_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_count_q <= 2'd0;
    else if (drain_tvalid && drain_tready)
      pop_count_q <= pop_count_q + 2'd1;
  end

  assign drain_tvalid = (used != 2'd0) & rst_async_n;
  assign drain_tdata = pair_data_q[pop_count_q[0]];
  assign drain_tlast = pair_last_q[pop_count_q[0]];
  assign busy = active | beat_valid_q | (|product_valid_q) | (fill_q != '0) | (used != 2'd0);

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // checks, off while their inputs are unknown before the first reset
  assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({beat_valid_q, arrived_q, arrivals_q, credited_q, credits_issued_q}))
      beat_valid_q |-> {arrived_q, arrivals_q} < {credited_q, credits_issued_q})
    else $error("drain beat without a credit");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({fifo_push, fill_q}))
      !(fifo_push && fill_q == COUNT_BITS'(DEPTH)))
    else $error("drain fifo overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({beat_valid_q, active}))
      beat_valid_q |-> active)
    else $error("drain beat outside a drain");

endmodule
