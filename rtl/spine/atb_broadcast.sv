module atb_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        bist_select,

  // streams
  input  logic        row_tvalid,
  output logic        row_tready,
  input  logic [63:0] row_tdata,
  input  logic        row_tlast,
  input  logic        kv_tvalid,
  output logic        kv_tready,
  input  logic [63:0] kv_tdata,

  // permissions from the sequencer
  input  logic        row_start_allowed,
  input  logic        load_start_allowed,
  input  logic        kv_release,

  // accepted beats
  output logic        row_first,
  output logic        row_end,
  output logic        row_end_last,
  output logic        kv_first,
  output logic        kv_final,

  // control operations
  input  logic        context_request,
  input  logic [63:0] context_data,
  input  logic        go_request,
  input  logic        drain_request,
  input  logic [2:0]  drain_engine,
  input  logic        bist_request,
  output logic        context_sent,
  output logic        go_sent,
  output logic        drain_sent,

  // broadcast register
  output logic        bcast_valid,
  output logic [2:0]  bcast_op,
  output logic [2:0]  bcast_sel,
  output logic [63:0] bcast_data
);

  localparam logic [2:0] OP_ROW = 3'd0;
  localparam logic [2:0] OP_ROW_TAIL = 3'd1;
  localparam logic [2:0] OP_ROW_LAST = 3'd2;
  localparam logic [2:0] OP_KV = 3'd3;
  localparam logic [2:0] OP_CONTEXT = 3'd4;
  localparam logic [2:0] OP_GO = 3'd5;
  localparam logic [2:0] OP_DRAIN = 3'd6;
  localparam logic [2:0] OP_BIST_START = 3'd7;

  logic        row_ready_q;
  logic        kv_ready_q;
  logic        row_accept;
  logic        kv_accept;
  logic        bist_sent;
  logic [4:0]  row_beat_q;
  logic [10:0] kv_beat_q;

  // handshake outputs, cut at once by reset and by the bist select
  assign row_tready = row_ready_q & rst_async_n & ~bist_select;
  assign kv_tready = kv_ready_q & rst_async_n & ~bist_select;

  assign row_accept = row_tvalid & row_tready;
  assign kv_accept = kv_tvalid & kv_tready;

  // capture register
  // The ports reach only this register and the two ready registers. Every other decision
  // is taken one cycle later from the captured beat.
  logic        capture_valid_q;
  logic        capture_kv_q;
  logic [63:0] capture_data_q;
  logic        capture_last_q;
  logic        capture_row;
  logic        capture_kv;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid_q <= 1'b0;
    else
      capture_valid_q <= row_accept | kv_accept;
  end

  // a ready register is high only when the capture register frees at this edge
  always_ff @(posedge clk) begin
    if (row_ready_q || kv_ready_q) begin
      capture_kv_q <= kv_ready_q;
      capture_data_q <= kv_ready_q ? kv_tdata : row_tdata;
      capture_last_q <= row_tlast;
    end
  end

  assign capture_row = capture_valid_q & ~capture_kv_q;
  assign capture_kv = capture_valid_q & capture_kv_q;
  assign row_first = capture_row & (row_beat_q == 5'd0);
  assign row_end = capture_row & (row_beat_q == 5'd16);
  assign row_end_last = row_end & capture_last_q;
  assign kv_first = capture_kv & (kv_beat_q == 11'd0);
  assign kv_final = capture_kv & (kv_beat_q == 11'd2047);

  // beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat_q <= 5'd0;
      kv_beat_q <= 11'd0;
    end else begin
      if (row_end)
        row_beat_q <= 5'd0;
      else if (capture_row)
        row_beat_q <= row_beat_q + 5'd1;
      if (capture_kv)
        kv_beat_q <= kv_beat_q + 11'd1;
    end
  end

  // input register
  // the first KV beat of a block waits here for CONTEXT, and for GO when it is due
  logic        hold_valid_q;
  logic        hold_blocked_q;
  logic [2:0]  hold_op_q;
  logic [2:0]  hold_sel_q;
  logic [63:0] hold_data_q;
  logic        hold_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_blocked_q <= 1'b0;
    end else begin
      if (capture_valid_q)
        hold_valid_q <= 1'b1;
      else if (hold_issue)
        hold_valid_q <= 1'b0;
      if (kv_first)
        hold_blocked_q <= 1'b1;
      else if (kv_release)
        hold_blocked_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      hold_data_q <= capture_data_q;
      hold_sel_q <= kv_beat_q[10:8];
      if (capture_kv_q)
        hold_op_q <= OP_KV;
      else if (row_beat_q != 5'd16)
        hold_op_q <= OP_ROW;
      else if (capture_last_q)
        hold_op_q <= OP_ROW_LAST;
      else
        hold_op_q <= OP_ROW_TAIL;
    end
  end

  // control operations
  logic context_pending_q;
  logic go_pending_q;
  logic drain_pending_q;
  logic bist_pending_q;
  logic control_slot;
  logic context_pending_next;
  logic go_pending_next;
  logic drain_pending_next;
  logic bist_pending_next;

  // an operation takes the bus when the input register is empty or blocked,
  // and the ready registers fall while one waits
  assign control_slot = ~hold_valid_q | hold_blocked_q;
  assign hold_issue = hold_valid_q & ~hold_blocked_q;

  assign bist_sent = control_slot & bist_pending_q;
  assign context_sent = control_slot & context_pending_q & ~bist_pending_q;
  assign go_sent = control_slot & go_pending_q & ~bist_pending_q & ~context_pending_q;
  assign drain_sent = control_slot & drain_pending_q & ~bist_pending_q & ~context_pending_q & ~go_pending_q;

  assign bist_pending_next = bist_request | (bist_pending_q & ~bist_sent);
  assign context_pending_next = context_request | (context_pending_q & ~context_sent);
  assign go_pending_next = go_request | (go_pending_q & ~go_sent);
  assign drain_pending_next = drain_request | (drain_pending_q & ~drain_sent);

  logic [2:0]  drain_engine_q;
  logic [63:0] context_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_pending_q <= 1'b0;
      go_pending_q <= 1'b0;
      drain_pending_q <= 1'b0;
      bist_pending_q <= 1'b0;
    end else begin
      context_pending_q <= context_pending_next;
      go_pending_q <= go_pending_next;
      drain_pending_q <= drain_pending_next;
      bist_pending_q <= bist_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_request)
      drain_engine_q <= drain_engine;
    if (context_request)
      context_data_q <= context_data;
  end

  // ready registers
  // The beat counters lag the ports by the captured beat, so the beat at the ports is told
  // from the counters and the capture register. The first beat of a row or a block is taken
  // only with the capture register empty, so the sequencer has seen every earlier beat.
  logic control_waits;
  logic row_ready_next;
  logic kv_ready_next;
  logic row_port_first;
  logic kv_port_first;
  logic kv_port_final;

  assign control_waits = bist_pending_next | context_pending_next | go_pending_next | drain_pending_next;

  assign row_port_first = capture_row ? row_beat_q == 5'd16 : row_beat_q == 5'd0;
  assign kv_port_first = capture_kv ? kv_beat_q == 11'd2047 : kv_beat_q == 11'd0;
  assign kv_port_final = capture_kv ? kv_beat_q == 11'd2046 : kv_beat_q == 11'd2047;

  // row beats at most every other cycle
  always_comb begin
    kv_ready_next = ~control_waits & ~hold_blocked_q & ~kv_first & ~(kv_accept & (kv_port_first | kv_port_final));
    if (kv_port_first)
      kv_ready_next = kv_ready_next & load_start_allowed & ~capture_valid_q;
    row_ready_next = ~control_waits & ~row_accept & ~kv_ready_next;
    if (row_port_first)
      row_ready_next = row_ready_next & row_start_allowed & ~capture_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready_q <= 1'b0;
      kv_ready_q <= 1'b0;
    end else begin
      row_ready_q <= row_ready_next;
      kv_ready_q <= kv_ready_next;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_op <= OP_ROW;
      bcast_sel <= 3'd0;
      bcast_data <= 64'd0;
    end else begin
      bcast_valid <= hold_issue | bist_sent | context_sent | go_sent | drain_sent;
      if (hold_issue) begin
        bcast_op <= hold_op_q;
        bcast_sel <= hold_sel_q;
        bcast_data <= hold_data_q;
      end else if (bist_sent) begin
        bcast_op <= OP_BIST_START;
      end else if (context_sent) begin
        bcast_op <= OP_CONTEXT;
        bcast_data <= context_data_q;
      end else if (go_sent) begin
        bcast_op <= OP_GO;
      end else if (drain_sent) begin
        bcast_op <= OP_DRAIN;
        bcast_sel <= drain_engine_q;
      end
    end
  end

endmodule
