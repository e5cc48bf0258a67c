module atb_engine_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [2:0]  engine_id,
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_op,
  input  logic [2:0]  bcast_sel,
  input  logic [63:0] bcast_data,
  input  logic        softmax_done,
  input  logic        lanes_row_start,
  output logic [2:0]  receive_row,
  output logic        dot_start,
  output logic [2:0]  dot_row,
  output logic [31:0] scale_s,
  output logic [31:0] scale_dp,
  output logic [31:0] row_lse,
  output logic [31:0] row_delta,
  output logic        lanes_ready,
  output logic [2:0]  lanes_row,
  output logic [1:0]  lanes_tile,
  output logic [4:0]  lanes_slot,
  output logic        lanes_first,
  output logic        drain_start,
  output logic        bist_start
);

  localparam logic [2:0] OP_ROW_TAIL = 3'd1;
  localparam logic [2:0] OP_ROW_LAST = 3'd2;
  localparam logic [2:0] OP_CONTEXT = 3'd4;
  localparam logic [2:0] OP_GO = 3'd5;
  localparam logic [2:0] OP_DRAIN = 3'd6;
  localparam logic [2:0] OP_BIST_START = 3'd7;

  logic        tail;
  logic        context_beat;
  logic        go_beat;

  logic [2:0]  receive_row_q;
  logic [2:0]  dot_row_q;
  logic [2:0]  lanes_row_q;
  logic        dot_busy_q;
  logic        go_seen_q;
  logic        first_pending_q;
  logic [1:0]  block_tile_q;
  logic [4:0]  tile_row_q;

  logic [31:0] scale_s_q;
  logic [31:0] scale_dp_q;
  logic        context_clk;

  logic [3:0][31:0]  entry_lse;
  logic [3:0][31:0]  entry_delta;
  logic [3:0][1:0]   entry_tile;
  logic [3:0][4:0]   entry_slot;
  logic [3:0]        entry_first;

  assign tail = bcast_valid && (bcast_op == OP_ROW_TAIL || bcast_op == OP_ROW_LAST);
  assign context_beat = bcast_valid && bcast_op == OP_CONTEXT;
  assign go_beat = bcast_valid && bcast_op == OP_GO;
  assign drain_start = bcast_valid && bcast_op == OP_DRAIN && bcast_sel == engine_id;
  assign bist_start = bcast_valid && bcast_op == OP_BIST_START;

  // block context
  atb_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_beat),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    scale_s_q <= bcast_data[31:0];
    scale_dp_q <= bcast_data[63:32];
  end

  // row entries, indexed by the row number modulo 4
  for (genvar e = 0; e < 4; e++) begin : entry
    logic        entry_clk;
    logic [31:0] lse_q;
    logic [31:0] delta_q;
    logic [1:0]  tile_q;
    logic [4:0]  slot_q;
    logic        first_q;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (tail && receive_row_q[1:0] == e),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lse_q <= bcast_data[31:0];
      delta_q <= bcast_data[63:32];
      tile_q <= block_tile_q;
      slot_q <= tile_row_q;
      first_q <= first_pending_q;
    end

    assign entry_lse[e] = lse_q;
    assign entry_delta[e] = delta_q;
    assign entry_tile[e] = tile_q;
    assign entry_slot[e] = slot_q;
    assign entry_first[e] = first_q;
  end

  // tiles advance after 32 rows or after the last row of a block
  always_ff @(posedge clk) begin
    if (reset) begin
      block_tile_q <= 2'd0;
      tile_row_q <= 5'd0;
    end else if (tail) begin
      if (bcast_op == OP_ROW_LAST || tile_row_q == 5'd31) begin
        block_tile_q <= block_tile_q + 2'd1;
        tile_row_q <= 5'd0;
      end else begin
        tile_row_q <= tile_row_q + 5'd1;
      end
    end
  end

  // block state
  always_ff @(posedge clk) begin
    if (reset) begin
      go_seen_q <= 1'b0;
      first_pending_q <= 1'b1;
    end else if (context_beat) begin
      go_seen_q <= 1'b0;
      first_pending_q <= 1'b1;
    end else begin
      if (go_beat)
        go_seen_q <= 1'b1;
      if (tail)
        first_pending_q <= 1'b0;
    end
  end

  // row pointers
  // a row is received at its tail, leaves the dot-product unit when its softmax is done, and
  // leaves the lanes' queue when its first round starts
  assign dot_start = !dot_busy_q && dot_row_q != receive_row_q && lanes_row_q == dot_row_q;
  assign lanes_ready = lanes_row_q != dot_row_q && (!entry_first[lanes_row_q[1:0]] || go_seen_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_row_q <= 3'd0;
      dot_row_q <= 3'd0;
      lanes_row_q <= 3'd0;
      dot_busy_q <= 1'b0;
    end else begin
      if (tail)
        receive_row_q <= receive_row_q + 3'd1;
      if (dot_start)
        dot_busy_q <= 1'b1;
      else if (softmax_done)
        dot_busy_q <= 1'b0;
      if (softmax_done)
        dot_row_q <= dot_row_q + 3'd1;
      if (lanes_row_start)
        lanes_row_q <= lanes_row_q + 3'd1;
    end
  end

  assign receive_row = receive_row_q;
  assign dot_row = dot_row_q;
  assign scale_s = scale_s_q;
  assign scale_dp = scale_dp_q;
  assign row_lse = entry_lse[dot_row_q[1:0]];
  assign row_delta = entry_delta[dot_row_q[1:0]];
  assign lanes_row = lanes_row_q;
  assign lanes_tile = entry_tile[lanes_row_q[1:0]];
  assign lanes_slot = entry_slot[lanes_row_q[1:0]];
  assign lanes_first = entry_first[lanes_row_q[1:0]];

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // more than four rows in the engine break the row-entry and staging-slot reuse
  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q) begin
      assert (!(tail && receive_row_q - lanes_row_q >= 3'd4))
      else $error("%m: a fifth row arrived before the oldest row started its updates");
      assert (!(softmax_done && !dot_busy_q))
      else $error("%m: softmax finished a row that was not started");
    end
  end

endmodule
