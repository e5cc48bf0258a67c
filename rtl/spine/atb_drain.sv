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
  assign engine_arrived = dbus_valid && arrivals_q == 10'd1023;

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

      if (dbus_valid)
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
  // the operand register switches after beats 511 and 1023 to keep the
  // select out of the multiplier's first stage
  logic [31:0] scale_dk_q;
  logic [31:0] scale_dv_q;
  logic [31:0] scale_q;
  logic [2:0]  product_valid_q;
  logic [63:0] product;
  logic        block_clk;
  logic        switch_enable;
  logic        switch_clk;
  logic        multiply_enable;

  assign switch_enable = start | (dbus_valid && arrivals_q[8:0] == 9'h1ff);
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

  always_ff @(posedge switch_clk) begin
    if (start)
      scale_q <= dk_scale;
    else if (arrivals_q[9])
      scale_q <= scale_dk_q;
    else
      scale_q <= scale_dv_q;
  end

  atb_fp32_mul u_low (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (dbus_data[31:0]),
    .b      (scale_q),
    .y      (product[31:0])
  );

  atb_fp32_mul u_high (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (dbus_data[63:32]),
    .b      (scale_q),
    .y      (product[63:32])
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid_q <= 3'd0;
    else
      product_valid_q <= {product_valid_q[1:0], dbus_valid & active};
  end

  // fifo, one clock gate per entry
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   fill_q;
  logic [63:0]             entry_data [DEPTH];
  logic                    fifo_push;
  logic                    output_load;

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

  // output register
  logic       output_valid_q;
  logic [12:0] output_count_q;

  assign output_load = ~output_valid_q | drain_tready;
  assign fifo_pop = output_load && fill_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
      reserved_q <= '0;
      output_valid_q <= 1'b0;
      output_count_q <= 13'd0;
      drain_tdata <= 64'd0;
      drain_tlast <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      if (fifo_push)
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      if (fifo_pop)
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      fill_q <= fill_q + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
      reserved_q <= reserved_q + COUNT_BITS'(credit_issue) - COUNT_BITS'(fifo_pop);
      block_sent <= drain_tvalid && drain_tready && drain_tlast;
      if (output_load) begin
        output_valid_q <= fill_q != '0;
        if (fill_q != '0) begin
          drain_tdata <= entry_data[read_pointer_q];
          drain_tlast <= output_count_q == 13'd8191;
          output_count_q <= output_count_q + 13'd1;
        end
      end
    end
  end

  assign drain_tvalid = output_valid_q & rst_async_n;
  assign busy = active | output_valid_q | (fill_q != '0) | (|product_valid_q);

  // checks, off while their inputs are unknown before the first reset
  assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || $isunknown({dbus_valid, arrived_q, arrivals_q, credited_q, credits_issued_q}))
      dbus_valid |-> {arrived_q, arrivals_q} < {credited_q, credits_issued_q})
    else $error("drain beat without a credit");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({fifo_push, fill_q}))
      !(fifo_push && fill_q == COUNT_BITS'(DEPTH)))
    else $error("drain fifo overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({dbus_valid, active}))
      dbus_valid |-> active)
    else $error("drain beat outside a drain");

endmodule
