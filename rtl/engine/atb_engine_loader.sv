module atb_engine_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [2:0]  engine_id,
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_op,
  input  logic [2:0]  bcast_sel,
  input  logic [63:0] bcast_data,
  input  logic [2:0]  receive_row,
  input  logic        lanes_stage_read,
  output logic        key_wr_en,
  output logic        value_wr_en,
  output logic [6:0]  kv_wr_addr,
  output logic        stage_wr_en,
  output logic [6:0]  stage_wr_addr,
  output logic [63:0] stage_wr_data
);

  localparam logic [2:0] OP_ROW = 3'd0;
  localparam logic [2:0] OP_ROW_TAIL = 3'd1;
  localparam logic [2:0] OP_ROW_LAST = 3'd2;
  localparam logic [2:0] OP_KV = 3'd3;
  localparam logic [2:0] OP_CONTEXT = 3'd4;

  logic        row_beat;
  logic        tail;
  logic        kv_beat;
  logic        context_beat;

  logic [7:0]  kv_count_q;
  logic [3:0]  beat_q;
  logic        pending_q;
  logic [6:0]  pending_addr_q;
  logic [63:0] pending_data_q;
  logic        buffer_clk;

  assign row_beat = bcast_valid && bcast_op == OP_ROW;
  assign tail = bcast_valid && (bcast_op == OP_ROW_TAIL || bcast_op == OP_ROW_LAST);
  assign kv_beat = bcast_valid && bcast_op == OP_KV && bcast_sel == engine_id;
  assign context_beat = bcast_valid && bcast_op == OP_CONTEXT;

  // key and value load, 128 beats of K then 128 of V
  always_ff @(posedge clk) begin
    if (reset || context_beat)
      kv_count_q <= 8'd0;
    else if (kv_beat)
      kv_count_q <= kv_count_q + 8'd1;
  end

  assign key_wr_en = kv_beat && !kv_count_q[7];
  assign value_wr_en = kv_beat && kv_count_q[7];
  assign kv_wr_addr = kv_count_q[6:0];

  // row beats
  always_ff @(posedge clk) begin
    if (reset || context_beat || tail)
      beat_q <= 4'd0;
    else if (row_beat)
      beat_q <= beat_q + 4'd1;
  end

  // staging write buffer
  // every beat waits here for a cycle in which the lanes do not read staging; the lanes read at
  // most every third cycle and beats come at least two cycles apart, so one entry is enough
  atb_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (row_beat),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    pending_addr_q <= {receive_row, beat_q};
    pending_data_q <= bcast_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_q <= 1'b0;
    else if (row_beat)
      pending_q <= 1'b1;
    else if (stage_wr_en)
      pending_q <= 1'b0;
  end

  assign stage_wr_en = pending_q && !lanes_stage_read;
  assign stage_wr_addr = pending_addr_q;
  assign stage_wr_data = pending_data_q;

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
      assert (!(row_beat && pending_q && !stage_wr_en))
      else $error("%m: row beat arrived while the staging buffer was full");
    end
  end

endmodule
