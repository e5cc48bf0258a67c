module atb_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_busy,

  // accepted beats
  input  logic        row_first,
  input  logic        row_end,
  input  logic        row_end_last,
  input  logic        kv_first,
  input  logic        kv_final,
  output logic        row_start_allowed,
  output logic        load_start_allowed,
  output logic        kv_release,

  // broadcast bus, for the checks
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_op,

  // context and GO
  input  logic        context_sent,
  input  logic        go_sent,
  output logic        go_request,
  input  logic [31:0] dq_scale,

  // engine reports from the band
  input  logic [7:0]  update_start,
  input  logic [7:0]  update_done,

  // drain
  output logic        drain_start,
  input  logic        drain_active,
  input  logic        drain_finished,

  // flush
  output logic        flush_start,
  output logic [5:0]  flush_rows,
  output logic [31:0] flush_scale,

  // status
  output logic        block_loaded,
  output logic        row_finished
);

  localparam logic [2:0] OP_ROW = 3'd0;
  localparam logic [2:0] OP_ROW_TAIL = 3'd1;
  localparam logic [2:0] OP_ROW_LAST = 3'd2;
  localparam logic [2:0] OP_KV = 3'd3;
  localparam logic [2:0] OP_GO = 3'd5;

  // block state
  logic       loading_q;
  logic       last_row_issued_q;
  logic [2:0] rows_outstanding_q;
  logic       block_finish;

  assign block_finish = block_loaded && last_row_issued_q && rows_outstanding_q == 3'd0;
  assign load_start_allowed = !loading_q && !block_loaded && !clear_busy;
  assign row_start_allowed = block_loaded && !last_row_issued_q && rows_outstanding_q < 3'd4 && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      block_loaded <= 1'b0;
      last_row_issued_q <= 1'b0;
      rows_outstanding_q <= 3'd0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= block_finish;
      if (kv_first) begin
        loading_q <= 1'b1;
        last_row_issued_q <= 1'b0;
      end
      if (kv_final) begin
        loading_q <= 1'b0;
        block_loaded <= 1'b1;
      end
      if (block_finish)
        block_loaded <= 1'b0;
      if (row_end_last)
        last_row_issued_q <= 1'b1;
      rows_outstanding_q <= rows_outstanding_q + 3'(row_first) - 3'(row_finished);
    end
  end

  // engine reports
  // a row counts as started or finished when the last engine has reported it
  logic [2:0] started_q [8];
  logic [2:0] finished_q [8];
  logic       row_started;

  always_comb begin
    row_started = 1'b1;
    row_finished = 1'b1;
    for (int e = 0; e < 8; e++) begin
      row_started = row_started & (started_q[e] != 3'd0 || update_start[e]);
      row_finished = row_finished & (finished_q[e] != 3'd0 || update_done[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        started_q[e] <= 3'd0;
        finished_q[e] <= 3'd0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        started_q[e] <= started_q[e] + 3'(update_start[e]) - 3'(row_started);
        finished_q[e] <= finished_q[e] + 3'(update_done[e]) - 3'(row_finished);
      end
    end
  end

  // rows in flight, written at beat 16 and read at the start of the updates
  logic [4:0] tile_row_q;
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic       entry_end_q [4];
  logic [5:0] entry_rows_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_row_q <= 5'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end else begin
      if (row_end) begin
        write_pointer_q <= write_pointer_q + 2'd1;
        if (row_end_last || tile_row_q == 5'd31)
          tile_row_q <= 5'd0;
        else
          tile_row_q <= tile_row_q + 5'd1;
      end
      if (row_started)
        read_pointer_q <= read_pointer_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      entry_end_q[write_pointer_q] <= row_end_last || tile_row_q == 5'd31;
      entry_rows_q[write_pointer_q] <= {1'b0, tile_row_q} + 6'd1;
    end
  end

  // flush start
  // no delay is added, because the accumulator reads a slot only after its
  // row has committed and queues a start that meets a running flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      flush_rows <= 6'd0;
      flush_scale <= 32'd0;
    end else begin
      flush_start <= row_started && entry_end_q[read_pointer_q];
      if (row_started) begin
        flush_rows <= entry_rows_q[read_pointer_q];
        flush_scale <= dq_scale;
      end
    end
  end

  // GO
  logic go_owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_owed_q <= 1'b0;
      go_request <= 1'b0;
    end else begin
      go_request <= (context_sent && !drain_active) || (drain_finished && go_owed_q);
      if (context_sent && drain_active)
        go_owed_q <= 1'b1;
      else if (drain_finished)
        go_owed_q <= 1'b0;
    end
  end

  assign kv_release = go_sent || (context_sent && drain_active);

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // checks
  logic row_on_bus_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_on_bus_q <= 1'b0;
    else
      row_on_bus_q <= bcast_valid && (bcast_op == OP_ROW || bcast_op == OP_ROW_TAIL || bcast_op == OP_ROW_LAST);
  end

  // off while their inputs are unknown before the first reset
  assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({row_on_bus_q, bcast_valid, bcast_op}))
      !(row_on_bus_q && bcast_valid && (bcast_op == OP_ROW || bcast_op == OP_ROW_TAIL || bcast_op == OP_ROW_LAST)))
    else $error("ROW beats in consecutive cycles");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown(rows_outstanding_q))
      rows_outstanding_q <= 3'd4)
    else $error("more than four rows outstanding");
  assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({bcast_valid, bcast_op, rows_outstanding_q}))
      bcast_valid && bcast_op == OP_KV |-> rows_outstanding_q == 3'd0)
    else $error("KV beat while updates run");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q || $isunknown({bcast_valid, bcast_op, drain_active}))
      bcast_valid && bcast_op == OP_GO |-> !drain_active)
    else $error("GO before the drain finished");

endmodule
